module pep_fit_template_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        write,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data,
    input  logic        start,
    input  logic [1:0]  lane,
    input  logic [4:0]  offset,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic [5:0]  addr_q;
    logic [2:0]  remaining_q;
    logic        capture_q;
    logic [63:0] macro_data;
    logic        clk_capture;

    // a retrigger job reads words offset/4 onwards, six of them if the offset is a multiple of 4, else seven
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= '0;
            remaining_q <= '0;
            capture_q <= 1'b0;
        end else begin
            enable_q <= write || start || remaining_q != 3'd0;
            write_q <= write;
            if (write) begin
                addr_q <= write_addr;
            end else if (start) begin
                addr_q <= {lane, 1'b0, offset[4:2]};
            end else begin
                addr_q <= addr_q + 6'd1;
            end
            if (start) begin
                remaining_q <= offset[1:0] == 2'd0 ? 3'd5 : 3'd6;
            end else if (remaining_q != 3'd0) begin
                remaining_q <= remaining_q - 3'd1;
            end
            capture_q <= enable_q && !write_q;
        end
    end

    pep_sram_1p_64x64 u_ram (
        .clk       (clk),
        .enable    (enable_q),
        .write     (write_q),
        .addr      (addr_q),
        .write_data(write_data),
        .read_data (macro_data)
    );

    // read data registered beside the macro
    pep_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture_q),
        .test_enable(test_enable),
        .gated_clk  (clk_capture)
    );

    always_ff @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
