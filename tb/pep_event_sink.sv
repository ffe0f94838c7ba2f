`timescale 1ns/1ps

module pep_event_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready
);
  import pep_tb_pkg::*;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALLS = 2;
  localparam int HOLD = 3;

  int mode = ALWAYS;
  int ready_percent = 50;
  int stall_low = 1000;
  int stall_high = 4000;
  int burst_low = 2000;
  int burst_high = 6000;
  bit armed = 0;

  longint cycle = 0;
  int edges_low = 0;
  int edges_high = 0;
  bit long_reset = 0;
  bit previous_valid = 0;
  logic [63:0] previous_data = '0;
  bit previous_transfer = 0;
  int phase_left = 0;
  bit stalled = 0;
  longint ready_rises[$];
  real ready_rise_times[$];
  longint stall_starts[$];

  initial ready = 1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (edges_low < 1000)
        edges_low++;
      if (edges_low >= 3)
        long_reset = 1;
      edges_high = 0;
    end else begin
      if (edges_high < 1000)
        edges_high++;
      if (edges_high > 4)
        long_reset = 0;
      edges_low = 0;
    end
  end

  always @(negedge clk) begin
    automatic bit transfer;
    automatic bit quiet = (!rst_n && edges_low >= 3) || (rst_n && long_reset && edges_high <= 4);

    transfer = armed && valid && ready;

    if (armed && quiet && valid)
      fail("evt_valid is high during a core reset or the two cycles after it");

    // a word that was not taken stays on the port
    if (armed && previous_valid && !previous_transfer && rst_n && !quiet) begin
      if (!valid || data != previous_data)
        fail($sformatf("event word changed while stalled: 0x%016h to %0d/0x%016h",
                       previous_data, valid, data));
    end

    if (transfer)
      board.add_event(data, $realtime, cycle + 1);
    previous_valid = valid;
    previous_data = data;
    previous_transfer = transfer;

    case (mode)
      RANDOM: ready = ($urandom_range(99) < ready_percent);
      STALLS: begin
        if (phase_left <= 0) begin
          stalled = !stalled;
          if (stalled) begin
            phase_left = $urandom_range(stall_high, stall_low);
            stall_starts.push_back(cycle);
          end else begin
            phase_left = $urandom_range(burst_high, burst_low);
            ready_rises.push_back(cycle + 1);
            ready_rise_times.push_back($realtime);
          end
        end
        phase_left--;
        ready = !stalled;
      end
      HOLD: ready = 0;
      default: ready = 1;
    endcase
  end

endmodule
