module pep_lane (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [15:0] lane_data,
    input  logic        lane_frame,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_din,
    output logic [7:0]  ring_dout,
    output logic        dsk_lane_up,
    output logic        dsk_joining,
    output logic        dsk_at_frame,
    output logic        dsk_avail,
    input  logic        dsk_pop,
    input  logic [6:0]  dsk_tone,
    input  logic [19:0] dsk_frame_index,
    output logic        win_valid,
    output logic [3:0]  win_slot,
    output logic [6:0]  win_tone,
    output logic [19:0] win_frame,
    output logic        win_retrig,
    output logic [4:0]  win_offset,
    output logic        win_partner_valid,
    output logic [3:0]  win_partner,
    output logic        win_aborted,
    input  logic        win_take,
    input  logic        slot_rd_en,
    input  logic [7:0]  slot_rd_addr,
    output logic [31:0] slot_rd_data,
    input  logic        slot_free,
    input  logic [3:0]  slot_free_id,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic         test_enable;
    logic         core_reset_n;
    logic         buffer_core_rst_n;
    logic         buffer_lane_rst_n;
    logic         both_pins_n;

    logic         pop_q;
    logic [6:0]   tone_q;
    logic [19:0]  frame_index_q;
    logic         take_q;
    logic         read_enable_q;
    logic [7:0]   read_addr_q;
    logic         release_q;
    logic [3:0]   release_id_q;

    logic         word_valid;
    logic [16:0]  word;
    logic [16:0]  head;
    logic         empty;
    logic [6:0]   count;
    logic         write_moved;
    logic [15:0]  overflows;
    logic         buffer_pop;
    logic         buffer_flush;

    logic [2:0]   state;
    logic         take;
    logic         run_exit;
    logic         frame_taken;
    logic         align_error;
    logic         dropout;
    logic         sweep_done;

    logic         enable;
    logic [3:0]   shift;
    logic [15:0]  slope_threshold;
    logic [5:0]   holdoff_length;
    logic         pixel_write;
    logic [6:0]   pixel_tone;
    logic [31:0]  pixel_data;
    logic         pixel_written;
    logic         pixel_refused;

    logic [6:0]   lookup_tone;
    logic         tone_idle;
    logic         s4_valid;
    logic         s4_abort;
    logic [6:0]   s4_tone;
    logic [19:0]  s4_frame_index;
    logic [15:0]  s4_x;
    logic [15:0]  s4_x0;
    logic         s4_fire;
    logic         s4_lost_open;
    logic [4:0]   s4_lost_offset;
    logic         kept;

    logic         write_a_valid;
    logic [7:0]   write_a_addr;
    logic [31:0]  write_a_data;
    logic [1:0]   write_a_mask;
    logic         write_a_last;
    logic         write_b_valid;
    logic [7:0]   write_b_addr;
    logic [31:0]  write_b_data;
    logic [1:0]   write_b_mask;
    logic         write_b_last;
    logic         completed;
    logic [3:0]   completed_slot;
    logic         write_idle;

    logic [15:0]  slots_free;
    logic         trigger;
    logic         retrigger;
    logic         pulse_dropped;
    logic [287:0] counts;
    logic [3:0]   unused_scan_in;

    assign test_enable    = scan_en | test_mode;
    assign scan_out       = 4'b0000;
    assign unused_scan_in = scan_in;

    // resets, with both ends of the elastic buffer cleared by either pin
    assign both_pins_n = lane_rst_n & core_rst_n;

    pep_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    pep_reset_sync #(.ASYNC_ASSERT(1'b0)) u_buffer_core_reset (
        .clk      (core_clk),
        .rst_n_in (both_pins_n),
        .test_mode(test_mode),
        .rst_n_out(buffer_core_rst_n)
    );

    pep_reset_sync #(.ASYNC_ASSERT(1'b1)) u_buffer_lane_reset (
        .clk      (lane_clk),
        .rst_n_in (both_pins_n),
        .test_mode(test_mode),
        .rst_n_out(buffer_lane_rst_n)
    );

    // core inputs, registered at the pins
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            pop_q         <= 1'b0;
            tone_q        <= 7'd0;
            frame_index_q <= 20'd0;
            take_q        <= 1'b0;
            read_enable_q <= 1'b0;
            read_addr_q   <= 8'd0;
            release_q     <= 1'b0;
            release_id_q  <= 4'd0;
        end else begin
            pop_q         <= dsk_pop;
            tone_q        <= dsk_tone;
            frame_index_q <= dsk_frame_index;
            take_q        <= win_take;
            read_enable_q <= slot_rd_en;
            read_addr_q   <= slot_rd_addr;
            release_q     <= slot_free;
            release_id_q  <= slot_free_id;
        end
    end

    // lane words into the core clock
    pep_lane_capture u_capture (
        .clk       (lane_clk),
        .rst_n     (buffer_lane_rst_n),
        .lane_data (lane_data),
        .lane_frame(lane_frame),
        .word_valid(word_valid),
        .word      (word)
    );

    pep_lane_elastic_buffer u_buffer (
        .lane_clk   (lane_clk),
        .lane_rst_n (buffer_lane_rst_n),
        .test_enable(test_enable),
        .word_valid (word_valid),
        .word       (word),
        .core_clk   (core_clk),
        .core_rst_n (buffer_core_rst_n),
        .pop        (buffer_pop),
        .flush      (buffer_flush),
        .head       (head),
        .empty      (empty),
        .count      (count),
        .write_moved(write_moved),
        .overflows  (overflows)
    );

    pep_lane_deskew u_deskew (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .lane_held   (!buffer_core_rst_n),
        .enable      (enable),
        .pop         (pop_q),
        .tone        (tone_q),
        .mark        (head[16]),
        .empty       (empty),
        .count       (count),
        .write_moved (write_moved),
        .sweep_done  (sweep_done),
        .buffer_pop  (buffer_pop),
        .buffer_flush(buffer_flush),
        .state       (state),
        .take        (take),
        .run_exit    (run_exit),
        .frame_taken (frame_taken),
        .align_error (align_error),
        .dropout     (dropout),
        .dsk_lane_up (dsk_lane_up),
        .dsk_joining (dsk_joining),
        .dsk_at_frame(dsk_at_frame),
        .dsk_avail   (dsk_avail)
    );

    // trigger pipeline and windows
    pep_lane_trigger u_trigger (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_enable     (test_enable),
        .take            (take),
        .take_word       (head[15:0]),
        .take_tone       (tone_q),
        .take_frame_index(frame_index_q),
        .run_exit        (run_exit),
        .cancel          (!buffer_core_rst_n),
        .shift           (shift),
        .slope_threshold (slope_threshold),
        .holdoff_length  (holdoff_length),
        .sweep           (state == 3'd1),
        .sweep_done      (sweep_done),
        .pixel_write     (pixel_write),
        .pixel_tone      (pixel_tone),
        .pixel_data      (pixel_data),
        .pixel_written   (pixel_written),
        .lookup_tone     (lookup_tone),
        .tone_idle       (tone_idle),
        .kept            (kept),
        .word_valid      (s4_valid),
        .word_abort      (s4_abort),
        .word_tone       (s4_tone),
        .word_frame_index(s4_frame_index),
        .word_x          (s4_x),
        .word_x0         (s4_x0),
        .word_fire       (s4_fire),
        .word_lost_open  (s4_lost_open),
        .word_lost_offset(s4_lost_offset)
    );

    pep_lane_slots u_slots (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .test_enable      (test_enable),
        .lookup_tone      (lookup_tone),
        .tone_idle        (tone_idle),
        .word_valid       (s4_valid),
        .word_abort       (s4_abort),
        .word_tone        (s4_tone),
        .word_frame_index (s4_frame_index),
        .word_x           (s4_x),
        .word_x0          (s4_x0),
        .word_fire        (s4_fire),
        .word_lost_open   (s4_lost_open),
        .word_lost_offset (s4_lost_offset),
        .kept             (kept),
        .write_a_valid    (write_a_valid),
        .write_a_addr     (write_a_addr),
        .write_a_data     (write_a_data),
        .write_a_mask     (write_a_mask),
        .write_a_last     (write_a_last),
        .write_b_valid    (write_b_valid),
        .write_b_addr     (write_b_addr),
        .write_b_data     (write_b_data),
        .write_b_mask     (write_b_mask),
        .write_b_last     (write_b_last),
        .completed        (completed),
        .completed_slot   (completed_slot),
        .write_idle       (write_idle),
        .take             (take_q),
        .release_slot     (release_q),
        .release_id       (release_id_q),
        .win_valid        (win_valid),
        .win_slot         (win_slot),
        .win_tone         (win_tone),
        .win_frame        (win_frame),
        .win_retrig       (win_retrig),
        .win_offset       (win_offset),
        .win_partner_valid(win_partner_valid),
        .win_partner      (win_partner),
        .win_aborted      (win_aborted),
        .slots_free       (slots_free),
        .trigger          (trigger),
        .retrigger        (retrigger),
        .pulse_dropped    (pulse_dropped)
    );

    pep_lane_window u_window (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_enable   (test_enable),
        .write_a_valid (write_a_valid),
        .write_a_addr  (write_a_addr),
        .write_a_data  (write_a_data),
        .write_a_mask  (write_a_mask),
        .write_a_last  (write_a_last),
        .write_b_valid (write_b_valid),
        .write_b_addr  (write_b_addr),
        .write_b_data  (write_b_data),
        .write_b_mask  (write_b_mask),
        .write_b_last  (write_b_last),
        .completed     (completed),
        .completed_slot(completed_slot),
        .write_idle    (write_idle),
        .read_enable   (read_enable_q),
        .read_addr     (read_addr_q),
        .read_data     (slot_rd_data)
    );

    // counters and the ring node's registers
    pep_lane_counters u_counters (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (test_enable),
        .word_taken   (take),
        .frame_taken  (frame_taken),
        .trigger      (trigger),
        .retrigger    (retrigger),
        .pulse_dropped(pulse_dropped),
        .align_error  (align_error),
        .dropout      (dropout),
        .pixel_written(pixel_written),
        .pixel_refused(pixel_refused),
        .counts       (counts)
    );

    pep_lane_registers u_registers (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .test_enable    (test_enable),
        .ring_din       (ring_din),
        .ring_dout      (ring_dout),
        .enable         (enable),
        .shift          (shift),
        .slope_threshold(slope_threshold),
        .holdoff_length (holdoff_length),
        .state          (state),
        .pixel_write    (pixel_write),
        .pixel_tone     (pixel_tone),
        .pixel_data     (pixel_data),
        .pixel_written  (pixel_written),
        .pixel_refused  (pixel_refused),
        .counts         (counts),
        .overflows      (overflows),
        .slots_free     (slots_free)
    );

endmodule
