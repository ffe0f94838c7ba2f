module pep_arbiter #(
    parameter int N_FITTERS = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [3:0]           head_valid,
    input  logic [3:0]           head_retrig,
    input  logic [3:0]           head_aborted,
    input  logic [3:0]           head_pending,
    input  logic [N_FITTERS-1:0] fitter_free,
    output logic                 grant,
    output logic [1:0]           grant_index,
    output logic [3:0]           grant_lane,
    output logic                 grant_fitted,
    output logic [N_FITTERS-1:0] grant_fitter
);

    // a fitted job owns its lane's read and release ports for 12 cycles, a take blocks the stale head for 4, and retrigger jobs start 7 cycles apart
    localparam logic [3:0] JOB_HOLD = 4'd12;
    localparam logic [3:0] TAKE_HOLD = 4'd4;
    localparam logic [2:0] RETRIG_GAP = 3'd6;

    logic [1:0]      last_q;
    logic [3:0][3:0] hold_q;
    logic [2:0]      gap_q;
    logic            fitter_available;
    logic [3:0]      eligible;
    logic [1:0]      candidate;

    assign fitter_available = |fitter_free;

    // eligibility
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            eligible[lane] = head_valid[lane] && hold_q[lane] == 4'd0 && !head_pending[lane]
                && (head_aborted[lane] || (fitter_available && (!head_retrig[lane] || gap_q == 3'd0)));
        end
    end

    // round robin from the lane after the last grant
    always_comb begin
        grant = 1'b0;
        grant_index = last_q;
        for (int step = 1; step <= 4; step++) begin
            candidate = last_q + 2'(step);
            if (!grant && eligible[candidate]) begin
                grant = 1'b1;
                grant_index = candidate;
            end
        end
    end

    assign grant_lane = {3'b000, grant} << grant_index;
    assign grant_fitted = grant && !head_aborted[grant_index];

    // lowest free fitter
    always_comb begin
        grant_fitter = '0;
        for (int fitter = N_FITTERS - 1; fitter >= 0; fitter--) begin
            if (fitter_free[fitter]) begin
                grant_fitter = N_FITTERS'(grant_fitted) << fitter;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_q <= '0;
            hold_q <= '0;
            gap_q <= '0;
        end else begin
            if (grant) begin
                last_q <= grant_index;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (grant_lane[lane]) begin
                    hold_q[lane] <= head_aborted[lane] ? TAKE_HOLD : JOB_HOLD;
                end else if (hold_q[lane] != 4'd0) begin
                    hold_q[lane] <= hold_q[lane] - 4'd1;
                end
            end
            if (grant_fitted && head_retrig[grant_index]) begin
                gap_q <= RETRIG_GAP;
            end else if (gap_q != 3'd0) begin
                gap_q <= gap_q - 3'd1;
            end
        end
    end

endmodule
