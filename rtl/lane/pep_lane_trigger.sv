module pep_lane_trigger (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        take,
    input  logic [15:0] take_word,
    input  logic [6:0]  take_tone,
    input  logic [19:0] take_frame_index,
    input  logic        run_exit,
    input  logic        cancel,
    input  logic [3:0]  shift,
    input  logic [15:0] slope_threshold,
    input  logic [5:0]  holdoff_length,
    input  logic        sweep,
    output logic        sweep_done,
    input  logic        pixel_write,
    input  logic [6:0]  pixel_tone,
    input  logic [31:0] pixel_data,
    output logic        pixel_written,
    output logic [6:0]  lookup_tone,
    input  logic        tone_idle,
    input  logic        kept,
    output logic        word_valid,
    output logic        word_abort,
    output logic [6:0]  word_tone,
    output logic [19:0] word_frame_index,
    output logic [15:0] word_x,
    output logic [15:0] word_x0,
    output logic        word_fire,
    output logic        word_lost_open,
    output logic [4:0]  word_lost_offset
);

    function automatic logic [15:0] saturate(input logic [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'h8000 : 16'h7fff;
        end
        return value[15:0];
    endfunction

    logic        stage1_clk;
    logic        stage2_clk;
    logic        stage3_clk;
    logic        stage4_clk;
    logic        write_clk;

    logic        s1_valid_q;
    logic        s1_abort_q;
    logic [15:0] s1_word_q;
    logic [6:0]  s1_tone_q;
    logic [19:0] s1_frame_q;

    logic        s2_valid_q;
    logic        s2_abort_q;
    logic [15:0] s2_word_q;
    logic [6:0]  s2_tone_q;
    logic [19:0] s2_frame_q;
    logic [31:0] s2_low_q;
    logic [31:0] s2_high_q;
    logic [31:0] read_low;
    logic [31:0] read_high;

    logic [23:0] baseline;
    logic [5:0]  since;
    logic        last_valid;
    logic        dropped;
    logic [15:0] threshold;
    logic [15:0] last;
    logic [15:0] baseline_whole;
    logic [16:0] x_wide;
    logic [16:0] x0_wide;
    logic [16:0] slope;
    logic [24:0] difference;

    logic        s3_valid_q;
    logic        s3_abort_q;
    logic [15:0] s3_word_q;
    logic [6:0]  s3_tone_q;
    logic [19:0] s3_frame_q;
    logic [15:0] s3_x_q;
    logic [15:0] s3_x0_q;
    logic [16:0] s3_slope_q;
    logic [24:0] s3_difference_q;
    logic        s3_armed_q;
    logic        s3_quiet_q;
    logic [5:0]  s3_since_q;
    logic        s3_dropped_q;
    logic        s3_lost_open_q;
    logic [23:0] s3_baseline_q;
    logic [15:0] s3_threshold_q;

    logic        fire;
    logic        track;
    logic [24:0] shifted;
    logic [5:0]  since_next;

    logic        s4_valid_q;
    logic        s4_abort_q;
    logic [15:0] s4_word_q;
    logic [6:0]  s4_tone_q;
    logic [19:0] s4_frame_q;
    logic [15:0] s4_x_q;
    logic [15:0] s4_x0_q;
    logic        s4_fire_q;
    logic [23:0] s4_step_q;
    logic [5:0]  s4_since_q;
    logic        s4_dropped_q;
    logic        s4_lost_open_q;
    logic [4:0]  s4_lost_offset_q;
    logic [23:0] s4_baseline_q;

    logic        busy;
    logic        sweep_write;
    logic        ring_write;
    logic [23:0] baseline_next;
    logic        dropped_next;
    logic        word_live;
    logic [6:0]  sweep_tone_q;

    logic        write_enable_q;
    logic [6:0]  write_tone_q;
    logic [31:0] write_low_q;
    logic [31:0] write_high_q;
    logic        write_dynamic_q;
    logic        write_whole_q;
    logic [31:0] mask_low;
    logic [31:0] mask_high;
    logic        write_any;
    logic        unused_step_sign;

    // pixel-state macros
    pep_sram_2p_256x32 u_pixel_baseline (
        .read_clk    (clk),
        .read_enable (take),
        .read_addr   ({1'b0, take_tone}),
        .read_data   (read_low),
        .write_clk   (clk),
        .write_enable(write_enable_q),
        .write_addr  ({1'b0, write_tone_q}),
        .write_data  (write_low_q),
        .write_mask  (mask_low)
    );

    pep_sram_2p_256x32 u_pixel_threshold (
        .read_clk    (clk),
        .read_enable (take),
        .read_addr   ({1'b0, take_tone}),
        .read_data   (read_high),
        .write_clk   (clk),
        .write_enable(write_enable_q),
        .write_addr  ({1'b0, write_tone_q}),
        .write_data  (write_high_q),
        .write_mask  (mask_high)
    );

    // stage 1, the taken word
    // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
    pep_clock_gate u_stage1_gate (.clk(clk), .enable(take || !rst_n), .test_enable(test_enable), .gated_clk(stage1_clk));

    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_word_q  <= 16'h0000;
            s1_tone_q  <= 7'd0;
            s1_frame_q <= 20'd0;
        end else begin
            s1_word_q  <= take_word;
            s1_tone_q  <= take_tone;
            s1_frame_q <= take_frame_index;
        end
    end

    // stage 2
    // the macros' clock-to-output takes most of a cycle at the slow corner, so their data goes straight into registers
    pep_clock_gate u_stage2_gate (.clk(clk), .enable(s1_valid_q || !rst_n), .test_enable(test_enable), .gated_clk(stage2_clk));

    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_word_q  <= 16'h0000;
            s2_tone_q  <= 7'd0;
            s2_frame_q <= 20'd0;
            s2_low_q   <= 32'h0000_0000;
            s2_high_q  <= 32'h0000_0000;
        end else begin
            s2_word_q  <= s1_word_q;
            s2_tone_q  <= s1_tone_q;
            s2_frame_q <= s1_frame_q;
            s2_low_q   <= read_low;
            s2_high_q  <= read_high;
        end
    end

    // stage 3, phases against the baseline
    assign baseline       = s2_low_q[23:0];
    assign since          = s2_low_q[29:24];
    assign last_valid     = s2_low_q[30];
    assign dropped        = s2_low_q[31];
    assign threshold      = s2_high_q[15:0];
    assign last           = s2_high_q[31:16];
    assign baseline_whole = baseline[23:8];

    assign x_wide     = {s2_word_q[15], s2_word_q} - {baseline_whole[15], baseline_whole};
    assign x0_wide    = {last[15], last} - {baseline_whole[15], baseline_whole};
    assign slope      = {s2_word_q[15], s2_word_q} - {last[15], last};
    assign difference = {s2_word_q[15], s2_word_q, 8'h00} - {baseline[23], baseline};

    pep_clock_gate u_stage3_gate (.clk(clk), .enable(s2_valid_q || !rst_n), .test_enable(test_enable), .gated_clk(stage3_clk));

    always_ff @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_word_q       <= 16'h0000;
            s3_tone_q       <= 7'd0;
            s3_frame_q      <= 20'd0;
            s3_x_q          <= 16'h0000;
            s3_x0_q         <= 16'h0000;
            s3_slope_q      <= 17'd0;
            s3_difference_q <= 25'd0;
            s3_armed_q      <= 1'b0;
            s3_quiet_q      <= 1'b0;
            s3_since_q      <= 6'd0;
            s3_dropped_q    <= 1'b0;
            s3_lost_open_q  <= 1'b0;
            s3_baseline_q   <= 24'd0;
            s3_threshold_q  <= 16'h0000;
        end else begin
            s3_word_q       <= s2_word_q;
            s3_tone_q       <= s2_tone_q;
            s3_frame_q      <= s2_frame_q;
            s3_x_q          <= saturate(x_wide);
            s3_x0_q         <= saturate(x0_wide);
            s3_slope_q      <= slope;
            s3_difference_q <= difference;
            s3_armed_q      <= last_valid && since >= holdoff_length;
            s3_quiet_q      <= since >= holdoff_length;
            s3_since_q      <= since;
            s3_dropped_q    <= dropped;
            s3_lost_open_q  <= dropped && since <= 6'd21;
            s3_baseline_q   <= baseline;
            s3_threshold_q  <= threshold;
        end
    end

    // stage 4, trigger and holdoff
    assign fire = s3_armed_q
               && $signed(s3_x_q) > $signed(s3_threshold_q)
               && $signed(s3_slope_q) > $signed({slope_threshold[15], slope_threshold});
    assign shifted      = $signed(s3_difference_q) >>> shift;
    assign since_next   = fire ? 6'd0 : (s3_since_q == 6'd63) ? 6'd63 : s3_since_q + 6'd1;
    assign track        = !fire && tone_idle && s3_quiet_q;

    pep_clock_gate u_stage4_gate (.clk(clk), .enable(s3_valid_q || !rst_n), .test_enable(test_enable), .gated_clk(stage4_clk));

    always_ff @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_word_q         <= 16'h0000;
            s4_tone_q         <= 7'd0;
            s4_frame_q        <= 20'd0;
            s4_x_q            <= 16'h0000;
            s4_x0_q           <= 16'h0000;
            s4_fire_q         <= 1'b0;
            s4_step_q         <= 24'd0;
            s4_since_q        <= 6'd0;
            s4_dropped_q      <= 1'b0;
            s4_lost_open_q    <= 1'b0;
            s4_lost_offset_q  <= 5'd0;
            s4_baseline_q     <= 24'd0;
        end else begin
            s4_word_q         <= s3_word_q;
            s4_tone_q         <= s3_tone_q;
            s4_frame_q        <= s3_frame_q;
            s4_x_q            <= s3_x_q;
            s4_x0_q           <= s3_x0_q;
            s4_fire_q         <= fire;
            s4_step_q         <= track ? shifted[23:0] : 24'd0;
            s4_since_q        <= since_next;
            s4_dropped_q      <= s3_dropped_q;
            s4_lost_open_q    <= s3_lost_open_q;
            s4_lost_offset_q  <= s3_since_q[4:0] + 5'd1;
            s4_baseline_q     <= s3_baseline_q;
        end
    end

    // the abort token follows the last word of a run, so that the slot manager aborts after that word
    // a lane reset cancels every word in flight, because the pointers may have been cleared before it arrived
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
            s1_abort_q <= 1'b0;
            s2_valid_q <= 1'b0;
            s2_abort_q <= 1'b0;
            s3_valid_q <= 1'b0;
            s3_abort_q <= 1'b0;
            s4_valid_q <= 1'b0;
            s4_abort_q <= 1'b0;
        end else begin
            s1_valid_q <= take;
            s1_abort_q <= run_exit;
            s2_valid_q <= s1_valid_q && !cancel;
            s2_abort_q <= s1_abort_q;
            s3_valid_q <= s2_valid_q && !cancel;
            s3_abort_q <= s2_abort_q;
            s4_valid_q <= s3_valid_q && !cancel;
            s4_abort_q <= s3_abort_q;
        end
    end

    // port B serves the sweep and ring writes only with the pipeline empty, so that no write-back lands after them
    assign busy          = s1_valid_q || s2_valid_q || s3_valid_q || s4_valid_q;
    assign sweep_write   = sweep && !busy;
    assign ring_write    = pixel_write && !busy;
    assign sweep_done    = sweep_write && sweep_tone_q == 7'd127;
    assign pixel_written = ring_write;
    assign word_live     = s4_valid_q && !cancel;
    assign baseline_next = s4_baseline_q + s4_step_q;
    assign dropped_next  = s4_fire_q ? !kept : s4_dropped_q;
    assign write_any     = word_live || sweep_write || ring_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_tone_q <= 7'd0;
        end else if (sweep_write) begin
            sweep_tone_q <= sweep_tone_q + 7'd1;
        end else if (!sweep) begin
            sweep_tone_q <= 7'd0;
        end
    end

    pep_clock_gate u_write_gate (.clk(clk), .enable(write_any || !rst_n), .test_enable(test_enable), .gated_clk(write_clk));

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_tone_q    <= 7'd0;
            write_low_q     <= 32'h0000_0000;
            write_high_q    <= 32'h0000_0000;
            write_dynamic_q <= 1'b0;
            write_whole_q   <= 1'b0;
        end else if (word_live) begin
            write_tone_q    <= s4_tone_q;
            write_low_q     <= {dropped_next, 1'b1, s4_since_q, baseline_next};
            write_high_q    <= {s4_word_q, 16'h0000};
            write_dynamic_q <= 1'b0;
            write_whole_q   <= 1'b0;
        end else if (sweep_write) begin
            write_tone_q    <= sweep_tone_q;
            write_low_q     <= 32'h3f00_0000;
            write_high_q    <= 32'h0000_0000;
            write_dynamic_q <= 1'b1;
            write_whole_q   <= 1'b0;
        end else begin
            write_tone_q    <= pixel_tone;
            write_low_q     <= {8'h3f, pixel_data[31:16], 8'h00};
            write_high_q    <= {16'h0000, pixel_data[15:0]};
            write_dynamic_q <= 1'b0;
            write_whole_q   <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_q <= 1'b0;
        end else begin
            write_enable_q <= write_any;
        end
    end

    assign mask_low  = write_dynamic_q ? 32'hff00_0000 : 32'hffff_ffff;
    assign mask_high = write_dynamic_q ? 32'h0000_0000 : write_whole_q ? 32'hffff_ffff : 32'hffff_0000;

    // with a shift of at least 1 the step fits 24 bits
    assign unused_step_sign = shifted[24];

    // to the slot manager
    assign lookup_tone      = s2_tone_q;
    assign word_valid       = word_live;
    assign word_abort       = s4_abort_q;
    assign word_tone        = s4_tone_q;
    assign word_frame_index = s4_frame_q;
    assign word_x           = s4_x_q;
    assign word_x0          = s4_x0_q;
    assign word_fire        = s4_fire_q;
    assign word_lost_open   = s4_lost_open_q;
    assign word_lost_offset = s4_lost_offset_q;

endmodule
