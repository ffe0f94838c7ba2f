`timescale 1ns/1ps

module tb_scan_shift;

`ifdef SCAN_TOP
    localparam int CHAINS = 22;
`else
    localparam int CHAINS = 4;
`endif

    // every clock pin from one 25 MHz tester clock
    logic              tester_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #20 tester_clk = ~tester_clk;

`ifdef SCAN_TOP
    dipper_pep dut (
        .core_clk    (tester_clk),
        .core_rst_n  (1'b1),
        .lane0_clk   (tester_clk),
        .lane0_rst_n (1'b1),
        .lane0_data  (16'h0000),
        .lane0_frame (1'b0),
        .lane1_clk   (tester_clk),
        .lane1_rst_n (1'b1),
        .lane1_data  (16'h0000),
        .lane1_frame (1'b0),
        .lane2_clk   (tester_clk),
        .lane2_rst_n (1'b1),
        .lane2_data  (16'h0000),
        .lane2_frame (1'b0),
        .lane3_clk   (tester_clk),
        .lane3_rst_n (1'b1),
        .lane3_data  (16'h0000),
        .lane3_frame (1'b0),
        .evt_data    (),
        .evt_valid   (),
        .evt_ready   (1'b1),
        .ring_clk    (tester_clk),
        .ring_rst_n  (1'b1),
        .ring_din    (8'h00),
        .ring_dout   (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    pep_lane dut (
        .core_clk         (tester_clk),
        .core_rst_n       (1'b1),
        .lane_clk         (tester_clk),
        .lane_rst_n       (1'b1),
        .lane_data        (16'h0000),
        .lane_frame       (1'b0),
        .ring_clk         (tester_clk),
        .ring_rst_n       (1'b1),
        .ring_din         (8'h00),
        .ring_dout        (),
        .dsk_lane_up      (),
        .dsk_joining      (),
        .dsk_at_frame     (),
        .dsk_avail        (),
        .dsk_pop          (1'b0),
        .dsk_tone         (7'h00),
        .dsk_frame_index  (20'h00000),
        .win_valid        (),
        .win_slot         (),
        .win_tone         (),
        .win_frame        (),
        .win_retrig       (),
        .win_offset       (),
        .win_partner_valid(),
        .win_partner      (),
        .win_aborted      (),
        .win_take         (1'b0),
        .slot_rd_en       (1'b0),
        .slot_rd_addr     (8'h00),
        .slot_rd_data     (),
        .slot_free        (1'b0),
        .slot_free_id     (4'h0),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`endif

    // one line a cycle: the bits for the coming rising edge, then scan_out as it stood
    // before that edge, chain 0 rightmost in both
    int unsigned       cycles;
    string             dump_name;
    int                dump;
    logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
    logic [CHAINS-1:0] shifted_out;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)) begin
            $fatal(1, "scan shift: +cycles=N and +dump=FILE are needed");
        end
        dump = $fopen(dump_name, "w");
        if (dump == 0) $fatal(1, "scan shift: cannot write %s", dump_name);
        $fdisplay(dump, "chains %0d cycles %0d", CHAINS, cycles);

        // xorshift stimulus, a new bit for every chain each cycle
        repeat (cycles) begin
            shifted_out = scan_out;
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            scan_in = state[CHAINS-1:0];
            $fdisplay(dump, "%b %b", scan_in, shifted_out);
            @(negedge tester_clk);
        end
        $fdisplay(dump, "end");
        $fclose(dump);
        $finish;
    end

endmodule
