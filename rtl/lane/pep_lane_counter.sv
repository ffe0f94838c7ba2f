module pep_lane_counter #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             clear,
    input  logic             increment,
    output logic [WIDTH-1:0] value
);

    logic             count_clk;
    logic [WIDTH-1:0] value_q;

    // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
    pep_clock_gate u_gate (
        .clk        (clk),
        .enable     (increment || clear || !rst_n),
        .test_enable(test_enable),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            value_q <= '0;
        end else if (clear) begin
            // an event on the clearing edge is the first of the new count
            value_q <= WIDTH'(increment);
        end else begin
            value_q <= value_q + 1'b1;
        end
    end

    assign value = value_q;

endmodule
