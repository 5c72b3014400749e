// Dual-clock FIFO of 64-bit words with Gray-coded pointers, a registered head and a clear on each side.
module lbm_async_fifo #(
  parameter int DEPTH = 16,
  parameter bit LATE_WRITE = 1'b0,    // a write lands in its entry one cycle after it is taken
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int POINTER_W = INDEX_W + 1
) (
  // WRITE SIDE
  input  logic                 test_mode,

  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_clear,      // holds the write pointer at zero
  input  logic                 wr_en,
  input  logic [INDEX_W-1:0]   wr_offset,     // entry above the write pointer
  input  logic [63:0]          wr_data,
  input  logic                 wr_publish,    // advance the write pointer by one entry
  output logic [POINTER_W-1:0] wr_used,       // published entries not yet freed by the reader

  // READ SIDE
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_clear,      // holds the read pointer at zero and empties the head
  input  logic                 rd_fetch,      // load the head even though no published entry is seen
  input  logic                 rd_pop,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  output logic [POINTER_W-1:0] rd_count       // head and published entries behind it
);

  // POINTER CODE
  // Pointers count modulo 2 DEPTH. For a depth that is not a power of two, the code is the middle run of
  // the reflected Gray code, whose first and last words also differ in one bit. The code is inverted where
  // pointer zero has ones, so that the synchronizers' reset value is pointer zero.
  localparam int WRAP = 2 * DEPTH;
  localparam int CODE_OFFSET = ((1 << POINTER_W) - WRAP) / 2;
  localparam logic [POINTER_W-1:0] CODE_ZERO = POINTER_W'(CODE_OFFSET ^ (CODE_OFFSET >> 1));

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] shifted;
    shifted = value + POINTER_W'(CODE_OFFSET);
    return shifted ^ (shifted >> 1) ^ CODE_ZERO;
  endfunction

  function automatic logic [POINTER_W-1:0] to_binary(input logic [POINTER_W-1:0] code);
    logic [POINTER_W-1:0] gray;
    logic [POINTER_W-1:0] value;
    gray = code ^ CODE_ZERO;
    value[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value - POINTER_W'(CODE_OFFSET);
  endfunction

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] value, input logic step);
    if (!step) begin
      return value;
    end
    return value == POINTER_W'(WRAP - 1) ? '0 : value + POINTER_W'(1);
  endfunction

  function automatic logic [POINTER_W-1:0] distance(input logic [POINTER_W-1:0] ahead,
                                                    input logic [POINTER_W-1:0] behind);
    return ahead >= behind ? ahead - behind : ahead + POINTER_W'(WRAP) - behind;
  endfunction

  // Entry of a pointer plus an offset below DEPTH.
  function automatic logic [INDEX_W-1:0] entry_of(input logic [POINTER_W:0] value);
    logic [POINTER_W:0] folded;
    folded = value;
    if (folded >= (POINTER_W + 1)'(DEPTH)) begin
      folded = folded - (POINTER_W + 1)'(DEPTH);
    end
    if (folded >= (POINTER_W + 1)'(DEPTH)) begin
      folded = folded - (POINTER_W + 1)'(DEPTH);
    end
    return INDEX_W'(folded);
  endfunction

  logic [63:0]          storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] read_next;
  logic [INDEX_W-1:0]   write_index;

  // STORAGE
  // Entries are written one at a time at any offset, so each has its own clock gate.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] entry_enable;
  logic [63:0]      entry_word;

  assign write_index = entry_of((POINTER_W + 1)'(write_pointer) + (POINTER_W + 1)'(wr_offset));

  for (genvar k = 0; k < DEPTH; k++) begin : g_select
    assign write_select[k] = wr_en && write_index == INDEX_W'(k);
  end

  // With LATE_WRITE the entry and the word are registered when the write is taken and written in the next
  // cycle, so the gate enables come straight from flops. The writer must then never publish an entry in the
  // cycle that takes its write.
  if (LATE_WRITE) begin : g_late
    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        entry_enable <= '0;
      end else begin
        entry_enable <= write_select;
      end
    end

    always_ff @(posedge wr_clk) begin
      entry_word <= wr_data;
    end
  end else begin : g_direct
    assign entry_enable = write_select;
    assign entry_word = wr_data;
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] stored;

    lbm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(entry_enable[k]),
      .test_enable(test_mode),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_word;
    end

    assign storage[k] = stored;
  end

  // WRITE POINTER
  // A clear moves the pointer in one step, which the Gray code does not cover. Both sides hold their
  // clear long enough for the other side to see the settled value.
  assign write_next = advance(write_pointer, wr_publish);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  lbm_sync2 #(
    .WIDTH(POINTER_W)
  ) u_read_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign wr_used = distance(write_pointer, to_binary(read_gray_sync));

  // READ POINTER AND HEAD
  // The oldest entry is copied into a head register in the reading domain, and the entry is freed for
  // the writer at the copy. The reader decodes only that register, so no path runs from the storage
  // through the reader's logic. rd_fetch loads an entry that the reader knows to be written although its
  // view of the write pointer does not show it, which a clear of the write side can cause.
  logic [POINTER_W-1:0] published;   // published entries not yet in the head
  logic [POINTER_W-1:0] read_step;
  logic                 load;

  // The head is rewritten whenever it is empty or popped, even with nothing published, because only the
  // pointer and the valid bit need the full load condition. A word taken that way is never marked valid.
  assign published = distance(to_binary(write_gray_sync), read_pointer);
  assign load = (published != '0 || rd_fetch) && (!rd_valid || rd_pop);
  assign read_step = advance(read_pointer, 1'b1);
  assign read_next = load ? read_step : read_pointer;

  // A one-hot copy of the read entry selects the head's word, so no pointer decode lies between the
  // storage and the head register.
  logic [DEPTH-1:0] read_select;
  logic [63:0]      read_word;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
      rd_valid <= 1'b0;
    end else begin
      read_pointer <= read_next;
      if (load) begin
        read_gray <= to_gray(read_step);
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      rd_valid <= load || (rd_valid && !rd_pop);
    end
  end

  always_comb begin
    read_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_word = read_word | (storage[k] & {64{read_select[k]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_valid || rd_pop) begin
      rd_data <= read_word;
    end
  end

  lbm_sync2 #(
    .WIDTH(POINTER_W)
  ) u_write_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign rd_count = published + POINTER_W'(rd_valid);

endmodule
