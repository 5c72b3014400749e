// Switch bench: random legal traffic from every port, order, credits, headers and uncontended latency.
`timescale 1ps / 1ps
module switch_tb;
  import lbm_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk_core = !clk_core;

  logic [NUM_PORTS-1:0]       in_valid;
  logic [NUM_PORTS-1:0][31:0] in_head;
  logic [NUM_PORTS-1:0][63:0] in_data;
  logic [PORT_NOC:PORT_LINK_N][1:0] in_pending;
  logic [PORT_NOC:PORT_LINK_N][1:0] pending_extra;
  logic [NUM_PORTS-1:0][1:0]  in_credit;
  logic [NUM_PORTS-1:0]       out_valid;
  logic [NUM_PORTS-1:0][31:0] out_head;
  logic [NUM_PORTS-1:0][63:0] out_data;
  logic [NUM_PORTS-1:0][1:0]  out_credit;

  lbm_switch dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .in_valid(in_valid),
    .in_head(in_head),
    .in_data(in_data),
    .in_pending(in_pending),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_head(out_head),
    .out_data(out_data),
    .out_credit(out_credit)
  );

  // PENDING FLAGS
  // A link or the bridge flags every flit it sends, and may flag one that it does not send.
  always @(posedge clk_core) pending_extra <= 10'($urandom);

  for (genvar i = PORT_LINK_N; i <= PORT_NOC; i++) begin : g_pending
    assign in_pending[i][0] = (in_valid[i] && !head_vc(in_head[i])) || pending_extra[i][0];
    assign in_pending[i][1] = (in_valid[i] && head_vc(in_head[i])) || pending_extra[i][1];
  end

  // LEGAL TRAFFIC
  function automatic bit legal(input int dest, input int source, input int vc);
    if (dest < 8) return source == dest - 1 || source == dest + 1 || (source >= 8 && source <= 11) ||
                         (source == 12 && vc == 0);
    if (dest == 8 || dest == 9) return source < 8 || ((source == 10 || source == 11) && vc == 0);
    if (dest == 10 || dest == 11) return source < 8 || ((source == 8 || source == 9) && vc == 1);
    if (dest == 12) return (source < 8 || source == 13) && vc == 1;
    return source == 12 && vc == 0;
  endfunction

  function automatic int depth(input int dest);
    return dest < 8 || dest == 12 ? BUF_DEPTH : SWITCH_DEPTH;
  endfunction

  // A random flit with only the fields that its path carries.
  function automatic logic [95:0] random_flit(input int source, input int dest, input int vc, input int number);
    logic [2:0]  kind;
    logic [4:0]  route;
    logic [11:0] address;
    logic [63:0] data;
    route = 5'd0;
    address = 12'($urandom);
    data = {$urandom, $urandom};
    if (vc == 1) begin
      kind = ($urandom % 2) ? FT_RESP : FT_RESP_ERR;
      address = 12'd0;
      if ((source == 8 || source == 9) && dest >= 10) route = {3'($urandom), 2'd0};
    end else if (dest == 13) begin
      kind = ($urandom % 2) ? FT_REGWR : FT_REGRD;
      address = {4'd0, 8'($urandom)};
    end else begin
      kind = 3'($urandom % 3);
      if (dest >= 8 && dest <= 11) route = 5'($urandom);
    end
    if (source == 13 || dest == 13) data[63:32] = 32'd0;
    if (dest == 12) address = 12'd0;
    return {make_head(kind, 4'(dest), 4'(source), 4'(number), route, address), data};
  endfunction

  int          send_percent = 30;
  int          drain_max = 4;
  bit          traffic_on = 0;
  int          errors = 0;
  int          sent_total = 0;
  int          received_total = 0;
  int          cycle = 0;
  int          source_credit [NUM_PORTS][2];
  int          serial [NUM_PORTS][NUM_PORTS][2];
  int          arrived [NUM_PORTS][NUM_PORTS][2];
  logic [95:0] expected [NUM_PORTS][NUM_PORTS][2][16];  // flits in flight, by serial number
  int          sink_used [NUM_PORTS][2];
  int          drain_ring [NUM_PORTS][2][8];  // release cycles of held flits, oldest first
  int          drain_first [NUM_PORTS][2];
  int          force_source = 0;
  int          force_dest = 1;
  int          force_vc = 0;
  int          force_start;
  int          force_stop;
  bit          force_pending = 0;

  // SOURCES
  always @(posedge clk_core) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!rst_n) begin
        source_credit[i][0] = SWITCH_DEPTH;
        source_credit[i][1] = SWITCH_DEPTH;
      end else begin
        source_credit[i][0] += int'(in_credit[i][0]);
        source_credit[i][1] += int'(in_credit[i][1]);
      end
    end
    in_valid <= '0;
    if (rst_n && force_pending) begin
      logic [95:0] value;
      force_pending = 0;
      source_credit[force_source][force_vc] -= 1;
      value = random_flit(force_source, force_dest, force_vc, serial[force_source][force_dest][force_vc]);
      in_valid[force_source] <= 1'b1;
      in_head[force_source] <= value[95:64];
      in_data[force_source] <= value[63:0];
      expected[force_source][force_dest][force_vc][serial[force_source][force_dest][force_vc] % 16] = value;
      serial[force_source][force_dest][force_vc] += 1;
      sent_total++;
    end
    if (rst_n && traffic_on) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (($urandom % 100) < send_percent) begin
          int vc;
          int dest;
          logic [95:0] value;
          vc = $urandom % 2;
          dest = $urandom % NUM_PORTS;
          if (legal(dest, i, vc) && source_credit[i][vc] > 0) begin
            source_credit[i][vc] -= 1;
            value = random_flit(i, dest, vc, serial[i][dest][vc]);
            in_valid[i] <= 1'b1;
            in_head[i] <= value[95:64];
            in_data[i] <= value[63:0];
            expected[i][dest][vc][serial[i][dest][vc] % 16] = value;
            serial[i][dest][vc] += 1;
            sent_total++;
          end
        end
      end
    end
  end

  // SINKS
  always @(posedge clk_core) begin
    logic [1:0] credit;
    cycle++;
    for (int o = 0; o < NUM_PORTS; o++) begin
      credit = 2'b00;
      for (int v = 0; v < 2; v++) begin
        if (!rst_n) begin
          sink_used[o][v] = 0;
          drain_first[o][v] = 0;
        end else if (sink_used[o][v] > 0 && drain_ring[o][v][drain_first[o][v]] <= cycle) begin
          drain_first[o][v] = (drain_first[o][v] + 1) % 8;
          sink_used[o][v] -= 1;
          credit[v] = 1'b1;
        end
      end
      out_credit[o] <= credit;

      if (rst_n && out_valid[o]) begin
        int source;
        int vc;
        source = int'(head_src(out_head[o]));
        vc = int'(head_vc(out_head[o]));
        received_total++;
        if (arrived[source][o][vc] == serial[source][o][vc]) begin
          $display("FAIL port %0d got an unexpected flit %08x from %0d", o, out_head[o], source);
          errors++;
        end else begin
          if (expected[source][o][vc][arrived[source][o][vc] % 16] != {out_head[o], out_data[o]}) begin
            $display("FAIL %0d->%0d vc %0d got %08x %016x expected %024x", source, o, vc, out_head[o], out_data[o],
                     expected[source][o][vc][arrived[source][o][vc] % 16]);
            errors++;
          end
          arrived[source][o][vc] += 1;
        end
        sink_used[o][vc] += 1;
        if (sink_used[o][vc] > depth(o)) begin
          $display("FAIL receive buffer overflow at port %0d vc %0d", o, vc);
          errors++;
        end
        drain_ring[o][vc][(drain_first[o][vc] + sink_used[o][vc] - 1) % 8] = cycle + ($urandom % (drain_max + 1));
      end
    end
  end

  // A single flit in an idle switch must take exactly two cycles, and three through a group register
  // (between a partition and a link or the bridge).
  always @(posedge clk_core) begin
    if (in_valid[force_source] && !traffic_on) begin
      force_start = cycle;
    end
    if (out_valid[force_dest] && !traffic_on) begin
      force_stop = cycle;
    end
  end

  function automatic bit through_group(input int source, input int dest);
    return (source < 8 && dest >= 8 && dest <= 12) || (source >= 8 && source <= 12 && dest < 8);
  endfunction

  task automatic single_flit(input int source, input int dest, input int vc);
    force_source = source;
    force_dest = dest;
    force_vc = vc;
    force_start = -1;
    force_stop = -1;
    force_pending = 1;
    repeat (10) @(posedge clk_core);
    if (force_stop - force_start != (through_group(source, dest) ? 3 : 2)) begin
      $display("FAIL uncontended latency %0d->%0d is %0d cycles", source, dest, force_stop - force_start);
      errors++;
    end
  endtask

  initial begin
    in_valid = '0;
    in_head = '0;
    in_data = '0;
    out_credit = '0;
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);

    // UNCONTENDED LATENCY
    single_flit(3, 4, 0);
    single_flit(4, 3, 1);
    single_flit(10, 8, 0);
    single_flit(8, 11, 1);
    single_flit(12, 13, 0);
    single_flit(13, 12, 1);
    single_flit(0, 12, 1);
    single_flit(2, 8, 0);
    single_flit(9, 5, 1);
    single_flit(12, 6, 0);

    // RANDOM TRAFFIC
    traffic_on = 1;
    repeat (6000) @(posedge clk_core);
    send_percent = 90;
    drain_max = 12;
    repeat (6000) @(posedge clk_core);
    traffic_on = 0;
    repeat (200) @(posedge clk_core);

    for (int i = 0; i < NUM_PORTS; i++)
      for (int o = 0; o < NUM_PORTS; o++)
        for (int v = 0; v < 2; v++)
          if (arrived[i][o][v] != serial[i][o][v]) begin
            $display("FAIL flits %0d->%0d vc %0d never arrived", i, o, v);
            errors++;
          end
    $display("switch: %0d flits sent, %0d received", sent_total, received_total);
    if (errors == 0) $display("PASS switch");
    else $display("FAIL switch errors %0d", errors);
    $finish;
  end

endmodule
