module pep_lane_deskew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lane_held,
    input  logic        enable,
    input  logic        pop,
    input  logic [6:0]  tone,
    input  logic        mark,
    input  logic        empty,
    input  logic [6:0]  count,
    input  logic        write_moved,
    input  logic        sweep_done,
    output logic        buffer_pop,
    output logic        buffer_flush,
    output logic [2:0]  state,
    output logic        take,
    output logic        run_exit,
    output logic        frame_taken,
    output logic        align_error,
    output logic        dropout,
    output logic        dsk_lane_up,
    output logic        dsk_joining,
    output logic        dsk_at_frame,
    output logic        dsk_avail
);

    localparam logic [2:0] OFF      = 3'd0;
    localparam logic [2:0] SWEEP    = 3'd1;
    localparam logic [2:0] HUNT     = 3'd2;
    localparam logic [2:0] AT_FRAME = 3'd3;
    localparam logic [2:0] RUN      = 3'd4;

    logic [2:0] state_q;
    logic [2:0] state_next;
    logic [5:0] hold_cycles_q;
    logic [3:0] still_cycles_q;
    logic       stale_q;
    logic [2:0] error_delay_q;
    logic       lane_up_q;
    logic       joining_q;
    logic       at_frame_q;
    logic       avail_q;

    logic       held;
    logic       join_pop;
    logic       hold_expired;
    logic       mismatch;
    logic       stopped;
    logic       starved;
    logic       discard;
    logic       misaligned;

    assign held         = lane_held || !enable;
    assign join_pop     = pop && tone == 7'd0;
    assign hold_expired = hold_cycles_q == 6'd39;
    assign mismatch     = pop && (empty || mark != (tone == 7'd0));
    assign stopped      = !write_moved && still_cycles_q == 4'd15;
    assign starved      = stopped && count < 7'd4;
    assign discard      = !empty && !mark;

    // state machine
    always_comb begin
        state_next   = state_q;
        buffer_pop   = 1'b0;
        buffer_flush = 1'b0;
        take         = 1'b0;
        misaligned   = 1'b0;
        dropout      = 1'b0;
        if (held) begin
            state_next   = OFF;
            buffer_flush = 1'b1;
        end else begin
            case (state_q)
                OFF: begin
                    state_next   = SWEEP;
                    buffer_flush = 1'b1;
                end
                SWEEP: begin
                    if (sweep_done) begin
                        state_next = HUNT;
                    end
                    buffer_flush = 1'b1;
                end
                // the first word after a stopped clock was sampled before the stop and is dropped
                HUNT: begin
                    if (!stale_q && !empty && mark) begin
                        state_next = AT_FRAME;
                    end
                    buffer_pop = discard || (stale_q && !empty);
                end
                AT_FRAME: begin
                    if (stopped) begin
                        state_next   = HUNT;
                        buffer_flush = 1'b1;
                    end else if (join_pop) begin
                        state_next = RUN;
                        take       = 1'b1;
                        buffer_pop = 1'b1;
                    end else if (hold_expired) begin
                        state_next   = HUNT;
                        buffer_flush = 1'b1;
                    end
                end
                default: begin
                    if (mismatch) begin
                        state_next = SWEEP;
                        misaligned = 1'b1;
                    end else if (starved) begin
                        state_next = SWEEP;
                        dropout    = 1'b1;
                    end else begin
                        take = pop;
                    end
                    buffer_pop = pop && !empty;
                end
            endcase
        end
    end

    assign run_exit     = state_q == RUN && state_next != RUN;
    assign frame_taken  = take && mark;

    // an alignment error counts only if no reset arrives in the next three cycles, because a lane or core
    // reset clears the buffered marks at once but reaches this side two or three cycles later
    assign align_error  = error_delay_q[2] && !lane_held;

    // registers and registered outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q        <= OFF;
            hold_cycles_q  <= 6'd0;
            still_cycles_q <= 4'd0;
            stale_q        <= 1'b0;
            error_delay_q  <= 3'd0;
            lane_up_q      <= 1'b0;
            joining_q      <= 1'b0;
            at_frame_q     <= 1'b0;
            avail_q        <= 1'b0;
        end else begin
            state_q        <= state_next;
            hold_cycles_q  <= (state_q == AT_FRAME) ? hold_cycles_q + 6'd1 : 6'd0;
            still_cycles_q <= write_moved ? 4'd0 : still_cycles_q + {3'd0, still_cycles_q != 4'd15};
            stale_q        <= stopped || (stale_q && !write_moved);
            error_delay_q  <= {error_delay_q[1:0] & {2{!lane_held}}, misaligned};
            lane_up_q      <= state_next == RUN;
            joining_q      <= state_next == HUNT || state_next == AT_FRAME;
            at_frame_q     <= state_next == AT_FRAME;
            avail_q        <= count > 7'd4 || (count == 7'd4 && !buffer_pop);
        end
    end

    assign state        = state_q;
    assign dsk_lane_up  = lane_up_q;
    assign dsk_joining  = joining_q;
    assign dsk_at_frame = at_frame_q;
    assign dsk_avail    = avail_q;

endmodule
