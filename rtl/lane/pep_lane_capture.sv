module pep_lane_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] lane_data,
    input  logic        lane_frame,
    output logic        word_valid,
    output logic [16:0] word
);

    logic [15:0] data_q;
    logic        frame_q;
    logic        valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q  <= 16'h0000;
            frame_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            data_q  <= lane_data;
            frame_q <= lane_frame;
            valid_q <= 1'b1;
        end
    end

    assign word_valid = valid_q;
    assign word       = {frame_q, data_q};

endmodule
