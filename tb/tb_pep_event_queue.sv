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

  // bit 7 of a word written into the queue, set after a drop; a fitter's own bit 7 is replaced
  localparam logic [63:0] DROP_MARK = 64'h80;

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
  int     held = 0;

  // drop marks: results that never arrive while drops are allowed were dropped, because the
  // stream keeps the queue's order, so the next word to arrive must carry the mark
  localparam int KEPT = 1;
  localparam int DROPPED = 2;
  bit     drops_allowed = 1'b0;
  bit     mark_pending = 1'b0;
  longint marks_received = 0;
  longint skipped = 0;
  int     fate[longint];
  longint delivered_cycle[longint];

  // the merge buffer passes one result a cycle in fitter order, so each result leaves its head, into
  // the queue or dropped, one cycle after the result before it at the earliest
  longint leave_cycle[longint];
  longint last_leave = 0;

  // what the full boundary showed
  int drop_runs = 0;
  int drops_then_write = 0;
  int drop_then_write = 0;
  int write_then_drop = 0;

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

  function automatic longint serial_of(logic [63:0] word);
    return longint'(word[55:32]);
  endfunction

  function automatic bit same_result(logic [63:0] a, logic [63:0] b);
    return ((a ^ b) & ~DROP_MARK) == 64'd0;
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
    if (!in_fill && !drops_allowed && dropped != dropped_accounted)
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
    bit mark;

    words_received++;
    transfers++;
    last_transfer_cycle = cycle + 1;

    foreach (expected[i]) begin
      if (same_result(expected[i], word)) begin
        position = i;
        break;
      end
    end

    if (position < 0) begin
      fail($sformatf("word 0x%016h was never delivered, was dropped or came twice", word));
      return;
    end
    if (position > 0 && !drops_allowed)
      fail($sformatf("word 0x%016h arrived ahead of 0x%016h and %0d more", word, expected[0],
                     position - 1));

    // results passed over were dropped since the word before
    mark = mark_pending || position > 0;
    if (word[7] !== mark)
      fail($sformatf("word 0x%016h has bit 7 %0b, expected %0b (%0d results passed over, %0s)", word,
                     word[7], mark, position, mark_pending ? "drops since the last word" : "no drop pending"));
    if (word[7] === 1'b1)
      marks_received++;
    mark_pending = 1'b0;
    for (int i = 0; i < position; i++) begin
      fate[serial_of(expected[0])] = DROPPED;
      void'(expected.pop_front());
    end
    skipped += position;
    fate[serial_of(expected[0])] = KEPT;
    void'(expected.pop_front());
  endtask

  // results still waiting once the host has drained the queue were dropped after the last write
  function automatic void settle_drops();
    if (expected.size() > 0)
      mark_pending = 1'b1;
    foreach (expected[i])
      fate[serial_of(expected[i])] = DROPPED;
    skipped += expected.size();
    dropped_total += skipped;
    dropped_accounted += skipped;
    skipped = 0;
    expected.delete();
  endfunction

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
      mark_pending = 1'b0;
      last_leave = 0;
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
        delivered_cycle[serial] = cycle;
        last_leave = last_leave > cycle ? last_leave + 1 : cycle + 1;
        leave_cycle[serial] = last_leave;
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

    if (!in_fill && !drops_allowed && reset_value && expected.size() > waiting_max)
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

  // ready high and no results until every result has left and the port is quiet; while drops are
  // allowed, the results left behind were dropped
  task automatic drain(int limit);
    int quiet = 0;
    for (int n = 0; n < limit && quiet < 16; n++) begin
      step('0, 1'b1, 1'b1);
      quiet = ((expected.size() == 0 || drops_allowed) && cycle - last_transfer_cycle > 4) ? quiet + 1 : 0;
    end
    if (drops_allowed) begin
      settle_drops();
      return;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived, the first 0x%016h", expected.size(), expected[0]));
    expected.delete();
  endtask

  // the lowest eligible fitter alone
  function automatic logic [FITTERS-1:0] one_fitter();
    logic [FITTERS-1:0] free = eligible();
    return free & -free;
  endfunction

  // settled drop counter against the results that never arrived
  task automatic check_dropped(string label);
    repeat (4)
      step('0, 1'b1, 1'b1);
    if (longint'(events_dropped) != dropped_accounted)
      fail($sformatf("%s: events_dropped %0d where %0d results never arrived", label, events_dropped,
                     dropped_accounted));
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
    held = int'(kept);
    mark_pending = expected.size() > 0;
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

  // a stalled queue one result short of full, then several results in one cycle: the first is
  // kept, the others are dropped, and only the next result written carries the mark
  task automatic one_from_full(int together);
    logic [FITTERS-1:0] group = FITTERS'((1 << together) - 1);
    longint first;
    longint marks_before;
    int delivered = 0;

    drain(2000);
    drops_allowed = 1'b1;
    repeat (RESULT_SPACING)
      step('0, 1'b0, 1'b1);
    while (delivered < held - 1) begin
      logic [FITTERS-1:0] single = one_fitter();
      step(single, 1'b0, 1'b1);
      delivered += $countones(single);
    end
    while ((eligible() & group) != group)
      step('0, 1'b0, 1'b1);
    step(group, 1'b0, 1'b1);
    first = serial - together + 1;
    repeat (20)
      step('0, 1'b0, 1'b1);
    if (longint'(events_dropped) - dropped_accounted != together - 1)
      fail($sformatf("%0d results in one cycle one short of full: events_dropped rose by %0d", together,
                     longint'(events_dropped) - dropped_accounted));

    drain(2000);
    drops_allowed = 1'b0;
    if (fate[first] != KEPT)
      fail($sformatf("first of %0d results one short of full was not kept", together));
    for (longint s = first + 1; s < first + together; s++)
      if (fate[s] != DROPPED)
        fail($sformatf("result %0d of %0d in one cycle one short of full was kept", s - first + 1, together));
    check_dropped("one short of full");

    // the next result carries the mark and the one after it does not
    marks_before = marks_received;
    for (int n = 0; n < 2; n++) begin
      while (eligible() == '0)
        step('0, 1'b1, 1'b1);
      step(one_fitter(), 1'b1, 1'b1);
    end
    drain(200);
    if (marks_received - marks_before != 1)
      fail($sformatf("%0d marks after %0d drops", marks_received - marks_before, together - 1));
    $display("[%0t] one short of full: %0d results in one cycle, %0d dropped, one mark after them",
             $realtime, together, together - 1);
  endtask

  // the host reads a little slower than the fitters deliver, so the full queue drops and writes in
  // turn; the ready pattern changes every 200 cycles between random, a regular toggle and a stall
  task automatic boundary(int cycles);
    int ready_percent = FITTERS > 2 ? 18 : 12;
    int pattern = 0;
    longint first;
    longint last;
    longint marks_before = marks_received;
    int run = 0;

    drain(2000);
    drops_allowed = 1'b1;
    first = serial + 1;
    while (expected.size() < held + 2 * FITTERS)
      step(eligible(), 1'b0, 1'b1);

    // one cycle of ready stepped across the cycle in which every fitter delivers, so that a read
    // frees one entry before, between or after their results leave the merge buffer
    for (int offset = -4; offset <= 4; offset++) begin
      while (eligible() != all_fitters())
        step('0, 1'b0, 1'b1);
      for (int n = -6; n <= 6; n++)
        step(n == 0 ? all_fitters() : '0, n == offset, 1'b1);
    end

    for (int n = 0; n < cycles; n++) begin
      logic [FITTERS-1:0] deliver = eligible();
      bit ready_value;
      if (n % 200 == 0)
        pattern = random_below(3);
      case (pattern)
        0: ready_value = random_below(100) < ready_percent;
        1: ready_value = n % (FITTERS > 2 ? 5 : 8) == 0;
        default: ready_value = n % 200 >= 150 && n % 4 == 0;
      endcase
      if (random_below(100) < 15)
        deliver[random_below(FITTERS)] = 1'b0;
      step(deliver, ready_value, 1'b1);
    end
    last = serial;
    drain(4000);
    drops_allowed = 1'b0;
    check_dropped("boundary");

    for (longint s = first; s <= last; s++) begin
      if (fate[s] == DROPPED) begin
        run++;
        continue;
      end
      if (run > 0) begin
        drop_runs++;
        if (run > 1)
          drops_then_write++;
        if (leave_cycle[s] == leave_cycle[s - 1] + 1)
          drop_then_write++;
      end
      run = 0;
      if (s < last && fate[s + 1] == DROPPED && delivered_cycle[s + 1] == delivered_cycle[s])
        write_then_drop++;
    end
    $display("[%0t] boundary: results %0d, marks %0d, drop runs ended by a write %0d, of them after two or more drops %0d, a drop and a write in the next cycle %0d, a write and a drop from one cycle %0d",
             $realtime, last - first + 1, marks_received - marks_before, drop_runs, drops_then_write,
             drop_then_write, write_then_drop);
    if (drop_runs < 10)
      fail($sformatf("only %0d drop runs ended by a write at the full boundary", drop_runs));
    if (drops_then_write == 0)
      fail("no write after two or more drops");
    if (drop_then_write == 0)
      fail("no drop followed by a write in the next cycle");
    if (FITTERS > 1 && write_then_drop == 0)
      fail("no write followed by a drop in the next cycle");
  endtask

  // drops at the full queue and a reset before any later write: no word after the reset is marked
  task automatic drop_then_reset();
    longint dropped_seen;
    longint marks_before;

    drain(2000);
    drops_allowed = 1'b1;
    repeat (RESULT_SPACING)
      step('0, 1'b0, 1'b1);
    while (expected.size() < held + 2 * FITTERS)
      step(eligible(), 1'b0, 1'b1);
    repeat (20)
      step('0, 1'b0, 1'b1);
    dropped_seen = longint'(events_dropped) - dropped_accounted;
    if (dropped_seen != expected.size() - held)
      fail($sformatf("events_dropped rose by %0d with %0d results and %0d held", dropped_seen,
                     expected.size(), held));
    dropped_total += dropped_seen;

    // the host is still stalled, so nothing was written after the last drop
    repeat (4)
      step('0, 1'b0, 1'b0);
    drops_allowed = 1'b0;
    while (eligible() != all_fitters())
      step('0, 1'b1, 1'b0);
    marks_before = marks_received;
    step(all_fitters(), 1'b1, 1'b1);
    drain(200);
    if (transfers != FITTERS)
      fail($sformatf("%0d words after the reset where every fitter delivered one", transfers));
    if (marks_received != marks_before)
      fail("a word after the reset carries the mark of drops before it");
    $display("[%0t] drop then reset: %0d dropped with no later write, %0d words after the reset unmarked",
             $realtime, dropped_seen, transfers);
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

    one_from_full(2);
    if (FITTERS > 2)
      one_from_full(FITTERS);
    boundary(4000);
    random_traffic(500);
    drop_then_reset();
    random_traffic(500);
    drain(2000);

    $display("results %0d, words received %0d, dropped at the full queue %0d, lost to reset %0d, offered during reset %0d",
             results_total, words_received, dropped_total, results_lost_to_reset, results_in_reset);
    $display("cycles with two or more results %0d, with all %0d fitters %0d, most results waiting %0d",
             multiple_cycles, FITTERS, all_fitter_cycles, waiting_max);
    $display("events_sent %0d, events_dropped %0d since the last reset", events_sent, events_dropped);
    $display("results with the drop mark %0d; at the full boundary %0d drop runs, %0d of two or more, %0d drops with a write in the next cycle, %0d writes with a drop from one cycle",
             marks_received, drop_runs, drops_then_write, drop_then_write, write_then_drop);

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
