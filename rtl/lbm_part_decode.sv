// Word address to SRAM index and macro address.
module lbm_part_decode (
  input  logic [11:0] addr,
  output logic [3:0]  sram,       // 15 for arrays 20 to 31, which have no SRAM
  output logic [7:0]  sram_addr
);

  logic [4:0] array;
  logic       odd;
  logic       upper;

  assign array = addr[11:7];
  assign odd = addr[7];

  // Array 0 and the flag array share SRAM 9. Arrays 2k+1 and 2k+2 share SRAM k.
  always_comb begin
    if (array == 5'd0) begin
      sram = 4'd9;
      upper = 1'b0;
    end else if (array == 5'd19) begin
      sram = 4'd9;
      upper = 1'b1;
    end else if (array <= 5'd18) begin
      sram = 4'(5'(array - 5'd1) >> 1);
      upper = ~odd;
    end else begin
      sram = 4'd15;
      upper = 1'b0;
    end
  end

  assign sram_addr = {upper, addr[6:0]};

endmodule
