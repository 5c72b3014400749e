// Neighbour flag window of the walked row and the write-back target of every lane.
module lbm_resolver (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        parity,             // step parity, stable during a step

  // WINDOW FILL
  input  logic        fill_start,         // a row fetch begins
  input  logic [8:0]  fill_row_outside,   // window rows outside the column or across an open face
  input  logic [1:0]  fill_halo_outside,  // [0] west halo cell, [1] east halo cell
  input  logic        fill_wr,
  input  logic [3:0]  fill_wr_row,
  input  logic [1:0]  fill_wr_word,       // 0 word 0, 1 word 1, 2 west halo, 3 east halo
  input  logic [19:0] fill_wr_flags,      // flag bits [4:0] of lanes 3..0

  // WRITE-BACK LOOKUP
  input  logic        look_xk,
  input  logic [4:0]  look_dir,
  input  logic [3:0]  look_fluid,
  output logic [1:0][3:0] word_mask,     // plain targets: own word (even), A[x + c][i] words (odd)
  output logic [3:0]  redirect,           // lanes written one at a time
  output logic [3:0]  zero,               // redirected lanes that write +0

  // SINGLE-LANE TARGET
  input  logic [1:0]  lane,
  input  logic        lane_issue,
  output logic [5:0]  target_offset,      // cell offset {x, y, z}, two-bit signed each
  output logic [4:0]  target_array,

  // FREE-SLIP CANDIDATES
  input  logic        debug_clear,
  output logic [5:0]  slip_count,
  output logic [1:0]  slip_axis
);

  localparam logic [1:0] CLASS_FLUID = 2'd0;
  localparam logic [1:0] CLASS_NOSLIP = 2'd1;
  localparam logic [1:0] CLASS_SLIP = 2'd2;
  localparam logic [1:0] CLASS_OUTSIDE = 2'd3;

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

  function automatic logic [4:0] dir_index(input logic [5:0] vec);
    case (vec)
      6'b01_00_00: return 5'd1;
      6'b11_00_00: return 5'd2;
      6'b00_01_00: return 5'd3;
      6'b00_11_00: return 5'd4;
      6'b00_00_01: return 5'd5;
      6'b00_00_11: return 5'd6;
      6'b01_01_00: return 5'd7;
      6'b11_11_00: return 5'd8;
      6'b01_11_00: return 5'd9;
      6'b11_01_00: return 5'd10;
      6'b01_00_01: return 5'd11;
      6'b11_00_11: return 5'd12;
      6'b01_00_11: return 5'd13;
      6'b11_00_01: return 5'd14;
      6'b00_01_01: return 5'd15;
      6'b00_11_11: return 5'd16;
      6'b00_01_11: return 5'd17;
      6'b00_11_01: return 5'd18;
      default:     return 5'd0;
    endcase
  endfunction

  function automatic int step_of(input logic [1:0] component);
    return component == 2'b01 ? 1 : (component == 2'b11 ? -1 : 0);
  endfunction

  function automatic logic [1:0] negate(input logic [1:0] component);
    return {component[0] & ~component[1], component[0]};
  endfunction

  // Window row of a neighbour row offset (dy, dz).
  function automatic int row_of(input int dy, input int dz);
    return (dy + 1) * 3 + dz + 1;
  endfunction

  // WINDOW STORAGE
  // A cell is {sign, axis, class}. Cell index c holds x = c - 1; the diagonal rows 0, 2, 6
  // and 8 never hold the halo cells 0 and 9.
  typedef logic [4:0] cell_t;

  cell_t      win [9][10];
  logic [8:0] row_outside;
  logic [1:0] halo_outside;

  function automatic logic [1:0] class_of(input logic [1:0] code);
    case (code)
      2'd0:    return CLASS_FLUID;
      2'd2:    return CLASS_SLIP;
      default: return CLASS_NOSLIP;
    endcase
  endfunction

  always_ff @(posedge clk_core) begin
    if (fill_start) begin
      row_outside <= fill_row_outside;
      halo_outside <= fill_halo_outside;
    end
  end

  for (genvar r = 0; r < 9; r++) begin : g_row
    for (genvar c = 0; c < 10; c++) begin : g_cell
      if ((c > 0 && c < 9) || r == 1 || r == 3 || r == 4 || r == 5 || r == 7) begin : g_stored
        localparam int LANE = (c + 3) % 4;
        localparam logic [1:0] WORD = c == 0 ? 2'd2 : (c == 9 ? 2'd3 : (c < 5 ? 2'd0 : 2'd1));

        always_ff @(posedge clk_core) begin
          if (fill_wr && fill_wr_row == 4'(r) && fill_wr_word == WORD)
            win[r][c] <= {fill_wr_flags[5 * LANE + 2 +: 3], class_of(fill_wr_flags[5 * LANE +: 2])};
        end
      end else begin : g_empty
        assign win[r][c] = '0;
      end
    end
  end

  // LOOKUP STAGE 0: ONE-HOT ROW AND CELL SELECTS OF THE DIRECTION
  logic [8:0] sel_w_row;                // row (dy, dz)
  logic [2:0] sel_y_row;                // row (dy, 0)
  logic [2:0] sel_z_row;                // row (0, dz)
  logic [2:0] sel_shift;                // dx = -1, 0, +1
  logic       r0_xk;
  logic [4:0] r0_dir;
  logic [3:0] r0_fluid;

  logic [5:0] look_vec;

  assign look_vec = dir_vec(look_dir);

  always_ff @(posedge clk_core) begin
    sel_w_row <= 9'b1 << row_of(step_of(look_vec[3:2]), step_of(look_vec[1:0]));
    sel_y_row <= 3'b1 << (step_of(look_vec[3:2]) + 1);
    sel_z_row <= 3'b1 << (step_of(look_vec[1:0]) + 1);
    sel_shift <= 3'b1 << (step_of(look_vec[5:4]) + 1);
    r0_xk <= look_xk;
    r0_dir <= look_dir;
    r0_fluid <= look_fluid;
  end

  // LOOKUP STAGE 1: ROWS OF THE DIRECTION AND THE CELLS OF EVERY LANE
  // w = x + c. For the free-slip rule, v = x + (c.n)n and u = x + c - (c.n)n are taken for
  // each possible normal axis (x, y, z) and chosen in stage 2 once the normal of w is known.
  cell_t [8:0][9:0] window;             // outside cells marked
  cell_t [9:0]      w_row;
  cell_t [9:0]      y_row;
  cell_t [9:0]      z_row;
  cell_t [3:0]      r1_w;
  cell_t [3:0][2:0] r1_v;
  logic [3:0][2:0][1:0] r1_u;
  logic [4:0] r1_dir;
  logic [3:0] r1_fluid;

  for (genvar r = 0; r < 9; r++) begin : g_window_row
    for (genvar c = 0; c < 10; c++) begin : g_window_cell
      assign window[r][c] = {win[r][c][4:2],
                             (row_outside[r] || (c == 0 && halo_outside[0]) || (c == 9 && halo_outside[1]))
                             ? CLASS_OUTSIDE : win[r][c][1:0]};
    end
  end

  for (genvar c = 0; c < 10; c++) begin : g_select
    cell_t [9:0] w_partial;

    assign w_partial[0] = '0;
    for (genvar r = 0; r < 9; r++) begin : g_w
      assign w_partial[r + 1] = w_partial[r] | (window[r][c] & {5{sel_w_row[r]}});
    end
    assign w_row[c] = w_partial[9];

    assign y_row[c] = (window[1][c] & {5{sel_y_row[0]}}) | (window[4][c] & {5{sel_y_row[1]}})
                      | (window[7][c] & {5{sel_y_row[2]}});
    assign z_row[c] = (window[3][c] & {5{sel_z_row[0]}}) | (window[4][c] & {5{sel_z_row[1]}})
                      | (window[5][c] & {5{sel_z_row[2]}});
  end

  // Cells of every lane: own cell index c = 4 * xk + l + 1, neighbours at c - 1 and c + 1.
  cell_t [3:0]          lane_w;
  cell_t [3:0][2:0]     lane_v;
  logic [3:0][2:0][1:0] lane_u;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam int LOW = l + 1;
    localparam int HIGH = l + 5;

    cell_t [2:0] w_near;
    cell_t [2:0] centre_near;
    cell_t [2:0] y_near;
    cell_t [2:0] z_near;
    cell_t       w_cell;
    cell_t       v_cell_x;
    cell_t       u_cell_y;
    cell_t       u_cell_z;

    assign w_near = r0_xk ? w_row[HIGH + 1:HIGH - 1] : w_row[LOW + 1:LOW - 1];
    assign centre_near = r0_xk ? window[4][HIGH + 1:HIGH - 1] : window[4][LOW + 1:LOW - 1];
    assign y_near = r0_xk ? y_row[HIGH + 1:HIGH - 1] : y_row[LOW + 1:LOW - 1];
    assign z_near = r0_xk ? z_row[HIGH + 1:HIGH - 1] : z_row[LOW + 1:LOW - 1];
    assign w_cell = (w_near[0] & {5{sel_shift[0]}}) | (w_near[1] & {5{sel_shift[1]}})
                    | (w_near[2] & {5{sel_shift[2]}});
    assign v_cell_x = (centre_near[0] & {5{sel_shift[0]}}) | (centre_near[1] & {5{sel_shift[1]}})
                      | (centre_near[2] & {5{sel_shift[2]}});
    assign u_cell_y = (z_near[0] & {5{sel_shift[0]}}) | (z_near[1] & {5{sel_shift[1]}})
                      | (z_near[2] & {5{sel_shift[2]}});
    assign u_cell_z = (y_near[0] & {5{sel_shift[0]}}) | (y_near[1] & {5{sel_shift[1]}})
                      | (y_near[2] & {5{sel_shift[2]}});

    // v and u for a normal along x, y and z
    assign lane_w[l] = w_cell;
    assign lane_v[l] = {z_near[1], y_near[1], v_cell_x};
    assign lane_u[l] = {u_cell_z[1:0], u_cell_y[1:0], w_near[1][1:0]};
  end

  always_ff @(posedge clk_core) begin
    r1_w <= lane_w;
    r1_v <= lane_v;
    r1_u <= lane_u;
    r1_dir <= r0_dir;
    r1_fluid <= r0_fluid;
  end

  // LOOKUP STAGE 2: CLASSIFICATION AND FREE-SLIP QUALIFICATION
  logic [3:0] qual;
  logic [3:0] w_fluid;
  logic [3:0] w_wall;
  logic [3:0] w_outside;
  logic [3:0] w_axis_low;
  logic [3:0] w_axis_high;
  logic [3:0] slip_qual;
  logic [3:0] slip_axis_low;
  logic [3:0] slip_axis_high;
  logic [4:0] r2_dir;

  for (genvar l = 0; l < 4; l++) begin : g_qual
    cell_t      v_cell;
    logic [1:0] u_class;

    always_comb begin
      case (r1_w[l][3:2])
        2'd1: begin
          v_cell = r1_v[l][1];
          u_class = r1_u[l][1];
        end
        2'd2: begin
          v_cell = r1_v[l][2];
          u_class = r1_u[l][2];
        end
        default: begin
          v_cell = r1_v[l][0];
          u_class = r1_u[l][0];
        end
      endcase
    end

    assign w_fluid[l] = r1_w[l][1:0] == CLASS_FLUID;
    assign w_wall[l] = r1_w[l][1:0] == CLASS_NOSLIP || r1_w[l][1:0] == CLASS_SLIP;
    assign w_outside[l] = r1_w[l][1:0] == CLASS_OUTSIDE;
    assign w_axis_low[l] = r1_w[l][2];
    assign w_axis_high[l] = r1_w[l][3];
    assign qual[l] = r1_w[l][1:0] == CLASS_SLIP && r1_w[l][3:2] != 2'd3 && v_cell[1:0] == CLASS_SLIP
                     && v_cell[4:2] == r1_w[l][4:2] && u_class == CLASS_FLUID;
  end

  // Odd steps write the plain lanes to x + c, which straddles two words when c_x != 0.
  logic [3:0] plain;
  logic [5:0] r1_vec;
  logic [1:0] r1_cx;

  assign r1_vec = dir_vec(r1_dir);
  assign r1_cx = r1_vec[5:4];

  assign plain = r1_fluid & (w_fluid | (w_outside & {4{!parity}}));

  always_ff @(posedge clk_core) begin
    if (parity && r1_cx == 2'b01) begin
      word_mask[0] <= {plain[2:0], 1'b0};
      word_mask[1] <= {3'b000, plain[3]};
    end else if (parity && r1_cx == 2'b11) begin
      word_mask[0] <= {1'b0, plain[3:1]};
      word_mask[1] <= {plain[0], 3'b000};
    end else begin
      word_mask[0] <= plain;
      word_mask[1] <= 4'b0000;
    end
    redirect <= r1_fluid & (w_wall | (w_outside & {4{parity}}));
    zero <= r1_fluid & w_outside & {4{parity}};
    slip_axis_low <= w_axis_low;
    slip_axis_high <= w_axis_high;
    slip_qual <= qual;
    r2_dir <= r1_dir;
  end

  // SINGLE-LANE TARGET
  // Every redirected lane is written back to x + offset in the array of direction d, where a
  // component k of the velocity c is kept (offset c_k, d_k = c_k) or dropped (offset 0,
  // d_k = -c_k). No-slip keeps all components in the even step and none in the odd step.
  // Free-slip reflection keeps only the normal component (even) or only the tangential ones
  // (odd); this revision treats free-slip walls as no-slip.
  logic [2:0] keep;
  logic [5:0] target_vec;
  logic [5:0] lane_vec;

  assign keep = {3{~parity}};
  assign lane_vec = dir_vec(r2_dir);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      target_offset[2 * k +: 2] = keep[k] ? lane_vec[2 * k +: 2] : 2'b00;
      target_vec[2 * k +: 2] = keep[k] ? lane_vec[2 * k +: 2] : negate(lane_vec[2 * k +: 2]);
    end
    target_array = dir_index(target_vec);
  end

  // FREE-SLIP CANDIDATE COUNT
  // Redirected lanes that a free-slip wall would reflect are counted, with the normal axis of
  // the last one, for the debug status word. This keeps the qualification and the selected
  // normal in the netlist, so that free-slip reflection only has to change the keep mask above.
  logic       slip_issue;
  logic [1:0] slip_issue_axis;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slip_issue <= 1'b0;
    end else begin
      slip_issue <= lane_issue && slip_qual[lane];
    end
  end

  always_ff @(posedge clk_core) begin
    slip_issue_axis <= {slip_axis_high[lane], slip_axis_low[lane]};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || debug_clear) begin
      slip_count <= '0;
      slip_axis <= '0;
    end else if (slip_issue) begin
      if (slip_count != 6'h3f)
        slip_count <= slip_count + 6'd1;
      slip_axis <= slip_issue_axis;
    end
  end

endmodule
