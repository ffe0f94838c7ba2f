module pep_fitters #(
    parameter int N_FITTERS = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_enable,
    input  logic [3:0]                  win_valid,
    input  logic [3:0][3:0]             win_slot,
    input  logic [3:0][6:0]             win_tone,
    input  logic [3:0][19:0]            win_frame,
    input  logic [3:0]                  win_retrig,
    input  logic [3:0][4:0]             win_offset,
    input  logic [3:0]                  win_partner_valid,
    input  logic [3:0][3:0]             win_partner,
    input  logic [3:0]                  win_aborted,
    output logic [3:0]                  win_take,
    output logic [3:0]                  slot_rd_en,
    output logic [3:0][7:0]             slot_rd_addr,
    input  logic [3:0][31:0]            slot_rd_data,
    output logic [3:0]                  slot_free,
    output logic [3:0][3:0]             slot_free_id,
    output logic [N_FITTERS-1:0]        result_valid,
    output logic [N_FITTERS-1:0][63:0]  result_word,
    input  logic                        mem_write,
    input  logic                        mem_target,
    input  logic [11:0]                 mem_addr,
    input  logic [63:0]                 mem_data,
    output logic                        idle,
    output logic [31:0]                 jobs_isolated,
    output logic [31:0]                 jobs_retrig,
    output logic [31:0]                 fit_cycles_max,
    output logic [31:0]                 retrig_cycles_max,
    output logic [31:0]                 pair_cycles_max,
    output logic [31:0]                 windows_aborted,
    output logic [31:0]                 partner_dropped
);

    logic [3:0]                  head_valid_q;
    logic [3:0][3:0]             head_slot_q;
    logic [3:0][6:0]             head_tone_q;
    logic [3:0][19:0]            head_frame_q;
    logic [3:0]                  head_retrig_q;
    logic [3:0][4:0]             head_offset_q;
    logic [3:0]                  head_partner_valid_q;
    logic [3:0][3:0]             head_partner_q;
    logic [3:0]                  head_aborted_q;
    logic [3:0][31:0]            window_data_q;
    logic [63:0]                 write_data_q;

    logic [3:0]                  head_pending;
    logic [3:0]                  head_ready;
    logic [3:0]                  head_filed;
    logic [3:0][12:0]            head_scale;
    logic [3:0][4:0]             head_cycles;
    logic                        any_pending;

    logic                        grant;
    logic [1:0]                  grant_index;
    logic [3:0]                  grant_lane;
    logic                        grant_fitted;
    logic [N_FITTERS-1:0]        grant_fitter;
    logic [3:0]                  grant_slot;
    logic                        grant_retrig;
    logic                        grant_filed;
    logic [12:0]                 grant_scale;

    logic [383:0]                coefficient_data;
    logic [63:0]                 template_data;

    logic [N_FITTERS-1:0]        fitter_free;
    logic [N_FITTERS-1:0]        fitter_read_valid;
    logic [N_FITTERS-1:0][3:0]   fitter_read_lane;
    logic [N_FITTERS-1:0][7:0]   fitter_read_addr;
    logic [N_FITTERS-1:0][3:0]   fitter_lane;
    logic [N_FITTERS-1:0]        fitter_release_valid;
    logic [N_FITTERS-1:0][3:0]   fitter_release_slot;
    logic [N_FITTERS-1:0]        fitter_last_product;
    logic [N_FITTERS-1:0][4:0]   fitter_job_cycles;
    logic [N_FITTERS-1:0]        fitter_job_retrig;
    logic [N_FITTERS-1:0]        fitter_job_paired;
    logic [N_FITTERS-1:0][4:0]   fitter_partner_cycles;
    logic [N_FITTERS-1:0]        fitter_file_valid;
    logic [N_FITTERS-1:0][3:0]   fitter_file_slot;
    logic [N_FITTERS-1:0][12:0]  fitter_file_scale;
    logic [N_FITTERS-1:0][4:0]   fitter_file_cycles;

    logic                        file;
    logic [3:0]                  file_lane;
    logic [3:0]                  file_slot;
    logic [12:0]                 file_scale;
    logic [4:0]                  file_cycles;

    logic [3:0]                  abort_lane_q;
    logic [3:0]                  abort_slot_q;
    logic [3:0]                  read_enable;
    logic [3:0][7:0]             read_addr;
    logic [3:0]                  release_enable;
    logic [3:0][3:0]             release_slot;

    // partition inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= '0;
            head_slot_q <= '0;
            head_tone_q <= '0;
            head_frame_q <= '0;
            head_retrig_q <= '0;
            head_offset_q <= '0;
            head_partner_valid_q <= '0;
            head_partner_q <= '0;
            head_aborted_q <= '0;
        end else begin
            head_valid_q <= win_valid;
            head_slot_q <= win_slot;
            head_tone_q <= win_tone;
            head_frame_q <= win_frame;
            head_retrig_q <= win_retrig;
            head_offset_q <= win_offset;
            head_partner_valid_q <= win_partner_valid;
            head_partner_q <= win_partner;
            head_aborted_q <= win_aborted;
        end
    end

    // The partition's read register takes the word three edges after slot_rd_en, and holds it until the
    // next read, so a lane's read data is clocked only at the edge after that.
    for (genvar lane = 0; lane < 4; lane++) begin : g_window
        logic       window_clk;
        logic [2:0] window_wait_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                window_wait_q <= 3'd0;
            end else begin
                window_wait_q <= {window_wait_q[1:0], slot_rd_en[lane]};
            end
        end

        pep_clock_gate u_window_gate (.clk(clk), .enable(window_wait_q[2] || !rst_n), .test_enable(test_enable), .gated_clk(window_clk));

        always_ff @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                window_data_q[lane] <= 32'd0;
            end else begin
                window_data_q[lane] <= slot_rd_data[lane];
            end
        end
    end

    // memory write data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data_q <= '0;
        end else begin
            write_data_q <= mem_data;
        end
    end

    // arbiter
    pep_arbiter #(
        .N_FITTERS(N_FITTERS)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .head_valid  (head_valid_q),
        .head_retrig (head_retrig_q),
        .head_aborted(head_aborted_q),
        .head_pending(head_pending),
        .fitter_free (fitter_free),
        .grant       (grant),
        .grant_index (grant_index),
        .grant_lane  (grant_lane),
        .grant_fitted(grant_fitted),
        .grant_fitter(grant_fitter)
    );

    assign grant_slot = head_slot_q[grant_index];
    assign grant_retrig = head_retrig_q[grant_index];
    assign grant_filed = head_filed[grant_index];
    assign grant_scale = grant_filed ? head_scale[grant_index] : 13'd0;

    // a grant needs a valid head, and a free fitter unless the head is aborted
    for (genvar lane = 0; lane < 4; lane++) begin : g_ready
        assign head_ready[lane] = head_valid_q[lane] && (|fitter_free || head_aborted_q[lane]);
    end

    // partner energies
    pep_fit_energy_table u_energy_table (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .head_ready  (head_ready),
        .head_slot   (head_slot_q),
        .head_pending(head_pending),
        .head_filed  (head_filed),
        .head_scale  (head_scale),
        .head_cycles (head_cycles),
        .grant_lane  (grant_lane),
        .reserve     (grant_fitted && head_partner_valid_q[grant_index]),
        .reserve_slot(head_partner_q[grant_index]),
        .consume     (grant_filed),
        .consume_slot(grant_slot),
        .file        (file),
        .file_lane   (file_lane),
        .file_slot   (file_slot),
        .file_scale  (file_scale),
        .file_cycles (file_cycles),
        .any_pending (any_pending)
    );

    // one grant a cycle and a fixed job length keep the filings apart
    always_comb begin
        file = 1'b0;
        file_lane = '0;
        file_slot = '0;
        file_scale = '0;
        file_cycles = '0;
        for (int fitter = 0; fitter < N_FITTERS; fitter++) begin
            if (fitter_file_valid[fitter]) begin
                file = 1'b1;
                file_lane = fitter_lane[fitter];
                file_slot = fitter_file_slot[fitter];
                file_scale = fitter_file_scale[fitter];
                file_cycles = fitter_file_cycles[fitter];
            end
        end
    end

    // coefficients and templates
    pep_fit_coef_store u_coef_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_enable(test_enable),
        .write      (mem_write && !mem_target),
        .write_addr (mem_addr),
        .write_data (write_data_q),
        .read       (grant_fitted),
        .pixel      ({grant_index, head_tone_q[grant_index]}),
        .read_data  (coefficient_data)
    );

    pep_fit_template_store u_template_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_enable(test_enable),
        .write      (mem_write && mem_target),
        .write_addr (mem_addr[5:0]),
        .write_data (write_data_q),
        .start      (grant_fitted && grant_retrig),
        .lane       (grant_index),
        .offset     (head_offset_q[grant_index]),
        .read_data  (template_data)
    );

    // fitters
    for (genvar fitter = 0; fitter < N_FITTERS; fitter++) begin : g_fitter
        pep_fit_engine u_engine (
            .clk                 (clk),
            .rst_n               (rst_n),
            .test_enable         (test_enable),
            .start               (grant_fitter[fitter]),
            .start_lane          (grant_lane),
            .start_slot          (grant_slot),
            .start_tone          (head_tone_q[grant_index]),
            .start_frame         (head_frame_q[grant_index]),
            .start_retrig        (grant_retrig),
            .start_offset        (head_offset_q[grant_index][1:0]),
            .start_partner_valid (head_partner_valid_q[grant_index]),
            .start_partner       (head_partner_q[grant_index]),
            .start_filed         (grant_filed),
            .start_scale         (grant_scale),
            .start_partner_cycles(head_cycles[grant_index]),
            .window_data         (window_data_q),
            .coefficient_data    (coefficient_data),
            .template_data       (template_data),
            .free                (fitter_free[fitter]),
            .read_valid          (fitter_read_valid[fitter]),
            .read_lane           (fitter_read_lane[fitter]),
            .read_addr           (fitter_read_addr[fitter]),
            .job_lane            (fitter_lane[fitter]),
            .release_valid       (fitter_release_valid[fitter]),
            .release_slot        (fitter_release_slot[fitter]),
            .last_product        (fitter_last_product[fitter]),
            .job_cycles          (fitter_job_cycles[fitter]),
            .job_retrig          (fitter_job_retrig[fitter]),
            .job_paired          (fitter_job_paired[fitter]),
            .partner_cycles      (fitter_partner_cycles[fitter]),
            .file_valid          (fitter_file_valid[fitter]),
            .file_slot           (fitter_file_slot[fitter]),
            .file_scale          (fitter_file_scale[fitter]),
            .file_cycles         (fitter_file_cycles[fitter]),
            .result_valid        (result_valid[fitter]),
            .result_word         (result_word[fitter])
        );
    end

    // an aborted slot is released a cycle after its take, so that the partition has taken it by then
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_lane_q <= '0;
            abort_slot_q <= '0;
        end else begin
            abort_lane_q <= grant_fitted ? 4'd0 : grant_lane;
            abort_slot_q <= grant_slot;
        end
    end

    // window reads and slot releases per lane
    always_comb begin
        read_enable = '0;
        read_addr = '0;
        release_enable = '0;
        release_slot = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (abort_lane_q[lane]) begin
                release_enable[lane] = 1'b1;
                release_slot[lane] = abort_slot_q;
            end
            for (int fitter = 0; fitter < N_FITTERS; fitter++) begin
                if (fitter_read_valid[fitter] && fitter_read_lane[fitter][lane]) begin
                    read_enable[lane] = 1'b1;
                    read_addr[lane] = fitter_read_addr[fitter];
                end
                if (fitter_release_valid[fitter] && fitter_lane[fitter][lane]) begin
                    release_enable[lane] = 1'b1;
                    release_slot[lane] = fitter_release_slot[fitter];
                end
            end
        end
    end

    // partition outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_take <= '0;
            slot_rd_en <= '0;
            slot_rd_addr <= '0;
            slot_free <= '0;
            slot_free_id <= '0;
        end else begin
            win_take <= grant_lane;
            slot_rd_en <= read_enable;
            slot_rd_addr <= read_addr;
            slot_free <= release_enable;
            slot_free_id <= release_slot;
        end
    end

    // statistics
    pep_fit_stats #(
        .N_FITTERS(N_FITTERS)
    ) u_stats (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .count_isolated   (grant_fitted && !grant_retrig),
        .count_retrig     (grant_fitted && grant_retrig),
        .count_aborted    (grant && !grant_fitted),
        .count_dropped    (grant_fitted && grant_retrig && !grant_filed),
        .last_product     (fitter_last_product),
        .job_cycles       (fitter_job_cycles),
        .job_retrig       (fitter_job_retrig),
        .job_paired       (fitter_job_paired),
        .partner_cycles   (fitter_partner_cycles),
        .jobs_isolated    (jobs_isolated),
        .jobs_retrig      (jobs_retrig),
        .fit_cycles_max   (fit_cycles_max),
        .retrig_cycles_max(retrig_cycles_max),
        .pair_cycles_max  (pair_cycles_max),
        .windows_aborted  (windows_aborted),
        .partner_dropped  (partner_dropped)
    );

    assign idle = &fitter_free && !any_pending && head_valid_q == 4'd0;

endmodule
