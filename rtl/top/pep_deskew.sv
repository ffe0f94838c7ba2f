module pep_deskew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  dsk_lane_up,
    input  logic [3:0]  dsk_joining,
    input  logic [3:0]  dsk_at_frame,
    input  logic [3:0]  dsk_avail,
    output logic        dsk_pop,
    output logic [6:0]  dsk_tone,
    output logic [19:0] dsk_frame_index,
    output logic        lanes_idle,
    output logic [3:0]  lanes_in_set,
    output logic        aligning,
    output logic [19:0] next_frame_index,
    output logic [31:0] align_attempts,
    output logic [31:0] align_fails
);

    localparam int PAIRING_CYCLES = 20;
    localparam int HOLD_CYCLES = 20;
    localparam int BACKOFF_CYCLES = 48;
    localparam int GRACE_CYCLES = 8;

    typedef enum logic [1:0] {
        WAIT_MARK,
        PAIRING,
        BACKOFF,
        RUNNING
    } state_t;

    state_t      state_q;
    state_t      state_d;
    logic [3:0]  lane_up_q;
    logic [3:0]  joining_q;
    logic [3:0]  at_frame_q;
    logic [3:0]  avail_q;
    logic [3:0]  grace_q;
    logic [2:0]  grace_count_q;
    logic [5:0]  timer_q;
    logic [5:0]  timer_d;
    logic [1:0]  fail_streak_q;
    logic [1:0]  fail_streak_d;
    logic        skip_hold_q;
    logic        pop_q;
    logic        pop_d;
    logic [6:0]  tone_q;
    logic [19:0] frame_q;
    logic        attempt_q;
    logic        fail_q;
    logic [31:0] attempts_q;
    logic [31:0] fails_q;
    logic        attempt;
    logic        fail;
    logic        hold_failed;

    // partition flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_up_q  <= 4'b0;
            joining_q  <= 4'b0;
            at_frame_q <= 4'b0;
            avail_q    <= 4'b0;
        end else begin
            lane_up_q  <= dsk_lane_up;
            joining_q  <= dsk_joining;
            at_frame_q <= dsk_at_frame;
            avail_q    <= dsk_avail;
        end
    end

    // set membership
    logic [3:0] members;
    logic [3:0] ready;
    logic [3:0] outsiders;
    logic       any_ready;
    logic       outsiders_ready;
    logic       paced;
    logic       boundary;
    logic       hold_needed;
    logic       hold_expired;

    assign members         = lane_up_q | grace_q;
    assign ready           = joining_q & at_frame_q & avail_q;
    assign outsiders       = joining_q & ~members;
    assign any_ready       = ready != 4'b0;
    assign outsiders_ready = (outsiders & ~ready) == 4'b0;
    assign paced           = (members & ~avail_q) == 4'b0;
    assign boundary        = tone_q == 7'd127;
    assign hold_needed     = outsiders != 4'b0 && !skip_hold_q;
    assign hold_expired    = timer_q == 6'(HOLD_CYCLES);

    // alignment and pacing
    always_comb begin
        state_d       = state_q;
        timer_d       = timer_q;
        fail_streak_d = fail_streak_q;
        pop_d         = 1'b0;
        attempt       = 1'b0;
        fail          = 1'b0;
        hold_failed   = 1'b0;

        case (state_q)
            WAIT_MARK: begin
                if (any_ready) begin
                    attempt = 1'b1;
                    if (outsiders_ready) begin
                        pop_d = 1'b1;
                    end else begin
                        state_d = PAIRING;
                        timer_d = 6'd1;
                    end
                end
            end

            PAIRING: begin
                if (any_ready && outsiders_ready) begin
                    pop_d = 1'b1;
                end else if (timer_q == 6'(PAIRING_CYCLES - 1)) begin
                    if (any_ready && fail_streak_q[1]) begin
                        pop_d = 1'b1;
                    end else begin
                        fail          = 1'b1;
                        fail_streak_d = {fail_streak_q[0], 1'b1};
                        state_d       = BACKOFF;
                        timer_d       = 6'd0;
                    end
                end else begin
                    timer_d = timer_q + 6'd1;
                end
            end

            BACKOFF: begin
                if (timer_q == 6'(BACKOFF_CYCLES - 1)) begin
                    state_d = WAIT_MARK;
                end else begin
                    timer_d = timer_q + 6'd1;
                end
            end

            default: begin
                attempt = boundary && hold_needed && timer_q == 6'd0;
                if (members == 4'b0) begin
                    state_d = WAIT_MARK;
                end else if (paced && (!boundary || !hold_needed || outsiders_ready || hold_expired)) begin
                    pop_d       = 1'b1;
                    hold_failed = boundary && hold_needed && !outsiders_ready;
                    fail        = hold_failed;
                end else if (boundary && hold_needed && !hold_expired) begin
                    timer_d = timer_q + 6'd1;
                end
            end
        endcase

        if (pop_d) begin
            state_d       = RUNNING;
            timer_d       = 6'd0;
            fail_streak_d = 2'd0;
        end
    end

    assign next_frame_index = frame_q + 20'(boundary);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= WAIT_MARK;
            timer_q       <= 6'd0;
            fail_streak_q <= 2'd0;
            pop_q         <= 1'b0;
            tone_q        <= 7'd127;
            frame_q       <= 20'hfffff;
            grace_q       <= 4'b0;
            grace_count_q <= 3'd0;
            skip_hold_q   <= 1'b0;
            attempt_q     <= 1'b0;
            fail_q        <= 1'b0;
            attempts_q    <= 32'd0;
            fails_q       <= 32'd0;
        end else begin
            state_q       <= state_d;
            timer_q       <= timer_d;
            fail_streak_q <= fail_streak_d;
            pop_q         <= pop_d;

            // counted a cycle late to keep the carry chains off the pop path
            attempt_q     <= attempt;
            fail_q        <= fail;
            attempts_q    <= attempts_q + 32'(attempt_q);
            fails_q       <= fails_q + 32'(fail_q);

            // the empty set restarts on a tone-0 pop of the next frame
            if (pop_d) begin
                tone_q  <= tone_q + 7'd1;
                frame_q <= next_frame_index;
            end else if (state_q == RUNNING && members == 4'b0) begin
                tone_q <= 7'd127;
            end

            // joiners pace the pops until their lane_up arrives
            if (pop_d && boundary) begin
                grace_q       <= at_frame_q;
                grace_count_q <= 3'(GRACE_CYCLES - 1);
                skip_hold_q   <= hold_failed;
            end else if (grace_q != 4'b0) begin
                if (grace_count_q == 3'd0) begin
                    grace_q <= 4'b0;
                end else begin
                    grace_count_q <= grace_count_q - 3'd1;
                end
            end
        end
    end

    assign dsk_pop         = pop_q;
    assign dsk_tone        = tone_q;
    assign dsk_frame_index = frame_q;
    assign lanes_idle      = (lane_up_q | joining_q) == 4'b0;
    assign lanes_in_set    = members;
    assign aligning        = state_q != RUNNING;
    assign align_attempts  = attempts_q;
    assign align_fails     = fails_q;

endmodule
