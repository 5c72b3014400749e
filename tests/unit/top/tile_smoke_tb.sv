// Tile smoke test: registers, load and readout over the NoC, steps, link loopback and status.
`timescale 1ps / 1ps
module tile_smoke_tb;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic [5:0] scan_out;

  always #500 clk_core = !clk_core;
  always #400 clk_noc = !clk_noc;

  // FACE LINKS
  // N is looped to S and E to W, as in a column that wraps around.
  logic        tx_valid [4];
  logic        tx_vc [4];
  logic [63:0] tx_flit [4];
  logic        tx_up [4];
  logic [1:0]  rx_credit [4];
  int          peer [4] = '{1, 0, 3, 2};

  logic        noc_in_valid;
  logic [63:0] noc_in_data;
  logic        noc_in_ready;
  logic        noc_out_valid;
  logic [63:0] noc_out_data;
  logic        noc_out_ready;

  lbm_tile dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_noc_n(rst_noc_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .link_n_tx_valid(tx_valid[0]), .link_n_tx_vc(tx_vc[0]), .link_n_tx_flit(tx_flit[0]), .link_n_tx_up(tx_up[0]),
    .link_n_tx_credit(rx_credit[1]), .link_n_rx_valid(tx_valid[1]), .link_n_rx_vc(tx_vc[1]),
    .link_n_rx_flit(tx_flit[1]), .link_n_rx_up(tx_up[1]), .link_n_rx_credit(rx_credit[0]),
    .link_s_tx_valid(tx_valid[1]), .link_s_tx_vc(tx_vc[1]), .link_s_tx_flit(tx_flit[1]), .link_s_tx_up(tx_up[1]),
    .link_s_tx_credit(rx_credit[0]), .link_s_rx_valid(tx_valid[0]), .link_s_rx_vc(tx_vc[0]),
    .link_s_rx_flit(tx_flit[0]), .link_s_rx_up(tx_up[0]), .link_s_rx_credit(rx_credit[1]),
    .link_e_tx_valid(tx_valid[2]), .link_e_tx_vc(tx_vc[2]), .link_e_tx_flit(tx_flit[2]), .link_e_tx_up(tx_up[2]),
    .link_e_tx_credit(rx_credit[3]), .link_e_rx_valid(tx_valid[3]), .link_e_rx_vc(tx_vc[3]),
    .link_e_rx_flit(tx_flit[3]), .link_e_rx_up(tx_up[3]), .link_e_rx_credit(rx_credit[2]),
    .link_w_tx_valid(tx_valid[3]), .link_w_tx_vc(tx_vc[3]), .link_w_tx_flit(tx_flit[3]), .link_w_tx_up(tx_up[3]),
    .link_w_tx_credit(rx_credit[2]), .link_w_rx_valid(tx_valid[2]), .link_w_rx_vc(tx_vc[2]),
    .link_w_rx_flit(tx_flit[2]), .link_w_rx_up(tx_up[2]), .link_w_rx_credit(rx_credit[3]),
    .noc_in_valid(noc_in_valid),
    .noc_in_data(noc_in_data),
    .noc_in_ready(noc_in_ready),
    .noc_out_valid(noc_out_valid),
    .noc_out_data(noc_out_data),
    .noc_out_ready(noc_out_ready)
  );

  noc_host host (
    .clk_noc(clk_noc),
    .noc_in_ready(noc_in_ready),
    .noc_in_valid(noc_in_valid),
    .noc_in_data(noc_in_data),
    .noc_out_valid(noc_out_valid),
    .noc_out_data(noc_out_data),
    .noc_out_ready(noc_out_ready)
  );

  int errors = 0;

  task automatic expect_value(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %016x expected %016x", what, got, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int cycles;
    int checked_with_links;

    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    cycles = 0;
    while (!noc_in_ready && cycles < 100) begin
      @(posedge clk_noc);
      cycles++;
    end
    $display("noc_in_ready after %0d NoC cycles", cycles);

    // CONTROL OUTPUTS KNOWN AFTER RESET
    for (int k = 0; k < 4; k++) begin
      if ((^{tx_valid[k], tx_up[k], rx_credit[k]}) === 1'bx) begin
        $display("FAIL link %0d control output unknown after reset", k);
        errors++;
      end
    end
    if ((^{noc_in_ready, noc_out_valid, scan_out}) === 1'bx) begin
      $display("FAIL NoC or scan output unknown after reset");
      errors++;
    end

    // REGISTERS
    host.write_register(8'h01, 32'h3FC0_0000);
    host.write_register(8'h02, 32'd3);
    host.write_register(8'h03, 32'hF);
    host.read_register(8'h01, value);
    expect_value("OMEGA", value, 32'h3FC0_0000);
    host.read_register(8'h02, value);
    expect_value("STEPS", value, 32'd3);
    host.read_register(8'h08, value);
    expect_value("STATUS", value, {22'd0, 1'b0, 4'd0, 4'hF, 1'b0});

    // LOAD AND READ
    host.words = {};
    for (int k = 0; k < 10; k++) host.words.push_back({32'hA5A5_0000 | k, 32'h1234_0000 | k});
    host.load(2, 0, 0);
    host.read_words(2, 0, 0, 8);
    for (int k = 0; k < 8; k++) begin
      expect_value("p2 a0", host.words[k], {32'hA5A5_0000 | k, 32'h1234_0000 | k});
    end
    host.words = {};
    for (int k = 0; k < 4; k++) host.words.push_back({32'hC0DE_0000 | k, 32'hFEED_0000 | k});
    host.load(5, 19, 126);
    host.read_words(5, 19, 126, 4);
    for (int k = 0; k < 4; k++) begin
      expect_value("p5 a19", host.words[k], {32'hC0DE_0000 | k, 32'hFEED_0000 | k});
    end

    // BAD PACKET
    host.send({4'hF, 8'd2, 52'd0});
    host.send(64'd1);
    host.send(64'd2);
    host.read_register(8'h08, value);
    expect_value("STATUS after bad packet", value[9], 1'b1);
    host.read_register(8'h08, value);
    expect_value("STATUS cleared", value[9], 1'b0);

    // STEPS
    host.write_register(8'h00, 32'd1);
    value = 32'd1;
    while (value[0] === 1'b1) begin
      host.read_register(8'h00, value);
    end
    host.read_register(8'h04, value);
    expect_value("STEP_COUNT", value, 32'd3);
    host.read_register(8'h13, value);
    expect_value("PART_STATUS 3", value, 32'd0);
    $display("remote reads checked with links %0d", dut.remote_reads_checked);

    // STEP WITH OPEN FACES
    // The remote-read checker judges a read only if no flit between a partition and a link, the bridge or
    // the sequencer passed a partition port while the read was on its way. The link loopback keeps such
    // flits moving through every step, so the reads are checked in one more step with all faces open.
    checked_with_links = dut.remote_reads_checked;
    host.write_register(8'h03, 32'h0);
    host.write_register(8'h02, 32'd1);
    host.write_register(8'h00, 32'd1);
    value = 32'd1;
    while (value[0] === 1'b1) begin
      host.read_register(8'h00, value);
    end
    host.read_register(8'h04, value);
    expect_value("STEP_COUNT after open step", value, 32'd4);
    $display("remote reads checked with open faces %0d", dut.remote_reads_checked - checked_with_links);
    if (dut.remote_reads_checked == checked_with_links) begin
      $display("FAIL no remote read was checked");
      errors++;
    end
    errors += host.errors;
    if (errors == 0) $display("PASS tile_smoke");
    else $display("FAIL tile_smoke errors %0d", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tile_smoke watchdog");
    $finish;
  end

endmodule
