// SRAM arbitration of the partition: one access per macro and cycle, read data return.
module lbm_part_arb (
  input  logic                  clk_core,
  input  logic                  rst_n,

  // REQUESTERS
  input  logic                  rmw_write_req,
  input  logic [3:0]            rmw_sram,
  input  logic [7:0]            rmw_macro_addr,
  input  logic                  evict_req,
  input  logic                  evict_write,
  input  logic [3:0]            evict_sram,
  input  logic [7:0]            evict_macro_addr,
  output logic                  evict_grant,
  input  logic                  served_rd_req,
  input  logic [11:0]           served_rd_addr,
  output logic                  served_rd_grant,
  input  logic                  local_rd_req,
  input  logic [11:0]           local_rd_addr,
  output logic                  local_rd_grant,
  input  logic                  local_hold_next,

  // MACROS
  output logic [9:0]            sram_ce,
  output logic [9:0]            sram_we,
  output logic [9:0][7:0]       sram_addr,
  input  logic [9:0][63:0]      sram_rdata,

  // READ DATA
  output logic [63:0]           served_rd_data,
  output logic [63:0]           local_rd_data,
  output logic [63:0]           rmw_read_data
);

  // ADDRESS DECODE
  logic [3:0] served_sram;
  logic [3:0] local_sram;
  logic [7:0] served_macro_addr;
  logic [7:0] local_macro_addr;

  lbm_part_decode u_served_decode (
    .addr(served_rd_addr),
    .sram(served_sram),
    .sram_addr(served_macro_addr)
  );

  lbm_part_decode u_local_decode (
    .addr(local_rd_addr),
    .sram(local_sram),
    .sram_addr(local_macro_addr)
  );

  // WALKER HOLD COPIES
  // The hold that stops walker reads is registered once per macro column and once for the handshake,
  // because a single copy would have to reach all ten enables through the macro channels.
  // The keep attribute stops synthesis from merging the copies.
  logic       local_enable_main;
  logic [4:0] local_enable_column;

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      local_enable_main <= 1'b1;
    else
      local_enable_main <= ~local_hold_next;
  end

  for (genvar c = 0; c < 5; c++) begin : gen_column
    logic enable_copy;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        enable_copy <= 1'b1;
      else
        enable_copy <= ~local_hold_next;
    end

    assign local_enable_column[c] = enable_copy;
  end

  // CONFLICTS
  // Index 15 means no SRAM and never conflicts.
  function automatic logic same_sram(input logic [3:0] first, input logic [3:0] second);
    return (first == second) & (first != 4'd15);
  endfunction

  // The RMW write owns its macro and the write data bus, so it is never refused.
  logic evict_open;
  logic served_open;
  logic local_open;

  assign evict_open = evict_req & ~(rmw_write_req & (evict_write | same_sram(evict_sram, rmw_sram)));
  assign served_open = served_rd_req & ~(rmw_write_req & same_sram(served_sram, rmw_sram));
  assign local_open = local_rd_req & local_enable_main & ~(rmw_write_req & same_sram(local_sram, rmw_sram));

  // ROTATING PRIORITY
  // Order 0: evict, served, local. Order 1: served, local, evict. Order 2: local, evict, served.
  logic [1:0] turn;
  logic       evict_over_served;
  logic       evict_over_local;
  logic       served_over_local;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      turn <= 2'd0;
    else
      turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
  end

  assign evict_over_served = (turn == 2'd0) | (turn == 2'd2);
  assign evict_over_local = turn == 2'd0;
  assign served_over_local = (turn == 2'd0) | (turn == 2'd1);

  assign evict_grant = evict_open
                     & ~(served_open & same_sram(evict_sram, served_sram) & ~evict_over_served)
                     & ~(local_open & same_sram(evict_sram, local_sram) & ~evict_over_local);
  assign served_rd_grant = served_open
                         & ~(evict_open & same_sram(served_sram, evict_sram) & evict_over_served)
                         & ~(local_open & same_sram(served_sram, local_sram) & ~served_over_local);
  assign local_rd_grant = local_open
                        & ~(evict_open & same_sram(local_sram, evict_sram) & evict_over_local)
                        & ~(served_open & same_sram(local_sram, served_sram) & served_over_local);

  // MACRO CONTROLS
  logic [9:0] rmw_select;
  logic [9:0] evict_select;
  logic [9:0] served_select;
  logic [9:0] local_select;

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      rmw_select[s] = rmw_write_req & (rmw_sram == 4'(s));
      evict_select[s] = evict_grant & (evict_sram == 4'(s));
      served_select[s] = served_rd_grant & (served_sram == 4'(s));
      local_select[s] = local_rd_grant & (local_sram == 4'(s));
    end
  end

  // The macro inputs are registered, so the grant logic ends at a register beside the arbiter and
  // the macros see one clean wire each. Every access reaches its macro one cycle after its grant,
  // in grant order.
  logic [9:0]      ce_next;
  logic [9:0]      we_next;
  logic [9:0][7:0] addr_next;

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      ce_next[s] = rmw_select[s] | evict_select[s] | served_select[s]
                 | (local_select[s] & local_enable_column[s / 2]);
      we_next[s] = rmw_select[s] | (evict_select[s] & evict_write);
      addr_next[s] = ({8{rmw_select[s]}} & rmw_macro_addr)
                   | ({8{evict_select[s]}} & evict_macro_addr)
                   | ({8{served_select[s]}} & served_macro_addr)
                   | ({8{local_select[s]}} & local_macro_addr);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      sram_ce <= ce_next;
      sram_we <= we_next;
    end
  end

  always_ff @(posedge clk_core)
    sram_addr <= addr_next;

  // READ DATA SELECT
  // The selects follow the grant through the input register and the macro, so each reader takes the
  // macro it was granted. A read without SRAM returns zero.
  logic [9:0] served_issued;
  logic [9:0] local_issued;
  logic [9:0] rmw_issued;
  logic [9:0] served_return;
  logic [9:0] local_return;
  logic [9:0] rmw_return;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      served_issued <= '0;
      local_issued <= '0;
      rmw_issued <= '0;
      served_return <= '0;
      local_return <= '0;
      rmw_return <= '0;
    end else begin
      served_issued <= served_select;
      local_issued <= local_select;
      rmw_issued <= evict_select & {10{~evict_write}};
      served_return <= served_issued;
      local_return <= local_issued;
      rmw_return <= rmw_issued;
    end
  end

  always_comb begin
    served_rd_data = '0;
    local_rd_data = '0;
    rmw_read_data = '0;
    for (int s = 0; s < 10; s++) begin
      served_rd_data = served_rd_data | ({64{served_return[s]}} & sram_rdata[s]);
      local_rd_data = local_rd_data | ({64{local_return[s]}} & sram_rdata[s]);
      rmw_read_data = rmw_read_data | ({64{rmw_return[s]}} & sram_rdata[s]);
    end
  end

endmodule
