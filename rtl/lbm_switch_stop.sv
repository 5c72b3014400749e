// One stop of the exchange switch: input buffers of its ports and segments, and the outputs it drives.
module lbm_switch_stop
  import lbm_pkg::*;
#(
  parameter int STOP = 0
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
  input  logic [3:0][1:0]  port_out_credit,

  // SEGMENTS
  // Flits moving up come from the stop below and leave to the stop above, flits moving down the other
  // way. Credits are pulses by class (R, Y, X), then VC.
  input  logic             up_in_valid,
  input  logic             up_in_vc,
  input  logic [1:0]       up_in_class,
  input  logic [31:0]      up_in_head,
  input  logic [63:0]      up_in_data,
  output logic [2:0][1:0]  up_in_credit,
  output logic             up_out_valid,
  output logic             up_out_vc,
  output logic [1:0]       up_out_class,
  output logic [31:0]      up_out_head,
  output logic [63:0]      up_out_data,
  input  logic [2:0][1:0]  up_out_credit,
  input  logic             down_in_valid,
  input  logic             down_in_vc,
  input  logic [1:0]       down_in_class,
  input  logic [31:0]      down_in_head,
  input  logic [63:0]      down_in_data,
  output logic [2:0][1:0]  down_in_credit,
  output logic             down_out_valid,
  output logic             down_out_vc,
  output logic [1:0]       down_out_class,
  output logic [31:0]      down_out_head,
  output logic [63:0]      down_out_data,
  input  logic [2:0][1:0]  down_out_credit
);

  // Inputs and outputs 0 to 3 are the port slots, 4 and 5 the segments. An input's lanes are its
  // buffers, lane = 2 class + VC, and a port input has lanes 0 and 1 only.
  localparam int UP = 4;
  localparam int DOWN = 5;
  localparam int CLASS_R = 0;   // a receiver in the tile: partition, bridge or sequencer
  localparam int CLASS_Y = 1;   // link N or S
  localparam int CLASS_X = 2;   // link E or W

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

  function automatic int class_of(input int port);
    if (port == 8 || port == 9) begin
      return CLASS_Y;
    end
    if (port == 10 || port == 11) begin
      return CLASS_X;
    end
    return CLASS_R;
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

  // A lane of an input has a flit for an output. Flits on a segment never turn back.
  function automatic bit lane_carries(input int in, input int lane, input int out);
    bit found;
    bit source_ok;
    bit dest_ok;
    bit class_ok;
    int in_port;
    int out_port;
    found = 1'b0;
    in_port = slot_port(in);
    out_port = slot_port(out);
    for (int s = 0; s < NUM_PORTS; s++) begin
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (in < 4) begin
          source_ok = s == in_port;
          class_ok = lane / 2 == CLASS_R;
        end else if (in == UP) begin
          source_ok = home(s) < STOP && home(d) >= STOP;
          class_ok = class_of(d) == lane / 2;
        end else begin
          source_ok = home(s) > STOP && home(d) <= STOP;
          class_ok = class_of(d) == lane / 2;
        end
        if (out < 4) begin
          dest_ok = d == out_port;
        end else if (out == UP) begin
          dest_ok = home(d) > STOP;
        end else begin
          dest_ok = home(d) < STOP;
        end
        if (source_ok && dest_ok && class_ok && has_path(d, s, lane % 2)) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Turns of this stop, worked out once: bit 36 input + 6 lane + output.
  function automatic logic [215:0] turn_table();
    logic [215:0] turns;
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 6; l++) begin
        for (int o = 0; o < 6; o++) begin
          turns[36 * i + 6 * l + o] = lane_carries(i, l, o);
        end
      end
    end
    return turns;
  endfunction

  localparam logic [215:0] TURNS = turn_table();

  // The segment from stop a to its neighbour b carries a class on a VC.
  function automatic bit segment_carries(input int a, input int b, input int class_index, input int vc);
    bit found;
    found = 1'b0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (class_of(d) == class_index && has_path(d, s, vc) &&
            (b > a ? home(s) <= a && home(d) >= b : home(s) >= a && home(d) <= b)) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Every class buffer holds one flit, so a class and VC carries at most half a flit a cycle over the
  // segment's two-cycle credit round trip. That keeps up, because the busiest segment carries about a
  // third of its capacity and a link takes a message as two link flits. Two class R entries would carry a
  // flit every cycle, but the fill of the cross has no room for them.
  localparam int CLASS_R_DEPTH = 1;  // 1 or 2

  function automatic int class_depth(input int class_index);
    return class_index == CLASS_R ? CLASS_R_DEPTH : 1;
  endfunction

  function automatic int receiver_depth(input int port);
    return port < 8 || port == PORT_NOC ? BUF_DEPTH : SWITCH_DEPTH;
  endfunction

  // STORED FIELDS
  // A port input stores no source, which is the port. A segment buffer stores what its class carries on
  // its VC: a Y flit's destination is the link at the end of its direction, and an X flit's is E or W.
  localparam logic [31:0] TYPE = 32'hE000_0000;
  localparam logic [31:0] TYPE_RESPONSE = 32'h4000_0000;  // RESP and RESP_ERR differ in bit 30
  localparam logic [31:0] DEST = 32'h1E00_0000;
  localparam logic [31:0] DEST_X = 32'h0200_0000;
  localparam logic [31:0] SOURCE = 32'h01E0_0000;
  localparam logic [31:0] TAG = 32'h001E_0000;
  localparam logic [31:0] ROUTE = 32'h0001_F000;
  localparam logic [31:0] ROUTE_PARTITION = 32'h0001_C000;  // requester of a forwarded link response
  localparam logic [31:0] ADDRESS = 32'h0000_0FFF;

  function automatic logic [95:0] lane_keep(input int in, input int lane);
    logic [31:0] head;
    logic [63:0] data;
    int          port;
    data = '1;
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
      case (lane)
        0: head = TYPE | DEST | SOURCE | TAG | ADDRESS;
        1: head = TYPE_RESPONSE | DEST | SOURCE | TAG;
        2: head = TYPE | SOURCE | TAG | ROUTE | ADDRESS;
        3: head = TYPE_RESPONSE | SOURCE | TAG;
        4: head = TYPE | DEST_X | SOURCE | TAG | ROUTE | ADDRESS;
        default: head = TYPE_RESPONSE | DEST_X | SOURCE | TAG | ROUTE_PARTITION;
      endcase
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
  // The stop registers its reset once on entry, as a partition does, so both ends of every port and
  // segment leave reset in the same cycle.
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
  // cycles.
  logic [3:0][1:0] port_room;
  logic [2:0][1:0] up_room;
  logic [2:0][1:0] down_room;
  logic [5:0]      out_valid;
  logic [5:0]      out_vc;
  logic [5:0][2:0] out_class;    // one-hot R, Y, X

  for (genvar o = 0; o < 4; o++) begin : g_port_room
    for (genvar v = 0; v < 2; v++) begin : g_vc
      if (slot_port(o) >= 0) begin : g_count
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

  for (genvar c = 0; c < 3; c++) begin : g_segment_room
    for (genvar v = 0; v < 2; v++) begin : g_vc
      if (STOP < 3 && segment_carries(STOP, STOP + 1, c, v)) begin : g_up
        logic [1:0] count;
        logic       sent;

        assign sent = out_valid[UP] && out_vc[UP] == 1'(v) && out_class[UP][c];
        assign up_room[c][v] = count != 2'd0 || up_out_credit[c][v];

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            count <= 2'(class_depth(c));
          end else begin
            count <= count + 2'(up_out_credit[c][v]) - 2'(sent);
          end
        end
      end else begin : g_no_up
        assign up_room[c][v] = 1'b0;
      end

      if (STOP > 0 && segment_carries(STOP, STOP - 1, c, v)) begin : g_down
        logic [1:0] count;
        logic       sent;

        assign sent = out_valid[DOWN] && out_vc[DOWN] == 1'(v) && out_class[DOWN][c];
        assign down_room[c][v] = count != 2'd0 || down_out_credit[c][v];

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            count <= 2'(class_depth(c));
          end else begin
            count <= count + 2'(down_out_credit[c][v]) - 2'(sent);
          end
        end
      end else begin : g_no_down
        assign down_room[c][v] = 1'b0;
      end
    end
  end

  // INPUT BUFFERS
  logic [5:0][5:0]       lane_stay;     // holds a flit in the next cycle, not counting a push
  logic [5:0][5:0]       lane_push;
  logic [5:0][5:0][95:0] lane_flit;
  logic [5:0][5:0][5:0]  lane_target;   // outputs of the stored flit, decoded on entry
  logic [5:0][5:0]       lane_pop;
  logic [5:0][5:0]       lane_credit;
  logic [5:0]            in_valid;
  logic [5:0][95:0]      in_flit;
  logic [5:0]            in_vc;
  logic [5:0][1:0]       in_class;

  for (genvar j = 0; j < 4; j++) begin : g_port_in
    assign in_valid[j] = port_in_valid[j];
    assign in_flit[j] = {port_in_head[j], port_in_data[j]};
    assign in_vc[j] = head_vc(port_in_head[j]);
    assign in_class[j] = 2'd0;
    assign port_in_credit[j] = lane_credit[j][1:0];
  end

  assign in_valid[UP] = up_in_valid;
  assign in_flit[UP] = {up_in_head, up_in_data};
  assign in_vc[UP] = up_in_vc;
  assign in_class[UP] = up_in_class;
  assign in_valid[DOWN] = down_in_valid;
  assign in_flit[DOWN] = {down_in_head, down_in_data};
  assign in_vc[DOWN] = down_in_vc;
  assign in_class[DOWN] = down_in_class;
  assign up_in_credit = lane_credit[UP];
  assign down_in_credit = lane_credit[DOWN];

  for (genvar i = 0; i < 6; i++) begin : g_input
    for (genvar l = 0; l < 6; l++) begin : g_lane
      if (|TURNS[36 * i + 6 * l +: 6]) begin : g_buffer
        localparam logic [95:0] KEEP = lane_keep(i, l);

        logic         push;
        logic         credit;
        logic [3:0]   dest_in;
        logic [101:0] entry_in;

        assign push = in_valid[i] && in_vc[i] == 1'(l % 2) && in_class[i] == 2'(l / 2);

        // The destination is decoded into this stop's outputs on the way in, which keeps the decode off
        // the path from the buffer through the selection to a partition's sw_in pins.
        if (i >= 4 && l / 2 == CLASS_Y) begin : g_dest_y
          assign dest_in = i == UP ? PORT_LINK_N : PORT_LINK_S;
        end else if (i >= 4 && l / 2 == CLASS_X) begin : g_dest_x
          assign dest_in = {3'b101, in_flit[i][89]};
        end else begin : g_dest
          assign dest_in = in_flit[i][92:89];
        end

        assign entry_in = {route(dest_in) & TURNS[36 * i + 6 * l +: 6], in_flit[i] & KEEP};
        assign lane_push[i][l] = push;
        assign lane_credit[i][l] = credit;

        always_ff @(posedge clk_core) begin
          if (!reset_n) begin
            credit <= 1'b0;
          end else begin
            credit <= lane_pop[i][l];
          end
        end

        if (i < 4 || class_depth(l / 2) == 1) begin : g_single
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
  // Each input offers one flit a cycle, picked from its lanes by round robin without regard to room. The
  // pick is registered, so the selection starts at flops. It is made among the lanes that keep a flit,
  // and a flit that arrives is picked at once only into an empty input, which keeps the arriving flit
  // off the round robin's path. The two VCs, and the classes of a segment, take turns. An offer stays
  // until an output takes it, but when its output has no room the turn moves on, so a lane that waits
  // for link credit holds back another class for one cycle at a time.
  logic [5:0]            offer_valid;
  logic [5:0]            offer_room;
  logic [5:0]            offer_vc;
  logic [5:0][2:0]       offer_class;
  logic [5:0][5:0]       offer_target;
  logic [5:0][95:0]      offer_flit;
  logic [5:0][5:0]       grant;        // by output, then input
  logic [5:0]            granted;

  for (genvar i = 0; i < 6; i++) begin : g_offer
    logic [5:0]       lane_room;
    logic [5:0][5:0]  target;
    logic [5:0][2:0]  lane_class;
    logic [5:0][95:0] full_flit;
    logic [5:0]       pick;
    logic [5:0]       lane_mask;
    logic [5:0]       lane_mask_next;

    for (genvar l = 0; l < 6; l++) begin : g_lane
      logic [31:0] head;
      logic [3:0]  dest;
      logic [3:0]  source;
      logic [2:0]  kind;

      assign head = lane_flit[i][l][95:64];
      assign kind = l % 2 == 1 ? {1'b1, head[30], !head[30]} : head[31:29];

      if (i >= 4 && l / 2 == CLASS_Y) begin : g_dest_y
        assign dest = i == UP ? PORT_LINK_N : PORT_LINK_S;
      end else if (i >= 4 && l / 2 == CLASS_X) begin : g_dest_x
        assign dest = {3'b101, head[25]};
      end else begin : g_dest
        assign dest = head[28:25];
      end

      if (i < 4) begin : g_port_source
        assign source = 4'(slot_port(i));
      end else begin : g_stored_source
        assign source = head[24:21];
      end

      assign target[l] = lane_target[i][l];

      assign lane_class[l] = {dest == PORT_LINK_E || dest == PORT_LINK_W, dest == PORT_LINK_N || dest == PORT_LINK_S,
                              dest[3:1] != 3'b100 && dest[3:1] != 3'b101};
      assign lane_room[l] = |(target[l][3:0] & {port_room[3][l % 2], port_room[2][l % 2], port_room[1][l % 2],
                                                port_room[0][l % 2]}) ||
                            (target[l][UP] && |(lane_class[l] & {up_room[2][l % 2], up_room[1][l % 2],
                                                                  up_room[0][l % 2]})) ||
                            (target[l][DOWN] && |(lane_class[l] & {down_room[2][l % 2], down_room[1][l % 2],
                                                                    down_room[0][l % 2]}));
      assign full_flit[l] = {kind, dest, source, head[20:0], lane_flit[i][l][63:0]};
    end

    assign offer_valid[i] = |pick;
    assign offer_vc[i] = |(pick & 6'b101010);
    assign offer_room[i] = |(pick & lane_room);

    always_comb begin
      offer_target[i] = '0;
      offer_class[i] = '0;
      offer_flit[i] = '0;
      for (int l = 0; l < 6; l++) begin
        if (pick[l]) begin
          offer_target[i] = offer_target[i] | target[l];
          offer_class[i] = offer_class[i] | lane_class[l];
          offer_flit[i] = offer_flit[i] | full_flit[l];
        end
      end
    end

    assign granted[i] = grant[0][i] || grant[1][i] || grant[2][i] || grant[3][i] || grant[UP][i] ||
                        grant[DOWN][i];
    assign lane_pop[i] = granted[i] ? pick : 6'd0;

    assign lane_mask_next = granted[i] || (offer_valid[i] && !offer_room[i]) ? after(pick) : lane_mask;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        lane_mask <= '1;
        pick <= '0;
      end else begin
        lane_mask <= lane_mask_next;
        pick <= |lane_stay[i] ? round_robin(lane_stay[i], lane_mask_next) : lane_push[i];
      end
    end
  end

  // OUTPUTS
  // Inputs that offer a flit for an output share it by round robin. A port output goes straight to
  // the port's input register, a segment output to the next stop's buffers.
  logic [5:0][95:0] out_flit;

  for (genvar o = 0; o < 6; o++) begin : g_output
    logic [5:0] request;
    logic [5:0] mask;

    for (genvar i = 0; i < 6; i++) begin : g_request
      logic room;

      if (o < 4) begin : g_port
        assign room = port_room[o][offer_vc[i]];
      end else if (o == UP) begin : g_up
        assign room = |(offer_class[i] & {up_room[2][offer_vc[i]], up_room[1][offer_vc[i]], up_room[0][offer_vc[i]]});
      end else begin : g_down
        assign room = |(offer_class[i] & {down_room[2][offer_vc[i]], down_room[1][offer_vc[i]],
                                          down_room[0][offer_vc[i]]});
      end

      assign request[i] = offer_valid[i] && offer_target[i][o] && room;
    end

    assign grant[o] = round_robin(request, mask);
    assign out_valid[o] = |request;

    always_comb begin
      out_flit[o] = '0;
      out_vc[o] = 1'b0;
      out_class[o] = '0;
      for (int i = 0; i < 6; i++) begin
        if (grant[o][i]) begin
          out_flit[o] = out_flit[o] | offer_flit[i];
          out_vc[o] = out_vc[o] | offer_vc[i];
          out_class[o] = out_class[o] | offer_class[i];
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
  assign up_out_class = {out_class[UP][CLASS_X], out_class[UP][CLASS_Y]};
  assign up_out_head = out_flit[UP][95:64];
  assign up_out_data = out_flit[UP][63:0];
  assign down_out_valid = out_valid[DOWN];
  assign down_out_vc = out_vc[DOWN];
  assign down_out_class = {out_class[DOWN][CLASS_X], out_class[DOWN][CLASS_Y]};
  assign down_out_head = out_flit[DOWN][95:64];
  assign down_out_data = out_flit[DOWN][63:0];

endmodule
