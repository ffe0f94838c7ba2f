`timescale 1ns/1ps

module pep_ring_host (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] din,
  input  logic [7:0] dout
);
  import pep_tb_pkg::*;

  typedef struct {
    int id;
    byte unsigned bytes[8];
    longint sent_cycle;
    real sent_time;
    bit may_vanish;
  } packet_t;

  localparam int LATENCY_LIMIT = 16;

  byte unsigned tx_bytes[$];
  int tx_ids[$];
  packet_t pending[$];
  packet_t queued[int];
  int next_id = 1;
  int gap = 0;
  longint cycle = 0;

  bit collecting = 0;
  int collected = 0;
  byte unsigned rx[8];
  longint rx_cycle = 0;

  real sent_time[int];
  int result_status[int];
  int result_data[int];
  int vanished[int];
  int refused_seen = 0;

  initial din = 8'h00;

  always @(posedge clk)
    cycle++;

  function automatic int send(bit write, int node, int address, int value, int idle_after = -1,
                              bit may_vanish = 0);
    packet_t packet;
    int id = next_id++;
    int idle = idle_after < 0 ? gap : idle_after;
    packet.id = id;
    packet.bytes[0] = 8'h80 | (write << 6) | ((node & 7) << 3);
    packet.bytes[1] = (address >> 8) & 8'hff;
    packet.bytes[2] = address & 8'hff;
    packet.bytes[3] = (value >> 24) & 8'hff;
    packet.bytes[4] = (value >> 16) & 8'hff;
    packet.bytes[5] = (value >> 8) & 8'hff;
    packet.bytes[6] = value & 8'hff;
    packet.bytes[7] = 8'h00;
    packet.sent_cycle = 0;
    packet.may_vanish = may_vanish;
    queued[id] = packet;
    for (int i = 0; i < 8; i++) begin
      tx_bytes.push_back(packet.bytes[i]);
      tx_ids.push_back(i == 0 ? id : 0);
    end
    for (int i = 0; i < idle; i++) begin
      tx_bytes.push_back(8'h00);
      tx_ids.push_back(0);
    end
    return id;
  endfunction

  // drive the next byte half a cycle ahead of the edge that samples it
  bit noise = 0;

  always @(negedge clk) begin
    if (noise) begin
      din = $urandom_range(255);
    end else if (tx_bytes.size() > 0) begin
      automatic int id = tx_ids.pop_front();
      din = tx_bytes.pop_front();
      if (id != 0) begin
        automatic packet_t packet = queued[id];
        queued.delete(id);
        packet.sent_cycle = cycle + 1;
        packet.sent_time = $realtime;
        sent_time[id] = $realtime;
        pending.push_back(packet);
      end
    end else begin
      din = 8'h00;
    end
  end

  // returning packets, found by their start bit
  bit reset_byte_seen = 0;
  real reset_fall_time = -1.0;

  function automatic void check_reset_output();
    if (dout != 8'h00 && !reset_byte_seen) begin
      reset_byte_seen = 1;
      fail($sformatf("ring_dout shows 0x%02h while ring_rst_n is low", dout));
    end
  endfunction

  // the output stage clears asynchronously, so it is judged 1 ns after the fall and never
  // in the time step of the fall itself
  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    #(1.0);
    if (!rst_n)
      check_reset_output();
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      collecting = 0;
      if ($realtime > reset_fall_time)
        check_reset_output();
    end else if (!collecting) begin
      if (dout[7]) begin
        collecting = 1;
        collected = 1;
        rx[0] = dout;
        rx_cycle = cycle;
      end
    end else begin
      rx[collected] = dout;
      collected++;
      if (collected == 8) begin
        collecting = 0;
        match_packet();
      end
    end
    while (pending.size() > 0 && cycle - pending[0].sent_cycle > LATENCY_LIMIT + 8) begin
      if (!pending[0].may_vanish)
        fail($sformatf("ring packet %0d (0x%02h%02h%02h) did not return", pending[0].id,
                       pending[0].bytes[0], pending[0].bytes[1], pending[0].bytes[2]));
      vanished[pending[0].id] = 1;
      void'(pending.pop_front());
    end
  end

  function automatic void match_packet();
    while (pending.size() > 0) begin
      packet_t packet = pending[0];
      bit same = rx[0] == packet.bytes[0] && rx[1] == packet.bytes[1] && rx[2] == packet.bytes[2];
      if (same) begin
        int latency = int'(rx_cycle - packet.sent_cycle);
        int value = {rx[3], rx[4], rx[5], rx[6]};
        void'(pending.pop_front());
        if (latency > LATENCY_LIMIT)
          fail($sformatf("ring packet %0d took %0d ring cycles", packet.id, latency));
        if (packet.bytes[0][6] && value != {packet.bytes[3], packet.bytes[4], packet.bytes[5], packet.bytes[6]})
          fail($sformatf("ring write %0d came back with its data changed", packet.id));
        if (rx[7][7:3] != 0)
          fail($sformatf("ring packet %0d came back with status 0x%02h", packet.id, rx[7]));
        if (rx[7][2])
          refused_seen++;
        result_status[packet.id] = rx[7];
        result_data[packet.id] = value;
        return;
      end
      if (!packet.may_vanish) begin
        fail($sformatf("ring returned 0x%02h%02h%02h while packet %0d (0x%02h%02h%02h) was due",
                       rx[0], rx[1], rx[2], packet.id, packet.bytes[0], packet.bytes[1], packet.bytes[2]));
        return;
      end
      vanished[packet.id] = 1;
      void'(pending.pop_front());
    end
    fail($sformatf("ring returned a packet that was never sent: 0x%02h%02h%02h", rx[0], rx[1], rx[2]));
  endfunction

  // a ring reset empties every stage
  function automatic void flush();
    foreach (pending[i]) begin
      vanished[pending[i].id] = 1;
    end
    pending.delete();
    tx_bytes.delete();
    tx_ids.delete();
    queued.delete();
    collecting = 0;
  endfunction

  function automatic bit done(int id);
    return result_status.exists(id) || vanished.exists(id);
  endfunction

  task automatic wait_packet(int id, output int status, output int value);
    int waited = 0;
    while (!done(id)) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("ring packet %0d never finished", id));
        status = -1;
        value = 0;
        return;
      end
    end
    if (result_status.exists(id)) begin
      status = result_status[id];
      value = result_data[id];
    end else begin
      status = -1;
      value = 0;
    end
  endtask

  task automatic write(int node, int address, int value, output int status);
    int id = send(1, node, address, value);
    int ignored;
    wait_packet(id, status, ignored);
  endtask

  task automatic read(int node, int address, output int value, output int status);
    int id = send(0, node, address, 0);
    wait_packet(id, status, value);
  endtask

endmodule
