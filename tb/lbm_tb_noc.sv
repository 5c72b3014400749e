`timescale 1ns / 1ps

module lbm_tb_noc
  import lbm_tb_pkg::*;
(
  input  logic        clk_noc,
  input  logic        rst_core_n,
  input  logic        rst_noc_n,
  input  realtime     rst_core_changed,
  input  realtime     rst_noc_changed,
  input  logic        check_en,
  output logic        noc_in_valid,
  output logic [63:0] noc_in_data,
  input  logic        noc_in_ready,
  input  logic        noc_out_valid,
  input  logic [63:0] noc_out_data,
  output logic        noc_out_ready
);

  // SETTINGS
  int send_gap_pct = 0;      // idle cycles between inbound flits
  int ready_pct = 100;       // cycles with noc_out_ready high
  bit ready_hold = 0;        // force noc_out_ready low
  int ready_budget = -1;     // flits still to accept, -1 for no limit

  // STATE
  logic [63:0] send_queue [$];
  longint accepted = 0;
  longint delivered = 0;
  packet_t received [$];
  int expected [logic [63:0]];
  int unexpected = 0;
  logic [63:0] current [$];
  int remaining = 0;
  bit in_packet = 0;
  logic last_valid = 0;
  logic last_ready = 0;
  logic [63:0] last_data = '0;
  int noc_low_edges = 0;
  int core_low_edges = 0;
  logic noc_reset_level;
  logic core_reset_level;

  initial begin
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    noc_out_ready = 1'b0;
  end

  // INBOUND DRIVER
  // The router side of the port is reset with rst_noc_n, so it drops valid then.
  always @(posedge clk_noc) begin
    if (noc_in_valid && noc_in_ready && rst_noc_n) begin
      void'(send_queue.pop_front());
      accepted++;
    end

    if (!rst_noc_n) begin
      noc_in_valid <= 1'b0;
    end else if (!(noc_in_valid && !noc_in_ready)) begin
      if (send_queue.size() > 0 && $urandom_range(99) >= send_gap_pct) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= send_queue[0];
      end else begin
        noc_in_valid <= 1'b0;
        noc_in_data <= {$urandom, $urandom};
      end
    end
  end

  // OUTBOUND RECEIVER
  always @(posedge clk_noc) begin
    // A reset that changes exactly at this edge is counted from the next edge, because the design may take an
    // asynchronous assertion at either edge.
    noc_reset_level = (rst_noc_changed == $realtime) ? !rst_noc_n : rst_noc_n;
    core_reset_level = (rst_core_changed == $realtime) ? !rst_core_n : rst_core_n;
    noc_low_edges = noc_reset_level ? 0 : noc_low_edges + 1;
    core_low_edges = core_reset_level ? 0 : core_low_edges + 1;

    if (check_en) begin
      // The NoC side sees its own reset through the synchronizer and one register, and rst_core_n within the
      // four NoC cycles of its minimum length.
      if (noc_in_ready && (noc_low_edges >= 3 || core_low_edges >= 4)) begin
        fail($sformatf("noc_in_ready is high with rst_noc_n low for %0d and rst_core_n low for %0d NoC edges",
                       noc_low_edges, core_low_edges));
      end
      if (noc_out_valid && noc_low_edges >= 2) begin
        fail($sformatf("noc_out_valid is high during rst_noc_n (low for %0d NoC edges)", noc_low_edges));
      end
      if (rst_noc_n && noc_low_edges == 0 && last_valid && !last_ready) begin
        if (!noc_out_valid) begin
          fail("noc_out_valid fell before noc_out_ready");
        end else if (noc_out_data !== last_data) begin
          fail($sformatf("noc_out_data changed while waiting for noc_out_ready (%h to %h)", last_data,
                         noc_out_data));
        end
      end
      if (rst_noc_n && in_packet && !noc_out_valid) begin
        fail("noc_out_valid fell inside a packet");
      end
    end

    if (!rst_noc_n) begin
      in_packet = 0;
      remaining = 0;
      current.delete();
    end else if (check_en && noc_out_valid && noc_out_ready) begin
      take_flit(noc_out_data);
    end

    last_valid = noc_out_valid;
    last_ready = noc_out_ready;
    last_data = noc_out_data;
    noc_out_ready <= !ready_hold && ready_budget != 0 && ($urandom_range(99) < ready_pct);
  end

  function automatic void take_flit(input logic [63:0] flit);
    packet_t packet;
    delivered++;
    if (ready_budget > 0) begin
      ready_budget--;
    end
    if (!in_packet) begin
      logic [3:0] opcode;
      int length;
      opcode = flit[63:60];
      length = int'(flit[59:52]);
      if (!expected.exists(flit) || expected[flit] == 0) begin
        fail($sformatf("unexpected response header %h", flit));
        unexpected++;
      end else begin
        expected[flit]--;
      end
      if (opcode == OP_READ && (length < 1 || length > 8)) begin
        fail($sformatf("READ response header %h has length %0d", flit, length));
        length = 0;
      end else if (opcode == OP_REG_RD && length != 1) begin
        fail($sformatf("REG_RD response header %h has length %0d", flit, length));
        length = 0;
      end else if (opcode != OP_READ && opcode != OP_REG_RD) begin
        fail($sformatf("response header %h has opcode %0d", flit, opcode));
        length = 0;
      end
      current.delete();
      current.push_back(flit);
      remaining = length;
      in_packet = (length > 0);
    end else begin
      current.push_back(flit);
      remaining--;
      in_packet = (remaining > 0);
    end
    if (!in_packet) begin
      packet = '0;
      packet.count = 4'(current.size() - 1);
      foreach (current[k]) begin
        packet.flit[k] = current[k];
      end
      received.push_back(packet);
      current.delete();
    end
  endfunction

  // TEST INTERFACE
  function automatic void send(input logic [63:0] flit);
    send_queue.push_back(flit);
  endfunction

  function automatic void expect_head(input logic [63:0] head);
    if (expected.exists(head)) begin
      expected[head]++;
    end else begin
      expected[head] = 1;
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    foreach (expected[head]) begin
      total += expected[head];
    end
    return total;
  endfunction

  // The router side of the port is reset with rst_noc_n, so queued flits and expectations are dropped.
  function automatic void router_reset();
    send_queue.delete();
    expected.delete();
    received.delete();
  endfunction

  function automatic void forget(input logic [63:0] head);
    if (expected.exists(head)) begin
      expected.delete(head);
    end
  endfunction

  function automatic bit has_packet(input logic [63:0] head);
    foreach (received[k]) begin
      if (received[k].flit[0] == head) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_sent();
    while (send_queue.size() > 0) begin
      @(posedge clk_noc);
    end
  endtask

  task automatic take_packet(input logic [63:0] head, output packet_t packet, input int timeout_cycles);
    int waited;
    waited = 0;
    forever begin
      foreach (received[k]) begin
        if (received[k].flit[0] == head) begin
          packet = received[k];
          received.delete(k);
          return;
        end
      end
      if (waited >= timeout_cycles) begin
        fail($sformatf("no response with header %h after %0d cycles", head, timeout_cycles));
        packet = '0;
        return;
      end
      @(posedge clk_noc);
      waited++;
    end
  endtask

endmodule
