module pep_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    // core-domain copies assert on an edge too, because their registers drive sram pins
    generate
        if (ASYNC_ASSERT) begin : g_async
            always_ff @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    stage1_q <= 1'b0;
                    stage2_q <= 1'b0;
                end else begin
                    stage1_q <= 1'b1;
                    stage2_q <= stage1_q;
                end
            end
        end else begin : g_sync
            always_ff @(posedge clk) begin
                stage1_q <= rst_n_in;
                stage2_q <= stage1_q;
            end
        end
    endgenerate

    // the tester drives the reset pins directly
    assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
