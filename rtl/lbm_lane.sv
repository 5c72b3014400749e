// Collision lane, a modulo-scheduled BGK update of one four-cell group at a time.
module lbm_lane #(parameter int FMA_UNITS = 1) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] omega,
  input  logic        in_wr,
  input  logic [4:0]  in_dir,
  input  logic [3:0]  in_mask,
  input  logic [63:0] in_data,
  input  logic        in_commit,
  input  logic [3:0]  in_fluid,
  output logic        in_free,
  output logic        out_ready,
  output logic [3:0]  out_fluid,
  input  logic [4:0]  out_dir,
  output logic [63:0] out_data,
  input  logic        out_release,
  output logic        stalled,
  output logic        ovf
);

  import lbm_lane_sched::*;

  localparam int DIRECTIONS = 19;
  localparam int FMA_MAX_UNITS = 2;
  localparam int II = FMA_UNITS == 1 ? 80 : 60;
  localparam int CELLS = FMA_UNITS == 1 ? II80_CELLS : II60_CELLS;
  localparam int PERIOD = CELLS * II;
  localparam int INDEX_W = CELLS > 2 ? 2 : 1;
  localparam logic [REGISTERS-1:0] ADD_REGISTERS = FMA_UNITS == 1 ? II80_ADD_REGISTERS : II60_ADD_REGISTERS;
  localparam logic [REGISTERS-1:0] FMA0_REGISTERS = FMA_UNITS == 1 ? II80_FMA0_REGISTERS : II60_FMA0_REGISTERS;
  localparam logic [REGISTERS-1:0] FMA1_REGISTERS = FMA_UNITS == 1 ? II80_FMA1_REGISTERS : II60_FMA1_REGISTERS;

  // The control table must match the FP unit latencies. A stale table stops
  // elaboration on this missing module.
  if (SCHED_FMA_LAT != lbm_pkg::FMA_LAT || SCHED_FADD_LAT != lbm_pkg::FADD_LAT) begin : g_stale
    lbm_lane_sched_is_stale u_stale ();
  end

  // ==========================================================================
  // CELL SEQUENCING
  // ==========================================================================

  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_plus; // phase + 1, wrapped at PERIOD
  logic [PHASE_W-1:0] phase_next;
  logic [CELLS-1:0]   slot_hold;  // phase is the first cycle of slot k
  logic [CELLS-1:0]   slot_plus;  // phase_plus is the first cycle of slot k
  logic               run;        // one enable for the schedule, the FP units and the pipeline
  control_t           ctl;        // control word of the current phase

  // INPUT AND OUTPUT BANK STATE
  logic [1:0]         in_busy;    // committed or in use
  logic [1:0]         in_committed;
  logic [1:0][3:0]    in_fluid_q;
  logic               in_fill;
  logic               in_use;
  logic [1:0]         out_busy;   // allocated to a group, until released
  logic [1:0]         out_done;
  logic [1:0][3:0]    out_fluid_q;
  logic [1:0]         out_ovf_q;
  logic               out_alloc;
  logic               out_drain;

  // OPEN GROUP
  logic               group_open;
  logic [1:0]         group_cell;
  logic               group_in_bank;
  logic               group_out_bank;
  logic [3:0]         group_fluid;

  // CELLS IN FLIGHT
  logic [CELLS-1:0]       tag_valid;
  logic [CELLS-1:0][1:0]  tag_lane;
  logic [CELLS-1:0]       tag_in_bank;
  logic [CELLS-1:0]       tag_out_bank;
  logic [CELLS-1:0]       tag_fluid;
  logic                   stage_bank;
  logic [1:0]             stage_lane;
  logic                   stage_bank_next;
  logic [1:0]             stage_lane_next;

  // START DECISION
  logic                   at_boundary;
  logic [CELLS-1:0]       slot_next;
  logic                   others_valid;
  logic                   group_ready;
  logic                   start_next;
  logic                   start_group;
  logic                   start_bubble;

  // The slot flags are registered, so the run decision only steers a select
  // into the tag and control registers.
  assign phase_next = !rst_n ? '0 : run ? phase_plus : phase;
  assign slot_next = run ? slot_plus : slot_hold;

  assign at_boundary = slot_next != '0;
  assign others_valid = (tag_valid & ~slot_next) != '0;
  assign group_ready = in_committed[in_use] && !out_busy[out_alloc];
  assign start_next = at_boundary && group_open;
  assign start_group = at_boundary && !group_open && group_ready;
  assign start_bubble = at_boundary && !group_open && !group_ready && others_valid;

  control_t ctl_next;

  assign ctl_next = FMA_UNITS == 1 ? ii80_control(phase_next) : ii60_control(phase_next);

  always_ff @(posedge clk_core) begin
    ctl <= ctl_next;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= '0;
      phase_plus <= PHASE_W'(1);
      slot_hold <= CELLS'(1);
      slot_plus <= '0;
      run <= 1'b0;
      stalled <= 1'b0;
    end else begin
      phase <= phase_next;
      phase_plus <= phase_next == PHASE_W'(PERIOD - 1) ? '0 : phase_next + 1'b1;
      for (int k = 0; k < CELLS; k++) begin
        slot_hold[k] <= phase_next == PHASE_W'(k * II);
        slot_plus[k] <= phase_next == PHASE_W'(k == 0 ? PERIOD - 1 : k * II - 1);
      end
      if (at_boundary) begin
        run <= start_next || start_group || start_bubble;
        stalled <= !start_next && !start_group;
      end
    end
  end

  // GROUP AND TAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_cell <= '0;
      group_in_bank <= 1'b0;
      group_out_bank <= 1'b0;
      group_fluid <= '0;
      tag_valid <= '0;
      tag_lane <= '0;
      tag_in_bank <= '0;
      tag_out_bank <= '0;
      tag_fluid <= '0;
      stage_bank <= 1'b0;
      stage_lane <= '0;
    end else if (at_boundary) begin
      for (int k = 0; k < CELLS; k++) begin
        if (slot_next[k]) begin
          tag_valid[k] <= start_next || start_group;
          tag_lane[k] <= start_group ? 2'd0 : group_cell;
          tag_in_bank[k] <= start_group ? in_use : group_in_bank;
          tag_out_bank[k] <= start_group ? out_alloc : group_out_bank;
          tag_fluid[k] <= start_group ? in_fluid_q[in_use][0] : group_fluid[group_cell];
        end
      end
      if (start_group) begin
        group_open <= 1'b1;
        group_cell <= 2'd1;
        group_in_bank <= in_use;
        group_out_bank <= out_alloc;
        group_fluid <= in_fluid_q[in_use];
        stage_bank <= in_use;
        stage_lane <= 2'd0;
      end else if (start_next) begin
        group_open <= group_cell != 2'd3;
        group_cell <= group_cell + 1'b1;
        stage_lane <= group_cell;
      end
    end
  end

  assign stage_bank_next = start_group ? in_use : stage_bank;
  assign stage_lane_next = start_group ? 2'd0 : start_next ? group_cell : stage_lane;

  // INPUT BANKS
  logic in_take;
  logic in_done;
  logic in_done_bank;

  assign in_free = !in_busy[in_fill];
  assign in_take = in_commit && in_free;
  assign in_done = run && ctl.in_last && tag_valid[ctl.in_cell[INDEX_W-1:0]] && tag_lane[ctl.in_cell[INDEX_W-1:0]] == 2'd3;
  assign in_done_bank = tag_in_bank[ctl.in_cell[INDEX_W-1:0]];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_busy <= '0;
      in_committed <= '0;
      in_fill <= 1'b0;
      in_use <= 1'b0;
      in_fluid_q <= '0;
    end else begin
      if (in_take) begin
        in_busy[in_fill] <= 1'b1;
        in_committed[in_fill] <= 1'b1;
        in_fluid_q[in_fill] <= in_fluid;
        in_fill <= !in_fill;
      end
      if (start_group) begin
        in_committed[in_use] <= 1'b0;
        in_use <= !in_use;
      end
      if (in_done) begin
        in_busy[in_done_bank] <= 1'b0;
      end
    end
  end

  // OUTPUT BANKS
  logic       out_take;
  logic       out_write;
  logic       out_write_bank;
  logic [1:0] out_write_lane;
  logic       out_write_ovf;
  logic       out_finish;
  logic [15:0] f2h_q;
  logic        f2h_ovf_q;

  assign out_ready = out_done[out_drain];
  assign out_fluid = out_fluid_q[out_drain];
  assign out_take = out_release && out_ready;
  assign out_write = run && ctl.out_write && tag_valid[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_bank = tag_out_bank[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_lane = tag_lane[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_ovf = out_write && f2h_ovf_q && tag_fluid[ctl.out_cell[INDEX_W-1:0]];
  assign out_finish = out_write && ctl.out_last && out_write_lane == 2'd3;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_busy <= '0;
      out_done <= '0;
      out_alloc <= 1'b0;
      out_drain <= 1'b0;
      out_fluid_q <= '0;
      out_ovf_q <= '0;
      ovf <= 1'b0;
    end else begin
      ovf <= out_finish && (out_ovf_q[out_write_bank] || out_write_ovf);
      if (start_group) begin
        out_busy[out_alloc] <= 1'b1;
        out_fluid_q[out_alloc] <= in_fluid_q[in_use];
        out_ovf_q[out_alloc] <= 1'b0;
        out_alloc <= !out_alloc;
      end
      if (out_write_ovf) begin
        out_ovf_q[out_write_bank] <= 1'b1;
      end
      if (out_finish) begin
        out_done[out_write_bank] <= 1'b1;
      end
      if (out_take) begin
        out_busy[out_drain] <= 1'b0;
        out_done[out_drain] <= 1'b0;
        out_drain <= !out_drain;
      end
    end
  end

  // ==========================================================================
  // STAGING BANKS
  // ==========================================================================

  logic [15:0] in_word [2][DIRECTIONS][4];
  logic [15:0] out_word [2][DIRECTIONS][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar d = 0; d < DIRECTIONS; d++) begin : g_dir
      for (genvar l = 0; l < 4; l++) begin : g_lane
        logic        in_clk;
        logic        out_clk;
        logic [15:0] in_q;
        logic [15:0] out_q;

        lbm_clock_gate u_in_gate (
          .clk(clk_core),
          .enable(in_wr && in_free && in_fill == b && in_dir == d && in_mask[l]),
          .test_enable(test_mode),
          .gclk(in_clk)
        );

        always_ff @(posedge in_clk) begin
          in_q <= in_data[16*l +: 16];
        end

        lbm_clock_gate u_out_gate (
          .clk(clk_core),
          .enable(out_write && out_write_bank == b && ctl.out_dir == d && out_write_lane == l),
          .test_enable(test_mode),
          .gclk(out_clk)
        );

        always_ff @(posedge out_clk) begin
          out_q <= f2h_q;
        end

        assign in_word[b][d][l] = in_q;
        assign out_word[b][d][l] = out_q;
      end
    end
  end

  // DRAIN READ
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      out_data[16*l +: 16] = out_fluid_q[out_drain][l] ? out_word[out_drain][out_dir][l] : 16'd0;
    end
  end

  // ==========================================================================
  // OPERAND PIPELINE
  // ==========================================================================

  // Raw staging and copy reads, operand registers and the converter output
  // share one clock gate on run, so a hold freezes them with the FP units.
  logic pipe_clk;

  lbm_clock_gate u_pipe_gate (
    .clk(clk_core),
    .enable(run),
    .test_enable(test_mode),
    .gclk(pipe_clk)
  );

  // STAGING PAIR READ
  // One select flop per bank, pair and lane, decoded a cycle ahead, so every
  // select drives only the 32 bits of its pair and the read is a flat AND-OR.
  localparam int PAIRS = 10;

  logic [1:0][PAIRS-1:0][3:0] stage_pick;
  logic [15:0] raw_odd;
  logic [15:0] raw_even;
  logic [15:0] pick_odd;
  logic [15:0] pick_even;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PAIRS; p++) begin
        for (int l = 0; l < 4; l++) begin
          stage_pick[b][p][l] <= ctl_next.stage_pair == 4'(p) && stage_bank_next == 1'(b)
                                 && stage_lane_next == 2'(l);
        end
      end
    end
  end

  always_comb begin
    pick_odd = '0;
    pick_even = '0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PAIRS; p++) begin
        for (int l = 0; l < 4; l++) begin
          pick_odd = pick_odd | ({16{stage_pick[b][p][l]}} & in_word[b][p == 9 ? 0 : 2 * p + 1][l]);
          if (p < 9) begin
            pick_even = pick_even | ({16{stage_pick[b][p][l]}} & in_word[b][2 * p + 2][l]);
          end
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    raw_odd <= pick_odd;
    raw_even <= pick_even;
  end

  // POPULATION COPY
  // The staging bank is released right after the cell's adder reads, so the
  // FMA reads its populations from this copy, one set per cell in flight.
  logic [15:0] copy_word [CELLS][DIRECTIONS];

  for (genvar c = 0; c < CELLS; c++) begin : g_copy
    for (genvar d = 0; d < DIRECTIONS; d++) begin : g_dir
      localparam logic [3:0] PAIR = d == 0 ? 4'd9 : 4'((d - 1) / 2);
      logic        copy_clk;
      logic [15:0] copy_q;

      lbm_clock_gate u_gate (
        .clk(clk_core),
        .enable(run && ctl.copy_write && ctl.copy_cell == c && ctl.copy_pair == PAIR),
        .test_enable(test_mode),
        .gclk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_q <= d != 0 && d % 2 == 0 ? raw_even : raw_odd;
      end

      assign copy_word[c][d] = copy_q;
    end
  end

  // SOURCES
  logic [31:0]                add_y;
  logic [FMA_MAX_UNITS-1:0][31:0] fma_y;
  logic [SOURCES-1:0][31:0]   source;
  logic [REGISTERS-1:0][31:0] register_q;

  always_comb begin
    source[0] = add_y;
    source[1] = fma_y[0];
    source[2] = fma_y[1];
    for (int r = 0; r < REGISTERS; r++) begin
      source[RESULTS + r] = register_q[r];
    end
  end

  // ADDER OPERANDS
  logic [31:0] odd_value;
  logic [31:0] even_value;
  logic [31:0] add_a_reg;
  logic [31:0] add_b_reg;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_sub;

  logic [31:0] odd_value_q;
  logic [31:0] even_value_q;

  lbm_h2f u_h2f_odd (
    .h(raw_odd),
    .f(odd_value)
  );

  lbm_h2f u_h2f_even (
    .h(raw_even),
    .f(even_value)
  );

  // Converted populations get their own register stage, the schedule reads
  // the staging banks three cycles before the adder issue.
  always_ff @(posedge pipe_clk) begin
    odd_value_q <= odd_value;
    even_value_q <= even_value;
  end

  assign add_a_reg = FMA_UNITS == 1 ? ii80_add_a(ctl.add_a_pick, source) : ii60_add_a(ctl.add_a_pick, source);
  assign add_b_reg = FMA_UNITS == 1 ? ii80_add_b(ctl.add_b_pick, source) : ii60_add_b(ctl.add_b_pick, source);

  always_ff @(posedge pipe_clk) begin
    case (ctl.add_a_mode)
      2'd1: add_a <= odd_value_q;
      2'd2: add_a <= even_value_q;
      default: add_a <= add_a_reg;
    endcase
    case (ctl.add_b_mode)
      2'd1: add_b <= odd_value_q;
      2'd2: add_b <= even_value_q;
      default: add_b <= add_b_reg;
    endcase
    add_sub <= ctl.add_sub;
  end

  lbm_fadd u_fadd (
    .clk_core(clk_core),
    .en(run),
    .a(add_a),
    .b(add_b),
    .sub(add_sub),
    .y(add_y)
  );

  // FMA OPERANDS
  logic [FMA_MAX_UNITS-1:0][3:0]        a_mode;
  logic [FMA_MAX_UNITS-1:0][1:0]        c_mode;
  logic [FMA_MAX_UNITS-1:0][4:0]        pop_dir;
  logic [FMA_MAX_UNITS-1:0][CELL_W-1:0] pop_cell;

  assign a_mode = {ctl.fma1_a_mode, ctl.fma0_a_mode};
  assign c_mode = {ctl.fma1_c_mode, ctl.fma0_c_mode};
  assign pop_dir = {ctl.fma1_pop_dir, ctl.fma0_pop_dir};
  assign pop_cell = {ctl.fma1_pop_cell, ctl.fma0_pop_cell};

  for (genvar u = 0; u < FMA_MAX_UNITS; u++) begin : g_fma
    if (u < FMA_UNITS) begin : g_unit
      logic [31:0] x_value;
      logic [31:0] y_value;
      logic [15:0] pop_raw;
      logic [31:0] pop_value;
      logic [31:0] fma_a;
      logic [31:0] fma_b;
      logic [31:0] fma_c;

      if (u == 0) begin : g_first
        assign x_value = FMA_UNITS == 1 ? ii80_fma0_x(ctl.fma0_x_pick, source) : ii60_fma0_x(ctl.fma0_x_pick, source);
        assign y_value = FMA_UNITS == 1 ? ii80_fma0_y(ctl.fma0_y_pick, source) : ii60_fma0_y(ctl.fma0_y_pick, source);
      end else begin : g_second
        assign x_value = FMA_UNITS == 1 ? ii80_fma1_x(ctl.fma1_x_pick, source) : ii60_fma1_x(ctl.fma1_x_pick, source);
        assign y_value = FMA_UNITS == 1 ? ii80_fma1_y(ctl.fma1_y_pick, source) : ii60_fma1_y(ctl.fma1_y_pick, source);
      end

      always_ff @(posedge pipe_clk) begin
        pop_raw <= copy_word[pop_cell[u][INDEX_W-1:0]][pop_dir[u]];
      end

      lbm_h2f u_h2f (
        .h(pop_raw),
        .f(pop_value)
      );

      always_ff @(posedge pipe_clk) begin
        fma_a <= a_mode[u] == 4'd0 ? x_value : multiplicand(a_mode[u], omega);
        fma_b <= x_value;
        case (c_mode[u])
          2'd0: fma_c <= 32'd0;
          2'd1: fma_c <= y_value;
          2'd2: fma_c <= pop_value;
          default: fma_c <= {!pop_value[31], pop_value[30:0]};
        endcase
      end

      lbm_fma u_fma (
        .clk_core(clk_core),
        .en(run),
        .a(fma_a),
        .b(fma_b),
        .c(fma_c),
        .y(fma_y[u])
      );
    end else begin : g_absent
      assign fma_y[u] = 32'd0;
    end
  end

  // ==========================================================================
  // REGISTER FILE
  // ==========================================================================

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    if (ADD_REGISTERS[r] || FMA0_REGISTERS[r] || FMA1_REGISTERS[r]) begin : g_used
      logic register_clk;
      logic write;

      assign write = ADD_REGISTERS[r] ? ctl.add_write && ctl.add_write_reg == r
                   : FMA0_REGISTERS[r] ? ctl.fma0_write && ctl.fma0_write_reg == r
                   : ctl.fma1_write && ctl.fma1_write_reg == r;

      lbm_clock_gate u_gate (
        .clk(clk_core),
        .enable(run && write),
        .test_enable(test_mode),
        .gclk(register_clk)
      );

      logic [31:0] value_q;

      always_ff @(posedge register_clk) begin
        value_q <= ADD_REGISTERS[r] ? add_y : FMA0_REGISTERS[r] ? fma_y[0] : fma_y[1];
      end

      assign register_q[r] = value_q;
    end else begin : g_unused
      assign register_q[r] = 32'd0;
    end
  end

  // ==========================================================================
  // RESULT CONVERSION
  // ==========================================================================

  // The selected result is registered ahead of the converter, which fills a
  // whole cycle on its own.
  logic [31:0] f2h_in;
  logic [15:0] f2h_value;
  logic        f2h_ovf;

  always_ff @(posedge pipe_clk) begin
    f2h_in <= ctl.f2h_unit ? fma_y[1] : fma_y[0];
  end

  lbm_f2h u_f2h (
    .f(f2h_in),
    .h(f2h_value),
    .ovf(f2h_ovf)
  );

  always_ff @(posedge pipe_clk) begin
    f2h_q <= f2h_value;
    f2h_ovf_q <= f2h_ovf;
  end

endmodule
