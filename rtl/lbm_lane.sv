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
  localparam int BANKS = 3;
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

  // BANK STATE
  logic [BANKS-1:0]        bank_busy;  // from the commit until the drain releases it
  logic [BANKS-1:0]        bank_committed;
  logic [BANKS-1:0][3:0]   bank_fluid;
  logic [1:0]              fill_bank;
  logic [1:0]              start_bank;
  logic [BANKS-1:0]        bank_done;
  logic [BANKS-1:0]        bank_ovf;
  logic [1:0]              drain_bank;
  logic [BANKS-1:0]        drain_pick; // one-hot copy of drain_bank for the read multiplexer

  // OPEN GROUP
  logic               group_open;
  logic [1:0]         group_cell;
  logic [1:0]         group_bank;
  logic [3:0]         group_fluid;

  // CELLS IN FLIGHT
  logic [CELLS-1:0]       tag_valid;
  logic [CELLS-1:0][1:0]  tag_lane;
  logic [CELLS-1:0][1:0]  tag_bank;
  logic [CELLS-1:0]       tag_fluid;
  logic [1:0]             stage_bank;
  logic [1:0]             stage_lane;
  logic [1:0]             stage_bank_next;
  logic [1:0]             stage_lane_next;

  // START DECISION
  logic                   at_boundary;
  logic [CELLS-1:0]       slot_next;
  logic                   others_valid;
  logic                   group_ready;
  logic                   start_next;
  logic                   start_group;
  logic                   start_bubble;
  logic [3:0]             start_fluid;

  // The slot flags are registered, so the run decision only steers a select
  // into the tag and control registers.
  assign phase_next = !rst_n ? '0 : run ? phase_plus : phase;
  assign slot_next = run ? slot_plus : slot_hold;

  assign at_boundary = slot_next != '0;
  assign others_valid = (tag_valid & ~slot_next) != '0;
  assign group_ready = bank_committed[start_bank];
  assign start_next = at_boundary && group_open;
  assign start_group = at_boundary && !group_open && group_ready;
  assign start_bubble = at_boundary && !group_open && !group_ready && others_valid;
  assign start_fluid = bank_fluid[start_bank];

  // The table is read from phase_plus, so run only selects between the next
  // row and the held one.
  localparam control_t CONTROL_FIRST = FMA_UNITS == 1 ? ii80_control('0) : ii60_control('0);

  control_t ctl_plus;
  control_t ctl_first;   // Icarus selects no member of a parameter

  assign ctl_first = CONTROL_FIRST;
  assign ctl_plus = FMA_UNITS == 1 ? ii80_control(phase_plus) : ii60_control(phase_plus);

  always_ff @(posedge clk_core) begin
    ctl <= !rst_n ? CONTROL_FIRST : run ? ctl_plus : ctl;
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
      group_bank <= '0;
      group_fluid <= '0;
      tag_valid <= '0;
      tag_lane <= '0;
      tag_bank <= '0;
      tag_fluid <= '0;
      stage_bank <= '0;
      stage_lane <= '0;
    end else if (at_boundary) begin
      for (int k = 0; k < CELLS; k++) begin
        if (slot_next[k]) begin
          tag_valid[k] <= start_next || start_group;
          tag_lane[k] <= start_group ? 2'd0 : group_cell;
          tag_bank[k] <= start_group ? start_bank : group_bank;
          tag_fluid[k] <= start_group ? start_fluid[0] : group_fluid[group_cell];
        end
      end
      if (start_group) begin
        group_open <= 1'b1;
        group_cell <= 2'd1;
        group_bank <= start_bank;
        group_fluid <= start_fluid;
        stage_bank <= start_bank;
        stage_lane <= 2'd0;
      end else if (start_next) begin
        group_open <= group_cell != 2'd3;
        group_cell <= group_cell + 1'b1;
        stage_lane <= group_cell;
      end
    end
  end

  assign stage_bank_next = start_group ? start_bank : stage_bank;
  assign stage_lane_next = start_group ? 2'd0 : start_next ? group_cell : stage_lane;

  // BANK FILL
  // Results overwrite their own group's populations in place, so a bank stays
  // busy from its commit until the drain has read it out. Three banks rotate
  // through fill, collision and drain. With two, the drain of one group and
  // the fill of the next must share the gap between groups, and the lane
  // stalls on odd steps at II 60.
  logic in_take;
  logic out_take;

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return bank == 2'(BANKS - 1) ? 2'd0 : bank + 2'd1;
  endfunction

  assign in_free = !bank_busy[fill_bank];
  assign in_take = in_commit && in_free;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_busy <= '0;
      bank_committed <= '0;
      fill_bank <= '0;
      start_bank <= '0;
      bank_fluid <= '0;
    end else begin
      if (in_take) begin
        bank_busy[fill_bank] <= 1'b1;
        bank_committed[fill_bank] <= 1'b1;
        bank_fluid[fill_bank] <= in_fluid;
        fill_bank <= next_bank(fill_bank);
      end
      if (start_group) begin
        bank_committed[start_bank] <= 1'b0;
        start_bank <= next_bank(start_bank);
      end
      if (out_take) begin
        bank_busy[drain_bank] <= 1'b0;
      end
    end
  end

  // BANK DRAIN
  logic       out_write;
  logic [1:0] out_write_bank;
  logic [1:0] out_write_lane;
  logic       out_write_ovf;
  logic       out_finish;
  logic [15:0] f2h_q;
  logic        f2h_ovf_q;

  assign out_ready = bank_done[drain_bank];
  assign out_fluid = bank_fluid[drain_bank];
  assign out_take = out_release && out_ready;
  assign out_write = run && ctl.out_write && tag_valid[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_bank = tag_bank[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_lane = tag_lane[ctl.out_cell[INDEX_W-1:0]];
  assign out_write_ovf = out_write && f2h_ovf_q && tag_fluid[ctl.out_cell[INDEX_W-1:0]];
  assign out_finish = out_write && ctl.out_last && out_write_lane == 2'd3;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_done <= '0;
      drain_bank <= '0;
      drain_pick <= BANKS'(1);
      bank_ovf <= '0;
      ovf <= 1'b0;
    end else begin
      ovf <= out_finish && (bank_ovf[out_write_bank] || out_write_ovf);
      if (start_group) begin
        bank_ovf[start_bank] <= 1'b0;
      end
      if (out_write_ovf) begin
        bank_ovf[out_write_bank] <= 1'b1;
      end
      if (out_finish) begin
        bank_done[out_write_bank] <= 1'b1;
      end
      if (out_take) begin
        bank_done[drain_bank] <= 1'b0;
        drain_bank <= next_bank(drain_bank);
        drain_pick <= {drain_pick[BANKS-2:0], drain_pick[BANKS-1]};
      end
    end
  end

  // ==========================================================================
  // STAGING BANKS
  // ==========================================================================

  // A bank takes fill words while it is free and results while it is busy.
  logic [15:0] bank_word [BANKS][DIRECTIONS][4];
  logic [BANKS-1:0][3:0][15:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = bank_busy[b] ? {4{f2h_q}} : in_data;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar d = 0; d < DIRECTIONS; d++) begin : g_dir
      for (genvar l = 0; l < 4; l++) begin : g_lane
        logic        word_clk;
        logic        fill_write;
        logic        result_write;
        logic [15:0] word_q;

        assign fill_write = in_wr && in_free && fill_bank == b && in_dir == d && in_mask[l];
        assign result_write = out_write && out_write_bank == b && ctl.out_dir == d && out_write_lane == l;

        lbm_clock_gate u_gate (
          .clk(clk_core),
          .enable(fill_write || result_write),
          .test_enable(test_mode),
          .gclk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= bank_data[b][l];
        end

        assign bank_word[b][d][l] = word_q;
      end
    end
  end

  // DRAIN READ
  // The bank is selected first, from a register that changes once per group,
  // so out_dir passes only its decode and a 19-way select on its way to
  // out_data.
  logic [DIRECTIONS-1:0]            drain_dir;
  logic [DIRECTIONS-1:0][3:0][15:0] drain_view;
  logic [3:0][15:0]                 drain_word;

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      drain_dir[d] = out_dir == 5'(d);
      drain_view[d] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic [3:0][15:0] bank_view;
        bank_view = {bank_word[b][d][3], bank_word[b][d][2], bank_word[b][d][1], bank_word[b][d][0]};
        drain_view[d] = drain_view[d] | ({64{drain_pick[b]}} & bank_view);
      end
    end
    drain_word = '0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      drain_word = drain_word | ({64{drain_dir[d]}} & drain_view[d]);
    end
    for (int l = 0; l < 4; l++) begin
      out_data[16*l +: 16] = {16{out_fluid[l]}} & drain_word[l];
    end
  end

  // ==========================================================================
  // OPERAND PIPELINE
  // ==========================================================================

  // The operand registers, the converters' registers and the FP units share
  // one clock gate on run. The units' own enables are tied high, which keeps
  // run off the hold select of every flop inside them.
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
  // The table carries the next row's pair, which keeps the table itself out
  // of the select decode.
  localparam int PAIRS = 10;

  logic [BANKS-1:0][PAIRS-1:0][3:0] stage_pick;
  logic [3:0]  stage_pair_next;
  logic [15:0] raw_odd;
  logic [15:0] raw_even;
  logic [15:0] pick_odd;
  logic [15:0] pick_even;

  assign stage_pair_next = !rst_n ? ctl_first.stage_pair : run ? ctl.stage_pair_ahead : ctl.stage_pair;

  // Icarus takes a variable index only in the last dimension of a packed
  // array, so the selects are written from generate loops and read one
  // dimension at a time.
  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      for (genvar l = 0; l < 4; l++) begin : g_lane
        always_ff @(posedge clk_core) begin
          stage_pick[b][p][l] <= stage_pair_next == 4'(p) && stage_bank_next == 2'(b) && stage_lane_next == 2'(l);
        end
      end
    end
  end

  always_comb begin
    pick_odd = '0;
    pick_even = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [PAIRS-1:0][3:0] bank_pick;
      bank_pick = stage_pick[b];
      for (int p = 0; p < PAIRS; p++) begin
        logic [3:0] pair_pick;
        pair_pick = bank_pick[p];
        for (int l = 0; l < 4; l++) begin
          pick_odd = pick_odd | ({16{pair_pick[l]}} & bank_word[b][p == 9 ? 0 : 2 * p + 1][l]);
          if (p < 9) begin
            pick_even = pick_even | ({16{pair_pick[l]}} & bank_word[b][2 * p + 2][l]);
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
  // The FMAs read populations from this copy, one set per cell in flight,
  // rather than from the banks, which would need a read multiplexer over every
  // bank and lane. The staging pair passes through one more register pair on
  // its way to the copy, so the bank read multiplexer and the converters'
  // inputs each drive a single load.
  logic [15:0]                 copy_odd;
  logic [15:0]                 copy_even;
  logic [CELLS-1:0][PAIRS-1:0] copy_pick_ahead;
  logic [CELLS-1:0][PAIRS-1:0] copy_pick;
  logic [15:0]                 copy_word [CELLS][DIRECTIONS];

  always_ff @(posedge pipe_clk) begin
    copy_odd <= raw_odd;
    copy_even <= raw_even;
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_copy_pick
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          copy_pick_ahead[c][p] <= 1'b0;
        end else if (run) begin
          copy_pick_ahead[c][p] <= ctl.stage_read && ctl.stage_cell == CELL_W'(c) && ctl.stage_pair == 4'(p);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      copy_pick <= '0;
    end else if (run) begin
      copy_pick <= copy_pick_ahead;
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_copy
    for (genvar d = 0; d < DIRECTIONS; d++) begin : g_dir
      localparam int PAIR = d == 0 ? 9 : (d - 1) / 2;
      logic        copy_clk;
      logic [15:0] copy_q;

      lbm_clock_gate u_gate (
        .clk(clk_core),
        .enable(run && copy_pick[c][PAIR]),
        .test_enable(test_mode),
        .gclk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_q <= d != 0 && d % 2 == 0 ? copy_even : copy_odd;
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
    .clk_core(pipe_clk),
    .en(1'b1),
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
      logic [31:0] pop_value_q;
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

      // The converted population is registered like the adder's, the copy
      // read comes three cycles before the issue.
      always_ff @(posedge pipe_clk) begin
        pop_value_q <= pop_value;
      end

      always_ff @(posedge pipe_clk) begin
        fma_a <= a_mode[u] == 4'd0 ? x_value : multiplicand(a_mode[u], omega);
        fma_b <= x_value;
        case (c_mode[u])
          2'd0: fma_c <= 32'd0;
          2'd1: fma_c <= y_value;
          2'd2: fma_c <= pop_value_q;
          default: fma_c <= {!pop_value_q[31], pop_value_q[30:0]};
        endcase
      end

      lbm_fma u_fma (
        .clk_core(pipe_clk),
        .en(1'b1),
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
