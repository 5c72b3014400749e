// Registered crossbar between the partitions, the face links, the NoC bridge and the sequencer.
module lbm_switch
  import lbm_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic [NUM_PORTS-1:0]       in_valid,
  input  logic [NUM_PORTS-1:0][31:0] in_head,
  input  logic [NUM_PORTS-1:0][63:0] in_data,
  input  logic [PORT_NOC:PORT_LINK_N][1:0] in_pending,  // links and bridge: a flit of the VC may come
  output logic [NUM_PORTS-1:0][1:0]  in_credit,

  output logic [NUM_PORTS-1:0]       out_valid,
  output logic [NUM_PORTS-1:0][31:0] out_head,
  output logic [NUM_PORTS-1:0][63:0] out_data,
  input  logic [NUM_PORTS-1:0][1:0]  out_credit
);

  // CONNECTIVITY
  // Requests go from a partition to its z neighbours and the links, from the E and W links on to N and S,
  // from every link to the partitions, and from the bridge to the partitions and the sequencer. Responses
  // take the reverse paths, and the sequencer answers the bridge. No other path is built.
  function automatic logic has_path(input int dest, input int source, input int vc);
    logic partition_source;
    partition_source = source < 8;
    if (dest < 8) begin
      return source == dest - 1 || source == dest + 1 || (source >= 8 && source <= 11) ||
             (source == 12 && vc == 0);
    end
    if (dest == 8 || dest == 9) begin
      return partition_source || ((source == 10 || source == 11) && vc == 0);
    end
    if (dest == 10 || dest == 11) begin
      return partition_source || ((source == 8 || source == 9) && vc == 1);
    end
    if (dest == 12) begin
      return (partition_source || source == 13) && vc == 1;
    end
    return source == 12 && vc == 0;
  endfunction

  // SHARED PATHS
  // Partitions reach the links and the bridge, and the links and the bridge reach the partitions, each
  // through one shared path. A group arbiter picks one flit of its group per cycle into a group register,
  // and only that register competes at the outputs behind the shared path. Links carry far less than the
  // partitions' ports, and the shared paths halve the crossbar.
  function automatic logic shared(input int dest, input int source);
    return (source < 8 && dest >= 8 && dest <= 12) || (source >= 8 && source <= 12 && dest < 8);
  endfunction

  // Outputs where direct inputs and a group register compete for the last credit of a VC.
  function automatic logic contested(input int dest, input int vc);
    logic direct;
    logic group;
    direct = 1'b0;
    group = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (has_path(dest, i, vc) && shared(dest, i)) begin
        group = 1'b1;
      end
      if (has_path(dest, i, vc) && !shared(dest, i)) begin
        direct = 1'b1;
      end
    end
    return direct && group;
  endfunction

  // Round robin: the first request inside the mask, else the first request. The mask holds the ports
  // after the last one served.
  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] request,
                                                       input logic [NUM_PORTS-1:0] mask);
    logic [NUM_PORTS-1:0] pick;
    pick = '0;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (request[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (request[i] && mask[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  // STORED FIELDS
  // The source field is the input port and the destination field the output port, so neither is stored.
  // Bits that no legal flit through a port carries are stored as zero, and synthesis drops their registers.
  function automatic logic [NUM_PORTS-1:0] after(input int port);
    return ~((NUM_PORTS'(2) << port) - NUM_PORTS'(1));
  endfunction

  function automatic logic [31:0] request_keep(input int source);
    logic [31:0] keep;
    keep = 32'hFFFF_FFFF;
    keep[24:21] = 4'd0;
    if (source == 8 || source == 9 || source == 12) begin
      keep[16:12] = 5'd0;
    end
    return keep;
  endfunction

  // A response type is RESP or RESP_ERR, which differ in bit 30.
  function automatic logic [31:0] response_keep(input int source);
    logic [31:0] keep;
    keep = 32'h5FFE_0000;
    keep[24:21] = 4'd0;
    // Forwarded link responses name the requester partition in route[4:2].
    if (source == 8 || source == 9) begin
      keep[16:14] = 3'b111;
    end
    return keep;
  endfunction

  function automatic logic [63:0] data_keep(input int port);
    return port == 13 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [31:0] output_keep(input int dest);
    logic [31:0] keep;
    keep = 32'hFFFF_FFFF;
    keep[28:21] = 8'd0;
    if (dest < 8) begin
      keep[16:12] = 5'd0;
    end
    if (dest == 12) begin
      keep[16:0] = 17'd0;
    end
    if (dest == 13) begin
      keep[16:8] = 9'd0;
    end
    return keep;
  endfunction

  // Partitions and the bridge hold two flits per VC, the links and the sequencer one.
  function automatic logic [1:0] receiver_depth(input int dest);
    return dest < 8 || dest == 12 ? 2'(BUF_DEPTH) : 2'(SWITCH_DEPTH);
  endfunction

  // OUTPUT CREDITS
  // The count gives up a flit's credit in the cycle after the flit sits in the output register. The
  // credit flags that the next cycle arbitrates on are registered, so no grant of a cycle reaches the
  // compare of the same cycle. They leave out the flits in the output and group registers and every flit
  // that asks for the VC at the output, whether or not it wins. A flit that asked and lost still waits,
  // so the flags are exact for a flit that meets no other flit.
  //
  // Where direct inputs and a group compete for the last credit of a VC, the direct inputs have it unless
  // the turn bit gives it to the group. A side competes in a cycle only when one of its inputs offers a
  // flit of that VC, so inputs whose VCs take turns cannot meet the turn bit always out of phase. The bit
  // is set when both sides offer, and holds until the group has taken a credit or no longer waits. It
  // gives way while the output slot belongs to the direct inputs. A direct flit alone never waits for it,
  // which keeps the partition to partition hop at two cycles.
  logic [NUM_PORTS-1:0][1:0][1:0]      credit_count;
  logic [NUM_PORTS-1:0][1:0]           sent;            // output register holds a flit of the VC
  logic [NUM_PORTS-1:0]                group_holds;     // a group register holds a flit for the output
  logic [NUM_PORTS-1:0][1:0]           group_holds_vc;
  logic [NUM_PORTS-1:0]                direct_waiting;  // a direct input holds a flit for the output
  logic [NUM_PORTS-1:0]                direct_turn;     // the group takes no flit for the output
  logic [NUM_PORTS-1:0]                direct_granted;
  logic [NUM_PORTS-1:0][1:0]           direct_asks;     // a direct input offers a flit of the VC
  logic [NUM_PORTS-1:0][1:0]           group_asks;      // a group member offers a flit of the VC
  logic [NUM_PORTS-1:0][1:0]           direct_room;
  logic [NUM_PORTS-1:0][1:0]           group_room;
  logic [NUM_PORTS-1:0][1:0][NUM_PORTS-1:0] aim;  // input flit heading to an output, credit not checked
  logic [NUM_PORTS-1:0]                offer_vc;        // VC that an input offers

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_credit
    always_comb begin
      direct_waiting[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (!shared(o, i)) begin
          direct_waiting[o] = direct_waiting[o] | aim[o][0][i] | aim[o][1][i];
        end
      end
    end

    // OUTPUT SLOT
    // A held group flit leaves in the next cycle and has the output to itself. Once a direct flit has
    // waited behind it, the group takes no flit for that output until a direct flit has left, so the two
    // sides alternate there whatever the phase of their VC turns.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        direct_turn[o] <= 1'b0;
      end else if (direct_granted[o] || !direct_waiting[o]) begin
        direct_turn[o] <= 1'b0;
      end else if (group_holds[o]) begin
        direct_turn[o] <= 1'b1;
      end
    end

    for (genvar v = 0; v < 2; v++) begin : g_vc
      logic signed [3:0] outlook;
      logic              any_credit;
      logic              spare_credit;
      logic              direct_credit;
      logic              group_credit;

      assign outlook = 4'(credit_count[o][v]) + 4'(out_credit[o][v]) - 4'(sent[o][v]) -
                       4'(group_holds_vc[o][v]) - 4'(direct_asks[o][v]) - 4'(group_asks[o][v]);

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          any_credit <= 1'b1;
          spare_credit <= receiver_depth(o) > 2'd1;
        end else begin
          any_credit <= outlook > 4'sd0;
          spare_credit <= outlook > 4'sd1;
        end
      end

      if (contested(o, v)) begin : g_contested
        logic group_waits;
        logic group_offers;
        logic direct_offers;
        logic turn_group;

        always_comb begin
          group_waits = 1'b0;
          group_offers = 1'b0;
          direct_offers = 1'b0;
          for (int i = 0; i < NUM_PORTS; i++) begin
            if (shared(o, i)) begin
              group_waits = group_waits | aim[o][v][i];
              group_offers = group_offers | (aim[o][v][i] && offer_vc[i] == 1'(v));
            end else begin
              direct_offers = direct_offers | (aim[o][v][i] && offer_vc[i] == 1'(v));
            end
          end
        end

        always_ff @(posedge clk_core) begin
          if (!rst_n) begin
            turn_group <= 1'b0;
          end else if (turn_group) begin
            turn_group <= group_waits && !group_holds_vc[o][v];
          end else begin
            turn_group <= group_offers && direct_offers;
          end
        end

        assign direct_credit = any_credit && (spare_credit || !turn_group || direct_turn[o]);
        assign group_credit = any_credit && (spare_credit || turn_group || !direct_offers);
      end else begin : g_single
        assign direct_credit = any_credit;
        assign group_credit = any_credit;
      end

      assign direct_room[o][v] = direct_credit && !group_holds[o];
      assign group_room[o][v] = group_credit && !direct_turn[o];
    end
  end

  // INPUT BUFFERS AND VC SELECTION
  logic [NUM_PORTS-1:0][31:0]          offer_head;
  logic [NUM_PORTS-1:0][63:0]          offer_data;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] offer_to;
  logic [NUM_PORTS-1:0]                granted;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    logic        valid0;
    logic        valid1;
    logic [31:0] head0;
    logic [63:0] data0;
    logic [31:0] head1;
    logic [63:0] data1;
    logic [NUM_PORTS-1:0] to0;   // destination, one-hot
    logic [NUM_PORTS-1:0] to1;
    logic        push0;
    logic        push1;
    logic        pop0;
    logic        pop1;
    logic        last_vc;

    assign push0 = in_valid[i] && !head_vc(in_head[i]);
    assign push1 = in_valid[i] && head_vc(in_head[i]);

    // CLOCK GATE ENABLES
    // The links and the bridge decide a flit in the cycle that presents it, many gates behind their flops.
    // Their registers therefore load whenever they are empty and the sender flags a flit of the VC as
    // possible. The sender's credit keeps a push away from a full register, and a word loaded without a
    // push is never marked valid.
    logic load0;
    logic load1;

    if (i >= PORT_LINK_N && i <= PORT_NOC) begin : g_pending
      assign load0 = !valid0 && in_pending[i][0];
      assign load1 = !valid1 && in_pending[i][1];
    end else begin : g_pushed
      assign load0 = push0;
      assign load1 = push1;
    end

    // REQUEST BUFFER
    // The sender's credit keeps a push away from a full buffer.
    if (i != PORT_SEQ) begin : g_vc0
      logic clock0;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          valid0 <= 1'b0;
        end else begin
          valid0 <= push0 || (valid0 && !pop0);
        end
      end

      lbm_clock_gate u_gate0 (
        .clk(clk_core),
        .enable(load0),
        .test_enable(test_mode),
        .gclk(clock0)
      );

      always_ff @(posedge clock0) begin
        head0 <= in_head[i] & request_keep(i);
        data0 <= in_data[i] & data_keep(i);
        to0 <= NUM_PORTS'(1) << head_dest(in_head[i]);
      end
    end else begin : g_no_vc0
      assign valid0 = 1'b0;
      assign head0 = '0;
      assign data0 = '0;
      assign to0 = '0;
    end

    // RESPONSE BUFFER
    if (i != PORT_NOC) begin : g_vc1
      logic clock1;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          valid1 <= 1'b0;
        end else begin
          valid1 <= push1 || (valid1 && !pop1);
        end
      end

      lbm_clock_gate u_gate1 (
        .clk(clk_core),
        .enable(load1),
        .test_enable(test_mode),
        .gclk(clock1)
      );

      always_ff @(posedge clock1) begin
        head1 <= in_head[i] & response_keep(i);
        data1 <= in_data[i] & data_keep(i);
        to1 <= NUM_PORTS'(1) << head_dest(in_head[i]);
      end
    end else begin : g_no_vc1
      assign valid1 = 1'b0;
      assign head1 = '0;
      assign data1 = '0;
      assign to1 = '0;
    end

    // VC SELECTION
    // Each input offers one flit per cycle, and the two VCs take turns while both hold a flit. The choice
    // leaves the output's credit out, so it is one gate behind the flops. A request without a credit then
    // holds back a response at the same input for one cycle at most.
    logic [NUM_PORTS-1:0] to_request;
    logic [NUM_PORTS-1:0] to_response;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_offer
      logic request_room;
      logic response_room;

      assign request_room = shared(o, i) ? group_room[o][0] : direct_room[o][0];
      assign response_room = shared(o, i) ? group_room[o][1] : direct_room[o][1];
      assign aim[o][0][i] = has_path(o, i, 0) && valid0 && to0[o];
      assign aim[o][1][i] = has_path(o, i, 1) && valid1 && to1[o];
      assign to_request[o] = aim[o][0][i] && request_room;
      assign to_response[o] = aim[o][1][i] && response_room;
      assign offer_to[o][i] = offer_vc[i] ? to_response[o] : to_request[o];
    end

    assign offer_vc[i] = valid1 && (!valid0 || !last_vc);
    assign offer_head[i] = offer_vc[i] ? {1'b1, head1[30], !head1[30], head1[28:0]} : head0;
    assign offer_data[i] = offer_vc[i] ? data1 : data0;

    assign pop0 = granted[i] && !offer_vc[i];
    assign pop1 = granted[i] && offer_vc[i];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        last_vc <= 1'b0;
        in_credit[i] <= 2'b00;
      end else begin
        if (valid0 || valid1) begin
          last_vc <= offer_vc[i];
        end
        in_credit[i] <= {pop1, pop0};
      end
    end
  end

  // GROUP ARBITERS
  // Partitions form the near group towards ports 8 to 12, and ports 8 to 12 the far group towards the
  // partitions. Each group register takes a flit in every cycle in which a member offers one, because
  // the held flit always leaves in the next cycle. The mask moves past a member once its flit is taken.
  logic [NUM_PORTS-1:0]                near_request;
  logic [NUM_PORTS-1:0]                far_request;
  logic [NUM_PORTS-1:0]                near_pick;
  logic [NUM_PORTS-1:0]                far_pick;
  logic [NUM_PORTS-1:0]                near_mask;
  logic [NUM_PORTS-1:0]                far_mask;
  logic [31:0]                         near_head;
  logic [63:0]                         near_data;
  logic [31:0]                         far_head;
  logic [63:0]                         far_data;
  logic [3:0]                          near_source;
  logic [3:0]                          far_source;
  logic [NUM_PORTS-1:0]                near_to;
  logic [NUM_PORTS-1:0]                far_to;
  logic                                near_vc;
  logic                                far_vc;
  logic                                near_take;
  logic                                far_take;

  // Group registers: source, header and payload. The output and VC of a held flit are in group_holds_vc.
  logic [3:0]                          near_held_source;
  logic [3:0]                          far_held_source;
  logic [31:0]                         near_held_head;
  logic [63:0]                         near_held_data;
  logic [31:0]                         far_held_head;
  logic [63:0]                         far_held_data;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;  // direct grants by output, then input

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_group_request
    logic [NUM_PORTS-1:0] to_group;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_dest
      assign to_group[o] = shared(o, i) && offer_to[o][i];
    end

    assign near_request[i] = i < 8 && |to_group;
    assign far_request[i] = i >= 8 && |to_group;
  end

  assign near_pick = round_robin(near_request, near_mask);
  assign far_pick = round_robin(far_request, far_mask);
  assign near_take = |near_request;
  assign far_take = |far_request;

  always_comb begin
    near_head = '0;
    near_data = '0;
    near_source = 4'd0;
    near_vc = 1'b0;
    far_head = '0;
    far_data = '0;
    far_source = 4'd0;
    far_vc = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (near_pick[i]) begin
        near_head = near_head | offer_head[i];
        near_data = near_data | offer_data[i];
        near_source = near_source | 4'(i);
        near_vc = near_vc | offer_vc[i];
      end
      if (far_pick[i]) begin
        far_head = far_head | offer_head[i];
        far_data = far_data | offer_data[i];
        far_source = far_source | 4'(i);
        far_vc = far_vc | offer_vc[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      near_mask <= '1;
      far_mask <= after(7);
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (near_pick[i]) begin
          near_mask <= after(i);
        end
        if (far_pick[i]) begin
          far_mask <= i == 12 ? after(7) : after(i);
        end
      end
    end
  end

  logic near_clock;
  logic far_clock;

  lbm_clock_gate u_near_gate (
    .clk(clk_core),
    .enable(near_take),
    .test_enable(test_mode),
    .gclk(near_clock)
  );

  lbm_clock_gate u_far_gate (
    .clk(clk_core),
    .enable(far_take),
    .test_enable(test_mode),
    .gclk(far_clock)
  );

  always_ff @(posedge near_clock) begin
    near_held_source <= near_source;
    near_held_head <= near_head;
    near_held_data <= near_data;
  end

  always_ff @(posedge far_clock) begin
    far_held_source <= far_source;
    far_held_head <= far_head;
    far_held_data <= far_data;
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_group_to
    logic [NUM_PORTS-1:0] members;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_member
      assign members[i] = shared(o, i);
    end

    assign near_to[o] = |(near_pick & members & offer_to[o]);
    assign far_to[o] = |(far_pick & members & offer_to[o]);

    // Only one group reaches each output: the far group the partitions, the near group the others.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        group_holds_vc[o] <= 2'b00;
      end else if (o < 8) begin
        group_holds_vc[o] <= {far_to[o] && far_vc, far_to[o] && !far_vc};
      end else begin
        group_holds_vc[o] <= {near_to[o] && near_vc, near_to[o] && !near_vc};
      end
    end

    assign group_holds[o] = |group_holds_vc[o];
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_granted
    logic [NUM_PORTS-1:0] direct_grant;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_dest
      assign direct_grant[o] = grant[o][i];
    end

    assign granted[i] = near_pick[i] || far_pick[i] || |direct_grant;
  end

  // OUTPUT ARBITRATION
  // Direct inputs share each output by round robin. A held group flit has the output alone, and the
  // direct inputs see no room there.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] mask;
    logic [31:0]          head_mux;
    logic [63:0]          data_mux;
    logic [3:0]           source;
    logic                 direct_vc;
    logic                 direct_grant;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_request
      assign request[i] = !shared(o, i) && offer_to[o][i];
    end

    always_comb begin
      direct_asks[o] = 2'b00;
      group_asks[o] = 2'b00;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (shared(o, i)) begin
          group_asks[o] = group_asks[o] | {offer_to[o][i] && offer_vc[i], offer_to[o][i] && !offer_vc[i]};
        end else begin
          direct_asks[o] = direct_asks[o] | {offer_to[o][i] && offer_vc[i], offer_to[o][i] && !offer_vc[i]};
        end
      end
    end

    assign grant[o] = round_robin(request, mask);

    always_comb begin
      head_mux = '0;
      data_mux = '0;
      source = 4'd0;
      direct_vc = 1'b0;
      direct_grant = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[o][i]) begin
          source = source | 4'(i);
          direct_grant = 1'b1;
          direct_vc = direct_vc | offer_vc[i];
          head_mux = head_mux | offer_head[i];
          data_mux = data_mux | offer_data[i];
        end
      end
      if (group_holds[o]) begin
        source = source | (o < 8 ? far_held_source : near_held_source);
        head_mux = head_mux | (o < 8 ? far_held_head : near_held_head);
        data_mux = data_mux | (o < 8 ? far_held_data : near_held_data);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        mask <= '1;
        out_valid[o] <= 1'b0;
        direct_granted[o] <= 1'b0;
        sent[o] <= 2'b00;
        credit_count[o] <= {receiver_depth(o), receiver_depth(o)};
      end else begin
        out_valid[o] <= direct_grant || group_holds[o];
        direct_granted[o] <= direct_grant;
        for (int i = 0; i < NUM_PORTS; i++) begin
          if (grant[o][i]) begin
            mask <= after(i);
          end
        end
        sent[o][0] <= (direct_grant && !direct_vc) || group_holds_vc[o][0];
        sent[o][1] <= (direct_grant && direct_vc) || group_holds_vc[o][1];
        credit_count[o][0] <= credit_count[o][0] + 2'(out_credit[o][0]) - 2'(sent[o][0]);
        credit_count[o][1] <= credit_count[o][1] + 2'(out_credit[o][1]) - 2'(sent[o][1]);
      end
    end

    // The output registers hold inverted values. The library flop has an inverted output only, which then
    // drives the port without an inverter per bit.
    logic [31:0] head_held_n;
    logic [63:0] data_held_n;

    always_ff @(posedge clk_core) begin
      head_held_n <= ~((head_mux & output_keep(o)) | {3'd0, 4'(o), source, 21'd0});
      data_held_n <= ~(data_mux & data_keep(o));
    end

    assign out_head[o] = ~head_held_n;
    assign out_data[o] = ~data_held_n;
  end

endmodule
