module pep_top_regs (
    input  logic        ring_clk,
    input  logic        ring_pin_rst_n,
    input  logic        core_clk,
    input  logic        core_pin_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic [7:0]  ring_din,
    output logic [7:0]  ring_dout,
    output logic [7:0]  ring_to_lanes,
    input  logic [7:0]  ring_from_lanes,
    input  logic        lanes_idle,
    input  logic        fitters_idle,
    input  logic [31:0] jobs_isolated,
    input  logic [31:0] jobs_retrig,
    input  logic [31:0] fit_cycles_max,
    input  logic [31:0] retrig_cycles_max,
    input  logic [31:0] pair_cycles_max,
    input  logic [31:0] events_sent,
    input  logic [31:0] events_dropped,
    input  logic [31:0] windows_aborted,
    input  logic [31:0] partner_dropped,
    input  logic [31:0] align_attempts,
    input  logic [31:0] align_fails,
    input  logic [19:0] frame_index,
    input  logic [3:0]  lanes_in_set,
    input  logic        aligning,
    output logic        mem_write,
    output logic        mem_target,
    output logic [11:0] mem_addr,
    output logic [63:0] mem_data
);

    localparam int REQUEST_WIDTH = 78;
    localparam int BANK_WIDTH = 14 * 32 + 20 + 6;

    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_SNAPSHOT    = 16'h0004;
    localparam logic [15:0] ADDR_MEM_ADDR    = 16'h0005;
    localparam logic [15:0] ADDR_MEM_DATA_LO = 16'h0006;
    localparam logic [15:0] ADDR_MEM_DATA_HI = 16'h0007;
    localparam logic [31:0] ID_VALUE         = 32'h50455000;

    // crossing to the core
    logic                     ring_side_rst_n;
    logic                     request_valid;
    logic [REQUEST_WIDTH-1:0] request_data;
    logic [REQUEST_WIDTH-1:0] held_data;
    logic [REQUEST_WIDTH-1:0] replay_data;
    logic                     request_busy;
    logic                     request_taken;
    logic                     restarted;
    logic                     replayed;
    logic                     core_valid;
    logic [REQUEST_WIDTH-1:0] core_data;

    pep_ring_bridge #(
        .REQUEST_WIDTH(REQUEST_WIDTH)
    ) u_bridge (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_pin_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_pin_rst_n),
        .test_mode      (test_mode),
        .ring_side_rst_n(ring_side_rst_n),
        .core_side_rst_n(),
        .request_valid  (request_valid),
        .request_data   (request_data),
        .held_data      (held_data),
        .replay_data    (replay_data),
        .request_busy   (request_busy),
        .request_taken  (request_taken),
        .restarted      (restarted),
        .replayed       (replayed),
        .core_valid     (core_valid),
        .core_data      (core_data)
    );

    // ring stages around the top node
    logic [7:0] ring_in_q;
    logic [7:0] ring_out_q;

    always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            ring_in_q  <= 8'h00;
            ring_out_q <= 8'h00;
        end else begin
            ring_in_q  <= ring_din;
            ring_out_q <= ring_from_lanes;
        end
    end

    assign ring_dout = ring_out_q;

    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] read_data;
    logic        addr_unknown;
    logic        write_strobe;
    logic [31:0] write_data;
    logic        write_refused;

    pep_ring_node #(
        .NODE_ID(3'd0)
    ) u_node (
        .clk          (ring_clk),
        .rst_n        (ring_side_rst_n),
        .din          (ring_in_q),
        .dout         (ring_to_lanes),
        .access       (),
        .access_write (access_write),
        .access_addr  (access_addr),
        .read_data    (read_data),
        .addr_unknown (addr_unknown),
        .write_strobe (write_strobe),
        .write_data   (write_data),
        .write_refused(write_refused)
    );

    // ring-side registers
    logic        mem_target_q;
    logic [11:0] mem_addr_q;
    logic [31:0] mem_data_lo_q;
    logic [31:0] ring_refused_q;
    logic [31:0] refused_count;
    logic [11:0] mem_addr_next;
    logic        core_write;
    logic        is_snapshot;
    logic        write_sent;

    assign is_snapshot   = access_addr == ADDR_SNAPSHOT;
    assign core_write    = is_snapshot || access_addr == ADDR_MEM_DATA_HI;
    assign write_refused = core_write && request_busy;
    assign write_sent    = write_strobe && core_write && !request_busy;
    assign request_valid = write_sent;

    // A snapshot carries the ring-side counter across in place of the low data word, as it stands after
    // the edge's restart, and one passed across again after a core reset carries the count after that reset.
    assign refused_count = restarted ? 32'd0 : ring_refused_q;
    assign request_data  = {is_snapshot, mem_target_q, mem_addr_q, write_data,
                            is_snapshot ? refused_count : mem_data_lo_q};
    assign replay_data   = held_data[77] ? {held_data[77:32], refused_count} : held_data;

    // templates count words, coefficients count macros 0 to 5 of each pixel
    always_comb begin
        if (mem_target_q) begin
            mem_addr_next = {mem_addr_q[11:6], mem_addr_q[5:0] + 6'd1};
        end else if (mem_addr_q[2:0] >= 3'd5) begin
            mem_addr_next = {mem_addr_q[11:3] + 9'd1, 3'd0};
        end else begin
            mem_addr_next = {mem_addr_q[11:3], mem_addr_q[2:0] + 3'd1};
        end
    end

    always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            mem_target_q  <= 1'b0;
            mem_addr_q    <= 12'd0;
            mem_data_lo_q <= 32'd0;
        end else if (write_strobe) begin
            if (access_addr == ADDR_MEM_ADDR) begin
                mem_target_q <= write_data[31];
                mem_addr_q   <= write_data[11:0];
            end
            if (access_addr == ADDR_MEM_DATA_LO) begin
                mem_data_lo_q <= write_data;
            end
            if (write_sent && !is_snapshot) begin
                mem_addr_q <= mem_addr_next;
            end
        end
    end

    // restarted follows every reset of the crossing, the core's included
    always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            ring_refused_q <= 32'd0;
        end else if (restarted) begin
            // a write refused on the restarting edge is the first of the new count
            ring_refused_q <= 32'(write_strobe && write_refused);
        end else begin
            ring_refused_q <= ring_refused_q + 32'(write_strobe && write_refused);
        end
    end

    // processing disabled, where the fitters' idle also covers the ready windows
    logic disabled_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            disabled_q <= 1'b0;
        end else begin
            disabled_q <= lanes_idle && fitters_idle;
        end
    end

    // memory writes from the ring
    logic        core_snapshot;
    logic        core_mem_request;
    logic        macro_valid;
    logic        mem_refused;
    logic [31:0] mem_writes_q;
    logic [31:0] mem_refused_q;

    assign core_snapshot    = core_valid && core_data[77];
    assign core_mem_request = core_valid && !core_data[77];
    assign macro_valid      = core_data[76] || core_data[66:65] != 2'b11;
    assign mem_write        = core_mem_request && disabled_q && macro_valid;
    assign mem_refused      = core_mem_request && !(disabled_q && macro_valid);
    assign mem_target       = core_data[76];
    assign mem_addr         = core_data[75:64];
    assign mem_data         = core_data[63:0];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mem_writes_q  <= 32'd0;
            mem_refused_q <= 32'd0;
        end else begin
            mem_writes_q  <= mem_writes_q + 32'(mem_write);
            mem_refused_q <= mem_refused_q + 32'(mem_refused);
        end
    end

    // snapshot bank
    logic [BANK_WIDTH-1:0] bank_live;
    logic [BANK_WIDTH-1:0] bank;
    logic                  bank_valid;
    logic [15:0][31:0]     bank_words;

    assign bank_live = {core_data[31:0], mem_refused_q, mem_writes_q, aligning, lanes_in_set, disabled_q,
                        frame_index, align_fails, align_attempts, partner_dropped, windows_aborted,
                        events_dropped, events_sent, pair_cycles_max, retrig_cycles_max, fit_cycles_max,
                        jobs_retrig, jobs_isolated};

    pep_ring_snapshot #(
        .WIDTH(BANK_WIDTH)
    ) u_snapshot (
        .core_clk    (core_clk),
        .test_enable (test_mode),
        .take        (core_snapshot),
        .live        (bank_live),
        .bank        (bank),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_side_rst_n),
        .sent        (write_sent && is_snapshot),
        .taken       (request_taken),
        .request_busy(request_busy),
        .restarted   (restarted),
        .replayed    (replayed),
        .bank_valid  (bank_valid)
    );

    assign bank_words[10:0] = bank[351:0];
    assign bank_words[11]   = {12'd0, bank[371:352]};
    assign bank_words[12]   = {23'd0, bank[377], bank[376:373], 3'd0, bank[372]};
    assign bank_words[13]   = bank[409:378];
    assign bank_words[14]   = bank[441:410];
    assign bank_words[15]   = bank[473:442];

    // register reads
    always_comb begin
        read_data    = 32'd0;
        addr_unknown = 1'b0;
        if (access_write) begin
            addr_unknown = !(core_write || access_addr == ADDR_MEM_ADDR || access_addr == ADDR_MEM_DATA_LO);
        end else begin
            case (access_addr)
                ADDR_ID:          read_data = ID_VALUE;
                ADDR_MEM_ADDR:    read_data = {mem_target_q, 19'd0, mem_addr_q};
                ADDR_MEM_DATA_LO: read_data = mem_data_lo_q;
                default: begin
                    if (access_addr[15:4] == 12'h001) begin
                        read_data = bank_valid ? bank_words[access_addr[3:0]] : 32'd0;
                    end else begin
                        addr_unknown = 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
