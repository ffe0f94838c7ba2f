`timescale 1ns/1ps

module pep_lane_source #(
  parameter int LANE = 0
) (
  output logic        clk,
  output logic [15:0] data,
  output logic        frame
);
  import pep_tb_pkg::*;

  bit started = 0;
  bit running = 1;
  longint next_word = 0;

  task automatic drive(longint w);
    int value = plan[LANE].word(w);
    data = value[15:0];
    frame = plan[LANE].mark(w);
  endtask

  // the next word goes out with the falling edge, half a cycle from either rising edge
  initial begin
    clk = 0;
    data = 16'h0000;
    frame = 0;
    wait (started);
    next_word = plan[LANE].word_at($realtime) + 2;
    #(plan[LANE].sample_time(next_word) - 5.0 - $realtime);
    drive(next_word);
    forever begin
      // a stopped clock costs no simulation steps; the word count follows the time
      if (!running) begin
        wait (running);
        next_word = plan[LANE].word_at($realtime) + 2;
        #(plan[LANE].sample_time(next_word) - 5.0 - $realtime);
        drive(next_word);
      end
      #(plan[LANE].sample_time(next_word) - $realtime);
      clk = 1;
      #(5.0);
      clk = 0;
      next_word++;
      drive(next_word);
    end
  end

endmodule
