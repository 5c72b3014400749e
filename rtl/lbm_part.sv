// Hardened partition: an 8x8x8 segment with its collision lane, walker, access engine and ten SRAMs.
module lbm_part #(
  parameter int FMA_UNITS = 2
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // SWITCH PORT
  output logic        sw_out_valid,
  output logic [31:0] sw_out_head,
  output logic [63:0] sw_out_data,
  input  logic [1:0]  sw_out_credit,
  input  logic        sw_in_valid,
  input  logic [31:0] sw_in_head,
  input  logic [63:0] sw_in_data,
  output logic [1:0]  sw_in_credit,

  // SEQUENCER
  input  logic [2:0]  seq_part_id,
  input  logic        seq_start,
  input  logic        seq_parity,
  input  logic [31:0] seq_omega,
  input  logic [3:0]  seq_face,
  output logic        seq_done,
  output logic [15:0] seq_status,
  input  logic        seq_status_rd
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  // rst_n is registered on entry, so the input port drives five flops and not the reset of every unit.
  // Each unit gets its own copy, kept apart in synthesis. The tile gives its own units one more reset
  // register to match, so both ends of every switch port still leave reset in the same cycle.
  logic lane_reset_n;
  logic walker_reset_n;
  logic port_reset_n;
  logic merge_reset_n;
  logic arb_reset_n;

  (* keep *)
  always_ff @(posedge clk_core) begin
    lane_reset_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    walker_reset_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    port_reset_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    merge_reset_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    arb_reset_n <= rst_n;
  end

  // LANE
  logic [31:0] lane_omega;
  logic        lane_in_wr;
  logic [4:0]  lane_in_dir;
  logic [3:0]  lane_in_mask;
  logic [63:0] lane_in_data;
  logic        lane_in_commit;
  logic [3:0]  lane_in_fluid;
  logic        lane_in_free;
  logic        lane_out_ready;
  logic [3:0]  lane_out_fluid;
  logic [4:0]  lane_out_dir;
  logic [63:0] lane_out_data;
  logic        lane_out_release;
  logic        lane_stalled;
  logic        lane_ovf;

  lbm_lane #(
    .FMA_UNITS(FMA_UNITS)
  ) u_lane (
    .clk_core(clk_core),
    .rst_n(lane_reset_n),
    .test_mode(test_mode),
    .omega(lane_omega),
    .in_wr(lane_in_wr),
    .in_dir(lane_in_dir),
    .in_mask(lane_in_mask),
    .in_data(lane_in_data),
    .in_commit(lane_in_commit),
    .in_fluid(lane_in_fluid),
    .in_free(lane_in_free),
    .out_ready(lane_out_ready),
    .out_fluid(lane_out_fluid),
    .out_dir(lane_out_dir),
    .out_data(lane_out_data),
    .out_release(lane_out_release),
    .stalled(lane_stalled),
    .ovf(lane_ovf)
  );

  // WALKER
  logic        rd_valid;
  logic        rd_ready;
  logic        rd_remote;
  logic [11:0] rd_addr;
  logic [3:0]  rd_dest;
  logic [4:0]  rd_route;
  logic [3:0]  rd_slot;
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_remote;
  logic [11:0] wr_addr;
  logic [3:0]  wr_dest;
  logic [4:0]  wr_route;
  logic [3:0]  wr_mask;
  logic [63:0] wr_data;
  logic        mark_valid;
  logic        mark_ready;
  logic [3:0]  mark_dest;
  logic [4:0]  mark_route;
  logic        mark_parity;
  logic        rsp_valid;
  logic [3:0]  rsp_slot;
  logic [63:0] rsp_data;
  logic        rsp_err;
  logic        mark_rx;
  logic        mark_rx_parity;
  logic        out_idle;
  logic        merge_drain;
  logic        merge_empty;

  lbm_addr_gen u_addr_gen (
    .clk_core(clk_core),
    .rst_n(walker_reset_n),
    .seq_part_id(seq_part_id),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done),
    .seq_status(seq_status),
    .seq_status_rd(seq_status_rd),
    .lane_omega(lane_omega),
    .lane_in_wr(lane_in_wr),
    .lane_in_dir(lane_in_dir),
    .lane_in_mask(lane_in_mask),
    .lane_in_data(lane_in_data),
    .lane_in_commit(lane_in_commit),
    .lane_in_fluid(lane_in_fluid),
    .lane_in_free(lane_in_free),
    .lane_out_ready(lane_out_ready),
    .lane_out_fluid(lane_out_fluid),
    .lane_out_dir(lane_out_dir),
    .lane_out_data(lane_out_data),
    .lane_out_release(lane_out_release),
    .lane_stalled(lane_stalled),
    .lane_ovf(lane_ovf),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_remote(rd_remote),
    .rd_addr(rd_addr),
    .rd_dest(rd_dest),
    .rd_route(rd_route),
    .rd_slot(rd_slot),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_remote(wr_remote),
    .wr_addr(wr_addr),
    .wr_dest(wr_dest),
    .wr_route(wr_route),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .mark_valid(mark_valid),
    .mark_ready(mark_ready),
    .mark_dest(mark_dest),
    .mark_route(mark_route),
    .mark_parity(mark_parity),
    .rsp_valid(rsp_valid),
    .rsp_slot(rsp_slot),
    .rsp_data(rsp_data),
    .rsp_err(rsp_err),
    .mark_rx(mark_rx),
    .mark_rx_parity(mark_rx_parity),
    .out_idle(out_idle),
    .merge_drain(merge_drain),
    .merge_empty(merge_empty)
  );

  // SWITCH PORT
  logic        local_wr_valid;
  logic        local_wr_ready;
  logic [11:0] local_wr_addr;
  logic [3:0]  local_wr_mask;
  logic [63:0] local_wr_data;
  logic        served_wr_valid;
  logic        served_wr_ready;
  logic [11:0] served_wr_addr;
  logic [3:0]  served_wr_mask;
  logic [63:0] served_wr_data;
  logic        served_rd_check;
  logic [11:0] served_rd_addr;
  logic        served_rd_hit;
  logic        local_rd_check;
  logic [11:0] local_rd_check_addr;
  logic [11:0] local_rd_addr;
  logic        local_rd_hit;
  logic        served_rd_req;
  logic        served_rd_grant;
  logic        local_rd_req;
  logic        local_rd_grant;
  logic        local_hold_next;
  logic [63:0] served_rd_data;
  logic [63:0] local_rd_data;

  lbm_part_port u_port (
    .clk_core(clk_core),
    .rst_n(port_reset_n),
    .test_mode(test_mode),
    .part_id(seq_part_id),
    .sw_out_valid(sw_out_valid),
    .sw_out_head(sw_out_head),
    .sw_out_data(sw_out_data),
    .sw_out_credit(sw_out_credit),
    .sw_in_valid(sw_in_valid),
    .sw_in_head(sw_in_head),
    .sw_in_data(sw_in_data),
    .sw_in_credit(sw_in_credit),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_remote(rd_remote),
    .rd_addr(rd_addr),
    .rd_dest(rd_dest),
    .rd_route(rd_route),
    .rd_slot(rd_slot),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_remote(wr_remote),
    .wr_addr(wr_addr),
    .wr_dest(wr_dest),
    .wr_route(wr_route),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .mark_valid(mark_valid),
    .mark_ready(mark_ready),
    .mark_dest(mark_dest),
    .mark_route(mark_route),
    .mark_parity(mark_parity),
    .rsp_valid(rsp_valid),
    .rsp_slot(rsp_slot),
    .rsp_data(rsp_data),
    .rsp_err(rsp_err),
    .mark_rx(mark_rx),
    .mark_rx_parity(mark_rx_parity),
    .out_idle(out_idle),
    .local_wr_valid(local_wr_valid),
    .local_wr_ready(local_wr_ready),
    .local_wr_addr(local_wr_addr),
    .local_wr_mask(local_wr_mask),
    .local_wr_data(local_wr_data),
    .served_wr_valid(served_wr_valid),
    .served_wr_ready(served_wr_ready),
    .served_wr_addr(served_wr_addr),
    .served_wr_mask(served_wr_mask),
    .served_wr_data(served_wr_data),
    .served_rd_check(served_rd_check),
    .served_rd_addr(served_rd_addr),
    .served_rd_hit(served_rd_hit),
    .local_rd_check(local_rd_check),
    .local_rd_check_addr(local_rd_check_addr),
    .local_rd_hit(local_rd_hit),
    .served_rd_req(served_rd_req),
    .served_rd_grant(served_rd_grant),
    .local_rd_req(local_rd_req),
    .local_rd_addr(local_rd_addr),
    .local_rd_grant(local_rd_grant),
    .local_hold_next(local_hold_next),
    .served_rd_data(served_rd_data),
    .local_rd_data(local_rd_data)
  );

  // MERGE BUFFER
  logic        evict_req;
  logic        evict_write;
  logic [3:0]  evict_sram;
  logic [7:0]  evict_macro_addr;
  logic        evict_grant;
  logic        rmw_write_req;
  logic [3:0]  rmw_sram;
  logic [7:0]  rmw_macro_addr;
  logic [63:0] write_data;
  logic [63:0] rmw_read_data;

  lbm_merge_buf u_merge (
    .clk_core(clk_core),
    .rst_n(merge_reset_n),
    .test_mode(test_mode),
    .local_wr_valid(local_wr_valid),
    .local_wr_ready(local_wr_ready),
    .local_wr_addr(local_wr_addr),
    .local_wr_mask(local_wr_mask),
    .local_wr_data(local_wr_data),
    .served_wr_valid(served_wr_valid),
    .served_wr_ready(served_wr_ready),
    .served_wr_addr(served_wr_addr),
    .served_wr_mask(served_wr_mask),
    .served_wr_data(served_wr_data),
    .served_rd_check(served_rd_check),
    .served_rd_addr(served_rd_addr),
    .served_rd_hit(served_rd_hit),
    .local_rd_check(local_rd_check),
    .local_rd_addr(local_rd_check_addr),
    .local_rd_hit(local_rd_hit),
    .evict_req(evict_req),
    .evict_write(evict_write),
    .evict_sram(evict_sram),
    .evict_macro_addr(evict_macro_addr),
    .evict_grant(evict_grant),
    .rmw_write_req(rmw_write_req),
    .rmw_sram(rmw_sram),
    .rmw_macro_addr(rmw_macro_addr),
    .write_data(write_data),
    .rmw_read_data(rmw_read_data),
    .drain(merge_drain),
    .empty(merge_empty)
  );

  // SRAM ARBITRATION
  logic [9:0]       sram_ce;
  logic [9:0]       sram_we;
  logic [9:0][7:0]  sram_addr;
  logic [9:0][63:0] sram_rdata;

  lbm_part_arb u_arb (
    .clk_core(clk_core),
    .rst_n(arb_reset_n),
    .rmw_write_req(rmw_write_req),
    .rmw_sram(rmw_sram),
    .rmw_macro_addr(rmw_macro_addr),
    .evict_req(evict_req),
    .evict_write(evict_write),
    .evict_sram(evict_sram),
    .evict_macro_addr(evict_macro_addr),
    .evict_grant(evict_grant),
    .served_rd_req(served_rd_req),
    .served_rd_addr(served_rd_addr),
    .served_rd_grant(served_rd_grant),
    .local_rd_req(local_rd_req),
    .local_rd_addr(local_rd_addr),
    .local_rd_grant(local_rd_grant),
    .local_hold_next(local_hold_next),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_rdata(sram_rdata),
    .served_rd_data(served_rd_data),
    .local_rd_data(local_rd_data),
    .rmw_read_data(rmw_read_data)
  );

  // SRAMS
  // SRAM k holds arrays 2k+1 and 2k+2, SRAM 9 the rest population and the flags.
  lbm_sram u_sram0 (
    .clk_core(clk_core),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr[0]),
    .wdata(write_data),
    .rdata(sram_rdata[0])
  );

  lbm_sram u_sram1 (
    .clk_core(clk_core),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_addr[1]),
    .wdata(write_data),
    .rdata(sram_rdata[1])
  );

  lbm_sram u_sram2 (
    .clk_core(clk_core),
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_addr[2]),
    .wdata(write_data),
    .rdata(sram_rdata[2])
  );

  lbm_sram u_sram3 (
    .clk_core(clk_core),
    .ce(sram_ce[3]),
    .we(sram_we[3]),
    .addr(sram_addr[3]),
    .wdata(write_data),
    .rdata(sram_rdata[3])
  );

  lbm_sram u_sram4 (
    .clk_core(clk_core),
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_addr[4]),
    .wdata(write_data),
    .rdata(sram_rdata[4])
  );

  lbm_sram u_sram5 (
    .clk_core(clk_core),
    .ce(sram_ce[5]),
    .we(sram_we[5]),
    .addr(sram_addr[5]),
    .wdata(write_data),
    .rdata(sram_rdata[5])
  );

  lbm_sram u_sram6 (
    .clk_core(clk_core),
    .ce(sram_ce[6]),
    .we(sram_we[6]),
    .addr(sram_addr[6]),
    .wdata(write_data),
    .rdata(sram_rdata[6])
  );

  lbm_sram u_sram7 (
    .clk_core(clk_core),
    .ce(sram_ce[7]),
    .we(sram_we[7]),
    .addr(sram_addr[7]),
    .wdata(write_data),
    .rdata(sram_rdata[7])
  );

  lbm_sram u_sram8 (
    .clk_core(clk_core),
    .ce(sram_ce[8]),
    .we(sram_we[8]),
    .addr(sram_addr[8]),
    .wdata(write_data),
    .rdata(sram_rdata[8])
  );

  lbm_sram u_sram9 (
    .clk_core(clk_core),
    .ce(sram_ce[9]),
    .we(sram_we[9]),
    .addr(sram_addr[9]),
    .wdata(write_data),
    .rdata(sram_rdata[9])
  );

endmodule
