module pep_lane_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        write_a_valid,
    input  logic [7:0]  write_a_addr,
    input  logic [31:0] write_a_data,
    input  logic [1:0]  write_a_mask,
    input  logic        write_a_last,
    input  logic        write_b_valid,
    input  logic [7:0]  write_b_addr,
    input  logic [31:0] write_b_data,
    input  logic [1:0]  write_b_mask,
    input  logic        write_b_last,
    output logic        completed,
    output logic [3:0]  completed_slot,
    output logic        write_idle,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic [42:0] entry [8];
    logic [2:0]  head_q;
    logic [2:0]  tail_q;
    logic [3:0]  count_q;
    logic        empty;
    logic [42:0] write_a;
    logic [42:0] write_b;
    logic        queue_a;
    logic [42:0] next_write;
    logic        next_valid;

    logic        port_valid_q;
    logic        port_last_q;
    logic [7:0]  port_addr_q;
    logic [31:0] port_data_q;
    logic [1:0]  port_mask_q;
    logic        port_clk;

    logic        read_pending_q;
    logic        read_clk;
    logic [31:0] read_word;
    logic [31:0] read_data_q;

    // write queue for the second write of a word
    assign write_a      = {write_a_last, write_a_mask, write_a_addr, write_a_data};
    assign write_b      = {write_b_last, write_b_mask, write_b_addr, write_b_data};
    assign empty        = count_q == 4'd0;
    assign queue_a      = !empty && write_a_valid;
    assign next_write   = empty ? write_a : entry[head_q];
    assign next_valid   = !empty || write_a_valid;

    // with the queue empty the first write goes straight to the port and the second to the tail
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_clk;
        logic        load_a;
        logic        load_b;
        logic [42:0] value_q;

        assign load_a = queue_a && tail_q == i[2:0];
        assign load_b = write_b_valid && (empty ? tail_q : tail_q + 3'd1) == i[2:0];

        // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
        pep_clock_gate u_gate (
            .clk        (clk),
            .enable     (load_a || load_b || !rst_n),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value_q <= 43'd0;
            end else begin
                value_q <= load_a ? write_a : write_b;
            end
        end

        assign entry[i] = value_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q       <= 3'd0;
            tail_q       <= 3'd0;
            count_q      <= 4'd0;
            port_valid_q <= 1'b0;
        end else begin
            tail_q       <= tail_q + {2'd0, queue_a} + {2'd0, write_b_valid};
            head_q       <= head_q + {2'd0, !empty};
            count_q      <= count_q + {3'd0, queue_a} + {3'd0, write_b_valid} - {3'd0, !empty};
            port_valid_q <= next_valid;
        end
    end

    // port B of the window macro
    pep_clock_gate u_port_gate (.clk(clk), .enable(next_valid || !rst_n), .test_enable(test_enable), .gated_clk(port_clk));

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_last_q <= 1'b0;
            port_mask_q <= 2'b00;
            port_addr_q <= 8'd0;
            port_data_q <= 32'h0000_0000;
        end else begin
            {port_last_q, port_mask_q, port_addr_q, port_data_q} <= next_write;
        end
    end

    pep_sram_2p_256x32 u_window (
        .read_clk    (clk),
        .read_enable (read_enable),
        .read_addr   (read_addr),
        .read_data   (read_word),
        .write_clk   (clk),
        .write_enable(port_valid_q),
        .write_addr  (port_addr_q),
        .write_data  (port_data_q),
        .write_mask  ({{16{port_mask_q[1]}}, {16{port_mask_q[0]}}})
    );

    // a window enters the ready queue at the edge that writes its last word
    assign completed      = port_valid_q && port_last_q;
    assign completed_slot = port_addr_q[7:4];
    assign write_idle     = empty && !port_valid_q && !write_a_valid;

    // read port, data held until the next request's word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_q <= 1'b0;
        end else begin
            read_pending_q <= read_enable;
        end
    end

    pep_clock_gate u_read_gate (.clk(clk), .enable(read_pending_q || !rst_n), .test_enable(test_enable), .gated_clk(read_clk));

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= 32'h0000_0000;
        end else begin
            read_data_q <= read_word;
        end
    end

    assign read_data = read_data_q;

endmodule
