// Switch bench: random legal traffic from every port, order, credits, link shares, headers, hop counts and blocked links.
`timescale 1ps / 1ps
module switch_tb
  import lbm_pkg::*;
#(
  parameter int LINK_SHARE = 1
);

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
  logic [PORT_LINK_W:PORT_LINK_N][3:0][1:0] share_credit;

  lbm_switch #(
    .LINK_SHARE(LINK_SHARE)
  ) dut (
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
    .out_credit(out_credit),
    .share_credit(share_credit)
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
    if (dest >= 8 && dest <= 11) return 4 * LINK_SHARE;
    return dest < 8 || dest == 12 ? BUF_DEPTH : SWITCH_DEPTH;
  endfunction

  // Stop of each port: 0 for p0, p7, S and the bridge, 1 for p1, p6 and W, 2 for p2, p5 and E, 3 for
  // p3, p4, N and the sequencer.
  function automatic int stop_of(input int port);
    case (port)
      0, 7, 9, 12: return 0;
      1, 6, 11: return 1;
      2, 5, 10: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int hops(input int source, input int dest);
    int distance;
    distance = stop_of(source) - stop_of(dest);
    return 1 + (distance < 0 ? -distance : distance);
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
      kind = FT_REGWR;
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
  int          mode = 0;          // 0 idle, 1 random traffic, 2 blocked links
  int          errors = 0;
  int          sent_total = 0;
  int          received_total = 0;
  int          cycle = 0;
  int          source_credit [NUM_PORTS][2];
  int          serial [NUM_PORTS][NUM_PORTS][2];
  int          arrived [NUM_PORTS][NUM_PORTS][2];
  logic [95:0] expected [NUM_PORTS][NUM_PORTS][2][16];  // flits in flight, by serial number
  int          sink_used [NUM_PORTS][2];
  int          drain_ring [NUM_PORTS][2][16];  // release cycles of held flits, oldest first
  int          drain_stop [NUM_PORTS][2][16];  // stop where each held flit entered the switch
  int          share_held [NUM_PORTS][4][2];   // link entries in use, by stop and VC
  int          drain_first [NUM_PORTS][2];
  bit          sink_held [NUM_PORTS];
  int          force_source [2] = '{0, 2};
  int          force_dest [2] = '{1, 3};
  int          force_vc [2] = '{0, 0};
  int          force_start [2];
  int          force_stop [2];
  int          force_count = 1;  // flits sent together
  bit          force_pending = 0;

  // BLOCKED LINKS
  // With N and E holding every flit, the partitions send requests to N and responses to E, which use up
  // the stops' shares of those links and then wait in the partitions' port buffers. The links send to
  // receivers on the same segments and VCs, and those flits must pass.
  function automatic bit blocked_choice(input int source, input int vc, output int dest);
    int pick;
    pick = $urandom % 4;
    dest = -1;
    if (source < 8) begin
      if (vc == 0 && source != 3 && source != 4) dest = PORT_LINK_N;
      if (vc == 1) dest = PORT_LINK_E;
    end else if (source == PORT_LINK_S || source == PORT_LINK_W) begin
      if (vc == 0) dest = pick == 0 ? 2 : pick == 1 ? 3 : pick == 2 ? 4 : 5;
    end else if (source == PORT_LINK_N) begin
      dest = vc == 0 ? (pick < 2 ? 0 : 6) : (pick == 0 ? 0 : pick == 1 ? 1 : pick == 2 ? 2 : 7);
    end else if (source == PORT_LINK_E) begin
      if (vc == 0) dest = pick < 2 ? 0 : 7;
    end
    return dest >= 0;
  endfunction

  // SOURCES
  always @(posedge clk_core) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!rst_n) begin
        source_credit[i][0] = SWITCH_DEPTH;
        source_credit[i][1] = SWITCH_DEPTH;
      end else begin
        source_credit[i][0] += int'(in_credit[i][0]);
        source_credit[i][1] += int'(in_credit[i][1]);
        if (source_credit[i][0] > SWITCH_DEPTH || source_credit[i][1] > SWITCH_DEPTH) begin
          $display("FAIL port %0d got a credit it never gave", i);
          errors++;
          source_credit[i][0] = SWITCH_DEPTH;
          source_credit[i][1] = SWITCH_DEPTH;
        end
      end
    end
    in_valid <= '0;
    if (rst_n && force_pending) begin
      logic [95:0] value;
      int          source;
      int          dest;
      int          vc;
      force_pending = 0;
      for (int f = 0; f < force_count; f++) begin
        source = force_source[f];
        dest = force_dest[f];
        vc = force_vc[f];
        source_credit[source][vc] -= 1;
        value = random_flit(source, dest, vc, serial[source][dest][vc]);
        in_valid[source] <= 1'b1;
        in_head[source] <= value[95:64];
        in_data[source] <= value[63:0];
        expected[source][dest][vc][serial[source][dest][vc] % 16] = value;
        serial[source][dest][vc] += 1;
        sent_total++;
      end
    end
    if (rst_n && mode != 0) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (($urandom % 100) < send_percent) begin
          int vc;
          int dest;
          bit chosen;
          logic [95:0] value;
          vc = $urandom % 2;
          if (mode == 1) begin
            dest = $urandom % NUM_PORTS;
            chosen = legal(dest, i, vc);
          end else begin
            chosen = blocked_choice(i, vc, dest);
          end
          // Sixteen flits of a pair may be in flight, and the blocked links hold more behind them.
          if (chosen && source_credit[i][vc] > 0 && serial[i][dest][vc] - arrived[i][dest][vc] < 16) begin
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
  // A link returns each entry to the stop where its flit entered the switch, and a stop may hold no more
  // than its share of a link's entries.
  always @(posedge clk_core) begin
    logic [1:0] credit;
    logic [3:0][1:0] share;
    cycle++;
    for (int o = 0; o < NUM_PORTS; o++) begin
      credit = 2'b00;
      share = '0;
      for (int v = 0; v < 2; v++) begin
        if (!rst_n) begin
          sink_used[o][v] = 0;
          drain_first[o][v] = 0;
          for (int k = 0; k < 4; k++) share_held[o][k][v] = 0;
        end else if (sink_used[o][v] > 0 && drain_ring[o][v][drain_first[o][v]] <= cycle && !sink_held[o]) begin
          if (o >= 8 && o <= 11) begin
            share[drain_stop[o][v][drain_first[o][v]]][v] = 1'b1;
            share_held[o][drain_stop[o][v][drain_first[o][v]]][v] -= 1;
          end else begin
            credit[v] = 1'b1;
          end
          drain_first[o][v] = (drain_first[o][v] + 1) % 16;
          sink_used[o][v] -= 1;
        end
      end
      out_credit[o] <= credit;
      if (o >= 8 && o <= 11) share_credit[o] <= share;

      if (rst_n && out_valid[o]) begin
        int source;
        int vc;
        int entry;
        int stop;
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
        entry = (drain_first[o][vc] + sink_used[o][vc] - 1) % 16;
        stop = stop_of(source);
        drain_ring[o][vc][entry] = cycle + ($urandom % (drain_max + 1));
        drain_stop[o][vc][entry] = stop;
        if (o >= 8 && o <= 11) begin
          share_held[o][stop][vc] += 1;
          if (share_held[o][stop][vc] > LINK_SHARE) begin
            $display("FAIL stop %0d holds %0d entries of link port %0d on vc %0d", stop, share_held[o][stop][vc], o,
                     vc);
            errors++;
          end
        end
      end
    end
  end

  // SEGMENTS
  // Flits for links cross the segments without waiting for the link, since they hold a share.
  int segment_flits = 0;
  int link_segment_flits = 0;

  task automatic count_segment(input logic valid, input logic [31:0] head);
    if (!valid) return;
    segment_flits++;
    if (head_dest(head) >= 4'd8 && head_dest(head) <= 4'd11) link_segment_flits++;
  endtask

  always @(posedge clk_core) begin
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        count_segment(dut.up_valid[k], dut.up_head[k]);
        count_segment(dut.down_valid[k], dut.down_head[k]);
      end
    end
  end

  // SHARES AT REST
  // With every flit delivered and every link entry freed, each stop holds all its shares again.
  logic [3:0][3:0][1:0] share_full;  // stop, link, VC

  for (genvar f = 0; f < 4; f++) begin : g_rest
    for (genvar v = 0; v < 2; v++) begin : g_vc
      assign share_full[0][f][v] = dut.u_stop0.g_share[f].g_vc[v].g_count.count == LINK_SHARE;
      assign share_full[1][f][v] = dut.u_stop1.g_share[f].g_vc[v].g_count.count == LINK_SHARE;
      assign share_full[2][f][v] = dut.u_stop2.g_share[f].g_vc[v].g_count.count == LINK_SHARE;
      assign share_full[3][f][v] = dut.u_stop3.g_share[f].g_vc[v].g_count.count == LINK_SHARE;
    end
  end

  task automatic expect_shares(input string what);
    if (!(&share_full)) begin
      $display("FAIL %s: %0d share counts of the stops are not back at %0d", what, 32 - $countones(share_full),
               LINK_SHARE);
      errors++;
    end
  endtask

  // HOP COUNTS
  // A single flit in an idle switch takes one cycle within a stop and one more for each segment. So do
  // flits sent in the same cycle whose routes share no input buffer and no output of any stop.
  always @(posedge clk_core) begin
    for (int f = 0; f < force_count; f++) begin
      if (in_valid[force_source[f]] && mode == 0) begin
        force_start[f] = cycle;
      end
      if (out_valid[force_dest[f]] && head_src(out_head[force_dest[f]]) == 4'(force_source[f]) && mode == 0) begin
        force_stop[f] = cycle;
      end
    end
  end

  task automatic check_hops();
    for (int f = 0; f < force_count; f++) begin
      if (force_stop[f] - force_start[f] != hops(force_source[f], force_dest[f])) begin
        $display("FAIL uncontended latency %0d->%0d is %0d cycles, expected %0d", force_source[f], force_dest[f],
                 force_stop[f] - force_start[f], hops(force_source[f], force_dest[f]));
        errors++;
      end
    end
  endtask

  task automatic single_flit(input int source, input int dest, input int vc);
    force_count = 1;
    force_source[0] = source;
    force_dest[0] = dest;
    force_vc[0] = vc;
    force_start[0] = -1;
    force_stop[0] = -1;
    force_pending = 1;
    repeat (10) @(posedge clk_core);
    check_hops();
  endtask

  task automatic flit_pair(input int source_a, input int dest_a, input int vc_a, input int source_b, input int dest_b,
                           input int vc_b);
    force_count = 2;
    force_source = '{source_a, source_b};
    force_dest = '{dest_a, dest_b};
    force_vc = '{vc_a, vc_b};
    force_start = '{-1, -1};
    force_stop = '{-1, -1};
    force_pending = 1;
    repeat (10) @(posedge clk_core);
    check_hops();
  endtask

  task automatic expect_all(input string what, input bit links_to_receivers_only);
    for (int i = 0; i < NUM_PORTS; i++)
      for (int o = 0; o < NUM_PORTS; o++)
        for (int v = 0; v < 2; v++)
          if ((!links_to_receivers_only || (i >= 8 && i <= 11 && o < 8)) && arrived[i][o][v] != serial[i][o][v]) begin
            $display("FAIL %s: flits %0d->%0d vc %0d never arrived (%0d of %0d)", what, i, o, v, arrived[i][o][v],
                     serial[i][o][v]);
            errors++;
          end
  endtask

  initial begin
    int link_flits;
    int waiting;
    in_valid = '0;
    in_head = '0;
    in_data = '0;
    out_credit = '0;
    share_credit = '0;
    sink_held = '{default: 0};
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);

    // SINGLE FLITS
    single_flit(3, 4, 0);
    single_flit(4, 3, 1);
    single_flit(0, 1, 0);
    single_flit(6, 7, 1);
    single_flit(0, 12, 1);
    single_flit(12, 13, 0);
    single_flit(13, 12, 1);
    single_flit(10, 8, 0);
    single_flit(8, 11, 1);
    single_flit(11, 9, 0);
    single_flit(2, 8, 0);
    single_flit(9, 5, 1);
    single_flit(9, 3, 0);
    single_flit(8, 0, 1);
    single_flit(12, 6, 0);
    single_flit(4, 10, 1);

    // PAIRS ON SEPARATE ROUTES
    flit_pair(1, 2, 0, 2, 3, 0);
    flit_pair(6, 5, 0, 5, 4, 1);
    flit_pair(3, 2, 1, 2, 1, 0);
    flit_pair(1, 2, 0, 5, 4, 1);
    flit_pair(0, 1, 0, 7, 12, 1);
    flit_pair(4, 3, 0, 3, 4, 1);

    // RANDOM TRAFFIC
    mode = 1;
    repeat (6000) @(posedge clk_core);
    send_percent = 90;
    drain_max = 12;
    repeat (6000) @(posedge clk_core);
    mode = 0;
    repeat (200) @(posedge clk_core);
    expect_all("random traffic", 0);
    expect_shares("random traffic");

    // BLOCKED LINKS
    sink_held[PORT_LINK_N] = 1;
    sink_held[PORT_LINK_E] = 1;
    drain_max = 2;
    link_flits = sent_total;
    mode = 2;
    repeat (3000) @(posedge clk_core);
    mode = 0;
    repeat (100) @(posedge clk_core);
    expect_all("links blocked", 1);
    waiting = 0;
    for (int i = 0; i < 8; i++) begin
      waiting += serial[i][PORT_LINK_N][0] - arrived[i][PORT_LINK_N][0];
      waiting += serial[i][PORT_LINK_E][1] - arrived[i][PORT_LINK_E][1];
    end
    if (waiting < 10) begin
      $display("FAIL only %0d flits waited for a blocked link in the blocked-link run", waiting);
      errors++;
    end
    sink_held[PORT_LINK_N] = 0;
    sink_held[PORT_LINK_E] = 0;
    repeat (400) @(posedge clk_core);
    expect_all("links released", 0);
    expect_shares("links released");
    $display("switch: %0d flits sent, %0d received, %0d in the blocked-link run", sent_total, received_total,
             sent_total - link_flits);
    $display("switch: link share %0d, %0d flits seen on segments, %0d of them for links, %0d waited for a blocked link",
             LINK_SHARE, segment_flits, link_segment_flits, waiting);
    if (errors == 0) $display("PASS switch");
    else $display("FAIL switch errors %0d", errors);
    $finish;
  end

endmodule
