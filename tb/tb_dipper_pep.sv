`timescale 1ns/1ps

module tb_dipper_pep;
  import pep_tb_pkg::*;

  // pins

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n = 4'h0;
  logic [15:0] lane_data [LANES];
  logic [3:0]  lane_frame;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready;
  logic [7:0]  ring_din;
  logic [7:0]  ring_dout;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  dipper_pep dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_frame (lane_frame[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_frame (lane_frame[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_frame (lane_frame[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_frame (lane_frame[3]),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  pep_lane_source #(.LANE(0)) u_source0 (.clk(lane_clk[0]), .data(lane_data[0]), .frame(lane_frame[0]));
  pep_lane_source #(.LANE(1)) u_source1 (.clk(lane_clk[1]), .data(lane_data[1]), .frame(lane_frame[1]));
  pep_lane_source #(.LANE(2)) u_source2 (.clk(lane_clk[2]), .data(lane_data[2]), .frame(lane_frame[2]));
  pep_lane_source #(.LANE(3)) u_source3 (.clk(lane_clk[3]), .data(lane_data[3]), .frame(lane_frame[3]));

  pep_event_sink u_sink (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .data  (evt_data),
    .valid (evt_valid),
    .ready (evt_ready)
  );

  pep_ring_host u_ring (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .din  (ring_din),
    .dout (ring_dout)
  );

  // clocks

  real core_period = 8.695;
  real ring_period = 50.0;
  bit ring_clock_on = 1;

  // the ring runs at 20 ns while memories load, unless +ring_load_ns asks for another period,
  // as the power run does so that every clock keeps its nominal period
  real ring_load_period = 20.0;
  real watchdog_scale = 1.0;

  initial begin
    if ($value$plusargs("ring_load_ns=%f", ring_load_period))
      watchdog_scale = ring_load_period / 20.0;
  end

  initial begin
    longint edge_count = 0;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    forever begin
      edge_count++;
      #(real'(edge_count) * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(ring_period / 2.0);
      if (ring_clock_on)
        ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
    end
  end

  // a core clock with one pulse in SLOW_RATIO, for the overflow run. The generator may not be
  // retimed, so the pin is forced low from the middle of the low phase before the first held pulse
  // to the middle of the one after the last. Both ends fall in a low phase, so no edge is added and
  // the generator's toggles carry on in step.
  localparam int SLOW_RATIO = 12;

  bit core_slow = 0;
  bit core_slowed = 0;
  real slow_from = 0.0;
  real slow_to = 0.0;

  initial begin
    longint rise;
    longint first_held;
    longint last_held;
    wait (selected);
    if (test_name == "overflow" || overflow_after)
      forever begin
        wait (core_slow);
        rise = longint'($floor($realtime / (core_period / 2.0))) + 1;
        if (rise % 2 == 0)
          rise++;
        while (core_slow) begin
          first_held = rise + 2;
          last_held = rise + 2 * (SLOW_RATIO - 1);
          #(real'(first_held) * core_period / 2.0 - core_period / 4.0 - $realtime);
          force core_clk = 1'b0;
          if (!core_slowed)
            slow_from = $realtime;
          core_slowed = 1;
          #(real'(last_held + 1) * core_period / 2.0 + core_period / 4.0 - $realtime);
          // the generator's toggles under the force leave the variable high in Verilator, which
          // would add a pulse at the release, so it is written low first
          core_clk = 1'b0;
          release core_clk;
          rise = last_held + 2;
        end
        slow_to = $realtime;
        core_slowed = 0;
      end
  end

  // run bookkeeping

  string test_name = "workload";
  bit selected = 0;
  bit board_verbose = 0;
  int unsigned seed = 1;
  real watchdog_ns = 5.0e6;
  int expected_ring_refused[5];
  int expected_mem_writes[5];
  int expected_mem_refused[5];
  int dropouts_expected[LANES];
  bit ring_refused_known = 1;
  bit mem_writes_known = 1;
  bit frames_check[LANES] = '{1, 1, 1, 1};

  initial begin
    for (int node = 0; node < 5; node++) begin
      expected_ring_refused[node] = 0;
      expected_mem_writes[node] = 0;
      expected_mem_refused[node] = 0;
    end
    for (int k = 0; k < LANES; k++)
      dropouts_expected[k] = 0;
  end

  // +dump=LANE,TONE lists the model's windows and the planned pulses of one pixel
  task automatic dump_tone();
    int lane;
    int tone;
    string text;
    if (!$value$plusargs("dump=%s", text))
      return;
    void'($sscanf(text, "%d,%d", lane, tone));
    foreach (board.episodes[i])
      foreach (board.episodes[i].windows[j]) begin
        window win = board.episodes[i].windows[j];
        if (win.lane == lane && win.tone == tone)
          note($sformatf("episode %0d window frame %0d retrig %0d offset %0d aborted %0d fitted %0d received %0d",
                         i, win.frame, win.retrigger, win.offset, win.aborted, win.fitted, win.received_index));
      end
    foreach (board.episodes[i])
      if (board.episodes[i].lane == lane)
        note($sformatf("episode %0d (%s) first %0d exit %0d..%0d fires %0d", i, board.episodes[i].label,
                       board.episodes[i].first, board.episodes[i].exit_lo / TONES, board.episodes[i].exit_hi / TONES,
                       board.episodes[i].fires.size()));
    foreach (plan[lane].pulses[tone][i])
      note($sformatf("pulse frame %0d amplitude %0d", plan[lane].pulses[tone][i].frame, plan[lane].pulses[tone][i].amplitude));
  endtask

  task automatic note_events();
    int matched = 0;
    foreach (board.received[i])
      if (board.received[i].matched >= 0)
        matched++;
    note($sformatf("events received %0d, matched to the model %0d", board.received.size(), matched));
  endtask

`ifdef TB_N_FITTERS
  // the top fixes its fitter count, so a build with another count compiles a copy of the top that
  // takes `TB_N_FITTERS. Only here does the bench look inside the top, to see that the copy was
  // taken, that every fitter ran jobs and that jobs ran side by side.
  int fitter_jobs[`TB_N_FITTERS];
  longint overlap_cycles = 0;
  longint merge_cycles = 0;

  always @(posedge core_clk) begin
    for (int fitter = 0; fitter < `TB_N_FITTERS; fitter++)
      if (dut.u_fitters.grant_fitter[fitter] === 1'b1)
        fitter_jobs[fitter]++;
    if ($countones(~dut.u_fitters.fitter_free) > 1)
      overlap_cycles++;
    if ($countones(dut.result_valid) > 1)
      merge_cycles++;
  end

  // runs without pulses, such as deskew, give no job to judge
  task automatic check_fitters();
    string text = "";
    int jobs = 0;
    if (dut.N_FITTERS != `TB_N_FITTERS)
      fail($sformatf("top built with %0d fitters, the bench with %0d", dut.N_FITTERS, `TB_N_FITTERS));
    for (int fitter = 0; fitter < `TB_N_FITTERS; fitter++) begin
      text = {text, $sformatf(" %0d", fitter_jobs[fitter])};
      jobs += fitter_jobs[fitter];
    end
    note($sformatf("jobs per fitter%s, cycles with two or more fitters busy %0d, with two or more results %0d",
                   text, overlap_cycles, merge_cycles));
    if (jobs == 0)
      return;
    for (int fitter = 0; fitter < `TB_N_FITTERS; fitter++)
      if (fitter_jobs[fitter] == 0)
        fail($sformatf("fitter %0d took no job", fitter));
    if (`TB_N_FITTERS > 1 && overlap_cycles == 0)
      fail("no two jobs ran at once");
  endtask
`endif

  // the model case brings its own expected events and counters, so the bench's model stays out
  bit board_checks = 1;
  bit case_after = 0;
  bit drops_after = 0;
  bit ring_rules_after = 0;
  bit aborts_after = 0;
  bit overflow_after = 0;
  bit refused_reset_after = 0;
  bit reset_writes_after = 0;
  bit write_sweep_after = 0;
  bit snapshot_restart_after = 0;
  bit replay_count_after = 0;
  bit snapshot_count_after = 0;
  bit mark_stops_after = 0;
  bit three_stops_after = 0;
  bit step_following = 0;

  task automatic finish_run();
    if (drops_after) begin
      if (board.evaluated)
        fail($sformatf("+queue_drops cannot follow %s, whose model has run", test_name));
      else
        test_queue_drops();
    end
    if (board_checks) begin
      if (!board.evaluated) begin
        board.finish($realtime);
        board.evaluate();
      end
      board.check_readings();
      note_events();
      dump_tone();
      if (case_after) begin
        note("model case after a second power-up");
        test_model_case();
      end
    end
    if (ring_rules_after || aborts_after || overflow_after || refused_reset_after || reset_writes_after ||
        write_sweep_after || snapshot_restart_after || replay_count_after || snapshot_count_after ||
        mark_stops_after || three_stops_after)
      run_steps_after();
`ifdef TB_N_FITTERS
    check_fitters();
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("checks failed: %0d", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns * watchdog_scale)
      #(1000.0);
    fail($sformatf("watchdog: %s still running at %0t", test_name, $realtime));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

  // waits

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function automatic int current_frame(int lane);
    return int'(plan[lane].word_at($realtime) / TONES);
  endfunction

  // time at which lane K samples tone t of frame n
  function automatic real tone_time(int lane, int frame, int tone);
    return plan[lane].sample_time(longint'(frame) * TONES + tone);
  endfunction

  // ring access

  real last_sent_time = 0.0;

  // writes that go through the core handshake
  function automatic bit needs_core(int node, int address);
    if (address == REG_SNAPSHOT)
      return 1;
    if (node == 0)
      return address == REG_MEM_DATA_HI;
    return address == REG_PIXEL_DATA;
  endfunction

  // a ring reset and a core reset both clear RING_REFUSED
  function automatic void clear_ring_refused();
    for (int node = 0; node < 5; node++)
      expected_ring_refused[node] = 0;
  endfunction

  task automatic ring_write(int node, int address, int value, bit expect_unknown = 0);
    int status;
    int tries = 0;
    forever begin
      int id = u_ring.send(1, node, address, value);
      int ignored;
      u_ring.wait_packet(id, status, ignored);
      if (u_ring.sent_time.exists(id))
        last_sent_time = u_ring.sent_time[id];
      tries++;
      if (status < 0)
        return;
      if (status[2]) begin
        expected_ring_refused[node]++;
        if (!needs_core(node, address))
          fail($sformatf("ring write to node %0d 0x%04h refused, but the register is ring-side", node, address));
        if (tries < 20)
          continue;
        fail($sformatf("ring write to node %0d 0x%04h refused %0d times", node, address, tries));
        return;
      end
      if (!status[0])
        fail($sformatf("ring write to node %0d 0x%04h not done (status 0x%02h)", node, address, status));
      if (status[1] != expect_unknown)
        fail($sformatf("ring write to node %0d 0x%04h unknown bit %0d", node, address, status[1]));
      return;
    end
  endtask

  task automatic ring_read(int node, int address, output int value, input bit expect_unknown = 0);
    int status;
    u_ring.read(node, address, value, status);
    if (status < 0)
      return;
    if (!status[0])
      fail($sformatf("ring read of node %0d 0x%04h not done (status 0x%02h)", node, address, status));
    if (status[1] != expect_unknown)
      fail($sformatf("ring read of node %0d 0x%04h unknown bit %0d", node, address, status[1]));
    if (status[2])
      fail($sformatf("ring read of node %0d 0x%04h flagged refused", node, address));
    if (expect_unknown && value != 0)
      fail($sformatf("read of missing register node %0d 0x%04h returned 0x%08h", node, address, value));
  endtask

  task automatic snapshot(int node);
    ring_write(node, REG_SNAPSHOT, 0);
    ring_cycles(16);
  endtask

  // when the latest snapshot packet went out and came back
  real snapshot_sent_time = 0.0;
  real snapshot_return_time = 0.0;

  // a snapshot read of several registers, recorded for the model check
  task automatic read_bank(int node, int addresses[$], output int values[$], input bit record = 1);
    int ids[$];
    int snap;
    int status;
    int value;
    real taken;
    for (int tries = 0; tries < 20; tries++) begin
      // the first read reaches the node 16 ring cycles after the slowest return of the snapshot
      snap = u_ring.send(1, node, REG_SNAPSHOT, 0, 32);
      ids.delete();
      foreach (addresses[i])
        ids.push_back(u_ring.send(0, node, addresses[i], 0));
      u_ring.wait_packet(snap, status, value);
      taken = $realtime;
      snapshot_sent_time = u_ring.sent_time.exists(snap) ? u_ring.sent_time[snap] : taken;
      snapshot_return_time = taken;
      if (status >= 0 && status[2])
        expected_ring_refused[node]++;
      else
        break;
      foreach (ids[i])
        u_ring.wait_packet(ids[i], status, value);
    end
    if (status < 0 || !status[0])
      fail($sformatf("snapshot of node %0d not done (status %0d)", node, status));
    values.delete();
    foreach (ids[i]) begin
      u_ring.wait_packet(ids[i], status, value);
      if (status < 0 || !status[0] || status[2:1] != 0)
        fail($sformatf("read of node %0d 0x%04h status %0d", node, addresses[i], status));
      values.push_back(value);
      if (record)
        board.record_reading(node, addresses[i], value, taken);
    end
  endtask

  task automatic read_one(int node, int address, output int value);
    int values[$];
    int addresses[$];
    addresses.push_back(address);
    read_bank(node, addresses, values);
    value = values[0];
  endtask

  // lane configuration

  lane_config_t run_config[LANES];
  bit lane_enabled[LANES];

  function automatic int control_word(int lane, bit enable);
    return (run_config[lane].shift << 8) | enable;
  endfunction

  task automatic write_lane_config(int lane, bit enable);
    ring_write(lane + 1, REG_SLOPE, run_config[lane].slope_threshold & 32'hffff);
    ring_write(lane + 1, REG_HOLDOFF, run_config[lane].holdoff);
    ring_write(lane + 1, REG_CONTROL, control_word(lane, enable));
    board.config_now[lane] = run_config[lane];
  endtask

  // the enables go out back to back, so the caller can plan pulses before the lanes join
  int enable_ids[$];

  task automatic enable_lanes_begin(bit [3:0] lanes, string label);
    real now = $realtime;
    enable_ids.delete();
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        enable_ids.push_back(u_ring.send(1, k + 1, REG_CONTROL, control_word(k, 1)));
        lane_enabled[k] = 1;
        void'(board.open_episode(k, now, label));
      end
  endtask

  task automatic enable_lanes_end();
    foreach (enable_ids[i]) begin
      int status;
      int ignored;
      u_ring.wait_packet(enable_ids[i], status, ignored);
      if (status < 0 || !status[0] || status[2:1] != 0)
        fail($sformatf("lane enable packet status %0d", status));
    end
  endtask

  task automatic disable_lane(int lane);
    ring_write(lane + 1, REG_CONTROL, control_word(lane, 0));
    lane_enabled[lane] = 0;
    board.close_episode(lane, last_sent_time, last_sent_time + 24.0 * ring_period + 100.0);
  endtask

  // bulk memory and pixel loads

  typedef struct {
    int node;
    int kind;
    int address;
    int low;
    int high;
  } load_item_t;

  localparam int LOAD_COEF = 0;
  localparam int LOAD_TEMPLATE = 1;
  localparam int LOAD_PIXEL = 2;

  typedef struct {
    int id;
    int node;
    int kind;
    int role;
    int item;
    int value;
  } load_packet_t;

  localparam int ROLE_ADDRESS = 0;
  localparam int ROLE_LOW = 1;
  localparam int ROLE_DATA = 2;

  function automatic int advance_address(int kind, int address);
    if (kind == LOAD_COEF)
      return (address[2:0] == 5) ? (((address >> 3) + 1) << 3) : address + 1;
    if (kind == LOAD_TEMPLATE)
      return address + 1;
    return (address + 1) & 8'h7f;
  endfunction

  // applies one accepted data write to the bench's image of the chip
  task automatic apply_load(int node, int kind, int address, int low, int high);
    if (kind == LOAD_COEF) begin
      int pixel = (address >> 3) & 9'h1ff;
      int macro = address & 7;
      if (macro < 6) begin
        board.memory.apply_coef_word(pixel, macro, {high, low});
        board.memory.loaded[pixel] = 1;
        board.memory_changed();
      end
    end else if (kind == LOAD_TEMPLATE) begin
      int lane = (address >> 4) & 3;
      int index = address & 15;
      for (int k = 0; k < 4; k++)
        board.memory.tau[lane][4 * index + k] = sign16(({high, low} >> (16 * k)));
      board.memory_changed();
    end else begin
      int lane = node - 1;
      board.pixels[lane][address].baseline = sign16(high >> 16);
      board.pixels[lane][address].threshold = sign16(high);
      board.pixels_dirty[lane] = 1;
    end
  endtask

  // sends every item, and after a refusal goes back to the refused item
  task automatic bulk_load(load_item_t items[$]);
    int next = 0;
    int sender_address[5];
    bit sender_address_known[5];
    int sender_low[5];
    bit sender_low_known[5];
    int chip_address[5];
    int chip_low[5];
    load_packet_t flight[$];
    bit rewinding = 0;
    int rewind_to = 0;
    for (int node = 0; node < 5; node++) begin
      sender_address_known[node] = 0;
      sender_low_known[node] = 0;
      chip_address[node] = -1;
      chip_low[node] = 0;
    end
    while (next < items.size() || flight.size() > 0) begin
      if (!rewinding && next < items.size() && flight.size() < 6) begin
        load_item_t item = items[next];
        int node = item.node;
        load_packet_t packet;
        packet.node = node;
        packet.kind = item.kind;
        packet.item = next;
        if (!sender_address_known[node] || sender_address[node] != item.address) begin
          int value = item.address | (item.kind == LOAD_TEMPLATE ? 32'h8000_0000 : 0);
          packet.role = ROLE_ADDRESS;
          packet.value = value;
          packet.id = u_ring.send(1, node, REG_MEM_ADDR, value);
          flight.push_back(packet);
          sender_address[node] = item.address;
          sender_address_known[node] = 1;
        end
        if (item.kind != LOAD_PIXEL && (!sender_low_known[node] || sender_low[node] != item.low)) begin
          packet.role = ROLE_LOW;
          packet.value = item.low;
          packet.id = u_ring.send(1, node, REG_MEM_DATA_LO, item.low);
          flight.push_back(packet);
          sender_low[node] = item.low;
          sender_low_known[node] = 1;
        end
        packet.role = ROLE_DATA;
        packet.value = item.high;
        packet.id = u_ring.send(1, node, item.kind == LOAD_PIXEL ? REG_PIXEL_DATA : REG_MEM_DATA_HI, item.high);
        flight.push_back(packet);
        sender_address[node] = advance_address(item.kind, item.address);
        next++;
      end else begin
        load_packet_t packet = flight.pop_front();
        int status;
        int ignored;
        u_ring.wait_packet(packet.id, status, ignored);
        if (status < 0 || !status[0]) begin
          fail($sformatf("load packet to node %0d not done (status %0d)", packet.node, status));
          continue;
        end
        if (status[2]) begin
          expected_ring_refused[packet.node]++;
          if (packet.role != ROLE_DATA)
            fail($sformatf("%s write to node %0d refused", packet.role == ROLE_ADDRESS ? "address" : "MEM_DATA_LO",
                           packet.node));
          if (!rewinding || packet.item < rewind_to)
            rewind_to = packet.item;
          rewinding = 1;
          continue;
        end
        case (packet.role)
          ROLE_ADDRESS: chip_address[packet.node] = packet.value & 32'h7fff_ffff;
          ROLE_LOW: chip_low[packet.node] = packet.value;
          default: begin
            if (chip_address[packet.node] < 0) begin
              fail("load data sent before its address");
            end else begin
              apply_load(packet.node, packet.kind, chip_address[packet.node], chip_low[packet.node], packet.value);
              expected_mem_writes[packet.node]++;
              chip_address[packet.node] = advance_address(packet.kind, chip_address[packet.node]);
            end
          end
        endcase
        if (rewinding && flight.size() == 0) begin
          rewinding = 0;
          next = rewind_to;
          for (int node = 0; node < 5; node++) begin
            sender_address_known[node] = 0;
            sender_low_known[node] = 0;
          end
        end
      end
    end
  endtask

  task automatic load_pixels(bit [3:0] lanes);
    load_item_t items[$];
    for (int t = 0; t < TONES; t++)
      for (int k = 0; k < LANES; k++)
        if (lanes[k]) begin
          load_item_t item;
          item.node = k + 1;
          item.kind = LOAD_PIXEL;
          item.address = t;
          item.low = 0;
          item.high = (board.pixels[k][t].baseline << 16) | (board.pixels[k][t].threshold & 16'hffff);
          items.push_back(item);
        end
    bulk_load(items);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        board.pixels_dirty[k] = 1;
  endtask

  // coefficients of the listed pixels from the table in coef_source
  int coef_source[PIXELS][SAMPLES];
  int tau_source[LANES][TEMPLATE_TAPS];

  task automatic load_coefficients(int pixel_list[$]);
    load_item_t items[$];
    foreach (pixel_list[i])
      for (int m = 0; m < 6; m++) begin
        load_item_t item;
        longint unsigned value = 0;
        for (int k = 0; k < 4; k++)
          value |= longint'(coef_source[pixel_list[i]][4 * m + k] & 32'hffff) << (16 * k);
        item.node = 0;
        item.kind = LOAD_COEF;
        item.address = (pixel_list[i] << 3) | m;
        item.low = value[31:0];
        item.high = value[63:32];
        items.push_back(item);
      end
    bulk_load(items);
  endtask

  localparam int TEMPLATE_WORDS = 12;

  task automatic load_templates(bit [3:0] lanes);
    load_item_t items[$];
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        for (int w = 0; w < TEMPLATE_WORDS; w++) begin
          load_item_t item;
          longint unsigned value = 0;
          for (int j = 0; j < 4; j++)
            value |= longint'(tau_source[k][4 * w + j] & 32'hffff) << (16 * j);
          item.node = 0;
          item.kind = LOAD_TEMPLATE;
          item.address = (k << 4) | w;
          item.low = value[31:0];
          item.high = value[63:32];
          items.push_back(item);
        end
        board.memory.tau_loaded[k] = 1;
      end
    bulk_load(items);
  endtask

  // stimulus tables

  function automatic void random_coefficients(int pixel, int magnitude);
    for (int i = 0; i < SAMPLES; i++)
      coef_source[pixel][i] = random_range(-magnitude, magnitude);
  endfunction

  // taps 4m and 4m+1 are the same in every macro of every pixel, so one MEM_DATA_LO write
  // serves the whole load
  int shared_taps[2];
  bit shared_taps_drawn = 0;

  function automatic void paired_coefficients(int pixel, int magnitude);
    int a;
    int b;
    if (!shared_taps_drawn) begin
      shared_taps[0] = random_range(-9000, 9000);
      shared_taps[1] = random_range(-9000, 9000);
      shared_taps_drawn = 1;
    end
    a = shared_taps[0];
    b = shared_taps[1];
    for (int m = 0; m < 6; m++) begin
      coef_source[pixel][4 * m] = a;
      coef_source[pixel][4 * m + 1] = b;
      coef_source[pixel][4 * m + 2] = random_range(-magnitude, magnitude);
      coef_source[pixel][4 * m + 3] = random_range(-magnitude, magnitude);
    end
  endfunction

  function automatic void random_template(int lane, int peak);
    for (int i = 0; i < TEMPLATE_TAPS; i++)
      tau_source[lane][i] = sat16(longint'(real'(peak) * $exp(-real'(i) / 9.0)) + random_range(-300, 300));
  endfunction

  function automatic void random_pixels(int lane, int spread, int threshold_low, int threshold_high);
    for (int t = 0; t < TONES; t++) begin
      board.pixels[lane][t].baseline = random_range(-spread, spread);
      board.pixels[lane][t].threshold = random_range(threshold_low, threshold_high);
      plan[lane].base[t] = board.pixels[lane][t].baseline;
    end
  endfunction

  function automatic void random_delays(real spread);
    for (int k = 0; k < LANES; k++)
      plan[k].delay = random_real(0.0, spread);
  endfunction

  // reset pins

  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_rst_n = 4'h0;
    evt_ready_mode(0);
    wait_ns(400.0);
    ring_rst_n = 1;
    lane_rst_n = 4'hf;
    wait_ns(50.0);
    core_rst_n = 1;
    board.epoch_start[0] = $realtime;
    ring_cycles(4);
    u_sink.armed = 1;
  endtask

  task automatic evt_ready_mode(int mode);
    u_sink.mode = mode;
  endtask

  task automatic start_lanes();
    u_source0.started = 1;
    u_source1.started = 1;
    u_source2.started = 1;
    u_source3.started = 1;
  endtask

  task automatic hold_lane_clocks(bit hold);
    for (int k = 0; k < LANES; k++)
      set_lane_running(k, !hold);
  endtask

  task automatic set_lane_running(int lane, bit running);
    case (lane)
      0: u_source0.running = running;
      1: u_source1.running = running;
      2: u_source2.running = running;
      default: u_source3.running = running;
    endcase
  endtask

  // pulse planning

  // one pulse, or a piled-up pair when second is not zero
  function automatic void add_pulse(int lane, int tone, int frame, int amplitude, int gap = 0,
                                    int second = 0, int shape = 0);
    plan[lane].add_pulse(tone, frame, amplitude, shape);
    if (second != 0)
      plan[lane].add_pulse(tone, frame + gap, second, shape);
  endfunction

  // probes on tones 1 to 5 show which frame a lane joined on
  function automatic void add_probes(int lane, int first_lo, int amplitude);
    for (int i = 1; i <= 5; i++)
      add_pulse(lane, i, first_lo + i, amplitude);
  endfunction

  // counter checks at a quiet point

  int last_lane_counters[LANES][int];

  task automatic check_lane_counters(int lane, bit expect_run, bit all_slots_free);
    int addresses[$];
    int values[$];
    for (int a = LANE_WORDS; a <= LANE_RING_REFUSED; a++)
      addresses.push_back(a);
    read_bank(lane + 1, addresses, values);
    foreach (addresses[i])
      last_lane_counters[lane][addresses[i]] = values[i];
    if (values[LANE_OVERFLOWS - LANE_WORDS] != 0)
      fail($sformatf("lane %0d OVERFLOWS %0d", lane, values[LANE_OVERFLOWS - LANE_WORDS]));
    if (values[LANE_ALIGN_ERRORS - LANE_WORDS] != 0)
      fail($sformatf("lane %0d ALIGN_ERRORS %0d", lane, values[LANE_ALIGN_ERRORS - LANE_WORDS]));
    if (values[LANE_DROPOUTS - LANE_WORDS] != dropouts_expected[lane])
      fail($sformatf("lane %0d DROPOUTS %0d, expected %0d", lane, values[LANE_DROPOUTS - LANE_WORDS],
                     dropouts_expected[lane]));
    if (expect_run && values[LANE_STATE - LANE_WORDS] != STATE_RUN)
      fail($sformatf("lane %0d STATE %0d, expected RUN", lane, values[LANE_STATE - LANE_WORDS]));
    if (all_slots_free && values[LANE_SLOTS_FREE - LANE_WORDS] != 32'hffff)
      fail($sformatf("lane %0d SLOTS_FREE 0x%04h", lane, values[LANE_SLOTS_FREE - LANE_WORDS]));
    if (values[LANE_MEM_REFUSED - LANE_WORDS] != expected_mem_refused[lane + 1])
      fail($sformatf("lane %0d MEM_REFUSED %0d, expected %0d", lane, values[LANE_MEM_REFUSED - LANE_WORDS],
                     expected_mem_refused[lane + 1]));
    if (mem_writes_known && values[LANE_MEM_WRITES - LANE_WORDS] != expected_mem_writes[lane + 1])
      fail($sformatf("lane %0d MEM_WRITES %0d, expected %0d", lane, values[LANE_MEM_WRITES - LANE_WORDS],
                     expected_mem_writes[lane + 1]));
    if (ring_refused_known && values[LANE_RING_REFUSED - LANE_WORDS] != expected_ring_refused[lane + 1])
      fail($sformatf("lane %0d RING_REFUSED %0d, expected %0d", lane, values[LANE_RING_REFUSED - LANE_WORDS],
                     expected_ring_refused[lane + 1]));
    if (frames_check[lane] && values[1] != (values[0] + 127) / 128 && board_single_episode(lane))
      fail($sformatf("lane %0d FRAMES %0d does not fit WORDS %0d", lane, values[1], values[0]));
  endtask

  function automatic bit board_single_episode(int lane);
    int n = 0;
    foreach (board.episodes[i])
      if (board.episodes[i].lane == lane && board.episodes[i].core_epoch == board.core_epoch)
        n++;
    return n == 1;
  endfunction

  int last_top_counters[int];

  task automatic check_top_counters(bit expect_enabled, int lanes_in_set);
    int addresses[$];
    int values[$];
    int status;
    for (int a = TOP_JOBS_ISOLATED; a <= TOP_RING_REFUSED; a++)
      addresses.push_back(a);
    read_bank(0, addresses, values);
    foreach (addresses[i])
      last_top_counters[addresses[i]] = values[i];
    status = values[TOP_STATUS - TOP_JOBS_ISOLATED];
    if (lanes_in_set >= 0 && status[7:4] != lanes_in_set[3:0])
      fail($sformatf("STATUS lanes in set 0x%1h, expected 0x%1h", status[7:4], lanes_in_set[3:0]));
    if (expect_enabled && status[0])
      fail("STATUS shows processing disabled while lanes run");
    if (values[TOP_MEM_REFUSED - TOP_JOBS_ISOLATED] != expected_mem_refused[0])
      fail($sformatf("top MEM_REFUSED %0d, expected %0d", values[TOP_MEM_REFUSED - TOP_JOBS_ISOLATED],
                     expected_mem_refused[0]));
    if (mem_writes_known && values[TOP_MEM_WRITES - TOP_JOBS_ISOLATED] != expected_mem_writes[0])
      fail($sformatf("top MEM_WRITES %0d, expected %0d", values[TOP_MEM_WRITES - TOP_JOBS_ISOLATED],
                     expected_mem_writes[0]));
    if (ring_refused_known && values[TOP_RING_REFUSED - TOP_JOBS_ISOLATED] != expected_ring_refused[0])
      fail($sformatf("top RING_REFUSED %0d, expected %0d", values[TOP_RING_REFUSED - TOP_JOBS_ISOLATED],
                     expected_ring_refused[0]));
    // after a stall the model judges the count
    if (board.stalls.size() == 0 && values[TOP_EVENTS_DROPPED - TOP_JOBS_ISOLATED] != 0)
      fail($sformatf("EVENTS_DROPPED %0d", values[TOP_EVENTS_DROPPED - TOP_JOBS_ISOLATED]));
    if (values[TOP_ALIGN_FAILS - TOP_JOBS_ISOLATED] > values[TOP_ALIGN_ATTEMPTS - TOP_JOBS_ISOLATED])
      fail($sformatf("ALIGN_FAILS %0d above ALIGN_ATTEMPTS %0d", values[TOP_ALIGN_FAILS - TOP_JOBS_ISOLATED],
                     values[TOP_ALIGN_ATTEMPTS - TOP_JOBS_ISOLATED]));
  endtask

  // fitter statistics against the specification's job lengths
  task automatic check_fit_lengths(bit expect_pairs);
    int fit_max = last_top_counters[TOP_FIT_CYCLES_MAX];
    int retrig_max = last_top_counters[TOP_RETRIG_CYCLES_MAX];
    int pair_max = last_top_counters[TOP_PAIR_CYCLES_MAX];
    if (fit_max < 12 || fit_max > 16)
      fail($sformatf("FIT_CYCLES_MAX %0d, outside 12 to 16", fit_max));
    if (expect_pairs) begin
      if (retrig_max < 12 || retrig_max > 16)
        fail($sformatf("RETRIG_CYCLES_MAX %0d, outside 12 to 16", retrig_max));
      if (pair_max < 24 || pair_max > 32)
        fail($sformatf("PAIR_CYCLES_MAX %0d, outside 24 to 32", pair_max));
    end
  endtask

  // first frame in which lane K samples tone t at or after time t_ns
  function automatic int frame_for(int lane, int tone, real t_ns);
    real offset = (t_ns - start_time - plan[lane].delay) / LANE_PERIOD;
    longint w = longint'($ceil(offset));
    longint n = (w - tone + TONES - 1);
    if (n < 0)
      return 0;
    return int'(n / TONES);
  endfunction

  function automatic int missing_events();
    int n = 0;
    foreach (board.episodes[i])
      foreach (board.episodes[i].windows[j])
        if (board.episodes[i].windows[j].fitted && !board.episodes[i].windows[j].optional &&
            board.episodes[i].windows[j].received_index < 0)
          n++;
    return n;
  endfunction

  function automatic int sum_lane_counter(int address);
    int n = 0;
    for (int k = 0; k < LANES; k++)
      n += last_lane_counters[k][address];
    return n;
  endfunction

  function automatic int latest_first_lo();
    int first = 0;
    for (int k = 0; k < LANES; k++)
      if (board.open[k] != null && board.open[k].first_lo > first)
        first = board.open[k].first_lo;
    return first;
  endfunction

  // every pixel once per period, phases staggered across it with a small jitter
  task automatic plan_even_rate(real window_start, int periods, real period_ns, real jitter_ns,
                                int pair_percent, int pair_gap_low, int amplitude_low, int amplitude_high,
                                output int offered);
    offered = 0;
    for (int k = 0; k < LANES; k++)
      for (int t = 0; t < TONES; t++)
        for (int rep = 0; rep < periods; rep++) begin
          real slot_start = window_start + real'(rep) * period_ns;
          real t_pulse = slot_start + real'(t * LANES + k) * period_ns / PIXELS + random_real(-jitter_ns, jitter_ns);
          int frame;
          int amplitude = random_range(amplitude_low, amplitude_high);
          if (t_pulse < slot_start)
            t_pulse = slot_start;
          if (t_pulse > slot_start + period_ns - FRAME_PERIOD)
            t_pulse = slot_start + period_ns - FRAME_PERIOD;
          frame = frame_for(k, t, t_pulse);
          if (random_range(0, 99) < pair_percent) begin
            int gap = random_range(pair_gap_low, 22);
            int second = random_range(amplitude / 2 + 1000, amplitude);
            add_pulse(k, t, frame, amplitude, gap, second);
            offered += 2;
          end else begin
            add_pulse(k, t, frame, amplitude);
            offered += 1;
          end
        end
  endtask

  task automatic test_workload();
    int shifts[LANES] = '{4, 6, 8, 10};
    int pixel_list[$];
    int offered;
    int periods = 1;
    real period_ns = 500000.0;
    real window_start;
    real window_end;
    int first;
    real rate;

    watchdog_ns = 4.0e6;
    random_delays(120.0);
    for (int k = 0; k < LANES; k++) begin
      plan[k].noise_low = -60;
      plan[k].noise_high = 60;
      random_pixels(k, 8000, 400, 600);
      run_config[k].shift = shifts[k];
      run_config[k].slope_threshold = 300;
      run_config[k].holdoff = 3;
      random_template(k, 12000);
    end
    for (int p = 0; p < PIXELS; p++) begin
      paired_coefficients(p, 9000);
      pixel_list.push_back(p);
    end

    start_lanes();
    power_up();
    for (int k = 0; k < LANES; k++)
      write_lane_config(k, 0);
    hold_lane_clocks(1);
    ring_period = ring_load_period;
    load_pixels(4'hf);
    load_coefficients(pixel_list);
    load_templates(4'hf);
    ring_period = 50.0;
    hold_lane_clocks(0);
    note("memories loaded");
    enable_lanes_begin(4'hf, "workload");
    first = latest_first_lo();
    for (int k = 0; k < LANES; k++)
      add_probes(k, board.open[k].first_lo, 5000);
    enable_lanes_end();
    window_start = tone_time(0, first + 12, 0);
    window_end = window_start + real'(periods) * period_ns;
    plan_even_rate(window_start, periods, period_ns, 500.0, 6, run_config[0].holdoff + 1, 3000, 15000, offered);
    wait_until(window_end + 40.0 * FRAME_PERIOD);
    final_checks(4'hf, 1);
    board.finish($realtime);
    board.evaluate();

    rate = real'(offered) / PIXELS / ((window_end - window_start) * 1.0e-9);
    $display("FIGURE rate_cps %0.1f", rate);
    $display("FIGURE pulses_dropped %0d", sum_lane_counter(LANE_PULSES_DROPPED) + last_top_counters[TOP_EVENTS_DROPPED]);
    $display("FIGURE words_lost %0d", sum_lane_counter(LANE_OVERFLOWS) + missing_events());
    $display("FIGURE fit_cycles %0d", last_top_counters[TOP_FIT_CYCLES_MAX]);
    $display("FIGURE pair_cycles %0d", last_top_counters[TOP_PAIR_CYCLES_MAX]);
    // the sustained window, with every clock at its nominal period, gives the activity for power
    $display("FIGURE workload_start_ns %0.0f", window_start);
    $display("FIGURE workload_end_ns %0.0f", window_end);
    note($sformatf("events %0d, triggers %0d, retriggers %0d, largest occupancy %0d",
                   board.received.size(), sum_lane_counter(LANE_TRIGGERS), sum_lane_counter(LANE_RETRIGGERS),
                   max_occupancy()));
  endtask

  function automatic int max_occupancy();
    int n = 0;
    foreach (board.episodes[i])
      if (board.episodes[i].max_occupancy > n)
        n = board.episodes[i].max_occupancy;
    return n;
  endfunction
  // common setup

  int pulse_tones[$];
  int probe_amplitude = 6000;

  function automatic void default_lane_setup(int lane, int shift, int noise, int spread);
    plan[lane].noise_low = -noise;
    plan[lane].noise_high = noise;
    random_pixels(lane, spread, 350, 500);
    run_config[lane].shift = shift;
    run_config[lane].slope_threshold = 300;
    run_config[lane].holdoff = 3;
    random_template(lane, 12000);
  endfunction

  // tones away from the word positions at which the runs reset or stop a lane
  function automatic bit safe_tone(int tone);
    return tone < 8 || tone >= 120;
  endfunction

  function automatic void default_pulse_tones();
    pulse_tones.delete();
    pulse_tones.push_back(0);
    pulse_tones.push_back(6);
    pulse_tones.push_back(7);
    for (int t = 120; t < TONES; t++)
      pulse_tones.push_back(t);
  endfunction

  function automatic void add_safe_pixels(bit [3:0] lanes, ref int pixel_list[$]);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        for (int t = 0; t < TONES; t++)
          if (safe_tone(t)) begin
            paired_coefficients(k * TONES + t, 9000);
            pixel_list.push_back(k * TONES + t);
          end
  endfunction

  // pipelined ring writes, checked once they are back
  task automatic write_all(int nodes[$], int addresses[$], int values[$]);
    int ids[$];
    foreach (nodes[i])
      ids.push_back(u_ring.send(1, nodes[i], addresses[i], values[i]));
    foreach (ids[i]) begin
      int status;
      int ignored;
      u_ring.wait_packet(ids[i], status, ignored);
      if (status < 0 || !status[0] || status[1])
        fail($sformatf("ring write to node %0d 0x%04h status %0d", nodes[i], addresses[i], status));
      else if (status[2]) begin
        expected_ring_refused[nodes[i]]++;
        if (!needs_core(nodes[i], addresses[i]))
          fail($sformatf("configuration write to node %0d 0x%04h refused", nodes[i], addresses[i]));
        ring_write(nodes[i], addresses[i], values[i]);
      end
    end
  endtask

  task automatic configure_lanes(bit [3:0] lanes);
    int nodes[$];
    int addresses[$];
    int values[$];
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        nodes.push_back(k + 1);
        addresses.push_back(REG_SLOPE);
        values.push_back(run_config[k].slope_threshold & 32'hffff);
        nodes.push_back(k + 1);
        addresses.push_back(REG_HOLDOFF);
        values.push_back(run_config[k].holdoff);
        nodes.push_back(k + 1);
        addresses.push_back(REG_CONTROL);
        values.push_back(control_word(k, 0));
        board.config_now[k] = run_config[k];
      end
    write_all(nodes, addresses, values);
  endtask

  // power-up, configuration and memory loads with the lane clocks held
  task automatic setup_run(bit [3:0] lanes, int pixel_list[$], bit [3:0] template_lanes);
    start_lanes();
    power_up();
    hold_lane_clocks(1);
    ring_period = ring_load_period;
    configure_lanes(4'hf);
    load_pixels(lanes);
    if (pixel_list.size() > 0)
      load_coefficients(pixel_list);
    if (template_lanes != 0)
      load_templates(template_lanes);
    ring_period = 50.0;
    for (int k = 0; k < LANES; k++)
      set_lane_running(k, lanes[k]);
    note("setup done");
  endtask

  task automatic open_with_probes(int lane, real time_ns, string label, real lead = 1000.0);
    episode e = board.open_episode(lane, time_ns, label, lead);
    add_probes(lane, e.first_lo, probe_amplitude);
  endtask

  task automatic enable_with_probes(bit [3:0] lanes, string label);
    enable_lanes_begin(lanes, label);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        add_probes(k, board.open[k].first_lo, probe_amplitude);
    enable_lanes_end();
  endtask

  // pulses on the given tones, one every interval frames with a random start
  task automatic plan_traffic(bit [3:0] lanes, int tones[$], int from_frame, int to_frame, int interval,
                              int pair_percent, int amplitude_low = 3000, int amplitude_high = 15000);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        foreach (tones[i]) begin
          int frame = from_frame + random_range(0, interval - 1);
          while (frame < to_frame) begin
            int amplitude = random_range(amplitude_low, amplitude_high);
            int gap = random_range(run_config[k].holdoff + 1, 22);
            if (random_range(0, 99) < pair_percent && frame + gap < to_frame) begin
              add_pulse(k, tones[i], frame, amplitude, gap, random_range(amplitude / 2 + 1000, amplitude));
            end else begin
              add_pulse(k, tones[i], frame, amplitude);
            end
            frame += interval + random_range(-interval / 4, interval / 4);
          end
        end
  endtask

  // the latest lane at word 90 keeps every lane's exit range on quiet tones
  function automatic real quiet_time(real after);
    int latest = 0;
    int frame;
    for (int k = 1; k < LANES; k++)
      if (plan[k].delay > plan[latest].delay)
        latest = k;
    frame = frame_for(latest, 90, after);
    return tone_time(latest, frame, 90) + 1.0;
  endfunction

  task automatic wait_quiet(real after);
    wait_until(quiet_time(after));
  endtask

  task automatic zero_expected_counters();
    for (int node = 0; node < 5; node++) begin
      expected_ring_refused[node] = 0;
      expected_mem_writes[node] = 0;
      expected_mem_refused[node] = 0;
    end
    for (int k = 0; k < LANES; k++)
      dropouts_expected[k] = 0;
    ring_refused_known = 1;
  endtask

  // the event sink moves to the new epoch once the reset has reached the core
  task automatic core_reset_begin();
    real t = $realtime;
    core_rst_n = 0;
    core_cycles(3);
    board.begin_core_epoch(t);
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    zero_expected_counters();
  endtask

  task automatic core_reset_and_rejoin(real low_ns, string label);
    real t = $realtime;
    core_reset_begin();
    wait_until(t + low_ns);
    core_reset_end();
    for (int k = 0; k < LANES; k++)
      if (lane_enabled[k])
        open_with_probes(k, $realtime, label);
  endtask

  task automatic lane_reset_and_rejoin(int lane, real low_ns, string label, bit probes = 1);
    real t = $realtime;
    lane_rst_n[lane] = 0;
    board.close_episode(lane, t, t + 60.0);
    wait_until(t + low_ns);
    lane_rst_n[lane] = 1;
    if (lane_enabled[lane]) begin
      if (probes)
        open_with_probes(lane, $realtime, label);
      else
        void'(board.open_episode(lane, $realtime, label));
    end
  endtask

  task automatic final_checks(bit [3:0] lanes, bit expect_pairs);
    ring_period = ring_load_period;
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        check_lane_counters(k, lane_enabled[k], 1);
    check_top_counters(lanes != 0, lanes);
    check_fit_lengths(expect_pairs);
    ring_period = 50.0;
  endtask

  // each reset alone in mid-traffic and all together

  // with busy set, the reset falls that many cycles after a packet to the last node went out
  task automatic ring_reset_then_packet(int edge_number, int busy, int node, int address, int value,
                                        output int status);
    int id;
    int ignored;
    int busy_id;
    real t;
    if (busy > 0) begin
      busy_id = u_ring.send(0, 4, LANE_WORDS, 0, 0, 1);
      wait (u_ring.sent_time.exists(busy_id));
    end
    repeat (busy > 0 ? busy : 1)
      @(posedge ring_clk);
    #(5.0);
    t = $realtime;
    ring_rst_n = 0;
    u_ring.flush();
    for (int k = 0; k < LANES; k++)
      if (lane_enabled[k]) begin
        board.close_episode(k, t, t + 100.0);
        lane_enabled[k] = 0;
      end
    board.begin_set_epoch();
    clear_ring_refused();
    repeat (4)
      @(posedge ring_clk);
    #(5.0);
    ring_rst_n = 1;
    repeat (edge_number - 1)
      @(posedge ring_clk);
    id = u_ring.send(1, node, address, value, -1, 1);
    u_ring.wait_packet(id, status, ignored);
  endtask

  task automatic check_reset_values();
    int value;
    for (int k = 0; k < LANES; k++) begin
      ring_read(k + 1, REG_CONTROL, value);
      if (value != 32'h400)
        fail($sformatf("lane %0d CONTROL 0x%08h after ring reset", k, value));
      ring_read(k + 1, REG_SLOPE, value);
      if (value[15:0] != 0)
        fail($sformatf("lane %0d SLOPE_THRESHOLD 0x%08h after ring reset", k, value));
      ring_read(k + 1, REG_HOLDOFF, value);
      if (value[5:0] != 0)
        fail($sformatf("lane %0d HOLDOFF 0x%08h after ring reset", k, value));
      ring_read(k + 1, REG_PIXEL_ADDR, value);
      if (value[6:0] != 0)
        fail($sformatf("lane %0d PIXEL_ADDR 0x%08h after ring reset", k, value));
    end
    ring_read(0, REG_MEM_ADDR, value);
    if (value != 0)
      fail($sformatf("MEM_ADDR 0x%08h after ring reset", value));
    ring_read(0, REG_MEM_DATA_LO, value);
    if (value != 0)
      fail($sformatf("MEM_DATA_LO 0x%08h after ring reset", value));
  endtask

  task automatic check_counters_cleared(string after);
    int value;
    ring_read(1, LANE_WORDS, value);
    if (value != 0)
      fail($sformatf("lane 0 WORDS reads %0d before a snapshot after %s", value, after));
    ring_read(0, TOP_EVENTS_SENT, value);
    if (value != 0)
      fail($sformatf("EVENTS_SENT reads %0d before a snapshot after %s", value, after));
  endtask

  task automatic expect_lanes_off();
    int value;
    for (int k = 0; k < LANES; k++) begin
      read_one(k + 1, LANE_STATE, value);
      if (value[2:0] != STATE_OFF)
        fail($sformatf("lane %0d STATE %0d after ring reset", k, value[2:0]));
    end
    read_one(0, TOP_STATUS, value);
    if (value[7:4] != 0)
      fail($sformatf("STATUS 0x%03h after ring reset, lanes still in the set", value));
  endtask

  // held banks and refused pixel writes
  task automatic check_running_nodes(bit [3:0] lanes);
    int first;
    int second;
    ring_period = ring_load_period;
    for (int node = 0; node < 5; node++)
      if (node == 0 || lanes[node - 1]) begin
        int address = node == 0 ? TOP_FRAME_INDEX : LANE_WORDS;
        read_one(node, address, first);
        ring_cycles(20);
        ring_read(node, address, second);
        if (second != first)
          fail($sformatf("node %0d 0x%04h read %0d, then %0d with no snapshot between", node, address,
                         first, second));
      end
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        ring_write(k + 1, REG_PIXEL_ADDR, 64);
        ring_write(k + 1, REG_PIXEL_DATA, 32'h7fff_0000);
        expected_mem_refused[k + 1]++;
        read_one(k + 1, LANE_MEM_REFUSED, first);
        if (first != expected_mem_refused[k + 1])
          fail($sformatf("lane %0d MEM_REFUSED %0d after a pixel write while it runs", k, first));
      end
    ring_period = 50.0;
  endtask

  task automatic test_resets();
    int pixel_list[$];
    int status;
    int value;
    int traffic_end;
    real t;

    watchdog_ns = 2.0e6;
    plan[3].delay = random_real(0.0, 10.0);
    plan[1].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[2].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[0].delay = plan[3].delay + 120.0;
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, 8, 40, 6000);
    default_pulse_tones();
    add_safe_pixels(4'hf, pixel_list);
    setup_run(4'hf, pixel_list, 4'hf);

    traffic_end = current_frame(0) + 135;
    plan_traffic(4'hf, pulse_tones, current_frame(0) + 8, traffic_end, 36, 10);
    enable_with_probes(4'hf, "resets start");
    wait_ns(28.0 * FRAME_PERIOD);
    check_running_nodes(4'hf);

    // core reset alone, with the banks of node 0 and node 1 loaded before it
    read_one(1, LANE_WORDS, value);
    read_one(0, TOP_ALIGN_ATTEMPTS, value);
    wait_quiet($realtime);
    core_reset_and_rejoin(200.0, "after core reset");
    check_counters_cleared("a core reset");
    wait_ns(28.0 * FRAME_PERIOD);

    // each lane alone; lane 0 rises just ahead of a frame mark
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        wait_quiet($realtime);
        t = tone_time(0, current_frame(0) + 1, 0);
        lane_reset_and_rejoin(0, t - 2.0 - $realtime, "after lane 0 reset");
      end else begin
        wait_quiet($realtime);
        lane_reset_and_rejoin(k, 40.0, $sformatf("after lane %0d reset", k));
      end
      wait_ns(5.0 * FRAME_PERIOD);
    end
    wait_ns(23.0 * FRAME_PERIOD);

    // ring reset alone, then packets on the first three edges after it
    ring_write(1, REG_PIXEL_ADDR, 32'h0000_0033);
    read_one(1, LANE_WORDS, value);
    read_one(0, TOP_ALIGN_ATTEMPTS, value);
    wait_quiet($realtime);
    ring_reset_then_packet(1, 0, 1, REG_SLOPE, 32'h0000_1111, status);
    if (status >= 0 && status[0])
      fail("packet on the first ring edge after reset was taken");
    ring_reset_then_packet(2, 4, 1, REG_HOLDOFF, 32'h0000_0022, status);
    if (status >= 0 && status[0])
      fail("packet on the second ring edge after reset was taken");
    check_counters_cleared("a ring reset");
    check_reset_values();
    ring_reset_then_packet(3, 8, 2, REG_SLOPE, 32'h0000_0333, status);
    if (status < 0 || !status[0])
      fail($sformatf("packet on the third ring edge after reset not done (status %0d)", status));
    ring_read(2, REG_SLOPE, value);
    if (value[15:0] != 16'h0333)
      fail($sformatf("write on the third ring edge after reset did not apply: 0x%08h", value));
    expect_lanes_off();
    configure_lanes(4'hf);
    enable_with_probes(4'hf, "after ring reset");
    wait_ns(28.0 * FRAME_PERIOD);

    // every reset together
    wait_quiet($realtime);
    t = $realtime;
    lane_rst_n = 4'h0;
    ring_rst_n = 0;
    u_ring.flush();
    for (int k = 0; k < LANES; k++)
      lane_enabled[k] = 0;
    core_reset_begin();
    wait_until(t + 200.0);
    lane_rst_n = 4'hf;
    ring_rst_n = 1;
    core_reset_end();
    ring_cycles(3);
    configure_lanes(4'hf);
    enable_with_probes(4'hf, "after all resets");
    wait_ns(28.0 * FRAME_PERIOD);
    wait_until(tone_time(0, traffic_end + 26, 0));
    final_checks(4'hf, 0);
  endtask

  // the same checks from a random start state

  task automatic test_randstart();
    int pixel_list[$];
    int order[3];
    int traffic_end;
    real t;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, random_range(1, 12), 40, 8000);
    default_pulse_tones();
    add_safe_pixels(4'h9, pixel_list);

    // resets in a random order with random lengths, inputs busy meanwhile
    start_lanes();
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_rst_n = 4'h0;
    u_ring.noise = 1;
    evt_ready_mode(1);
    wait_ns(random_real(250.0, 600.0));
    for (int i = 0; i < 3; i++)
      order[i] = i;
    for (int i = 2; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 3; i++) begin
      case (order[i])
        0: core_rst_n = 1;
        1: begin
          u_ring.noise = 0;
          @(negedge ring_clk);
          ring_rst_n = 1;
        end
        default: lane_rst_n = 4'hf;
      endcase
      wait_ns(random_real(10.0, 300.0));
    end
    u_ring.noise = 0;
    board.epoch_start[0] = $realtime;
    core_cycles(8);
    u_sink.armed = 1;
    evt_ready_mode(0);
    ring_cycles(4);
    check_reset_values();
    check_counters_cleared("a random start");

    hold_lane_clocks(1);
    ring_period = ring_load_period;
    configure_lanes(4'hf);
    load_pixels(4'h9);
    load_coefficients(pixel_list);
    load_templates(4'h9);
    ring_period = 50.0;
    set_lane_running(0, 1);
    set_lane_running(3, 1);

    traffic_end = current_frame(0) + 76;
    plan_traffic(4'h9, pulse_tones, current_frame(0) + 8, traffic_end, 36, 10);
    enable_with_probes(4'h9, "random start");
    wait_ns(28.0 * FRAME_PERIOD);
    wait_quiet($realtime);
    lane_reset_and_rejoin(3 * random_range(0, 1), 40.0, "random start, lane reset");
    wait_ns(28.0 * FRAME_PERIOD);
    wait_quiet($realtime);
    core_reset_and_rejoin(200.0, "random start, core reset");
    wait_until(tone_time(0, traffic_end + 26, 0));
    final_checks(4'h9, 0);
  endtask

  // a lane clock stops in mid-traffic and starts again

  task automatic stop_lane_clock(int lane, int position, real pause_ns, bit probes);
    int frame = frame_for(lane, position, $realtime + FRAME_PERIOD);
    longint w = longint'(frame) * TONES + position;
    real t = plan[lane].sample_time(w) + 3.0;
    string label = $sformatf("lane %0d after its clock stopped at word %0d", lane, position);
    wait_until(t);
    set_lane_running(lane, 0);
    board.close_episode(lane, t, t, 1);
    dropouts_expected[lane]++;
    wait_ns(pause_ns);
    set_lane_running(lane, 1);
    if (probes)
      open_with_probes(lane, $realtime, label, 0.0);
    else
      void'(board.open_episode(lane, $realtime, label, 0.0));
  endtask

  task automatic expect_in_set(int lane, string after);
    int value;
    read_one(0, TOP_STATUS, value);
    if (!value[4 + lane])
      fail($sformatf("lane %0d not back in the set %s (STATUS 0x%03h)", lane, after, value));
  endtask

  // short stretches in RUN carry no pulse, so this lane's baseline never moves
  function automatic void fixed_point_lane(int lane);
    plan[lane].noise_low = 0;
    plan[lane].noise_high = 47;
    run_config[lane].shift = 15;
  endfunction

  task automatic test_laneclock();
    int pixel_list[$];
    int traffic_end;
    int start;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    plan[2].delay = 0.5;
    plan[3].delay = 120.5;
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, 6, 40, 6000);
    fixed_point_lane(0);
    default_pulse_tones();
    add_safe_pixels(4'hd, pixel_list);
    setup_run(4'hd, pixel_list, 4'hc);

    start = current_frame(0);
    traffic_end = start + 120;
    plan_traffic(4'hc, pulse_tones, start + 8, traffic_end, 36, 10);

    // a probe on the join frame moves that tone's baseline, so lane 0 stays without pulses
    // until its last stop
    enable_lanes_begin(4'hd, "lane clock start");
    for (int k = 2; k < LANES; k++)
      add_probes(k, board.open[k].first_lo, probe_amplitude);
    enable_lanes_end();

    // the latest and the earliest lane stop with windows open
    wait_until(tone_time(0, start + 30, 0));
    stop_lane_clock(3, 96, 1500.0, 1);
    wait_ns(3.0 * FRAME_PERIOD);
    expect_in_set(3, "after its clock restarted");
    wait_until(tone_time(0, start + 45, 0));
    stop_lane_clock(2, 97, 1500.0, 1);
    wait_ns(3.0 * FRAME_PERIOD);
    expect_in_set(2, "after its clock restarted");

    // consecutive stop words on a quiet lane leave 0 to 3 words in its buffer
    wait_until(tone_time(0, start + 56, 0));
    for (int i = 0; i < 8; i++) begin
      stop_lane_clock(0, 92 + i, 1500.0, i == 7);
      wait_ns(2.0 * FRAME_PERIOD);
      expect_in_set(0, $sformatf("after its clock stopped at word %0d", 92 + i));
    end
    plan_traffic(4'h1, pulse_tones, board.open[0].first_hi + 8, traffic_end, 36, 10);

    wait_until(tone_time(0, traffic_end + 26, 0));
    final_checks(4'hd, 0);
  endtask

  // random and long evt_ready stalls

  task automatic test_backpressure();
    int pixel_list[$];
    int tones[$];
    int traffic_end;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    for (int k = 0; k < 2; k++)
      default_lane_setup(k, 6, 40, 6000);
    for (int t = 1; t < 48; t++)
      tones.push_back(t);
    for (int k = 0; k < 2; k++)
      foreach (tones[i]) begin
        random_coefficients(k * TONES + tones[i], 9000);
        pixel_list.push_back(k * TONES + tones[i]);
      end
    setup_run(4'h3, pixel_list, 4'h3);
    tones.delete();
    for (int t = 8; t < 48; t++)
      tones.push_back(t);

    traffic_end = current_frame(0) + 104;
    plan_traffic(4'h3, tones, current_frame(0) + 8, traffic_end, 80, 10);
    u_sink.ready_percent = 45;
    evt_ready_mode(1);
    enable_with_probes(4'h3, "backpressure");
    wait_ns(24.0 * FRAME_PERIOD);
    u_sink.stall_low = 2500;
    u_sink.stall_high = 4500;
    u_sink.burst_low = 1500;
    u_sink.burst_high = 3000;
    evt_ready_mode(2);
    wait_until(tone_time(0, traffic_end + 26, 0));
    evt_ready_mode(0);
    wait_ns(6.0 * FRAME_PERIOD);
    final_checks(4'h3, 0);
    board.finish($realtime);
    board.evaluate();
    check_stall_drain();
    note($sformatf("backpressure: %0d events, %0d stalls", board.received.size(), u_sink.stall_starts.size()));
  endtask

  // events fitted before the host came back leave one a cycle, less one cycle per result
  // written into the queue meanwhile
  task automatic check_stall_drain();
    int checked = 0;
    foreach (u_sink.ready_rises[r]) begin
      longint rise = u_sink.ready_rises[r];
      real rise_time = u_sink.ready_rise_times[r];
      int backlog = 0;
      int written = 0;
      real drain_end;
      longint cycles[$];
      real times[$];
      foreach (board.episodes[i])
        foreach (board.episodes[i].windows[j]) begin
          window win = board.episodes[i].windows[j];
          if (win.received_index >= 0 && win.done_time < rise_time - 2000.0 &&
              board.received[win.received_index].cycle > rise)
            backlog++;
        end
      foreach (board.received[i])
        if (board.received[i].cycle > rise) begin
          cycles.push_back(board.received[i].cycle);
          times.push_back(board.received[i].time_ns);
        end
      cycles.sort();
      times.sort();
      if (backlog < 2)
        continue;
      checked++;
      drain_end = times[backlog - 1];
      foreach (board.episodes[i])
        foreach (board.episodes[i].windows[j]) begin
          window win = board.episodes[i].windows[j];
          if (win.fitted && win.done_time >= rise_time - 2000.0 && win.done_time <= drain_end)
            written++;
        end
      if (cycles[backlog - 1] > rise + 3 + (backlog - 1) + written)
        fail($sformatf("backlog of %0d words after the stall ending at cycle %0d took until cycle %0d with %0d results written meanwhile",
                       backlog, rise, cycles[backlog - 1], written));
    end
    if (checked == 0)
      fail("no stall left a backlog to drain");
    note($sformatf("stalls with a backlog checked: %0d", checked));
  endtask

  // retrigger jobs of two lanes that are ready together or one cycle apart

  task automatic test_collision();
    int pixel_list[$];
    int first_frame;
    int gaps1[10] = '{5, 1, 3, 9, 22, 2, 1, 14, 7, 5};
    int gaps2[10] = '{1, 5, 1, 2, 1, 22, 9, 1, 4, 17};
    int drop_frame;
    int last_frame;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    for (int k = 0; k < LANES; k++) begin
      default_lane_setup(k, 6, 30, 5000);
      run_config[k].holdoff = 0;
    end
    random_template(1, 12000);
    random_template(2, 30000);
    random_template(0, 20000);

    // pairs on lanes 1 and 2, tone offsets 0 to 9; the last three with large taps
    for (int c = 0; c < 10; c++) begin
      int magnitude = c >= 7 ? 30000 : 9000;
      random_coefficients(1 * TONES + 10 + c, magnitude);
      random_coefficients(2 * TONES + 10 + 2 * c, magnitude);
      pixel_list.push_back(1 * TONES + 10 + c);
      pixel_list.push_back(2 * TONES + 10 + 2 * c);
    end
    for (int t = 40; t < 60; t++) begin
      paired_coefficients(t, 9000);
      paired_coefficients(3 * TONES + t, 9000);
      pixel_list.push_back(t);
      pixel_list.push_back(3 * TONES + t);
    end
    for (int t = 70; t < 76; t++) begin
      random_coefficients(t, 20000);
      pixel_list.push_back(t);
    end
    add_safe_pixels(4'hf, pixel_list);
    setup_run(4'hf, pixel_list, 4'hf);
    enable_with_probes(4'hf, "collision");
    first_frame = latest_first_lo() + 8;

    for (int c = 0; c < 10; c++) begin
      int frame = first_frame + 6 * c;
      add_pulse(1, 10 + c, frame, random_range(6000, 14000), gaps1[c], random_range(6000, 14000));
      add_pulse(2, 10 + c + c, frame + gaps1[c] - gaps2[c], random_range(6000, 14000), gaps2[c],
                random_range(6000, 14000));
    end

    // every slot in use on lanes 0 and 3, then fires after dropped triggers
    drop_frame = first_frame + 62;
    for (int k = 0; k < LANES; k += 3) begin
      for (int t = 40; t < 44; t++)
        add_pulse(k, t, drop_frame - 12, random_range(4000, 12000));
      for (int t = 44; t < 54; t++)
        add_pulse(k, t, drop_frame, random_range(6000, 12000));
      add_pulse(k, 44, drop_frame + 3, 12000);
      add_pulse(k, k == 0 ? 58 : 45, drop_frame + 3, 12000);
      for (int t = 54; t < 58; t++)
        add_pulse(k, t, drop_frame + 4, random_range(6000, 12000));
      add_pulse(k, 55, drop_frame + 9, 12000);
      add_pulse(k, 54, drop_frame + 14, 12000);
      // on lane 0 the window in slot 15 is a first pulse, and its retrigger comes here
      if (k == 0)
        add_pulse(k, 58, drop_frame + 15, 12000);
      add_pulse(k, 53, drop_frame + 16, 12000);
      add_pulse(k, 55, drop_frame + 29, 12000);
      add_pulse(k, 56, drop_frame + 34, 12000);
    end

    // a third window, a chain, the longest and shortest offsets
    add_pulse(0, 70, first_frame, 9000, 4, 8000);
    add_pulse(0, 70, first_frame + 8, 8000);
    add_pulse(0, 71, first_frame, 9000, 10, 8000);
    add_pulse(0, 71, first_frame + 26, 9000);
    add_pulse(0, 72, first_frame, 12000, 22, 12000);
    add_pulse(0, 73, first_frame + 3, 12000, 1, 9000);
    add_pulse(0, 74, first_frame + 5, 30000, 6, 30000);
    add_pulse(0, 75, first_frame + 5, 25000, 12, 30000);

    // first windows of pairs that end on the word before another tone's window ends
    add_pulse(0, 40, first_frame + 2, 9000, 5, 8000);
    add_pulse(0, 41, first_frame + 2, 9000);
    add_pulse(0, 42, first_frame + 2, 9000);
    add_pulse(0, 44, first_frame + 3, 9000, 2, 8000);
    add_pulse(0, 45, first_frame + 3, 9000);

    last_frame = drop_frame + 34;
    wait_until(tone_time(0, last_frame + 26, 0));
    final_checks(4'hf, 1);
  endtask

  // stress with random phases and with Poisson arrivals

  function automatic real exponential(real mean);
    real u = random_real(1.0e-9, 1.0);
    return -mean * $ln(u);
  endfunction

  task automatic test_stress();
    int pixel_list[$];
    real period_ns = 500000.0;
    real window_start;
    int random_lanes[$] = '{0};
    int poisson_lanes[$] = '{1};
    bit [3:0] lanes = 4'h3;
    int dropped[2];
    int triggers[2];

    watchdog_ns = 2.0e6;
    random_delays(120.0);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        default_lane_setup(k, 6, 40, 6000);
        for (int t = 0; t < TONES; t++) begin
          paired_coefficients(k * TONES + t, 9000);
          pixel_list.push_back(k * TONES + t);
        end
      end
    setup_run(lanes, pixel_list, lanes);
    enable_with_probes(lanes, "stress");
    window_start = tone_time(0, latest_first_lo() + 10, 0);

    foreach (random_lanes[i])
      for (int t = 0; t < TONES; t++) begin
        int k = random_lanes[i];
        real t_pulse = window_start + random_real(0.0, period_ns - FRAME_PERIOD);
        add_pulse(k, t, frame_for(k, t, t_pulse), random_range(3000, 15000));
      end
    foreach (poisson_lanes[i])
      for (int t = 0; t < TONES; t++) begin
        int k = poisson_lanes[i];
        real t_pulse = window_start + exponential(period_ns);
        while (t_pulse < window_start + period_ns) begin
          add_pulse(k, t, frame_for(k, t, t_pulse), random_range(3000, 15000));
          t_pulse += exponential(period_ns);
        end
      end

    wait_until(window_start + period_ns + 26.0 * FRAME_PERIOD);
    final_checks(lanes, 0);
    board.finish($realtime);
    board.evaluate();

    dropped = '{0, 0};
    triggers = '{0, 0};
    foreach (random_lanes[i]) begin
      dropped[0] += last_lane_counters[random_lanes[i]][LANE_PULSES_DROPPED];
      triggers[0] += last_lane_counters[random_lanes[i]][LANE_TRIGGERS];
    end
    foreach (poisson_lanes[i]) begin
      dropped[1] += last_lane_counters[poisson_lanes[i]][LANE_PULSES_DROPPED];
      triggers[1] += last_lane_counters[poisson_lanes[i]][LANE_TRIGGERS];
    end
    $display("FIGURE stress_random_drop_pct %0.3f", 100.0 * dropped[0] / (triggers[0] > 0 ? triggers[0] : 1));
    $display("FIGURE stress_poisson_drop_pct %0.3f", 100.0 * dropped[1] / (triggers[1] > 0 ? triggers[1] : 1));
    note($sformatf("stress: random %0d of %0d dropped, Poisson %0d of %0d dropped, %0d triggers of uncertain slot outcome, largest occupancy %0d",
                   dropped[0], triggers[0], dropped[1], triggers[1], board.uncertain_count(), max_occupancy()));
  endtask

  // core and lane resets while windows capture

  task automatic test_midcapture();
    int pixel_list[$];
    int tones[$];
    int start;
    bit [3:0] lanes = 4'h3;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    for (int k = 0; k < 2; k++)
      default_lane_setup(k, 8, 40, 6000);
    default_pulse_tones();
    tones = pulse_tones;
    add_safe_pixels(lanes, pixel_list);
    setup_run(lanes, pixel_list, lanes);
    enable_with_probes(lanes, "mid-capture start");

    // windows of eleven tones per lane open at the core reset
    start = latest_first_lo() + 8;
    foreach (tones[i])
      for (int k = 0; k < 2; k++)
        add_pulse(k, tones[i], start + 12 + random_range(0, 16), random_range(4000, 14000));
    wait_until(tone_time(0, start + 32, 100) + 1.0);
    core_reset_and_rejoin(200.0, "after mid-capture core reset");

    // each lane: four windows finish and leave, twelve are aborted in slots 4 to 15
    start = latest_first_lo() + 28;
    for (int k = 0; k < 2; k++)
      for (int t = 0; t < TONES; t++)
        if (safe_tone(t)) begin
          if (t == 0 || t == 6 || t == 7 || t == 120)
            add_pulse(k, t, start + 4, random_range(4000, 14000));
          else
            add_pulse(k, t, start + 14, random_range(4000, 14000));
        end
    // both lanes leave, so the set empties and the next one starts a new offset
    wait_until(tone_time(0, start + 30, 100) + 1.0);
    lane_rst_n[1:0] = 2'b00;
    for (int k = 0; k < 2; k++)
      board.close_episode(k, $realtime, $realtime + 60.0);
    board.begin_set_epoch();
    wait_ns(40.0);
    lane_rst_n[1:0] = 2'b11;
    for (int k = 0; k < 2; k++)
      open_with_probes(k, $realtime, $sformatf("lane %0d after mid-capture reset", k));

    start = current_frame(0) + 8;
    foreach (tones[i])
      for (int k = 0; k < 2; k++)
        add_pulse(k, tones[i], start + random_range(0, 6), random_range(4000, 14000));
    wait_until(tone_time(0, start + 38, 0));
    final_checks(lanes, 0);
  endtask

  // the latest lane rejoins alone, and rejoins that just miss the boundary

  // releases of one quiet lane stepped across the set's frame boundary
  task automatic release_steps(int lane, int steps, real first_ns, real step_ns, ref int errors_seen);
    int value;
    for (int i = 0; i < steps; i++) begin
      real offset = first_ns + step_ns * i;
      int frame = frame_for(lane, 0, $realtime + 50.0 - offset);
      wait_until(tone_time(lane, frame, 0) + offset - 40.0);
      lane_reset_and_rejoin(lane, 40.0, $sformatf("lane %0d release step %0d", lane, i), 0);
      wait_ns(2.6 * FRAME_PERIOD);
      poll_status(value);
      if (!value[4 + lane])
        fail($sformatf("lane %0d not back in the set after release step %0d (STATUS 0x%03h)", lane, i, value));
    end
    read_one(lane + 1, LANE_ALIGN_ERRORS, value);
    if (value != errors_seen) begin
      fail($sformatf("lane %0d ALIGN_ERRORS rose to %0d over release steps from %0.0f ns from its mark in steps of %0.0f ns",
                     lane, value, first_ns, step_ns));
      errors_seen = value;
    end
  endtask

  task automatic test_rejoin();
    int pixel_list[$];
    int start;
    int traffic_end;
    int errors_early;
    int errors_late;
    int fails_before;
    int fails_after;

    watchdog_ns = 1.5e6;
    plan[3].delay = random_real(0.0, 10.0);
    plan[1].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[2].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[0].delay = plan[3].delay + 120.0;
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, 6, 40, 6000);
    fixed_point_lane(0);
    fixed_point_lane(3);
    default_pulse_tones();
    add_safe_pixels(4'hb, pixel_list);
    setup_run(4'hb, pixel_list, 4'hb);

    start = current_frame(0);
    traffic_end = start + 200;
    plan_traffic(4'h2, pulse_tones, start + 8, traffic_end, 36, 10);
    plan_traffic(4'h9, pulse_tones, start + 8, start + 20, 36, 0);
    enable_with_probes(4'hb, "rejoin start");

    // the latest lane, 12 cycles behind, reset alone while the others run
    wait_until(tone_time(0, start + 48, 0));
    wait_quiet($realtime);
    lane_reset_and_rejoin(0, 40.0, "lane 0 rejoins alone");
    wait_ns(4.0 * FRAME_PERIOD);
    expect_in_set(0, "after its reset");

    // fresh pixel state, so the short stretches below leave every baseline where it is
    wait_until(tone_time(3, start + 84, 0));
    ring_period = ring_load_period;
    disable_lane(0);
    disable_lane(3);
    load_pixels(4'h9);
    enable_lanes_begin(4'h9, "lanes 0 and 3 before the release steps");
    enable_lanes_end();
    wait_ns(4.0 * FRAME_PERIOD);

    // the latest lane meets old marks, the earliest lane just misses its mark
    read_one(0, TOP_ALIGN_FAILS, fails_before);
    read_one(1, LANE_ALIGN_ERRORS, errors_late);
    read_one(4, LANE_ALIGN_ERRORS, errors_early);
    release_steps(0, 6, -1300.0, 60.0, errors_late);
    release_steps(3, 10, -1300.0, 40.0, errors_early);
    read_one(0, TOP_ALIGN_FAILS, fails_after);
    ring_period = 50.0;
    if (fails_after == fails_before)
      fail("no release step made a joining attempt fail");
    $display("FIGURE rejoin_align_fails %0d", fails_after - fails_before);

    // both carry traffic again
    wait_quiet($realtime);
    lane_reset_and_rejoin(0, 40.0, "lane 0 final rejoin");
    lane_reset_and_rejoin(3, 40.0, "lane 3 final rejoin");
    plan_traffic(4'h9, pulse_tones, latest_first_lo() + 8, latest_first_lo() + 26, 36, 0);
    wait_until(tone_time(0, latest_first_lo() + 50, 0));
    final_checks(4'hb, 0);
  endtask
  // alignment at random phases, and the start swept over every word position

  // a snapshot and the read behind it in one go
  task automatic poll_status(output int value);
    // the read reaches the node 16 ring cycles after the slowest return of the snapshot
    int snap = u_ring.send(1, 0, REG_SNAPSHOT, 0, 32);
    int id = u_ring.send(0, 0, TOP_STATUS, 0);
    int status;
    int ignored;
    u_ring.wait_packet(snap, status, ignored);
    if (status < 0 || !status[0] || status[2])
      fail($sformatf("snapshot for a status poll not done (%0d)", status));
    u_ring.wait_packet(id, status, value);
    if (status < 0 || !status[0])
      fail($sformatf("status poll not done (%0d)", status));
  endtask

  task automatic read_lane_totals(output int words[LANES], output int frames[LANES]);
    for (int k = 0; k < LANES; k++) begin
      int addresses[$] = '{LANE_WORDS, LANE_FRAMES};
      int values[$];
      read_bank(k + 1, addresses, values);
      words[k] = values[0];
      frames[k] = values[1];
    end
  endtask

  task automatic test_deskew();
    int pixel_list[$];
    int value;
    int words_before[LANES];
    int frames_before[LANES];
    int words_after[LANES];
    int frames_after[LANES];
    int attempts_before;
    int fails_before;
    int attempts_after;
    int fails_after;
    real t;

    watchdog_ns = 2.0e6;
    plan[3].delay = random_real(0.0, 10.0);
    plan[1].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[2].delay = plan[3].delay + random_real(0.0, 120.0);
    plan[0].delay = plan[3].delay + 120.0;
    for (int k = 0; k < LANES; k++) begin
      default_lane_setup(k, 6, 40, 6000);
      fixed_point_lane(k);
    end

    // the lanes carry no pulse, so no coefficients or templates are loaded
    setup_run(4'hf, pixel_list, 4'h0);
    enable_lanes_begin(4'hf, "deskew start");
    enable_lanes_end();
    wait_ns(4.0 * FRAME_PERIOD);
    poll_status(value);
    if (value[7:4] != 4'hf)
      fail($sformatf("lanes 0x%1h in the set after the first enable", value[7:4]));

    // every lane leaves RUN in the same cycle, so their word counts stay equal
    wait_quiet($realtime);
    t = $realtime;
    lane_rst_n = 4'h0;
    for (int k = 0; k < LANES; k++)
      board.close_episode(k, t, t + 60.0);
    board.begin_set_epoch();
    for (int k = 0; k < LANES; k++)
      frames_check[k] = 0;
    ring_period = ring_load_period;
    read_lane_totals(words_before, frames_before);
    read_one(0, TOP_ALIGN_ATTEMPTS, attempts_before);
    read_one(0, TOP_ALIGN_FAILS, fails_before);

    // the position due soonest goes next, so the sweep wastes no frames
    begin
      bit tested[TONES];
      int recent[$];
      int errors_seen = 0;
      int errors;
      int bracket = 8;
      if ($value$plusargs("bracket=%d", bracket))
        ;
      for (int p = 0; p < TONES; p++)
        tested[p] = 0;
      for (int n = 0; n < TONES; n++) begin
        int best = -1;
        real best_time = 0.0;
        int value = 0;
        for (int p = 0; p < TONES; p++)
          if (!tested[p]) begin
            real when = tone_time(0, frame_for(0, p, $realtime + 100.0), p) + 2.0;
            if (best < 0 || when < best_time) begin
              best = p;
              best_time = when;
            end
          end
        tested[best] = 1;
        recent.push_back(best);
        // the lanes run until just before the next release, so the resets too fall on every position
        if (n > 0) begin
          wait_until(best_time - 50.0);
          lane_rst_n = 4'h0;
        end
        wait_until(best_time);
        lane_rst_n = 4'hf;

        // the set forms on the first mark that every lane meets after its sweep
        begin
          real sweep_end = $realtime + 150.0 * core_period;
          int frame = frame_for(3, 0, sweep_end + 30.0);
          wait_until(tone_time(0, frame, 0) + 500.0);
        end
        if (bracket == 1 || n % bracket == bracket - 1) begin
          poll_status(value);
          if (value[7:4] != 4'hf)
            fail($sformatf("alignment started at word %0d left lanes 0x%1h in the set", best, value[7:4]));
          read_one(1, LANE_ALIGN_ERRORS, errors);
          if (errors != errors_seen) begin
            string list = "";
            foreach (recent[i])
              list = $sformatf("%s %0d", list, recent[i]);
            fail($sformatf("ALIGN_ERRORS of lane 0 rose to %0d over the alignments and resets at words%s",
                           errors, list));
            errors_seen = errors;
          end
          recent.delete();
        end
      end
      lane_rst_n = 4'h0;
      read_one(1, LANE_ALIGN_ERRORS, errors);
      if (errors != errors_seen)
        fail($sformatf("ALIGN_ERRORS of lane 0 rose to %0d as the lanes were reset after the sweep", errors));
    end

    read_lane_totals(words_after, frames_after);
    read_one(0, TOP_ALIGN_ATTEMPTS, attempts_after);
    read_one(0, TOP_ALIGN_FAILS, fails_after);
    for (int k = 1; k < LANES; k++)
      if (words_after[k] - words_before[k] != words_after[0] - words_before[0] ||
          frames_after[k] - frames_before[k] != frames_after[0] - frames_before[0])
        fail($sformatf("lane %0d took %0d words and %0d frames over the sweep, lane 0 %0d and %0d", k,
                       words_after[k] - words_before[k], frames_after[k] - frames_before[k],
                       words_after[0] - words_before[0], frames_after[0] - frames_before[0]));
    if ((attempts_after - attempts_before) - (fails_after - fails_before) != TONES)
      fail($sformatf("sweep of %0d alignments made %0d attempts with %0d fails", TONES,
                     attempts_after - attempts_before, fails_after - fails_before));
    $display("FIGURE deskew_align_fails %0d", fails_after - fails_before);
    ring_period = 50.0;
    for (int k = 0; k < LANES; k++)
      check_lane_counters(k, 0, 1);
    check_top_counters(0, 0);
  endtask

  // resets swept over the cycles of a memory write, a configuration copy and
  // an elastic-buffer pointer update

  task automatic reset_at(bit ring, real low_ns);
    real t = $realtime;
    if (ring) begin
      ring_rst_n = 0;
      u_ring.flush();
      clear_ring_refused();
      ring_refused_known = 0;
      wait_until(t + low_ns);
      ring_rst_n = 1;
      ring_cycles(3);
    end else begin
      core_reset_begin();
      wait_until(t + low_ns);
      core_reset_end();
    end
  endtask

  task automatic test_reset_sweep();
    int pixel_list[$];
    int sweep_pixels[$];
    int start;
    int value;
    int refused;
    real t;

    watchdog_ns = 2.0e6;
    random_delays(120.0);
    for (int k = 0; k < 2; k++) begin
      default_lane_setup(k, 15, 0, 6000);
      fixed_point_lane(k);
    end
    default_pulse_tones();
    add_safe_pixels(4'h3, pixel_list);
    for (int j = 0; j < 40; j++) begin
      int pixel = (j % 2) * TONES + 10 + j / 2;
      random_coefficients(pixel, 9000);
      pixel_list.push_back(pixel);
      sweep_pixels.push_back(pixel);
    end
    setup_run(4'h3, pixel_list, 4'h3);
    mem_writes_known = 0;

    // a ring or core reset at each point of a coefficient write
    ring_period = ring_load_period;
    for (int j = 0; j < 40; j++) begin
      int pixel = sweep_pixels[j];
      int macro = j % 6;
      longint unsigned word = {random_word(), random_word()};
      int ids[3];
      int status;
      int ignored;
      real packet_end;
      ids[0] = u_ring.send(1, 0, REG_MEM_ADDR, (pixel << 3) | macro);
      ids[1] = u_ring.send(1, 0, REG_MEM_DATA_LO, word[31:0]);
      ids[2] = u_ring.send(1, 0, REG_MEM_DATA_HI, word[63:32]);
      wait (u_ring.sent_time.exists(ids[2]));
      packet_end = u_ring.sent_time[ids[2]] + 7.5 * ring_period;
      wait_until(packet_end - 40.0 + 13.0 * (j / 2));
      reset_at(j % 2 == 0, 200.0);
      if (j % 2 == 1)
        for (int i = 0; i < 3; i++)
          u_ring.wait_packet(ids[i], status, ignored);
      board.memory.apply_coef_word_maybe(pixel, macro, word);
      board.memory_changed();
      ring_cycles(4);
    end
    configure_lanes(4'h3);

    // a core reset while an enable is copied comes back enabled, a ring reset off
    for (int j = 0; j < 6; j++) begin
      int id = u_ring.send(1, 2, REG_CONTROL, control_word(1, 1));
      wait (u_ring.sent_time.exists(id));
      t = u_ring.sent_time[id] + 7.5 * ring_period;
      lane_enabled[1] = 1;
      void'(board.open_episode(1, u_ring.sent_time[id], "lane 1 enable under reset"));
      wait_until(t - 20.0 + 45.0 * (j / 2));
      if (j % 2 == 0) begin
        int status;
        int ignored;
        reset_at(0, 200.0);
        void'(board.open_episode(1, $realtime, "lane 1 enable after core reset"));
        u_ring.wait_packet(id, status, ignored);
        wait_ns(4000.0);
        read_one(2, LANE_STATE, value);
        if (value[2:0] != STATE_RUN)
          fail($sformatf("lane 1 STATE %0d after a core reset %0d ns into its enable", value[2:0], 45 * (j / 2) - 20));
        disable_lane(1);
        wait_ns(500.0);
      end else begin
        reset_at(1, 200.0);
        board.close_episode(1, t, $realtime);
        lane_enabled[1] = 0;
        wait_ns(1500.0);
        read_one(2, LANE_STATE, value);
        if (value[2:0] != STATE_OFF)
          fail($sformatf("lane 1 STATE %0d after a ring reset %0d ns into its enable", value[2:0], 45 * (j / 2) - 20));
        read_one(0, TOP_STATUS, value);
        if (!value[0])
          fail("processing not disabled after a ring reset cancelled the only enable");
        configure_lanes(4'h2);
      end
    end

    // lane and core resets stepped across one lane cycle
    ring_period = 50.0;
    enable_lanes_begin(4'h3, "pointer sweep");
    enable_lanes_end();
    wait_ns(4.0 * FRAME_PERIOD);
    for (int i = 0; i < 12; i++) begin
      wait_quiet($realtime);
      wait_until(plan[1].sample_time(plan[1].word_at($realtime) + 1) + 0.83 * i);
      lane_reset_and_rejoin(1, 40.0, $sformatf("lane 1 reset %0.2f ns after an edge", 0.83 * i), 0);
      wait_ns(3.0 * FRAME_PERIOD);
    end
    for (int i = 0; i < 4; i++) begin
      wait_quiet($realtime);
      wait_until(plan[0].sample_time(plan[0].word_at($realtime) + 1) + 2.5 * i);
      t = $realtime;
      core_reset_begin();
      wait_until(t + 200.0);
      core_reset_end();
      for (int k = 0; k < 2; k++)
        void'(board.open_episode(k, $realtime, $sformatf("core reset %0.1f ns after an edge", 2.5 * i)));
      wait_ns(3.0 * FRAME_PERIOD);
    end

    // all resets together, then back-to-back snapshots on a fast ring
    wait_quiet($realtime);
    t = $realtime;
    lane_rst_n = 4'h0;
    ring_rst_n = 0;
    u_ring.flush();
    for (int k = 0; k < LANES; k++)
      lane_enabled[k] = 0;
    core_reset_begin();
    wait_until(t + 200.0);
    lane_rst_n = 4'hf;
    ring_rst_n = 1;
    core_reset_end();
    mem_writes_known = 1;
    ring_cycles(3);
    ring_period = ring_load_period;
    refused = 0;
    begin
      int ids[$];
      for (int i = 0; i < 8; i++)
        ids.push_back(u_ring.send(1, 0, REG_SNAPSHOT, i));
      foreach (ids[i]) begin
        int status;
        int ignored;
        u_ring.wait_packet(ids[i], status, ignored);
        if (status < 0 || !status[0])
          fail($sformatf("back-to-back snapshot %0d status %0d", i, status));
        else if (status[2])
          refused++;
      end
    end
    expected_ring_refused[0] += refused;
    $display("FIGURE ring_refused_at_20ns %0d", refused);
    configure_lanes(4'h3);
    ring_period = 50.0;

    // every swept pixel holds its old or its new coefficients, and nothing else changed
    enable_with_probes(4'h3, "after the sweeps");
    start = latest_first_lo() + 8;
    foreach (sweep_pixels[j])
      add_pulse(sweep_pixels[j] / TONES, sweep_pixels[j] % TONES, start + 2 * (j / 2), random_range(5000, 12000));
    add_pulse(0, 0, start + 2, 9000);
    add_pulse(0, 6, start + 20, 9000, 5, 8000);
    add_pulse(1, 7, start + 23, 9000, 4, 8000);
    wait_until(tone_time(0, start + 64, 0));
    final_checks(4'h3, 1);
  endtask

  // pipelined ring accesses
  typedef struct {
    bit write;
    int node;
    int address;
    int value;
    bit unknown;
    int mask;
  } access_t;

  task automatic access_all(access_t list[$]);
    int ids[$];
    foreach (list[i])
      ids.push_back(u_ring.send(list[i].write, list[i].node, list[i].address, list[i].value));
    foreach (ids[i]) begin
      int status;
      int value;
      u_ring.wait_packet(ids[i], status, value);
      if (status < 0 || !status[0] || status[2] || status[1] != list[i].unknown)
        fail($sformatf("%s of node %0d 0x%04h: status %0d", list[i].write ? "write" : "read", list[i].node,
                       list[i].address, status));
      else if (!list[i].write && list[i].unknown && value != 0)
        fail($sformatf("read of missing register node %0d 0x%04h returned 0x%08h", list[i].node,
                       list[i].address, value));
      else if (!list[i].write && (value & list[i].mask) != (list[i].value & list[i].mask))
        fail($sformatf("node %0d 0x%04h read back 0x%08h, expected 0x%08h", list[i].node, list[i].address,
                       value & list[i].mask, list[i].value & list[i].mask));
    end
  endtask

  function automatic access_t access(bit write, int node, int address, int value, bit unknown = 0,
                                     int mask = 0);
    access_t item;
    item.write = write;
    item.node = node;
    item.address = address;
    item.value = value;
    item.unknown = unknown;
    item.mask = mask;
    return item;
  endfunction

  // register map of every node
  task automatic check_register_map();
    int control[2] = '{32'h0000_0a00, 32'h0000_0500};
    int slope[2] = '{32'h0000_a55a, 32'h0000_5aa5};
    int holdoff[2] = '{32'h0000_002a, 32'h0000_0015};
    int pixel[2] = '{32'h0000_0055, 32'h0000_002a};
    int memory_address[2] = '{32'h0000_0555, 32'h8000_002a};
    int memory_low[2] = '{32'ha5a5_5a5a, 32'h5a5a_a5a5};
    int lane_missing[$] = '{16'h0007, 16'h000f, 16'h001d, 16'h001e, 16'h001f, 16'h0020, 16'h0110, 16'h1010};
    int top_missing[$] = '{16'h0001, 16'h0003, 16'h0008, 16'h000f, 16'h0020, 16'h0110};
    int lane_read_only[$] = '{REG_ID, LANE_WORDS, LANE_SLOTS_FREE, LANE_RING_REFUSED};
    int top_read_only[$] = '{REG_ID, TOP_JOBS_ISOLATED, TOP_RING_REFUSED};
    access_t list[$];

    for (int i = 0; i < 2; i++) begin
      list.delete();
      for (int k = 0; k < LANES; k++) begin
        int flip = k[0] ? 1 - i : i;
        list.push_back(access(1, k + 1, REG_CONTROL, control[flip]));
        list.push_back(access(1, k + 1, REG_SLOPE, slope[flip]));
        list.push_back(access(1, k + 1, REG_HOLDOFF, holdoff[flip]));
        list.push_back(access(1, k + 1, REG_PIXEL_ADDR, pixel[flip]));
      end
      list.push_back(access(1, 0, REG_MEM_ADDR, memory_address[i]));
      list.push_back(access(1, 0, REG_MEM_DATA_LO, memory_low[i]));
      for (int k = 0; k < LANES; k++) begin
        int flip = k[0] ? 1 - i : i;
        list.push_back(access(0, k + 1, REG_CONTROL, control[flip], 0, 32'h0000_0fff));
        list.push_back(access(0, k + 1, REG_SLOPE, slope[flip], 0, 32'h0000_ffff));
        list.push_back(access(0, k + 1, REG_HOLDOFF, holdoff[flip], 0, 32'h0000_003f));
        list.push_back(access(0, k + 1, REG_PIXEL_ADDR, pixel[flip], 0, 32'h0000_007f));
      end
      list.push_back(access(0, 0, REG_MEM_ADDR, memory_address[i], 0, 32'hffff_ffff));
      list.push_back(access(0, 0, REG_MEM_DATA_LO, memory_low[i], 0, 32'hffff_ffff));
      access_all(list);
    end

    list.delete();
    for (int k = 0; k < LANES; k++) begin
      foreach (lane_missing[i])
        if (k == 0 || i == k)
          list.push_back(access(0, k + 1, lane_missing[i], 0, 1));
      for (int high = 8'h80; high < 8'h88; high += 3) begin
        list.push_back(access(0, k + 1, (high << 8) | 8'h10, 0, 1));
        list.push_back(access(0, 1, REG_ID, 32'h5045_5010, 0, 32'hffff_ffff));
      end
      list.push_back(access(1, k + 1, lane_missing[k], 1, 1));
      foreach (lane_read_only[i])
        list.push_back(access(1, k + 1, lane_read_only[i], 0, 1));
      list.push_back(access(0, k + 1, REG_ID, 32'h5045_5010 + k, 0, 32'hffff_ffff));
    end
    foreach (top_missing[i])
      list.push_back(access(0, 0, top_missing[i], 0, 1));
    list.push_back(access(1, 0, 16'h0020, 1, 1));
    foreach (top_read_only[i])
      list.push_back(access(1, 0, top_read_only[i], 0, 1));
    list.push_back(access(0, 0, REG_ID, 32'h5045_5000, 0, 32'hffff_ffff));
    access_all(list);
  endtask

  // lowest free slot first
  task automatic check_slot_order(int lane);
    int frame = current_frame(lane) + 3;
    int value;
    add_pulse(lane, 0, frame, 9000);
    add_pulse(lane, 6, frame, 9000);
    add_pulse(lane, 7, frame, 9000);
    add_pulse(lane, 120, frame + 5, 9000);
    add_pulse(lane, 121, frame + 5, 9000);
    add_pulse(lane, 122, frame + 24, 9000);
    wait_until(tone_time(lane, frame + 25, 100));
    read_one(lane + 1, LANE_SLOTS_FREE, value);
    if (value[15:0] != 16'hffe6)
      fail($sformatf("lane %0d SLOTS_FREE 0x%04h with slots 0, 3 and 4 capturing", lane, value[15:0]));
    wait_until(tone_time(lane, frame + 50, 0));
  endtask

  // MEM_ADDR advance after MEM_DATA_HI
  task automatic check_address_advance();
    int value;
    int expected[3] = '{(300 << 3) | 5, 301 << 3, 32'h8000_0031};
    ring_write(0, REG_MEM_ADDR, (300 << 3) | 4);
    ring_write(0, REG_MEM_DATA_LO, 32'h0000_0000);
    for (int i = 0; i < 3; i++) begin
      if (i == 2)
        ring_write(0, REG_MEM_ADDR, 32'h8000_0030);
      ring_write(0, REG_MEM_DATA_HI, 32'h0000_0000);
      expected_mem_writes[0]++;
      ring_read(0, REG_MEM_ADDR, value);
      if (value != expected[i])
        fail($sformatf("MEM_ADDR 0x%08h after a memory write, expected 0x%08h", value, expected[i]));
    end
  endtask

  // a read right behind a SNAPSHOT returns 0 or the new bank, never the old one
  task automatic check_snapshot_pending(int lane);
    int earlier;
    int value;
    int status;
    int snap;
    int id;
    read_one(lane + 1, LANE_WORDS, earlier);
    wait_ns(2000.0);
    snap = u_ring.send(1, lane + 1, REG_SNAPSHOT, 0, 0);
    id = u_ring.send(0, lane + 1, LANE_WORDS, 0, 0);
    u_ring.wait_packet(snap, status, value);
    u_ring.wait_packet(id, status, value);
    if (status < 0 || !status[0])
      fail($sformatf("read behind a snapshot not done (%0d)", status));
    else if (value != 0 && value <= earlier)
      fail($sformatf("lane %0d WORDS read %0d behind a snapshot, the old bank held %0d", lane, value, earlier));
    ring_cycles(16);
  endtask

  // the control ring at 20 MHz throughout

  task automatic test_ring();
    int pixel_list[$];
    int value;
    int status;
    int start;
    int index_a;
    int index_b;
    longint unsigned word;

    watchdog_ns = 1.5e6;
    random_delays(120.0);
    default_lane_setup(0, 6, 40, 6000);
    default_pulse_tones();
    add_safe_pixels(4'h1, pixel_list);
    random_coefficients(40, 9000);
    pixel_list.push_back(40);
    start_lanes();
    power_up();
    for (int k = 1; k < LANES; k++)
      set_lane_running(k, 0);

    // identity, reset values, counters before a snapshot
    ring_read(0, REG_ID, value);
    if (value != 32'h5045_5000)
      fail($sformatf("top ID 0x%08h", value));
    for (int k = 0; k < LANES; k++) begin
      ring_read(k + 1, REG_ID, value);
      if (value != 32'h5045_5010 + k)
        fail($sformatf("lane %0d ID 0x%08h", k, value));
    end
    check_reset_values();
    check_counters_cleared("power-up");
    check_register_map();

    // read-write registers
    ring_write(3, REG_CONTROL, 32'h0000_0f00);
    ring_write(3, REG_SLOPE, 32'h0000_8001);
    ring_write(3, REG_HOLDOFF, 32'h0000_003f);
    ring_write(3, REG_PIXEL_ADDR, 32'h0000_0055);
    ring_write(0, REG_MEM_ADDR, 32'h8000_002a);
    ring_write(0, REG_MEM_DATA_LO, 32'h1234_5678);
    ring_read(3, REG_CONTROL, value);
    if (value[11:0] != 12'hf00)
      fail($sformatf("CONTROL read back 0x%08h", value));
    ring_read(3, REG_SLOPE, value);
    if (value[15:0] != 16'h8001)
      fail($sformatf("SLOPE_THRESHOLD read back 0x%08h", value));
    ring_read(3, REG_HOLDOFF, value);
    if (value[5:0] != 6'h3f)
      fail($sformatf("HOLDOFF read back 0x%08h", value));
    ring_read(3, REG_PIXEL_ADDR, value);
    if (value[6:0] != 7'h55)
      fail($sformatf("PIXEL_ADDR read back 0x%08h", value));
    ring_read(0, REG_MEM_ADDR, value);
    if (value != 32'h8000_002a)
      fail($sformatf("MEM_ADDR read back 0x%08h", value));
    ring_read(0, REG_MEM_DATA_LO, value);
    if (value != 32'h1234_5678)
      fail($sformatf("MEM_DATA_LO read back 0x%08h", value));

    // addresses a node does not have, a read-only register, nodes that do not exist
    ring_read(0, 16'h0100, value, 1);
    ring_read(2, 16'h0042, value, 1);
    ring_write(2, REG_ID, 32'h0000_0000, 1);
    ring_read(2, REG_ID, value);
    if (value != 32'h5045_5011)
      fail($sformatf("lane 1 ID 0x%08h after a write to it", value));
    ring_write(4, 16'h0042, 32'h0000_0001, 1);
    for (int node = 5; node < 8; node += 2) begin
      u_ring.write(node, REG_ID, 0, status);
      if (status != 0)
        fail($sformatf("packet to missing node %0d came back with status 0x%02h", node, status));
    end

    // back-to-back core-domain writes are never refused at 20 MHz
    begin
      int ids[$];
      for (int i = 0; i < 6; i++)
        ids.push_back(u_ring.send(1, 0, REG_SNAPSHOT, i));
      for (int i = 0; i < 6; i++)
        ids.push_back(u_ring.send(1, 2, REG_SNAPSHOT, i));
      foreach (ids[i]) begin
        int ignored;
        u_ring.wait_packet(ids[i], status, ignored);
        if (status < 0 || status[2:0] != 3'b001)
          fail($sformatf("back-to-back snapshot %0d status %0d at 50 ns", i, status));
      end
    end

    // macro numbers 6 and 7 are refused
    for (int m = 6; m < 8; m++) begin
      ring_write(0, REG_MEM_ADDR, (5 << 3) | m);
      ring_write(0, REG_MEM_DATA_LO, 32'h0bad_0bad);
      ring_write(0, REG_MEM_DATA_HI, 32'h0bad_0bad);
      expected_mem_refused[0]++;
    end

    check_address_advance();
    write_lane_config(0, 0);
    write_lane_config(1, 0);
    load_pixels(4'h1);
    load_coefficients(pixel_list);
    load_templates(4'h1);
    if (u_ring.refused_seen != 0)
      fail($sformatf("%0d writes refused with the ring at 50 ns", u_ring.refused_seen));
    read_one(0, TOP_STATUS, value);
    if (!value[0] || value[7:4] != 0)
      fail($sformatf("STATUS 0x%03h before any lane is enabled", value));

    start = current_frame(0);
    plan_traffic(4'h1, pulse_tones, start + 8, start + 30, 30, 0);
    for (int i = 0; i < 3; i++)
      add_pulse(0, 40, start + 10 + 12 * i, random_range(5000, 12000));
    enable_with_probes(4'h1, "ring");
    wait_ns(8.0 * FRAME_PERIOD);
    read_one(0, TOP_STATUS, value);
    if (value[0] || !value[4])
      fail($sformatf("STATUS 0x%03h while lane 0 runs", value));

    // writes that processing refuses change nothing
    word = {random_word(), random_word()};
    ring_write(0, REG_MEM_ADDR, 40 << 3);
    ring_write(0, REG_MEM_DATA_LO, word[31:0]);
    ring_write(0, REG_MEM_DATA_HI, word[63:32]);
    expected_mem_refused[0]++;
    ring_write(1, REG_PIXEL_ADDR, 40);
    ring_write(1, REG_PIXEL_DATA, 32'h0000_7fff);
    expected_mem_refused[1]++;

    // frames between the two snapshots
    begin
      real time_a = $realtime;
      real frames;
      read_one(0, TOP_FRAME_INDEX, index_a);
      wait_until(time_a + 10.0 * FRAME_PERIOD);
      frames = ($realtime - time_a) / FRAME_PERIOD;
      read_one(0, TOP_FRAME_INDEX, index_b);
      if (index_b - index_a < $floor(frames) - 1 || index_b - index_a > $ceil(frames) + 1)
        fail($sformatf("FRAME_INDEX moved from %0d to %0d over %0.1f frames", index_a, index_b, frames));
    end

    check_snapshot_pending(0);
    wait_until(tone_time(0, start + 58, 0));
    check_slot_order(0);
    check_lane_counters(0, 1, 1);
    disable_lane(0);
    for (int poll = 0; poll < 10; poll++) begin
      read_one(0, TOP_STATUS, value);
      if (value[0])
        break;
    end
    if (!value[0])
      fail($sformatf("STATUS 0x%03h after lane 0 was disabled and drained", value));
    pixel_list.delete();
    random_coefficients(41, 9000);
    pixel_list.push_back(41);
    load_coefficients(pixel_list);
    check_lane_counters(0, 0, 1);
    check_top_counters(0, 0);
  endtask

  // the reference model's directed case

  string case_path = "tests/cases/model_pulses.hex";

  // a pop can come this long after the latest lane sampled its word
  localparam real POP_LATENCY_MAX = 400.0;

  function automatic int latest_lane();
    int latest = 0;
    for (int k = 1; k < LANES; k++)
      if (plan[k].delay > plan[latest].delay)
        latest = k;
    return latest;
  endfunction

  // frame index of bench frame n, from a FRAME_INDEX snapshot taken while frame n is popped
  task automatic frame_index_of(int n, output int index, output bit placed);
    int latest = latest_lane();
    real capture_last;
    longint word_low;
    longint word_high;
    wait_until(tone_time(latest, n, 0) + POP_LATENCY_MAX + 1.0);
    ring_period = 20.0;
    read_one(0, TOP_FRAME_INDEX, index);
    // the bank is copied before the packet is back and 16 ring cycles have passed
    capture_last = snapshot_return_time + 16.0 * ring_period;
    ring_period = 50.0;
    word_low = plan[latest].word_at(snapshot_sent_time - POP_LATENCY_MAX) + 1;
    word_high = plan[latest].word_at(capture_last) + 1;
    placed = word_low > longint'(n) * TONES && word_high < longint'(n + 1) * TONES;
    note($sformatf("FRAME_INDEX %0d with the next pop between words %0d and %0d of frame %0d", index,
                   word_low - longint'(n) * TONES, word_high - longint'(n) * TONES, n));
  endtask

  task automatic test_model_case();
    model_case file = new();
    bit following = test_name != "model_case";
    load_item_t memory_items[$];
    int nodes[$];
    int addresses[$];
    int values[$];
    int status;
    int latest;
    int snapshot_frame;
    int case_first;
    int index;
    bit placed;
    int base_index;
    int expected_count[longint unsigned];
    int missing;
    int first_event;
    real case_end;

    watchdog_ns = $realtime + 1.0e6;
    board_checks = 0;
    if ($value$plusargs("case=%s", case_path))
      ;
    if (!file.read(case_path)) begin
      fail(file.problem);
      return;
    end
    note($sformatf("case %s: %0d frames, %0d memory records, %0d words, %0d events, %0d counters", case_path,
                   file.frames, file.memory_address.size(), file.words.size(), file.events.size(),
                   file.counters.size()));

    // after another run the sources are running, so its lane delays stay
    if (!following)
      random_delays(120.0);
    for (int k = 0; k < LANES; k++) begin
      plan[k].noise_low = 0;
      plan[k].noise_high = 0;
      plan[k].replaced.delete();
      run_config[k] = file.lanes[k];
      lane_enabled[k] = 0;
      for (int t = 0; t < TONES; t++) begin
        plan[k].pulses[t].delete();
        plan[k].base[t] = file.idle[k][t];
        board.pixels[k][t].baseline = sign16(file.pixel_data[k][t] >> 16);
        board.pixels[k][t].threshold = sign16(file.pixel_data[k][t]);
      end
    end
    foreach (file.memory_address[i]) begin
      load_item_t item;
      longint unsigned data = file.memory_data[i];
      item.node = 0;
      item.kind = file.memory_address[i][31] ? LOAD_TEMPLATE : LOAD_COEF;
      item.address = file.memory_address[i] & 32'h7fff_ffff;
      item.low = data[31:0];
      item.high = data[63:32];
      memory_items.push_back(item);
    end

    // step 1: pixel state, memories and lane registers with every lane disabled
    start_lanes();
    power_up();
    zero_expected_counters();
    mem_writes_known = 1;
    first_event = board.received.size();
    hold_lane_clocks(1);
    ring_period = ring_load_period;
    load_pixels(4'hf);
    bulk_load(memory_items);
    configure_lanes(4'hf);
    ring_period = 50.0;
    hold_lane_clocks(0);
    note("case loaded");

    // step 2: enable, idle frames until every lane is in the set
    for (int k = 0; k < LANES; k++) begin
      nodes.push_back(k + 1);
      addresses.push_back(REG_CONTROL);
      values.push_back(control_word(k, 1));
      lane_enabled[k] = 1;
    end
    write_all(nodes, addresses, values);
    for (int poll = 0; poll < 20; poll++) begin
      wait_ns(FRAME_PERIOD);
      read_one(0, TOP_STATUS, status);
      if (status[7:4] == 4'hf)
        break;
    end
    if (status[7:4] != 4'hf) begin
      fail($sformatf("STATUS 0x%03h, not every lane in the set after enabling", status));
      return;
    end

    // step 3: the case's frames on every lane back to back, one frame index read ahead of them
    latest = latest_lane();
    snapshot_frame = current_frame(latest) + 2;
    case_first = snapshot_frame + 2;
    foreach (file.words[i]) begin
      case_word_t word = file.words[i];
      plan[word.lane].replaced[longint'(case_first + word.frame) * TONES + word.tone] = word.phase;
    end
    frame_index_of(snapshot_frame, index, placed);
    if (!placed) begin
      fail("the FRAME_INDEX snapshot could not be placed inside one frame");
      return;
    end
    base_index = (index + case_first - snapshot_frame) & 32'hfffff;
    note($sformatf("file frame 0 is bench frame %0d, frame index %0d", case_first, base_index));

    case_end = tone_time(latest, case_first + file.frames, 0);
    wait_until(case_end);
    for (int frames = 0; frames < 40 && board.received.size() - first_event < file.events.size(); frames++)
      wait_ns(FRAME_PERIOD);
    wait_ns(4.0 * FRAME_PERIOD);

    // step 4: the events as a multiset, expected frames moved to the chip's frame index
    foreach (file.events[i]) begin
      logic [63:0] word = file.events[i];
      word[54:35] = word[54:35] + base_index[19:0];
      if (expected_count.exists(word))
        expected_count[word]++;
      else
        expected_count[word] = 1;
    end
    for (int i = first_event; i < board.received.size(); i++) begin
      longint unsigned word = board.received[i].word;
      if (expected_count.exists(word) && expected_count[word] > 0)
        expected_count[word]--;
      else
        fail($sformatf("unexpected event at %0t: %s", board.received[i].time_ns, event_text(word)));
    end
    missing = 0;
    foreach (expected_count[word])
      for (int n = 0; n < expected_count[word]; n++) begin
        missing++;
        fail($sformatf("missing event: %s", event_text(word)));
      end
    note($sformatf("events: %0d expected, %0d received, %0d missing", file.events.size(),
                   board.received.size() - first_event, missing));

    // step 5: a snapshot of every node, and the listed counters
    final_checks(4'hf, 1);
    foreach (file.counters[i]) begin
      case_counter_t counter = file.counters[i];
      int value;
      if (counter.node == 0 && last_top_counters.exists(counter.address))
        value = last_top_counters[counter.address];
      else if (counter.node > 0 && last_lane_counters[counter.node - 1].exists(counter.address))
        value = last_lane_counters[counter.node - 1][counter.address];
      else
        read_one(counter.node, counter.address, value);
      if (value != counter.value)
        fail($sformatf("node %0d register 0x%02h reads %0d, the case gives %0d", counter.node, counter.address,
                       value, counter.value));
    end
  endtask

  // stalls that fill the event queue

  // Every safe tone of every lane fires 24 frames after its last trigger, with the tones of a lane
  // spread over those frames, so each lane keeps 16 windows capturing and the fitter meets at most one
  // new window per lane and frame. With probe_frame set, tones 1 to 5 wait until their probe windows
  // have ended. The end times of the planned windows come back in order.
  task automatic plan_stall_windows(int start, int windows, int probe_frame, ref real done[$]);
    int tones[$];
    int planned = 0;
    for (int t = 0; t < TONES; t++)
      if (safe_tone(t))
        tones.push_back(t);
    for (int round = 0; planned < windows; round++)
      foreach (tones[i])
        for (int k = 0; k < LANES && planned < windows; k++) begin
          int frame = start + 24 * round + i * 3 / 2;
          if (probe_frame >= 0 && tones[i] >= 1 && tones[i] <= 5 && frame < probe_frame + tones[i] + 24)
            continue;
          add_pulse(k, tones[i], frame, random_range(6000, 12000));
          done.push_back(tone_time(k, frame + SAMPLES - 2, tones[i]));
          planned++;
        end
    done.sort();
  endtask

  // evt_ready falls with no word in flight, so the queue and the formatter start empty
  task automatic stall_stream(string label);
    evt_ready_mode(3);
    board.begin_stall($realtime);
    core_cycles(4);
    if (evt_valid !== 1'b0)
      fail($sformatf("%s: a word was in flight when the stall began", label));
  endtask

  // +queue_drops: a stall whose drops are followed by a core reset with the host still away, then,
  // after the rejoin, a stall that the host ends while results still arrive
  task automatic test_queue_drops();
    real done[$];
    int first;
    int dropped;
    int value;
    real t;

    watchdog_ns = $realtime + 1.0e6;
    for (int k = 0; k < LANES; k++)
      if (!lane_enabled[k]) begin
        fail($sformatf("+queue_drops needs every lane running after %s", test_name));
        return;
      end
    note("queue drops: stall, then a core reset");
    board.release_from = $realtime;
    stall_stream("stall before the reset");
    plan_stall_windows(current_frame(latest_lane()) + 2, QUEUE_HOLD + 4, -1, done);
    wait_until(done[done.size() - 1] + 2000.0);
    read_one(0, TOP_EVENTS_DROPPED, dropped);
    note($sformatf("EVENTS_DROPPED %0d before the reset", dropped));

    // lane 1 starves with its clock stopped until the reset, since no other run stops it
    wait_quiet($realtime);
    t = $realtime;
    set_lane_running(1, 0);
    board.close_episode(1, t, t, 1);
    dropouts_expected[1]++;
    wait_ns(1500.0);
    read_one(2, LANE_DROPOUTS, value);
    if (value != dropouts_expected[1])
      fail($sformatf("lane 1 DROPOUTS %0d with its clock stopped, expected %0d", value, dropouts_expected[1]));

    wait_quiet($realtime);
    t = $realtime;
    core_reset_begin();
    set_lane_running(1, 1);
    wait_until(t + 200.0);
    evt_ready_mode(0);
    core_reset_end();
    for (int k = 0; k < LANES; k++)
      open_with_probes(k, $realtime, "after the stall reset");

    note("queue drops: stall ended by the host");
    first = latest_first_lo();
    done.delete();
    plan_stall_windows(first + 7, QUEUE_HOLD + 10, first, done);
    wait_until(tone_time(latest_lane(), first + 28, 0));
    stall_stream("stall ended by the host");
    wait_until(done[QUEUE_HOLD + 5] + 500.0);
    evt_ready_mode(0);
    board.end_stall($realtime);
    wait_until(done[done.size() - 1] + 2000.0);
    final_checks(4'hf, 0);
  endtask

  // elastic buffer overflow

  localparam int POLL_ROUNDS = 3;
  localparam int SLOW_ATTEMPTS = 3;
  // arrivals and writes at each end of a pair are counted to within one word
  localparam int PAIR_SLACK = 2;
  // words that may still find the buffer full after the nominal period is back
  localparam int RELEASE_SLACK = 4;

  int overflow_lane[2] = '{0, 2};
  int poll_words[POLL_ROUNDS + 1][2];
  int poll_overflows[POLL_ROUNDS + 1][2];
  int poll_errors[POLL_ROUNDS + 1][2];
  int poll_state[POLL_ROUNDS + 1][2];
  bit poll_taken[POLL_ROUNDS + 1][2];
  real poll_sent[POLL_ROUNDS + 1][2];

  // Lanes 0 and 2 are snapped in turn and each bank is read while the other lane's snapshot goes
  // round, so each lane is snapped every 80 bytes and read 48 bytes after its snapshot went out.
  task automatic poll_overflow_lanes(int from, int rounds);
    int addresses[4];
    int snaps[POLL_ROUNDS + 1][2];
    int reads[POLL_ROUNDS + 1][2][4];
    int status;
    int value;
    addresses = '{LANE_WORDS, LANE_OVERFLOWS, LANE_ALIGN_ERRORS, LANE_STATE};
    for (int r = from; r < from + rounds; r++) begin
      snaps[r][0] = u_ring.send(1, 1, REG_SNAPSHOT, 0, r == from ? 32 : 0);
      if (r > from)
        for (int j = 0; j < 4; j++)
          reads[r - 1][1][j] = u_ring.send(0, 3, addresses[j], 0, 0);
      snaps[r][1] = u_ring.send(1, 3, REG_SNAPSHOT, 0, 0);
      for (int j = 0; j < 4; j++)
        reads[r][0][j] = u_ring.send(0, 1, addresses[j], 0, 0);
    end
    for (int j = 0; j < 4; j++)
      reads[from + rounds - 1][1][j] = u_ring.send(0, 3, addresses[j], 0, 0);

    for (int r = from; r < from + rounds; r++)
      for (int i = 0; i < 2; i++) begin
        int node = overflow_lane[i] + 1;
        int values[4];
        u_ring.wait_packet(snaps[r][i], status, value);
        poll_sent[r][i] = u_ring.sent_time.exists(snaps[r][i]) ? u_ring.sent_time[snaps[r][i]] : $realtime;
        poll_taken[r][i] = status >= 0 && status[0] && status[2:1] == 0;
        if (status >= 0 && status[2])
          expected_ring_refused[node]++;
        else if (!poll_taken[r][i])
          fail($sformatf("snapshot of node %0d not done (status %0d)", node, status));
        for (int j = 0; j < 4; j++) begin
          u_ring.wait_packet(reads[r][i][j], status, values[j]);
          if (status < 0 || !status[0] || status[2:1] != 0)
            fail($sformatf("read of node %0d 0x%04h status %0d", node, addresses[j], status));
        end
        poll_words[r][i] = values[0];
        poll_overflows[r][i] = values[1];
        poll_errors[r][i] = values[2];
        poll_state[r][i] = values[3] & 7;
        if (poll_taken[r][i] && poll_state[r][i] == STATE_OFF)
          fail($sformatf("lane %0d reads STATE OFF while it is enabled", overflow_lane[i]));
      end
  endtask

  // The buffer is full at reading a if the lane stayed in RUN from reading a - 1, which saw fewer
  // overflows. While the core is slow a lane in RUN never drains it again.
  function automatic bit pair_usable(int i, int a);
    for (int r = a - 1; r <= a + 1; r++)
      if (!poll_taken[r][i] || poll_state[r][i] != STATE_RUN || poll_errors[r][i] != poll_errors[a][i])
        return 0;
    return poll_overflows[a][i] != poll_overflows[a - 1][i];
  endfunction

  // one pop per slow cycle, and every word that arrives meanwhile is either written or dropped
  task automatic check_overflow_pair(int i, int a);
    real ratio = real'(SLOW_RATIO) * core_period / LANE_PERIOD - 1.0;
    int popped = poll_words[a + 1][i] - poll_words[a][i];
    int dropped = (poll_overflows[a + 1][i] - poll_overflows[a][i]) & 16'hffff;
    real expected = real'(popped) * ratio;
    note($sformatf("lane %0d readings %0d and %0d: WORDS +%0d, OVERFLOWS +%0d, expected %0.1f", overflow_lane[i],
                   a, a + 1, popped, dropped, expected));
    if (popped <= 0 || real'(dropped) > expected + PAIR_SLACK || real'(dropped) < expected - PAIR_SLACK)
      fail($sformatf("lane %0d OVERFLOWS rose by %0d while WORDS rose by %0d, expected %0.1f +- %0d",
                     overflow_lane[i], dropped, popped, expected, PAIR_SLACK));
  endtask

  int slow_arrivals[2];
  int slow_spells = 0;
  int overflows_after[2];
  int errors_after[2];
  bit pair_checked[2];

  // one slow spell from RUN at the nominal period; readings 1 to POLL_ROUNDS are taken while slow
  task automatic slow_spell(real go, int attempt);
    int errors_before[2];
    bit back;

    ring_period = 40.0;
    wait_until(go - 7000.0);
    poll_overflow_lanes(0, 1);
    for (int i = 0; i < 2; i++) begin
      errors_before[i] = poll_errors[0][i];
      if (poll_state[0][i] != STATE_RUN)
        fail($sformatf("lane %0d STATE %0d before the core slows", overflow_lane[i], poll_state[0][i]));
    end
    wait_until(go);
    core_slow = 1;
    wait_ns(600.0);
    poll_overflow_lanes(1, POLL_ROUNDS);
    core_slow = 0;
    wait (!core_slowed);
    slow_spells++;
    note($sformatf("core slow from %0t to %0t, one pulse in %0d", slow_from, slow_to, SLOW_RATIO));

    for (int i = 0; i < 2; i++) begin
      int k = overflow_lane[i];
      slow_arrivals[i] += int'(plan[k].word_at(slow_to) - plan[k].word_at(slow_from));
      if (poll_overflows[POLL_ROUNDS][i] == 0)
        fail($sformatf("lane %0d OVERFLOWS still 0 with the core slow", k));
      for (int a = 1; a < POLL_ROUNDS && !pair_checked[i]; a++)
        if (pair_usable(i, a)) begin
          check_overflow_pair(i, a);
          pair_checked[i] = 1;
        end
      // the lane leaves RUN at the latest once the misaligned words have come out at the nominal rate
      board.close_episode_after(k, plan[k].word_at(go + 250.0), slow_to + 2.0 * FRAME_PERIOD);
    end

    // every lane is back in RUN once its buffer holds unbroken frames again
    wait_ns(5.0 * FRAME_PERIOD);
    for (int tries = 0; tries < 5; tries++) begin
      poll_overflow_lanes(0, 1);
      back = 1;
      for (int i = 0; i < 2; i++)
        back &= poll_taken[0][i] && poll_state[0][i] == STATE_RUN;
      if (back)
        break;
      wait_ns(FRAME_PERIOD);
    end
    ring_period = 50.0;
    for (int i = 0; i < 2; i++) begin
      int k = overflow_lane[i];
      if (poll_state[0][i] != STATE_RUN)
        fail($sformatf("lane %0d STATE %0d, not back in RUN after slow spell %0d", k, poll_state[0][i], attempt));
      if (poll_errors[0][i] <= errors_before[i])
        fail($sformatf("lane %0d ALIGN_ERRORS %0d after slow spell %0d, %0d before it", k, poll_errors[0][i],
                       attempt, errors_before[i]));
      overflows_after[i] = poll_overflows[0][i];
      errors_after[i] = poll_errors[0][i];
      note($sformatf("lane %0d after slow spell %0d: OVERFLOWS %0d, ALIGN_ERRORS %0d", k, attempt,
                     overflows_after[i], errors_after[i]));
    end
  endtask

  task automatic check_overflow_lane(int lane, int overflows, int errors);
    int addresses[$];
    int values[$];
    for (int a = LANE_WORDS; a <= LANE_RING_REFUSED; a++)
      addresses.push_back(a);
    read_bank(lane + 1, addresses, values);
    foreach (addresses[i])
      last_lane_counters[lane][addresses[i]] = values[i];
    if (values[LANE_OVERFLOWS - LANE_WORDS] != overflows)
      fail($sformatf("lane %0d OVERFLOWS %0d, %0d once it was back in RUN", lane,
                     values[LANE_OVERFLOWS - LANE_WORDS], overflows));
    if (values[LANE_ALIGN_ERRORS - LANE_WORDS] != errors)
      fail($sformatf("lane %0d ALIGN_ERRORS %0d, %0d once it was back in RUN", lane,
                     values[LANE_ALIGN_ERRORS - LANE_WORDS], errors));
    if (values[LANE_DROPOUTS - LANE_WORDS] != 0)
      fail($sformatf("lane %0d DROPOUTS %0d", lane, values[LANE_DROPOUTS - LANE_WORDS]));
    if (values[LANE_STATE - LANE_WORDS] != STATE_RUN)
      fail($sformatf("lane %0d STATE %0d, expected RUN", lane, values[LANE_STATE - LANE_WORDS]));
    if (values[LANE_SLOTS_FREE - LANE_WORDS] != 32'hffff)
      fail($sformatf("lane %0d SLOTS_FREE 0x%04h", lane, values[LANE_SLOTS_FREE - LANE_WORDS]));
    if (values[LANE_MEM_REFUSED - LANE_WORDS] != expected_mem_refused[lane + 1])
      fail($sformatf("lane %0d MEM_REFUSED %0d, expected %0d", lane, values[LANE_MEM_REFUSED - LANE_WORDS],
                     expected_mem_refused[lane + 1]));
    if (values[LANE_MEM_WRITES - LANE_WORDS] != expected_mem_writes[lane + 1])
      fail($sformatf("lane %0d MEM_WRITES %0d, expected %0d", lane, values[LANE_MEM_WRITES - LANE_WORDS],
                     expected_mem_writes[lane + 1]));
    if (values[LANE_RING_REFUSED - LANE_WORDS] != expected_ring_refused[lane + 1])
      fail($sformatf("lane %0d RING_REFUSED %0d, expected %0d", lane, values[LANE_RING_REFUSED - LANE_WORDS],
                     expected_ring_refused[lane + 1]));
  endtask

  // the model holds no episode of a lane that was never enabled, so these reads stay out of it
  task automatic check_disabled_lane(int lane);
    int value;
    snapshot(lane + 1);
    ring_read(lane + 1, LANE_STATE, value);
    if (value[2:0] != STATE_OFF)
      fail($sformatf("lane %0d STATE %0d, expected OFF", lane, value[2:0]));
    ring_read(lane + 1, LANE_OVERFLOWS, value);
    if (value != 0)
      fail($sformatf("disabled lane %0d OVERFLOWS %0d", lane, value));
    ring_read(lane + 1, LANE_ALIGN_ERRORS, value);
    if (value != 0)
      fail($sformatf("disabled lane %0d ALIGN_ERRORS %0d", lane, value));
    ring_read(lane + 1, LANE_DROPOUTS, value);
    if (value != 0)
      fail($sformatf("disabled lane %0d DROPOUTS %0d", lane, value));
    ring_read(lane + 1, LANE_WORDS, value);
    if (value != 0)
      fail($sformatf("disabled lane %0d WORDS %0d", lane, value));
  endtask

  task automatic test_overflow();
    int pixel_list[$];
    int first;
    int traffic_end;
    int frame;
    real go;

    watchdog_ns = $realtime + 1.0e6;
    if (!step_following)
      random_delays(120.0);
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, 6, 40, 6000);
    // every tone of lanes 0 and 2 idles at phase 0 below one threshold, so a word taken for
    // another tone neither fires nor moves a baseline
    for (int k = 0; k < LANES; k += 2) begin
      random_pixels(k, 0, 500, 500);
      fixed_point_lane(k);
    end
    default_pulse_tones();
    add_safe_pixels(4'h5, pixel_list);
    setup_run(4'h5, pixel_list, 4'h5);
    // lanes 1 and 3 send words but stay disabled
    set_lane_running(1, 1);
    set_lane_running(3, 1);
    enable_with_probes(4'h5, "overflow start");
    first = latest_first_lo();

    // A pulse on each lane is sampled 170 ns after the core slows, so it is written before the
    // buffer fills and waits in it while words are dropped. It fires, and its window is aborted.
    // Its amplitude of 560 leaves every later sample below the threshold, because those samples
    // come out at the wrong tones once words are dropped.
    frame = first + 36;
    go = plan[0].sample_time(longint'(frame) * TONES + 64) - 170.0;
    for (int i = 0; i < 2; i++) begin
      longint w = plan[overflow_lane[i]].word_at(go + 170.0);
      add_pulse(overflow_lane[i], int'(w % TONES), int'(w / TONES), 560);
      note($sformatf("lane %0d held pulse on tone %0d of frame %0d", overflow_lane[i], w % TONES, w / TONES));
      slow_arrivals[i] = 0;
      pair_checked[i] = 0;
    end

    for (int attempt = 0; attempt < SLOW_ATTEMPTS && !(pair_checked[0] && pair_checked[1]); attempt++) begin
      if (attempt > 0) begin
        board.begin_set_epoch();
        for (int i = 0; i < 2; i++)
          void'(board.open_episode(overflow_lane[i], $realtime, "overflow retry"));
        go = $realtime + 8000.0;
      end
      slow_spell(go, attempt);
    end
    for (int i = 0; i < 2; i++)
      if (!pair_checked[i])
        fail($sformatf("lane %0d: no two readings in one stretch in RUN with a full buffer in %0d slow spells",
                       overflow_lane[i], SLOW_ATTEMPTS));

    // The end of the first stretch in RUN is known only to a range, so the baselines that its probes
    // moved are open. The rejoined lanes are disabled, their pixel state is written again, and the
    // pulses after the overflow follow a new enable.
    for (int i = 0; i < 2; i++) begin
      ring_write(overflow_lane[i] + 1, REG_CONTROL, control_word(overflow_lane[i], 0));
      lane_enabled[overflow_lane[i]] = 0;
    end
    ring_period = ring_load_period;
    load_pixels(4'h5);
    ring_period = 50.0;
    board.begin_set_epoch();
    enable_with_probes(4'h5, "overflow rejoined");
    first = latest_first_lo();
    traffic_end = first + 36;
    plan_traffic(4'h5, pulse_tones, first + 12, traffic_end, 36, 10);
    wait_until(tone_time(0, traffic_end + 26, 0));

    ring_period = ring_load_period;
    for (int i = 0; i < 2; i++)
      check_overflow_lane(overflow_lane[i], overflows_after[i], errors_after[i]);
    for (int k = 1; k < LANES; k += 2)
      check_disabled_lane(k);
    check_top_counters(1, 4'h5);
    check_fit_lengths(0);
    ring_period = 50.0;

    // bit 6 of the Gray count has toggled, and no more words were dropped than arrived while slow
    for (int i = 0; i < 2; i++) begin
      int overflows = last_lane_counters[overflow_lane[i]][LANE_OVERFLOWS];
      note($sformatf("lane %0d OVERFLOWS %0d, %0d words arrived while the core was slow", overflow_lane[i],
                     overflows, slow_arrivals[i]));
      if (overflows < 128)
        fail($sformatf("lane %0d OVERFLOWS %0d, below 128", overflow_lane[i], overflows));
      if (overflows > slow_arrivals[i] + RELEASE_SLACK * slow_spells)
        fail($sformatf("lane %0d OVERFLOWS %0d, above the %0d words that arrived while the core was slow",
                       overflow_lane[i], overflows, slow_arrivals[i]));
    end
  endtask

  // ring resets inside a packet, the register map after each write, refusals on a fast ring

  // reset values read back after a ring reset, and the values that the interrupted packets write
  int lane_targets[5] = '{REG_ID, REG_CONTROL, REG_SLOPE, REG_HOLDOFF, REG_PIXEL_ADDR};
  int lane_resets[5] = '{32'h5045_5010, 32'h0000_0400, 0, 0, 0};
  int lane_masks[5] = '{32'hffff_ffff, 32'hffff_ffff, 32'h0000_ffff, 32'h0000_003f, 32'h0000_007f};
  int lane_interrupted[5] = '{0, 32'h0000_0700, 32'h0000_1234, 32'h0000_0021, 32'h0000_0033};
  int top_targets[3] = '{REG_ID, REG_MEM_ADDR, REG_MEM_DATA_LO};
  int top_resets[3] = '{32'h5045_5000, 0, 0};
  int top_interrupted[3] = '{0, 32'h0000_0123, 32'ha5a5_5a5a};

  // The reset falls `edges` ring cycles after the header of a write entered the chip. A byte reaches
  // ring_dout at most 16 cycles after ring_din, so edges 0 to 23 meet every byte of the packet at every
  // node. A read of the same register reaches ring_din on the third rising edge after the release.
  task automatic ring_reset_inside_packet(int node, int edges, int address, int value, output int status,
                                          output int data);
    int busy_id;
    int id;
    busy_id = u_ring.send(1, node, address, value, 0, 1);
    wait (u_ring.sent_time.exists(busy_id));
    repeat (edges + 1)
      @(posedge ring_clk);
    #(5.0);
    ring_rst_n = 0;
    u_ring.flush();
    clear_ring_refused();
    repeat (4)
      @(posedge ring_clk);
    #(5.0);
    ring_rst_n = 1;
    repeat (2)
      @(posedge ring_clk);
    id = u_ring.send(0, node, address, 0);
    u_ring.wait_packet(id, status, data);
  endtask

  task automatic check_resets_inside_packets();
    int status;
    int data;
    for (int edges = 0; edges < 24; edges++) begin
      int i = edges % 5;
      ring_reset_inside_packet(1, edges, lane_targets[i], lane_interrupted[i], status, data);
      if (status != 1 || (data & lane_masks[i]) != lane_resets[i])
        fail($sformatf("node 1 0x%04h read 0x%08h with status 0x%02h after a ring reset %0d cycles into a packet, expected 0x%08h and 0x01",
                       lane_targets[i], data, status & 8'hff, edges, lane_resets[i]));
    end
    for (int edges = 0; edges < 24; edges++) begin
      int i = edges % 3;
      ring_reset_inside_packet(0, edges, top_targets[i], top_interrupted[i], status, data);
      if (status != 1 || data != top_resets[i])
        fail($sformatf("node 0 0x%04h read 0x%08h with status 0x%02h after a ring reset %0d cycles into a packet, expected 0x%08h and 0x01",
                       top_targets[i], data, status & 8'hff, edges, top_resets[i]));
    end
  endtask

  // every readable register of a node, and missing addresses, after each write to one register
  int map_last[int];

  task automatic check_map_after(int node, int readable[$], int unknown[$], int written, int value, int mask,
                                 bit compare, string after);
    int ids[$];
    int status;
    int data;
    foreach (readable[i])
      ids.push_back(u_ring.send(0, node, readable[i], 0));
    foreach (unknown[i])
      ids.push_back(u_ring.send(0, node, unknown[i], 0));
    foreach (readable[i]) begin
      u_ring.wait_packet(ids[i], status, data);
      if (status != 1)
        fail($sformatf("read of node %0d 0x%04h status 0x%02h after %s", node, readable[i], status & 8'hff, after));
      else if (readable[i] == written && (data & mask) != (value & mask))
        fail($sformatf("node %0d 0x%04h read 0x%08h after %s, expected 0x%08h", node, readable[i], data & mask,
                       after, value & mask));
      else if (readable[i] != written && compare && data != map_last[readable[i]])
        fail($sformatf("node %0d 0x%04h changed from 0x%08h to 0x%08h after %s", node, readable[i],
                       map_last[readable[i]], data, after));
      map_last[readable[i]] = data;
    end
    foreach (unknown[i]) begin
      u_ring.wait_packet(ids[readable.size() + i], status, data);
      if (status != 3 || data != 0)
        fail($sformatf("missing address node %0d 0x%04h read 0x%08h with status 0x%02h after %s", node,
                       unknown[i], data, status & 8'hff, after));
    end
  endtask

  task automatic check_lane_map();
    int readable[$] = '{REG_ID, REG_CONTROL, REG_SLOPE, REG_HOLDOFF, REG_PIXEL_ADDR};
    int unknown[$] = '{16'h0007, 16'h0008, 16'h000c, 16'h000f, 16'h001d, 16'h001f, 16'h0020, 16'h0101, 16'h8003};
    int registers[4] = '{REG_CONTROL, REG_SLOPE, REG_HOLDOFF, REG_PIXEL_ADDR};
    int masks[4] = '{32'h0000_0f01, 32'h0000_ffff, 32'h0000_003f, 32'h0000_007f};
    int first_values[4] = '{32'h0000_0a00, 32'h0000_a55a, 32'h0000_002a, 32'h0000_0055};
    int second_values[4] = '{32'h0000_0500, 32'h0000_5aa5, 32'h0000_0015, 32'h0000_002a};
    for (int a = LANE_WORDS; a <= LANE_RING_REFUSED; a++)
      readable.push_back(a);
    map_last.delete();
    check_map_after(1, readable, unknown, -1, 0, 0, 0, "the ring resets");
    for (int i = 0; i < 5; i++)
      if ((map_last[lane_targets[i]] & lane_masks[i]) != lane_resets[i])
        fail($sformatf("node 1 0x%04h reads 0x%08h after the ring resets", lane_targets[i], map_last[lane_targets[i]]));
    // no snapshot since the ring reset, so every counter reads 0; STATE and SLOTS_FREE are status words
    for (int a = LANE_WORDS; a <= LANE_RING_REFUSED; a++)
      if (a != LANE_STATE && a != LANE_SLOTS_FREE && map_last[a] != 0)
        fail($sformatf("node 1 counter 0x%04h reads %0d before a snapshot", a, map_last[a]));

    for (int round = 0; round < 2; round++)
      for (int r = 0; r < 4; r++) begin
        int value = round == 0 ? first_values[r] : second_values[r];
        ring_write(1, registers[r], value);
        check_map_after(1, readable, unknown, registers[r], value, masks[r], 1,
                        $sformatf("a write of 0x%08h to 0x%04h", value, registers[r]));
      end

    ring_write(1, REG_ID, 32'h0000_1234, 1);
    ring_write(1, LANE_WORDS, 32'h0000_0005, 1);
    ring_write(1, 16'h0007, 32'h0000_0001, 1);
    check_map_after(1, readable, unknown, -1, 0, 0, 1, "writes to read-only and missing addresses");
  endtask

  task automatic check_top_map();
    int readable[$] = '{REG_ID, REG_MEM_ADDR, REG_MEM_DATA_LO};
    int unknown[$] = '{16'h0001, 16'h0002, 16'h0003, 16'h0008, 16'h000f, 16'h0020, 16'h0105, 16'h8006};
    int registers[2] = '{REG_MEM_ADDR, REG_MEM_DATA_LO};
    int masks[2] = '{32'h8000_0fff, 32'hffff_ffff};
    int first_values[2] = '{32'h0000_0555, 32'ha5a5_5a5a};
    int second_values[2] = '{32'h8000_002a, 32'h5a5a_a5a5};
    for (int a = TOP_JOBS_ISOLATED; a <= TOP_RING_REFUSED; a++)
      readable.push_back(a);
    map_last.delete();
    check_map_after(0, readable, unknown, -1, 0, 0, 0, "the ring resets");
    for (int i = 0; i < 3; i++)
      if (map_last[top_targets[i]] != top_resets[i])
        fail($sformatf("node 0 0x%04h reads 0x%08h after the ring resets", top_targets[i], map_last[top_targets[i]]));
    // FRAME_INDEX and STATUS are status words
    for (int a = TOP_JOBS_ISOLATED; a <= TOP_RING_REFUSED; a++)
      if (a != TOP_FRAME_INDEX && a != TOP_STATUS && map_last[a] != 0)
        fail($sformatf("node 0 counter 0x%04h reads %0d before a snapshot", a, map_last[a]));

    for (int round = 0; round < 2; round++)
      for (int r = 0; r < 2; r++) begin
        int value = round == 0 ? first_values[r] : second_values[r];
        ring_write(0, registers[r], value);
        check_map_after(0, readable, unknown, registers[r], value, masks[r], 1,
                        $sformatf("a write of 0x%08h to 0x%04h", value, registers[r]));
      end

    ring_write(0, REG_ID, 32'h0000_1234, 1);
    ring_write(0, TOP_EVENTS_SENT, 32'h0000_0005, 1);
    ring_write(0, 16'h0020, 32'h0000_0001, 1);
    check_map_after(0, readable, unknown, -1, 0, 0, 1, "writes to read-only and missing addresses");
  endtask

  // The handshake of a core-domain write takes about 4 ring cycles at 20 MHz, and its synchronizer
  // edges on the core side do not shrink with a faster ring. At 4 ns per byte, 4 ring cycles and 4 core
  // cycles (about 48 ns) outlast the 32 ns between back-to-back packets, so the write behind an
  // accepted one is refused.
  real fast_ring_period = 4.0;

  task automatic read_write_counts(int node, output int writes, output int refused);
    int addresses[$];
    int values[$];
    real period = ring_period;
    addresses.push_back(node == 0 ? TOP_MEM_WRITES : LANE_MEM_WRITES);
    addresses.push_back(node == 0 ? TOP_RING_REFUSED : LANE_RING_REFUSED);
    ring_period = ring_load_period;
    read_bank(node, addresses, values);
    ring_period = period;
    writes = values[0];
    refused = values[1];
  endtask

  task automatic check_pixel_address(int expected, string after);
    int value;
    ring_read(1, REG_PIXEL_ADDR, value);
    if (value[6:0] != expected[6:0])
      fail($sformatf("PIXEL_ADDR 0x%02h after %s, expected 0x%02h", value[6:0], after, expected[6:0]));
  endtask

  task automatic check_fast_refusals();
    int ids[$];
    int status;
    int ignored;
    int refused = 0;
    int applied = 0;
    int writes_before;
    int refused_before;
    int writes_after;
    int refused_after;
    int pixel = 16;

    read_write_counts(1, writes_before, refused_before);
    ring_write(1, REG_PIXEL_ADDR, pixel);
    ring_period = fast_ring_period;
    ring_cycles(400 + random_range(0, 15));

    for (int i = 0; i < 24; i++)
      ids.push_back(u_ring.send(1, 1, REG_PIXEL_DATA, ((100 + i) << 16) | (400 + i)));
    foreach (ids[i]) begin
      u_ring.wait_packet(ids[i], status, ignored);
      if (status < 0 || status[1:0] != 2'b01 || status[7:3] != 0)
        fail($sformatf("back-to-back PIXEL_DATA %0d status 0x%02h", i, status & 8'hff));
      else if (status[2] && i == 0)
        fail("the first PIXEL_DATA after an idle ring was refused");
      if (status >= 0 && status[2])
        refused++;
      else
        applied++;
    end
    note($sformatf("%0d of %0d back-to-back PIXEL_DATA writes refused at %0.1f ns per byte", refused, ids.size(),
                   fast_ring_period));
    if (refused == 0)
      fail($sformatf("no back-to-back PIXEL_DATA write refused at %0.1f ns per byte", fast_ring_period));
    ring_cycles(400);
    check_pixel_address(pixel + applied, "back-to-back PIXEL_DATA writes");
    read_write_counts(1, writes_after, refused_after);
    if (refused_after - refused_before != refused)
      fail($sformatf("RING_REFUSED of node 1 rose by %0d over %0d refused PIXEL_DATA writes", refused_after - refused_before,
                     refused));
    if (writes_after - writes_before != applied)
      fail($sformatf("MEM_WRITES of node 1 rose by %0d over %0d applied PIXEL_DATA writes", writes_after - writes_before,
                     applied));
    expected_ring_refused[1] += refused;
    expected_mem_writes[1] += applied;
  endtask

  // a PIXEL_ADDR write starts no request, so the PIXEL_DATA right behind it is taken; a CONTROL write
  // starts a configuration copy, whose effect on the next write the documents leave open
  task automatic check_writes_behind_ring_side();
    int status;
    int ignored;
    int first;
    int second;
    int refused = 0;
    int applied = 0;
    int writes_before;
    int refused_before;
    int writes_after;
    int refused_after;
    int top_writes_before;
    int top_refused_before;
    int top_writes_after;
    int top_refused_after;
    int value;

    read_write_counts(1, writes_before, refused_before);
    read_write_counts(0, top_writes_before, top_refused_before);
    ring_period = fast_ring_period;

    for (int i = 0; i < 4; i++) begin
      int pixel = 32 + 8 * i;
      ring_cycles(400 + random_range(0, 15));
      first = u_ring.send(1, 1, REG_PIXEL_ADDR, pixel);
      second = u_ring.send(1, 1, REG_PIXEL_DATA, ((200 + i) << 16) | (450 + i));
      u_ring.wait_packet(first, status, ignored);
      if (status != 1)
        fail($sformatf("PIXEL_ADDR write status 0x%02h on the fast ring", status & 8'hff));
      u_ring.wait_packet(second, status, ignored);
      if (status != 1)
        fail($sformatf("PIXEL_DATA right behind a PIXEL_ADDR write after an idle ring: status 0x%02h", status & 8'hff));
      else
        applied++;
      ring_cycles(400);
      check_pixel_address(pixel + (status == 1), "PIXEL_ADDR and PIXEL_DATA back to back");
    end

    for (int i = 0; i < 4; i++) begin
      int pixel = 80 + 8 * i;
      ring_cycles(400);
      ring_write(1, REG_PIXEL_ADDR, pixel);
      ring_cycles(400 + random_range(0, 15));
      first = u_ring.send(1, 1, REG_CONTROL, (i + 1) << 8);
      second = u_ring.send(1, 1, REG_PIXEL_DATA, ((300 + i) << 16) | (500 + i));
      u_ring.wait_packet(first, status, ignored);
      if (status != 1)
        fail($sformatf("CONTROL write status 0x%02h on the fast ring", status & 8'hff));
      u_ring.wait_packet(second, status, ignored);
      if (status < 0 || status[1:0] != 2'b01 || status[7:3] != 0)
        fail($sformatf("PIXEL_DATA right behind a CONTROL write: status 0x%02h", status & 8'hff));
      if (status >= 0 && status[2])
        refused++;
      else
        applied++;
      ring_cycles(400);
      check_pixel_address(pixel + (status == 1), "CONTROL and PIXEL_DATA back to back");
    end
    note($sformatf("%0d of 4 PIXEL_DATA writes right behind a CONTROL write refused at %0.1f ns per byte", refused,
                   fast_ring_period));

    // the top's ring-side registers start no request either
    ring_cycles(400);
    begin
      int ids[3];
      ids[0] = u_ring.send(1, 0, REG_MEM_ADDR, 32'h8000_0030);
      ids[1] = u_ring.send(1, 0, REG_MEM_DATA_LO, 32'h0000_0000);
      ids[2] = u_ring.send(1, 0, REG_MEM_DATA_HI, 32'h0000_0000);
      for (int i = 0; i < 3; i++) begin
        u_ring.wait_packet(ids[i], status, ignored);
        if (status != 1)
          fail($sformatf("top write %0d of MEM_ADDR, MEM_DATA_LO and MEM_DATA_HI back to back: status 0x%02h", i,
                         status & 8'hff));
      end
    end
    ring_cycles(400);
    ring_read(0, REG_MEM_ADDR, value);
    if (value != 32'h8000_0031)
      fail($sformatf("MEM_ADDR 0x%08h after a template write, expected 0x80000031", value));

    read_write_counts(1, writes_after, refused_after);
    read_write_counts(0, top_writes_after, top_refused_after);
    if (refused_after - refused_before != refused)
      fail($sformatf("RING_REFUSED of node 1 rose by %0d over %0d refused PIXEL_DATA writes", refused_after - refused_before,
                     refused));
    if (writes_after - writes_before != applied)
      fail($sformatf("MEM_WRITES of node 1 rose by %0d over %0d applied PIXEL_DATA writes", writes_after - writes_before,
                     applied));
    if (top_writes_after - top_writes_before != 1 || top_refused_after != top_refused_before)
      fail($sformatf("top MEM_WRITES rose by %0d and RING_REFUSED by %0d over one template write",
                     top_writes_after - top_writes_before, top_refused_after - top_refused_before));
    expected_ring_refused[1] += refused;
    expected_mem_writes[1] += applied;
    expected_mem_writes[0]++;
  endtask

  task automatic test_ring_rules();
    watchdog_ns = $realtime + 1.0e6;
    // no lane runs, so the model has no episode to judge the counters by
    board_checks = 0;
    start_lanes();
    power_up();
    hold_lane_clocks(1);

    check_resets_inside_packets();
    ring_period = ring_load_period;
    check_lane_map();
    check_top_map();
    ring_period = 50.0;

    check_fast_refusals();
    check_writes_behind_ring_side();

    ring_period = ring_load_period;
    check_lane_counters(0, 0, 1);
    check_top_counters(0, 0);
    ring_period = 50.0;
    if (board.received.size() != 0)
      fail($sformatf("%0d events arrived with every lane disabled", board.received.size()));
  endtask

  // aborted windows, counters after traffic, a lane clock stopped outside RUN

  int abort_tones[$] = '{0, 6, 7, 120, 121};

  // with every slot free, the five triggers of one frame take slots 0 to 4
  task automatic start_abort_windows(int frame, output int dropped, output int aborted);
    int addresses[$] = '{LANE_SLOTS_FREE, LANE_PULSES_DROPPED};
    int values[$];
    foreach (abort_tones[i])
      add_pulse(0, abort_tones[i], frame, random_range(6000, 12000));
    wait_until(tone_time(0, frame + 2, 60));
    ring_period = ring_load_period;
    read_bank(1, addresses, values);
    read_one(0, TOP_WINDOWS_ABORTED, aborted);
    ring_period = 50.0;
    if (values[0][15:0] != 16'hffe0)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h with five windows capturing, expected 0xffe0", values[0][15:0]));
    dropped = values[1];
  endtask

  // A window on tone 127 takes slot 0 at the first frame, and eight frames later twelve windows take
  // slots 1 to 12. Slot 0 is free again once its window has been fitted, so the disable that follows
  // aborts slots 1 to 12 and leaves the lowest slot out of the aborted set.
  int twelve_tones[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 120, 121, 122, 123};

  task automatic start_twelve_windows(int frame, output int dropped, output int aborted);
    int addresses[$] = '{LANE_SLOTS_FREE, LANE_PULSES_DROPPED};
    int values[$];
    add_pulse(0, 127, frame, random_range(6000, 12000));
    foreach (twelve_tones[i])
      add_pulse(0, twelve_tones[i], frame + 8, random_range(6000, 12000));
    wait_until(tone_time(0, frame + 9, 60));
    ring_period = ring_load_period;
    read_bank(1, addresses, values);
    ring_period = 50.0;
    if (values[0][15:0] != 16'he000)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h with thirteen windows capturing, expected 0xe000", values[0][15:0]));
    wait_until(tone_time(0, frame + 25, 0));
    ring_period = ring_load_period;
    read_bank(1, addresses, values);
    read_one(0, TOP_WINDOWS_ABORTED, aborted);
    ring_period = 50.0;
    if (values[0][15:0] != 16'he001)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h with slots 1 to 12 capturing, expected 0xe001", values[0][15:0]));
    dropped = values[1];
    wait_quiet($realtime);
    if ($realtime > tone_time(0, frame + 29, 0))
      fail("the disable of the twelve windows came after they ended");
  endtask

  task automatic check_twelve_aborts_handled(int dropped, int aborted);
    int addresses[$] = '{LANE_SLOTS_FREE, LANE_PULSES_DROPPED, LANE_STATE};
    int values[$];
    int value;
    ring_period = ring_load_period;
    read_bank(1, addresses, values);
    read_one(0, TOP_WINDOWS_ABORTED, value);
    ring_period = 50.0;
    if (values[0][15:0] != 16'hffff)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h after twelve windows were aborted", values[0][15:0]));
    if (values[1] - dropped != twelve_tones.size())
      fail($sformatf("lane 0 PULSES_DROPPED rose by %0d when %0d windows were aborted", values[1] - dropped,
                     twelve_tones.size()));
    if (values[2][2:0] != STATE_OFF)
      fail($sformatf("lane 0 STATE %0d after a disable", values[2][2:0]));
    if (value - aborted != twelve_tones.size())
      fail($sformatf("WINDOWS_ABORTED rose by %0d when %0d windows were aborted", value - aborted,
                     twelve_tones.size()));
    note($sformatf("twelve windows aborted in slots 1 to 12: PULSES_DROPPED +%0d, WINDOWS_ABORTED +%0d, SLOTS_FREE 0x%04h",
                   values[1] - dropped, value - aborted, values[0][15:0]));
  endtask

  // lane 0 out of RUN and no word processed since; every aborted window handed over and counted
  task automatic check_aborts_handled(int dropped, int aborted, string how);
    int addresses[$] = '{LANE_SLOTS_FREE, LANE_PULSES_DROPPED, LANE_STATE};
    int values[$];
    int value;
    ring_period = ring_load_period;
    read_bank(1, addresses, values);
    read_one(0, TOP_WINDOWS_ABORTED, value);
    ring_period = 50.0;
    if (values[0][15:0] != 16'hffff)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h after five windows were aborted by %s", values[0][15:0], how));
    if (values[1] - dropped != abort_tones.size())
      fail($sformatf("lane 0 PULSES_DROPPED rose by %0d when %0d windows were aborted by %s", values[1] - dropped,
                     abort_tones.size(), how));
    if (values[2][2:0] != STATE_OFF)
      fail($sformatf("lane 0 STATE %0d while %s holds it", values[2][2:0], how));
    if (value - aborted != abort_tones.size())
      fail($sformatf("WINDOWS_ABORTED rose by %0d when %0d windows were aborted by %s", value - aborted,
                     abort_tones.size(), how));
    note($sformatf("windows aborted by %s: PULSES_DROPPED +%0d, WINDOWS_ABORTED +%0d, SLOTS_FREE 0x%04h", how,
                   values[1] - dropped, value - aborted, values[0][15:0]));
  endtask

  // lane 3 is enabled with its clock running and stopped in its sweep, before any mark is buffered
  task automatic stop_clock_before_run(int lane);
    int addresses[$] = '{LANE_STATE, LANE_DROPOUTS};
    int values[$];
    int frame = frame_for(lane, 40, $realtime + 100.0);
    ring_period = ring_load_period;
    wait_until(tone_time(lane, frame, 40));
    ring_write(lane + 1, REG_CONTROL, control_word(lane, 1));
    lane_enabled[lane] = 1;
    if ($realtime > tone_time(lane, frame, 96))
      fail($sformatf("lane %0d enable took until after word 96", lane));
    wait_until(tone_time(lane, frame, 96) + 3.0);
    set_lane_running(lane, 0);
    wait_ns(3000.0);
    read_bank(lane + 1, addresses, values);
    if (values[0][2:0] != STATE_HUNT)
      fail($sformatf("lane %0d STATE %0d with its clock stopped since its sweep, expected HUNT", lane, values[0][2:0]));
    if (values[1] != 0)
      fail($sformatf("lane %0d DROPOUTS %0d with its clock stopped outside RUN", lane, values[1]));
    note($sformatf("lane %0d clock stopped outside RUN: STATE %0d, DROPOUTS %0d", lane, values[0][2:0], values[1]));
    ring_period = 50.0;
    set_lane_running(lane, 1);
    open_with_probes(lane, $realtime, $sformatf("lane %0d after its clock stopped outside RUN", lane), 0.0);
  endtask

  // WORDS and FRAMES from the join and the time of the snapshot, TRIGGERS from the model
  task automatic check_counts_from_run(episode e, int words, int frames, int triggers, real sent, real last,
                                       real taken, int epoch);
    int latest = plan[0].delay > plan[1].delay ? 0 : 1;
    longint join_word = longint'(e.first) * TONES;
    longint popped_low = plan[latest].word_at(sent - POP_LATENCY_MAX);
    longint popped_high = plan[latest].word_at(last);
    bit known;
    int expected;
    if (!e.offset_known) begin
      fail("lane 0 join frame not known, so WORDS and FRAMES are not checked");
      return;
    end
    // the join pop is counted in FRAMES; WORDS is allowed it either way
    if (words < popped_low - join_word || words > popped_high - join_word + 1)
      fail($sformatf("lane 0 WORDS %0d, expected %0d to %0d from its join at frame %0d", words, popped_low - join_word,
                     popped_high - join_word + 1, e.first));
    if (frames < popped_low / TONES - e.first + 1 || frames > popped_high / TONES - e.first + 1)
      fail($sformatf("lane 0 FRAMES %0d, expected %0d to %0d from its join at frame %0d", frames,
                     popped_low / TONES - e.first + 1, popped_high / TONES - e.first + 1, e.first));
    expected = board.lane_expected(0, LANE_TRIGGERS, taken, epoch, known);
    if (expected == 0)
      fail("no trigger of lane 0 before its counter snapshot");
    if (triggers != expected)
      fail($sformatf("lane 0 TRIGGERS %0d, the model counts %0d fires", triggers, expected));
    note($sformatf("lane 0 WORDS %0d (%0d to %0d), FRAMES %0d, TRIGGERS %0d after joining at frame %0d", words,
                   popped_low - join_word, popped_high - join_word + 1, frames, triggers, e.first));
  endtask

  task automatic test_aborts();
    int pixel_list[$];
    int counter_addresses[$] = '{LANE_WORDS, LANE_FRAMES, LANE_TRIGGERS, LANE_SLOTS_FREE};
    int counts[$];
    episode counted;
    real counted_sent;
    real counted_last;
    real counted_taken;
    int counted_epoch;
    int start;
    int traffic_end;
    int last_frame;
    int dropped;
    int aborted;
    real t;

    watchdog_ns = $realtime + 1.0e6;
    if (!step_following)
      random_delays(120.0);
    for (int k = 0; k < LANES; k++)
      default_lane_setup(k, 8, 40, 6000);
    default_pulse_tones();
    add_safe_pixels(4'hb, pixel_list);
    setup_run(4'hb, pixel_list, 4'hb);

    enable_with_probes(4'h3, "aborts start");
    counted = board.open[0];
    start = latest_first_lo();
    traffic_end = start + 120;
    plan_traffic(4'h2, pulse_tones, start + 8, traffic_end, 36, 10);

    // counters of lane 0 after its probes and a few pulses, one of them a pair
    add_pulse(0, 0, start + 8, 9000);
    add_pulse(0, 6, start + 8, 8000, 3, 7000);
    add_pulse(0, 7, start + 9, 12000);
    add_pulse(0, 120, start + 10, 6000);
    add_pulse(0, 127, start + 10, 10000);
    wait_until(tone_time(0, start + 36, 60));
    ring_period = ring_load_period;
    read_bank(1, counter_addresses, counts);
    counted_sent = snapshot_sent_time;
    counted_last = snapshot_return_time + 16.0 * ring_period;
    counted_taken = snapshot_return_time;
    counted_epoch = board.core_epoch;
    ring_period = 50.0;
    if (counts[3][15:0] != 16'hffff)
      fail($sformatf("lane 0 SLOTS_FREE 0x%04h after its windows ended", counts[3][15:0]));

    // five windows aborted by a disable over the ring
    start_abort_windows(start + 38, dropped, aborted);
    wait_quiet($realtime);
    disable_lane(0);
    wait_ns(3000.0);
    check_aborts_handled(dropped, aborted, "a disable");

    // the exit left baselines open on the pulse tones, so the pixel state is written again
    ring_period = ring_load_period;
    load_pixels(4'h1);
    ring_period = 50.0;
    enable_with_probes(4'h1, "lane 0 after aborts by a disable");
    start = board.open[0].first_lo;
    add_pulse(0, 122, start + 6, 9000);
    add_pulse(0, 123, start + 6, 7000);

    // five windows aborted by a lane reset held for a while
    start_abort_windows(start + 30, dropped, aborted);
    wait_quiet($realtime);
    t = $realtime;
    lane_rst_n[0] = 0;
    board.close_episode(0, t, t + 60.0);
    wait_ns(3000.0);
    check_aborts_handled(dropped, aborted, "a lane reset");
    lane_rst_n[0] = 1;
    open_with_probes(0, $realtime, "lane 0 after aborts by a lane reset");
    start = board.open[0].first_lo;
    add_pulse(0, 0, start + 8, 9000);
    add_pulse(0, 121, start + 9, 8000, 5, 6000);
    add_pulse(0, 124, start + 10, 11000);

    // twelve windows aborted at once in slots 1 to 12, while slot 0 is free again
    start_twelve_windows(start + 42, dropped, aborted);
    disable_lane(0);
    wait_ns(3000.0);
    check_twelve_aborts_handled(dropped, aborted);
    ring_period = ring_load_period;
    load_pixels(4'h1);
    ring_period = 50.0;
    enable_with_probes(4'h1, "lane 0 after twelve aborts");

    // lane 3 joins after its clock stood still through its sweep and hunt
    stop_clock_before_run(3);
    start = board.open[3].first_lo;
    add_pulse(3, 0, start + 8, 9000);
    add_pulse(3, 7, start + 9, 10000);
    add_pulse(3, 125, start + 10, 8000, 4, 7000);
    wait_ns(4.0 * FRAME_PERIOD);
    expect_in_set(3, "after its clock stopped outside RUN");

    last_frame = start + 14 > traffic_end ? start + 14 : traffic_end;
    wait_until(tone_time(0, last_frame + 26, 0));
    final_checks(4'hb, 0);
    board.finish($realtime);
    board.evaluate();
    check_counts_from_run(counted, counts[0], counts[1], counts[2], counted_sent, counted_last, counted_taken,
                          counted_epoch);
  endtask

  // writes that meet a core reset

  // A ring write whose status byte is sampled off ring_din at edge_time, with core_rst_n low from
  // edge_time + fall_ns to edge_time + rise_ns. The ring must be idle when it is called.
  task automatic write_across_core_reset(int node, int address, int value, real fall_ns, real rise_ns,
                                         output int status, output real edge_time);
    int id = 0;
    int ignored;
    int lead = 0;
    real times[3];
    bit done[3] = '{0, 0, 0};

    // byte 0 goes out on the falling edge after the call, so byte 7 is sampled eight rising edges on
    @(posedge ring_clk);
    while (real'(8 + lead) * ring_period + fall_ns < 1.0)
      lead++;
    edge_time = $realtime + real'(8 + lead) * ring_period;
    times[0] = edge_time + fall_ns;
    times[1] = edge_time - 8.0 * ring_period;
    times[2] = edge_time + rise_ns;

    // fall, packet and rise in the order of their times
    repeat (3) begin
      int next = -1;
      for (int i = 0; i < 3; i++)
        if (!done[i] && (next < 0 || times[i] < times[next]))
          next = i;
      wait_until(times[next]);
      done[next] = 1;
      case (next)
        0: begin
          core_rst_n = 0;
          board.begin_core_epoch($realtime);
        end
        1: id = u_ring.send(1, node, address, value);
        default: core_reset_end();
      endcase
    end
    u_ring.wait_packet(id, status, ignored);
  endtask

  // RING_REFUSED after a core reset

  // ring edges from the rise of core_rst_n to the edge at which a SNAPSHOT's status byte enters the chip
  localparam int RELEASE_LATEST = 8;
  localparam int RELEASE_EARLIEST = -16;

  // A lane node copies its configuration to the core domain once a core reset ends, and a SNAPSHOT that
  // meets the copy is refused. The rise moves one ring cycle closer to the packet each time, from late
  // to early, so the first refusal is the copy's and not one of the reset itself.
  task automatic refuse_at_release(int node, int start, output int found);
    int status;
    real edge_time;
    for (int after = start; after >= RELEASE_EARLIEST; after--) begin
      real rise = 5.0 - real'(after) * ring_period;
      write_across_core_reset(node, REG_SNAPSHOT, 0, rise - 200.0, rise, status, edge_time);
      if (status < 0 || !status[0] || status[1])
        fail($sformatf("SNAPSHOT of node %0d status %0d across a core reset", node, status));
      if (status >= 0 && status[2]) begin
        expected_ring_refused[node]++;
        found = after;
        return;
      end
      ring_cycles(8);
    end
    found = start;
    fail($sformatf("no SNAPSHOT of node %0d refused with core_rst_n rising %0d to %0d ring cycles ahead of its status byte",
                   node, RELEASE_EARLIEST, start));
  endtask

  task automatic read_ring_refused(int node, string after);
    int value;
    read_one(node, node == 0 ? TOP_RING_REFUSED : LANE_RING_REFUSED, value);
    if (value != expected_ring_refused[node])
      fail($sformatf("node %0d RING_REFUSED %0d after %s, expected %0d", node, value, after,
                     expected_ring_refused[node]));
  endtask

  task automatic test_refused_reset();
    int start = RELEASE_LATEST;
    int found;
    int refused = 0;
    int ids[$];
    real t;

    watchdog_ns = $realtime + 1.0e6;
    // no lane runs, so the model has no episode to judge
    board_checks = 0;
    start_lanes();
    power_up();
    hold_lane_clocks(1);

    // a refusal on every lane node, each node further round the ring than the one before
    for (int node = 1; node < 5; node++) begin
      refuse_at_release(node, start, found);
      note($sformatf("node %0d: SNAPSHOT refused with core_rst_n rising %0d ring cycles ahead of its status byte",
                     node, found));
      start = found;
      ring_cycles(40);
      ring_period = ring_load_period;
      read_ring_refused(node, "a SNAPSHOT refused by the configuration copy");
      ring_period = 50.0;
    end

    // the top node has no configuration to copy, so back-to-back snapshots on a fast ring give its refusals
    ring_period = fast_ring_period;
    ring_cycles(8);
    for (int i = 0; i < 4; i++)
      ids.push_back(u_ring.send(1, 0, REG_SNAPSHOT, i));
    foreach (ids[i]) begin
      int status;
      int ignored;
      u_ring.wait_packet(ids[i], status, ignored);
      if (status < 0 || !status[0] || status[1])
        fail($sformatf("back-to-back SNAPSHOT %0d of node 0 status %0d", i, status));
      else if (status[2])
        refused++;
    end
    expected_ring_refused[0] += refused;
    if (refused == 0)
      fail($sformatf("no back-to-back SNAPSHOT of node 0 refused at %0.1f ns per byte", fast_ring_period));
    ring_period = ring_load_period;
    ring_cycles(16);
    read_ring_refused(0, "back-to-back snapshots");

    // a core reset clears every node's count
    ring_period = 50.0;
    ring_cycles(4);
    t = $realtime;
    core_reset_begin();
    wait_until(t + 200.0);
    core_reset_end();
    ring_cycles(40);
    ring_period = ring_load_period;
    for (int node = 0; node < 5; node++)
      read_ring_refused(node, "a core reset");
    ring_period = 50.0;
    if (board.received.size() != 0)
      fail($sformatf("%0d events arrived with every lane disabled", board.received.size()));
  endtask

  // core-domain writes while the core is in reset

  localparam int PIN_LOW = 0;
  localparam int JUST_RISEN = 1;
  localparam int AFTER_WINDOW = 2;

  // Fall and rise of core_rst_n from the edge at which the status byte enters the chip. The top node
  // passes the byte one ring edge later, behind the input register, and a lane node within 16 ring
  // cycles, so PIN_LOW keeps the pin low from at least 200 ns before until after that. JUST_RISEN
  // puts the top node's edge first or second after the rise, and AFTER_WINDOW fifth.
  task automatic reset_times(int node, int kind, output real fall, output real rise);
    real pass = node == 0 ? ring_period : 0.0;
    case (kind)
      PIN_LOW: begin
        fall = pass - random_real(200.0, 300.0);
        rise = node == 0 ? pass + random_real(20.0, 100.0) : 16.5 * ring_period;
      end
      JUST_RISEN: begin
        rise = random_real(0.3, 0.7) * ring_period;
        fall = rise - random_real(200.0, 250.0);
      end
      default: begin
        rise = pass - 4.5 * ring_period;
        fall = rise - 200.0;
      end
    endcase
  endtask

  // a write reported done must have been applied, and one that met the reset must be refused
  task automatic write_in_core_reset(string name, int node, int address, int value, int kind, output bit applied);
    int status;
    real edge_time;
    real fall;
    real rise;
    ring_period = 50.0;
    reset_times(node, kind, fall, rise);
    write_across_core_reset(node, address, value, fall, rise, status, edge_time);
    applied = status >= 0 && status[0] && !status[2];
    if (status < 0 || !status[0] || status[1] || status[7:3] != 0)
      fail($sformatf("%s to node %0d across a core reset: status %0d", name, node, status));
    else if (kind != AFTER_WINDOW && applied)
      fail($sformatf("%s to node %0d taken (status 0x%02h) with core_rst_n low from %0.0f ns before to %0.0f ns after its status byte entered the chip",
                     name, node, status & 8'hff, -fall, rise));
    note($sformatf("%s to node %0d with core_rst_n low from %0.0f to %0.0f ns around its status byte: status 0x%02h",
                   name, node, fall, rise, status & 8'hff));
    ring_period = ring_load_period;
  endtask

  task automatic test_reset_writes();
    int pixel_list[$];
    int memory_tones[4] = '{1, 2, 3, 4};
    int memory_kinds[4] = '{PIN_LOW, PIN_LOW, JUST_RISEN, AFTER_WINDOW};
    int pixel_tones[2] = '{6, 7};
    int snapshot_nodes[3] = '{0, 3, 4};
    int value;
    int earlier;
    int start;
    bit applied;

    watchdog_ns = $realtime + 1.0e6;
    if (!step_following)
      random_delays(120.0);
    // no noise, so only pulses fire, and tones 6 and 7 fire only once a pixel write lowers their threshold
    default_lane_setup(0, 15, 0, 6000);
    for (int t = 1; t < 8; t++) begin
      paired_coefficients(t, 9000);
      pixel_list.push_back(t);
    end
    foreach (pixel_tones[i])
      board.pixels[0][pixel_tones[i]].threshold = 20000;
    setup_run(4'h1, pixel_list, 4'h0);
    ring_period = ring_load_period;

    // snapshots, each to a node whose bank no snapshot has loaded since power-up
    foreach (snapshot_nodes[i]) begin
      int node = snapshot_nodes[i];
      int address = node == 0 ? TOP_STATUS : LANE_SLOTS_FREE;
      ring_read(node, address, earlier);
      write_in_core_reset("SNAPSHOT", node, REG_SNAPSHOT, 0, node == 0 ? JUST_RISEN : PIN_LOW, applied);
      ring_cycles(16);
      ring_read(node, address, value);
      if (applied && (node == 0 ? (!value[0] || value[7:4] != 0) : value[15:0] != 16'hffff))
        fail($sformatf("node %0d 0x%04h reads 0x%08h after a SNAPSHOT taken across a core reset", node, address, value));
      else if (!applied && earlier == 0 && value != 0)
        fail($sformatf("node %0d 0x%04h reads 0x%08h after a refused SNAPSHOT", node, address, value));
    end

    // coefficient words of the probe tones
    foreach (memory_tones[i]) begin
      int tone = memory_tones[i];
      int macro = random_range(0, 5);
      longint unsigned word = {random_word(), random_word()};
      ring_write(0, REG_MEM_ADDR, (tone << 3) | macro);
      ring_write(0, REG_MEM_DATA_LO, word[31:0]);
      write_in_core_reset("MEM_DATA_HI", 0, REG_MEM_DATA_HI, word[63:32], memory_kinds[i], applied);
      if (applied) begin
        board.memory.apply_coef_word(tone, macro, word);
        board.memory_changed();
        expected_mem_writes[0]++;
      end
      read_one(0, TOP_MEM_WRITES, value);
      if (value != expected_mem_writes[0])
        fail($sformatf("top MEM_WRITES %0d after a MEM_DATA_HI with status %s across a core reset",
                       value, applied ? "done" : "refused"));
    end

    // thresholds of tones 6 and 7 on the disabled lane 0
    foreach (pixel_tones[i]) begin
      int tone = pixel_tones[i];
      int data = (board.pixels[0][tone].baseline << 16) | 400;
      ring_write(1, REG_PIXEL_ADDR, tone);
      write_in_core_reset("PIXEL_DATA", 1, REG_PIXEL_DATA, data, PIN_LOW, applied);
      if (applied) begin
        apply_load(1, LOAD_PIXEL, tone, 0, data);
        expected_mem_writes[1]++;
      end
      check_pixel_address(tone + applied, $sformatf("a PIXEL_DATA with status %s across a core reset",
                                                     applied ? "done" : "refused"));
      read_one(1, LANE_MEM_WRITES, value);
      if (value != expected_mem_writes[1])
        fail($sformatf("lane 0 MEM_WRITES %0d after a PIXEL_DATA with status %s across a core reset",
                       value, applied ? "done" : "refused"));
    end
    board.pixels_dirty[0] = 1;
    // RING_REFUSED is left to the refused_reset run
    ring_refused_known = 0;

    // the probes fit with the coefficients that the statuses give, and tones 6 and 7 fire only if lowered
    ring_period = 50.0;
    enable_with_probes(4'h1, "lane 0 after writes across core resets");
    start = board.open[0].first_hi + 1;
    foreach (pixel_tones[i])
      add_pulse(0, pixel_tones[i], start, 9000);
    wait_until(tone_time(0, start + 26, 0));
    final_checks(4'h1, 0);
  endtask

  // writes swept across the fall of a core reset

  localparam real SWEEP_STEP = 10.0;
  localparam int SWEEP_POINTS = 20;
  localparam int SWEEP_AMPLITUDE = 9000;

  // ring edges from the one that samples a status byte off ring_din to the one at which a node takes it
  function automatic int take_edges(int node);
    return 2 + 2 * node;
  endfunction

  // falls from three ring cycles before the take edge to one after it, from a phase drawn per kind so
  // that no fall meets a ring edge
  function automatic void sweep_offsets(ref real offsets[$]);
    real phase = random_real(0.5, SWEEP_STEP - 0.5);
    offsets.delete();
    for (int i = 0; i < SWEEP_POINTS; i++)
      offsets.push_back(-150.0 + phase + real'(i) * SWEEP_STEP);
  endfunction

  typedef struct {
    string name;
    int node;
    int done;
    int refused;
    real done_from;
    real refused_to;
  } sweep_tally_t;

  sweep_tally_t sweep_tally[$];

  // A write that its node takes offset ns before (negative) or after the fall of core_rst_n, which then
  // stays low for 200 to 250 ns. Below -100 ns the take edge is the third after the fall or later, so
  // the write must be refused, and above it the write must be taken. Within 2 ns of -100 ns the bench
  // cannot place the fall against the ring edge, so either status passes.
  task automatic write_at_fall(int kind, int address, int value, real offset, output bit done);
    int node = sweep_tally[kind].node;
    int status;
    real edge_time;
    real fall;
    ring_period = 50.0;
    fall = real'(take_edges(node)) * ring_period + offset;
    write_across_core_reset(node, address, value, fall, fall + random_real(200.0, 250.0), status, edge_time);
    done = status >= 0 && status[0] && !status[2];
    if (status < 0 || !status[0] || status[1] || status[7:3] != 0)
      fail($sformatf("%s to node %0d with core_rst_n falling %0.1f ns from its take edge: status %0d",
                     sweep_tally[kind].name, node, offset, status));
    else if (offset < -102.0 && done)
      fail($sformatf("%s to node %0d taken on the third ring edge after core_rst_n fell (fall %0.1f ns from its take edge)",
                     sweep_tally[kind].name, node, offset));
    else if (offset > -98.0 && !done)
      fail($sformatf("%s to node %0d refused with core_rst_n falling %0.1f ns from its take edge",
                     sweep_tally[kind].name, node, offset));
    if (done) begin
      sweep_tally[kind].done++;
      if (offset < sweep_tally[kind].done_from)
        sweep_tally[kind].done_from = offset;
    end else begin
      sweep_tally[kind].refused++;
      if (offset > sweep_tally[kind].refused_to)
        sweep_tally[kind].refused_to = offset;
    end
    if (board_verbose)
      note($sformatf("%s to node %0d, core_rst_n falling %0.1f ns from its take edge: status 0x%02h",
                     sweep_tally[kind].name, node, offset, status & 8'hff));
    ring_period = ring_load_period;
  endtask

  // a coefficient word of lane 0's pixel of the tone, and top MEM_WRITES after the reset
  task automatic sweep_memory_write(int kind, int tone, real offset);
    int macro = random_range(0, 5);
    int address = (tone << 3) | macro;
    longint unsigned word = {random_word(), random_word()};
    int nodes[$] = '{0, 0};
    int addresses[$] = '{REG_MEM_ADDR, REG_MEM_DATA_LO};
    int values[$];
    bit done;
    values.push_back(address);
    values.push_back(word[31:0]);
    write_all(nodes, addresses, values);
    write_at_fall(kind, REG_MEM_DATA_HI, word[63:32], offset, done);
    if (done) begin
      board.memory.apply_coef_word(tone, macro, word);
      board.memory_changed();
      expected_mem_writes[0]++;
    end
    addresses = '{TOP_MEM_WRITES, REG_MEM_ADDR};
    read_bank(0, addresses, values, 0);
    if (values[0] != expected_mem_writes[0])
      fail($sformatf("top MEM_WRITES %0d after a MEM_DATA_HI with status %s and core_rst_n falling %0.1f ns from its take edge",
                     values[0], done ? "done" : "refused", offset));
    if (values[1] != (done ? advance_address(LOAD_COEF, address) : address))
      fail($sformatf("MEM_ADDR 0x%08h after a MEM_DATA_HI to 0x%03h with status %s", values[1], address,
                     done ? "done" : "refused"));
  endtask

  // the threshold of lane 1's tone from 20000 to 400, and node 2 MEM_WRITES after the reset
  task automatic sweep_pixel_write(int kind, int tone, real offset);
    int data = (board.pixels[1][tone].baseline << 16) | 400;
    int addresses[$] = '{LANE_MEM_WRITES, REG_PIXEL_ADDR};
    int values[$];
    bit done;
    ring_write(2, REG_PIXEL_ADDR, tone);
    write_at_fall(kind, REG_PIXEL_DATA, data, offset, done);
    if (done) begin
      apply_load(2, LOAD_PIXEL, tone, 0, data);
      expected_mem_writes[2]++;
    end
    // the model judges lane registers of a lane with no episode against 0, so the readings stay out of it
    read_bank(2, addresses, values, 0);
    if (values[0] != expected_mem_writes[2])
      fail($sformatf("node 2 MEM_WRITES %0d after a PIXEL_DATA with status %s and core_rst_n falling %0.1f ns from its take edge",
                     values[0], done ? "done" : "refused", offset));
    if (values[1][6:0] != tone + done)
      fail($sformatf("node 2 PIXEL_ADDR 0x%02h after a PIXEL_DATA to tone %0d with status %s", values[1][6:0], tone,
                     done ? "done" : "refused"));
  endtask

  // The bank is read 16 ring cycles after the packet returned, which is after the rise. A done
  // SNAPSHOT was taken again after the reset, and a refused one leaves the bank that the reset cleared.
  task automatic sweep_snapshot(int kind, real offset);
    int node = sweep_tally[kind].node;
    int address = node == 0 ? TOP_STATUS : LANE_SLOTS_FREE;
    int value;
    bit done;
    write_at_fall(kind, REG_SNAPSHOT, 0, offset, done);
    ring_cycles(16);
    ring_read(node, address, value);
    if (done && (node == 0 ? (!value[0] || value[7:4] != 0) : value[15:0] != 16'hffff))
      fail($sformatf("node %0d 0x%04h reads 0x%08h after a done SNAPSHOT with core_rst_n falling %0.1f ns from its take edge",
                     node, address, value, offset));
    else if (!done && value != 0)
      fail($sformatf("node %0d 0x%04h reads 0x%08h after a refused SNAPSHOT with core_rst_n falling %0.1f ns from its take edge",
                     node, address, value, offset));
  endtask

  function automatic int add_sweep_kind(string name, int node);
    sweep_tally_t tally;
    tally.name = name;
    tally.node = node;
    tally.done = 0;
    tally.refused = 0;
    tally.done_from = 1.0e9;
    tally.refused_to = -1.0e9;
    sweep_tally.push_back(tally);
    return sweep_tally.size() - 1;
  endfunction

  task automatic test_write_sweep();
    int pixel_list[$];
    int memory_tones[$];
    int pixel_tones[$];
    real offsets[$];
    int kind;
    int start[2];
    real end_time = 0.0;
    string text = "";

    watchdog_ns = $realtime + 1.0e6;
    if (!step_following)
      random_delays(120.0);
    sweep_tally.delete();

    // lane 0 takes the coefficient writes and lane 1 the pixel writes, one tone per point
    default_lane_setup(0, 15, 0, 6000);
    default_lane_setup(1, 15, 0, 6000);
    for (int k = 0; k < 2; k++)
      for (int t = 1; t <= 5; t++) begin
        paired_coefficients(k * TONES + t, 9000);
        pixel_list.push_back(k * TONES + t);
      end
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      memory_tones.push_back(8 + i);
      pixel_tones.push_back(8 + i);
      paired_coefficients(8 + i, 9000);
      paired_coefficients(TONES + 8 + i, 9000);
      pixel_list.push_back(8 + i);
      pixel_list.push_back(TONES + 8 + i);
      board.pixels[1][8 + i].threshold = 20000;
    end
    // every lane is disabled and its clock held until the closing enable
    start_lanes();
    power_up();
    hold_lane_clocks(1);
    ring_period = ring_load_period;
    configure_lanes(4'hf);
    load_pixels_fast(4'h3);
    load_coefficients(pixel_list);
    note("setup done");

    kind = add_sweep_kind("MEM_DATA_HI", 0);
    sweep_offsets(offsets);
    foreach (offsets[i])
      sweep_memory_write(kind, memory_tones[i], offsets[i]);

    kind = add_sweep_kind("PIXEL_DATA", 2);
    sweep_offsets(offsets);
    foreach (offsets[i])
      sweep_pixel_write(kind, pixel_tones[i], offsets[i]);

    kind = add_sweep_kind("SNAPSHOT", 0);
    sweep_offsets(offsets);
    foreach (offsets[i])
      sweep_snapshot(kind, offsets[i]);

    kind = add_sweep_kind("SNAPSHOT", 2);
    sweep_offsets(offsets);
    foreach (offsets[i])
      sweep_snapshot(kind, offsets[i]);

    foreach (sweep_tally[i]) begin
      text = {text, $sformatf("%s%s node %0d done %0d refused %0d", i == 0 ? "" : ", ", sweep_tally[i].name,
                              sweep_tally[i].node, sweep_tally[i].done, sweep_tally[i].refused)};
      if (sweep_tally[i].done == 0 || sweep_tally[i].refused == 0)
        fail($sformatf("%s sweep at node %0d gave %0d done and %0d refused writes", sweep_tally[i].name,
                       sweep_tally[i].node, sweep_tally[i].done, sweep_tally[i].refused));
      else
        text = {text, $sformatf(" (refused up to %0.1f ns, done from %0.1f ns)", sweep_tally[i].refused_to,
                                sweep_tally[i].done_from)};
    end
    note({"write sweep: ", text});
    board.pixels_dirty[1] = 1;
    // RING_REFUSED is left to the refused_reset run
    ring_refused_known = 0;

    // each swept coefficient word fits a pulse, and each swept threshold fires only if lowered
    set_lane_running(0, 1);
    set_lane_running(1, 1);
    ring_period = 50.0;
    ring_cycles(20);
    enable_with_probes(4'h3, "lanes 0 and 1 after the write sweep");
    for (int k = 0; k < 2; k++)
      start[k] = board.open[k].first_hi + 1;
    foreach (memory_tones[i])
      add_pulse(0, memory_tones[i], start[0] + 2 * i, SWEEP_AMPLITUDE);
    foreach (pixel_tones[i])
      add_pulse(1, pixel_tones[i], start[1] + 2 * i, SWEEP_AMPLITUDE);
    for (int k = 0; k < 2; k++)
      if (tone_time(k, start[k] + 2 * SWEEP_POINTS + 24, 0) > end_time)
        end_time = tone_time(k, start[k] + 2 * SWEEP_POINTS + 24, 0);
    wait_until(end_time);
    final_checks(4'h3, 0);
  endtask

  // snapshots swept across the rise of a core reset

  localparam int RESTART_POINTS = 25;

  // with every lane and processing disabled since a core reset, a held bank shows these values
  function automatic int bank_probe(int node);
    return node == 0 ? TOP_STATUS : LANE_SLOTS_FREE;
  endfunction

  function automatic int bank_after_reset(int node);
    return node == 0 ? 32'h0000_0101 : 32'h0000_ffff;
  endfunction

  typedef struct {
    int node;
    int done;
    int refused;
    int third_edge;
    int third_done;
  } restart_tally_t;

  restart_tally_t restart_tally[$];

  function automatic int add_restart_node(int node);
    restart_tally_t tally;
    tally.node = node;
    tally.done = 0;
    tally.refused = 0;
    tally.third_edge = 0;
    tally.third_done = 0;
    restart_tally.push_back(tally);
    return restart_tally.size() - 1;
  endfunction

  // The bank is read 16 ring cycles after the packet returned and once more 40 cycles later. A done
  // SNAPSHOT must show the bank both times, and a refused one leaves the bank that the reset cleared.
  task automatic check_restart_bank(int node, bit done, string label);
    int value;
    for (int i = 0; i < 2; i++) begin
      ring_cycles(i == 0 ? 16 : 40);
      ring_read(node, bank_probe(node), value);
      if (done && value != bank_after_reset(node))
        fail($sformatf("node %0d 0x%04h reads 0x%08h after a done SNAPSHOT %s (read %0d)", node, bank_probe(node),
                       value, label, i + 1));
      else if (!done && value != 0)
        fail($sformatf("node %0d 0x%04h reads 0x%08h after a refused SNAPSHOT %s (read %0d)", node, bank_probe(node),
                       value, label, i + 1));
    end
  endtask

  // A SNAPSHOT whose node takes its status byte with core_rst_n rising offset ns from that take edge,
  // after 200 to 300 ns low. Up to the second ring edge after the rise the write must be refused. Node 0
  // has no configuration to copy, so it must take the write from the fourth edge on. On the third edge,
  // the first at which the ring end is back, either status passes, with 2 ns of margin at each end.
  task automatic snapshot_at_rise(int kind, real offset);
    int node = restart_tally[kind].node;
    int status;
    int edge_number = 0;
    real edge_time;
    real rise;
    bit done;
    string label;
    ring_period = 50.0;
    rise = real'(take_edges(node)) * ring_period + offset;
    write_across_core_reset(node, REG_SNAPSHOT, 0, rise - random_real(200.0, 300.0), rise, status, edge_time);
    done = status >= 0 && status[0] && !status[2];
    while (real'(edge_number) * ring_period < -offset)
      edge_number++;
    label = $sformatf("to node %0d with core_rst_n rising %0.1f ns from its take edge", node, offset);
    if (status < 0 || !status[0] || status[1] || status[7:3] != 0)
      fail($sformatf("SNAPSHOT %s: status %0d", label, status));
    else if (offset > -98.0 && done)
      fail($sformatf("SNAPSHOT %s taken before the third ring edge after the rise", label));
    else if (node == 0 && offset < -152.0 && !done)
      fail($sformatf("SNAPSHOT %s refused on the fourth ring edge after the rise", label));
    if (done)
      restart_tally[kind].done++;
    else
      restart_tally[kind].refused++;
    if (offset < -102.0 && offset > -148.0) begin
      restart_tally[kind].third_edge++;
      if (done)
        restart_tally[kind].third_done++;
    end
    if (board_verbose)
      note($sformatf("SNAPSHOT %s, ring edge %0d after the rise: status 0x%02h", label, edge_number, status & 8'hff));
    ring_period = ring_load_period;
    check_restart_bank(node, done, label);
  endtask

  task automatic test_snapshot_restart();
    int nodes[3] = '{0, 1, 2};
    string text = "";

    watchdog_ns = $realtime + 1.0e6;
    // no lane runs, so the model has no episode to judge
    board_checks = 0;
    start_lanes();
    power_up();
    hold_lane_clocks(1);
    restart_tally.delete();

    // rises from four ring cycles before the take edge to one after it, from a phase drawn per node so
    // that no rise meets a ring edge
    foreach (nodes[n]) begin
      int kind = add_restart_node(nodes[n]);
      real phase = random_real(0.5, SWEEP_STEP - 0.5);
      for (int i = 0; i < RESTART_POINTS; i++)
        snapshot_at_rise(kind, -200.0 + phase + real'(i) * SWEEP_STEP);
    end

    foreach (restart_tally[i]) begin
      text = {text, $sformatf("%snode %0d done %0d refused %0d, third edge after the rise %0d (done %0d)",
                              i == 0 ? "" : ", ", restart_tally[i].node, restart_tally[i].done,
                              restart_tally[i].refused, restart_tally[i].third_edge, restart_tally[i].third_done)};
      if (restart_tally[i].done == 0 || restart_tally[i].refused == 0)
        fail($sformatf("SNAPSHOT sweep at node %0d gave %0d done and %0d refused writes", restart_tally[i].node,
                       restart_tally[i].done, restart_tally[i].refused));
      if (restart_tally[i].third_edge == 0)
        fail($sformatf("SNAPSHOT sweep at node %0d put no take on the third ring edge after the rise",
                       restart_tally[i].node));
    end
    note({"snapshot restart: ", text});
    ring_period = 50.0;
    if (board.received.size() != 0)
      fail($sformatf("%0d events arrived with every lane disabled", board.received.size()));
  endtask

  // a snapshot passed across again after a core reset

  // RING_REFUSED is set by a refused write, at a lane node a SNAPSHOT that meets the configuration copy
  // after a core reset and at node 0 back-to-back snapshots on the fast ring. MEM_WRITES is set by a
  // core-domain write, so that a bank taken before the next reset can be told from one taken after it.
  task automatic counts_before_reset(int node);
    int addresses[$];
    int values[$];
    int found;
    ring_period = 50.0;
    if (node == 0) begin
      int ids[$];
      ring_period = fast_ring_period;
      ring_cycles(8);
      for (int i = 0; i < 4; i++)
        ids.push_back(u_ring.send(1, 0, REG_SNAPSHOT, i));
      foreach (ids[i]) begin
        int status;
        int ignored;
        u_ring.wait_packet(ids[i], status, ignored);
      end
      ring_period = ring_load_period;
      ring_cycles(8);
      ring_write(0, REG_MEM_ADDR, 0);
      ring_write(0, REG_MEM_DATA_LO, random_word());
      ring_write(0, REG_MEM_DATA_HI, random_word());
      addresses = '{TOP_MEM_WRITES, TOP_RING_REFUSED};
    end else begin
      refuse_at_release(node, RELEASE_LATEST, found);
      ring_write(node, REG_PIXEL_ADDR, 0);
      ring_write(node, REG_PIXEL_DATA, 20000);
      addresses = '{LANE_MEM_WRITES, LANE_RING_REFUSED};
    end
    ring_period = ring_load_period;
    read_bank(node, addresses, values, 0);
    if (values[0] == 0 || values[1] == 0)
      fail($sformatf("node %0d MEM_WRITES %0d and RING_REFUSED %0d before the reset, expected both above 0", node,
                     values[0], values[1]));
  endtask

  // A SNAPSHOT that its node takes on the last ring edge before core_rst_n falls offset ns later is passed
  // across again after the reset, so its bank must hold the counts after the reset.
  task automatic snapshot_before_fall(int node, real offset);
    int status;
    int probe;
    int writes;
    int refused;
    real edge_time;
    real fall;
    ring_period = 50.0;
    fall = real'(take_edges(node)) * ring_period + offset;
    write_across_core_reset(node, REG_SNAPSHOT, 0, fall, fall + random_real(200.0, 300.0), status, edge_time);
    ring_cycles(40);
    ring_period = ring_load_period;
    ring_read(node, bank_probe(node), probe);
    ring_read(node, node == 0 ? TOP_MEM_WRITES : LANE_MEM_WRITES, writes);
    ring_read(node, node == 0 ? TOP_RING_REFUSED : LANE_RING_REFUSED, refused);
    note($sformatf("SNAPSHOT to node %0d with core_rst_n falling %0.1f ns after its take edge: status 0x%02h, 0x%04h 0x%08h, MEM_WRITES %0d, RING_REFUSED %0d",
                   node, offset, status & 8'hff, bank_probe(node), probe, writes,
                   refused));
    if (status != 8'h01)
      fail($sformatf("SNAPSHOT to node %0d taken on the last ring edge before core_rst_n fell: status %0d", node,
                     status));
    else if (probe != bank_after_reset(node))
      fail($sformatf("node %0d 0x%04h reads 0x%08h after a SNAPSHOT passed across again after a core reset", node,
                     bank_probe(node), probe));
    else if (writes != 0)
      fail($sformatf("node %0d MEM_WRITES %0d after a SNAPSHOT passed across again after a core reset, so its bank was taken before the reset",
                     node, writes));
    if (refused != 0)
      fail($sformatf("node %0d RING_REFUSED %0d after a SNAPSHOT passed across again after a core reset, expected 0",
                     node, refused));
  endtask

  task automatic test_replay_count();
    int nodes[2] = '{1, 0};

    watchdog_ns = $realtime + 1.0e6;
    // no lane runs, so the model has no episode to judge
    board_checks = 0;
    start_lanes();
    power_up();
    hold_lane_clocks(1);
    // a fall early in the ring cycle cuts the request off before the core takes the snapshot, and a late
    // one lets the core take it before its reset
    foreach (nodes[i])
      for (int late = 0; late < 2; late++) begin
        counts_before_reset(nodes[i]);
        snapshot_before_fall(nodes[i], late ? random_real(25.0, 49.0) : random_real(1.0, 25.0));
      end
    ring_period = 50.0;
    if (board.received.size() != 0)
      fail($sformatf("%0d events arrived with every lane disabled", board.received.size()));
  endtask

  // a write refused behind a SNAPSHOT that is still crossing

  // The core end takes the held word three core cycles after the request at the earliest (two
  // synchronizer stages and one more register), 23.7 ns at 7.905 ns. The write right behind a SNAPSHOT
  // reaches the node eight ring cycles after it, and its count reaches the held word one ring edge later,
  // so the ring runs at 2 ns per byte to bring both inside that time. At 4 ns per byte they come after
  // the take.
  localparam real COUNT_RING_PERIOD = 2.0;
  localparam int COUNT_ROUNDS = 4;

  // A SNAPSHOT with a second one right behind it, which its node must refuse as pending. The bank of the
  // first must hold the RING_REFUSED count from before it, without the refusal behind it.
  task automatic snapshot_then_refusal(int node, output bit crossed);
    int first;
    int second;
    int first_status;
    int second_status;
    int ignored;
    int counted;
    int probe;
    int refused;
    real spacing;

    crossed = 0;
    ring_period = COUNT_RING_PERIOD;
    ring_cycles(8 + random_range(0, 15));
    counted = expected_ring_refused[node];
    first = u_ring.send(1, node, REG_SNAPSHOT, 0);
    second = u_ring.send(1, node, REG_SNAPSHOT, 0);
    u_ring.wait_packet(first, first_status, ignored);
    u_ring.wait_packet(second, second_status, ignored);
    if (first_status < 0 || second_status < 0)
      return;
    spacing = u_ring.sent_time[second] - u_ring.sent_time[first];
    if (first_status[2:0] != 3'b001) begin
      fail($sformatf("SNAPSHOT to idle node %0d: status 0x%02h", node, first_status & 8'hff));
      return;
    end
    if (second_status[2]) begin
      expected_ring_refused[node]++;
      // a count could reach the held word one ring edge after the node takes the status byte
      crossed = spacing + ring_period < 3.0 * core_period;
    end

    ring_period = ring_load_period;
    ring_cycles(16);
    ring_read(node, bank_probe(node), probe);
    ring_read(node, node == 0 ? TOP_RING_REFUSED : LANE_RING_REFUSED, refused);
    note($sformatf("SNAPSHOT to node %0d with a SNAPSHOT %0.1f ns behind it: status 0x%02h and 0x%02h, RING_REFUSED %0d before and %0d in the bank",
                   node, spacing, first_status & 8'hff, second_status & 8'hff, counted, refused));
    if (probe != bank_after_reset(node))
      fail($sformatf("node %0d 0x%04h reads 0x%08h after a SNAPSHOT with another right behind it", node,
                     bank_probe(node), probe));
    if (refused != counted)
      fail($sformatf("node %0d RING_REFUSED %0d in the bank of a SNAPSHOT taken with %0d refusals counted",
                     node, refused, counted));
  endtask

  task automatic test_snapshot_count();
    int nodes[2] = '{0, 1};
    int crossing[2] = '{0, 0};
    int values[$];
    string text = "";

    watchdog_ns = $realtime + 1.0e6;
    // no lane runs, so the model has no episode to judge
    board_checks = 0;
    start_lanes();
    power_up();
    hold_lane_clocks(1);

    foreach (nodes[i]) begin
      int addresses[$] = '{nodes[i] == 0 ? TOP_RING_REFUSED : LANE_RING_REFUSED};
      for (int round = 0; round < COUNT_ROUNDS; round++) begin
        bit crossed;
        snapshot_then_refusal(nodes[i], crossed);
        crossing[i] += crossed;
      end
      read_bank(nodes[i], addresses, values, 0);
      if (values[0] != expected_ring_refused[nodes[i]])
        fail($sformatf("node %0d RING_REFUSED %0d, expected %0d", nodes[i], values[0],
                       expected_ring_refused[nodes[i]]));
      text = {text, $sformatf("%snode %0d RING_REFUSED %0d, refusals while the SNAPSHOT crossed %0d of %0d",
                              i == 0 ? "" : ", ", nodes[i], values[0], crossing[i], COUNT_ROUNDS)};
      if (crossing[i] == 0)
        fail($sformatf("no write to node %0d was refused while the SNAPSHOT ahead of it crossed", nodes[i]));
    end
    note({"snapshot count: ", text});
    ring_period = 50.0;
    if (board.received.size() != 0)
      fail($sformatf("%0d events arrived with every lane disabled", board.received.size()));
  endtask

  // Pixel state of several lanes goes out interleaved by lane, so each node sees a request every few
  // packets and the fast ring refuses none of them.
  task automatic load_pixels_fast(bit [3:0] lanes);
    real period = ring_period;
    ring_period = fast_ring_period;
    load_pixels(lanes);
    ring_period = period;
  endtask

  // power-up, configuration and pixel state of all four lanes, with the clocks held
  task automatic setup_quiet_lanes();
    start_lanes();
    power_up();
    hold_lane_clocks(1);
    ring_period = ring_load_period;
    configure_lanes(4'hf);
    load_pixels_fast(4'hf);
    ring_period = 50.0;
  endtask

  // lane state and counters until the lane is back in RUN
  task automatic wait_lane_run(int lane, int tries, output int values[$]);
    int addresses[$] = '{LANE_STATE, LANE_ALIGN_ERRORS, LANE_DROPOUTS};
    for (int i = 0; i < tries; i++) begin
      read_bank(lane + 1, addresses, values);
      if (values[0][2:0] == STATE_RUN)
        return;
      wait_ns(FRAME_PERIOD / 2.0);
    end
  endtask

  // lane clocks that stop right after a frame mark

  // The last rising edge before the stop samples tone 0, and the clock runs again about two frames
  // later with the word that lies gap words ahead of the lane's next mark.
  task automatic stop_after_mark(int lane, int gap);
    int frame = frame_for(lane, 0, $realtime + 20.0);
    longint mark = longint'(frame) * TONES;
    longint restart = mark + 2 * TONES - gap;
    real t = plan[lane].sample_time(mark) + 3.0;
    wait_until(t);
    set_lane_running(lane, 0);
    board.close_episode(lane, t, t, 1);
    dropouts_expected[lane]++;
    // the first edge after the restart samples the word two after the one due at the restart
    wait_until(plan[lane].sample_time(restart - 2) + 5.0);
    set_lane_running(lane, 1);
    void'(board.open_episode(lane, $realtime, $sformatf("lane %0d after a stop on its mark, %0d words ahead of the next",
                                                        lane, gap), 0.0));
  endtask

  localparam int MARK_STOPS = 8;

  task automatic test_mark_stops();
    int pixel_list[$];
    int gaps[MARK_STOPS];
    int values[$];
    int last_frame = 0;

    watchdog_ns = $realtime + 1.0e6;
    if (!step_following)
      random_delays(120.0);
    for (int k = 0; k < LANES; k++) begin
      default_lane_setup(k, 6, 40, 6000);
      fixed_point_lane(k);
      paired_coefficients(k * TONES + 40, 9000);
      pixel_list.push_back(k * TONES + 40);
    end
    setup_quiet_lanes();
    ring_period = ring_load_period;
    load_coefficients(pixel_list);
    ring_period = 50.0;
    hold_lane_clocks(0);
    enable_lanes_begin(4'hf, "mark stops start");
    enable_lanes_end();
    wait_ns(4.0 * FRAME_PERIOD);

    // gaps from 5 to 35 words, one from each eighth of the range, in a random order
    for (int i = 0; i < MARK_STOPS; i++)
      gaps[i] = 5 + (30 * i) / MARK_STOPS + random_range(0, 30 / MARK_STOPS);
    for (int i = MARK_STOPS - 1; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = gaps[i];
      gaps[i] = gaps[j];
      gaps[j] = swap;
    end

    // two stops on every lane, and after its second a pulse that shows the frame index it rejoined on
    for (int i = 0; i < MARK_STOPS; i++) begin
      int lane = i % LANES;
      stop_after_mark(lane, gaps[i]);
      // the lane's first mark after the restart joins it at the set's next frame boundary
      wait_ns(real'(gaps[i]) * LANE_PERIOD + 400.0);
      ring_period = ring_load_period;
      wait_lane_run(lane, 8, values);
      ring_period = 50.0;
      if (values[0][2:0] != STATE_RUN)
        fail($sformatf("lane %0d STATE %0d, not back in RUN after a stop on its mark %0d words ahead of the next",
                       lane, values[0][2:0], gaps[i]));
      if (values[1] != 0 || values[2] != dropouts_expected[lane])
        fail($sformatf("lane %0d ALIGN_ERRORS %0d and DROPOUTS %0d after a stop on its mark %0d words ahead of the next, expected 0 and %0d",
                       lane, values[1], values[2], gaps[i], dropouts_expected[lane]));
      if (i >= MARK_STOPS - LANES) begin
        last_frame = board.open[lane].first_hi + 1;
        add_pulse(lane, 40, last_frame, 9000);
      end
    end
    wait_until(tone_time(3, last_frame + 26, 0));
    final_checks(4'hf, 0);
  endtask

  // three lane clocks that stop together

  localparam int THREE_STOP_ROUNDS = 20;

  // STATUS and lane 0's counters from one train of packets
  task automatic poll_lane_zero(output int status, output int values[3]);
    int addresses[3] = '{LANE_OVERFLOWS, LANE_ALIGN_ERRORS, LANE_STATE};
    int snaps[2];
    int reads[4];
    int result;
    int value;
    snaps[0] = u_ring.send(1, 0, REG_SNAPSHOT, 0, 0);
    snaps[1] = u_ring.send(1, 1, REG_SNAPSHOT, 0, 32);
    reads[0] = u_ring.send(0, 0, TOP_STATUS, 0, 0);
    for (int j = 0; j < 3; j++)
      reads[j + 1] = u_ring.send(0, 1, addresses[j], 0, 0);
    for (int i = 0; i < 2; i++) begin
      u_ring.wait_packet(snaps[i], result, value);
      if (result < 0 || result[2:0] != 3'b001)
        fail($sformatf("snapshot of node %0d for a poll: status %0d", i, result));
    end
    for (int j = 0; j < 4; j++) begin
      u_ring.wait_packet(reads[j], result, value);
      if (result < 0 || result[2:0] != 3'b001)
        fail($sformatf("poll read %0d: status %0d", j, result));
      if (j == 0)
        status = value;
      else
        values[j - 1] = value;
    end
  endtask

  task automatic test_three_stops();
    int status;
    int values[3];
    int overflows = 0;
    int errors = 0;

    watchdog_ns = $realtime + 1.0e6;
    // Lane 0 is the earliest lane, 110 to 120 ns ahead of the others. The clocks are held while the
    // delays change, so each source starts again on its new grid.
    start_lanes();
    hold_lane_clocks(1);
    wait_ns(20.0);
    plan[0].delay = random_real(0.0, 5.0);
    for (int k = 1; k < LANES; k++)
      plan[k].delay = plan[0].delay + random_real(110.0, 120.0);
    for (int k = 0; k < LANES; k++) begin
      default_lane_setup(k, 6, 40, 6000);
      fixed_point_lane(k);
    end
    setup_quiet_lanes();
    hold_lane_clocks(0);
    enable_lanes_begin(4'hf, "three stops start");
    enable_lanes_end();
    wait_ns(4.0 * FRAME_PERIOD);

    ring_period = ring_load_period;
    for (int round = 0; round < THREE_STOP_ROUNDS; round++) begin
      // lane 1 stops on one of the first 32 words of a frame
      int tone = random_range(0, 31);
      longint w = longint'(frame_for(1, tone, $realtime + 50.0)) * TONES + tone;
      real stop[LANES];
      stop[1] = plan[1].sample_time(w) + 3.0;
      stop[2] = stop[1] + random_real(0.0, 12.0) * core_period;
      stop[3] = stop[2] + random_real(0.0, 12.0) * core_period;
      for (int k = 1; k < LANES; k++) begin
        wait_until(stop[k]);
        set_lane_running(k, 0);
        board.close_episode(k, stop[k], stop[k] + LANE_PERIOD, 1);
        dropouts_expected[k]++;
      end
      for (int k = 1; k < LANES; k++) begin
        wait_until(stop[k] + 3000.0);
        set_lane_running(k, 1);
        void'(board.open_episode(k, $realtime, $sformatf("lane %0d after three stopped clocks, round %0d", k, round),
                                 0.0));
      end

      // lanes 1 to 3 rejoin on their first marks after the restart, and lane 0 took every word meanwhile
      for (int k = 1; k < LANES; k++)
        wait_until(tone_time(k, frame_for(k, 0, stop[k] + 3000.0), 0) + 400.0);
      for (int tries = 0; tries < 8; tries++) begin
        poll_lane_zero(status, values);
        if (status[7:4] == 4'hf)
          break;
        wait_ns(FRAME_PERIOD / 2.0);
      end
      if (status[7:4] != 4'hf)
        fail($sformatf("lanes 0x%1h in the set after round %0d of three stopped clocks", status[7:4], round));
      if (values[0] != overflows || values[1] != errors)
        fail($sformatf("lane 0 OVERFLOWS %0d and ALIGN_ERRORS %0d after round %0d of three stopped clocks, %0d and %0d before",
                       values[0], values[1], round, overflows, errors));
      if (values[2][2:0] != STATE_RUN)
        fail($sformatf("lane 0 STATE %0d after round %0d of three stopped clocks", values[2][2:0], round));
      overflows = values[0];
      errors = values[1];
    end
    for (int k = 0; k < LANES; k++)
      check_lane_counters(k, 1, 1);
    check_top_counters(1, 4'hf);
    ring_period = 50.0;
  endtask

  // Steps that follow another run (+ring_rules and the others above) start from a second power-up with
  // a new model, since the run before has already been judged. The lane sources keep running, so their
  // delays stay.
  task automatic new_step(string label);
    note($sformatf("%s after a second power-up", label));
    step_following = 1;
    board = new();
    board.verbose = board_verbose;
    board_checks = 1;
    mem_writes_known = 1;
    ring_clock_on = 1;
    ring_period = 50.0;
    zero_expected_counters();
    for (int k = 0; k < LANES; k++) begin
      frames_check[k] = 1;
      lane_enabled[k] = 0;
      plan[k].replaced.delete();
      for (int t = 0; t < TONES; t++)
        plan[k].pulses[t].delete();
    end
  endtask

  task automatic judge_step();
    if (board_checks) begin
      if (!board.evaluated) begin
        board.finish($realtime);
        board.evaluate();
      end
      board.check_readings();
      note_events();
    end
  endtask

  task automatic run_steps_after();
    if (ring_rules_after) begin
      new_step("ring rules");
      test_ring_rules();
      judge_step();
    end
    if (aborts_after) begin
      new_step("aborts");
      test_aborts();
      judge_step();
    end
    if (overflow_after) begin
      new_step("overflow");
      test_overflow();
      judge_step();
    end
    if (refused_reset_after) begin
      new_step("refused reset");
      test_refused_reset();
      judge_step();
    end
    if (reset_writes_after) begin
      new_step("reset writes");
      test_reset_writes();
      judge_step();
    end
    if (write_sweep_after) begin
      new_step("write sweep");
      test_write_sweep();
      judge_step();
    end
    if (snapshot_restart_after) begin
      new_step("snapshot restart");
      test_snapshot_restart();
      judge_step();
    end
    if (replay_count_after) begin
      new_step("replay count");
      test_replay_count();
      judge_step();
    end
    if (snapshot_count_after) begin
      new_step("snapshot count");
      test_snapshot_count();
      judge_step();
    end
    if (mark_stops_after) begin
      new_step("mark stops");
      test_mark_stops();
      judge_step();
    end
    if (three_stops_after) begin
      new_step("three stops");
      test_three_stops();
      judge_step();
    end
  endtask

  // run selection

  initial begin
    string text;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($test$plusargs("verbose"))
      board_verbose = 1;
    if ($test$plusargs("model_case"))
      case_after = 1;
    if ($test$plusargs("queue_drops"))
      drops_after = 1;
    if ($test$plusargs("ring_rules"))
      ring_rules_after = 1;
    if ($test$plusargs("aborts"))
      aborts_after = 1;
    if ($test$plusargs("overflow"))
      overflow_after = 1;
    if ($test$plusargs("refused_reset"))
      refused_reset_after = 1;
    if ($test$plusargs("reset_writes"))
      reset_writes_after = 1;
    if ($test$plusargs("write_sweep"))
      write_sweep_after = 1;
    if ($test$plusargs("snapshot_restart"))
      snapshot_restart_after = 1;
    if ($test$plusargs("replay_count"))
      replay_count_after = 1;
    if ($test$plusargs("snapshot_count"))
      snapshot_count_after = 1;
    if ($test$plusargs("mark_stops"))
      mark_stops_after = 1;
    if ($test$plusargs("three_stops"))
      three_stops_after = 1;
    if ($value$plusargs("dump=%s", text))
      void'($sscanf(text, "%d,%d", trace_lane, trace_tone));
    seed_random(seed);
    build_shapes();
    board = new();
    board.verbose = board_verbose;
    for (int k = 0; k < LANES; k++) begin
      plan[k] = new(k);
      plan[k].seed = mix(seed * 4 + k);
      lane_enabled[k] = 0;
      run_config[k].shift = 4;
      run_config[k].slope_threshold = 0;
      run_config[k].holdoff = 0;
    end
    note($sformatf("test %s seed %0d core period %.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload", "resets", "randstart", "laneclock", "backpressure", "collision", "stress",
      "midcapture", "rejoin", "deskew", "reset_sweep", "ring", "model_case": selected = 1;
      "overflow": selected = 1;
      "ring_rules": selected = 1;
      "aborts": selected = 1;
      "refused_reset", "reset_writes", "mark_stops", "three_stops": selected = 1;
      "write_sweep", "snapshot_restart", "replay_count", "snapshot_count": selected = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // one process per run keeps each run's code apart

  initial begin wait (selected); if (test_name == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (selected); if (test_name == "resets") begin test_resets(); finish_run(); end end
  initial begin wait (selected); if (test_name == "randstart") begin test_randstart(); finish_run(); end end
  initial begin wait (selected); if (test_name == "laneclock") begin test_laneclock(); finish_run(); end end
  initial begin wait (selected); if (test_name == "backpressure") begin test_backpressure(); finish_run(); end end
  initial begin wait (selected); if (test_name == "collision") begin test_collision(); finish_run(); end end
  initial begin wait (selected); if (test_name == "stress") begin test_stress(); finish_run(); end end
  initial begin wait (selected); if (test_name == "midcapture") begin test_midcapture(); finish_run(); end end
  initial begin wait (selected); if (test_name == "rejoin") begin test_rejoin(); finish_run(); end end
  initial begin wait (selected); if (test_name == "deskew") begin test_deskew(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reset_sweep") begin test_reset_sweep(); finish_run(); end end
  initial begin wait (selected); if (test_name == "ring") begin test_ring(); finish_run(); end end
  initial begin wait (selected); if (test_name == "model_case") begin test_model_case(); finish_run(); end end
  initial begin wait (selected); if (test_name == "overflow") begin test_overflow(); finish_run(); end end
  initial begin wait (selected); if (test_name == "ring_rules") begin test_ring_rules(); finish_run(); end end
  initial begin wait (selected); if (test_name == "aborts") begin test_aborts(); finish_run(); end end
  initial begin wait (selected); if (test_name == "refused_reset") begin test_refused_reset(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reset_writes") begin test_reset_writes(); finish_run(); end end
  initial begin wait (selected); if (test_name == "write_sweep") begin test_write_sweep(); finish_run(); end end
  initial begin wait (selected); if (test_name == "snapshot_restart") begin test_snapshot_restart(); finish_run(); end end
  initial begin wait (selected); if (test_name == "replay_count") begin test_replay_count(); finish_run(); end end
  initial begin wait (selected); if (test_name == "snapshot_count") begin test_snapshot_count(); finish_run(); end end
  initial begin wait (selected); if (test_name == "mark_stops") begin test_mark_stops(); finish_run(); end end
  initial begin wait (selected); if (test_name == "three_stops") begin test_three_stops(); finish_run(); end end

endmodule
