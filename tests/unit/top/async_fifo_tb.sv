// Async FIFO bench: random clock ratio, random traffic, each side reset alone in mid-traffic.
`timescale 1ps / 1ps
module async_fifo_tb #(
  parameter int DEPTH = 9
);

  localparam int POINTER_W = $clog2(DEPTH) + 1;

  int write_period;
  int read_period;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    write_period = 700 + $urandom % 700;
    read_period = 700 + $urandom % 700;
    if ($value$plusargs("write_period=%d", write_period)) begin end
    if ($value$plusargs("read_period=%d", read_period)) begin end
    $display("write period %0d ps, read period %0d ps", write_period, read_period);
  end

  always #(write_period / 2) wr_clk = !wr_clk;
  always #(read_period / 2) rd_clk = !rd_clk;

  logic        wr_rst_n = 1'b0;
  logic        wr_clear = 1'b0;
  logic        wr_en = 1'b0;
  logic [63:0] wr_data;
  logic [POINTER_W-1:0] wr_used;
  logic        rd_rst_n = 1'b0;
  logic        rd_clear = 1'b0;
  logic        rd_pop = 1'b0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [POINTER_W-1:0] rd_count;

  lbm_async_fifo #(
    .DEPTH(DEPTH)
  ) dut (
    .test_mode(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_clear(wr_clear),
    .wr_en(wr_en),
    .wr_offset('0),
    .wr_data(wr_data),
    .wr_publish(wr_en),
    .wr_used(wr_used),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(rd_clear),
    .rd_fetch(1'b0),
    .rd_pop(rd_pop),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_count(rd_count)
  );

  int errors = 0;
  int received = 0;
  longint next_write = 0;
  longint next_read = 0;
  bit writing = 0;
  bit reading = 0;

  // WRITER
  always @(negedge wr_clk) begin
    wr_en = writing && wr_rst_n && !wr_clear && wr_used < POINTER_W'(DEPTH) && ($urandom % 100) < 60;
    if (wr_en) begin
      wr_data = 64'(next_write);
      next_write++;
    end
  end

  // READER
  // Values come in order, and after a clear the reader expects the writer's new series. The head
  // register holds one entry more than the storage.
  always @(negedge rd_clk) begin
    rd_pop = reading && rd_rst_n && !rd_clear && rd_valid && ($urandom % 100) < 60;
  end

  always @(posedge rd_clk) begin
    if (rd_pop) begin
      if (rd_data !== 64'(next_read)) begin
        $display("FAIL read %0d expected %0d", rd_data, next_read);
        errors++;
        next_read = longint'(rd_data);
      end
      next_read++;
      received++;
    end
    if (rd_count > POINTER_W'(DEPTH + 1) && rd_rst_n && !rd_clear) begin
      $display("FAIL read count %0d", rd_count);
      errors++;
    end
    if (rd_valid && rd_count == '0) begin
      $display("FAIL head valid with a count of zero");
      errors++;
    end
  end

  // Both sides hold their clear for the time the bridge's handshake gives them.
  task automatic reset_writer(input longint series);
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    repeat (2) @(negedge rd_clk);
    rd_clear = 1'b1;
    repeat (10) @(negedge wr_clk);
    next_write = series;
    wr_rst_n = 1'b1;
    repeat (2) @(negedge rd_clk);
    next_read = series;
    rd_clear = 1'b0;
  endtask

  task automatic reset_reader(input longint series);
    @(negedge rd_clk);
    rd_rst_n = 1'b0;
    repeat (2) @(negedge wr_clk);
    wr_clear = 1'b1;
    repeat (10) @(negedge rd_clk);
    next_read = series;
    rd_rst_n = 1'b1;
    repeat (2) @(negedge wr_clk);
    next_write = series;
    wr_clear = 1'b0;
  endtask

  initial begin
    repeat (8) @(negedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    writing = 1;
    reading = 1;
    for (int round = 1; round <= 6; round++) begin
      repeat (200 + $urandom % 200) @(negedge wr_clk);
      if (round % 2) reset_writer(longint'(round) << 32);
      else reset_reader(longint'(round) << 32);
    end
    repeat (400) @(negedge wr_clk);
    writing = 0;
    repeat (100) @(negedge rd_clk);
    if (rd_count != 0) begin
      $display("FAIL %0d words left", rd_count);
      errors++;
    end
    if (received < 500) begin
      $display("FAIL only %0d words passed", received);
      errors++;
    end
    $display("async_fifo: %0d words passed", received);
    if (errors == 0) $display("PASS async_fifo");
    else $display("FAIL async_fifo errors %0d", errors);
    $finish;
  end

endmodule
