module pep_sram_2p_256x32 (
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask
);

    logic [31:0] unused_b_dout;

    // port A reads, port B writes; bist inputs tied inactive and both delay pins to 1
    RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
        .A_CLK      (read_clk),
        .A_MEN      (read_enable),
        .A_WEN      (1'b0),
        .A_REN      (read_enable),
        .A_ADDR     (read_addr),
        .A_DIN      (32'b0),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       (32'b0),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'b0),
        .A_BIST_DIN (32'b0),
        .A_BIST_BM  (32'b0),
        .B_CLK      (write_clk),
        .B_MEN      (write_enable),
        .B_WEN      (write_enable),
        .B_REN      (1'b0),
        .B_ADDR     (write_addr),
        .B_DIN      (write_data),
        .B_DLY      (1'b1),
        .B_DOUT     (unused_b_dout),
        .B_BM       (write_mask),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'b0),
        .B_BIST_DIN (32'b0),
        .B_BIST_BM  (32'b0)
    );

endmodule
