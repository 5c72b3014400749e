module lane_register20_check (
  input logic clk_core,
  input logic rst_n,
  input logic run,
  input logic write
);

  // The gate enable is run && write, so a held row must not write the register.
`ifdef FROM_ONES
  always_comb begin
    assert (run || !write);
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
    if (reset_seen)
      assert (run || !write);
    cover (reset_seen && rst_n && run && write);
  end
`endif

endmodule

bind lbm_lane lane_register20_check u_register20_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .run(run),
  .write(g_register[20].g_used.write)
);
