// Behavioural models of the ASAP7 cells that the RTL instantiates, for the project's own unit simulations.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input D,
  input RESETN,
  input SETN,
  input CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
