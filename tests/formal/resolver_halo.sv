module resolver_halo_check (
  input logic       clk_core,
  input logic       rst_n,
  input logic       fill_start,
  input logic [1:0] fill_halo,
  input logic [1:0] halo,
  input logic       look,
  input logic       issue
);

  // Loaded as the mutant loads it. Lookups that the walker uses read the halo in the three write-back states.
  logic [1:0] halo_every_cycle;

  always_ff @(posedge clk_core) begin
    if (!fill_start)
      halo_every_cycle <= fill_halo;
  end

`ifdef FROM_ONES
  always_comb begin
    if (look)
      assert (halo_every_cycle == halo);
  end
`else
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
    if (reset_seen && look)
      assert (halo_every_cycle == halo);
    cover (reset_seen && rst_n && issue);
  end
`endif

endmodule

bind lbm_addr_gen resolver_halo_check u_halo_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .fill_start(win_start),
  .fill_halo({!face[2], !face[3]}),
  .halo(u_resolver.halo_outside),
  .look(wb_state == WB_LOOK || wb_state == WB_CLASSIFY || wb_state == WB_ISSUE),
  .issue(wr_load)
);
