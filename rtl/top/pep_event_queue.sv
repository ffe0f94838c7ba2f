module pep_event_queue #(
    parameter int N_FITTERS = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    // low unless given, since the unit's own bench has no scan
    input  logic                      test_enable = 1'b0,
    input  logic [N_FITTERS-1:0]      result_valid,
    input  logic [N_FITTERS-1:0][63:0] result_word,
    output logic [63:0]               evt_data,
    output logic                      evt_valid,
    input  logic                      evt_ready,
    output logic [31:0]               events_sent,
    output logic [31:0]               events_dropped
);

    // a fitter delivers at most one result in 12 cycles, so the buffer holds at most N_FITTERS results
    localparam int MERGE_DEPTH = N_FITTERS > 2 ? 4 : 2;
    localparam int MERGE_BITS = $clog2(MERGE_DEPTH);
    localparam int SKID_DEPTH = 2;

    // merge buffer
    logic [MERGE_DEPTH-1:0][63:0]       merge_q;
    logic [MERGE_BITS-1:0]              merge_head_q;
    logic [MERGE_BITS-1:0]              merge_tail_q;
    logic [MERGE_BITS:0]                merge_count_q;
    logic [N_FITTERS-1:0][MERGE_BITS-1:0] merge_slot;
    logic [MERGE_BITS:0]                arrivals;
    logic                               merge_take;

    always_comb begin
        arrivals = '0;
        for (int i = 0; i < N_FITTERS; i++) begin
            merge_slot[i] = merge_tail_q + arrivals[MERGE_BITS-1:0];
            arrivals      = arrivals + (MERGE_BITS + 1)'(result_valid[i]);
        end
    end

    // the head leaves in every cycle, into the queue or dropped
    assign merge_take = merge_count_q != '0;

    // each entry is clocked only in the cycle that a result lands in it
    for (genvar entry = 0; entry < MERGE_DEPTH; entry++) begin : g_merge
        logic        entry_clk;
        logic        entry_write;
        logic [63:0] entry_word;
        logic [63:0] value_q;

        always_comb begin
            entry_write = 1'b0;
            entry_word  = result_word[0];
            for (int i = 0; i < N_FITTERS; i++) begin
                if (result_valid[i] && merge_slot[i] == MERGE_BITS'(entry)) begin
                    entry_write = 1'b1;
                    entry_word  = result_word[i];
                end
            end
        end

        // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
        pep_clock_gate u_gate (.clk(clk), .enable(entry_write || !rst_n), .test_enable(test_enable), .gated_clk(entry_clk));

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value_q <= 64'd0;
            end else begin
                value_q <= entry_word;
            end
        end

        assign merge_q[entry] = value_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_head_q  <= '0;
            merge_tail_q  <= '0;
            merge_count_q <= '0;
        end else begin
            merge_tail_q  <= merge_tail_q + arrivals[MERGE_BITS-1:0];
            merge_head_q  <= merge_head_q + MERGE_BITS'(merge_take);
            merge_count_q <= merge_count_q + arrivals - (MERGE_BITS + 1)'(merge_take);
        end
    end

    // queue in the event macro, writes first
    logic [8:0]  head_q;
    logic [8:0]  tail_q;
    logic        queue_full;
    logic        queue_empty;
    logic        write_now;
    logic        read_now;
    logic        drop;
    logic        read_allowed;
    logic [63:0] sram_read_data;
    logic        drop_mark_q;

    assign queue_empty = head_q == tail_q;
    assign queue_full  = head_q == {~tail_q[8], tail_q[7:0]};
    assign write_now   = merge_take && !queue_full;
    assign drop        = merge_take && queue_full;
    assign read_now    = !write_now && !queue_empty && read_allowed;

    // drop before: bit 7 of the next word written after a drop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_mark_q <= 1'b0;
        end else if (drop) begin
            drop_mark_q <= 1'b1;
        end else if (write_now) begin
            drop_mark_q <= 1'b0;
        end
    end

    pep_sram_1p_256x64 u_events (
        .clk       (clk),
        .enable    (write_now || read_now),
        .write     (write_now),
        .addr      (write_now ? tail_q[7:0] : head_q[7:0]),
        .write_data({merge_q[merge_head_q][63:8], drop_mark_q, merge_q[merge_head_q][6:0]}),
        .read_data (sram_read_data)
    );

    // formatter pipeline
    logic              read_pending_q;
    logic              data_valid_q;
    logic [63:0]       data_q;
    logic [SKID_DEPTH-1:0][63:0] skid_q;
    logic [1:0]        skid_count_q;
    logic [1:0]        skid_left;
    logic [1:0]        outstanding_q;
    logic              ready_q;
    logic              evt_valid_q;
    logic [63:0]       evt_data_q;
    logic              load;
    logic              skid_pop;
    logic              skid_push;
    logic              transfer;

    // a read is issued only while every word in flight has a skid entry to land in
    assign load         = ready_q && (skid_count_q != 2'd0 || data_valid_q);
    assign read_allowed = outstanding_q - 2'(load) < 2'(SKID_DEPTH);
    assign skid_pop     = load && skid_count_q != 2'd0;
    assign skid_push    = data_valid_q && !(load && skid_count_q == 2'd0);
    assign skid_left    = skid_count_q - 2'(skid_pop);
    assign transfer     = evt_valid_q && ready_q;

    logic        data_clk;
    logic        skid_front_clk;
    logic        skid_back_clk;
    logic        skid_front_load;
    logic        skid_back_load;
    logic [63:0] skid_front_q;
    logic [63:0] skid_back_q;

    // the read word and the skid entries are clocked only when they load
    assign skid_front_load = skid_pop || (skid_push && !skid_left[0]);
    assign skid_back_load  = skid_push && skid_left[0];

    pep_clock_gate u_data_gate (.clk(clk), .enable(read_pending_q || !rst_n), .test_enable(test_enable), .gated_clk(data_clk));
    pep_clock_gate u_skid_front_gate (.clk(clk), .enable(skid_front_load || !rst_n), .test_enable(test_enable), .gated_clk(skid_front_clk));
    pep_clock_gate u_skid_back_gate (.clk(clk), .enable(skid_back_load || !rst_n), .test_enable(test_enable), .gated_clk(skid_back_clk));

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 64'd0;
        end else begin
            data_q <= sram_read_data;
        end
    end

    // a pop moves the back entry forward, and a push in the same cycle lands in the front one
    always_ff @(posedge skid_front_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_front_q <= 64'd0;
        end else if (skid_push && !skid_left[0]) begin
            skid_front_q <= data_q;
        end else begin
            skid_front_q <= skid_back_q;
        end
    end

    always_ff @(posedge skid_back_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_back_q <= 64'd0;
        end else begin
            skid_back_q <= data_q;
        end
    end

    assign skid_q = {skid_back_q, skid_front_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q         <= 9'd0;
            tail_q         <= 9'd0;
            read_pending_q <= 1'b0;
            data_valid_q   <= 1'b0;
            skid_count_q   <= 2'd0;
            outstanding_q  <= 2'd0;
            ready_q        <= 1'b0;
            evt_valid_q    <= 1'b0;
            evt_data_q     <= 64'd0;
        end else begin
            tail_q         <= tail_q + 9'(write_now);
            head_q         <= head_q + 9'(read_now);
            read_pending_q <= read_now;
            data_valid_q   <= read_pending_q;
            skid_count_q  <= skid_left + 2'(skid_push);
            outstanding_q <= outstanding_q + 2'(read_now) - 2'(load);

            // the port moves only after an edge with evt_ready high
            ready_q <= evt_ready;
            if (ready_q) begin
                evt_valid_q <= load;
                if (load) begin
                    evt_data_q <= skid_count_q != 2'd0 ? skid_q[0] : data_q;
                end
            end
        end
    end

    // stream counters, the drop a cycle late to keep its carry chain off the queue compare
    logic        drop_q;
    logic [31:0] sent_q;
    logic [31:0] dropped_q;
    logic        sent_clk;
    logic        dropped_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q <= 1'b0;
        end else begin
            drop_q <= drop;
        end
    end

    pep_clock_gate u_sent_gate (.clk(clk), .enable(transfer || !rst_n), .test_enable(test_enable), .gated_clk(sent_clk));
    pep_clock_gate u_dropped_gate (.clk(clk), .enable(drop_q || !rst_n), .test_enable(test_enable), .gated_clk(dropped_clk));

    always_ff @(posedge sent_clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_q <= 32'd0;
        end else begin
            sent_q <= sent_q + 32'd1;
        end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_q <= 32'd0;
        end else begin
            dropped_q <= dropped_q + 32'd1;
        end
    end

    assign evt_valid      = evt_valid_q;
    assign evt_data       = evt_data_q;
    assign events_sent    = sent_q;
    assign events_dropped = dropped_q;

endmodule
