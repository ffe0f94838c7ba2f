module pep_ring_snapshot #(
    parameter int WIDTH = 32
) (
    input  logic             core_clk,
    input  logic             test_enable,
    input  logic             take,
    input  logic [WIDTH-1:0] live,
    output logic [WIDTH-1:0] bank,
    input  logic             ring_clk,
    input  logic             ring_rst_n,
    input  logic             sent,
    input  logic             taken,
    input  logic             request_busy,
    input  logic             restarted,
    input  logic             replayed,
    output logic             bank_valid
);

    logic             bank_clk;
    logic [WIDTH-1:0] bank_q;
    logic             pending_q;
    logic             valid_q;
    logic             held_q;

    // core bank
    // The bank has no reset, so that a core reset never changes it under a ring read. The ring side
    // hides it until the next snapshot.
    pep_clock_gate u_bank_gate (
        .clk        (core_clk),
        .enable     (take),
        .test_enable(test_enable),
        .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        bank_q <= live;
    end

    assign bank = bank_q;

    // the ring side reads the bank only after the acknowledge of its snapshot has come back
    // a snapshot that the crossing passes across again after a core reset is waited for once more
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending_q <= 1'b0;
            valid_q   <= 1'b0;
        end else if (sent) begin
            pending_q <= 1'b1;
            valid_q   <= 1'b0;
        end else if (restarted) begin
            pending_q <= replayed && held_q;
            valid_q   <= 1'b0;
        end else if (pending_q && !request_busy) begin
            pending_q <= 1'b0;
            valid_q   <= 1'b1;
        end
    end

    // the crossing holds a snapshot request
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_q <= 1'b0;
        end else if (taken) begin
            held_q <= sent;
        end
    end

    assign bank_valid = valid_q;

endmodule
