module pep_ring_node #(
    parameter logic [2:0] NODE_ID          = 3'd0,
    parameter bit         NUMBER_FROM_HOPS = 1'b0,
    parameter logic [2:0] LAST_NODE        = 3'd4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  din,
    output logic [7:0]  dout,
    output logic        access,
    output logic        access_write,
    output logic [15:0] access_addr,
    input  logic [31:0] read_data,
    input  logic        addr_unknown,
    output logic        write_strobe,
    output logic [31:0] write_data,
    input  logic        write_refused
);

    logic [7:0]  din_q;
    logic [2:0]  position_q;
    logic        own_q;
    logic [31:0] data_q;
    logic        unknown_q;

    logic        header;
    logic [2:0]  number;
    logic [2:0]  next_hop;
    logic        in_data;
    logic        replace;
    logic [31:0] shift_in;
    logic [2:0]  status;

    // packet framing, with position 0 between packets
    assign header   = position_q == 3'd0 && din_q[7];
    assign in_data  = position_q >= 3'd3 && position_q <= 3'd6;

    // header bits 2:0 carry the hop count between nodes, so identical partitions find their number
    assign number   = NUMBER_FROM_HOPS ? din_q[2:0] : NODE_ID;
    assign next_hop = (number == LAST_NODE) ? 3'd0 : number + 3'd1;

    // read data replaces bytes 3 to 6
    assign replace  = in_data && own_q && !access_write;
    assign shift_in = (position_q == 3'd3 && replace) ? read_data : data_q;
    assign status   = {write_strobe && write_refused, unknown_q, 1'b1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            din_q        <= 8'h00;
            dout         <= 8'h00;
            position_q   <= 3'd0;
            own_q        <= 1'b0;
            access       <= 1'b0;
            access_write <= 1'b0;
            access_addr  <= 16'h0000;
            data_q       <= 32'h0000_0000;
            unknown_q    <= 1'b0;
            write_strobe <= 1'b0;
        end else begin
            din_q        <= din;
            access       <= own_q && position_q == 3'd2;
            write_strobe <= own_q && access_write && !unknown_q && position_q == 3'd6;

            if (header) begin
                position_q <= 3'd1;
                own_q      <= din_q[5:3] == number;
            end else if (position_q != 3'd0) begin
                position_q <= position_q + 3'd1;
            end

            if (header && din_q[5:3] == number) begin
                access_write <= din_q[6];
            end

            if (own_q && position_q == 3'd1) begin
                access_addr[15:8] <= din_q;
            end

            if (own_q && position_q == 3'd2) begin
                access_addr[7:0] <= din_q;
            end

            // read_data and addr_unknown are taken at the edge that ends the cycle in which access is high
            if (own_q && position_q == 3'd3) begin
                unknown_q <= addr_unknown;
            end

            if (in_data) begin
                data_q <= {shift_in[23:0], din_q};
            end

            if (header) begin
                dout <= {din_q[7:3], next_hop};
            end else if (replace) begin
                dout <= shift_in[31:24];
            end else if (own_q && position_q == 3'd7) begin
                dout <= din_q | {5'b00000, status};
            end else begin
                dout <= din_q;
            end
        end
    end

    assign write_data = data_q;

endmodule
