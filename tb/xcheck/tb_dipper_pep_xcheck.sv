`timescale 1ns/1ps

module tb_dipper_pep_xcheck;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [3:0]  lane_clk = 4'b0;
    logic        core_rst_n;
    logic [3:0]  lane_rst_n;
    logic        ring_rst_n;
    logic [63:0] evt_data;
    logic        evt_valid;
    logic [7:0]  ring_dout;
    logic [21:0] scan_out;

    always #4.3475 core_clk = ~core_clk;
    always #25 ring_clk = ~ring_clk;
    always #5 lane_clk[0] = ~lane_clk[0];
    always #5.1 lane_clk[1] = ~lane_clk[1];
    always #4.9 lane_clk[2] = ~lane_clk[2];
    always #5.05 lane_clk[3] = ~lane_clk[3];

    dipper_pep dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .lane0_clk   (lane_clk[0]),
        .lane0_rst_n (lane_rst_n[0]),
        .lane0_data  (16'h0000),
        .lane0_frame (1'b0),
        .lane1_clk   (lane_clk[1]),
        .lane1_rst_n (lane_rst_n[1]),
        .lane1_data  (16'h0000),
        .lane1_frame (1'b0),
        .lane2_clk   (lane_clk[2]),
        .lane2_rst_n (lane_rst_n[2]),
        .lane2_data  (16'h0000),
        .lane2_frame (1'b0),
        .lane3_clk   (lane_clk[3]),
        .lane3_rst_n (lane_rst_n[3]),
        .lane3_data  (16'h0000),
        .lane3_frame (1'b0),
        .evt_data    (evt_data),
        .evt_valid   (evt_valid),
        .evt_ready   (1'b1),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_din    (8'h00),
        .ring_dout   (ring_dout),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (22'h000000),
        .scan_out    (scan_out)
    );

    // every reset low from the start for four ring cycles, then released
    initial begin
        core_rst_n = 1'b1;
        lane_rst_n = 4'hf;
        ring_rst_n = 1'b1;
        #1;
        core_rst_n = 1'b0;
        lane_rst_n = 4'h0;
        ring_rst_n = 1'b0;
        #250;
        core_rst_n = 1'b1;
        lane_rst_n = 4'hf;
        ring_rst_n = 1'b1;
    end

    // the control outputs must be known once each domain has left its reset
    int unknown = 0;

    always @(posedge core_clk) begin
        if ($time > 300 && $isunknown(evt_valid)) begin
            unknown++;
            $error("evt_valid unknown at %0t", $time);
        end
    end

    always @(posedge ring_clk) begin
        if ($time > 450 && $isunknown(ring_dout)) begin
            unknown++;
            $error("ring_dout unknown at %0t", $time);
        end
    end

    initial begin
        #3000;
        if (unknown == 0 && !$isunknown(evt_valid) && !$isunknown(ring_dout)) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: %0d unknown samples", unknown);
        end
        $finish;
    end

endmodule
