// Simulation model of the fakeram_256x64 macro with whole-word writes and a registered read port.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer i;

  // A write cycle returns the old word. The output holds while ce_in is low.
  // An unknown control input loses the read data, and the whole array when a write may happen.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
