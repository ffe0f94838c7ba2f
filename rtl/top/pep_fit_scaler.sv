module pep_fit_scaler (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [12:0] scale,
    input  logic [6:0][15:0]   window,
    input  logic [1:0]         offset,
    input  logic               odd_pair,
    output logic signed [21:0] scaled_even,
    output logic signed [21:0] scaled_odd
);

    logic [3:0][15:0]   even_choices;
    logic [3:0][15:0]   odd_choices;
    logic signed [15:0] tau_even;
    logic signed [15:0] tau_odd;
    logic signed [21:0] product_even;
    logic signed [21:0] product_odd;
    logic [6:0]         unused_even;
    logic [6:0]         unused_odd;

    // tau at offset + 2 odd_pair and the next one
    assign even_choices = odd_pair ? window[5:2] : window[3:0];
    assign odd_choices = odd_pair ? window[6:3] : window[4:1];
    assign tau_even = even_choices[offset];
    assign tau_odd = odd_choices[offset];
    assign {product_even, unused_even} = scale * tau_even;
    assign {product_odd, unused_odd} = scale * tau_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_even <= '0;
            scaled_odd <= '0;
        end else begin
            scaled_even <= product_even;
            scaled_odd <= product_odd;
        end
    end

endmodule
