module pep_fit_energy_table (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic [3:0]        head_ready,
    input  logic [3:0][3:0]   head_slot,
    output logic [3:0]        head_pending,
    output logic [3:0]        head_filed,
    output logic [3:0][12:0]  head_scale,
    output logic [3:0][4:0]   head_cycles,
    input  logic [3:0]        grant_lane,
    input  logic              reserve,
    input  logic [3:0]        reserve_slot,
    input  logic              consume,
    input  logic [3:0]        consume_slot,
    input  logic              file,
    input  logic [3:0]        file_lane,
    input  logic [3:0]        file_slot,
    input  logic [12:0]       file_scale,
    input  logic [4:0]        file_cycles,
    output logic              any_pending
);

    logic [3:0][15:0] pending_q;
    logic [3:0][15:0] filed_q;
    logic [3:0][15:0][12:0] scale;
    logic [3:0][15:0][4:0]  cycles;
    logic [3:0][15:0] reserve_here;
    logic [3:0][15:0] consume_here;
    logic [3:0][15:0] file_here;
    logic [3:0][15:0] clk_entry;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic flags_clk;

        // a lane's flags change only on a grant to its head or on a filing for it
        pep_clock_gate u_flags_gate (
            .clk        (clk),
            .enable     (head_ready[lane] || (file && file_lane[lane]) || !rst_n),
            .test_enable(test_enable),
            .gated_clk  (flags_clk)
        );

        for (genvar slot = 0; slot < 16; slot++) begin : g_slot
            assign reserve_here[lane][slot] = reserve && grant_lane[lane] && reserve_slot == 4'(slot);
            assign consume_here[lane][slot] = consume && grant_lane[lane] && consume_slot == 4'(slot);
            assign file_here[lane][slot] = file && file_lane[lane] && file_slot == 4'(slot);

            // entry flags
            always_ff @(posedge flags_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending_q[lane][slot] <= 1'b0;
                    filed_q[lane][slot] <= 1'b0;
                end else begin
                    if (reserve_here[lane][slot]) begin
                        pending_q[lane][slot] <= 1'b1;
                    end else if (file_here[lane][slot]) begin
                        pending_q[lane][slot] <= 1'b0;
                    end
                    if (file_here[lane][slot]) begin
                        filed_q[lane][slot] <= 1'b1;
                    end else if (consume_here[lane][slot]) begin
                        filed_q[lane][slot] <= 1'b0;
                    end
                end
            end

            // filed scale and job length
            pep_clock_gate u_entry_gate (
                .clk        (clk),
                .enable     (file_here[lane][slot]),
                .test_enable(test_enable),
                .gated_clk  (clk_entry[lane][slot])
            );

            logic [12:0] scale_q;
            logic [4:0]  cycles_q;

            always_ff @(posedge clk_entry[lane][slot] or negedge rst_n) begin
                if (!rst_n) begin
                    scale_q <= '0;
                    cycles_q <= '0;
                end else begin
                    scale_q <= file_scale;
                    cycles_q <= file_cycles;
                end
            end

            assign scale[lane][slot] = scale_q;
            assign cycles[lane][slot] = cycles_q;
        end

        // entry at the lane's head
        assign head_pending[lane] = pending_q[lane][head_slot[lane]];
        assign head_filed[lane] = filed_q[lane][head_slot[lane]];
        assign head_scale[lane] = scale[lane][head_slot[lane]];
        assign head_cycles[lane] = cycles[lane][head_slot[lane]];
    end

    assign any_pending = |pending_q;

endmodule
