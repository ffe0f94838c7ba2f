`timescale 1ns/1ps

module tb_reset_edges;

    localparam int LANES = 4;
    localparam logic [2:0] RUN = 3'd4;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [3:0]  lane_clk = 4'b0;
    logic        core_rst_n;
    logic [3:0]  lane_rst_n;
    logic        ring_rst_n;
    logic [7:0]  ring_din = 8'h00;
    logic [7:0]  ring_dout;
    logic [63:0] evt_data;
    logic        evt_valid;
    logic [21:0] scan_out;
    logic [15:0] lane_data [LANES];
    logic        lane_frame [LANES];

    always #4.3475 core_clk = ~core_clk;
    always #25 ring_clk = ~ring_clk;
    always #5 lane_clk[0] = ~lane_clk[0];
    initial begin #1.3 forever #5 lane_clk[1] = ~lane_clk[1]; end
    initial begin #2.9 forever #5 lane_clk[2] = ~lane_clk[2]; end
    initial begin #4.1 forever #5 lane_clk[3] = ~lane_clk[3]; end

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
        .evt_ready   (1'b1),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_din    (ring_din),
        .ring_dout   (ring_dout),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (22'h000000),
        .scan_out    (scan_out)
    );

    // channelizers: 128 tones a frame, the mark on tone 0
    for (genvar k = 0; k < LANES; k++) begin : g_source
        logic [6:0] tone = 7'd0;

        always @(negedge lane_clk[k]) begin
            lane_data[k]  <= {k[1:0], 7'd0, tone} ^ 16'h5a00;
            lane_frame[k] <= tone == 7'd0;
            tone          <= tone + 7'd1;
        end
    end

    // edge times, taken in the active region ahead of the registers' updates
    realtime last_core_edge = -1.0;
    realtime last_ring_edge = -1.0;
    int      failures = 0;

    always @(posedge core_clk) last_core_edge = $realtime;
    always @(posedge ring_clk) last_ring_edge = $realtime;

    int failures_of [string];

    // the first three failures of each kind are printed, and every kind is counted at the end
    task automatic flag(input string kind, input string what = "");
        failures++;
        if (!failures_of.exists(kind))
            failures_of[kind] = 0;
        failures_of[kind]++;
        if (failures_of[kind] <= 3)
            $display("[%0t] CHECK FAILED: %s%s", $time, kind, what);
    endtask

    // ring ends of the five handshakes: the busy flag changes only on a ring edge
    logic [4:0] busy;
    logic [4:0] toggle_pending;

    assign busy[0] = dut.u_regs.u_bridge.request_busy;
    assign busy[1] = dut.u_lane0.u_registers.u_bridge.request_busy;
    assign busy[2] = dut.u_lane1.u_registers.u_bridge.request_busy;
    assign busy[3] = dut.u_lane2.u_registers.u_bridge.request_busy;
    assign busy[4] = dut.u_lane3.u_registers.u_bridge.request_busy;
    assign toggle_pending[0] = dut.u_regs.u_bridge.request_toggle_q != dut.u_regs.u_bridge.acknowledge_sync;
    assign toggle_pending[1] = dut.u_lane0.u_registers.u_bridge.request_toggle_q != dut.u_lane0.u_registers.u_bridge.acknowledge_sync;
    assign toggle_pending[2] = dut.u_lane1.u_registers.u_bridge.request_toggle_q != dut.u_lane1.u_registers.u_bridge.acknowledge_sync;
    assign toggle_pending[3] = dut.u_lane2.u_registers.u_bridge.request_toggle_q != dut.u_lane2.u_registers.u_bridge.acknowledge_sync;
    assign toggle_pending[4] = dut.u_lane3.u_registers.u_bridge.request_toggle_q != dut.u_lane3.u_registers.u_bridge.acknowledge_sync;

    always @(busy) begin
        if (ring_rst_n === 1'b1 && $realtime != last_ring_edge)
            flag("ring handshake busy flag changed between ring edges", $sformatf(" (flags %b)", busy));
    end

    // snapshot banks: no change while the ring side may read them
    logic [4:0] bank_readable;

    assign bank_readable[0] = dut.u_regs.u_snapshot.bank_valid;
    assign bank_readable[1] = dut.u_lane0.u_registers.u_snapshot.bank_valid;
    assign bank_readable[2] = dut.u_lane1.u_registers.u_snapshot.bank_valid;
    assign bank_readable[3] = dut.u_lane2.u_registers.u_snapshot.bank_valid;
    assign bank_readable[4] = dut.u_lane3.u_registers.u_snapshot.bank_valid;

    always @(dut.u_regs.u_snapshot.bank) if (bank_readable[0] === 1'b1) flag("top snapshot bank changed while readable");
    always @(dut.u_lane0.u_registers.u_snapshot.bank) if (bank_readable[1] === 1'b1) flag("lane 0 snapshot bank changed while readable");
    always @(dut.u_lane1.u_registers.u_snapshot.bank) if (bank_readable[2] === 1'b1) flag("lane 1 snapshot bank changed while readable");
    always @(dut.u_lane2.u_registers.u_snapshot.bank) if (bank_readable[3] === 1'b1) flag("lane 2 snapshot bank changed while readable");
    always @(dut.u_lane3.u_registers.u_snapshot.bank) if (bank_readable[4] === 1'b1) flag("lane 3 snapshot bank changed while readable");

    // elastic buffers and pixel-state macros: the core side's inputs change only on a core edge
    logic [16:0] head [LANES];
    logic [3:0]  buffered;
    logic [3:0]  in_run;
    logic [3:0]  read_enable;

    assign head[0] = dut.u_lane0.u_buffer.head;
    assign head[1] = dut.u_lane1.u_buffer.head;
    assign head[2] = dut.u_lane2.u_buffer.head;
    assign head[3] = dut.u_lane3.u_buffer.head;
    assign buffered = {!dut.u_lane3.u_buffer.empty, !dut.u_lane2.u_buffer.empty,
                       !dut.u_lane1.u_buffer.empty, !dut.u_lane0.u_buffer.empty};
    assign in_run = {dut.u_lane3.u_deskew.state == RUN, dut.u_lane2.u_deskew.state == RUN,
                     dut.u_lane1.u_deskew.state == RUN, dut.u_lane0.u_deskew.state == RUN};
    assign read_enable = {dut.u_lane3.u_trigger.u_pixel_baseline.read_enable,
                          dut.u_lane2.u_trigger.u_pixel_baseline.read_enable,
                          dut.u_lane1.u_trigger.u_pixel_baseline.read_enable,
                          dut.u_lane0.u_trigger.u_pixel_baseline.read_enable};

    for (genvar k = 0; k < LANES; k++) begin : g_watch
        always @(head[k]) begin
            if (buffered[k] === 1'b1 && $realtime != last_core_edge)
                flag($sformatf("lane %0d buffer head changed between core edges with words buffered", k));
        end

        always @(read_enable[k]) begin
            if ($realtime != last_core_edge)
                flag($sformatf("lane %0d pixel-state read enable changed between core edges", k));
        end
    end

    // ring packets
    task automatic ring_write(input int node, input logic [15:0] address, input logic [31:0] data);
        logic [7:0] packet [8];
        packet = '{{2'b11, node[2:0], 3'd0}, address[15:8], address[7:0],
                   data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
        for (int i = 0; i < 8; i++) begin
            @(negedge ring_clk);
            ring_din = packet[i];
        end
        @(negedge ring_clk);
        ring_din = 8'h00;
    endtask

    task automatic wait_all_run(input string after);
        fork
            begin
                wait (in_run == 4'hf);
            end
            begin
                #40us;
                flag("lanes not all in RUN 40 us after a reset", $sformatf(" (%b after %s)", in_run, after));
            end
        join_any
        disable fork;
        #2us;
    endtask

    // how often each hazard was met, so that a quiet run cannot pass
    int resets_with_words = 0;
    int resets_with_request = 0;

    task automatic note_hazards();
        if (buffered != 4'h0)
            resets_with_words++;
        if (toggle_pending != 5'h0)
            resets_with_request++;
    endtask

    initial begin
        core_rst_n = 1'b0;
        lane_rst_n = 4'h0;
        ring_rst_n = 1'b0;
        #400;
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        lane_rst_n = 4'hf;
        #500;

        // every lane enabled, shift 4
        for (int node = 1; node <= LANES; node++)
            ring_write(node, 16'h0001, 32'h0000_0401);
        wait_all_run("the enables");

        // lane resets between core edges, each lane with words buffered
        for (int round = 0; round < 2; round++) begin
            for (int k = 0; k < LANES; k++) begin
                @(posedge core_clk);
                #(1.3 + 2.1 * k + 0.7 * round);
                note_hazards();
                lane_rst_n[k] = 1'b0;
                #60;
                lane_rst_n[k] = 1'b1;
                wait_all_run($sformatf("lane %0d reset", k));
            end
        end

        // core resets between ring edges, while the configuration copy of a lane node crosses
        for (int delay = 0; delay < 8; delay++) begin
            fork
                ring_write(1 + delay % LANES, 16'h0001, 32'h0000_0401);
            join_none
            wait (toggle_pending[1 + delay % LANES] === 1'b1);
            #(3.0 + 5.0 * delay);
            note_hazards();
            core_rst_n = 1'b0;
            #250;
            core_rst_n = 1'b1;
            wait fork;
            wait_all_run($sformatf("core reset %0d", delay));
        end

        // snapshots, then a core reset while the banks are readable
        for (int node = 0; node <= LANES; node++)
            ring_write(node, 16'h0004, 32'h0000_0000);
        repeat (40) @(posedge ring_clk);
        if (bank_readable != 5'h1f)
            flag("snapshot banks not readable", $sformatf(" (%b)", bank_readable));
        #17.0;
        core_rst_n = 1'b0;
        #250;
        core_rst_n = 1'b1;
        wait_all_run("the core reset after the snapshots");

        $display("resets with words buffered: %0d, resets with a request in flight: %0d",
                 resets_with_words, resets_with_request);
        if (resets_with_words < 8)
            flag("fewer than 8 resets met buffered words");
        if (resets_with_request < 1)
            flag("no core reset met a request in flight");
        foreach (failures_of[kind])
            $display("failed %0d times: %s", failures_of[kind], kind);
        if (failures == 0)
            $display("RESET EDGES PASS");
        else
            $display("RESET EDGES FAIL (%0d checks failed)", failures);
        $finish;
    end

endmodule
