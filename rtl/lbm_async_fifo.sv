// Dual-clock FIFO of 64-bit words with Gray-coded pointers and a clear on each side.
module lbm_async_fifo #(
  parameter int DEPTH_LOG2 = 4
) (
  // WRITE SIDE
  input  logic                  test_mode,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_clear,      // holds the write pointer at zero
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_offset,     // entry above the write pointer
  input  logic [63:0]           wr_data,
  input  logic                  wr_publish,    // advance the write pointer by one entry
  output logic [DEPTH_LOG2:0]   wr_used,       // published entries not yet freed by the reader

  // READ SIDE
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_clear,      // holds the read pointer at zero
  input  logic                  rd_pop,
  output logic [63:0]           rd_data,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [63:0]           storage [DEPTH];
  logic [DEPTH_LOG2:0]   write_pointer;
  logic [DEPTH_LOG2:0]   write_gray;
  logic [DEPTH_LOG2:0]   read_pointer;
  logic [DEPTH_LOG2:0]   read_gray;
  logic [DEPTH_LOG2:0]   read_gray_sync;
  logic [DEPTH_LOG2:0]   write_gray_sync;
  logic [DEPTH_LOG2:0]   write_next;
  logic [DEPTH_LOG2:0]   read_next;
  logic [DEPTH_LOG2-1:0] write_index;

  // STORAGE
  // Each entry is written through its own clock gate.
  assign write_index = write_pointer[DEPTH_LOG2-1:0] + wr_offset;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [63:0] stored;

    lbm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_en && write_index == DEPTH_LOG2'(k)),
      .test_enable(test_mode),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= wr_data;
    end

    assign storage[k] = stored;
  end

  // WRITE POINTER
  // A clear moves the pointer in one step, which the Gray code does not cover. Both sides hold their
  // clear long enough for the other side to see the settled value.
  assign write_next = write_pointer + (DEPTH_LOG2 + 1)'(wr_publish);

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
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_read_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign wr_used = write_pointer - to_binary(read_gray_sync);

  // READ POINTER
  assign read_next = read_pointer + (DEPTH_LOG2 + 1)'(rd_pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  lbm_sync2 #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_write_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign rd_count = to_binary(write_gray_sync) - read_pointer;
  assign rd_data = storage[read_pointer[DEPTH_LOG2-1:0]];

endmodule
