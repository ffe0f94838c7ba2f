module pep_lane_counters (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,
    input  logic          word_taken,
    input  logic          frame_taken,
    input  logic          trigger,
    input  logic          retrigger,
    input  logic          pulse_dropped,
    input  logic          align_error,
    input  logic          dropout,
    input  logic          pixel_written,
    input  logic          pixel_refused,
    output logic [287:0]  counts
);

    logic [8:0]  events;

    // order of the snapshot registers, WORDS in the top word
    assign events = {word_taken, frame_taken, trigger, retrigger, pulse_dropped,
                     align_error, dropout, pixel_written, pixel_refused};

    for (genvar i = 0; i < 9; i++) begin : g_counter
        pep_lane_counter u_counter (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_enable(test_enable),
            .clear      (1'b0),
            .increment  (events[i]),
            .value      (counts[32 * i +: 32])
        );
    end

endmodule
