// Top of the lattice-Boltzmann tile: eight partitions, the exchange switch, face links, NoC bridge and sequencer.
module lbm_tile
  import lbm_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_noc,
  input  logic        rst_core_n,
  input  logic        rst_noc_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  output logic        link_n_tx_valid,
  output logic        link_n_tx_vc,
  output logic [63:0] link_n_tx_flit,
  output logic        link_n_tx_up,
  input  logic [1:0]  link_n_tx_credit,
  input  logic        link_n_rx_valid,
  input  logic        link_n_rx_vc,
  input  logic [63:0] link_n_rx_flit,
  input  logic        link_n_rx_up,
  output logic [1:0]  link_n_rx_credit,

  output logic        link_s_tx_valid,
  output logic        link_s_tx_vc,
  output logic [63:0] link_s_tx_flit,
  output logic        link_s_tx_up,
  input  logic [1:0]  link_s_tx_credit,
  input  logic        link_s_rx_valid,
  input  logic        link_s_rx_vc,
  input  logic [63:0] link_s_rx_flit,
  input  logic        link_s_rx_up,
  output logic [1:0]  link_s_rx_credit,

  output logic        link_e_tx_valid,
  output logic        link_e_tx_vc,
  output logic [63:0] link_e_tx_flit,
  output logic        link_e_tx_up,
  input  logic [1:0]  link_e_tx_credit,
  input  logic        link_e_rx_valid,
  input  logic        link_e_rx_vc,
  input  logic [63:0] link_e_rx_flit,
  input  logic        link_e_rx_up,
  output logic [1:0]  link_e_rx_credit,

  output logic        link_w_tx_valid,
  output logic        link_w_tx_vc,
  output logic [63:0] link_w_tx_flit,
  output logic        link_w_tx_up,
  input  logic [1:0]  link_w_tx_credit,
  input  logic        link_w_rx_valid,
  input  logic        link_w_rx_vc,
  input  logic [63:0] link_w_rx_flit,
  input  logic        link_w_rx_up,
  output logic [1:0]  link_w_rx_credit,

  input  logic        noc_in_valid,
  input  logic [63:0] noc_in_data,
  output logic        noc_in_ready,
  output logic        noc_out_valid,
  output logic [63:0] noc_out_data,
  input  logic        noc_out_ready
);

  // RESETS
  // Every partition and every top unit gets its own copy of the reset, two registers after the
  // synchronizer. Each partition registers its copy once more on entry, so the top units' copies are
  // taken from a second shared stage, and both ends of every switch port leave reset in the same cycle.
  // The copies are kept apart in synthesis, which would otherwise merge them into one flop that drives
  // all of them. The shared stage is kept as well. It has the same input as the partitions' copies, and
  // folded into one of them it leaves the RTL check no register of its name to pair the top copies with.
  logic       core_reset_sync_n;
  logic       noc_reset_n;
  logic       core_reset_stage_n;
  logic       top_reset_stage_n;
  logic [7:0] part_reset_n;
  logic [3:0] link_reset_n;   // N, S, E, W
  logic       switch_reset_n;
  logic       bridge_reset_n;
  logic       seq_reset_n;

  lbm_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_sync_n)
  );

  lbm_reset_sync u_noc_reset_sync (
    .clk(clk_noc),
    .rst_in_n(rst_noc_n),
    .test_mode(test_mode),
    .rst_out_n(noc_reset_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_stage_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    top_reset_stage_n <= core_reset_stage_n;
  end

  for (genvar p = 0; p < 8; p++) begin : g_part_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      part_reset_n[p] <= core_reset_stage_n;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_link_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      link_reset_n[f] <= top_reset_stage_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    switch_reset_n <= top_reset_stage_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    bridge_reset_n <= top_reset_stage_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    seq_reset_n <= top_reset_stage_n;
  end

  // SWITCH
  logic [NUM_PORTS-1:0]       switch_in_valid;
  logic [NUM_PORTS-1:0][31:0] switch_in_head;
  logic [NUM_PORTS-1:0][63:0] switch_in_data;
  logic [PORT_NOC:PORT_LINK_N][1:0] switch_in_pending;
  logic [NUM_PORTS-1:0][1:0]  switch_in_credit;
  logic [NUM_PORTS-1:0]       switch_out_valid;
  logic [NUM_PORTS-1:0][31:0] switch_out_head;
  logic [NUM_PORTS-1:0][63:0] switch_out_data;
  logic [NUM_PORTS-1:0][1:0]  switch_out_credit;

  lbm_switch u_switch (
    .clk_core(clk_core),
    .rst_n(switch_reset_n),
    .test_mode(test_mode),
    .in_valid(switch_in_valid),
    .in_head(switch_in_head),
    .in_data(switch_in_data),
    .in_pending(switch_in_pending),
    .in_credit(switch_in_credit),
    .out_valid(switch_out_valid),
    .out_head(switch_out_head),
    .out_data(switch_out_data),
    .out_credit(switch_out_credit)
  );

  // PARTITIONS
  logic                 seq_start;
  logic                 seq_parity;
  logic [31:0]          seq_omega;
  logic [3:0]           seq_face;
  logic [7:0]           seq_done;
  logic [7:0][15:0]     seq_status;
  logic [7:0]           seq_status_rd;
  logic [8:0][3:0]      scan_chain;

  assign scan_chain[0] = scan_in[3:0];

  // PARTITIONS
  lbm_part u_part0 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .sw_out_valid(switch_in_valid[0]),
    .sw_out_head(switch_in_head[0]),
    .sw_out_data(switch_in_data[0]),
    .sw_out_credit(switch_in_credit[0]),
    .sw_in_valid(switch_out_valid[0]),
    .sw_in_head(switch_out_head[0]),
    .sw_in_data(switch_out_data[0]),
    .sw_in_credit(switch_out_credit[0]),
    .seq_part_id(3'd0),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[0]),
    .seq_status(seq_status[0]),
    .seq_status_rd(seq_status_rd[0])
  );

  lbm_part u_part1 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .sw_out_valid(switch_in_valid[1]),
    .sw_out_head(switch_in_head[1]),
    .sw_out_data(switch_in_data[1]),
    .sw_out_credit(switch_in_credit[1]),
    .sw_in_valid(switch_out_valid[1]),
    .sw_in_head(switch_out_head[1]),
    .sw_in_data(switch_out_data[1]),
    .sw_in_credit(switch_out_credit[1]),
    .seq_part_id(3'd1),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[1]),
    .seq_status(seq_status[1]),
    .seq_status_rd(seq_status_rd[1])
  );

  lbm_part u_part2 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .sw_out_valid(switch_in_valid[2]),
    .sw_out_head(switch_in_head[2]),
    .sw_out_data(switch_in_data[2]),
    .sw_out_credit(switch_in_credit[2]),
    .sw_in_valid(switch_out_valid[2]),
    .sw_in_head(switch_out_head[2]),
    .sw_in_data(switch_out_data[2]),
    .sw_in_credit(switch_out_credit[2]),
    .seq_part_id(3'd2),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[2]),
    .seq_status(seq_status[2]),
    .seq_status_rd(seq_status_rd[2])
  );

  lbm_part u_part3 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .sw_out_valid(switch_in_valid[3]),
    .sw_out_head(switch_in_head[3]),
    .sw_out_data(switch_in_data[3]),
    .sw_out_credit(switch_in_credit[3]),
    .sw_in_valid(switch_out_valid[3]),
    .sw_in_head(switch_out_head[3]),
    .sw_in_data(switch_out_data[3]),
    .sw_in_credit(switch_out_credit[3]),
    .seq_part_id(3'd3),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[3]),
    .seq_status(seq_status[3]),
    .seq_status_rd(seq_status_rd[3])
  );

  lbm_part u_part4 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .sw_out_valid(switch_in_valid[4]),
    .sw_out_head(switch_in_head[4]),
    .sw_out_data(switch_in_data[4]),
    .sw_out_credit(switch_in_credit[4]),
    .sw_in_valid(switch_out_valid[4]),
    .sw_in_head(switch_out_head[4]),
    .sw_in_data(switch_out_data[4]),
    .sw_in_credit(switch_out_credit[4]),
    .seq_part_id(3'd4),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[4]),
    .seq_status(seq_status[4]),
    .seq_status_rd(seq_status_rd[4])
  );

  lbm_part u_part5 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .sw_out_valid(switch_in_valid[5]),
    .sw_out_head(switch_in_head[5]),
    .sw_out_data(switch_in_data[5]),
    .sw_out_credit(switch_in_credit[5]),
    .sw_in_valid(switch_out_valid[5]),
    .sw_in_head(switch_out_head[5]),
    .sw_in_data(switch_out_data[5]),
    .sw_in_credit(switch_out_credit[5]),
    .seq_part_id(3'd5),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[5]),
    .seq_status(seq_status[5]),
    .seq_status_rd(seq_status_rd[5])
  );

  lbm_part u_part6 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .sw_out_valid(switch_in_valid[6]),
    .sw_out_head(switch_in_head[6]),
    .sw_out_data(switch_in_data[6]),
    .sw_out_credit(switch_in_credit[6]),
    .sw_in_valid(switch_out_valid[6]),
    .sw_in_head(switch_out_head[6]),
    .sw_in_data(switch_out_data[6]),
    .sw_in_credit(switch_out_credit[6]),
    .seq_part_id(3'd6),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[6]),
    .seq_status(seq_status[6]),
    .seq_status_rd(seq_status_rd[6])
  );

  lbm_part u_part7 (
    .clk_core(clk_core),
    .rst_n(part_reset_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .sw_out_valid(switch_in_valid[7]),
    .sw_out_head(switch_in_head[7]),
    .sw_out_data(switch_in_data[7]),
    .sw_out_credit(switch_in_credit[7]),
    .sw_in_valid(switch_out_valid[7]),
    .sw_in_head(switch_out_head[7]),
    .sw_in_data(switch_out_data[7]),
    .sw_in_credit(switch_out_credit[7]),
    .seq_part_id(3'd7),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done[7]),
    .seq_status(seq_status[7]),
    .seq_status_rd(seq_status_rd[7])
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out = {2'b00, scan_chain[8]};

  // FACE LINKS
  logic [3:0] peer_up;
  logic [3:0] link_error;

  lbm_link u_link_n (
    .clk_core(clk_core),
    .rst_n(link_reset_n[0]),
    .test_mode(test_mode),
    .face(2'd0),
    .tx_valid(link_n_tx_valid),
    .tx_vc(link_n_tx_vc),
    .tx_flit(link_n_tx_flit),
    .tx_up(link_n_tx_up),
    .tx_credit(link_n_tx_credit),
    .rx_valid(link_n_rx_valid),
    .rx_vc(link_n_rx_vc),
    .rx_flit(link_n_rx_flit),
    .rx_up(link_n_rx_up),
    .rx_credit(link_n_rx_credit),
    .sw_out_valid(switch_in_valid[PORT_LINK_N + 0]),
    .sw_out_head(switch_in_head[PORT_LINK_N + 0]),
    .sw_out_data(switch_in_data[PORT_LINK_N + 0]),
    .sw_out_pending(switch_in_pending[PORT_LINK_N + 0]),
    .sw_out_credit(switch_in_credit[PORT_LINK_N + 0]),
    .sw_in_valid(switch_out_valid[PORT_LINK_N + 0]),
    .sw_in_head(switch_out_head[PORT_LINK_N + 0]),
    .sw_in_data(switch_out_data[PORT_LINK_N + 0]),
    .sw_in_credit(switch_out_credit[PORT_LINK_N + 0]),
    .peer_up(peer_up[0]),
    .link_error(link_error[0])
  );

  lbm_link u_link_s (
    .clk_core(clk_core),
    .rst_n(link_reset_n[1]),
    .test_mode(test_mode),
    .face(2'd1),
    .tx_valid(link_s_tx_valid),
    .tx_vc(link_s_tx_vc),
    .tx_flit(link_s_tx_flit),
    .tx_up(link_s_tx_up),
    .tx_credit(link_s_tx_credit),
    .rx_valid(link_s_rx_valid),
    .rx_vc(link_s_rx_vc),
    .rx_flit(link_s_rx_flit),
    .rx_up(link_s_rx_up),
    .rx_credit(link_s_rx_credit),
    .sw_out_valid(switch_in_valid[PORT_LINK_N + 1]),
    .sw_out_head(switch_in_head[PORT_LINK_N + 1]),
    .sw_out_data(switch_in_data[PORT_LINK_N + 1]),
    .sw_out_pending(switch_in_pending[PORT_LINK_N + 1]),
    .sw_out_credit(switch_in_credit[PORT_LINK_N + 1]),
    .sw_in_valid(switch_out_valid[PORT_LINK_N + 1]),
    .sw_in_head(switch_out_head[PORT_LINK_N + 1]),
    .sw_in_data(switch_out_data[PORT_LINK_N + 1]),
    .sw_in_credit(switch_out_credit[PORT_LINK_N + 1]),
    .peer_up(peer_up[1]),
    .link_error(link_error[1])
  );

  lbm_link u_link_e (
    .clk_core(clk_core),
    .rst_n(link_reset_n[2]),
    .test_mode(test_mode),
    .face(2'd2),
    .tx_valid(link_e_tx_valid),
    .tx_vc(link_e_tx_vc),
    .tx_flit(link_e_tx_flit),
    .tx_up(link_e_tx_up),
    .tx_credit(link_e_tx_credit),
    .rx_valid(link_e_rx_valid),
    .rx_vc(link_e_rx_vc),
    .rx_flit(link_e_rx_flit),
    .rx_up(link_e_rx_up),
    .rx_credit(link_e_rx_credit),
    .sw_out_valid(switch_in_valid[PORT_LINK_N + 2]),
    .sw_out_head(switch_in_head[PORT_LINK_N + 2]),
    .sw_out_data(switch_in_data[PORT_LINK_N + 2]),
    .sw_out_pending(switch_in_pending[PORT_LINK_N + 2]),
    .sw_out_credit(switch_in_credit[PORT_LINK_N + 2]),
    .sw_in_valid(switch_out_valid[PORT_LINK_N + 2]),
    .sw_in_head(switch_out_head[PORT_LINK_N + 2]),
    .sw_in_data(switch_out_data[PORT_LINK_N + 2]),
    .sw_in_credit(switch_out_credit[PORT_LINK_N + 2]),
    .peer_up(peer_up[2]),
    .link_error(link_error[2])
  );

  lbm_link u_link_w (
    .clk_core(clk_core),
    .rst_n(link_reset_n[3]),
    .test_mode(test_mode),
    .face(2'd3),
    .tx_valid(link_w_tx_valid),
    .tx_vc(link_w_tx_vc),
    .tx_flit(link_w_tx_flit),
    .tx_up(link_w_tx_up),
    .tx_credit(link_w_tx_credit),
    .rx_valid(link_w_rx_valid),
    .rx_vc(link_w_rx_vc),
    .rx_flit(link_w_rx_flit),
    .rx_up(link_w_rx_up),
    .rx_credit(link_w_rx_credit),
    .sw_out_valid(switch_in_valid[PORT_LINK_N + 3]),
    .sw_out_head(switch_in_head[PORT_LINK_N + 3]),
    .sw_out_data(switch_in_data[PORT_LINK_N + 3]),
    .sw_out_pending(switch_in_pending[PORT_LINK_N + 3]),
    .sw_out_credit(switch_in_credit[PORT_LINK_N + 3]),
    .sw_in_valid(switch_out_valid[PORT_LINK_N + 3]),
    .sw_in_head(switch_out_head[PORT_LINK_N + 3]),
    .sw_in_data(switch_out_data[PORT_LINK_N + 3]),
    .sw_in_credit(switch_out_credit[PORT_LINK_N + 3]),
    .peer_up(peer_up[3]),
    .link_error(link_error[3])
  );

  // NOC BRIDGE
  // The bridge sends requests only.
  logic noc_error;

  assign switch_in_pending[PORT_NOC][1] = 1'b0;

  lbm_noc_bridge u_noc_bridge (
    .clk_core(clk_core),
    .rst_core_n(bridge_reset_n),
    .rst_core_port_n(rst_core_n),
    .test_mode(test_mode),
    .clk_noc(clk_noc),
    .rst_noc_n(noc_reset_n),
    .noc_in_valid(noc_in_valid),
    .noc_in_data(noc_in_data),
    .noc_in_ready(noc_in_ready),
    .noc_out_valid(noc_out_valid),
    .noc_out_data(noc_out_data),
    .noc_out_ready(noc_out_ready),
    .sw_out_valid(switch_in_valid[PORT_NOC]),
    .sw_out_head(switch_in_head[PORT_NOC]),
    .sw_out_data(switch_in_data[PORT_NOC]),
    .sw_out_pending(switch_in_pending[PORT_NOC][0]),
    .sw_out_credit(switch_in_credit[PORT_NOC]),
    .sw_in_valid(switch_out_valid[PORT_NOC]),
    .sw_in_head(switch_out_head[PORT_NOC]),
    .sw_in_data(switch_out_data[PORT_NOC]),
    .sw_in_credit(switch_out_credit[PORT_NOC]),
    .noc_error(noc_error)
  );

  // SEQUENCER
  lbm_seq u_seq (
    .clk_core(clk_core),
    .rst_n(seq_reset_n),
    .sw_in_valid(switch_out_valid[PORT_SEQ]),
    .sw_in_head(switch_out_head[PORT_SEQ]),
    .sw_in_data(switch_out_data[PORT_SEQ]),
    .sw_in_credit(switch_out_credit[PORT_SEQ]),
    .sw_out_valid(switch_in_valid[PORT_SEQ]),
    .sw_out_head(switch_in_head[PORT_SEQ]),
    .sw_out_data(switch_in_data[PORT_SEQ]),
    .sw_out_credit(switch_in_credit[PORT_SEQ]),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done),
    .seq_status(seq_status),
    .seq_status_rd(seq_status_rd),
    .peer_up(peer_up),
    .link_error(link_error),
    .noc_error(noc_error)
  );

  // REMOTE READ BUDGET
  // Simulation check only: nothing reads these variables, so synthesis removes them. Each read from a
  // partition p to a partition q is followed at the switch ports: RD on p's sw_out (cycle X), on q's sw_in
  // (A), RESP on q's sw_out (S) and on p's sw_in (R). A switch hop counts as uncontended when, in the
  // cycle the flit sits in the switch, no other flit from its input or to its output is inside the switch
  // and the output holds a credit of the flit's VC. Such a hop must take exactly two cycles. A target
  // that answers later than S = A + 3, or A + 4 with a second SRAM cycle, has waited at its issue, which
  // the ports cannot tell from contention, so the read is not counted. For every other read R - X must
  // be at most 7 (8), which is 10 (11) cycles to the lane's operand register.
  int unsigned cycle_count;
  int unsigned remote_reads_checked;
  int unsigned entered_from [NUM_PORTS];
  int unsigned entered_to [NUM_PORTS];
  int unsigned left_from [NUM_PORTS];
  int unsigned left_to [NUM_PORTS];
  int unsigned delivered [NUM_PORTS][2];
  int unsigned returned [NUM_PORTS][2];
  int unsigned read_sent [8][16];
  int unsigned read_arrived [8][16];
  int unsigned response_sent [8][16];
  logic [3:0]  read_target [8][16];
  logic        read_open [8][16];
  logic        read_seen [8][16];
  logic        response_open [8][16];
  logic        forward_clean [8][16];
  logic        return_clean [8][16];
  logic [2*NUM_PORTS-1:0] credit_returns;

  // The check starts only after its reset has been seen low, because a gate-level run begins from random
  // state. This flag alone starts cleared, since the run fills every other variable.
  logic        reset_seen = 1'b0;

  assign credit_returns = switch_out_credit;

  always @(posedge clk_core) begin
    int unsigned left_now_from [NUM_PORTS];
    int unsigned left_now_to [NUM_PORTS];
    int unsigned delivered_now [NUM_PORTS][2];
    int unsigned turnaround;
    int source;
    int slot;
    int target;

    if (!switch_reset_n) begin
      reset_seen = 1'b1;
      cycle_count = 0;
      remote_reads_checked = 0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        entered_from[i] = 0;
        entered_to[i] = 0;
        left_from[i] = 0;
        left_to[i] = 0;
        delivered[i][0] = 0;
        delivered[i][1] = 0;
        returned[i][0] = 0;
        returned[i][1] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 16; k++) begin
          read_open[p][k] = 1'b0;
          response_open[p][k] = 1'b0;
        end
      end
    end else if (reset_seen) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        left_now_from[i] = 0;
        left_now_to[i] = 0;
        delivered_now[i][0] = 0;
        delivered_now[i][1] = 0;
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (switch_out_valid[o]) begin
          source = int'(head_src(switch_out_head[o]));
          left_now_from[source] = left_now_from[source] + 1;
          left_now_to[o] = 1;
          delivered_now[o][head_vc(switch_out_head[o])] = 1;
        end
      end

      // HOP CONTENTION
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 16; k++) begin
          target = int'(read_target[p][k]);
          if (read_open[p][k] && read_sent[p][k] + 1 == cycle_count) begin
            forward_clean[p][k] = entered_from[p] - left_from[p] - left_now_from[p] == 1 &&
                                  entered_to[target] - left_to[target] - left_now_to[target] == 1 &&
                                  delivered[target][0] + delivered_now[target][0] - returned[target][0] < 2;
          end
          if (response_open[p][k] && response_sent[p][k] + 1 == cycle_count) begin
            return_clean[p][k] = entered_from[target] - left_from[target] - left_now_from[target] == 1 &&
                                 entered_to[p] - left_to[p] - left_now_to[p] == 1 &&
                                 delivered[p][1] + delivered_now[p][1] - returned[p][1] < 2;
          end
        end
      end

      // ARRIVALS AT PARTITIONS
      for (int o = 0; o < 8; o++) begin
        if (switch_out_valid[o] && head_src(switch_out_head[o]) < 4'd8) begin
          slot = int'(head_tag(switch_out_head[o]));
          if (head_type(switch_out_head[o]) == FT_RD) begin
            source = int'(head_src(switch_out_head[o]));
            if (read_open[source][slot] && int'(read_target[source][slot]) == o) begin
              read_arrived[source][slot] = cycle_count;
              read_seen[source][slot] = 1'b1;
              if (forward_clean[source][slot]) begin
                assert (cycle_count == read_sent[source][slot] + 2);
              end
            end
          end else if (head_vc(switch_out_head[o]) && response_open[o][slot]) begin
            response_open[o][slot] = 1'b0;
            turnaround = response_sent[o][slot] - read_arrived[o][slot];
            if (return_clean[o][slot]) begin
              assert (cycle_count == response_sent[o][slot] + 2);
            end
            if (forward_clean[o][slot] && return_clean[o][slot] && turnaround <= 4) begin
              assert (cycle_count - read_sent[o][slot] <= (turnaround == 4 ? 8 : 7));
              remote_reads_checked += 1;
            end
          end
        end
      end

      // DEPARTURES FROM PARTITIONS
      for (int i = 0; i < 8; i++) begin
        if (switch_in_valid[i] && head_dest(switch_in_head[i]) < 4'd8) begin
          slot = int'(head_tag(switch_in_head[i]));
          target = int'(head_dest(switch_in_head[i]));
          if (head_type(switch_in_head[i]) == FT_RD) begin
            read_open[i][slot] = 1'b1;
            read_seen[i][slot] = 1'b0;
            response_open[i][slot] = 1'b0;
            read_sent[i][slot] = cycle_count;
            read_target[i][slot] = 4'(target);
          end else if (head_vc(switch_in_head[i]) && read_open[target][slot] &&
                       int'(read_target[target][slot]) == i && read_seen[target][slot]) begin
            read_open[target][slot] = 1'b0;
            response_open[target][slot] = 1'b1;
            response_sent[target][slot] = cycle_count;
          end
        end
      end

      // SWITCH OCCUPANCY
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (switch_in_valid[i]) begin
          target = int'(head_dest(switch_in_head[i]));
          entered_from[i] += 1;
          entered_to[target] = entered_to[target] + 1;
        end
        left_from[i] += left_now_from[i];
        left_to[i] += left_now_to[i];
        delivered[i][0] += delivered_now[i][0];
        delivered[i][1] += delivered_now[i][1];
        returned[i][0] += 32'(credit_returns[2 * i]);
        returned[i][1] += 32'(credit_returns[2 * i + 1]);
      end
      cycle_count += 1;
    end
  end

endmodule
