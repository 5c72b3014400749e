`timescale 1ns / 1ps

module lbm_tb_peers
  import lbm_tb_pkg::*;
(
  input  logic             clk_core,
  input  logic             check_en,
  input  logic [3:0]       tx_valid,
  input  logic [3:0]       tx_vc,
  input  logic [3:0][63:0] tx_flit,
  input  logic [3:0]       tx_up,
  output logic [3:0][1:0]  tx_credit,
  output logic [3:0]       rx_valid,
  output logic [3:0]       rx_vc,
  output logic [3:0][63:0] rx_flit,
  output logic [3:0]       rx_up,
  input  logic [3:0][1:0]  rx_credit
);

  // Tiles of the 3x3 block are numbered row by row from the south-west corner, so the tile under test is 4.
  localparam int CENTRE = 4;
  localparam int STAGES = 3;

  typedef struct packed {
    logic [3:0]  src_tile;
    logic [3:0]  dst_tile;
    logic [2:0]  src_part;
    logic [2:0]  dst_part;
    logic [4:0]  array;
    logic [6:0]  word;
    logic [3:0]  mask;
    logic [63:0] data;
  } access_t;

  typedef struct packed {
    longint    due;
    logic [3:0] face;
    logic [3:0] target;
    link_msg_t message;
  } response_t;

  // IMAGES
  logic [63:0] image [9][STAGES][IMAGE_WORDS];
  bit nine = 0;
  logic [3:0] face_mode = '0;
  int parity = 0;
  int first_stage = 0;       // image stage before the step

  // TRAFFIC OF ONE STEP
  // Flat lists, because the simulator mishandles references into arrays of queues
  access_t reads [$];
  access_t writes [$];
  access_t marks [$];
  int read_index [longint];
  int write_index [longint];
  logic [15:0] expect_write [longint];
  int expect_mark [9][8];
  int got_mark [9][8];
  bit source_done [9];
  bit reads_done [9];
  int open_reads [9];
  bit hold_response [9];
  bit mute [9];
  bit face_down [4];
  longint served_for [9];
  int held_tile = -1;
  bit release_held = 0;
  bit running = 0;
  int response_delay = 8;
  longint reads_served = 0;
  longint writes_checked = 0;
  longint error_responses = 0;

  // OUTSTANDING READS OF THE PEERS
  // Indexed by arrival face, return face (0 none, 1 E, 2 W), requester partition and slot.
  bit slot_busy [4][3][8][16];
  access_t slot_access [4][3][8][16];
  int slot_target_face [4][3][8][16];
  bit slot_error_ok [4][3][8][16];
  bit slot_load [4][3][8][16];

  // Loop bounds are variables so that the simulator keeps the long loops rolled.
  int column_height = 64;
  int row_count = 8;
  int direction_count = 19;
  int tile_count = 9;
  int part_count = 8;
  int slot_count = 16;
  bit trace = 0;
  bit no_forward = 0;      // leave out the traffic that the centre forwards between its neighbours
  response_t responses [$];
  longint cycle = 0;

  // Reads of one requester partition over one face, which the test answers itself
  int capture_face = -1;
  int capture_part = -1;
  response_t captured [$];

  // FACE LINKS
  lbm_tb_link #(.FACE(FACE_N)) u_link_n (
    .clk_core, .check_en,
    .tx_valid(tx_valid[0]), .tx_vc(tx_vc[0]), .tx_flit(tx_flit[0]), .tx_up(tx_up[0]), .tx_credit(tx_credit[0]),
    .rx_valid(rx_valid[0]), .rx_vc(rx_vc[0]), .rx_flit(rx_flit[0]), .rx_up(rx_up[0]), .rx_credit(rx_credit[0])
  );

  lbm_tb_link #(.FACE(FACE_S)) u_link_s (
    .clk_core, .check_en,
    .tx_valid(tx_valid[1]), .tx_vc(tx_vc[1]), .tx_flit(tx_flit[1]), .tx_up(tx_up[1]), .tx_credit(tx_credit[1]),
    .rx_valid(rx_valid[1]), .rx_vc(rx_vc[1]), .rx_flit(rx_flit[1]), .rx_up(rx_up[1]), .rx_credit(rx_credit[1])
  );

  lbm_tb_link #(.FACE(FACE_E)) u_link_e (
    .clk_core, .check_en,
    .tx_valid(tx_valid[2]), .tx_vc(tx_vc[2]), .tx_flit(tx_flit[2]), .tx_up(tx_up[2]), .tx_credit(tx_credit[2]),
    .rx_valid(rx_valid[2]), .rx_vc(rx_vc[2]), .rx_flit(rx_flit[2]), .rx_up(rx_up[2]), .rx_credit(rx_credit[2])
  );

  lbm_tb_link #(.FACE(FACE_W)) u_link_w (
    .clk_core, .check_en,
    .tx_valid(tx_valid[3]), .tx_vc(tx_vc[3]), .tx_flit(tx_flit[3]), .tx_up(tx_up[3]), .tx_credit(tx_credit[3]),
    .rx_valid(rx_valid[3]), .rx_vc(rx_vc[3]), .rx_flit(rx_flit[3]), .rx_up(rx_up[3]), .rx_credit(rx_credit[3])
  );

  // LINK ACCESS BY FACE INDEX
  function automatic void link_send(input int face, input logic vc, input logic [63:0] head,
                                    input logic [63:0] data);
    case (face)
      FACE_N: u_link_n.send_msg(vc, head, data);
      FACE_S: u_link_s.send_msg(vc, head, data);
      FACE_E: u_link_e.send_msg(vc, head, data);
      default: u_link_w.send_msg(vc, head, data);
    endcase
  endfunction

  function automatic bit link_take(input int face, output link_msg_t message);
    case (face)
      FACE_N: return u_link_n.take(message);
      FACE_S: return u_link_s.take(message);
      FACE_E: return u_link_e.take(message);
      default: return u_link_w.take(message);
    endcase
  endfunction

  function automatic void set_up(input int face, input bit up);
    if (up) begin
      face_down[face] = 0;
    end
    case (face)
      FACE_N: u_link_n.up_request = up;
      FACE_S: u_link_s.up_request = up;
      FACE_E: u_link_e.up_request = up;
      default: u_link_w.up_request = up;
    endcase
  endfunction

  function automatic void set_pace(input int face, input int send_pct, input int accept_pct);
    case (face)
      FACE_N: begin
        u_link_n.send_pct = send_pct;
        u_link_n.accept_pct = accept_pct;
      end
      FACE_S: begin
        u_link_s.send_pct = send_pct;
        u_link_s.accept_pct = accept_pct;
      end
      FACE_E: begin
        u_link_e.send_pct = send_pct;
        u_link_e.accept_pct = accept_pct;
      end
      default: begin
        u_link_w.send_pct = send_pct;
        u_link_w.accept_pct = accept_pct;
      end
    endcase
  endfunction

  function automatic int link_queued(input int face);
    case (face)
      FACE_N: return u_link_n.queued();
      FACE_S: return u_link_s.queued();
      FACE_E: return u_link_e.queued();
      default: return u_link_w.queued();
    endcase
  endfunction

  function automatic void set_hold(input int face, input bit hold);
    case (face)
      FACE_N: u_link_n.hold = hold;
      FACE_S: u_link_s.hold = hold;
      FACE_E: u_link_e.hold = hold;
      default: u_link_w.hold = hold;
    endcase
  endfunction

  // Flits moved on a face by direction and virtual channel (0 and 1 into the tile, 2 and 3 out of it), and
  // cycles in which a flit into the tile waited for credit (4 and 5)
  function automatic longint flits_on(input int face, input int kind);
    case (face)
      FACE_N: return kind < 2 ? u_link_n.flits_to_tile[kind] : kind < 4 ? u_link_n.flits_from_tile[kind - 2] :
                     u_link_n.credit_waits[kind - 4];
      FACE_S: return kind < 2 ? u_link_s.flits_to_tile[kind] : kind < 4 ? u_link_s.flits_from_tile[kind - 2] :
                     u_link_s.credit_waits[kind - 4];
      FACE_E: return kind < 2 ? u_link_e.flits_to_tile[kind] : kind < 4 ? u_link_e.flits_from_tile[kind - 2] :
                     u_link_e.credit_waits[kind - 4];
      default: return kind < 2 ? u_link_w.flits_to_tile[kind] : kind < 4 ? u_link_w.flits_from_tile[kind - 2] :
                       u_link_w.credit_waits[kind - 4];
    endcase
  endfunction

  function automatic longint taken_on(input int face);
    case (face)
      FACE_N: return u_link_n.messages_taken;
      FACE_S: return u_link_s.messages_taken;
      FACE_E: return u_link_e.messages_taken;
      default: return u_link_w.messages_taken;
    endcase
  endfunction

  function automatic void send_after_up(input int face, input logic vc, input logic [63:0] head,
                                        input logic [63:0] data);
    case (face)
      FACE_N: u_link_n.send_after_up(vc, head, data);
      FACE_S: u_link_s.send_after_up(vc, head, data);
      FACE_E: u_link_e.send_after_up(vc, head, data);
      default: u_link_w.send_after_up(vc, head, data);
    endcase
  endfunction

  // Edges at which a face first held the two credits of a request and sent its first flit, since both sides
  // came up
  function automatic longint up_credit_edge(input int face);
    case (face)
      FACE_N: return u_link_n.up_credit_edge;
      FACE_S: return u_link_s.up_credit_edge;
      FACE_E: return u_link_e.up_credit_edge;
      default: return u_link_w.up_credit_edge;
    endcase
  endfunction

  function automatic longint up_send_edge(input int face);
    case (face)
      FACE_N: return u_link_n.up_send_edge;
      FACE_S: return u_link_s.up_send_edge;
      FACE_E: return u_link_e.up_send_edge;
      default: return u_link_w.up_send_edge;
    endcase
  endfunction

  function automatic bit links_idle();
    return u_link_n.idle() && u_link_s.idle() && u_link_e.idle() && u_link_w.idle();
  endfunction

  function automatic bit requests_drained();
    return u_link_n.requests_drained() && u_link_s.requests_drained() && u_link_e.requests_drained() &&
           u_link_w.requests_drained();
  endfunction

  function automatic longint credits_seen(input int face);
    case (face)
      FACE_N: return u_link_n.credit_pulses;
      FACE_S: return u_link_s.credit_pulses;
      FACE_E: return u_link_e.credit_pulses;
      default: return u_link_w.credit_pulses;
    endcase
  endfunction

  // BLOCK GEOMETRY
  function automatic int tile_x(input int tile);
    return tile % 3;
  endfunction

  function automatic int tile_y(input int tile);
    return tile / 3;
  endfunction

  function automatic string tile_name(input int tile);
    string names [9] = '{"SW", "S", "SE", "W", "C", "E", "NW", "N", "NE"};
    return names[tile];
  endfunction

  function automatic bit in_block(input int gx, input int gy, input int z);
    return gx >= 0 && gx < 24 && gy >= 0 && gy < 24 && z >= 0 && z < 64;
  endfunction

  function automatic int tile_at(input int gx, input int gy);
    return (gy / 8) * 3 + gx / 8;
  endfunction

  function automatic int flag_code(input int gx, input int gy, input int z);
    logic [63:0] word;
    int x;
    word = image[tile_at(gx, gy)][0][image_line(z / 8, FLAG_ARRAY, cell_word(gx % 8, gy % 8, z))];
    x = gx % 8;
    return int'(word[16 * (x % 4) +: 2]);
  endfunction

  // Traffic between two outer tiles passes the centre only on the x hop into the centre column.
  function automatic bit routed(input int source, input int target);
    if (source == target) begin
      return 0;
    end
    if (source == CENTRE || target == CENTRE) begin
      return 1;
    end
    return !no_forward && tile_y(source) == 1 && tile_x(target) == 1;
  endfunction

  function automatic int arrival_face(input int source);
    if (tile_y(source) == 1) begin
      return tile_x(source) == 0 ? FACE_W : FACE_E;
    end
    return tile_y(source) == 2 ? FACE_N : FACE_S;
  endfunction

  function automatic logic [2:0] forward_field(input int target);
    if (target == CENTRE) begin
      return HOP_NONE;
    end
    return tile_y(target) == 2 ? HOP_N : HOP_S;
  endfunction

  // A request of a corner tile reaches the centre over the N or S tile, which adds its own return face.
  function automatic logic [2:0] return_field(input int source, input int target);
    if (target != CENTRE || tile_y(source) == 1 || tile_x(source) == 1) begin
      return HOP_NONE;
    end
    return tile_x(source) == 2 ? HOP_E : HOP_W;
  endfunction

  function automatic int return_index(input logic [2:0] field);
    case (field)
      HOP_NONE: return 0;
      HOP_E: return 1;
      HOP_W: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic int target_of(input int face, input logic [2:0] forward);
    case (face)
      FACE_N: return forward == HOP_NONE ? 7 : -1;
      FACE_S: return forward == HOP_NONE ? 1 : -1;
      FACE_E: return forward == HOP_NONE ? 5 : forward == HOP_N ? 8 : forward == HOP_S ? 2 : -1;
      default: return forward == HOP_NONE ? 3 : forward == HOP_N ? 6 : forward == HOP_S ? 0 : -1;
    endcase
  endfunction

  function automatic int face_to(input int target);
    case (target)
      7: return FACE_N;
      1: return FACE_S;
      5, 8, 2: return FACE_E;
      default: return FACE_W;
    endcase
  endfunction

  function automatic longint write_key(input int tile, input int line, input int lane);
    return (longint'(tile) * IMAGE_WORDS + line) * 4 + lane;
  endfunction

  // TRAFFIC GENERATION
  function automatic void add_access(input bit is_write, input int source, input int target, input int src_part,
                                     input int gx, input int gy, input int z, input int array,
                                     input logic [63:0] data_lane);
    int lane;
    int word;
    longint key;
    lane = (gx % 8) % 4;
    word = cell_word(gx % 8, gy % 8, z);
    key = ((((longint'(source) * 9 + target) * 8 + z / 8) * 32 + array) * 128) + word;
    if (!is_write && read_index.exists(key)) begin
      int k;
      k = read_index[key];
      reads[k].mask[lane] = 1'b1;
      reads[k].data[16 * lane +: 16] = data_lane[16 * lane +: 16];
    end else if (is_write && write_index.exists(key)) begin
      int k;
      k = write_index[key];
      writes[k].mask[lane] = 1'b1;
      writes[k].data[16 * lane +: 16] = data_lane[16 * lane +: 16];
    end else begin
      access_t item;
      item = '0;
      item.src_tile = 4'(source);
      item.dst_tile = 4'(target);
      item.src_part = 3'(src_part);
      item.dst_part = 3'(z / 8);
      item.array = 5'(array);
      item.word = 7'(word);
      item.mask = 4'(1 << lane);
      item.data = data_lane;
      if (is_write) begin
        write_index[key] = writes.size();
        writes.push_back(item);
      end else begin
        read_index[key] = reads.size();
        reads.push_back(item);
      end
    end
  endfunction

  function automatic logic [63:0] slot_value(input int stage, input int gx, input int gy, input int z,
                                             input int array);
    return image[tile_at(gx, gy)][first_stage + stage][image_line(z / 8, array, cell_word(gx % 8, gy % 8, z))];
  endfunction

  // Accesses of one fluid cell that leave its tile, following the AA pattern and the write-side wall rules.
  function automatic void cell_traffic(input int source, input int gx, input int gy, input int z);
    int part;
    part = z / 8;
    for (int i = 1; i < direction_count; i++) begin
      int rx;
      int ry;
      int rz;
      int wx;
      int wy;
      int wz;
      rx = gx - CX[i];
      ry = gy - CY[i];
      rz = z - CZ[i];
      wx = gx + CX[i];
      wy = gy + CY[i];
      wz = z + CZ[i];

      // Population read of the odd step
      if (parity == 1 && in_block(rx, ry, rz) && tile_at(rx, ry) != source && routed(source, tile_at(rx, ry))) begin
        add_access(0, source, tile_at(rx, ry), part, rx, ry, rz, opp(i),
                   slot_value(0, rx, ry, rz, opp(i)));
      end

      if (in_block(wx, wy, wz) && tile_at(wx, wy) != source && routed(source, tile_at(wx, wy))) begin
        int code;
        code = flag_code(wx, wy, wz);

        // Flag word of the neighbour, as the resolver window needs it
        add_access(0, source, tile_at(wx, wy), part, wx, wy, wz, FLAG_ARRAY,
                   slot_value(0, wx, wy, wz, FLAG_ARRAY));

        // Even step writes into a wall slot, odd step into the fluid neighbour
        if ((parity == 0 && code != 0) || (parity == 1 && code == 0)) begin
          logic [63:0] value;
          int lane;
          int line;
          value = slot_value(1, wx, wy, wz, i);
          lane = (wx % 8) % 4;
          line = image_line(wz / 8, i, cell_word(wx % 8, wy % 8, wz));
          if (tile_at(wx, wy) != CENTRE) begin
            expect_write[write_key(tile_at(wx, wy), line, lane)] = value[16 * lane +: 16];
          end
          add_access(1, source, tile_at(wx, wy), part, wx, wy, wz, i, value);
        end
      end
    end
  endfunction

  function automatic void clear_lists();
    expect_write.delete();
    reads.delete();
    writes.delete();
    marks.delete();
    read_index.delete();
    write_index.delete();
    for (int t = 0; t < 9; t++) begin
      source_done[t] = 0;
      reads_done[t] = 0;
      open_reads[t] = 0;
      served_for[t] = 0;
      for (int q = 0; q < 8; q++) begin
        expect_mark[t][q] = 0;
        got_mark[t][q] = 0;
      end
    end
  endfunction

  // A whole-word read of one tile by another, used by the link tests
  function automatic void add_read(input int source, input int target, input int part, input int array,
                                   input int word);
    access_t item;
    item = '0;
    item.src_tile = 4'(source);
    item.dst_tile = 4'(target);
    item.src_part = 3'(part);
    item.dst_part = 3'(part);
    item.array = 5'(array);
    item.word = 7'(word);
    item.mask = 4'hF;
    item.data = image[target][0][image_line(part, array, word)];
    reads.push_back(item);
  endfunction

  function automatic void build_step(input int step_parity, input int stage);
    parity = step_parity;
    first_stage = stage;
    clear_lists();

    for (int source = 0; source < tile_count; source++) begin
      int base_x;
      int base_y;
      base_x = tile_x(source) * 8;
      base_y = tile_y(source) * 8;
      for (int z = 0; z < column_height; z++) begin
        for (int y = 0; y < row_count; y++) begin
          for (int x = 0; x < row_count; x++) begin
            if ((x == 0 || x == 7 || y == 0 || y == 7) && flag_code(base_x + x, base_y + y, z) == 0) begin
              cell_traffic(source, base_x + x, base_y + y, z);
            end
          end
        end
      end

      // Markers to partitions p-1, p, p+1 of every neighbour tile on a route over the centre
      for (int target = 0; target < tile_count; target++) begin
        int dx;
        int dy;
        dx = tile_x(target) - tile_x(source);
        dy = tile_y(target) - tile_y(source);
        if (dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1 && routed(source, target)) begin
          for (int p = 0; p < part_count; p++) begin
            for (int q = p - 1; q <= p + 1; q++) begin
              if (q >= 0 && q < 8) begin
                if (target != CENTRE) begin
                  expect_mark[target][q]++;
                end
                begin
                  access_t item;
                  item = '0;
                  item.src_tile = 4'(source);
                  item.dst_tile = 4'(target);
                  item.src_part = 3'(p);
                  item.dst_part = 3'(q);
                  marks.push_back(item);
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // PEER TILES
  function automatic bit take_slot(input int face, input int ret, input int part, output int slot);
    for (int k = 0; k < slot_count; k++) begin
      if (!slot_busy[face][ret][part][k]) begin
        slot = k;
        return 1;
      end
    end
    slot = -1;
    return 0;
  endfunction

  task automatic issue_read(input access_t item);
    int face;
    int ret;
    int slot;
    logic [2:0] ret_field;
    face = arrival_face(item.src_tile);
    if (face_down[face]) begin
      return;
    end
    ret_field = return_field(item.src_tile, item.dst_tile);
    ret = return_index(ret_field);
    while (!take_slot(face, ret, item.src_part, slot)) begin
      @(posedge clk_core);
    end
    slot_busy[face][ret][item.src_part][slot] = 1;
    slot_access[face][ret][item.src_part][slot] = item;
    slot_target_face[face][ret][item.src_part][slot] = item.dst_tile == CENTRE ? -1 : face_to(item.dst_tile);
    slot_error_ok[face][ret][item.src_part][slot] = 0;
    open_reads[item.src_tile]++;
    link_send(face, 1'b0, link_head(T_RD, item.dst_part, item.src_part, 4'(slot), forward_field(item.dst_tile),
                                    ret_field, word_addr(item.array, item.word)), '0);
    if (trace) begin
      $display("%0t ps: tile %s reads tile %s over link %s with part %0d slot %0d", $time, tile_name(item.src_tile),
               tile_name(item.dst_tile), face_name(face), item.src_part, slot);
    end
  endtask

  task automatic run_source(input int source);
    repeat ($urandom_range(30)) @(posedge clk_core);
    if (source == held_tile) begin
      wait (release_held);
    end

    foreach (reads[k]) begin
      if (reads[k].src_tile == 4'(source)) begin
        issue_read(reads[k]);
      end
    end
    while (open_reads[source] > 0) begin
      @(posedge clk_core);
    end
    reads_done[source] = 1;

    // Writes go out only after the reads, because a cell reads and then writes the same slot in an odd step.
    foreach (writes[k]) begin
      access_t item;
      logic [63:0] data;
      item = writes[k];
      if (item.src_tile != 4'(source)) begin
        continue;
      end
      data = {$urandom, $urandom};
      for (int lane = 0; lane < 4; lane++) begin
        if (item.mask[lane]) begin
          data[16 * lane +: 16] = item.data[16 * lane +: 16];
        end
      end
      link_send(arrival_face(source), 1'b0,
                link_head(T_WR, item.dst_part, item.src_part, item.mask, forward_field(item.dst_tile), HOP_NONE,
                          word_addr(item.array, item.word)), data);
    end

    foreach (marks[k]) begin
      access_t item;
      item = marks[k];
      if (item.src_tile != 4'(source)) begin
        continue;
      end
      link_send(arrival_face(source), 1'b0,
                link_head(T_MARK, item.dst_part, item.src_part, 4'b0, forward_field(item.dst_tile), HOP_NONE,
                          12'(parity)), '0);
    end
    source_done[source] = 1;
  endtask

  task automatic start_step();
    running = 1;
    for (int s = 0; s < 9; s++) begin
      if (s != CENTRE) begin
        automatic int source = s;
        fork
          run_source(source);
        join_none
      end
    end
  endtask

  function automatic bit sources_done(input bit skip_held);
    for (int s = 0; s < 9; s++) begin
      if (s != CENTRE && !source_done[s] && !(skip_held && s == held_tile)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Everything that the tile under test sends in the step has arrived.
  function automatic bit tile_traffic_done();
    if (expect_write.num() != 0) begin
      return 0;
    end
    for (int t = 0; t < 9; t++) begin
      for (int q = 0; q < 8; q++) begin
        if (got_mark[t][q] < expect_mark[t][q]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void finish_step();
    int shown;
    if (!sources_done(0)) begin
      fail("a neighbour tile did not finish its step traffic");
    end
    if (responses.size() != 0) begin
      fail($sformatf("%0d read responses of the neighbours are still held", responses.size()));
    end
    shown = 0;
    foreach (expect_write[key]) begin
      if (shown < 5) begin
        int tile;
        int line;
        tile = int'(key / 4 / IMAGE_WORDS);
        line = int'((key / 4) % IMAGE_WORDS);
        fail($sformatf("write into tile %s part %0d array %0d word %0d lane %0d never arrived (expected %h)",
                       tile_name(tile), line / (ARRAYS * WORDS_PER_ARRAY), (line / WORDS_PER_ARRAY) % ARRAYS,
                       line % WORDS_PER_ARRAY, key % 4, expect_write[key]));
      end
      shown++;
    end
    if (shown > 0) begin
      fail($sformatf("%0d writes into neighbour tiles are missing", shown));
    end
    for (int t = 0; t < 9; t++) begin
      for (int q = 0; q < 8; q++) begin
        if (got_mark[t][q] != expect_mark[t][q]) begin
          fail($sformatf("tile %s partition %0d received %0d markers, expected %0d", tile_name(t), q,
                         got_mark[t][q], expect_mark[t][q]));
        end
      end
    end
    running = 0;
  endfunction

  // LOAD TRAFFIC
  // Every face reads flag words of the centre and writes one lane of words in partitions 2 to 7, and the E and W
  // faces also read and write flag words of the N and S tiles through the centre. Traffic stays on flag rows
  // y = 4, which no step traffic reads across a tile face, so the exit face knows forwarded load flits and
  // checks them in the order in which they entered. Each face writes its own lane, so the last write that a
  // face sends to a word must be the one read back. A forwarded flit keeps its partition, as diagonal
  // neighbours share their z range, and the tile carries only the target partition across. A read of the
  // centre comes from partition p-1, p or p+1 of the peer, since a response can name only those. A face sends
  // whenever its queue runs short, and at least every sixth cycle, so that the step's own link traffic does
  // not crowd the load out.
  bit load_on = 0;
  bit load_order = 0;          // check the order of forwarded load flits at their exit face
  bit lenient = 0;             // a step that a reset will cut: step traffic is answered and not checked
  longint load_until = 0;
  longint load_sent [4] = '{0, 0, 0, 0};
  longint load_last_cycle [4] = '{0, 0, 0, 0};
  longint load_serial = 0;
  longint load_reads_open = 0;
  longint load_reads_done = 0;
  longint load_forwarded = 0;
  int load_write_index [4] = '{0, 0, 0, 0};
  logic [15:0] load_last [LOAD_WORDS][4];
  bit load_written [LOAD_WORDS][4];
  link_msg_t forward_fifo [4][4][2][$];   // entry face, exit face, virtual channel

  function automatic bit load_word(input logic [11:0] addr);
    return addr[11:7] == 5'(FLAG_ARRAY) && addr[3:1] == 3'd4;
  endfunction

  function automatic int tile_of_face(input int face);
    case (face)
      FACE_N: return 7;
      FACE_S: return 1;
      FACE_E: return 5;
      default: return 3;
    endcase
  endfunction

  function automatic void clear_load();
    load_on = 0;
    load_reads_open = 0;
    for (int f = 0; f < 4; f++) begin
      for (int g = 0; g < 4; g++) begin
        for (int vc = 0; vc < 2; vc++) begin
          forward_fifo[f][g][vc].delete();
        end
      end
      for (int k = 0; k < LOAD_WORDS; k++) begin
        load_written[k][f] = 0;
      end
    end
  endfunction

  // Fields that a forwarded flit keeps: type, partition, lane mask or slot, the word address of a request, and
  // the payload
  function automatic link_msg_t order_key(input logic vc, input logic [63:0] head, input logic [63:0] data);
    link_msg_t key;
    key.vc = vc;
    key.head = '0;
    key.head[63:58] = head[63:58];
    key.head[54:51] = head[54:51];
    if (!vc) begin
      key.head[44:33] = head[44:33];
    end
    key.data = data;
    return key;
  endfunction

  function automatic bit slot_free(input int face, input int part);
    int slot;
    return take_slot(face, 0, part, slot);
  endfunction

  // Requester partition of load read k: p-1, p or p+1 of its target p for the centre, p itself when forwarded
  function automatic int load_read_part(input int k, input bit centre);
    int part;
    part = (k / 8) % 8;
    if (!centre) begin
      return part;
    end
    part = part + k % 3 - 1;
    return part < 0 ? 0 : part > 7 ? 7 : part;
  endfunction

  // Sends a read if a slot is free. A load read is forwarded when its target is not the centre.
  function automatic bit try_read(input access_t item);
    int face;
    int slot;
    logic [63:0] head;
    face = arrival_face(item.src_tile);
    if (!take_slot(face, 0, item.src_part, slot)) begin
      return 0;
    end
    slot_busy[face][0][item.src_part][slot] = 1;
    slot_access[face][0][item.src_part][slot] = item;
    slot_target_face[face][0][item.src_part][slot] = item.dst_tile == CENTRE ? -1 : face_to(item.dst_tile);
    slot_error_ok[face][0][item.src_part][slot] = 0;
    slot_load[face][0][item.src_part][slot] = 1;
    open_reads[item.src_tile]++;
    load_reads_open++;
    head = link_head(T_RD, item.dst_part, item.src_part, 4'(slot), forward_field(item.dst_tile), HOP_NONE,
                     word_addr(item.array, item.word));
    link_send(face, 1'b0, head, '0);
    if (item.dst_tile != CENTRE) begin
      forward_fifo[face][face_to(item.dst_tile)][0].push_back(order_key(1'b0, head, '0));
    end
    return 1;
  endfunction

  function automatic void load_next(input int face);
    int k;
    int kind;
    k = int'(load_sent[face]);
    kind = (face == FACE_E || face == FACE_W) ? k % 4 : k % 2;

    // A read that finds no free slot gives way to a write, so that reads waiting for their answers do not hold
    // the face below its credit rate.
    if ((kind == 0 || kind == 2) && !slot_free(face, (kind == 0) ? load_read_part(k, 1) : int'(3'((k / 8) % 8)))) begin
      kind = kind + 1;
    end
    if (kind == 1) begin
      int part;
      int array;
      int word;
      int index;
      logic [63:0] data;
      index = load_write_index[face];
      load_target(index, part, array, word);
      load_serial++;
      data = {4{16'(load_serial)}};
      link_send(face, 1'b0, link_head(T_WR, part, part, 4'(1 << face), HOP_NONE, HOP_NONE, word_addr(array, word)),
                data);
      load_last[index][face] = 16'(load_serial);
      load_written[index][face] = 1;
      load_write_index[face] = (index + 1) % LOAD_WORDS;
    end else if (kind == 3) begin
      int target;
      logic [63:0] head;
      logic [63:0] data;
      target = (k / 4) % 2 == 0 ? 7 : 1;
      load_serial++;
      head = link_head(T_WR, k % 8, k % 8, 4'b0001, forward_field(target), HOP_NONE,
                       word_addr(FLAG_ARRAY, ((k / 64) % 8) * 16 + 8 + (k / 512) % 2));
      data = {8'(face), 8'(face_to(target)), 16'h0, 32'(load_serial)};
      link_send(face, 1'b0, head, data);
      forward_fifo[face][face_to(target)][0].push_back(order_key(1'b0, head, data));
      load_forwarded++;
    end else begin
      access_t item;
      int target;
      target = kind == 2 ? ((k / 4) % 2 == 0 ? 1 : 7) : CENTRE;
      item = '0;
      item.src_tile = 4'(tile_of_face(face));
      item.dst_tile = 4'(target);
      item.dst_part = 3'((k / 8) % 8);
      item.src_part = 3'(load_read_part(k, target == CENTRE));
      item.array = 5'(FLAG_ARRAY);
      item.word = 7'(((k / 64) % 8) * 16 + 8 + (k / 512) % 2);
      item.mask = 4'hF;
      item.data = image[target][first_stage][image_line(int'(item.dst_part), FLAG_ARRAY, int'(item.word))];
      if (!try_read(item)) begin
        return;
      end
      if (target != CENTRE) begin
        load_forwarded++;
      end
    end
    load_sent[face]++;
  endfunction

  // Compares a forwarded load flit with the oldest one that entered on its face for this exit.
  function automatic void check_forwarded(input int entry, input int face, input link_msg_t message, input string where);
    link_msg_t key;
    key = order_key(message.vc, message.head, message.data);
    if (entry < 0 || forward_fifo[entry][face][message.vc].size() == 0) begin
      fail($sformatf("%s: forwarded load flit that no face sent", where));
      return;
    end
    if (forward_fifo[entry][face][message.vc][0] !== key) begin
      fail($sformatf("%s: forwarded load flit out of order, expected header %h first",
                     where, forward_fifo[entry][face][message.vc][0].head));
      for (int k = 0; k < forward_fifo[entry][face][message.vc].size(); k++) begin
        if (forward_fifo[entry][face][message.vc][k] === key) begin
          forward_fifo[entry][face][message.vc].delete(k);
          return;
        end
      end
      return;
    end
    void'(forward_fifo[entry][face][message.vc].pop_front());
  endfunction

  function automatic bit load_done();
    if (load_reads_open != 0) begin
      return 0;
    end
    for (int f = 0; f < 4; f++) begin
      for (int g = 0; g < 4; g++) begin
        if (forward_fifo[f][g][0].size() != 0 || forward_fifo[f][g][1].size() != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic int forward_waiting();
    int total;
    total = 0;
    for (int f = 0; f < 4; f++) begin
      for (int g = 0; g < 4; g++) begin
        total += forward_fifo[f][g][0].size() + forward_fifo[f][g][1].size();
      end
    end
    return total;
  endfunction

  // A read of a centre flag word queued for the first cycle in which the face may send after the tile comes
  // up again
  function automatic void queue_first_read(input int face, input int part);
    access_t item;
    logic [63:0] head;
    item = '0;
    item.src_tile = 4'(tile_of_face(face));
    item.dst_tile = 4'(CENTRE);
    item.src_part = 3'(part);
    item.dst_part = 3'(part);
    item.array = 5'(FLAG_ARRAY);
    item.word = 7'(part * 16 + 8);
    item.mask = 4'hF;
    item.data = image[CENTRE][first_stage][image_line(part, FLAG_ARRAY, part * 16 + 8)];
    slot_busy[face][0][part][0] = 1;
    slot_access[face][0][part][0] = item;
    slot_target_face[face][0][part][0] = -1;
    slot_error_ok[face][0][part][0] = 0;
    slot_load[face][0][part][0] = 1;
    open_reads[item.src_tile]++;
    load_reads_open++;
    head = link_head(T_RD, part, part, 4'd0, HOP_NONE, HOP_NONE, word_addr(FLAG_ARRAY, part * 16 + 8));
    send_after_up(face, 1'b0, head, '0);
  endfunction

  // The tile went through a core reset: everything in flight toward it or inside it is lost.
  function automatic void tile_down();
    for (int f = 0; f < 4; f++) begin
      for (int r = 0; r < 3; r++) begin
        for (int p = 0; p < part_count; p++) begin
          for (int s = 0; s < slot_count; s++) begin
            slot_busy[f][r][p][s] = 0;
            slot_load[f][r][p][s] = 0;
          end
        end
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      open_reads[t] = 0;
    end
    responses.delete();
    clear_load();
  endfunction

  // MESSAGES FROM THE TILE
  function automatic void handle(input int face, input link_msg_t message);
    logic [2:0] kind;
    int dest;
    int src;
    logic [3:0] tag;
    logic [2:0] forward;
    logic [2:0] ret_field;
    logic [11:0] addr;
    int target;
    string where;
    kind = message.head[63:61];
    dest = int'(message.head[60:58]);
    src = int'(message.head[57:55]);
    tag = message.head[54:51];
    forward = message.head[50:48];
    ret_field = message.head[47:45];
    addr = message.head[44:33];
    where = $sformatf("link %s header %h", face_name(face), message.head);
    if (trace) begin
      $display("%0t ps: %s data %h", $time, where, message.data);
    end

    if (!nine || !face_mode[face]) begin
      fail($sformatf("%s: traffic on a face in open mode", where));
      return;
    end
    if (message.head[32:0] != '0) begin
      fail($sformatf("%s: bits [32:0] are not zero", where));
    end
    if (message.vc != ((kind == T_RESP || kind == T_RESP_ERR) ? 1'b1 : 1'b0)) begin
      fail($sformatf("%s: type %0d sent on VC %0d", where, kind, message.vc));
    end

    if (load_order && (kind == T_RD || kind == T_WR) && load_word(addr) && (face == FACE_N || face == FACE_S)) begin
      if (kind == T_RD) begin
        check_forwarded(ret_field == HOP_W ? FACE_W : ret_field == HOP_E ? FACE_E : -1, face, message, where);
      end else begin
        check_forwarded(int'(message.data[63:56]), face, message, where);
        return;
      end
    end

    case (kind)
      T_RD, T_WR, T_MARK: begin
        target = target_of(face, forward);
        if (target < 0) begin
          fail($sformatf("%s: forward face %0d is not on an x-then-y route", where, forward));
          return;
        end
        if (kind != T_RD && ret_field != HOP_NONE && (face == FACE_E || face == FACE_W)) begin
          fail($sformatf("%s: return face on a request leaving over an x face", where));
        end
      end
      default: begin
        target = -1;
      end
    endcase

    case (kind)
      T_RD: begin
        response_t response;
        if (message.data != '0) begin
          fail($sformatf("%s: RD payload %h is not zero", where, message.data));
        end
        if (addr[11:7] > 5'(FLAG_ARRAY) || ((face == FACE_E || face == FACE_W) && ret_field != HOP_NONE) ||
            return_index(ret_field) < 0) begin
          fail($sformatf("%s: bad read request", where));
          return;
        end
        response.due = cycle + longint'($urandom_range(response_delay));
        response.face = 4'(face);
        response.target = 4'(target);
        response.message.vc = 1'b1;
        response.message.head = link_head(T_RESP, src, dest, tag, ret_field, HOP_NONE, addr);
        response.message.data = image[target][first_stage][image_line(dest, int'(addr[11:7]), int'(addr[6:0]))];
        if (face == capture_face && src == capture_part) begin
          captured.push_back(response);
        end else begin
          responses.push_back(response);
        end
        reads_served++;
        served_for[target]++;
      end
      T_WR: begin
        if (message.head[54:51] == 4'b0) begin
          fail($sformatf("%s: write with an empty lane mask", where));
        end
        if (lenient) begin
          return;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (tag[lane]) begin
            longint key;
            int line;
            line = image_line(dest, int'(addr[11:7]), int'(addr[6:0]));
            key = write_key(target, line, lane);
            if (!expect_write.exists(key)) begin
              fail($sformatf("%s: unexpected write into tile %s part %0d array %0d word %0d lane %0d", where,
                             tile_name(target), dest, addr[11:7], addr[6:0], lane));
            end else begin
              if (expect_write[key] !== message.data[16 * lane +: 16]) begin
                fail($sformatf("%s: write into tile %s part %0d array %0d word %0d lane %0d: expected %h, got %h",
                               where, tile_name(target), dest, addr[11:7], addr[6:0], lane, expect_write[key],
                               message.data[16 * lane +: 16]));
              end
              expect_write.delete(key);
              writes_checked++;
            end
          end
        end
      end
      T_MARK: begin
        if (lenient) begin
          return;
        end
        if (message.data != '0) begin
          fail($sformatf("%s: MARK payload %h is not zero", where, message.data));
        end
        if (addr[0] != 1'(parity)) begin
          fail($sformatf("%s: marker parity %0d in a step of parity %0d", where, addr[0], parity));
        end
        got_mark[target][dest]++;
        if (got_mark[target][dest] > expect_mark[target][dest]) begin
          fail($sformatf("%s: more markers than expected for tile %s partition %0d", where, tile_name(target),
                         dest));
        end
      end
      // A response names in its forward face where the next tile sends it, which is the return face of the
      // request it answers.
      T_RESP, T_RESP_ERR: begin
        int ret;
        access_t item;
        ret = return_index(forward);
        if (ret < 0 || !slot_busy[face][ret][dest][tag]) begin
          if (!lenient) begin
            fail($sformatf("%s: response to no outstanding read", where));
          end
          return;
        end
        item = slot_access[face][ret][dest][tag];
        if (slot_load[face][ret][dest][tag]) begin
          slot_load[face][ret][dest][tag] = 0;
          load_reads_open--;
          load_reads_done++;
          if (load_order && item.dst_tile != 4'(CENTRE)) begin
            check_forwarded(face_to(int'(item.dst_tile)), face, message, where);
          end
        end
        if (kind == T_RESP_ERR) begin
          error_responses++;
          if (!slot_error_ok[face][ret][dest][tag]) begin
            fail($sformatf("%s: RESP_ERR for a read whose target stayed up", where));
          end
          if (message.data != '0) begin
            fail($sformatf("%s: RESP_ERR payload %h is not zero", where, message.data));
          end
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (item.mask[lane] && message.data[16 * lane +: 16] !== item.data[16 * lane +: 16]) begin
              fail($sformatf("%s: read of tile %s part %0d array %0d word %0d lane %0d: expected %h, got %h",
                             where, tile_name(item.dst_tile), item.dst_part, item.array, item.word, lane,
                             item.data[16 * lane +: 16], message.data[16 * lane +: 16]));
            end
          end
        end
        slot_busy[face][ret][dest][tag] = 0;
        open_reads[item.src_tile]--;
      end
      default: begin
        fail($sformatf("%s: type %0d is not link traffic", where, kind));
      end
    endcase
  endfunction

  initial begin
    trace = $test$plusargs("link_trace");
    no_forward = $test$plusargs("no_forward");
  end

  always @(posedge clk_core) begin
    cycle++;
    for (int face = 0; face < 4; face++) begin
      link_msg_t message;
      // Messages taken before a peer went down belong to its lost state.
      while (link_take(face, message)) begin
        if (check_en && !face_down[face]) begin
          handle(face, message);
        end
      end
    end

    // Load traffic while the window lasts and both sides of a face are up
    if (load_on && cycle < load_until) begin
      for (int f = 0; f < 4; f++) begin
        if (tx_up[f] && rx_up[f] && !face_down[f] && (link_queued(f) < 8 || cycle - load_last_cycle[f] >= 6)) begin
          load_next(f);
          load_last_cycle[f] = cycle;
        end
      end
    end

    // Release read responses that are due and not held behind the peer's own reads
    for (int k = 0; k < responses.size(); ) begin
      if (responses[k].due <= cycle && !mute[responses[k].target] &&
          (!hold_response[responses[k].target] || reads_done[responses[k].target])) begin
        link_send(int'(responses[k].face), 1'b1, responses[k].message.head, responses[k].message.data);
        if (load_order && load_word(responses[k].message.head[44:33]) && responses[k].message.head[50:48] != HOP_NONE) begin
          forward_fifo[int'(responses[k].face)][responses[k].message.head[50:48] == HOP_W ? FACE_W : FACE_E][1].push_back(
            order_key(1'b1, responses[k].message.head, responses[k].message.data));
        end
        responses.delete(k);
      end else begin
        k++;
      end
    end
  end

  // TEST INTERFACE
  // A peer that goes down loses its own outstanding work; the centre answers reads routed to it with RESP_ERR.
  function automatic void peer_down(input int face);
    set_up(face, 0);
    face_down[face] = 1;
    for (int f = 0; f < 4; f++) begin
      for (int r = 0; r < 3; r++) begin
        for (int p = 0; p < part_count; p++) begin
          for (int s = 0; s < slot_count; s++) begin
            if (slot_busy[f][r][p][s] && (slot_target_face[f][r][p][s] == face || f == face)) begin
              if (f == face) begin
                slot_busy[f][r][p][s] = 0;
                open_reads[slot_access[f][r][p][s].src_tile]--;
              end else begin
                slot_error_ok[f][r][p][s] = 1;
              end
            end
          end
        end
      end
    end
    for (int k = 0; k < responses.size(); ) begin
      if (int'(responses[k].face) == face) begin
        responses.delete(k);
      end else begin
        k++;
      end
    end
  endfunction

  // Answers the oldest captured read with RESP_ERR.
  function automatic bit answer_error();
    response_t response;
    if (captured.size() == 0) begin
      return 0;
    end
    response = captured.pop_front();
    response.message.head[63:61] = T_RESP_ERR;
    link_send(int'(response.face), 1'b1, response.message.head, '0);
    return 1;
  endfunction

  // Ends the capture and answers every captured read normally.
  function automatic void release_captured();
    capture_face = -1;
    capture_part = -1;
    while (captured.size() > 0) begin
      response_t response;
      response = captured.pop_front();
      response.due = cycle;
      responses.push_back(response);
    end
  endfunction

  function automatic int reads_open();
    int total;
    total = 0;
    for (int t = 0; t < 9; t++) begin
      total += open_reads[t];
    end
    return total;
  endfunction

endmodule
