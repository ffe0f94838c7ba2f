module dipper_pep (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lane0_clk,
    input  logic        lane0_rst_n,
    input  logic [15:0] lane0_data,
    input  logic        lane0_frame,
    input  logic        lane1_clk,
    input  logic        lane1_rst_n,
    input  logic [15:0] lane1_data,
    input  logic        lane1_frame,
    input  logic        lane2_clk,
    input  logic        lane2_rst_n,
    input  logic [15:0] lane2_data,
    input  logic        lane2_frame,
    input  logic        lane3_clk,
    input  logic        lane3_rst_n,
    input  logic [15:0] lane3_data,
    input  logic        lane3_frame,
    output logic [63:0] evt_data,
    output logic        evt_valid,
    input  logic        evt_ready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_din,
    output logic [7:0]  ring_dout,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [21:0] scan_in,
    output logic [21:0] scan_out
);

    // one fitter brings the top's own logic nearest its planned 17,000 cells (about 16,700)
    localparam int N_FITTERS = 1;

    // core reset, while the register block's bridge synchronizes the ring reset
    logic core_rst_sync_n;

    pep_reset_sync #(
        .ASYNC_ASSERT(1'b0)
    ) u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    // partition signals
    logic [3:0]        dsk_lane_up;
    logic [3:0]        dsk_joining;
    logic [3:0]        dsk_at_frame;
    logic [3:0]        dsk_avail;
    logic              dsk_pop;
    logic [6:0]        dsk_tone;
    logic [19:0]       dsk_frame_index;
    logic [3:0]        win_valid;
    logic [3:0][3:0]   win_slot;
    logic [3:0][6:0]   win_tone;
    logic [3:0][19:0]  win_frame;
    logic [3:0]        win_retrig;
    logic [3:0][4:0]   win_offset;
    logic [3:0]        win_partner_valid;
    logic [3:0][3:0]   win_partner;
    logic [3:0]        win_aborted;
    logic [3:0]        win_take;
    logic [3:0]        slot_rd_en;
    logic [3:0][7:0]   slot_rd_addr;
    logic [3:0][31:0]  slot_rd_data;
    logic [3:0]        slot_free;
    logic [3:0][3:0]   slot_free_id;
    logic [4:0][7:0]   ring_chain;

    pep_lane u_lane0 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lane_clk         (lane0_clk),
        .lane_rst_n       (lane0_rst_n),
        .lane_data        (lane0_data),
        .lane_frame       (lane0_frame),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_din         (ring_chain[0]),
        .ring_dout        (ring_chain[1]),
        .dsk_lane_up      (dsk_lane_up[0]),
        .dsk_joining      (dsk_joining[0]),
        .dsk_at_frame     (dsk_at_frame[0]),
        .dsk_avail        (dsk_avail[0]),
        .dsk_pop          (dsk_pop),
        .dsk_tone         (dsk_tone),
        .dsk_frame_index  (dsk_frame_index),
        .win_valid        (win_valid[0]),
        .win_slot         (win_slot[0]),
        .win_tone         (win_tone[0]),
        .win_frame        (win_frame[0]),
        .win_retrig       (win_retrig[0]),
        .win_offset       (win_offset[0]),
        .win_partner_valid(win_partner_valid[0]),
        .win_partner      (win_partner[0]),
        .win_aborted      (win_aborted[0]),
        .win_take         (win_take[0]),
        .slot_rd_en       (slot_rd_en[0]),
        .slot_rd_addr     (slot_rd_addr[0]),
        .slot_rd_data     (slot_rd_data[0]),
        .slot_free        (slot_free[0]),
        .slot_free_id     (slot_free_id[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    pep_lane u_lane1 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lane_clk         (lane1_clk),
        .lane_rst_n       (lane1_rst_n),
        .lane_data        (lane1_data),
        .lane_frame       (lane1_frame),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_din         (ring_chain[1]),
        .ring_dout        (ring_chain[2]),
        .dsk_lane_up      (dsk_lane_up[1]),
        .dsk_joining      (dsk_joining[1]),
        .dsk_at_frame     (dsk_at_frame[1]),
        .dsk_avail        (dsk_avail[1]),
        .dsk_pop          (dsk_pop),
        .dsk_tone         (dsk_tone),
        .dsk_frame_index  (dsk_frame_index),
        .win_valid        (win_valid[1]),
        .win_slot         (win_slot[1]),
        .win_tone         (win_tone[1]),
        .win_frame        (win_frame[1]),
        .win_retrig       (win_retrig[1]),
        .win_offset       (win_offset[1]),
        .win_partner_valid(win_partner_valid[1]),
        .win_partner      (win_partner[1]),
        .win_aborted      (win_aborted[1]),
        .win_take         (win_take[1]),
        .slot_rd_en       (slot_rd_en[1]),
        .slot_rd_addr     (slot_rd_addr[1]),
        .slot_rd_data     (slot_rd_data[1]),
        .slot_free        (slot_free[1]),
        .slot_free_id     (slot_free_id[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    pep_lane u_lane2 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lane_clk         (lane2_clk),
        .lane_rst_n       (lane2_rst_n),
        .lane_data        (lane2_data),
        .lane_frame       (lane2_frame),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_din         (ring_chain[2]),
        .ring_dout        (ring_chain[3]),
        .dsk_lane_up      (dsk_lane_up[2]),
        .dsk_joining      (dsk_joining[2]),
        .dsk_at_frame     (dsk_at_frame[2]),
        .dsk_avail        (dsk_avail[2]),
        .dsk_pop          (dsk_pop),
        .dsk_tone         (dsk_tone),
        .dsk_frame_index  (dsk_frame_index),
        .win_valid        (win_valid[2]),
        .win_slot         (win_slot[2]),
        .win_tone         (win_tone[2]),
        .win_frame        (win_frame[2]),
        .win_retrig       (win_retrig[2]),
        .win_offset       (win_offset[2]),
        .win_partner_valid(win_partner_valid[2]),
        .win_partner      (win_partner[2]),
        .win_aborted      (win_aborted[2]),
        .win_take         (win_take[2]),
        .slot_rd_en       (slot_rd_en[2]),
        .slot_rd_addr     (slot_rd_addr[2]),
        .slot_rd_data     (slot_rd_data[2]),
        .slot_free        (slot_free[2]),
        .slot_free_id     (slot_free_id[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    pep_lane u_lane3 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lane_clk         (lane3_clk),
        .lane_rst_n       (lane3_rst_n),
        .lane_data        (lane3_data),
        .lane_frame       (lane3_frame),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_din         (ring_chain[3]),
        .ring_dout        (ring_chain[4]),
        .dsk_lane_up      (dsk_lane_up[3]),
        .dsk_joining      (dsk_joining[3]),
        .dsk_at_frame     (dsk_at_frame[3]),
        .dsk_avail        (dsk_avail[3]),
        .dsk_pop          (dsk_pop),
        .dsk_tone         (dsk_tone),
        .dsk_frame_index  (dsk_frame_index),
        .win_valid        (win_valid[3]),
        .win_slot         (win_slot[3]),
        .win_tone         (win_tone[3]),
        .win_frame        (win_frame[3]),
        .win_retrig       (win_retrig[3]),
        .win_offset       (win_offset[3]),
        .win_partner_valid(win_partner_valid[3]),
        .win_partner      (win_partner[3]),
        .win_aborted      (win_aborted[3]),
        .win_take         (win_take[3]),
        .slot_rd_en       (slot_rd_en[3]),
        .slot_rd_addr     (slot_rd_addr[3]),
        .slot_rd_data     (slot_rd_data[3]),
        .slot_free        (slot_free[3]),
        .slot_free_id     (slot_free_id[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    // top chains are stitched by the layout flow
    assign scan_out[21:16] = 6'b0;

    logic        lanes_idle;
    logic [3:0]  lanes_in_set;
    logic        aligning;
    logic [19:0] next_frame_index;
    logic [31:0] align_attempts;
    logic [31:0] align_fails;

    pep_deskew u_deskew (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .dsk_lane_up     (dsk_lane_up),
        .dsk_joining     (dsk_joining),
        .dsk_at_frame    (dsk_at_frame),
        .dsk_avail       (dsk_avail),
        .dsk_pop         (dsk_pop),
        .dsk_tone        (dsk_tone),
        .dsk_frame_index (dsk_frame_index),
        .lanes_idle      (lanes_idle),
        .lanes_in_set    (lanes_in_set),
        .aligning        (aligning),
        .next_frame_index(next_frame_index),
        .align_attempts  (align_attempts),
        .align_fails     (align_fails)
    );

    logic [N_FITTERS-1:0]       result_valid;
    logic [N_FITTERS-1:0][63:0] result_word;
    logic                       mem_write;
    logic                       mem_target;
    logic [11:0]                mem_addr;
    logic [63:0]                mem_data;
    logic                       fitters_idle;
    logic [31:0]                jobs_isolated;
    logic [31:0]                jobs_retrig;
    logic [31:0]                fit_cycles_max;
    logic [31:0]                retrig_cycles_max;
    logic [31:0]                pair_cycles_max;
    logic [31:0]                windows_aborted;
    logic [31:0]                partner_dropped;

    pep_fitters #(
        .N_FITTERS(N_FITTERS)
    ) u_fitters (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_enable      (scan_en),
        .win_valid        (win_valid),
        .win_slot         (win_slot),
        .win_tone         (win_tone),
        .win_frame        (win_frame),
        .win_retrig       (win_retrig),
        .win_offset       (win_offset),
        .win_partner_valid(win_partner_valid),
        .win_partner      (win_partner),
        .win_aborted      (win_aborted),
        .win_take         (win_take),
        .slot_rd_en       (slot_rd_en),
        .slot_rd_addr     (slot_rd_addr),
        .slot_rd_data     (slot_rd_data),
        .slot_free        (slot_free),
        .slot_free_id     (slot_free_id),
        .result_valid     (result_valid),
        .result_word      (result_word),
        .mem_write        (mem_write),
        .mem_target       (mem_target),
        .mem_addr         (mem_addr),
        .mem_data         (mem_data),
        .idle             (fitters_idle),
        .jobs_isolated    (jobs_isolated),
        .jobs_retrig      (jobs_retrig),
        .fit_cycles_max   (fit_cycles_max),
        .retrig_cycles_max(retrig_cycles_max),
        .pair_cycles_max  (pair_cycles_max),
        .windows_aborted  (windows_aborted),
        .partner_dropped  (partner_dropped)
    );

    logic [31:0] events_sent;
    logic [31:0] events_dropped;

    pep_event_queue #(
        .N_FITTERS(N_FITTERS)
    ) u_events (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .test_enable   (scan_en),
        .result_valid  (result_valid),
        .result_word   (result_word),
        .evt_data      (evt_data),
        .evt_valid     (evt_valid),
        .evt_ready     (evt_ready),
        .events_sent   (events_sent),
        .events_dropped(events_dropped)
    );

    pep_top_regs u_regs (
        .ring_clk         (ring_clk),
        .ring_pin_rst_n   (ring_rst_n),
        .core_clk         (core_clk),
        .core_pin_rst_n   (core_rst_n),
        .core_rst_n       (core_rst_sync_n),
        .test_mode        (test_mode),
        .ring_din         (ring_din),
        .ring_dout        (ring_dout),
        .ring_to_lanes    (ring_chain[0]),
        .ring_from_lanes  (ring_chain[4]),
        .lanes_idle       (lanes_idle),
        .fitters_idle     (fitters_idle),
        .jobs_isolated    (jobs_isolated),
        .jobs_retrig      (jobs_retrig),
        .fit_cycles_max   (fit_cycles_max),
        .retrig_cycles_max(retrig_cycles_max),
        .pair_cycles_max  (pair_cycles_max),
        .events_sent      (events_sent),
        .events_dropped   (events_dropped),
        .windows_aborted  (windows_aborted),
        .partner_dropped  (partner_dropped),
        .align_attempts   (align_attempts),
        .align_fails      (align_fails),
        .frame_index      (next_frame_index),
        .lanes_in_set     (lanes_in_set),
        .aligning         (aligning),
        .mem_write        (mem_write),
        .mem_target       (mem_target),
        .mem_addr         (mem_addr),
        .mem_data         (mem_data)
    );

endmodule
