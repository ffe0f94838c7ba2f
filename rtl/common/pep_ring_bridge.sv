module pep_ring_bridge #(
    parameter int REQUEST_WIDTH = 82
) (
    input  logic                     ring_clk,
    input  logic                     ring_rst_n,
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     test_mode,
    output logic                     ring_side_rst_n,
    output logic                     core_side_rst_n,
    input  logic                     request_valid,
    input  logic [REQUEST_WIDTH-1:0] request_data,
    output logic [REQUEST_WIDTH-1:0] held_data,
    input  logic [REQUEST_WIDTH-1:0] replay_data,
    output logic                     request_busy,
    output logic                     request_taken,
    output logic                     restarted,
    output logic                     replayed,
    output logic                     core_valid,
    output logic [REQUEST_WIDTH-1:0] core_data
);

    logic                     both_pins_n;
    logic                     core_up;
    logic                     request_toggle_q;
    logic [REQUEST_WIDTH-1:0] request_hold_q;
    logic                     acknowledge_sync;
    logic                     running_q;
    logic [4:0]               recent_q;
    logic                     replay_q;
    logic                     accept;
    logic                     replay;
    logic                     ring_hold_clk;

    logic                     request_sync;
    logic                     request_seen_q;
    logic                     acknowledge_toggle_q;
    logic                     core_valid_q;
    logic [REQUEST_WIDTH-1:0] core_data_q;
    logic                     take;
    logic                     core_hold_clk;

    // resets
    assign both_pins_n = ring_rst_n & core_rst_n;

    pep_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_side_rst_n)
    );

    // The ring end sees a core reset only on ring edges, because ring registers that the core reset
    // does not clear sample the busy flag.
    pep_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_seen (
        .clk      (ring_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_up)
    );

    pep_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_end_reset (
        .clk      (core_clk),
        .rst_n_in (both_pins_n),
        .test_mode(test_mode),
        .rst_n_out(core_side_rst_n)
    );

    // ring end
    // a write that meets the core side in reset is refused, since its request could not cross
    assign request_busy = (request_toggle_q ^ acknowledge_sync) || !core_up || replay_q;
    assign accept       = request_valid && !request_busy;

    // The core end is reset two core edges after core_rst_n falls, but this end sees the reset only on
    // the third ring edge. A request taken on the five ring edges before then may have been cut off at
    // the core end, so the held word is passed across once more when the core side is back. Every
    // request older than that was applied before the core end's reset.
    always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            request_toggle_q <= 1'b0;
            running_q        <= 1'b0;
            recent_q         <= 5'd0;
            replay_q         <= 1'b0;
        end else if (!core_up) begin
            request_toggle_q <= 1'b0;
            running_q        <= 1'b0;
            recent_q         <= 5'd0;
            replay_q         <= replay_q || recent_q != 5'd0;
        end else begin
            running_q <= 1'b1;
            recent_q  <= {recent_q[3:0], accept};
            replay_q  <= 1'b0;
            if (accept || replay_q) begin
                request_toggle_q <= !request_toggle_q;
            end
        end
    end

    // The restart marks the first ring edge at which the core side is back, the edge that passes a held
    // word across again, so that what this end takes or counts on that edge is kept by every register
    // that the restart clears.
    assign replay        = core_up && replay_q;
    assign request_taken = accept;
    assign restarted     = core_up && !running_q;
    assign replayed      = replay;

    pep_clock_gate u_ring_hold_gate (
        .clk        (ring_clk),
        .enable     (accept || replay),
        .test_enable(test_mode),
        .gated_clk  (ring_hold_clk)
    );

    // the held word has no reset, because clearing it while the core end samples it could pass a mixed word
    // the word passed across again is the node's, which may renew the ring-side fields of the held word
    always_ff @(posedge ring_hold_clk) begin
        request_hold_q <= accept ? request_data : replay_data;
    end

    assign held_data = request_hold_q;

    // the core end clears its toggle within a core reset, so this copy is back at zero before the ring end restarts
    pep_sync2 u_acknowledge_sync (
        .clk  (ring_clk),
        .rst_n(ring_side_rst_n),
        .d    (acknowledge_toggle_q),
        .q    (acknowledge_sync)
    );

    // core end
    pep_sync2 u_request_sync (
        .clk  (core_clk),
        .rst_n(core_side_rst_n),
        .d    (request_toggle_q),
        .q    (request_sync)
    );

    // one stage past the synchronizer, so that a reset of the ring side always reaches this end before its toggle
    assign take = request_seen_q ^ acknowledge_toggle_q;

    always_ff @(posedge core_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            request_seen_q       <= 1'b0;
            acknowledge_toggle_q <= 1'b0;
            core_valid_q         <= 1'b0;
        end else begin
            request_seen_q       <= request_sync;
            acknowledge_toggle_q <= request_seen_q;
            core_valid_q         <= take;
        end
    end

    // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
    pep_clock_gate u_core_hold_gate (
        .clk        (core_clk),
        .enable     (take || !core_side_rst_n),
        .test_enable(test_mode),
        .gated_clk  (core_hold_clk)
    );

    always_ff @(posedge core_hold_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            core_data_q <= '0;
        end else begin
            core_data_q <= request_hold_q;
        end
    end

    assign core_valid = core_valid_q;
    assign core_data  = core_data_q;

endmodule
