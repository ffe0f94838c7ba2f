module pep_fit_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             start,
    input  logic [3:0]       start_lane,
    input  logic [3:0]       start_slot,
    input  logic [6:0]       start_tone,
    input  logic [19:0]      start_frame,
    input  logic             start_retrig,
    input  logic [1:0]       start_offset,
    input  logic             start_partner_valid,
    input  logic [3:0]       start_partner,
    input  logic             start_filed,
    input  logic [12:0]      start_scale,
    input  logic [4:0]       start_partner_cycles,
    input  logic [3:0][31:0] window_data,
    input  logic [383:0]     coefficient_data,
    input  logic [63:0]      template_data,
    output logic             free,
    output logic             read_valid,
    output logic [3:0]       read_lane,
    output logic [7:0]       read_addr,
    output logic [3:0]       job_lane,
    output logic             release_valid,
    output logic [3:0]       release_slot,
    output logic             last_product,
    output logic [4:0]       job_cycles,
    output logic             job_retrig,
    output logic             job_paired,
    output logic [4:0]       partner_cycles,
    output logic             file_valid,
    output logic [3:0]       file_slot,
    output logic [12:0]      file_scale,
    output logic [4:0]       file_cycles,
    output logic             result_valid,
    output logic [63:0]      result_word
);

    // job cycles, 1 in the cycle after the grant edge
    localparam logic [4:0] COPY_PHASE = 5'd3;
    localparam logic [4:0] FIRST_PAIR_PHASE = 5'd4;
    localparam logic [4:0] LAST_PAIR_PHASE = 5'd15;
    localparam logic [4:0] FIRST_SUM_PHASE = 5'd6;
    localparam logic [4:0] LAST_WORD_PHASE = 5'd9;
    localparam logic [4:0] LAST_SHIFT_PHASE = 5'd13;
    localparam logic [4:0] LAST_READ_PHASE = 5'd11;
    localparam logic [4:0] RELEASE_PHASE = 5'd12;
    localparam logic [4:0] LAST_PRODUCT_PHASE = 5'd16;
    localparam logic [4:0] FINAL_PHASE = 5'd18;

    logic              clk_active;
    logic              clk_job;
    logic              clk_coefficients;
    logic [3:0]        clk_template;

    logic [4:0]        phase_q;
    logic [3:0]        lane_q;
    logic [3:0]        slot_q;
    logic [6:0]        tone_q;
    logic [19:0]       frame_q;
    logic              retrig_q;
    logic [1:0]        offset_q;
    logic              partner_valid_q;
    logic [3:0]        partner_q;
    logic              filed_q;
    logic [12:0]       scale_q;
    logic [4:0]        partner_cycles_q;

    logic [4:0]        next_phase;
    logic [5:0]        coefficient_load_q;
    logic              coefficient_shift_q;
    logic [383:0]      coefficient_q;
    logic [383:0]      coefficient_shifted;
    logic [383:0]      coefficient_next;
    logic [31:0]       coefficient_pair_q;

    logic [3:0][63:0]  template_q;
    logic              template_loading;
    logic              template_shifting;
    logic [1:0]        load_position;
    logic [3:0]        load_here;
    logic [3:0]        queue_enable;
    logic [3:0][63:0]  queue_next;
    logic [15:0]       template_next_sample;
    logic [6:0][15:0]  scaler_window;
    logic [21:0]       scaled_even;
    logic [21:0]       scaled_odd;

    logic [31:0]       samples;
    logic [34:0]       sum_even;
    logic [34:0]       sum_odd;
    logic              saturated_even;
    logic              saturated_odd;
    logic [20:0]       total;
    logic [14:0]       unused_fraction;
    logic [20:0]       energy_q;
    logic              saturated_q;
    logic [4:0]        cycles_q;
    logic [1:0]        lane_number;

    assign free = phase_q == 5'd0;

    // clocks
    pep_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (start | !free),
        .test_enable(test_enable),
        .gated_clk  (clk_active)
    );

    pep_clock_gate u_job_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_enable),
        .gated_clk  (clk_job)
    );

    pep_clock_gate u_coefficient_gate (
        .clk        (clk),
        .enable     (coefficient_load_q[0] | coefficient_shift_q),
        .test_enable(test_enable),
        .gated_clk  (clk_coefficients)
    );

    // job descriptor
    always_ff @(posedge clk_job or negedge rst_n) begin
        if (!rst_n) begin
            lane_q <= '0;
            slot_q <= '0;
            tone_q <= '0;
            frame_q <= '0;
            retrig_q <= 1'b0;
            offset_q <= '0;
            partner_valid_q <= 1'b0;
            partner_q <= '0;
            filed_q <= 1'b0;
            scale_q <= '0;
            partner_cycles_q <= '0;
        end else begin
            lane_q <= start_lane;
            slot_q <= start_slot;
            tone_q <= start_tone;
            frame_q <= start_frame;
            retrig_q <= start_retrig;
            offset_q <= start_offset;
            partner_valid_q <= start_partner_valid;
            partner_q <= start_partner;
            filed_q <= start_filed;
            scale_q <= start_scale;
            partner_cycles_q <= start_partner_cycles;
        end
    end

    // job phase, held at 0 by the gate between jobs
    assign next_phase = phase_q == FINAL_PHASE ? 5'd0 : phase_q + 5'd1;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= '0;
        end else begin
            phase_q <= next_phase;
        end
    end

    // Coefficient copy controls, decoded from the next phase so that they hold in the copy phase and
    // in the twelve pair phases. The load select has one copy for each coefficient macro's 64 bits,
    // because one register could not reach all 384 across the six macros' channels in a cycle.
    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_load_q <= '0;
            coefficient_shift_q <= 1'b0;
        end else begin
            coefficient_load_q <= {6{next_phase == COPY_PHASE}};
            coefficient_shift_q <= next_phase >= FIRST_PAIR_PHASE && next_phase <= LAST_PAIR_PHASE;
        end
    end

    // window reads and release
    assign read_valid = start | (!free && phase_q <= LAST_READ_PHASE);
    assign read_lane = start ? start_lane : lane_q;
    assign read_addr = start ? {start_slot, 4'd0} : {slot_q, phase_q[3:0]};
    assign job_lane = lane_q;
    assign release_valid = phase_q == RELEASE_PHASE;
    assign release_slot = slot_q;

    // The coefficient copy moves down by one pair after each pair phase, so the pair in use is
    // always its lowest 32 bits and is zero outside the pair phases. A select among the twelve
    // pairs had to gather bits from all six coefficient macros' registers in one cycle.
    assign coefficient_shifted = {32'd0, coefficient_q[383:32]};

    always_comb begin
        for (int macro = 0; macro < 6; macro++) begin
            if (coefficient_load_q[macro]) begin
                coefficient_next[64*macro+:64] = coefficient_data[64*macro+:64];
            end else begin
                coefficient_next[64*macro+:64] = coefficient_shifted[64*macro+:64];
            end
        end
    end

    always_ff @(posedge clk_coefficients or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_q <= '0;
        end else begin
            coefficient_q <= coefficient_next;
        end
    end

    // template words arrive in phases 3 to 9, and the queue moves up a word after every odd pair
    assign template_loading = retrig_q && phase_q >= COPY_PHASE && phase_q <= LAST_WORD_PHASE;
    assign template_shifting = retrig_q && phase_q[0] && phase_q > FIRST_PAIR_PHASE && phase_q <= LAST_SHIFT_PHASE;
    assign load_position = 2'((phase_q - COPY_PHASE + 5'd1) >> 1);

    for (genvar position = 0; position < 4; position++) begin : g_queue
        assign load_here[position] = template_loading && load_position == 2'(position);
        if (position < 3) begin : g_shift
            assign queue_enable[position] = load_here[position] | template_shifting;
            assign queue_next[position] = load_here[position] ? template_data : template_q[position+1];
        end else begin : g_tail
            assign queue_enable[position] = load_here[position];
            assign queue_next[position] = template_data;
        end

        pep_clock_gate u_template_gate (
            .clk        (clk),
            .enable     (queue_enable[position]),
            .test_enable(test_enable),
            .gated_clk  (clk_template[position])
        );

        logic [63:0] word_q;

        always_ff @(posedge clk_template[position] or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= '0;
            end else begin
                word_q <= queue_next[position];
            end
        end

        assign template_q[position] = word_q;
    end

    // the second word of the first pair is still in the macro's read register
    assign template_next_sample = phase_q == FIRST_PAIR_PHASE ? template_data[15:0] : template_q[1][15:0];
    assign scaler_window = {template_q[1][47:16], template_next_sample, template_q[0]};

    pep_fit_scaler u_scaler (
        .clk        (clk_active),
        .rst_n      (rst_n),
        .scale      (scale_q),
        .window     (scaler_window),
        .offset     (offset_q),
        .odd_pair   (phase_q[0]),
        .scaled_even(scaled_even),
        .scaled_odd (scaled_odd)
    );

    // window samples
    always_comb begin
        samples = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_q[lane]) begin
                samples = samples | window_data[lane];
            end
        end
    end

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_pair_q <= '0;
        end else begin
            coefficient_pair_q <= coefficient_q[31:0];
        end
    end

    // multiply-accumulate units
    pep_fit_mac u_mac_even (
        .clk        (clk_active),
        .rst_n      (rst_n),
        .first      (phase_q == FIRST_SUM_PHASE),
        .sample     (samples[15:0]),
        .scaled     (scaled_even),
        .coefficient(coefficient_pair_q[15:0]),
        .sum        (sum_even),
        .saturated  (saturated_even)
    );

    pep_fit_mac u_mac_odd (
        .clk        (clk_active),
        .rst_n      (rst_n),
        .first      (phase_q == FIRST_SUM_PHASE),
        .sample     (samples[31:16]),
        .scaled     (scaled_odd),
        .coefficient(coefficient_pair_q[31:16]),
        .sum        (sum_odd),
        .saturated  (saturated_odd)
    );

    // energy, where sat24 and sat16 cannot clip at these widths
    assign {total, unused_fraction} = {sum_even[34], sum_even} + {sum_odd[34], sum_odd};

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            energy_q <= '0;
            saturated_q <= 1'b0;
            cycles_q <= '0;
        end else begin
            energy_q <= total;
            saturated_q <= saturated_even | saturated_odd;
            if (last_product) begin
                cycles_q <= phase_q;
            end
        end
    end

    // job statistics
    assign last_product = phase_q == LAST_PRODUCT_PHASE;
    assign job_cycles = phase_q;
    assign job_retrig = retrig_q;
    assign job_paired = filed_q;
    assign partner_cycles = partner_cycles_q;

    // result and filing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= phase_q == FINAL_PHASE;
        end
    end

    assign lane_number = {lane_q[3] | lane_q[2], lane_q[3] | lane_q[1]};
    assign result_word = {lane_number, tone_q, frame_q, {3{energy_q[20]}}, energy_q, retrig_q, retrig_q & !filed_q, saturated_q, 8'd0};
    assign file_valid = result_valid & partner_valid_q;
    assign file_slot = partner_q;
    assign file_scale = energy_q[20:8];
    assign file_cycles = cycles_q;

endmodule
