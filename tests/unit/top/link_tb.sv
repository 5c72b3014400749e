// Link bench: two link pairs back to back, up handshake, traffic, edge forwarding and a peer reset.
`timescale 1ps / 1ps
module link_tb
  import lbm_pkg::*;
#(
  parameter int LINK_SHARE = 1
);

  logic clk_core = 1'b0;
  always #500 clk_core = !clk_core;

  // Pair 0 is E (a) to W (b), pair 1 is S (c) to N (d).
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int D = 3;

  logic        rst_n [4];
  logic [1:0]  face [4] = '{2'd2, 2'd3, 2'd1, 2'd0};
  logic [3:0]  port [4] = '{4'd10, 4'd11, 4'd9, 4'd8};
  int          peer [4] = '{B, A, D, C};

  logic        tx_valid [4];
  logic        tx_vc [4];
  logic [63:0] tx_flit [4];
  logic        tx_up [4];
  logic [1:0]  rx_credit [4];
  logic        sw_out_valid [4];
  logic [31:0] sw_out_head [4];
  logic [63:0] sw_out_data [4];
  logic [1:0]  sw_out_pending [4];
  logic [1:0]  sw_out_credit [4];
  logic        sw_in_valid [4];
  logic [31:0] sw_in_head [4];
  logic [63:0] sw_in_data [4];
  logic [3:0][1:0] sw_in_credit [4];
  logic        peer_up [4];
  logic        link_error [4];

  for (genvar k = 0; k < 4; k++) begin : g_side
    lbm_link #(
      .LINK_SHARE(LINK_SHARE)
    ) u_link (
      .clk_core(clk_core),
      .rst_n(rst_n[k]),
      .test_mode(1'b0),
      .face(face[k]),
      .tx_valid(tx_valid[k]),
      .tx_vc(tx_vc[k]),
      .tx_flit(tx_flit[k]),
      .tx_up(tx_up[k]),
      .tx_credit(rx_credit[peer[k]]),
      .rx_valid(tx_valid[peer[k]]),
      .rx_vc(tx_vc[peer[k]]),
      .rx_flit(tx_flit[peer[k]]),
      .rx_up(tx_up[peer[k]]),
      .rx_credit(rx_credit[k]),
      .sw_out_valid(sw_out_valid[k]),
      .sw_out_head(sw_out_head[k]),
      .sw_out_data(sw_out_data[k]),
      .sw_out_pending(sw_out_pending[k]),
      .sw_out_credit(sw_out_credit[k]),
      .sw_in_valid(sw_in_valid[k]),
      .sw_in_head(sw_in_head[k]),
      .sw_in_data(sw_in_data[k]),
      .sw_in_credit(sw_in_credit[k]),
      .peer_up(peer_up[k]),
      .link_error(link_error[k])
    );

    link_side #(
      .LINK_SHARE(LINK_SHARE)
    ) u_side (
      .clk_core(clk_core),
      .rst_n(rst_n[k]),
      .port(port[k]),
      .sw_out_valid(sw_out_valid[k]),
      .sw_out_head(sw_out_head[k]),
      .sw_out_data(sw_out_data[k]),
      .sw_out_pending(sw_out_pending[k]),
      .sw_out_credit(sw_out_credit[k]),
      .sw_in_valid(sw_in_valid[k]),
      .sw_in_head(sw_in_head[k]),
      .sw_in_data(sw_in_data[k]),
      .sw_in_credit(sw_in_credit[k])
    );
  end

  int errors = 0;
  int responses_checked = 0;
  int error_responses_checked = 0;
  int flits_checked = 0;
  int link_errors [4] = '{0, 0, 0, 0};
  logic [63:0] want [4][int];          // responses due at a side, key partition * 16 + slot
  bit          want_error [4][int];
  logic [95:0] want_flit [4][$];       // other flits due at a side, in order

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (link_error[k]) link_errors[k]++;
    end
  end

  // FACE RULE
  // A link never presents a flit while its tx_up is low.
  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (tx_valid[k] === 1'b1 && tx_up[k] !== 1'b1) begin
        $display("FAIL side %0d: tx_valid while tx_up is low", k);
        errors++;
      end
    end
  end

  // Side C's reset falls on the edge after its link sent a flit, as from the tile's reset register.
  bit drop_armed = 0;

  always @(posedge clk_core) begin
    if (drop_armed && g_side[2].u_link.tx_sent) begin
      rst_n[C] <= 1'b0;
      drop_armed = 0;
    end
  end

  function automatic logic [63:0] word_value(input int partition, input logic [11:0] address);
    return {48'hDA7A_0000_0000, 4'(partition), address};
  endfunction

  function automatic logic [95:0] flit(input logic [31:0] head, input logic [63:0] data);
    return {head, data};
  endfunction

  // A read from partition p of side k; the answer comes from partition target of the far side.
  task automatic read(input int k, input int partition, input int slot, input int offset, input int target,
                      input int forward, input logic [11:0] address);
    logic [4:0] route;
    route = {2'(offset), 3'(forward)};
    u_put(k, flit(make_head(FT_RD, port[k], 4'(partition), 4'(slot), route, address), '0));
    want[k][partition * 16 + slot] = word_value(target, address);
    want_error[k][partition * 16 + slot] = 0;
  endtask

  task automatic u_put(input int k, input logic [95:0] value);
    case (k)
      A: g_side[0].u_side.outgoing.push_back(value);
      B: g_side[1].u_side.outgoing.push_back(value);
      C: g_side[2].u_side.outgoing.push_back(value);
      default: g_side[3].u_side.outgoing.push_back(value);
    endcase
  endtask

  task automatic take_all(input int k);
    logic [95:0] value;
    int size;
    case (k)
      A: size = g_side[0].u_side.got.size();
      B: size = g_side[1].u_side.got.size();
      C: size = g_side[2].u_side.got.size();
      default: size = g_side[3].u_side.got.size();
    endcase
    for (int n = 0; n < size; n++) begin
      case (k)
        A: value = g_side[0].u_side.got.pop_front();
        B: value = g_side[1].u_side.got.pop_front();
        C: value = g_side[2].u_side.got.pop_front();
        default: value = g_side[3].u_side.got.pop_front();
      endcase
      check(k, value);
    end
  endtask

  task automatic check(input int k, input logic [95:0] value);
    logic [31:0] head;
    int key;
    head = value[95:64];
    if (head_vc(head) && head_dest(head) < 4'd8) begin
      key = int'(head_dest(head)) * 16 + int'(head_tag(head));
      if (!want[k].exists(key)) begin
        $display("FAIL side %0d: unexpected response %08x", k, head);
        errors++;
      end else if (want_error[k][key] != (head_type(head) == FT_RESP_ERR) ||
                   (head_type(head) == FT_RESP && value[63:0] != want[k][key])) begin
        $display("FAIL side %0d: response %08x %016x, expected %016x error %0d", k, head, value[63:0],
                 want[k][key], want_error[k][key]);
        errors++;
        want[k].delete(key);
      end else begin
        want[k].delete(key);
        responses_checked++;
        if (head_type(head) == FT_RESP_ERR) error_responses_checked++;
      end
    end else if (want_flit[k].size() == 0 || want_flit[k][0] != value) begin
      $display("FAIL side %0d: flit %024x, expected %024x", k, value,
               want_flit[k].size() ? want_flit[k][0] : 96'd0);
      errors++;
      if (want_flit[k].size()) void'(want_flit[k].pop_front());
    end else begin
      void'(want_flit[k].pop_front());
      flits_checked++;
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_core);
    for (int k = 0; k < 4; k++) take_all(k);
  endtask

  task automatic expect_done(input string phase);
    int away [4];
    away[A] = g_side[0].u_side.shares_away();
    away[B] = g_side[1].u_side.shares_away();
    away[C] = g_side[2].u_side.shares_away();
    away[D] = g_side[3].u_side.shares_away();
    for (int k = 0; k < 4; k++) begin
      if (away[k] != 0) begin
        $display("FAIL %s: side %0d has %0d link entries not returned", phase, k, away[k]);
        errors++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (want[k].size() != 0 || want_flit[k].size() != 0) begin
        $display("FAIL %s: side %0d still waits for %0d responses and %0d flits", phase, k, want[k].size(),
                 want_flit[k].size());
        errors++;
        want[k].delete();
        want_flit[k] = {};
      end
    end
  endtask

  initial begin
    for (int k = 0; k < 4; k++) rst_n[k] = 1'b0;
    repeat (10) @(negedge clk_core);

    // UP HANDSHAKE, RELEASE SKEWED BY ONE CYCLE
    rst_n[A] = 1'b1;
    rst_n[C] = 1'b1;
    @(negedge clk_core);
    rst_n[B] = 1'b1;
    rst_n[D] = 1'b1;
    repeat (12) @(negedge clk_core);
    for (int k = 0; k < 4; k++) begin
      if (!peer_up[k]) begin
        $display("FAIL side %0d does not see its peer up", k);
        errors++;
      end
    end

    // TRAFFIC BOTH WAYS ON E-W
    for (int n = 0; n < 12; n++) begin
      int p;
      int offset;
      int target;
      p = 1 + n % 6;
      offset = n % 3;
      target = offset == 1 ? p + 1 : offset == 2 ? p - 1 : p;
      read(A, p, n, offset, target, 0, 12'(n * 5));
      read(B, p, n, offset, target, 0, 12'(n * 7));
      u_put(A, flit(make_head(FT_WR, 4'(port[A]), 4'(p), 4'(n), {2'(offset), 3'd0}, 12'(n)), {32'(n), 32'hCAFE}));
      want_flit[B].push_back(flit(make_head(FT_WR, 4'(target), port[B], 4'(n), 5'd0, 12'(n)), {32'(n), 32'hCAFE}));
      u_put(B, flit(make_head(FT_MARK, 4'(port[B]), 4'(p), 4'd0, {2'(offset), 3'd0}, 12'(n % 2)), '0));
      want_flit[A].push_back(flit(make_head(FT_MARK, 4'(target), port[A], 4'd0, 5'd0, 12'(n % 2)), '0));
    end

    // EDGE FORWARDING
    // From A towards the N neighbour of B, and on the S-N pair a read forwarded from E and W.
    read(A, 2, 14, 1, 3, 4, 12'h123);
    u_put(C, flit(make_head(FT_RD, port[C], PORT_LINK_E, 4'd9, {3'd5, 2'd2}, 12'h0AB), 64'd6));
    want_flit[C].push_back(flit(make_head(FT_RESP, PORT_LINK_E, port[C], 4'd9, {3'd6, 2'd0}, 12'd0),
                                word_value(5, 12'h0AB)));
    want_flit[C].push_back(flit(make_head(FT_RESP, PORT_LINK_W, port[C], 4'd9, {3'd6, 2'd0}, 12'd0),
                                word_value(4, 12'h0CD)));
    u_put(C, flit(make_head(FT_RD, port[C], PORT_LINK_W, 4'd9, {3'd4, 2'd3}, 12'h0CD), 64'd6));
    u_put(C, flit(make_head(FT_WR, port[C], PORT_LINK_W, 4'hF, {3'd4, 2'd3}, 12'h0EF), 64'h1234));
    want_flit[D].push_back(flit(make_head(FT_WR, 4'd4, port[D], 4'hF, 5'd0, 12'h0EF), 64'h1234));
    settle(300);

    expect_done("traffic");

    // PEER RESET IN MID-TRAFFIC
    g_side[1].u_side.serve = 0;
    for (int n = 0; n < 6; n++) begin
      read(A, n, n, 0, n, 0, 12'(n));
      want_error[A][n * 16 + n] = 1;
    end
    repeat (40) @(negedge clk_core);
    rst_n[B] = 1'b0;
    g_side[1].u_side.got = {};
    g_side[1].u_side.serve = 1;
    repeat (3) @(negedge clk_core);
    read(A, 7, 3, 0, 7, 0, 12'h7);
    want_error[A][7 * 16 + 3] = 1;
    u_put(A, flit(make_head(FT_WR, port[A], 4'd7, 4'hF, 5'd0, 12'h77), 64'd77));
    repeat (10) @(negedge clk_core);
    rst_n[B] = 1'b1;
    settle(60);
    if (link_errors[A] != 1) begin
      $display("FAIL link error pulses on A: %0d", link_errors[A]);
      errors++;
    end
    read(A, 4, 5, 0, 4, 0, 12'h44);
    read(B, 4, 5, 0, 4, 0, 12'h45);
    settle(100);
    expect_done("peer reset");

    // RESET WHILE SENDING
    // The tile's reset reaches a link on a clock edge, which may be the edge after the link sent a flit.
    for (int n = 0; n < 8; n++) begin
      u_put(C, flit(make_head(FT_WR, port[C], 4'(n), 4'(n), 5'd0, 12'(n)), 64'(n)));
    end
    drop_armed = 1;
    wait (!rst_n[C]);
    g_side[2].u_side.outgoing = {};
    repeat (10) @(negedge clk_core);
    rst_n[C] = 1'b1;
    repeat (60) @(negedge clk_core);
    g_side[3].u_side.got = {};

    for (int k = 0; k < 4; k++) begin
      case (k)
        A: errors += g_side[0].u_side.errors;
        B: errors += g_side[1].u_side.errors;
        C: errors += g_side[2].u_side.errors;
        default: errors += g_side[3].u_side.errors;
      endcase
    end
    $display("link: %0d responses (%0d RESP_ERR) and %0d other flits checked", responses_checked,
             error_responses_checked, flits_checked);
    if (errors == 0) $display("PASS link");
    else $display("FAIL link errors %0d", errors);
    $finish;
  end

endmodule
