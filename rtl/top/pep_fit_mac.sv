module pep_fit_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               first,
    input  logic signed [15:0] sample,
    input  logic signed [21:0] scaled,
    input  logic signed [15:0] coefficient,
    output logic signed [34:0] sum,
    output logic               saturated
);

    logic signed [22:0] difference;
    logic               clipped;
    logic signed [15:0] term;
    logic signed [31:0] product_q;
    logic               clipped_q;

    // template subtraction
    assign difference = 23'(sample) - 23'(scaled);
    assign clipped = difference[22:15] != {8{difference[22]}};
    assign term = clipped ? {difference[22], {15{!difference[22]}}} : difference[15:0];

    // twelve products of s16 stay within 2^34, so 35 bits hold the sum exactly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q <= '0;
            clipped_q <= 1'b0;
            sum <= '0;
            saturated <= 1'b0;
        end else begin
            product_q <= coefficient * term;
            clipped_q <= clipped;
            sum <= first ? 35'(product_q) : sum + 35'(product_q);
            saturated <= first ? clipped_q : saturated | clipped_q;
        end
    end

endmodule
