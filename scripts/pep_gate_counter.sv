package pep_gate_count_pkg;

    int file = open_counts();
    realtime step_ns = sample_step();

    function automatic int open_counts();
        string name;
        int handle;
        if (!$value$plusargs("gate_counts=%s", name)) begin
            $fatal(1, "gate counter: no +gate_counts=FILE");
        end
        handle = $fopen(name, "w");
        if (handle == 0) begin
            $fatal(1, "gate counter: cannot write %s", name);
        end
        $fdisplay(handle, "# time_ns instance clk_edges gated_edges");
        return handle;
    endfunction

    function automatic realtime sample_step();
        realtime step = 10000.0;
        if ($value$plusargs("gate_step_ns=%f", step) && step <= 0.0) begin
            $fatal(1, "gate counter: +gate_step_ns must be positive");
        end
        return step;
    endfunction

endpackage

module pep_gate_counter (
    input logic clk,
    input logic gated_clk
);

    import pep_gate_count_pkg::*;

    string  path;
    longint clk_edges = 0;
    longint gated_edges = 0;

    initial begin
        path = $sformatf("%m");
    end

    always @(posedge clk) begin
        clk_edges++;
    end

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    function automatic void write_counts();
        $fdisplay(file, "%0.0f %s %0d %0d", $realtime / 1ns, path, clk_edges, gated_edges);
    endfunction

    initial begin
        forever begin
            #(step_ns * 1ns);
            write_counts();
        end
    end

    final begin
        write_counts();
    end

endmodule

bind pep_clock_gate pep_gate_counter u_gate_counter (.clk(clk), .gated_clk(gated_clk));
