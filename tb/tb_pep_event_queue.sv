`timescale 1ns/1ps

`ifndef TB_N_FITTERS
`define TB_N_FITTERS 2
`endif

module tb_pep_event_queue;

  localparam int FITTERS = `TB_N_FITTERS;
  localparam int QUEUE_DEPTH = 256;

  // one result per fitter in 12 cycles at most, the length of a job's stream
  localparam int RESULT_SPACING = 12;

  // a stalled host may find a few words in the formatter's skid buffer beyond the queue
  localparam int FORMATTER_ALLOWANCE = 4;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [FITTERS-1:0]         result_valid = '0;
  logic [FITTERS-1:0][63:0]   result_word = '0;
  logic                       evt_ready = 1'b0;
  logic [63:0]                evt_data;
  logic                       evt_valid;
  logic [31:0]                events_sent;
  logic [31:0]                events_dropped;

  real half_period = 4.3475;
  real timeout_ns = 1.0e6;

  always #(half_period) clk = ~clk;

  pep_event_queue #(
    .N_FITTERS(FITTERS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .events_sent   (events_sent),
    .events_dropped(events_dropped)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0t] CHECK FAILED %s", $realtime, message);
  endfunction

  // stimulus random numbers, the same in every simulator for one seed
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 11) % limit);
  endfunction

  // cycle bookkeeping
  longint cycle = 0;
  int     reset_edges = 0;
  int     edges_since_release = 0;
  bit     ready_before = 1'b0;
  bit     previous_seen_in_run = 1'b0;
  logic   previous_valid = 1'b0;
  logic [63:0] previous_data = '0;

  // host-link model
  logic [63:0] expected[$];
  longint      accepted = 0;
  longint      transfers = 0;
  longint      last_transfer_cycle = -1000;
  longint      first_drain_transfer = -1;
  longint      last_drain_transfer = -1;
  longint      dropped_accounted = 0;
  longint      previous_sent = 0;
  longint      previous_dropped = 0;
  int          waiting_max = 0;
  longint      words_received = 0;

  // fill run
  bit     in_fill = 1'b0;
  longint fill_accepted = 0;

  // results
  longint      serial = 0;
  longint      last_result_cycle[FITTERS];
  longint      results_total = 0;
  longint      results_in_reset = 0;
  longint      results_lost_to_reset = 0;
  longint      dropped_total = 0;
  longint      multiple_cycles = 0;
  longint      all_fitter_cycles = 0;
  longint      fill_fitter[$];
  longint      fill_cycle[$];

  function automatic logic [63:0] result_of(int fitter, longint number, bit valid);
    return {valid ? 4'hA : 4'h5, 4'(fitter), 24'(number), 32'(cycle)};
  endfunction

  // checks on the state after the last rising edge
  task automatic observe();
    longint sent = longint'(events_sent);
    longint dropped = longint'(events_dropped);

    if (!rst_n) begin
      if (reset_edges >= 1) begin
        if (evt_valid !== 1'b0)
          fail("evt_valid is not low during reset");
        if (events_sent !== 32'd0 || events_dropped !== 32'd0)
          fail($sformatf("counters not cleared during reset: sent %0d dropped %0d", events_sent,
                         events_dropped));
      end
      return;
    end

    if ($isunknown(evt_valid))
      fail("evt_valid is unknown");
    else if (evt_valid && $isunknown(evt_data))
      fail("evt_data is unknown while evt_valid is high");
    if ($isunknown(events_sent) || $isunknown(events_dropped))
      fail("a counter is unknown");

    if (edges_since_release <= 2 && evt_valid !== 1'b0)
      fail($sformatf("evt_valid is high %0d cycles after reset", edges_since_release));

    // a word that was not taken stays on the port
    if (previous_seen_in_run && !ready_before) begin
      if (evt_valid !== previous_valid || evt_data !== previous_data)
        fail($sformatf("port changed after an edge with evt_ready low: %0b/0x%016h to %0b/0x%016h",
                       previous_valid, previous_data, evt_valid, evt_data));
    end

    // sent counter
    if (sent < previous_sent)
      fail($sformatf("events_sent went back from %0d to %0d", previous_sent, sent));
    if (sent > transfers)
      fail($sformatf("events_sent %0d is ahead of the %0d words transferred", sent, transfers));
    if (cycle - last_transfer_cycle > 4 && sent != transfers)
      fail($sformatf("events_sent %0d after %0d words transferred", sent, transfers));

    // dropped counter
    if (dropped < previous_dropped)
      fail($sformatf("events_dropped went back from %0d to %0d", previous_dropped, dropped));
    if (!in_fill && dropped != dropped_accounted)
      fail($sformatf("events_dropped %0d where %0d results met a full queue", dropped, dropped_accounted));
    if (in_fill && fill_accepted < QUEUE_DEPTH && dropped != dropped_accounted)
      fail($sformatf("events_dropped %0d with only %0d results in a queue of %0d",
                     dropped, fill_accepted, QUEUE_DEPTH));

    previous_sent = sent;
    previous_dropped = dropped;
  endtask

  // the word on the port transfers at the coming edge
  task automatic receive(logic [63:0] word);
    int position = -1;

    words_received++;
    transfers++;
    last_transfer_cycle = cycle + 1;

    foreach (expected[i]) begin
      if (expected[i] == word) begin
        position = i;
        break;
      end
    end

    if (position < 0) begin
      fail($sformatf("word 0x%016h was never delivered, was dropped or came twice", word));
      return;
    end
    if (position > 0)
      fail($sformatf("word 0x%016h arrived ahead of 0x%016h and %0d more", word, expected[0],
                     position - 1));
    for (int i = 0; i <= position; i++)
      void'(expected.pop_front());
  endtask

  // one core cycle: check the port, then drive the next results, ready and reset at the falling edge
  task automatic step(logic [FITTERS-1:0] deliver, bit ready_value, bit reset_value);
    int count = 0;

    @(negedge clk);
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      edges_since_release = 0;
    end else begin
      reset_edges = 0;
      if (edges_since_release < 1000)
        edges_since_release++;
    end

    observe();

    if (rst_n && reset_value && evt_valid === 1'b1 && evt_ready === 1'b1)
      receive(evt_data);

    // reset asserted now clears the queue and the counters
    if (rst_n && !reset_value) begin
      results_lost_to_reset += expected.size();
      expected.delete();
      accepted = 0;
      transfers = 0;
      dropped_accounted = 0;
      previous_sent = 0;
      previous_dropped = 0;
    end

    previous_seen_in_run = rst_n && reset_value;
    ready_before = evt_ready;
    previous_valid = evt_valid;
    previous_data = evt_data;

    for (int fitter = 0; fitter < FITTERS; fitter++) begin
      if (deliver[fitter]) begin
        if (cycle - last_result_cycle[fitter] < RESULT_SPACING)
          $fatal(1, "bench error: fitter %0d delivers %0d cycles after its last result", fitter,
                 cycle - last_result_cycle[fitter]);
        last_result_cycle[fitter] = cycle;
        serial++;
        result_word[fitter] = result_of(fitter, serial, 1'b1);
        count++;
        results_total++;
        if (reset_value) begin
          expected.push_back(result_word[fitter]);
          accepted++;
          if (in_fill) begin
            fill_accepted++;
            fill_fitter.push_back(fitter);
            fill_cycle.push_back(cycle);
          end
        end else begin
          results_in_reset++;
        end
      end else begin
        result_word[fitter] = result_of(fitter, cycle, 1'b0);
      end
    end
    result_valid = deliver;

    if (reset_value && count >= 2)
      multiple_cycles++;
    if (reset_value && FITTERS > 1 && count == FITTERS)
      all_fitter_cycles++;

    if (!in_fill && reset_value && expected.size() > waiting_max)
      waiting_max = expected.size();

    evt_ready = ready_value;
    rst_n = reset_value;
  endtask

  // fitters whose last result lies far enough back
  function automatic logic [FITTERS-1:0] eligible();
    logic [FITTERS-1:0] mask = '0;
    for (int fitter = 0; fitter < FITTERS; fitter++)
      mask[fitter] = cycle + 1 - last_result_cycle[fitter] >= RESULT_SPACING;
    return mask;
  endfunction

  function automatic logic [FITTERS-1:0] all_fitters();
    return {FITTERS{1'b1}};
  endfunction

  // results from random fitters, often several together, with random ready
  task automatic random_traffic(int cycles);
    int ready_percent = 70;
    int stall_left = 0;
    for (int n = 0; n < cycles; n++) begin
      logic [FITTERS-1:0] free = eligible();
      logic [FITTERS-1:0] deliver = '0;
      bit ready_value;

      if (n % 150 == 0)
        ready_percent = 35 + random_below(66);

      // stalls of the host now and then
      if (stall_left > 0)
        stall_left--;
      else if (random_below(1000) < 3)
        stall_left = 20 + random_below(140);
      ready_value = stall_left == 0 && random_below(100) < ready_percent;

      if ($countones(free) >= 2 && random_below(100) < 40) begin
        deliver = free;
        if ($countones(free) > 2 && random_below(100) < 40) begin
          int left_out = random_below(FITTERS);
          if (free[left_out])
            deliver[left_out] = 1'b0;
        end
      end else begin
        for (int fitter = 0; fitter < FITTERS; fitter++)
          deliver[fitter] = free[fitter] && random_below(100) < 8;
      end

      step(deliver, ready_value, 1'b1);
    end
  endtask

  // ready high and no results until every result has left and the port is quiet
  task automatic drain(int limit);
    int quiet = 0;
    for (int n = 0; n < limit && quiet < 12; n++) begin
      step('0, 1'b1, 1'b1);
      quiet = (expected.size() == 0 && cycle - last_transfer_cycle > 4) ? quiet + 1 : 0;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived, the first 0x%016h", expected.size(), expected[0]));
    expected.delete();
  endtask

  // hold ready low until results are dropped, then drain and check what was kept
  task automatic fill();
    longint transfers_before;
    longint delivered;
    longint dropped;
    longint kept;
    int quiet;
    int target = QUEUE_DEPTH + 16 * FITTERS + 24;

    drain(2000);
    in_fill = 1'b1;
    fill_accepted = 0;
    fill_fitter.delete();
    fill_cycle.delete();
    transfers_before = transfers;
    repeat (RESULT_SPACING)
      step('0, 1'b0, 1'b1);

    // one result alone, so that the queue fills part way through a cycle of several
    step(1, 1'b0, 1'b1);
    while (fill_accepted < target) begin
      logic [FITTERS-1:0] free = eligible();
      step(free == all_fitters() ? free : '0, 1'b0, 1'b1);
    end
    repeat (20)
      step('0, 1'b0, 1'b1);

    delivered = fill_accepted;
    dropped = longint'(events_dropped) - dropped_accounted;
    if (transfers != transfers_before)
      fail($sformatf("%0d words transferred while evt_ready was low", transfers - transfers_before));
    if (dropped <= 0)
      fail($sformatf("no result dropped after %0d results with evt_ready low", delivered));

    // the host returns, one word per cycle expected
    first_drain_transfer = -1;
    quiet = 0;
    for (int n = 0; n < 2 * QUEUE_DEPTH && quiet < 16; n++) begin
      longint transfers_then = transfers;
      step('0, 1'b1, 1'b1);
      if (transfers != transfers_then) begin
        if (first_drain_transfer < 0)
          first_drain_transfer = last_transfer_cycle;
        last_drain_transfer = last_transfer_cycle;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    kept = transfers - transfers_before;

    if (kept + dropped != delivered)
      fail($sformatf("%0d kept and %0d dropped of %0d results", kept, dropped, delivered));
    if (expected.size() != dropped)
      fail($sformatf("%0d results missing against %0d counted as dropped", expected.size(), dropped));
    if (kept < QUEUE_DEPTH)
      fail($sformatf("only %0d results kept by a queue of %0d", kept, QUEUE_DEPTH));
    if (kept > QUEUE_DEPTH + FORMATTER_ALLOWANCE)
      fail($sformatf("%0d results kept by a queue of %0d", kept, QUEUE_DEPTH));
    if (kept > 0 && last_drain_transfer - first_drain_transfer + 1 != kept)
      fail($sformatf("%0d kept words took %0d cycles with evt_ready high", kept,
                     last_drain_transfer - first_drain_transfer + 1));

    if (kept > 0 && kept < delivered)
      $display("[%0t] fill: %0d results, %0d kept, %0d dropped, last kept from fitter %0d, first dropped from fitter %0d%s",
               $realtime, delivered, kept, dropped, fill_fitter[kept - 1], fill_fitter[kept],
               fill_cycle[kept - 1] == fill_cycle[kept] ? " in the same cycle" : "");

    dropped_total += dropped;
    dropped_accounted += dropped;
    expected.delete();
    in_fill = 1'b0;
    repeat (8)
      step('0, 1'b1, 1'b1);
    if (longint'(events_dropped) != dropped_accounted || longint'(events_sent) != transfers)
      fail($sformatf("after the fill: sent %0d dropped %0d, expected %0d and %0d", events_sent,
                     events_dropped, transfers, dropped_accounted));
  endtask

  // a backlog left by a stall drains one word a cycle, less one cycle for each result written
  task automatic backlog();
    int     backlog_words;
    longint transfers_before;
    longint first_transfer = -1;
    longint last_transfer = -1;
    longint written = 0;
    longint cycles_taken;

    drain(2000);
    while (expected.size() < QUEUE_DEPTH / 2) begin
      logic [FITTERS-1:0] free = eligible();
      step(free == all_fitters() ? free : '0, 1'b0, 1'b1);
    end
    repeat (RESULT_SPACING)
      step('0, 1'b0, 1'b1);
    backlog_words = expected.size();
    transfers_before = transfers;

    // results only from the first transfer on, so that every write in the drain is counted
    for (int n = 0; n < 4 * QUEUE_DEPTH && transfers - transfers_before < backlog_words; n++) begin
      logic [FITTERS-1:0] free = eligible();
      longint transfers_then = transfers;
      logic [FITTERS-1:0] deliver = free == all_fitters() && first_transfer >= 0 ? free : '0;
      step(deliver, 1'b1, 1'b1);
      written += $countones(deliver);
      if (transfers != transfers_then) begin
        if (first_transfer < 0)
          first_transfer = last_transfer_cycle;
        last_transfer = last_transfer_cycle;
      end
    end

    if (transfers - transfers_before < backlog_words)
      fail($sformatf("%0d of a backlog of %0d words left", transfers - transfers_before, backlog_words));
    cycles_taken = last_transfer - first_transfer + 1;
    $display("[%0t] backlog: %0d words left in %0d cycles with %0d results written meanwhile",
             $realtime, backlog_words, cycles_taken, written);
    if (cycles_taken > backlog_words + written)
      fail($sformatf("backlog of %0d words took %0d cycles with %0d results written", backlog_words,
                     cycles_taken, written));
  endtask

  // reset in traffic, results offered during it, and every fitter's result in the first cycle after it
  task automatic reset_in_traffic();
    int waiting;

    random_traffic(300);
    while (expected.size() < 4 * FITTERS) begin
      logic [FITTERS-1:0] free = eligible();
      step(free, 1'b0, 1'b1);
    end
    waiting = expected.size();

    step('0, random_below(2) != 0, 1'b0);
    for (int n = 0; n < 3 * RESULT_SPACING; n++) begin
      logic [FITTERS-1:0] free = eligible();
      step(n == RESULT_SPACING + 2 ? free : '0, random_below(2) != 0, 1'b0);
    end
    while (eligible() != all_fitters())
      step('0, 1'b1, 1'b0);
    if (expected.size() != 0)
      fail("results expected after the reset");
    $display("[%0t] reset with %0d results waiting, every fitter delivers in the first cycle after it",
             $realtime, waiting);

    step(all_fitters(), 1'b1, 1'b1);
    drain(200);
    if (transfers != FITTERS)
      fail($sformatf("%0d words after the reset where every fitter delivered one", transfers));
  endtask

  initial begin
    int unsigned seed;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int fitter = 0; fitter < FITTERS; fitter++)
      last_result_cycle[fitter] = -1000;
    $display("event queue bench, %0d fitters, seed %0d", FITTERS, seed);

    // power-up reset, released with a result from every fitter
    repeat (8)
      step('0, random_below(2) != 0, 1'b0);
    step(all_fitters(), 1'b1, 1'b1);

    random_traffic(3000);
    drain(2000);

    backlog();
    random_traffic(1000);

    fill();
    random_traffic(1500);

    reset_in_traffic();
    random_traffic(3000);
    drain(2000);

    $display("results %0d, words received %0d, dropped at the full queue %0d, lost to reset %0d, offered during reset %0d",
             results_total, words_received, dropped_total, results_lost_to_reset, results_in_reset);
    $display("cycles with two or more results %0d, with all %0d fitters %0d, most results waiting %0d",
             multiple_cycles, FITTERS, all_fitter_cycles, waiting_max);
    $display("events_sent %0d, events_dropped %0d since the last reset", events_sent, events_dropped);

    if (multiple_cycles == 0)
      fail("no cycle with two or more results");
    if (FITTERS > 2 && all_fitter_cycles == 0)
      fail("no cycle with a result from every fitter");
    if (dropped_total == 0)
      fail("no result was dropped");
    if (waiting_max >= QUEUE_DEPTH - 16)
      fail($sformatf("%0d results waited outside the fill, near a full queue", waiting_max));

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("checks failed: %0d", failures);
      $display("BENCH FAIL");
      $fatal(1, "event queue bench failed");
    end
  end

  initial begin
    #1;
    while ($realtime < timeout_ns)
      #(1000.0);
    $display("[%0t] CHECK FAILED timeout", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "event queue bench timed out");
  end

endmodule
