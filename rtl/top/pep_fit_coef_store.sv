module pep_fit_coef_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         write,
    input  logic [11:0]  write_addr,
    input  logic [63:0]  write_data,
    input  logic         read,
    input  logic [8:0]   pixel,
    output logic [383:0] read_data
);

    logic [5:0]       enable_q;
    logic             write_q;
    logic [8:0]       addr_q;
    logic             capture_q;
    logic [5:0][63:0] macro_data;
    logic [5:0]       clk_capture;

    // macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
            write_q <= 1'b0;
            addr_q <= '0;
            capture_q <= 1'b0;
        end else begin
            for (int macro = 0; macro < 6; macro++) begin
                enable_q[macro] <= write ? write_addr[2:0] == 3'(macro) : read;
            end
            write_q <= write;
            addr_q <= write ? write_addr[11:3] : pixel;
            capture_q <= |enable_q && !write_q;
        end
    end

    for (genvar macro = 0; macro < 6; macro++) begin : g_macro
        pep_sram_1p_512x64 u_ram (
            .clk       (clk),
            .enable    (enable_q[macro]),
            .write     (write_q),
            .addr      (addr_q),
            .write_data(write_data),
            .read_data (macro_data[macro])
        );

        // read data registered beside the macro
        pep_clock_gate u_capture_gate (
            .clk        (clk),
            .enable     (capture_q),
            .test_enable(test_enable),
            .gated_clk  (clk_capture[macro])
        );

        logic [63:0] data_q;

        always_ff @(posedge clk_capture[macro] or negedge rst_n) begin
            if (!rst_n) begin
                data_q <= '0;
            end else begin
                data_q <= macro_data[macro];
            end
        end

        assign read_data[64*macro+:64] = data_q;
    end

endmodule
