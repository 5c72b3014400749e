// Partition walker: group walk, population and flag fetch, write-back and the step barrier.
module lbm_addr_gen (
  input  logic        clk_core,
  input  logic        rst_n,

  // SEQUENCER
  input  logic [2:0]  seq_part_id,
  input  logic        seq_start,
  input  logic        seq_parity,
  input  logic [31:0] seq_omega,
  input  logic [3:0]  seq_face,
  output logic        seq_done,
  output logic [15:0] seq_status,
  input  logic        seq_status_rd,

  // LANE
  output logic [31:0] lane_omega,
  output logic        lane_in_wr,
  output logic [4:0]  lane_in_dir,
  output logic [3:0]  lane_in_mask,
  output logic [63:0] lane_in_data,
  output logic        lane_in_commit,
  output logic [3:0]  lane_in_fluid,
  input  logic        lane_in_free,
  input  logic        lane_out_ready,
  input  logic [3:0]  lane_out_fluid,
  output logic [4:0]  lane_out_dir,
  input  logic [63:0] lane_out_data,
  output logic        lane_out_release,
  input  logic        lane_stalled,
  input  logic        lane_ovf,

  // ACCESS ENGINE REQUESTS
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic        rd_remote,
  output logic [11:0] rd_addr,
  output logic [3:0]  rd_dest,
  output logic [4:0]  rd_route,
  output logic [3:0]  rd_slot,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_remote,
  output logic [11:0] wr_addr,
  output logic [3:0]  wr_dest,
  output logic [4:0]  wr_route,
  output logic [3:0]  wr_mask,
  output logic [63:0] wr_data,
  output logic        mark_valid,
  input  logic        mark_ready,
  output logic [3:0]  mark_dest,
  output logic [4:0]  mark_route,
  output logic        mark_parity,

  // ACCESS ENGINE RESPONSES
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_slot,
  input  logic [63:0] rsp_data,
  input  logic        rsp_err,
  input  logic        mark_rx,
  input  logic        mark_rx_parity,
  input  logic        out_idle,

  // MERGE BUFFER
  output logic        merge_drain,
  input  logic        merge_empty
);

  import lbm_pkg::PORT_LINK_N;
  import lbm_pkg::PORT_LINK_S;
  import lbm_pkg::PORT_LINK_E;
  import lbm_pkg::PORT_LINK_W;

  localparam logic [1:0] ROT_NONE = 2'd0;
  localparam logic [1:0] ROT_LEFT = 2'd1;   // lane l takes lane l-1, lane 0 takes lane 3
  localparam logic [1:0] ROT_RIGHT = 2'd2;  // lane l takes lane l+1, lane 3 takes lane 0

  localparam int FLAG_ARRAY = 19;

  // DIRECTION SET
  function automatic logic [5:0] dir_vec(input logic [4:0] dir);
    case (dir)
      5'd1:    return 6'b01_00_00;
      5'd2:    return 6'b11_00_00;
      5'd3:    return 6'b00_01_00;
      5'd4:    return 6'b00_11_00;
      5'd5:    return 6'b00_00_01;
      5'd6:    return 6'b00_00_11;
      5'd7:    return 6'b01_01_00;
      5'd8:    return 6'b11_11_00;
      5'd9:    return 6'b01_11_00;
      5'd10:   return 6'b11_01_00;
      5'd11:   return 6'b01_00_01;
      5'd12:   return 6'b11_00_11;
      5'd13:   return 6'b01_00_11;
      5'd14:   return 6'b11_00_01;
      5'd15:   return 6'b00_01_01;
      5'd16:   return 6'b00_11_11;
      5'd17:   return 6'b00_01_11;
      5'd18:   return 6'b00_11_01;
      default: return 6'b00_00_00;
    endcase
  endfunction

  function automatic logic [4:0] dir_opp(input logic [4:0] dir);
    if (dir == 5'd0)
      return 5'd0;
    return dir[0] ? dir + 5'd1 : dir - 5'd1;
  endfunction

  function automatic int step_of(input logic [1:0] component);
    return component == 2'b01 ? 1 : (component == 2'b11 ? -1 : 0);
  endfunction

  function automatic logic [1:0] rot_of(input logic [1:0] component);
    return component == 2'b01 ? ROT_LEFT : (component == 2'b11 ? ROT_RIGHT : ROT_NONE);
  endfunction

  function automatic logic [63:0] rotate(input logic [63:0] data, input logic [1:0] rot);
    case (rot)
      ROT_LEFT:  return {data[47:0], data[63:48]};
      ROT_RIGHT: return {data[15:0], data[63:16]};
      default:   return data;
    endcase
  endfunction

  // PLACEMENT OF A WORD
  // xw is the word index along x (-1 west halo word, 2 east halo word), yy and zz are the row
  // coordinates relative to this partition's segment.
  typedef struct packed {
    logic       outside;
    logic       remote;
    logic [3:0] dest;
    logic [4:0] route;
    logic [6:0] word;
  } place_t;

  function automatic place_t locate(input int xw, input int yy, input int zz, input logic [2:0] part,
                                    input logic [3:0] face);
    place_t place;
    logic west;
    logic east;
    logic south;
    logic north;
    logic below;
    logic above;
    logic [1:0] offset;
    logic [2:0] forward;
    logic [4:0] xw_bits;
    logic [4:0] yy_bits;
    logic [4:0] zz_bits;
    west = xw < 0;
    east = xw > 1;
    south = yy < 0;
    north = yy > 7;
    below = zz < 0;
    above = zz > 7;
    place.outside = (west && !face[3]) || (east && !face[2]) || (south && !face[1]) || (north && !face[0])
                    || (below && part == 3'd0) || (above && part == 3'd7);
    place.remote = west || east || south || north || below || above;
    offset = above ? 2'd1 : (below ? 2'd2 : 2'd0);
    forward = north ? 3'd4 : (south ? 3'd5 : 3'd0);
    if (east || west) begin
      place.dest = east ? PORT_LINK_E : PORT_LINK_W;
      place.route = {offset, forward};
    end else if (north || south) begin
      place.dest = north ? PORT_LINK_N : PORT_LINK_S;
      place.route = {offset, 3'd0};
    end else begin
      place.dest = {1'b0, above ? part + 3'd1 : (below ? part - 3'd1 : part)};
      place.route = 5'd0;
    end
    xw_bits = 5'(xw);
    yy_bits = 5'(yy);
    zz_bits = 5'(zz);
    place.word = {zz_bits[2:0], yy_bits[2:0], xw_bits[0]};
    return place;
  endfunction

  // STATUS FIELDS
  // Saturation count, free-slip hits and the last hit's normal axis; the free-slip fields keep the
  // resolver's normal selection in the netlist for the metal-only revision.
  logic [15:0] debug_status;

  // STEP STATE
  typedef enum logic [1:0] {PHASE_IDLE, PHASE_WALK, PHASE_MARK, PHASE_BARRIER} phase_t;

  phase_t      phase;
  logic        parity;
  logic [3:0]  face;
  logic [4:0]  marks_expected;
  logic [2:0]  part;

  // The partition index is a tie at the top. It is registered so that the input delay of the port does
  // not add to the address logic behind it.
  always_ff @(posedge clk_core)
    part <= seq_part_id;

  // STEP START AND BARRIER
  logic [4:0]  mark_count [2];
  logic        mark_rx_q;
  logic        mark_rx_parity_q;
  logic        walk_done;
  logic        marks_sent;
  logic        finish;
  logic [4:0]  expected_next;

  always_comb begin
    int z_neighbours;
    int tiles;
    z_neighbours = int'(part != 3'd0) + int'(part != 3'd7);
    tiles = int'(face[0]) + int'(face[1]) + int'(face[2]) + int'(face[3])
            + int'(face[0] && face[2]) + int'(face[0] && face[3])
            + int'(face[1] && face[2]) + int'(face[1] && face[3]);
    expected_next = 5'(z_neighbours + tiles * (1 + z_neighbours));
  end

  // A step ends only with every write in its SRAM, so that a core reset after the step keeps the lattice.
  // Partial merge entries are written back as soon as the walk is over.
  assign finish = phase == PHASE_BARRIER && !mark_valid && out_idle && merge_empty &&
                  mark_count[parity] >= marks_expected;
  assign merge_drain = phase == PHASE_BARRIER || phase == PHASE_IDLE;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      seq_done <= 1'b1;
      parity <= 1'b0;
      face <= 4'd0;
    end else begin
      if (seq_start) begin
        phase <= PHASE_WALK;
        seq_done <= 1'b0;
        parity <= seq_parity;
        face <= seq_face;
      end else if (phase == PHASE_WALK && walk_done && !wr_valid) begin
        phase <= PHASE_MARK;
      end else if (phase == PHASE_MARK && marks_sent) begin
        phase <= PHASE_BARRIER;
      end else if (finish) begin
        phase <= PHASE_IDLE;
        seq_done <= 1'b1;
      end
    end
  end

  // The expected count follows the registered face one cycle after the start. It is first used when
  // the step's markers have been sent.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      marks_expected <= 5'd0;
    else
      marks_expected <= expected_next;
  end

  always_ff @(posedge clk_core) begin
    if (seq_start)
      lane_omega <= seq_omega;
  end

  // Markers of the next step can arrive from a tile that is ahead, so each parity has its own count.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mark_rx_q <= 1'b0;
      mark_rx_parity_q <= 1'b0;
      mark_count[0] <= 5'd0;
      mark_count[1] <= 5'd0;
    end else begin
      mark_rx_q <= mark_rx;
      mark_rx_parity_q <= mark_rx_parity;
      for (int k = 0; k < 2; k++) begin
        mark_count[k] <= mark_count[k] + 5'(mark_rx_q && mark_rx_parity_q == k[0])
                         - ((finish && parity == k[0]) ? marks_expected : 5'd0);
      end
    end
  end

  // RESPONSE SLOTS
  // A slot holds {kind, payload}: a population read keeps {dir, second word}, a window read
  // keeps {window row, word} and the group's own flag word keeps nothing.
  localparam logic [1:0] KIND_POP = 2'd0;
  localparam logic [1:0] KIND_WINDOW = 2'd1;
  localparam logic [1:0] KIND_FLUID = 2'd2;

  logic [15:0] slot_free;
  logic [7:0]  slot_rec [16];
  logic [3:0]  free_slot;
  logic        slot_avail;
  logic        slot_take;
  logic [7:0]  slot_take_rec;
  logic        slot_release;
  logic [3:0]  slot_release_id;

  always_comb begin
    free_slot = 4'd0;
    for (int s = 15; s >= 0; s--)
      if (slot_free[s])
        free_slot = 4'(s);
  end

  assign slot_avail = |slot_free;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      if (slot_release)
        slot_free[slot_release_id] <= 1'b1;
      if (slot_take)
        slot_free[free_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_take)
      slot_rec[free_slot] <= slot_take_rec;
  end

  // Lanes and rotation of a population word: odd steps shift a straddled direction by one lane.
  function automatic logic [1:0] pop_rot_of(input logic odd, input logic [4:0] dir);
    logic [5:0] vec;
    vec = dir_vec(dir);
    return odd ? rot_of(vec[5:4]) : ROT_NONE;
  endfunction

  function automatic logic [3:0] pop_mask_of(input logic [1:0] rot, input logic second);
    case (rot)
      ROT_LEFT:  return second ? 4'b0001 : 4'b1110;
      ROT_RIGHT: return second ? 4'b1000 : 4'b0111;
      default:   return 4'b1111;
    endcase
  endfunction

  // READ REQUEST REGISTER
  logic        req_valid;
  logic        req_window;
  logic        req_outside;
  place_t      req_place;
  logic [4:0]  req_array;
  logic [7:0]  req_rec;
  logic [3:0]  req_mask;
  logic        req_done;
  logic        req_load;
  logic        req_zero;

  logic        rd_open;
  logic        rd_load;
  place_t      rd_place_next;
  logic [4:0]  rd_array_next;

  assign rd_open = !rd_valid || rd_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else if (rd_open)
      rd_valid <= rd_load;
  end

  always_ff @(posedge clk_core) begin
    if (rd_load) begin
      rd_remote <= rd_place_next.remote;
      rd_dest <= rd_place_next.dest;
      rd_route <= rd_place_next.route;
      rd_addr <= {rd_array_next, rd_place_next.word};
      rd_slot <= free_slot;
    end
  end

  // WINDOW FETCH
  // The window holds the flags around the row being written back. The next row is fetched
  // once both groups of the current row have been written back, which leaves the rest of a
  // lane period before the next group is ready.
  typedef enum logic [1:0] {WIN_EMPTY, WIN_FETCH, WIN_WAIT, WIN_READY} win_state_t;

  win_state_t  win_state;
  logic [6:0]  win_row;
  logic [3:0]  win_item_row;
  logic [1:0]  win_item_word;
  logic [4:0]  win_pending;
  logic        win_start;
  logic [8:0]  win_row_outside;
  logic        win_item_last;
  logic        win_item_skip;
  logic        win_advance;
  place_t      win_place;
  logic        fill_wr;
  logic [3:0]  fill_wr_row;
  logic [1:0]  fill_wr_word;
  logic [19:0] fill_wr_flags;
  logic        fill_load;
  logic        window_release;

  assign win_start = phase == PHASE_WALK && win_state == WIN_EMPTY && !win_row[6];

  always_comb begin
    int y;
    int z;
    int dy;
    int dz;
    int xw;
    y = int'(win_row[2:0]);
    z = int'(win_row[5:3]);
    for (int r = 0; r < 9; r++) begin
      place_t row_place;
      row_place = locate(0, y + r / 3 - 1, z + r % 3 - 1, part, face);
      win_row_outside[r] = row_place.outside;
    end
    dy = int'(win_item_row) / 3 - 1;
    dz = int'(win_item_row) % 3 - 1;
    case (win_item_word)
      2'd0:    xw = 0;
      2'd1:    xw = 1;
      2'd2:    xw = -1;
      default: xw = 2;
    endcase
    win_place = locate(xw, y + dy, z + dz, part, face);
    win_item_skip = win_place.outside || (win_item_word[1] && dy != 0 && dz != 0);
    win_item_last = win_item_row == 4'd8 && win_item_word == 2'd3;
  end

  assign win_advance = win_state == WIN_FETCH && req_load;

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start) begin
      win_state <= WIN_EMPTY;
      win_row <= 7'd0;
      win_item_row <= 4'd0;
      win_item_word <= 2'd0;
    end else begin
      case (win_state)
        WIN_EMPTY: begin
          if (win_start) begin
            win_state <= WIN_FETCH;
            win_item_row <= 4'd0;
            win_item_word <= 2'd0;
          end
        end
        WIN_FETCH: begin
          if (win_advance) begin
            win_item_word <= win_item_word + 2'd1;
            if (win_item_word == 2'd3)
              win_item_row <= win_item_row + 4'd1;
            if (win_item_last)
              win_state <= WIN_WAIT;
          end
        end
        WIN_WAIT: begin
          if (win_pending == 5'd0)
            win_state <= WIN_READY;
        end
        default: begin
          if (window_release) begin
            win_state <= WIN_EMPTY;
            win_row <= win_row + 7'd1;
          end
        end
      endcase
    end
  end

  // Pending window reads count down when the flags are written into the window.
  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start)
      win_pending <= 5'd0;
    else
      win_pending <= win_pending + 5'(win_advance && !win_item_skip) - 5'(fill_wr);
  end

  // POPULATION FETCH
  // Even steps read the group's own words. Odd steps read A[x - c][opp(i)]: a direction with
  // c_x != 0 straddles two words, so the main word supplies three lanes and a second read
  // supplies the fourth. The last item is the group's own flag word, for the fluid mask.
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_RUN, FETCH_COMMIT, FETCH_HOLD} fetch_state_t;

  fetch_state_t fetch_state;
  logic [7:0]  fetch_group;
  logic [4:0]  fetch_dir;
  logic        fetch_second;
  logic        fetch_items_done;
  logic [5:0]  pop_pending;
  logic [4:0]  pop_array;
  logic [3:0]  pop_mask;
  logic        pop_straddle;
  place_t      pop_place;
  logic        pop_active;
  logic        pop_advance;
  logic        zero_valid;
  logic [4:0]  zero_dir;
  logic [3:0]  zero_mask;
  logic        zero_take;
  logic [3:0]  fetch_fluid;
  logic        lane_write;
  logic        fluid_write;

  always_comb begin
    logic [5:0] vec;
    int cx;
    int y;
    int z;
    int xk;
    vec = dir_vec(fetch_dir);
    cx = step_of(vec[5:4]);
    xk = int'(fetch_group[0]);
    y = int'(fetch_group[3:1]);
    z = int'(fetch_group[6:4]);
    pop_straddle = parity && cx != 0;
    pop_mask = pop_mask_of(pop_rot_of(parity, fetch_dir), fetch_second);
    if (fetch_dir == 5'(FLAG_ARRAY)) begin
      pop_array = 5'(FLAG_ARRAY);
      pop_place = locate(xk, y, z, part, face);
    end else if (!parity) begin
      pop_array = fetch_dir;
      pop_place = locate(xk, y, z, part, face);
    end else begin
      pop_array = dir_opp(fetch_dir);
      pop_place = locate(fetch_second ? xk - cx : xk, y - step_of(vec[3:2]), z - step_of(vec[1:0]), part, face);
    end
  end

  assign pop_active = fetch_state == FETCH_RUN && !fetch_items_done;
  assign pop_advance = pop_active && win_state != WIN_FETCH && req_load;

  // READ REQUEST STAGE
  // Items of both fetchers are placed one cycle ahead, so that the read handshake and the slot
  // allocation start from registers. Window items go first: the write-back waits for them,
  // while a population read delayed by a few cycles costs nothing as the lane works on the
  // previous group.
  assign req_zero = req_valid && req_outside && !req_window && !zero_valid;
  assign req_done = req_valid && (req_outside ? (req_window || !zero_valid) : (rd_open && slot_avail));
  assign req_load = !req_valid || req_done;
  assign rd_load = req_valid && !req_outside && rd_open && slot_avail;
  assign rd_place_next = req_place;
  assign rd_array_next = req_array;
  assign slot_take = rd_load;
  assign slot_take_rec = req_rec;

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start)
      req_valid <= 1'b0;
    else if (req_load)
      req_valid <= win_advance || pop_advance;
  end

  always_ff @(posedge clk_core) begin
    if (req_load) begin
      req_window <= win_advance;
      if (win_advance) begin
        req_outside <= win_item_skip;
        req_place <= win_place;
        req_array <= 5'(FLAG_ARRAY);
        req_rec <= {KIND_WINDOW, win_item_row, win_item_word};
      end else begin
        req_outside <= pop_place.outside;
        req_place <= pop_place;
        req_array <= pop_array;
        req_rec <= fetch_dir == 5'(FLAG_ARRAY) ? {KIND_FLUID, 6'd0} : {KIND_POP, fetch_dir, fetch_second};
      end
      req_mask <= pop_mask;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start) begin
      fetch_state <= FETCH_IDLE;
      fetch_group <= 8'd0;
      fetch_dir <= 5'd0;
      fetch_second <= 1'b0;
      fetch_items_done <= 1'b0;
      lane_in_commit <= 1'b0;
    end else begin
      lane_in_commit <= 1'b0;
      case (fetch_state)
        FETCH_IDLE: begin
          if (phase == PHASE_WALK && !fetch_group[7] && lane_in_free) begin
            fetch_state <= FETCH_RUN;
            fetch_dir <= 5'd0;
            fetch_second <= 1'b0;
            fetch_items_done <= 1'b0;
          end
        end
        FETCH_RUN: begin
          if (pop_advance) begin
            if (pop_straddle && !fetch_second) begin
              fetch_second <= 1'b1;
            end else begin
              fetch_second <= 1'b0;
              fetch_dir <= fetch_dir + 5'd1;
              if (fetch_dir == 5'(FLAG_ARRAY))
                fetch_items_done <= 1'b1;
            end
          end
          if (fetch_items_done && pop_pending == 6'd0 && !zero_valid)
            fetch_state <= FETCH_COMMIT;
        end
        FETCH_COMMIT: begin
          lane_in_commit <= 1'b1;
          fetch_group <= fetch_group + 8'd1;
          fetch_state <= FETCH_HOLD;
        end
        default: begin
          // The lane's in_free reflects the commit one cycle after in_commit.
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_state == FETCH_COMMIT)
      lane_in_fluid <= fetch_fluid;
  end

  // Outside sources write +0 into their lanes through the response path.
  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start) begin
      zero_valid <= 1'b0;
    end else if (req_zero) begin
      zero_valid <= 1'b1;
    end else if (zero_take) begin
      zero_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (req_zero) begin
      zero_dir <= req_rec[5:1];
      zero_mask <= req_mask;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start)
      pop_pending <= 6'd0;
    else
      pop_pending <= pop_pending + 6'(pop_advance) - 6'(lane_write) - 6'(fluid_write);
  end

  // RESPONSE PATH
  logic        rsp_q_valid;
  logic [63:0] rsp_q_data;
  logic        rsp_q_err;
  logic [3:0]  rsp_q_slot;
  logic [7:0]  rsp_rec;
  logic [1:0]  rsp_rot;
  logic        error_flag;

  // Flag fields {normal, code} of the four lanes.
  function automatic logic [19:0] flags_of(input logic [63:0] data);
    logic [19:0] flags;
    for (int l = 0; l < 4; l++)
      flags[5 * l +: 5] = data[16 * l +: 5];
    return flags;
  endfunction

  function automatic logic [3:0] fluid_of(input logic [63:0] data);
    logic [3:0] fluid;
    for (int l = 0; l < 4; l++)
      fluid[l] = data[16 * l +: 2] == 2'd0;
    return fluid;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rsp_q_valid <= 1'b0;
    else
      rsp_q_valid <= rsp_valid;
  end

  always_ff @(posedge clk_core) begin
    rsp_q_slot <= rsp_slot;
    rsp_rec <= slot_rec[rsp_slot];
    rsp_q_data <= rsp_data;
    rsp_q_err <= rsp_err;
  end

  assign rsp_rot = pop_rot_of(parity, rsp_rec[5:1]);
  assign slot_release = rsp_q_valid;
  assign slot_release_id = rsp_q_slot;
  assign zero_take = !rsp_q_valid && zero_valid;
  assign lane_write = (rsp_q_valid && rsp_rec[7:6] == KIND_POP) || zero_take;
  assign fill_load = rsp_q_valid && rsp_rec[7:6] == KIND_WINDOW;
  assign fluid_write = rsp_q_valid && rsp_rec[7:6] == KIND_FLUID;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_in_wr <= 1'b0;
      fill_wr <= 1'b0;
    end else begin
      lane_in_wr <= lane_write;
      fill_wr <= fill_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rsp_q_valid) begin
      lane_in_dir <= rsp_rec[5:1];
      lane_in_mask <= pop_mask_of(rsp_rot, rsp_rec[0]);
      lane_in_data <= rsp_q_err ? 64'd0 : rotate(rsp_q_data, rsp_rot);
    end else begin
      lane_in_dir <= zero_dir;
      lane_in_mask <= zero_mask;
      lane_in_data <= 64'd0;
    end
    if (fluid_write)
      fetch_fluid <= fluid_of(rsp_q_err ? 64'd0 : rsp_q_data);
    fill_wr_row <= rsp_rec[5:2];
    fill_wr_word <= rsp_rec[1:0];
    fill_wr_flags <= flags_of(rsp_q_err ? 64'd0 : rsp_q_data);
  end

  // WRITE-BACK
  // A direction takes three lookup cycles (decode, window cells, classification) before its
  // writes issue. lane_out_dir is held from the first of them and out_data is taken in the
  // last, so the lane's read mux has a whole cycle and may even lag out_dir by one.
  typedef enum logic [2:0] {WB_WAIT, WB_DECODE, WB_LOOK, WB_CLASSIFY, WB_ISSUE, WB_RELEASE, WB_HOLD} wb_state_t;

  wb_state_t   wb_state;
  logic [7:0]  wb_group;
  logic [4:0]  wb_dir;
  logic [3:0]  wb_fluid;
  logic [63:0] wb_data;
  logic [5:0]  wb_done;
  logic [5:0]  wb_need;
  logic [5:0]  wb_pending;
  logic [5:0]  wb_pick;
  logic [1:0]  wb_lane;
  logic        wb_last;
  logic [3:0]  redirect;
  logic [3:0]  zero;
  logic [5:0]  target_offset;
  logic [4:0]  target_array;
  logic        wr_open;
  logic        wr_load;
  place_t      word_place [2];
  logic [1:0][3:0] word_mask;
  place_t      word_pick_place;
  logic [3:0]  word_pick_mask;
  logic [63:0] word_data;
  logic [4:0]  word_array;
  place_t      lane_place;
  logic [3:0]  lane_mask;
  logic [63:0] lane_data;

  assign lane_out_dir = wb_dir;
  assign walk_done = wb_group[7];

  always_comb begin
    logic [5:0] vec;
    int cx;
    int cy;
    int cz;
    int xk;
    int y;
    int z;
    int x;
    logic [15:0] value;
    vec = dir_vec(wb_dir);
    cx = step_of(vec[5:4]);
    cy = step_of(vec[3:2]);
    cz = step_of(vec[1:0]);
    xk = int'(wb_group[0]);
    y = int'(wb_group[3:1]);
    z = int'(wb_group[6:4]);

    // plain targets: own word (even) or A[x + c][i] (odd)
    if (!parity) begin
      word_array = dir_opp(wb_dir);
      word_data = wb_data;
      word_place[0] = locate(xk, y, z, part, face);
      word_place[1] = word_place[0];
    end else begin
      word_array = wb_dir;
      word_data = rotate(wb_data, rot_of(vec[5:4]));
      word_place[0] = locate(xk, y + cy, z + cz, part, face);
      word_place[1] = locate(xk + cx, y + cy, z + cz, part, face);
    end

    // redirected lanes, one at a time
    wb_need = {redirect, |word_mask[1], |word_mask[0]};
    wb_pending = wb_need & ~wb_done;
    wb_lane = wb_pending[2] ? 2'd0 : (wb_pending[3] ? 2'd1 : (wb_pending[4] ? 2'd2 : 2'd3));
    wb_pick = wb_pending & (~wb_pending + 6'd1);
    x = 4 * xk + int'(wb_lane) + step_of(target_offset[5:4]);
    lane_place = locate(x >>> 2, y + step_of(target_offset[3:2]), z + step_of(target_offset[1:0]),
                        part, face);
    lane_mask = 4'b0001 << x[1:0];
    value = zero[wb_lane] ? 16'd0 : wb_data[16 * wb_lane +: 16];
    lane_data = {4{value}};
  end

  assign wb_last = wb_pending == 6'd0;

  assign word_pick_place = wb_pick[1] ? word_place[1] : word_place[0];
  assign word_pick_mask = wb_pick[1] ? word_mask[1] : word_mask[0];
  assign wr_open = !wr_valid || wr_ready;
  assign wr_load = wb_state == WB_ISSUE && wr_open && wb_pending != 6'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (wr_open)
      wr_valid <= wr_load;
  end

  always_ff @(posedge clk_core) begin
    if (wr_load) begin
      if (wb_pick[0] || wb_pick[1]) begin
        wr_remote <= word_pick_place.remote;
        wr_dest <= word_pick_place.dest;
        wr_route <= word_pick_place.route;
        wr_addr <= {word_array, word_pick_place.word};
        wr_mask <= word_pick_mask;
        wr_data <= word_data;
      end else begin
        wr_remote <= lane_place.remote;
        wr_dest <= lane_place.dest;
        wr_route <= lane_place.route;
        wr_addr <= {target_array, lane_place.word};
        wr_mask <= lane_mask;
        wr_data <= lane_data;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start) begin
      wb_state <= WB_WAIT;
      wb_group <= 8'd0;
      wb_dir <= 5'd0;
      wb_done <= 6'd0;
      lane_out_release <= 1'b0;
    end else begin
      lane_out_release <= 1'b0;
      case (wb_state)
        WB_WAIT: begin
          if (phase == PHASE_WALK && !wb_group[7] && lane_out_ready && win_state == WIN_READY) begin
            wb_dir <= 5'd0;
            wb_state <= WB_DECODE;
          end
        end
        WB_DECODE: begin
          wb_state <= WB_LOOK;
        end
        WB_LOOK: begin
          wb_state <= WB_CLASSIFY;
        end
        WB_CLASSIFY: begin
          wb_done <= 6'd0;
          wb_state <= WB_ISSUE;
        end
        WB_ISSUE: begin
          if (wr_load)
            wb_done <= wb_done | wb_pick;
          if (wb_last) begin
            if (wb_dir == 5'd18) begin
              wb_state <= WB_RELEASE;
            end else begin
              wb_dir <= wb_dir + 5'd1;
              wb_state <= WB_DECODE;
            end
          end
        end
        WB_RELEASE: begin
          lane_out_release <= 1'b1;
          wb_group <= wb_group + 8'd1;
          wb_state <= WB_HOLD;
        end
        default: begin
          // The lane's out_ready reflects the release one cycle after out_release.
          wb_state <= WB_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (wb_state == WB_WAIT)
      wb_fluid <= lane_out_fluid;
    if (wb_state == WB_CLASSIFY)
      wb_data <= lane_out_data;
  end

  assign window_release = wb_state == WB_RELEASE && wb_group[0];

  // RESOLVER
  lbm_resolver u_resolver (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .parity            (parity),
    .fill_start        (win_start),
    .fill_row_outside  (win_row_outside),
    .fill_halo_outside ({!face[2], !face[3]}),
    .fill_wr           (fill_wr),
    .fill_wr_row       (fill_wr_row),
    .fill_wr_word      (fill_wr_word),
    .fill_wr_flags     (fill_wr_flags),
    .look_xk           (wb_group[0]),
    .look_dir          (wb_dir),
    .look_fluid        (wb_fluid),
    .word_mask         (word_mask),
    .redirect          (redirect),
    .zero              (zero),
    .lane              (wb_lane),
    .lane_issue        (wr_load && wb_pick[5:2] != 4'd0),
    .target_offset     (target_offset),
    .target_array      (target_array),
    .debug_clear       (seq_start),
    .slip_count        (debug_status[13:8]),
    .slip_axis         (debug_status[15:14])
  );

  // MARKERS
  // Candidates are every (tile dx, tile dy, partition offset) in -1..1; one is a neighbour when
  // it is reachable and not this partition.
  logic [1:0]  mark_x;
  logic [1:0]  mark_y;
  logic [1:0]  mark_z;
  logic        mark_open;
  logic        mark_load;
  logic        mark_skip;
  place_t      mark_place;

  always_comb begin
    int xw;
    int yy;
    int zz;
    xw = mark_x == 2'd0 ? -1 : (mark_x == 2'd1 ? 0 : 2);
    yy = mark_y == 2'd0 ? -1 : (mark_y == 2'd1 ? 0 : 8);
    zz = mark_z == 2'd0 ? -1 : (mark_z == 2'd1 ? 0 : 8);
    mark_place = locate(xw, yy, zz, part, face);
    mark_skip = mark_place.outside || !mark_place.remote;
  end

  assign mark_open = !mark_valid || mark_ready;
  assign mark_load = phase == PHASE_MARK && !marks_sent && !mark_skip && mark_open;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      mark_valid <= 1'b0;
    else if (mark_open)
      mark_valid <= mark_load;
  end

  always_ff @(posedge clk_core) begin
    if (mark_load) begin
      mark_dest <= mark_place.dest;
      mark_route <= mark_place.route;
      mark_parity <= parity;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_start) begin
      mark_x <= 2'd0;
      mark_y <= 2'd0;
      mark_z <= 2'd0;
      marks_sent <= 1'b0;
    end else if (phase == PHASE_MARK && !marks_sent && (mark_skip || mark_open)) begin
      mark_z <= mark_z == 2'd2 ? 2'd0 : mark_z + 2'd1;
      if (mark_z == 2'd2) begin
        mark_y <= mark_y == 2'd2 ? 2'd0 : mark_y + 2'd1;
        if (mark_y == 2'd2) begin
          mark_x <= mark_x + 2'd1;
          if (mark_x == 2'd2)
            marks_sent <= 1'b1;
        end
      end
    end
  end

  // STATUS
  logic       stalled_q;
  logic       error_seen;              // error bit of the word that the sequencer sampled
  logic       ovf_q;
  logic [3:0] saturation_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stalled_q <= 1'b0;
      error_seen <= 1'b0;
      ovf_q <= 1'b0;
      error_flag <= 1'b0;
      saturation_count <= 4'd0;
      seq_status <= 16'd0;
    end else begin
      stalled_q <= lane_stalled && !seq_done;
      ovf_q <= lane_ovf;
      // The read pulse follows the sampled word by one cycle, so it clears only an error that the word held.
      error_seen <= seq_status[2];
      error_flag <= (error_flag && !(seq_status_rd && error_seen)) || (rsp_q_valid && rsp_q_err);
      if (seq_start)
        saturation_count <= 4'd0;
      else if (ovf_q && saturation_count != 4'hf)
        saturation_count <= saturation_count + 4'd1;
      seq_status <= {debug_status[15:8], saturation_count, 1'b0, error_flag, stalled_q, !seq_done};
    end
  end

  assign debug_status[7:0] = {4'd0, saturation_count};

endmodule
