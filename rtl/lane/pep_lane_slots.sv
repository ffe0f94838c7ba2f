module pep_lane_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [6:0]  lookup_tone,
    output logic        tone_idle,
    input  logic        word_valid,
    input  logic        word_abort,
    input  logic [6:0]  word_tone,
    input  logic [19:0] word_frame_index,
    input  logic [15:0] word_x,
    input  logic [15:0] word_x0,
    input  logic        word_fire,
    input  logic        word_lost_open,
    input  logic [4:0]  word_lost_offset,
    output logic        kept,
    output logic        write_a_valid,
    output logic [7:0]  write_a_addr,
    output logic [31:0] write_a_data,
    output logic [1:0]  write_a_mask,
    output logic        write_a_last,
    output logic        write_b_valid,
    output logic [7:0]  write_b_addr,
    output logic [31:0] write_b_data,
    output logic [1:0]  write_b_mask,
    output logic        write_b_last,
    input  logic        completed,
    input  logic [3:0]  completed_slot,
    input  logic        write_idle,
    input  logic        take,
    input  logic        release_slot,
    input  logic [3:0]  release_id,
    output logic        win_valid,
    output logic [3:0]  win_slot,
    output logic [6:0]  win_tone,
    output logic [19:0] win_frame,
    output logic        win_retrig,
    output logic [4:0]  win_offset,
    output logic        win_partner_valid,
    output logic [3:0]  win_partner,
    output logic        win_aborted,
    output logic [15:0] slots_free,
    output logic        trigger,
    output logic        retrigger,
    output logic        pulse_dropped
);

    localparam logic [2:0] FREE      = 3'd0;
    localparam logic [2:0] CAPTURING = 3'd1;
    localparam logic [2:0] FILLED    = 3'd2;
    localparam logic [2:0] READY     = 3'd3;
    localparam logic [2:0] TAKEN     = 3'd4;

    function automatic logic [3:0] encode(input logic [15:0] hot);
        logic [3:0] index;
        index = 4'd0;
        for (int s = 0; s < 16; s++) begin
            if (hot[s]) begin
                index = index | s[3:0];
            end
        end
        return index;
    endfunction

    // each bit looks at all lower bits at once, which keeps the search off a carry chain
    function automatic logic [15:0] lowest(input logic [15:0] vector);
        logic [15:0] hot;
        for (int s = 0; s < 16; s++) begin
            hot[s] = vector[s] && (vector & ((16'd1 << s) - 16'd1)) == 16'h0000;
        end
        return hot;
    endfunction

    logic [2:0]  slot_state [16];
    logic [6:0]  slot_tone [16];
    logic [19:0] slot_frame [16];
    logic [4:0]  slot_fill [16];
    logic        slot_retrig [16];
    logic [4:0]  slot_offset [16];
    logic        slot_partner_valid [16];
    logic [3:0]  slot_partner [16];
    logic        slot_aborted [16];

    logic [15:0] match;
    logic [15:0] match_q;
    logic [15:0] first_hot;
    logic [15:0] second_hot;
    logic [4:0]  first_fill;
    logic [4:0]  second_fill;
    logic        capture_one_q;
    logic        capture_two_q;
    logic [3:0]  first_id_q;
    logic [3:0]  second_id_q;
    logic [4:0]  first_fill_q;
    logic [4:0]  second_fill_q;

    logic [15:0] free_vector;
    logic [15:0] free_hot;
    logic [3:0]  new_id;
    logic        fire;
    logic        slot_wanted;
    logic        take_slot;
    logic        dropped;
    logic [15:0] abort_vector;
    logic        abort_push;
    logic        push;
    logic [3:0]  push_slot;
    logic        pop;
    logic [3:0]  head_slot;

    logic [3:0]  queue_q [16];
    logic [3:0]  head_q;
    logic [3:0]  tail_q;
    logic [4:0]  count_q;

    logic        write_a_clk;
    logic        write_b_clk;
    logic        write_a_load;
    logic        write_b_load;
    logic        queue_clk;
    logic        write_a_valid_q;
    logic [7:0]  write_a_addr_q;
    logic [31:0] write_a_data_q;
    logic [1:0]  write_a_mask_q;
    logic        write_a_last_q;
    logic        write_b_valid_q;
    logic [7:0]  write_b_addr_q;
    logic [31:0] write_b_data_q;
    logic [1:0]  write_b_mask_q;
    logic        write_b_last_q;
    logic [7:0]  trigger_addr;

    logic        win_valid_q;
    logic [3:0]  win_slot_q;
    logic [6:0]  win_tone_q;
    logic [19:0] win_frame_q;
    logic        win_retrig_q;
    logic [4:0]  win_offset_q;
    logic        win_partner_valid_q;
    logic [3:0]  win_partner_q;
    logic        win_aborted_q;

    // words of one tone are 128 cycles apart, so the lookup of its capturing windows can run two stages ahead
    for (genvar s = 0; s < 16; s++) begin : g_match
        assign match[s]        = slot_state[s] == CAPTURING && slot_tone[s] == lookup_tone;
        assign free_vector[s]  = slot_state[s] == FREE;
        assign abort_vector[s] = slot_state[s] == FILLED && slot_aborted[s];
    end

    assign first_hot  = lowest(match_q);
    assign second_hot = match_q & ~first_hot;

    always_comb begin
        first_fill  = 5'd0;
        second_fill = 5'd0;
        for (int s = 0; s < 16; s++) begin
            first_fill  = first_fill | (first_hot[s] ? slot_fill[s] : 5'd0);
            second_fill = second_fill | (second_hot[s] ? slot_fill[s] : 5'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_q       <= 16'h0000;
            capture_one_q <= 1'b0;
            capture_two_q <= 1'b0;
            first_id_q    <= 4'd0;
            second_id_q   <= 4'd0;
            first_fill_q  <= 5'd0;
            second_fill_q <= 5'd0;
        end else begin
            match_q       <= match;
            capture_one_q <= match_q != 16'h0000;
            capture_two_q <= second_hot != 16'h0000;
            first_id_q    <= encode(first_hot);
            second_id_q   <= encode(second_hot);
            first_fill_q  <= first_fill;
            second_fill_q <= second_fill;
        end
    end

    assign tone_idle = match_q == 16'h0000;

    // trigger handling
    assign free_hot  = lowest(free_vector);
    assign new_id    = encode(free_hot);
    assign fire      = word_valid && word_fire;
    assign slot_wanted = fire && !capture_two_q;
    assign take_slot   = slot_wanted && free_vector != 16'h0000;
    assign dropped   = fire && !take_slot;

    assign kept          = take_slot;
    assign trigger       = fire;
    assign retrigger     = fire && (capture_one_q || word_lost_open);
    assign pulse_dropped = dropped || abort_push;

    // descriptors
    for (genvar s = 0; s < 16; s++) begin : g_slot
        logic        slot_clk;
        logic        is_first;
        logic        is_second;
        logic        appended;
        logic        taken_new;
        logic        partnered;
        logic        aborting;
        logic        entered;
        logic        popped;
        logic        freed;
        logic [2:0]  state_q;
        logic [6:0]  tone_q;
        logic [19:0] frame_q;
        logic [4:0]  fill_q;
        logic        retrig_q;
        logic [4:0]  offset_q;
        logic        partner_valid_q;
        logic [3:0]  partner_q;
        logic        aborted_q;

        assign is_first  = capture_one_q && first_id_q == s[3:0];
        assign is_second = capture_two_q && second_id_q == s[3:0];
        assign appended  = word_valid && (is_first || is_second);
        assign taken_new = slot_wanted && free_hot[s];
        assign partnered = take_slot && is_first;
        assign aborting  = word_abort && state_q == CAPTURING;
        assign entered   = push && push_slot == s[3:0];
        assign popped    = pop && head_slot == s[3:0];
        assign freed     = release_slot && release_id == s[3:0] && state_q == TAKEN;

        // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
        pep_clock_gate u_gate (
            .clk        (clk),
            .enable     (appended || taken_new || aborting || entered || popped || freed || !rst_n),
            .test_enable(test_enable),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                state_q         <= FREE;
                tone_q          <= 7'd0;
                frame_q         <= 20'd0;
                fill_q          <= 5'd0;
                retrig_q        <= 1'b0;
                offset_q        <= 5'd0;
                partner_valid_q <= 1'b0;
                partner_q       <= 4'd0;
                aborted_q       <= 1'b0;
            end else begin
                if (freed) begin
                    state_q <= FREE;
                end else if (taken_new) begin
                    state_q <= CAPTURING;
                end else if (aborting || (appended && fill_q == 5'd23)) begin
                    state_q <= FILLED;
                end else if (entered) begin
                    state_q <= READY;
                end else if (popped) begin
                    state_q <= TAKEN;
                end

                if (taken_new) begin
                    tone_q          <= word_tone;
                    frame_q         <= word_frame_index;
                    fill_q          <= 5'd2;
                    retrig_q        <= capture_one_q || word_lost_open;
                    offset_q        <= capture_one_q ? first_fill_q - 5'd1 : word_lost_open ? word_lost_offset : 5'd0;
                    partner_valid_q <= 1'b0;
                    partner_q       <= 4'd0;
                    aborted_q       <= 1'b0;
                end else if (appended) begin
                    fill_q <= fill_q + 5'd1;
                end

                if (partnered) begin
                    partner_valid_q <= 1'b1;
                    partner_q       <= new_id;
                end

                if (aborting) begin
                    aborted_q <= 1'b1;
                end
            end
        end

        assign slot_state[s]         = state_q;
        assign slot_tone[s]          = tone_q;
        assign slot_frame[s]         = frame_q;
        assign slot_fill[s]          = fill_q;
        assign slot_retrig[s]        = retrig_q;
        assign slot_offset[s]        = offset_q;
        assign slot_partner_valid[s] = partner_valid_q;
        assign slot_partner[s]       = partner_q;
        assign slot_aborted[s]       = aborted_q;
        assign slots_free[s]         = state_q == FREE;
    end

    // window writes, appends ahead of the trigger's own word
    assign trigger_addr = {new_id, 4'd0};

    // Each write register loads only for a word that may write through it, a superset of the writes
    // taken from registers alone, so that the window bus stays still while no tone captures.
    assign write_a_load = word_valid && (capture_one_q || word_fire);
    assign write_b_load = word_valid && (capture_two_q || (capture_one_q && word_fire));

    pep_clock_gate u_write_a_gate (.clk(clk), .enable(write_a_load || !rst_n), .test_enable(test_enable), .gated_clk(write_a_clk));
    pep_clock_gate u_write_b_gate (.clk(clk), .enable(write_b_load || !rst_n), .test_enable(test_enable), .gated_clk(write_b_clk));

    always_ff @(posedge write_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_a_addr_q <= 8'd0;
            write_a_data_q <= 32'h0000_0000;
            write_a_mask_q <= 2'b00;
            write_a_last_q <= 1'b0;
        end else begin
            write_a_addr_q <= capture_one_q ? {first_id_q, first_fill_q[4:1]} : trigger_addr;
            write_a_data_q <= {word_x, capture_one_q ? word_x : word_x0};
            write_a_mask_q <= capture_one_q ? {first_fill_q[0], !first_fill_q[0]} : 2'b11;
            write_a_last_q <= capture_one_q && first_fill_q == 5'd23;
        end
    end

    always_ff @(posedge write_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_b_addr_q <= 8'd0;
            write_b_data_q <= 32'h0000_0000;
            write_b_mask_q <= 2'b00;
            write_b_last_q <= 1'b0;
        end else begin
            write_b_addr_q <= capture_two_q ? {second_id_q, second_fill_q[4:1]} : trigger_addr;
            write_b_data_q <= {word_x, capture_two_q ? word_x : word_x0};
            write_b_mask_q <= capture_two_q ? {second_fill_q[0], !second_fill_q[0]} : 2'b11;
            write_b_last_q <= capture_two_q && second_fill_q == 5'd23;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_a_valid_q <= 1'b0;
            write_b_valid_q <= 1'b0;
        end else begin
            write_a_valid_q <= word_valid && (capture_one_q || take_slot);
            write_b_valid_q <= word_valid && (capture_two_q || (capture_one_q && take_slot));
        end
    end

    assign write_a_valid = write_a_valid_q;
    assign write_a_addr  = write_a_addr_q;
    assign write_a_data  = write_a_data_q;
    assign write_a_mask  = write_a_mask_q;
    assign write_a_last  = write_a_last_q;
    assign write_b_valid = write_b_valid_q;
    assign write_b_addr  = write_b_addr_q;
    assign write_b_data  = write_b_data_q;
    assign write_b_mask  = write_b_mask_q;
    assign write_b_last  = write_b_last_q;

    // a window enters the ready queue as its last write reaches the macro, and aborted ones once all writes have drained
    assign abort_push = !completed && write_idle && abort_vector != 16'h0000;
    assign push       = completed || abort_push;
    assign push_slot  = completed ? completed_slot : encode(lowest(abort_vector));
    assign pop        = take && count_q != 5'd0;
    assign head_slot  = queue_q[head_q];

    // the queue entries are clocked only on a push
    pep_clock_gate u_queue_gate (.clk(clk), .enable(push || !rst_n), .test_enable(test_enable), .gated_clk(queue_clk));

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                queue_q[i] <= 4'd0;
            end
        end else begin
            queue_q[tail_q] <= push_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q  <= 4'd0;
            tail_q  <= 4'd0;
            count_q <= 5'd0;
        end else begin
            if (push) begin
                tail_q <= tail_q + 4'd1;
            end
            if (pop) begin
                head_q <= head_q + 4'd1;
            end
            count_q <= count_q + {4'd0, push} - {4'd0, pop};
        end
    end

    // head of the queue, registered for the partition outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid_q         <= 1'b0;
            win_slot_q          <= 4'd0;
            win_tone_q          <= 7'd0;
            win_frame_q         <= 20'd0;
            win_retrig_q        <= 1'b0;
            win_offset_q        <= 5'd0;
            win_partner_valid_q <= 1'b0;
            win_partner_q       <= 4'd0;
            win_aborted_q       <= 1'b0;
        end else begin
            win_valid_q         <= count_q != 5'd0;
            win_slot_q          <= head_slot;
            win_tone_q          <= slot_tone[head_slot];
            win_frame_q         <= slot_frame[head_slot];
            win_retrig_q        <= slot_retrig[head_slot];
            win_offset_q        <= slot_offset[head_slot];
            win_partner_valid_q <= slot_partner_valid[head_slot];
            win_partner_q       <= slot_partner[head_slot];
            win_aborted_q       <= slot_aborted[head_slot];
        end
    end

    assign win_valid         = win_valid_q;
    assign win_slot          = win_slot_q;
    assign win_tone          = win_tone_q;
    assign win_frame         = win_frame_q;
    assign win_retrig        = win_retrig_q;
    assign win_offset        = win_offset_q;
    assign win_partner_valid = win_partner_valid_q;
    assign win_partner       = win_partner_q;
    assign win_aborted       = win_aborted_q;

endmodule
