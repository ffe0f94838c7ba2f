module pep_lane_elastic_buffer (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic        test_enable,
    input  logic        word_valid,
    input  logic [16:0] word,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        pop,
    input  logic        flush,
    output logic [16:0] head,
    output logic        empty,
    output logic [6:0]  count,
    output logic        write_moved,
    output logic [15:0] overflows
);

    function automatic logic [6:0] pointer_to_gray(input logic [6:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [6:0] pointer_to_binary(input logic [6:0] gray);
        logic [6:0] value;
        value[6] = gray[6];
        for (int i = 5; i >= 0; i--) begin
            value[i] = value[i + 1] ^ gray[i];
        end
        return value;
    endfunction

    function automatic logic [15:0] count_to_binary(input logic [15:0] gray);
        logic [15:0] value;
        value[15] = gray[15];
        for (int i = 14; i >= 0; i--) begin
            value[i] = value[i + 1] ^ gray[i];
        end
        return value;
    endfunction

    logic [16:0] storage [64];
    logic [6:0]  write_pointer_q;
    logic [6:0]  write_gray_q;
    logic [6:0]  read_gray_sync;
    logic        full;
    logic        write;
    logic [16:0] group_word [8];
    logic [15:0] overflow_gray_q;
    logic [15:0] overflow_next;

    logic [6:0]  write_gray_sync;
    logic [6:0]  write_seen;
    logic [6:0]  write_seen_q;
    logic        write_moved_q;
    logic [6:0]  read_pointer_q;
    logic [6:0]  read_gray_q;
    logic [6:0]  read_next;
    logic [15:0] overflow_sync;

    // lane side
    assign full  = write_gray_q == {~read_gray_sync[6:5], read_gray_sync[4:0]};
    assign write = word_valid && !full;

    // The word reaches only the group of eight entries that holds the write pointer, and the data
    // pins of the other groups stay low, since every word would otherwise toggle all 64 entries.
    for (genvar group = 0; group < 8; group++) begin : g_group
        assign group_word[group] = write_pointer_q[5:3] == group[2:0] ? word : 17'h00000;
    end

    // The entries have no reset, because the core side reads the head directly and a reset that cleared it
    // would reach the pixel-state macros' enables between core edges. An entry is read only once written.
    for (genvar i = 0; i < 64; i++) begin : g_entry
        logic        entry_clk;
        logic [16:0] value_q;

        pep_clock_gate u_gate (
            .clk        (lane_clk),
            .enable     (write && write_pointer_q[5:0] == i[5:0]),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value_q <= group_word[i / 8];
        end

        assign storage[i] = value_q;
    end

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_pointer_q <= 7'd0;
            write_gray_q    <= 7'd0;
        end else if (write) begin
            write_pointer_q <= write_pointer_q + 7'd1;
            write_gray_q    <= pointer_to_gray(write_pointer_q + 7'd1);
        end
    end

    // overflow count kept in gray code only, so the core side can take it at any time
    assign overflow_next = count_to_binary(overflow_gray_q) + 16'd1;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            overflow_gray_q <= 16'h0000;
        end else if (word_valid && full) begin
            overflow_gray_q <= overflow_next ^ (overflow_next >> 1);
        end
    end

    pep_sync2 #(.WIDTH(7)) u_read_pointer_sync (
        .clk  (lane_clk),
        .rst_n(lane_rst_n),
        .d    (read_gray_q),
        .q    (read_gray_sync)
    );

    // core side
    pep_sync2 #(.WIDTH(7)) u_write_pointer_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (write_gray_q),
        .q    (write_gray_sync)
    );

    pep_sync2 #(.WIDTH(16)) u_overflow_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (overflow_gray_q),
        .q    (overflow_sync)
    );

    assign write_seen = pointer_to_binary(write_gray_sync);
    assign read_next  = flush ? write_seen_q : read_pointer_q + {6'd0, pop};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_seen_q   <= 7'd0;
            write_moved_q  <= 1'b0;
            read_pointer_q <= 7'd0;
            read_gray_q    <= 7'd0;
        end else begin
            write_seen_q   <= write_seen;
            write_moved_q  <= write_seen != write_seen_q;
            read_pointer_q <= read_next;
            read_gray_q    <= pointer_to_gray(read_next);
        end
    end

    assign head        = storage[read_pointer_q[5:0]];
    assign empty       = read_pointer_q == write_seen_q;
    assign count       = write_seen_q - read_pointer_q;
    assign write_moved = write_moved_q;
    assign overflows   = count_to_binary(overflow_sync);

endmodule
