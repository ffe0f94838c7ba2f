module pep_lane_ring_position (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [1:0] hops,
    output logic [1:0] lane_number
);

    logic       start_q;
    logic [1:0] hops_q;
    logic [2:0] position_q;
    logic [1:0] lane_number_q;

    // this follows the node's framing, and the hop count of each header is the node's number (lane 0 is node 1)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q       <= 1'b0;
            hops_q        <= 2'd0;
            position_q    <= 3'd0;
            lane_number_q <= 2'd0;
        end else begin
            start_q <= start;
            hops_q  <= hops;
            if (position_q == 3'd0 && start_q) begin
                position_q    <= 3'd1;
                lane_number_q <= hops_q - 2'd1;
            end else if (position_q != 3'd0) begin
                position_q <= position_q + 3'd1;
            end
        end
    end

    assign lane_number = lane_number_q;

endmodule
