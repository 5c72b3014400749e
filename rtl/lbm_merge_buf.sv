// Write-coalescing merge buffer with read-modify-write eviction and the read hazard tracker.
module lbm_merge_buf (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // WALKER WRITES
  input  logic        local_wr_valid,
  output logic        local_wr_ready,
  input  logic [11:0] local_wr_addr,
  input  logic [3:0]  local_wr_mask,
  input  logic [63:0] local_wr_data,

  // SERVED WRITES
  input  logic        served_wr_valid,
  output logic        served_wr_ready,
  input  logic [11:0] served_wr_addr,
  input  logic [3:0]  served_wr_mask,
  input  logic [63:0] served_wr_data,

  // HAZARD CHECKS
  input  logic        served_rd_check,
  input  logic [11:0] served_rd_addr,
  output logic        served_rd_hit,
  input  logic        local_rd_check,
  input  logic [11:0] local_rd_addr,
  output logic        local_rd_hit,

  // EVICTION
  output logic        evict_req,
  output logic        evict_write,     // full entry, written without a read
  output logic [3:0]  evict_sram,
  output logic [7:0]  evict_macro_addr,
  input  logic        evict_grant,
  output logic        rmw_write_req,
  output logic [3:0]  rmw_sram,
  output logic [7:0]  rmw_macro_addr,
  output logic [63:0] write_data,
  input  logic [63:0] rmw_read_data,

  // STEP END
  input  logic        drain,           // write back partial entries without waiting
  output logic        empty
);

  localparam int ENTRIES = 8;
  localparam int HIGH_WATER = 4;   // partial entries are evicted from this occupancy on

  // ENTRY STATE
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][11:0] entry_addr;
  logic [ENTRIES-1:0][3:0]  entry_mask;
  logic [ENTRIES-1:0][63:0] entry_data;

  // EVICTION PIPELINE
  // The candidate and the RMW stages carry the decoded SRAM index and macro address, so that
  // no entry select lies on the way to the macro enables. The macro inputs are registered in the
  // arbiter, so the read data of an RMW returns two cycles after its grant.
  logic        cand_valid;
  logic [2:0]  cand_index;
  logic        cand_full;
  logic [3:0]  cand_sram;
  logic [7:0]  cand_macro_addr;
  logic        read_valid;          // RMW read in the macro input register
  logic [2:0]  read_index;
  logic [3:0]  read_sram;
  logic [7:0]  read_macro_addr;
  logic        data_valid;          // RMW read data at the macro output
  logic [2:0]  data_index;
  logic [3:0]  data_sram;
  logic [7:0]  data_macro_addr;
  logic        merge_valid;         // RMW write of the merged word
  logic [2:0]  merge_index;
  logic [3:0]  merge_sram;
  logic [7:0]  merge_macro_addr;
  logic [63:0] rmw_word;

  logic [ENTRIES-1:0] entry_busy;

  always_comb begin
    entry_busy = '0;
    if (cand_valid)
      entry_busy[cand_index] = 1'b1;
    if (read_valid)
      entry_busy[read_index] = 1'b1;
    if (data_valid)
      entry_busy[data_index] = 1'b1;
    if (merge_valid)
      entry_busy[merge_index] = 1'b1;
  end

  // INSERT SOURCE
  // A write is accepted in one cycle and lands in its entry in the next. The accept cycle does the
  // compare, the allocation and the source pick, so the landing cycle drives the entry clock gates from
  // registers. The source holds the write's fields through the landing cycle, and the data is taken from
  // there.
  logic        served_turn;
  logic        pick_served;
  logic        insert_valid;
  logic [3:0]  insert_mask;

  assign pick_served = served_wr_valid & (~local_wr_valid | served_turn);
  assign insert_valid = local_wr_valid | served_wr_valid;
  assign insert_mask = pick_served ? served_wr_mask : local_wr_mask;

  // LANDING WRITE
  logic [ENTRIES-1:0] landing;           // entry written in this cycle
  logic               landing_served;
  logic [11:0]        landing_addr;
  logic [3:0]         landing_mask;

  // INSERT MATCH AND ALLOCATION
  // An entry whose read-modify-write ends in this cycle is no longer matched, and one whose write
  // comes in the next cycle is not merged into, because the landing lanes would miss that write.
  // Such a write takes a new entry. A full entry is not evicted in the cycle that a write lands in it.
  logic [ENTRIES-1:0] retire_now;
  logic [ENTRIES-1:0] retire_next;
  logic [ENTRIES-1:0] local_insert_match;
  logic [ENTRIES-1:0] served_insert_match;
  logic [ENTRIES-1:0] insert_match;
  logic [ENTRIES-1:0] free_first;
  logic               any_free;
  logic               local_hit;
  logic               served_hit;
  logic               local_accept;
  logic               served_accept;
  logic               local_landing_match;
  logic               served_landing_match;
  logic               insert_hit;
  logic               insert_drop;
  logic               insert_accept;
  logic               insert_store;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retire_now[e] = merge_valid & (merge_index == 3'(e));
      retire_next[e] = data_valid & (data_index == 3'(e));
    end
  end

  assign local_landing_match = landing_addr == local_wr_addr;
  assign served_landing_match = landing_addr == served_wr_addr;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      local_insert_match[e] = ((entry_valid[e] & ~retire_now[e] & (entry_addr[e] == local_wr_addr))
                             | (landing[e] & local_landing_match))
                            & ~retire_next[e];
      served_insert_match[e] = ((entry_valid[e] & ~retire_now[e] & (entry_addr[e] == served_wr_addr))
                              | (landing[e] & served_landing_match))
                             & ~retire_next[e];
    end
  end

  assign insert_match = pick_served ? served_insert_match : local_insert_match;

  // Entries freed in this cycle are allocated from the next cycle on.
  always_comb begin
    free_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e] && !landing[e])
        free_first = ENTRIES'(1) << e;
    end
  end

  assign any_free = |free_first;
  assign local_hit = |local_insert_match;
  assign served_hit = |served_insert_match;

  // An empty mask or an array without SRAM is accepted and discarded.
  logic local_drop;
  logic served_drop;

  assign local_drop = (local_wr_mask == 4'd0) | (local_wr_addr[11:7] > 5'd19);
  assign served_drop = (served_wr_mask == 4'd0) | (served_wr_addr[11:7] > 5'd19);

  assign local_accept = local_drop | local_hit | any_free;
  assign served_accept = served_drop | served_hit | any_free;

  assign insert_hit = pick_served ? served_hit : local_hit;
  assign insert_drop = pick_served ? served_drop : local_drop;
  assign insert_accept = insert_valid & (pick_served ? served_accept : local_accept);
  assign insert_store = insert_accept & ~insert_drop;

  assign local_wr_ready = local_wr_valid & ~pick_served & local_accept;
  assign served_wr_ready = pick_served & served_accept;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      served_turn <= 1'b0;
    else if (local_wr_valid & served_wr_valid & insert_accept)
      served_turn <= ~pick_served;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      landing <= '0;
    else
      landing <= {ENTRIES{insert_store}} & (insert_hit ? insert_match : free_first);
  end

  always_ff @(posedge clk_core) begin
    landing_served <= pick_served;
    landing_addr <= pick_served ? served_wr_addr : local_wr_addr;
    landing_mask <= insert_mask;
  end

  // ENTRY DATA
  // Every lane of every entry has its own clock gate, so a merge loads only the lanes it carries.
  logic [63:0] landing_data;

  assign landing_data = landing_served ? served_wr_data : local_wr_data;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    for (genvar l = 0; l < 4; l++) begin : gen_lane
      logic        lane_clk;
      logic [15:0] lane_word;

      lbm_clock_gate u_gate (
        .clk(clk_core),
        .enable(landing[e] & landing_mask[l]),
        .test_enable(test_mode),
        .gclk(lane_clk)
      );

      always_ff @(posedge lane_clk)
        lane_word <= landing_data[16*l +: 16];

      assign entry_data[e][16*l +: 16] = lane_word;
    end
  end

  // HAZARD TRACKER
  logic [ENTRIES-1:0] served_match;
  logic [ENTRIES-1:0] local_match;

  // The landing write is pending from the cycle after its accept, as an entry is.
  logic served_rd_landing;
  logic local_rd_landing;

  assign served_rd_landing = landing_addr == served_rd_addr;
  assign local_rd_landing = landing_addr == local_rd_addr;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      served_match[e] = (entry_valid[e] & (entry_addr[e] == served_rd_addr)) | (landing[e] & served_rd_landing);
      local_match[e] = (entry_valid[e] & (entry_addr[e] == local_rd_addr)) | (landing[e] & local_rd_landing);
    end
  end

  assign served_rd_hit = |served_match;
  assign local_rd_hit = |local_match;

  // CANDIDATE SELECTION
  // Entries that a waiting read matched in the previous cycle go first, then full entries, then partial
  // ones under pressure or at the step's end. The demand is registered to keep the hazard compare off
  // this path, which costs a waiting read one cycle.
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] demanded;
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] eligible;
  logic [3:0]         occupancy;
  logic               pressure;
  logic               pick_valid;
  logic [2:0]         pick_index;
  logic               cand_load;

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      available[e] = entry_valid[e] & ~entry_busy[e];
      full[e] = entry_mask[e] == 4'hF;
      occupancy = occupancy + 4'(entry_valid[e]);
    end
  end

  // The occupancy count is registered too. Evicting partial entries one cycle late changes nothing.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      demanded <= '0;
      pressure <= 1'b0;
    end else begin
      demanded <= (served_match & {ENTRIES{served_rd_check}}) | (local_match & {ENTRIES{local_rd_check}});
      pressure <= occupancy >= 4'(HIGH_WATER);
    end
  end

  always_comb begin
    if (|(available & demanded))
      eligible = available & demanded;
    else if (|(available & full))
      eligible = available & full;
    else if (pressure || drain)
      eligible = available;
    else
      eligible = '0;
  end

  always_comb begin
    pick_valid = |eligible;
    pick_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (eligible[e])
        pick_index = 3'(e);
    end
  end

  assign cand_load = ~cand_valid | evict_grant;

  logic [3:0] pick_sram;
  logic [7:0] pick_macro_addr;

  lbm_part_decode u_pick_decode (
    .addr(entry_addr[pick_index]),
    .sram(pick_sram),
    .sram_addr(pick_macro_addr)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      if (cand_load)
        cand_valid <= pick_valid;
      read_valid <= evict_grant & ~evict_write;
      data_valid <= read_valid;
      merge_valid <= data_valid;
    end
  end

  // A merge into the picked entry in the same cycle can only complete its mask, and a full entry
  // registered as partial is still written correctly by the read-modify-write.
  always_ff @(posedge clk_core) begin
    if (cand_load) begin
      cand_index <= pick_index;
      cand_full <= full[pick_index];
      cand_sram <= pick_sram;
      cand_macro_addr <= pick_macro_addr;
    end
    read_index <= cand_index;
    read_sram <= cand_sram;
    read_macro_addr <= cand_macro_addr;
    data_index <= read_index;
    data_sram <= read_sram;
    data_macro_addr <= read_macro_addr;
    merge_index <= data_index;
    merge_sram <= data_sram;
    merge_macro_addr <= data_macro_addr;
    rmw_word <= rmw_read_data;
  end

  // EVICTION REQUESTS
  assign evict_req = cand_valid & ~(cand_full & landing[cand_index]);
  assign evict_write = cand_full;
  assign evict_sram = cand_sram;
  assign evict_macro_addr = cand_macro_addr;
  assign rmw_write_req = merge_valid;
  assign rmw_sram = merge_sram;
  assign rmw_macro_addr = merge_macro_addr;

  // WRITE DATA
  // One macro write per cycle, so every SRAM takes its write data from this bus. It is registered
  // with the macro controls in the arbiter.
  logic [2:0]  write_index;
  logic [3:0]  write_mask;
  logic [63:0] write_entry;

  assign write_index = merge_valid ? merge_index : cand_index;
  assign write_mask = merge_valid ? entry_mask[merge_index] : 4'hF;
  assign write_entry = entry_data[write_index];

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < 4; l++)
      write_data[16*l +: 16] <= write_mask[l] ? write_entry[16*l +: 16] : rmw_word[16*l +: 16];
  end

  // An entry leaves in the cycle that its macro write is registered in the arbiter.
  assign empty = ~|entry_valid;

  // ENTRY CONTROL
  // A landing entry never retires in the same cycle, so its old lanes are kept whenever it is valid.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (landing[e])
          entry_valid[e] <= 1'b1;
        else if (evict_grant & evict_write & (cand_index == 3'(e)))
          entry_valid[e] <= 1'b0;
        else if (retire_now[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (landing[e]) begin
        entry_addr[e] <= landing_addr;
        entry_mask[e] <= (entry_valid[e] ? entry_mask[e] : 4'd0) | landing_mask;
      end
    end
  end

endmodule
