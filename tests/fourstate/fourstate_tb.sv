// Four-state check of the tile's control outputs and status registers after both resets.
`timescale 1ps / 1ps
module fourstate_tb;

  localparam int CORE_HALF = 500;
  localparam int NOC_HALF = 400;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int NOC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REGISTER_TIMEOUT = 400;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;

  // The NoC clock starts 130 ps late, so that no edge of one clock meets an edge of the other.
  always #CORE_HALF clk_core = !clk_core;

  initial begin
    #130;
    forever #NOC_HALF clk_noc = !clk_noc;
  end

  // PORTS
  logic [5:0]  scan_out;
  logic [3:0]  tx_valid;
  logic [3:0]  tx_vc;
  logic [3:0]  tx_up;
  logic [63:0] tx_flit [4];
  logic [1:0]  rx_credit [4];
  logic        noc_in_valid = 1'b0;
  logic [63:0] noc_in_data = 64'd0;
  logic        noc_in_ready;
  logic        noc_out_valid;
  logic [63:0] noc_out_data;

  // Faces N and E see their peer up, S and W see it down.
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
    .link_n_tx_credit(2'd0), .link_n_rx_valid(1'b0), .link_n_rx_vc(1'b0), .link_n_rx_flit(64'd0),
    .link_n_rx_up(1'b1), .link_n_rx_credit(rx_credit[0]),
    .link_s_tx_valid(tx_valid[1]), .link_s_tx_vc(tx_vc[1]), .link_s_tx_flit(tx_flit[1]), .link_s_tx_up(tx_up[1]),
    .link_s_tx_credit(2'd0), .link_s_rx_valid(1'b0), .link_s_rx_vc(1'b0), .link_s_rx_flit(64'd0),
    .link_s_rx_up(1'b0), .link_s_rx_credit(rx_credit[1]),
    .link_e_tx_valid(tx_valid[2]), .link_e_tx_vc(tx_vc[2]), .link_e_tx_flit(tx_flit[2]), .link_e_tx_up(tx_up[2]),
    .link_e_tx_credit(2'd0), .link_e_rx_valid(1'b0), .link_e_rx_vc(1'b0), .link_e_rx_flit(64'd0),
    .link_e_rx_up(1'b1), .link_e_rx_credit(rx_credit[2]),
    .link_w_tx_valid(tx_valid[3]), .link_w_tx_vc(tx_vc[3]), .link_w_tx_flit(tx_flit[3]), .link_w_tx_up(tx_up[3]),
    .link_w_tx_credit(2'd0), .link_w_rx_valid(1'b0), .link_w_rx_vc(1'b0), .link_w_rx_flit(64'd0),
    .link_w_rx_up(1'b0), .link_w_rx_credit(rx_credit[3]),
    .noc_in_valid(noc_in_valid),
    .noc_in_data(noc_in_data),
    .noc_in_ready(noc_in_ready),
    .noc_out_valid(noc_out_valid),
    .noc_out_data(noc_out_data),
    .noc_out_ready(1'b1)
  );

  // OUTPUT CHECKS
  // Control outputs are sampled on the falling edge of their own clock once both resets are released.
  // A flit or a response word is checked only while its valid is high.
  string face_name [4] = '{"n", "s", "e", "w"};
  bit    checking = 1'b0;
  int    errors = 0;
  int    core_samples = 0;
  int    noc_samples = 0;

  task automatic unknown(input string name);
    if (errors < 20) begin
      $display("FAIL %s unknown at %0t ps", name, $time);
    end
    errors++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(tx_valid[k])) unknown({"link_", face_name[k], "_tx_valid"});
        if ($isunknown(tx_up[k])) unknown({"link_", face_name[k], "_tx_up"});
        if ($isunknown(rx_credit[k])) unknown({"link_", face_name[k], "_rx_credit"});
        if (tx_valid[k] === 1'b1 && $isunknown({tx_vc[k], tx_flit[k]})) unknown({"link_", face_name[k], "_tx_flit"});
      end
      if ($isunknown(scan_out)) unknown("scan_out");
    end
  end

  always @(negedge clk_noc) begin
    if (checking) begin
      noc_samples++;
      if ($isunknown(noc_in_ready)) unknown("noc_in_ready");
      if ($isunknown(noc_out_valid)) unknown("noc_out_valid");
      if (noc_out_valid === 1'b1 && $isunknown(noc_out_data)) unknown("noc_out_data");
    end
  end

  // REGISTER READS
  // Every flit that leaves the NoC port is collected. Inputs change on the falling edge of clk_noc.
  logic [63:0] received [$];

  always @(posedge clk_noc) begin
    if (noc_out_valid === 1'b1) begin
      received.push_back(noc_out_data);
    end
  end

  task automatic send(input logic [63:0] flit);
    int cycles = 0;
    @(negedge clk_noc);
    noc_in_valid = 1'b1;
    noc_in_data = flit;
    while (noc_in_ready !== 1'b1 && cycles < REGISTER_TIMEOUT) begin
      @(negedge clk_noc);
      cycles++;
    end
    @(negedge clk_noc);
    noc_in_valid = 1'b0;
    noc_in_data = 64'd0;
    if (cycles == REGISTER_TIMEOUT) begin
      $display("FAIL noc_in_ready stayed low");
      errors++;
    end
  endtask

  task automatic read_register(input logic [7:0] address, input string name);
    int cycles = 0;
    logic [63:0] head;
    logic [63:0] value;
    received = {};
    send({4'h4, 52'd0, address});
    while (received.size() < 2 && cycles < REGISTER_TIMEOUT) begin
      @(posedge clk_noc);
      cycles++;
    end
    if (received.size() < 2) begin
      $display("FAIL no response to the read of %s", name);
      errors++;
      return;
    end
    head = received.pop_front();
    value = received.pop_front();
    if (head !== {4'h4, 8'd1, 44'd0, address}) begin
      $display("FAIL %s response header %016x", name, head);
      errors++;
    end
    if ($isunknown(value)) begin
      $display("FAIL %s reads %016x", name, value);
      errors++;
    end else begin
      $display("%s = %08x", name, value[31:0]);
    end
  endtask

  // SEQUENCE
  // Both resets start low and are held for exactly their minimum lengths.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_HALF / 2);
        rst_core_n = 1'b1;
      end
      begin
        repeat (NOC_RESET_CYCLES) @(posedge clk_noc);
        #(NOC_HALF / 2);
        rst_noc_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    read_register(8'h00, "CTRL");
    read_register(8'h04, "STEP_COUNT");
    read_register(8'h08, "STATUS");
    for (int p = 0; p < 8; p++) begin
      read_register(8'h10 + 8'(p), $sformatf("PART_STATUS %0d", p));
    end

    repeat (20) @(posedge clk_core);
    $display("samples: %0d clk_core, %0d clk_noc", core_samples, noc_samples);
    if (core_samples == 0 || noc_samples == 0) begin
      $display("FAIL no samples");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fourstate");
    end else begin
      $display("FAIL fourstate errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL fourstate watchdog");
    $finish;
  end

endmodule
