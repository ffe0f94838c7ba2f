module pep_lane_registers (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         test_mode,
    input  logic         test_enable,
    input  logic [7:0]   ring_din,
    output logic [7:0]   ring_dout,
    output logic         enable,
    output logic [3:0]   shift,
    output logic [15:0]  slope_threshold,
    output logic [5:0]   holdoff_length,
    input  logic [2:0]   state,
    output logic         pixel_write,
    output logic [6:0]   pixel_tone,
    output logic [31:0]  pixel_data,
    input  logic         pixel_written,
    output logic         pixel_refused,
    input  logic [287:0] counts,
    input  logic [15:0]  overflows,
    input  logic [15:0]  slots_free
);

    localparam int REQUEST_WIDTH = 41;
    localparam int BANK_WIDTH    = 355;

    localparam logic [15:0] ID              = 16'h0000;
    localparam logic [15:0] CONTROL         = 16'h0001;
    localparam logic [15:0] SLOPE_THRESHOLD = 16'h0002;
    localparam logic [15:0] HOLDOFF         = 16'h0003;
    localparam logic [15:0] SNAPSHOT        = 16'h0004;
    localparam logic [15:0] PIXEL_ADDR      = 16'h0005;
    localparam logic [15:0] PIXEL_DATA      = 16'h0006;

    logic                     ring_side_rst_n;
    logic                     core_side_rst_n;
    logic                     request_valid;
    logic [REQUEST_WIDTH-1:0] request_data;
    logic [REQUEST_WIDTH-1:0] held_data;
    logic [REQUEST_WIDTH-1:0] replay_data;
    logic [31:0]              refused_count;
    logic                     request_busy;
    logic                     request_taken;
    logic                     restarted;
    logic                     replayed;
    logic                     core_valid;
    logic [REQUEST_WIDTH-1:0] core_data;

    logic                     access;
    logic                     access_write;
    logic [15:0]              access_addr;
    logic [31:0]              read_data;
    logic                     addr_unknown;
    logic                     write_strobe;
    logic [31:0]              write_data;
    logic                     write_refused;
    logic [1:0]               lane_number;

    logic                     in_bank;
    logic                     readable;
    logic                     writable;
    logic                     needs_core;
    logic                     memory_request;
    logic                     config_request;
    logic                     config_write;
    logic                     snapshot_sent;
    logic [31:0]              ring_refused;
    logic [31:0]              bank_word;
    logic [BANK_WIDTH-1:0]    live;
    logic [BANK_WIDTH-1:0]    bank;
    logic                     bank_valid;
    logic                     unused_access;

    logic                     config_write_clk;
    logic                     enable_q;
    logic [3:0]               shift_q;
    logic [15:0]              slope_q;
    logic [5:0]               holdoff_q;
    logic [6:0]               pixel_addr_q;
    logic                     dirty_q;

    logic                     core_config;
    logic                     core_pixel;
    logic                     core_snapshot;
    logic                     config_clk;
    logic                     enable_c_q;
    logic [3:0]               shift_c_q;
    logic [15:0]              slope_c_q;
    logic [5:0]               holdoff_c_q;
    logic                     pending_q;

    // ring node, its position and the crossing
    pep_ring_node #(.NUMBER_FROM_HOPS(1'b1)) u_node (
        .clk          (ring_clk),
        .rst_n        (ring_side_rst_n),
        .din          (ring_din),
        .dout         (ring_dout),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .read_data    (read_data),
        .addr_unknown (addr_unknown),
        .write_strobe (write_strobe),
        .write_data   (write_data),
        .write_refused(write_refused)
    );

    pep_lane_ring_position u_position (
        .clk        (ring_clk),
        .rst_n      (ring_side_rst_n),
        .start      (ring_din[7]),
        .hops       (ring_din[1:0]),
        .lane_number(lane_number)
    );

    pep_ring_bridge #(.REQUEST_WIDTH(REQUEST_WIDTH)) u_bridge (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .ring_side_rst_n(ring_side_rst_n),
        .core_side_rst_n(core_side_rst_n),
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

    // the read mux follows access_addr alone, so it is settled by the edge after access
    assign unused_access = access;

    // address decode
    assign in_bank    = access_addr[15:4] == 12'h001 && access_addr[3:0] <= 4'hc;
    assign readable   = access_addr == ID || access_addr == CONTROL || access_addr == SLOPE_THRESHOLD
                     || access_addr == HOLDOFF || access_addr == PIXEL_ADDR || in_bank;
    assign writable   = access_addr == CONTROL || access_addr == SLOPE_THRESHOLD || access_addr == HOLDOFF
                     || access_addr == SNAPSHOT || access_addr == PIXEL_ADDR || access_addr == PIXEL_DATA;
    assign addr_unknown = access_write ? !writable : !readable;

    // snapshot bank, in the order of the registers 0x0010 to 0x001c
    assign live = {counts[287:128], overflows, counts[127:64], state, slots_free, counts[63:0], core_data[31:0]};

    always_comb begin
        case (access_addr[3:0])
            4'h0: bank_word = bank[354:323];
            4'h1: bank_word = bank[322:291];
            4'h2: bank_word = bank[290:259];
            4'h3: bank_word = bank[258:227];
            4'h4: bank_word = bank[226:195];
            4'h5: bank_word = {16'h0000, bank[194:179]};
            4'h6: bank_word = bank[178:147];
            4'h7: bank_word = bank[146:115];
            4'h8: bank_word = {29'd0, bank[114:112]};
            4'h9: bank_word = {16'h0000, bank[111:96]};
            4'ha: bank_word = bank[95:64];
            4'hb: bank_word = bank[63:32];
            default: bank_word = bank[31:0];
        endcase
    end

    always_comb begin
        read_data = 32'h0000_0000;
        if (in_bank) begin
            read_data = bank_valid ? bank_word : 32'h0000_0000;
        end else if (access_addr == ID) begin
            read_data = {30'h1411_5404, lane_number};
        end else if (access_addr == CONTROL) begin
            read_data = {20'h00000, shift_q, 7'd0, enable_q};
        end else if (access_addr == SLOPE_THRESHOLD) begin
            read_data = {16'h0000, slope_q};
        end else if (access_addr == HOLDOFF) begin
            read_data = {26'd0, holdoff_q};
        end else if (access_addr == PIXEL_ADDR) begin
            read_data = {25'd0, pixel_addr_q};
        end
    end

    // ring writes, strobed by the node for writable addresses only
    assign needs_core     = access_addr == SNAPSHOT || access_addr == PIXEL_DATA;
    assign config_write   = write_strobe && (access_addr == CONTROL || access_addr == SLOPE_THRESHOLD || access_addr == HOLDOFF);
    assign write_refused  = needs_core && request_busy;
    assign memory_request = write_strobe && needs_core && !request_busy;
    assign config_request = dirty_q && !request_busy && !memory_request;
    assign request_valid  = memory_request || config_request;
    assign snapshot_sent  = memory_request && access_addr == SNAPSHOT;

    always_comb begin
        if (!memory_request) begin
            request_data = {2'b00, 12'h000, enable_q, shift_q, slope_q, holdoff_q};
        end else if (access_addr == SNAPSHOT) begin
            request_data = {2'b10, 7'd0, refused_count};
        end else begin
            request_data = {2'b01, pixel_addr_q, write_data};
        end
    end

    // A snapshot carries the count as it stands after the edge's restart, and one passed across again
    // after a core reset carries the count after that reset.
    assign refused_count = restarted ? 32'd0 : ring_refused;
    assign replay_data   = held_data[40] ? {held_data[40:32], refused_count} : held_data;

    // the gate is held open in reset, so that its registers clear even in a simulation that starts in reset
    pep_clock_gate u_ring_gate (.clk(ring_clk), .enable(write_strobe || !ring_side_rst_n), .test_enable(test_enable), .gated_clk(config_write_clk));

    always_ff @(posedge config_write_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            enable_q     <= 1'b0;
            shift_q      <= 4'd4;
            slope_q      <= 16'h0000;
            holdoff_q    <= 6'd0;
            pixel_addr_q <= 7'd0;
        end else begin
            if (access_addr == CONTROL) begin
                enable_q <= write_data[0];
                shift_q  <= write_data[11:8];
            end
            if (access_addr == SLOPE_THRESHOLD) begin
                slope_q <= write_data[15:0];
            end
            if (access_addr == HOLDOFF) begin
                holdoff_q <= write_data[5:0];
            end
            if (access_addr == PIXEL_ADDR) begin
                pixel_addr_q <= write_data[6:0];
            end else if (memory_request && access_addr == PIXEL_DATA) begin
                pixel_addr_q <= pixel_addr_q + 7'd1;
            end
        end
    end

    // the configuration is copied again after every write and every restart of the crossing
    always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
        if (!ring_side_rst_n) begin
            dirty_q <= 1'b0;
        end else begin
            dirty_q <= config_write || restarted || (dirty_q && !config_request);
        end
    end

    // restarted follows every reset of the crossing, the core's included
    pep_lane_counter u_ring_refused (
        .clk        (ring_clk),
        .rst_n      (ring_side_rst_n),
        .test_enable(test_enable),
        .clear      (restarted),
        .increment  (write_strobe && write_refused),
        .value      (ring_refused)
    );

    pep_ring_snapshot #(.WIDTH(BANK_WIDTH)) u_snapshot (
        .core_clk    (core_clk),
        .test_enable (test_enable),
        .take        (core_snapshot),
        .live        (live),
        .bank        (bank),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_side_rst_n),
        .sent        (snapshot_sent),
        .taken       (request_taken),
        .request_busy(request_busy),
        .restarted   (restarted),
        .replayed    (replayed),
        .bank_valid  (bank_valid)
    );

    // core copy of the configuration, and pixel-state writes
    assign core_snapshot = core_valid && core_data[40];
    assign core_pixel    = core_valid && !core_data[40] && core_data[39];
    assign core_config   = core_valid && !core_data[40] && !core_data[39];
    assign pixel_refused = core_pixel && state != 3'd0;

    pep_clock_gate u_config_gate (.clk(core_clk), .enable(core_config || !core_side_rst_n), .test_enable(test_enable), .gated_clk(config_clk));

    always_ff @(posedge config_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            enable_c_q  <= 1'b0;
            shift_c_q   <= 4'd4;
            slope_c_q   <= 16'h0000;
            holdoff_c_q <= 6'd0;
        end else begin
            enable_c_q  <= core_data[26];
            shift_c_q   <= (core_data[25:22] == 4'd0) ? 4'd1 : core_data[25:22];
            slope_c_q   <= core_data[21:6];
            holdoff_c_q <= core_data[5:0];
        end
    end

    always_ff @(posedge core_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            pending_q <= 1'b0;
        end else begin
            pending_q <= (core_pixel && state == 3'd0) || (pending_q && !pixel_written);
        end
    end

    assign enable          = enable_c_q;
    assign shift           = shift_c_q;
    assign slope_threshold = slope_c_q;
    assign holdoff_length  = holdoff_c_q;
    assign pixel_write     = pending_q;
    assign pixel_tone      = core_data[38:32];
    assign pixel_data      = core_data[31:0];

endmodule
