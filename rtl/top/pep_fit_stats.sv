module pep_fit_stats #(
    parameter int N_FITTERS = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,
    input  logic                       count_isolated,
    input  logic                       count_retrig,
    input  logic                       count_aborted,
    input  logic                       count_dropped,
    input  logic [N_FITTERS-1:0]       last_product,
    input  logic [N_FITTERS-1:0][4:0]  job_cycles,
    input  logic [N_FITTERS-1:0]       job_retrig,
    input  logic [N_FITTERS-1:0]       job_paired,
    input  logic [N_FITTERS-1:0][4:0]  partner_cycles,
    output logic [31:0]                jobs_isolated,
    output logic [31:0]                jobs_retrig,
    output logic [31:0]                fit_cycles_max,
    output logic [31:0]                retrig_cycles_max,
    output logic [31:0]                pair_cycles_max,
    output logic [31:0]                windows_aborted,
    output logic [31:0]                partner_dropped
);

    logic [3:0]        clk_count;
    logic [3:0]        count;
    logic [3:0][31:0]  count_q;
    logic              ending;
    logic [4:0]        cycles;
    logic              retrig;
    logic              paired;
    logic [5:0]        pair_cycles;
    logic [4:0]        fit_max_q;
    logic [4:0]        retrig_max_q;
    logic [5:0]        pair_max_q;

    // job and window counters, whose gates also open in reset so that a simulation without a reset edge clears them
    assign count = {count_dropped, count_aborted, count_retrig, count_isolated};

    for (genvar counter = 0; counter < 4; counter++) begin : g_counter
        pep_clock_gate u_count_gate (
            .clk        (clk),
            .enable     (count[counter] || !rst_n),
            .test_enable(test_enable),
            .gated_clk  (clk_count[counter])
        );

        always_ff @(posedge clk_count[counter] or negedge rst_n) begin
            if (!rst_n) begin
                count_q[counter] <= '0;
            end else begin
                count_q[counter] <= count_q[counter] + 32'd1;
            end
        end
    end

    assign jobs_isolated = count_q[0];
    assign jobs_retrig = count_q[1];
    assign windows_aborted = count_q[2];
    assign partner_dropped = count_q[3];

    // job that registers its last product
    always_comb begin
        ending = 1'b0;
        cycles = '0;
        retrig = 1'b0;
        paired = 1'b0;
        pair_cycles = '0;
        for (int fitter = 0; fitter < N_FITTERS; fitter++) begin
            if (last_product[fitter]) begin
                ending = 1'b1;
                cycles = job_cycles[fitter];
                retrig = job_retrig[fitter];
                paired = job_paired[fitter];
                pair_cycles = 6'(job_cycles[fitter]) + 6'(partner_cycles[fitter]);
            end
        end
    end

    // longest jobs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_max_q <= '0;
            retrig_max_q <= '0;
            pair_max_q <= '0;
        end else begin
            if (ending && !retrig && cycles > fit_max_q) begin
                fit_max_q <= cycles;
            end
            if (ending && retrig && cycles > retrig_max_q) begin
                retrig_max_q <= cycles;
            end
            if (ending && paired && pair_cycles > pair_max_q) begin
                pair_max_q <= pair_cycles;
            end
        end
    end

    assign fit_cycles_max = 32'(fit_max_q);
    assign retrig_cycles_max = 32'(retrig_max_q);
    assign pair_cycles_max = 32'(pair_max_q);

endmodule
