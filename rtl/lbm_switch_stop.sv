// One stop of the exchange switch: input buffers of its ports and segments, and the outputs it drives.
module lbm_switch_stop
  import lbm_pkg::*;
#(
  parameter int STOP = 0,
  parameter int LINK_SHARE = 1       // entries of each link's switch input held by every stop, per VC
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,

  // PORTS BESIDE THE STOP
  input  logic [3:0]       port_in_valid,
  input  logic [3:0][31:0] port_in_head,
  input  logic [3:0][63:0] port_in_data,
  input  logic [3:0][1:0]  port_in_pending,  // links and bridge: a flit of the VC may come
  output logic [3:0][1:0]  port_in_credit,
  output logic [3:0]       port_out_valid,
  output logic [3:0][31:0] port_out_head,
  output logic [3:0][63:0] port_out_data,
  input  logic [3:0][1:0]  port_out_credit,  // partitions, bridge and sequencer
  input  logic [3:0][1:0]  share_credit,     // links N, S, E, W: a share of this stop returns, by VC

  // SEGMENTS
  // Flits moving up come from the stop below and leave to the stop above, flits moving down the other
  // way. Credits are pulses by VC.
  input  logic             up_in_valid,
  input  logic             up_in_vc,
  input  logic [31:0]      up_in_head,
  input  logic [63:0]      up_in_data,
  output logic [1:0]       up_in_credit,
  output logic             up_out_valid,
  output logic             up_out_vc,
  output logic [31:0]      up_out_head,
  output logic [63:0]      up_out_data,
  input  logic [1:0]       up_out_credit,
  input  logic             down_in_valid,
  input  logic             down_in_vc,
  input  logic [31:0]      down_in_head,
  input  logic [63:0]      down_in_data,
  output logic [1:0]       down_in_credit,
  output logic             down_out_valid,
  output logic             down_out_vc,
  output logic [31:0]      down_out_head,
  output logic [63:0]      down_out_data,
  input  logic [1:0]       down_out_credit
);

  // Inputs and outputs 0 to 3 are the port slots, 4 and 5 the segments. An input has one buffer, or
  // lane, per VC.
  localparam int UP = 4;
  localparam int DOWN = 5;

  // Segment buffers of one entry carry half a flit a cycle per VC over the two-cycle credit round trip.
  // The busiest segment carries about a third of its capacity, so that keeps up, and two entries would
  // carry a flit every cycle at three times the area.
  localparam int SEGMENT_DEPTH = 1;  // 1 or 2
  localparam int SHARE_BITS = $clog2(LINK_SHARE + 1);

  // PORT PLACEMENT
  function automatic int home(input int port);
    case (port)
      0, 7, 9, 12: return 0;
      1, 6, 11: return 1;
      2, 5, 10: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int slot_of(input int port);
    case (port)
      0, 1, 2, 3: return 0;
      4, 5, 6, 7: return 1;
      8, 9, 10, 11: return 2;
      default: return 3;
    endcase
  endfunction

  // Port at a slot of this stop, or -1 where the stop has no fourth port.
  function automatic int slot_port(input int slot);
    int port;
    port = -1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (home(p) == STOP && slot_of(p) == slot) begin
        port = p;
      end
    end
    return port;
  endfunction

  function automatic bit is_link(input int port);
    return port >= 8 && port <= 11;
  endfunction

  // TURNS
  // Requests go from a partition to its z neighbours and the links, from the E and W links on to N and S,
  // from every link to the partitions, and from the bridge to the partitions and the sequencer. Responses
  // take the reverse paths, and the sequencer answers the bridge.
  function automatic bit has_path(input int dest, input int source, input int vc);
    if (dest < 8) begin
      return source == dest - 1 || source == dest + 1 || (source >= 8 && source <= 11) ||
             (source == 12 && vc == 0);
    end
    if (dest == 8 || dest == 9) begin
      return source < 8 || ((source == 10 || source == 11) && vc == 0);
    end
    if (dest == 10 || dest == 11) begin
      return source < 8 || ((source == 8 || source == 9) && vc == 1);
    end
    if (dest == 12) begin
      return (source < 8 || source == 13) && vc == 1;
    end
    return source == 12 && vc == 0;
  endfunction

  // A flit from source to dest passes through an input of this stop, whose port is in_port if it is a port
  // input. Flits on a segment never turn back.
  function automatic bit input_carries(input int in, input int in_port, input int source, input int dest);
    if (in < 4) begin
      return source == in_port;
    end
    if (in == UP) begin
      return home(source) < STOP && home(dest) >= STOP;
    end
    return home(source) > STOP && home(dest) <= STOP;
  endfunction

  // A lane of an input has a flit for an output.
  function automatic bit lane_carries(input int in, input int lane, input int out);
    bit found;
    bit dest_ok;
    int in_port;
    int out_port;
    found = 1'b0;
    in_port = slot_port(in);
    out_port = slot_port(out);
    for (int s = 0; s < NUM_PORTS; s++) begin
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (out < 4) begin
          dest_ok = d == out_port;
        end else if (out == UP) begin
          dest_ok = home(d) > STOP;
        end else begin
          dest_ok = home(d) < STOP;
        end
        if (input_carries(in, in_port, s, d) && dest_ok && has_path(d, s, lane)) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Turns of this stop, worked out once: bit 12 input + 6 lane + output.
  function automatic logic [71:0] turn_table();
    logic [71:0] turns;
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 2; l++) begin
        for (int o = 0; o < 6; o++) begin
          turns[12 * i + 6 * l + o] = lane_carries(i, l, o);
        end
      end
    end
    return turns;
  endfunction

  localparam logic [71:0] TURNS = turn_table();

  // The segment from stop a to its neighbour b carries a flit on a VC.
  function automatic bit segment_carries(input int a, input int b, input int vc);
    bit found;
    found = 1'b0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (has_path(d, s, vc) && (b > a ? home(s) <= a && home(d) >= b : home(s) >= a && home(d) <= b)) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Links a lane of a port input sends to.
  function automatic logic [3:0] lane_links(input int in, input int lane);
    logic [3:0] links;
    links = '0;
    for (int k = 0; k < 4; k++) begin
      links[k] = in < 4 && slot_port(in) >= 0 && has_path(8 + k, slot_port(in), lane);
    end
    return links;
  endfunction

  // The ports of this stop send to a link on a VC.
  function automatic bit sends_to_link(input int link, input int vc);
    bit found;
    found = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (home(p) == STOP && has_path(8 + link, p, vc)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic int receiver_depth(input int port);
    return port < 8 || port == PORT_NOC ? BUF_DEPTH : SWITCH_DEPTH;
  endfunction

  // STORED FIELDS
  // A port input stores no source, which is the port. A segment buffer stores what a flit of its VC
  // and direction can carry.
  localparam logic [31:0] TYPE = 32'hE000_0000;
  localparam logic [31:0] TYPE_RESPONSE = 32'h4000_0000;  // RESP and RESP_ERR differ in bit 30
  localparam logic [31:0] DEST = 32'h1E00_0000;
  localparam logic [31:0] SOURCE = 32'h01E0_0000;
  localparam logic [31:0] TAG = 32'h001E_0000;
  localparam logic [31:0] ROUTE = 32'h0001_F000;
  localparam logic [31:0] ROUTE_PARTITION = 32'h0001_C000;  // requester of a forwarded link response
  localparam logic [31:0] ADDRESS = 32'h0000_0FFF;

  function automatic logic [31:0] flit_fields(input int dest, input int source, input int vc);
    if (vc == 1) begin
      if ((dest == 10 || dest == 11) && (source == 8 || source == 9)) begin
        return TYPE_RESPONSE | DEST | SOURCE | TAG | ROUTE_PARTITION;
      end
      return TYPE_RESPONSE | DEST | SOURCE | TAG;
    end
    if (is_link(dest)) begin
      return TYPE | DEST | SOURCE | TAG | ROUTE | ADDRESS;
    end
    return TYPE | DEST | SOURCE | TAG | ADDRESS;
  endfunction

  function automatic logic [95:0] lane_keep(input int in, input int lane);
    logic [31:0] head;
    logic [63:0] data;
    int          port;
    data = '1;
    head = '0;
    if (in < 4) begin
      port = slot_port(in);
      if (lane == 0) begin
        head = TYPE | DEST | TAG | ROUTE | ADDRESS;
        if (port == PORT_LINK_N || port == PORT_LINK_S || port == PORT_NOC) begin
          head = head & ~ROUTE;
        end
      end else begin
        head = TYPE_RESPONSE | DEST | TAG;
        if (port == PORT_LINK_N || port == PORT_LINK_S) begin
          head = head | ROUTE_PARTITION;
        end
      end
      if (port == PORT_SEQ) begin
        data = 64'h0000_0000_FFFF_FFFF;
      end
    end else begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        for (int d = 0; d < NUM_PORTS; d++) begin
          if (input_carries(in, -1, s, d) && has_path(d, s, lane)) begin
            head = head | flit_fields(d, s, lane);
          end
        end
      end
    end
    return {head, data};
  endfunction

  function automatic logic [31:0] output_keep(input int port);
    logic [31:0] keep;
    keep = 32'hFFFF_FFFF;
    if (port < 8) begin
      keep[16:12] = 5'd0;
    end
    if (port == PORT_NOC) begin
      keep[16:0] = 17'd0;
    end
    if (port == PORT_SEQ) begin
      keep[16:8] = 9'd0;
    end
    return keep;
  endfunction

  // Outputs by destination port: the port's slot here, else the segment towards its stop.
  function automatic logic [5:0] route(input logic [3:0] dest);
    logic [5:0] target;
    target = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (dest == 4'(p)) begin
        if (home(p) == STOP) begin
          target[slot_of(p)] = 1'b1;
        end else if (home(p) > STOP) begin
          target[UP] = 1'b1;
        end else begin
          target[DOWN] = 1'b1;
        end
      end
    end
    return target;
  endfunction

  // Round robin: the first request inside the mask, else the first request. The mask holds the
  // positions after the last one served.
  function automatic logic [5:0] round_robin(input logic [5:0] request, input logic [5:0] mask);
    logic [5:0] pick;
    pick = '0;
    for (int i = 5; i >= 0; i--) begin
      if (request[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    for (int i = 5; i >= 0; i--) begin
      if (request[i] && mask[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [5:0] after(input logic [5:0] pick);
    logic [5:0] mask;
    mask = '0;
    for (int i = 0; i < 5; i++) begin
      mask[i + 1] = mask[i] | pick[i];
    end
    return mask;
  endfunction

  // RESET
  // The stop registers its reset once on entry, as a partition and a link do, so both ends of every
  // port, segment and share leave reset in the same cycle.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // OUTPUT ROOM
  // A sender may use a credit in the cycle its pulse arrives. With the receiver's pop registered once,
  // a segment's credit round trip is two cycles. Towards a partition the room comes from the count alone,
  // because a path from the partition's credit pin through the selection into its sw_in pin would cross
  // both halves of the port budget in one cycle. Its two entries per VC then take two flits in three
  // cycles. A link output needs no count, because every flit that reaches it holds a share.
  logic [3:0][1:0] port_room;
  logic [1:0]      up_room;
  logic [1:0]      down_room;
  logic [5:0]      out_valid;
  logic [5:0]      out_vc;

  for (genvar o = 0; o < 4; o++) begin : g_port_room
    for (genvar v = 0; v < 2; v++) begin : g_vc
      if (is_link(slot_port(o))) begin : g_link
        assign port_room[o][v] = 1'b1;
      end else if (slot_port(o) >= 0) begin : g_count
        logic [1:0] count;
        logic       sent;

        assign sent = out_valid[o] && out_vc[o] == 1'(v);

        if (slot_port(o) < 8) begin : g_partition
          assign port_room[o][v] = count != 2'd0;
        end else begin : g_unit
          assign port_room[o][v] = count != 2'd0 || port_out_credit[o][v];
        end

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            count <= 2'(receiver_depth(slot_port(o)));
          end else begin
            count <= count + 2'(port_out_credit[o][v]) - 2'(sent);
          end
        end
      end else begin : g_none
        assign port_room[o][v] = 1'b0;
      end
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_segment_room
    if (STOP < 3 && segment_carries(STOP, STOP + 1, v)) begin : g_up
      logic [1:0] count;
      logic       sent;

      assign sent = out_valid[UP] && out_vc[UP] == 1'(v);
      assign up_room[v] = count != 2'd0 || up_out_credit[v];

      always_ff @(posedge clk_core) begin
        if (!reset_n) begin
          count <= 2'(SEGMENT_DEPTH);
        end else begin
          count <= count + 2'(up_out_credit[v]) - 2'(sent);
        end
      end
    end else begin : g_no_up
      assign up_room[v] = 1'b0;
    end

    if (STOP > 0 && segment_carries(STOP, STOP - 1, v)) begin : g_down
      logic [1:0] count;
      logic       sent;

      assign sent = out_valid[DOWN] && out_vc[DOWN] == 1'(v);
      assign down_room[v] = count != 2'd0 || down_out_credit[v];

      always_ff @(posedge clk_core) begin
        if (!reset_n) begin
          count <= 2'(SEGMENT_DEPTH);
        end else begin
          count <= count + 2'(down_out_credit[v]) - 2'(sent);
        end
      end
    end else begin : g_no_down
      assign down_room[v] = 1'b0;
    end
  end

  // LINK SHARES
  // The stop holds LINK_SHARE entries of each link's switch input per VC. A flit from one of its ports
  // leaves for a link only with a share, which the link returns by a pulse when it sends the flit on.
  // A flit on a segment therefore waits only for a receiver in the tile, which always drains, or for its
  // reserved link entry, and never for a link. A flit that arrived over a link and waits for a share
  // waits in its own link's port buffer, in the order x link, y link, receivers for requests and y link,
  // x link, receivers for responses, which is acyclic across the array.
  // A returning pulse counts from the next cycle only, because it crosses up to 400 um of spine.
  logic [3:0][1:0] share;          // link, VC: a share is held
  logic [5:0]      granted;
  logic [5:0]      offer_vc;
  logic [5:0][3:0] offer_link;     // link of a port input's flit, one-hot

  for (genvar k = 0; k < 4; k++) begin : g_share
    for (genvar v = 0; v < 2; v++) begin : g_vc
      if (sends_to_link(k, v)) begin : g_count
        logic [SHARE_BITS-1:0] count;
        logic [3:0]            taken_by;
        logic                  taken;

        // A stop grants at most one flit a cycle towards each link, on the one output that leads there.
        for (genvar i = 0; i < 4; i++) begin : g_input
          assign taken_by[i] = granted[i] && offer_link[i][k] && offer_vc[i] == 1'(v);
        end

        assign taken = |taken_by;
        assign share[k][v] = count != '0;

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            count <= SHARE_BITS'(LINK_SHARE);
          end else begin
            count <= count + SHARE_BITS'(share_credit[k][v]) - SHARE_BITS'(taken);
          end
        end
      end else begin : g_none
        assign share[k][v] = 1'b0;
      end
    end
  end

  // INPUT BUFFERS
  logic [5:0][1:0]       lane_stay;     // holds a flit in the next cycle, not counting a push
  logic [5:0][1:0]       lane_push;
  logic [5:0][1:0][95:0] lane_flit;
  logic [5:0][1:0][5:0]  lane_target;   // outputs of the stored flit, decoded on entry
  logic [5:0][1:0]       lane_pop;
  logic [5:0][1:0]       lane_credit;
  logic [5:0]            in_valid;
  logic [5:0][95:0]      in_flit;
  logic [5:0]            in_vc;

  for (genvar j = 0; j < 4; j++) begin : g_port_in
    assign in_valid[j] = port_in_valid[j];
    assign in_flit[j] = {port_in_head[j], port_in_data[j]};
    assign in_vc[j] = head_vc(port_in_head[j]);
    assign port_in_credit[j] = lane_credit[j];
  end

  assign in_valid[UP] = up_in_valid;
  assign in_flit[UP] = {up_in_head, up_in_data};
  assign in_vc[UP] = up_in_vc;
  assign in_valid[DOWN] = down_in_valid;
  assign in_flit[DOWN] = {down_in_head, down_in_data};
  assign in_vc[DOWN] = down_in_vc;
  assign up_in_credit = lane_credit[UP];
  assign down_in_credit = lane_credit[DOWN];

  for (genvar i = 0; i < 6; i++) begin : g_input
    for (genvar l = 0; l < 2; l++) begin : g_lane
      if (|TURNS[12 * i + 6 * l +: 6]) begin : g_buffer
        localparam logic [95:0] KEEP = lane_keep(i, l);

        logic         push;
        logic         credit;
        logic [101:0] entry_in;

        assign push = in_valid[i] && in_vc[i] == 1'(l);

        // The destination is decoded into this stop's outputs on the way in, which keeps the decode off
        // the path from the buffer through the selection to a partition's sw_in pins.
        assign entry_in = {route(in_flit[i][92:89]) & TURNS[12 * i + 6 * l +: 6], in_flit[i] & KEEP};
        assign lane_push[i][l] = push;
        assign lane_credit[i][l] = credit;

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            credit <= 1'b0;
          end else begin
            credit <= lane_pop[i][l];
          end
        end

        if (i < 4 || SEGMENT_DEPTH == 1) begin : g_single
          logic         valid;
          logic         load;
          logic         entry_clock;
          logic [101:0] stored;

          // Links and the bridge decide a flit late in the cycle that presents it, and segment flits
          // cross a stop's selection and the segment wire. Their one-entry buffers therefore load in
          // every cycle in which they are empty (links and bridge: and the sender flags a flit of the
          // VC). The sender's credit keeps a push away from a full buffer.
          if (i < 4 && slot_port(i) >= PORT_LINK_N && slot_port(i) <= PORT_NOC) begin : g_pending
            assign load = !valid && port_in_pending[i][l];
          end else if (i < 4) begin : g_pushed
            assign load = push;
          end else begin : g_empty
            assign load = !valid;
          end

          assign lane_stay[i][l] = valid && !lane_pop[i][l];

          always_ff @(posedge clk_core) begin
            if (!reset_n) begin
              valid <= 1'b0;
            end else begin
              valid <= push || lane_stay[i][l];
            end
          end

          lbm_clock_gate u_gate (
            .clk(clk_core),
            .enable(load),
            .test_enable(test_mode),
            .gclk(entry_clock)
          );

          always_ff @(posedge entry_clock) begin
            stored <= entry_in;
          end

          assign lane_flit[i][l] = stored[95:0];
          assign lane_target[i][l] = stored[101:96];
        end else begin : g_double
          // The oldest flit is always in the head register, so the selection reads no pointer.
          logic [1:0]  count;
          logic [1:0]  count_next;
          logic        head_load;
          logic        second_load;
          logic        head_clock;
          logic        second_clock;
          logic [101:0] head;
          logic [101:0] second;

          assign count_next = count + 2'(push) - 2'(lane_pop[i][l]);
          assign lane_stay[i][l] = count != 2'd0 && !(count == 2'd1 && lane_pop[i][l]);

          always_ff @(posedge clk_core) begin
            if (!reset_n) begin
              count <= 2'd0;
            end else begin
              count <= count_next;
            end
          end

          assign head_load = count == 2'd0 || lane_pop[i][l];
          assign second_load = (count == 2'd1 && !lane_pop[i][l]) || (count == 2'd2 && lane_pop[i][l]);

          lbm_clock_gate u_head_gate (
            .clk(clk_core),
            .enable(head_load),
            .test_enable(test_mode),
            .gclk(head_clock)
          );

          lbm_clock_gate u_second_gate (
            .clk(clk_core),
            .enable(second_load),
            .test_enable(test_mode),
            .gclk(second_clock)
          );

          always_ff @(posedge head_clock) begin
            head <= count == 2'd2 ? second : entry_in;
          end

          always_ff @(posedge second_clock) begin
            second <= entry_in;
          end

          assign lane_flit[i][l] = head[95:0];
          assign lane_target[i][l] = head[101:96];
        end
      end else begin : g_none
        assign lane_stay[i][l] = 1'b0;
        assign lane_push[i][l] = 1'b0;
        assign lane_flit[i][l] = '0;
        assign lane_target[i][l] = '0;
        assign lane_credit[i][l] = 1'b0;
      end
    end
  end

  // OFFERS
  // Each input offers one flit a cycle, picked from its lanes without regard to room. The pick is
  // registered, so the selection starts at flops. It is made among the lanes that keep a flit, and a flit
  // that arrives is picked at once only into an empty input, which keeps the arriving flit off the pick's
  // path. The two VCs take turns. An offer stays until an output takes it, but when its output has no
  // room or the stop no share of its link the turn moves on, so a lane that waits for a share holds back
  // the other VC for one cycle at a time.
  logic [5:0]            offer_valid;
  logic [5:0]            offer_room;
  logic [5:0]            offer_share;  // a port input's flit for a link has a share
  logic [5:0][5:0]       offer_target;
  logic [5:0][95:0]      offer_flit;
  logic [5:0][5:0]       grant;        // by output, then input

  for (genvar i = 0; i < 6; i++) begin : g_offer
    logic [1:0]       lane_room;
    logic [1:0]       lane_share;
    logic [1:0][3:0]  lane_link;
    logic [1:0][5:0]  target;
    logic [1:0][95:0] full_flit;
    logic [1:0]       pick;
    logic             response_first;
    logic             response_first_next;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [31:0] head;
      logic [3:0]  dest;
      logic [3:0]  source;
      logic [2:0]  kind;

      assign head = lane_flit[i][l][95:64];
      assign kind = l == 1 ? {1'b1, head[30], !head[30]} : head[31:29];
      assign dest = head[28:25];

      if (i < 4) begin : g_port_source
        assign source = 4'(slot_port(i));
      end else begin : g_stored_source
        assign source = head[24:21];
      end

      assign target[l] = lane_target[i][l];
      assign lane_link[l] = dest[3:2] == 2'b10 ? (4'b0001 << dest[1:0]) & lane_links(i, l) : 4'b0000;
      assign lane_share[l] = (lane_link[l] & ~{share[3][l], share[2][l], share[1][l], share[0][l]}) == 4'b0000;
      assign lane_room[l] = lane_share[l] && (|(target[l][3:0] & {port_room[3][l], port_room[2][l], port_room[1][l],
                                                                  port_room[0][l]}) ||
                                              (target[l][UP] && up_room[l]) || (target[l][DOWN] && down_room[l]));
      assign full_flit[l] = {kind, dest, source, head[20:0], lane_flit[i][l][63:0]};
    end

    assign offer_valid[i] = |pick;
    assign offer_vc[i] = pick[1];
    assign offer_room[i] = |(pick & lane_room);
    assign offer_share[i] = |(pick & lane_share);

    always_comb begin
      offer_target[i] = '0;
      offer_link[i] = '0;
      offer_flit[i] = '0;
      for (int l = 0; l < 2; l++) begin
        if (pick[l]) begin
          offer_target[i] = offer_target[i] | target[l];
          offer_link[i] = offer_link[i] | lane_link[l];
          offer_flit[i] = offer_flit[i] | full_flit[l];
        end
      end
    end

    assign granted[i] = grant[0][i] || grant[1][i] || grant[2][i] || grant[3][i] || grant[UP][i] ||
                        grant[DOWN][i];
    assign lane_pop[i] = granted[i] ? pick : 2'd0;

    assign response_first_next = granted[i] || (offer_valid[i] && !offer_room[i]) ? pick[0] : response_first;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        response_first <= 1'b0;
        pick <= '0;
      end else begin
        response_first <= response_first_next;
        if (&lane_stay[i]) begin
          pick <= {response_first_next, !response_first_next};
        end else if (|lane_stay[i]) begin
          pick <= lane_stay[i];
        end else begin
          pick <= lane_push[i];
        end
      end
    end
  end

  // OUTPUTS
  // Inputs that offer a flit for an output share it by round robin. A port output goes straight to
  // the port's input register, a segment output to the next stop's buffers. A port input's flit for a
  // link asks for a share only at the outputs that can lead to a link, which keeps the share off the
  // path into a partition's sw_in pins.
  logic [5:0][95:0] out_flit;

  for (genvar o = 0; o < 6; o++) begin : g_output
    logic [5:0] request;
    logic [5:0] mask;

    for (genvar i = 0; i < 6; i++) begin : g_request
      logic room;

      if (o < 4) begin : g_port
        assign room = port_room[o][offer_vc[i]];
      end else if (o == UP) begin : g_up
        assign room = up_room[offer_vc[i]];
      end else begin : g_down
        assign room = down_room[offer_vc[i]];
      end

      if (i < 4 && (o >= 4 || is_link(slot_port(o)))) begin : g_share
        assign request[i] = offer_valid[i] && offer_target[i][o] && room && offer_share[i];
      end else begin : g_free
        assign request[i] = offer_valid[i] && offer_target[i][o] && room;
      end
    end

    assign grant[o] = round_robin(request, mask);
    assign out_valid[o] = |request;

    always_comb begin
      out_flit[o] = '0;
      out_vc[o] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (grant[o][i]) begin
          out_flit[o] = out_flit[o] | offer_flit[i];
          out_vc[o] = out_vc[o] | offer_vc[i];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        mask <= '1;
      end else if (|request) begin
        mask <= after(grant[o]);
      end
    end
  end

  for (genvar o = 0; o < 4; o++) begin : g_port_out
    if (slot_port(o) >= 0) begin : g_port
      localparam int PORT = slot_port(o);

      assign port_out_valid[o] = out_valid[o];
      assign port_out_head[o] = {out_flit[o][95:93], 4'(PORT), out_flit[o][88:64]} & output_keep(PORT);
      assign port_out_data[o] = PORT == PORT_SEQ ? {32'd0, out_flit[o][31:0]} : out_flit[o][63:0];
    end else begin : g_none
      assign port_out_valid[o] = 1'b0;
      assign port_out_head[o] = '0;
      assign port_out_data[o] = '0;
    end
  end

  assign up_out_valid = out_valid[UP];
  assign up_out_vc = out_vc[UP];
  assign up_out_head = out_flit[UP][95:64];
  assign up_out_data = out_flit[UP][63:0];
  assign down_out_valid = out_valid[DOWN];
  assign down_out_vc = out_vc[DOWN];
  assign down_out_head = out_flit[DOWN][95:64];
  assign down_out_data = out_flit[DOWN][63:0];

endmodule
