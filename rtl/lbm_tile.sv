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
  // synchronizer. Each partition and each switch stop registers its copy once more on entry, so the other
  // top units' copies are taken from a second shared stage, and both ends of every switch port and
  // segment leave reset in the same cycle.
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
    switch_reset_n <= core_reset_stage_n;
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
  logic [PORT_LINK_W:PORT_LINK_N][3:0][1:0] switch_share_credit;  // by stop and VC

  // Each stop holds this many entries of every link's switch input per VC.
  localparam int LINK_SHARE = 1;

  // Links return their entries to the stops by share, not on the port's credit pair.
  assign switch_out_credit[PORT_LINK_W:PORT_LINK_N] = '0;

  lbm_switch #(
    .LINK_SHARE(LINK_SHARE)
  ) u_switch (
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
    .out_credit(switch_out_credit),
    .share_credit(switch_share_credit)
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

  lbm_link #(
    .LINK_SHARE(LINK_SHARE)
  ) u_link_n (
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
    .sw_in_credit(switch_share_credit[PORT_LINK_N + 0]),
    .peer_up(peer_up[0]),
    .link_error(link_error[0])
  );

  lbm_link #(
    .LINK_SHARE(LINK_SHARE)
  ) u_link_s (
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
    .sw_in_credit(switch_share_credit[PORT_LINK_N + 1]),
    .peer_up(peer_up[1]),
    .link_error(link_error[1])
  );

  lbm_link #(
    .LINK_SHARE(LINK_SHARE)
  ) u_link_e (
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
    .sw_in_credit(switch_share_credit[PORT_LINK_N + 2]),
    .peer_up(peer_up[2]),
    .link_error(link_error[2])
  );

  lbm_link #(
    .LINK_SHARE(LINK_SHARE)
  ) u_link_w (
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
    .sw_in_credit(switch_share_credit[PORT_LINK_N + 3]),
    .peer_up(peer_up[3]),
    .link_error(link_error[3])
  );

  // NOC BRIDGE
  // The bridge sends requests only.
  logic        noc_error;
  logic        reg_rd_valid;
  logic [7:0]  reg_rd_address;
  logic        reg_rd_data_valid;
  logic [31:0] reg_rd_data;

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
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_address(reg_rd_address),
    .reg_rd_data_valid(reg_rd_data_valid),
    .reg_rd_data(reg_rd_data),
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
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_address(reg_rd_address),
    .reg_rd_data_valid(reg_rd_data_valid),
    .reg_rd_data(reg_rd_data),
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

`ifndef SYNTHESIS
  // REMOTE READ BUDGET
  // Simulation check only. Synthesis would remove it, but its per-flit arrays unroll in the synthesis
  // front end for tens of minutes, so it is left out there. Every read between
  // z neighbours is followed at the partition ports: RD on the requester's sw_out (cycle X), on the
  // target's sw_in (A), the response on the target's sw_out (S) and on the requester's sw_in (R). A read
  // without contention must have R - X at most 8, or 6 for p3 and p4 on stop 3, which is 11 and 9 cycles
  // to the lane's operand register.
  // A flit is due at hop j of its way (its source's stop, then one stop a cycle towards its destination's
  // stop) in its entry cycle + 1 + j, and it occupies the input buffer and the output that it uses at that
  // hop from then until the last cycle that its arrival allows. A leg of a read meets contention when
  // another flit occupies the input or the output of a hop in the cycle that the leg is due there, or, at
  // a segment output, when a flit of its VC occupied it in one of the two cycles before, because a segment
  // buffer returns its credit two cycles after it takes a flit.
  // A read is judged when neither leg met contention, no flit between a partition and another kind of port
  // passed a partition port from X - 4 to R + 1, the switch held a credit for the target's VC 0 from X - 2
  // and for the requester's VC 1 from S - 2, and the target answered within 4 cycles (S - A). Two RDs to
  // one target for the two words of one row, one cycle apart, form a straddling read of 12 cycles, which
  // stays listed against the budget and is not judged here.
  // Icarus takes no variable index into both dimensions of a packed array, so the checker reads the credit
  // pulses flattened.
  logic [2*NUM_PORTS-1:0] credit_pulses;

  assign credit_pulses = switch_out_credit;

  localparam int FLIGHTS = 80;   // the buffers hold 38 flits, 50 with two-entry segment buffers
  localparam int AGES = 6;       // occupancy history, because a flit crosses up to four stops

  function automatic int stop_of(input int port);
    case (port)
      0, 7, 9, 12: return 0;
      1, 6, 11: return 1;
      2, 5, 10: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int hops(input int source, input int dest);
    return stop_of(source) > stop_of(dest) ? stop_of(source) - stop_of(dest) : stop_of(dest) - stop_of(source);
  endfunction

  // Stop at hop j. Directed segments 0 to 2 lead up from stops 0 to 2, 3 to 5 lead down into stops 0 to 2.
  function automatic int stop_at(input int source, input int dest, input int j);
    return stop_of(dest) >= stop_of(source) ? stop_of(source) + j : stop_of(source) - j;
  endfunction

  function automatic int segment_between(input int from, input int to);
    return to > from ? from : 3 + to;
  endfunction

  int          cycle_count;
  int          remote_reads_checked;
  int          reads_checked [8][8];         // by requester and target
  logic        flight_valid [FLIGHTS];
  int          flight_source [FLIGHTS];
  int          flight_dest [FLIGHTS];
  int          flight_vc [FLIGHTS];
  int          flight_enter [FLIGHTS];
  int          port_in_busy [NUM_PORTS][2][AGES];  // occupancy by VC and age in cycles
  int          port_out_busy [NUM_PORTS][2][AGES];
  int          segment_in_busy [6][2][AGES];
  int          segment_out_busy [6][2][AGES];
  int          credit [8][2];
  int          credit_short [8][2];          // last cycle without a credit for the partition
  logic [3:0]  foreign_recent;               // flits between a partition and another port, by age
  int          foreign_old;                  // last cycle with such a flit, four or more cycles ago

  // Reads on their way (index 0) and reads whose response has arrived, judged three cycles later (1)
  logic        read_open [2][8][16];
  logic [3:0]  read_target [2][8][16];
  logic [11:0] read_address [8][16];
  logic        read_pair [2][8][16];
  logic        read_arrived [2][8][16];
  logic        read_answered [2][8][16];
  logic        read_credit_ok [8][16];
  logic        forward_clean [2][8][16];
  logic        return_clean [2][8][16];
  int          read_sent [2][8][16];
  int          read_arrival [2][8][16];
  int          read_answer [2][8][16];
  int          read_finish [8][16];

  // The check starts only after its reset has been seen low, because a gate-level run begins from random
  // state. This flag alone starts cleared, since the run fills every other variable.
  logic        reset_seen = 1'b0;

  // Another flit occupies the input or output of hop j of a leg that was due three cycles ago.
  function automatic bit met_flit(input int source, input int dest, input int vc, input int j);
    bit met;
    int here;
    int input_segment;
    int output_segment;
    met = 1'b0;
    here = stop_at(source, dest, j);
    input_segment = j > 0 ? segment_between(stop_at(source, dest, j - 1), here) : 0;
    output_segment = j < hops(source, dest) ? segment_between(here, stop_at(source, dest, j + 1)) : 0;
    if (j == 0 && port_in_busy[source][0][3] + port_in_busy[source][1][3] > 1) begin
      met = 1'b1;
    end
    if (j > 0 && segment_in_busy[input_segment][0][3] + segment_in_busy[input_segment][1][3] > 1) begin
      met = 1'b1;
    end
    if (j == hops(source, dest) && port_out_busy[dest][0][3] + port_out_busy[dest][1][3] > 1) begin
      met = 1'b1;
    end
    if (j < hops(source, dest) &&
        (segment_out_busy[output_segment][0][3] + segment_out_busy[output_segment][1][3] > 1 ||
         segment_out_busy[output_segment][vc][4] > 0 || segment_out_busy[output_segment][vc][5] > 0)) begin
      met = 1'b1;
    end
    return met;
  endfunction

  always @(posedge clk_core) begin
    int source;
    int dest;
    int slot;
    int vc;
    int due;
    int here;
    int segment;
    int free;
    int oldest;
    int age;
    int foreign_settled;
    logic [11:0] address;

    if (!switch_reset_n) begin
      reset_seen = 1'b1;
      cycle_count = 0;
      remote_reads_checked = 0;
      foreign_recent = '0;
      foreign_old = -100;
      for (int f = 0; f < FLIGHTS; f++) begin
        flight_valid[f] = 1'b0;
      end
      for (int v = 0; v < 2; v++) begin
        for (int a = 0; a < AGES; a++) begin
          for (int i = 0; i < NUM_PORTS; i++) begin
            port_in_busy[i][v][a] = 0;
            port_out_busy[i][v][a] = 0;
          end
          for (int g = 0; g < 6; g++) begin
            segment_in_busy[g][v][a] = 0;
            segment_out_busy[g][v][a] = 0;
          end
        end
      end
      for (int p = 0; p < 8; p++) begin
        credit[p][0] = BUF_DEPTH;
        credit[p][1] = BUF_DEPTH;
        credit_short[p][0] = -100;
        credit_short[p][1] = -100;
        for (int q = 0; q < 8; q++) begin
          reads_checked[p][q] = 0;
        end
        for (int k = 0; k < 16; k++) begin
          read_open[0][p][k] = 1'b0;
          read_open[1][p][k] = 1'b0;
        end
      end
    end else if (reset_seen) begin
      // OCCUPANCY
      // A flit still on its way in this cycle occupies hop j in the cycle that lies as many cycles back as
      // it has hops after j, so each cycle's count is whole three cycles later.
      for (int a = AGES - 1; a > 0; a--) begin
        for (int v = 0; v < 2; v++) begin
          for (int i = 0; i < NUM_PORTS; i++) begin
            port_in_busy[i][v][a] = port_in_busy[i][v][a - 1];
            port_out_busy[i][v][a] = port_out_busy[i][v][a - 1];
          end
          for (int g = 0; g < 6; g++) begin
            segment_in_busy[g][v][a] = segment_in_busy[g][v][a - 1];
            segment_out_busy[g][v][a] = segment_out_busy[g][v][a - 1];
          end
        end
      end
      for (int v = 0; v < 2; v++) begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          port_in_busy[i][v][0] = 0;
          port_out_busy[i][v][0] = 0;
        end
        for (int g = 0; g < 6; g++) begin
          segment_in_busy[g][v][0] = 0;
          segment_out_busy[g][v][0] = 0;
        end
      end
      for (int f = 0; f < FLIGHTS; f++) begin
        if (flight_valid[f]) begin
          source = flight_source[f];
          dest = flight_dest[f];
          vc = flight_vc[f];
          for (int j = 0; j < 4; j++) begin
            age = hops(source, dest) - j;
            if (age >= 0 && cycle_count - age >= flight_enter[f] + 1 + j) begin
              here = stop_at(source, dest, j);
              if (j == 0) begin
                port_in_busy[source][vc][age] += 1;
              end else begin
                segment = segment_between(stop_at(source, dest, j - 1), here);
                segment_in_busy[segment][vc][age] += 1;
              end
              if (age == 0) begin
                port_out_busy[dest][vc][age] += 1;
              end else begin
                segment = segment_between(here, stop_at(source, dest, j + 1));
                segment_out_busy[segment][vc][age] += 1;
              end
            end
          end
        end
      end

      // FLITS BETWEEN PARTITIONS AND OTHER PORTS
      if (foreign_recent[3]) begin
        foreign_old = cycle_count - 4;
      end
      foreign_recent = {foreign_recent[2:0], 1'b0};
      for (int p = 0; p < 8; p++) begin
        if ((switch_in_valid[p] && head_dest(switch_in_head[p]) >= 4'd8) ||
            (switch_out_valid[p] && head_src(switch_out_head[p]) >= 4'd8)) begin
          foreign_recent[0] = 1'b1;
        end
      end
      foreign_settled = foreign_recent[2] ? cycle_count - 2 : foreign_recent[3] ? cycle_count - 3 : foreign_old;

      // CONTENTION ON THE WAY
      // Hop j of a leg that entered in cycle E is due in E + 1 + j and looked at in E + 4 + j.
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 8; p++) begin
          for (int k = 0; k < 16; k++) begin
            if (read_open[b][p][k]) begin
              dest = int'(read_target[b][p][k]);
              due = cycle_count - 4 - read_sent[b][p][k];
              if (due >= 0 && due <= hops(p, dest) && met_flit(p, dest, 0, due)) begin
                forward_clean[b][p][k] = 1'b0;
              end
              due = cycle_count - 4 - read_answer[b][p][k];
              if (read_answered[b][p][k] && due >= 0 && due <= hops(p, dest) && met_flit(dest, p, 1, due)) begin
                return_clean[b][p][k] = 1'b0;
              end
            end
          end
        end
      end

      // JUDGEMENT
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 16; k++) begin
          if (read_open[1][p][k] && cycle_count == read_finish[p][k] + 3) begin
            read_open[1][p][k] = 1'b0;
            dest = int'(read_target[1][p][k]);
            if (forward_clean[1][p][k] && return_clean[1][p][k] && read_credit_ok[p][k] && !read_pair[1][p][k] &&
                read_arrived[1][p][k] && read_answered[1][p][k] && foreign_settled < read_sent[1][p][k] - 4 &&
                read_answer[1][p][k] - read_arrival[1][p][k] <= 4) begin
              assert (read_finish[p][k] - read_sent[1][p][k] <= (stop_of(p) == stop_of(dest) ? 6 : 8));
              remote_reads_checked += 1;
              reads_checked[p][dest] += 1;
            end
          end
        end
      end

      // ARRIVALS
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (switch_out_valid[o]) begin
          source = int'(head_src(switch_out_head[o]));
          vc = int'(head_vc(switch_out_head[o]));
          oldest = -1;
          for (int f = 0; f < FLIGHTS; f++) begin
            if (flight_valid[f] && flight_source[f] == source && flight_dest[f] == o && flight_vc[f] == vc &&
                (oldest < 0 || flight_enter[f] < flight_enter[oldest])) begin
              oldest = f;
            end
          end
          if (oldest >= 0) begin
            flight_valid[oldest] = 1'b0;
          end
          slot = int'(head_tag(switch_out_head[o]));
          if (o < 8 && source < 8) begin
            if (head_type(switch_out_head[o]) == FT_RD) begin
              if (read_open[0][source][slot] && int'(read_target[0][source][slot]) == o) begin
                read_arrived[0][source][slot] = 1'b1;
                read_arrival[0][source][slot] = cycle_count;
              end
            end else if (vc == 1 && read_open[0][o][slot] && int'(read_target[0][o][slot]) == source) begin
              read_open[0][o][slot] = 1'b0;
              read_open[1][o][slot] = 1'b1;
              read_target[1][o][slot] = read_target[0][o][slot];
              read_pair[1][o][slot] = read_pair[0][o][slot];
              read_arrived[1][o][slot] = read_arrived[0][o][slot];
              read_answered[1][o][slot] = read_answered[0][o][slot];
              forward_clean[1][o][slot] = forward_clean[0][o][slot];
              return_clean[1][o][slot] = return_clean[0][o][slot];
              read_sent[1][o][slot] = read_sent[0][o][slot];
              read_arrival[1][o][slot] = read_arrival[0][o][slot];
              read_answer[1][o][slot] = read_answer[0][o][slot];
              read_finish[o][slot] = cycle_count;
              read_credit_ok[o][slot] = credit_short[source][0] < read_sent[0][o][slot] - 2 &&
                                        credit_short[o][1] < read_answer[0][o][slot] - 2;
            end
          end
        end
      end

      // DEPARTURES
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (switch_in_valid[i]) begin
          dest = int'(head_dest(switch_in_head[i]));
          vc = int'(head_vc(switch_in_head[i]));
          free = -1;
          for (int f = FLIGHTS - 1; f >= 0; f--) begin
            if (!flight_valid[f]) begin
              free = f;
            end
          end
          assert (free >= 0);
          if (free >= 0) begin
            flight_valid[free] = 1'b1;
            flight_source[free] = i;
            flight_dest[free] = dest;
            flight_vc[free] = vc;
            flight_enter[free] = cycle_count;
          end
          slot = int'(head_tag(switch_in_head[i]));
          if (i < 8 && dest < 8) begin
            if (head_type(switch_in_head[i]) == FT_RD) begin
              address = head_addr(switch_in_head[i]);
              read_pair[0][i][slot] = 1'b0;
              for (int k = 0; k < 16; k++) begin
                if (k != slot && read_open[0][i][k] && int'(read_target[0][i][k]) == dest && !read_pair[0][i][k] &&
                    read_sent[0][i][k] == cycle_count - 1 && read_address[i][k][11:1] == address[11:1] &&
                    read_address[i][k][0] != address[0]) begin
                  read_pair[0][i][k] = 1'b1;
                  read_pair[0][i][slot] = 1'b1;
                end
              end
              read_open[0][i][slot] = 1'b1;
              read_target[0][i][slot] = 4'(dest);
              read_address[i][slot] = address;
              read_sent[0][i][slot] = cycle_count;
              read_arrived[0][i][slot] = 1'b0;
              read_answered[0][i][slot] = 1'b0;
              forward_clean[0][i][slot] = 1'b1;
              return_clean[0][i][slot] = 1'b1;
            end else if (vc == 1 && read_open[0][dest][slot] && int'(read_target[0][dest][slot]) == i) begin
              read_answered[0][dest][slot] = 1'b1;
              read_answer[0][dest][slot] = cycle_count;
            end
          end
        end
      end

      // CREDITS AT PARTITIONS
      for (int q = 0; q < 8; q++) begin
        for (int v = 0; v < 2; v++) begin
          if (switch_out_valid[q] && int'(head_vc(switch_out_head[q])) == v) begin
            credit[q][v] -= 1;
          end
          if (credit_pulses[2 * q + v]) begin
            credit[q][v] += 1;
          end
          if (credit[q][v] <= 0) begin
            credit_short[q][v] = cycle_count;
          end
        end
      end
      cycle_count += 1;
    end
  end
`endif

endmodule
