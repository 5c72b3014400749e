// NoC bridge bench: packets, bad packets, store-and-forward, and each reset alone in mid-packet.
`timescale 1ps / 1ps
module noc_bridge_tb;
  import lbm_pkg::*;

  int core_period = 1000;
  int noc_period = 800;
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%d", core_period)) begin end
    if ($value$plusargs("noc_period=%d", noc_period)) begin end
  end

  always #(core_period / 2) clk_core = !clk_core;
  always #(noc_period / 2) clk_noc = !clk_noc;

  logic        rst_core_n = 1'b0;
  logic        rst_noc_n = 1'b0;
  logic        noc_in_valid;
  logic [63:0] noc_in_data;
  logic        noc_in_ready;
  logic        noc_out_valid;
  logic [63:0] noc_out_data;
  logic        noc_out_ready;
  logic        sw_out_valid;
  logic [31:0] sw_out_head;
  logic [63:0] sw_out_data;
  logic        sw_out_pending;
  logic [1:0]  sw_out_credit;
  logic        sw_in_valid;
  logic [31:0] sw_in_head;
  logic [63:0] sw_in_data;
  logic [1:0]  sw_in_credit;
  logic        reg_rd_valid;
  logic [7:0]  reg_rd_address;
  logic        reg_rd_data_valid;
  logic [31:0] reg_rd_data;
  logic        noc_error;

  lbm_noc_bridge dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_port_n(rst_core_n),
    .test_mode(1'b0),
    .clk_noc(clk_noc),
    .rst_noc_n(rst_noc_n),
    .noc_in_valid(noc_in_valid),
    .noc_in_data(noc_in_data),
    .noc_in_ready(noc_in_ready),
    .noc_out_valid(noc_out_valid),
    .noc_out_data(noc_out_data),
    .noc_out_ready(noc_out_ready),
    .sw_out_valid(sw_out_valid),
    .sw_out_head(sw_out_head),
    .sw_out_data(sw_out_data),
    .sw_out_pending(sw_out_pending),
    .sw_out_credit(sw_out_credit),
    .sw_in_valid(sw_in_valid),
    .sw_in_head(sw_in_head),
    .sw_in_data(sw_in_data),
    .sw_in_credit(sw_in_credit),
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_address(reg_rd_address),
    .reg_rd_data_valid(reg_rd_data_valid),
    .reg_rd_data(reg_rd_data),
    .noc_error(noc_error)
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

  // SWITCH SIDE
  // Memory of all partitions and the sequencer's registers. Reads are answered after a random delay,
  // so responses of one packet come back out of order.
  logic [63:0] memory [int];
  logic [31:0] registers [int];
  logic [95:0] pending [$];
  int          pending_due [$];
  int          returns [$];
  int          credit;
  int          cycle = 0;
  int          error_pulses = 0;
  int          writes_seen = 0;
  int          writes_unacknowledged = 0;
  int          ctrl_writes = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (noc_error) error_pulses++;
    if (!rst_core_n) begin
      credit = BUF_DEPTH;
      writes_unacknowledged = 0;
      pending = {};
      pending_due = {};
      returns = {};
      sw_out_credit <= 2'b00;
      sw_in_valid <= 1'b0;
    end else begin
      credit += int'(sw_in_credit[1]);
      sw_out_credit <= 2'b00;
      if (returns.size() > 0 && returns[0] <= cycle) begin
        void'(returns.pop_front());
        sw_out_credit <= 2'b01;
      end
      if (sw_out_valid) begin
        int key;
        key = int'(head_dest(sw_out_head)) * 4096 + int'(head_addr(sw_out_head));
        returns.push_back(cycle + $urandom % 3);
        if (returns.size() > SWITCH_DEPTH) begin
          $display("FAIL bridge sent without credit");
          errors++;
        end
        if (!sw_out_pending) begin
          $display("FAIL bridge sent without its pending flag");
          errors++;
        end
        case (head_type(sw_out_head))
          FT_WR: begin
            memory[key] = sw_out_data;
            writes_seen++;
          end
          // A write to CTRL must find every earlier write acknowledged. Acknowledgements come back late and
          // out of order with read responses.
          FT_REGWR: begin
            registers[int'(sw_out_head[7:0])] = sw_out_data[31:0];
            if (sw_out_head[7:0] == 8'h00 && writes_unacknowledged != 0) begin
              $display("FAIL CTRL written with %0d earlier writes unacknowledged", writes_unacknowledged);
              errors++;
            end
            if (sw_out_head[7:0] == 8'h00) ctrl_writes++;
            writes_unacknowledged++;
            pending.push_back({make_head(FT_RESP, PORT_NOC, PORT_SEQ, head_tag(sw_out_head), 5'd0, 12'd0), 64'd0});
            pending_due.push_back(cycle + 2 + $urandom % 20);
          end
          FT_RD: begin
            pending.push_back({make_head(FT_RESP, PORT_NOC, head_dest(sw_out_head), head_tag(sw_out_head), 5'd0, 12'd0),
                               memory.exists(key) ? memory[key] : 64'd0});
            pending_due.push_back(cycle + 2 + $urandom % 12);
          end
          default: begin
            $display("FAIL unexpected flit %08x", sw_out_head);
            errors++;
          end
        endcase
      end
      sw_in_valid <= 1'b0;
      for (int n = 0; n < pending.size(); n++) begin
        if (pending_due[n] <= cycle && credit > 0) begin
          sw_in_valid <= 1'b1;
          sw_in_head <= pending[n][95:64];
          sw_in_data <= pending[n][63:0];
          if (head_src(pending[n][95:64]) == PORT_SEQ && head_tag(pending[n][95:64]) == 4'hF) writes_unacknowledged--;
          pending.delete(n);
          pending_due.delete(n);
          credit--;
          break;
        end
      end
    end
  end

  int errors = 0;

  // SEQUENCER READ PORT
  // A register read must find every earlier register write acknowledged. The data follows two cycles
  // after the read, as from the sequencer.
  logic       read_held = 1'b0;
  logic [7:0] read_address;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_held <= 1'b0;
      reg_rd_data_valid <= 1'b0;
    end else begin
      if (reg_rd_valid && writes_unacknowledged != 0) begin
        $display("FAIL register read with %0d earlier writes unacknowledged", writes_unacknowledged);
        errors++;
      end
      read_held <= reg_rd_valid;
      if (reg_rd_valid) read_address <= reg_rd_address;
      reg_rd_data_valid <= read_held;
      if (read_held) begin
        reg_rd_data <= registers.exists(int'(read_address)) ? registers[int'(read_address)] : 32'd0;
      end
    end
  end

  function automatic logic [63:0] pattern(input int partition, input int array, input int word);
    return {16'hB0B0, 8'(partition), 8'(array), 32'(word)};
  endfunction

  task automatic load_pattern(input int partition, input int array, input int word, input int count);
    host.words = {};
    for (int k = 0; k < count; k++) host.words.push_back(pattern(partition, array, (word + k) % 128));
    host.load(partition, array, word);
  endtask

  task automatic check_read(input int partition, input int array, input int word, input int count);
    host.read_words(partition, array, word, count);
    for (int k = 0; k < count && k < host.words.size(); k++) begin
      if (host.words[k] !== pattern(partition, array, (word + k) % 128)) begin
        $display("FAIL read p%0d a%0d w%0d: %016x", partition, array, (word + k) % 128, host.words[k]);
        errors++;
      end
    end
  endtask

  task automatic check_register(input int address, input logic [31:0] value);
    logic [31:0] got;
    host.read_register(address, got);
    if (got !== value) begin
      $display("FAIL register %02x: %08x expected %08x", address, got, value);
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic noc_reset(input int cycles);
    @(negedge clk_noc);
    rst_noc_n = 1'b0;
    host.flush();
    repeat (cycles) @(negedge clk_noc);
    host.flush();
    rst_noc_n = 1'b1;
  endtask

  initial begin
    int errors_before;
    int ready_cycle;
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;

    // PACKETS
    host.write_register(8'h01, 32'h3FC0_0000);
    check_register(8'h01, 32'h3FC0_0000);
    load_pattern(3, 7, 0, 128);
    load_pattern(0, 19, 120, 16);
    check_read(3, 7, 5, 8);
    check_read(3, 7, 127, 1);
    check_read(0, 19, 124, 8);
    for (int k = 0; k < 8; k++) check_read(3, 7, k * 11, 1 + k);

    // RUN AFTER CONFIGURATION WRITES
    // The rate, the step count and the run command back to back, then a read while acknowledgements
    // are still due. The fake switch side fails a CTRL write that overtakes an acknowledgement.
    for (int k = 0; k < 4; k++) begin
      host.write_register(8'h01, 32'h3F00_0000 + k);
      host.write_register(8'h02, 32'd2 + k);
      host.write_register(8'h00, 32'd1);
      check_read(3, 7, 0, 2);
    end
    check_register(8'h01, 32'h3F00_0003);
    check_register(8'h00, 32'd1);
    if (ctrl_writes != 4) begin
      $display("FAIL %0d of 4 CTRL writes reached the sequencer", ctrl_writes);
      errors++;
    end
    host.write_register(8'h01, 32'h3FC0_0000);

    // BAD PACKETS
    errors_before = error_pulses;
    host.send({4'h7, 8'd3, 52'd0});
    repeat (3) host.send(64'hFFFF);
    host.send(host.header(1, 2, 1, 20, 0, 0, 0));
    repeat (2) host.send(64'hEEEE);
    host.send(host.header(2, 1, 1, 0, 0, 0, 0));
    host.send(64'hDDDD);
    host.send(host.header(2, 0, 1, 0, 0, 8, 0));
    host.send(host.header(3, 2, 0, 0, 0, 0, 1));
    repeat (2) host.send(64'hCCCC);
    host.send(host.header(1, 0, 1, 0, 0, 0, 0));
    check_register(8'h01, 32'h3FC0_0000);
    if (error_pulses - errors_before != 6) begin
      $display("FAIL %0d error pulses for 6 bad packets", error_pulses - errors_before);
      errors++;
    end
    if (memory.exists(1 * 4096 + 20 * 128) || host.received.size() != 0) begin
      $display("FAIL a bad packet had an effect");
      errors++;
    end

    // CORE RESET IN AN INBOUND PACKET
    // The rest of the packet is dropped by its length, and the next packet is served.
    writes_seen = 0;
    fork
      load_pattern(5, 2, 0, 100);
      begin
        wait (writes_seen >= 30);
        core_reset(8);
      end
    join
    if (writes_seen >= 100) begin
      $display("FAIL the cut packet was written whole");
      errors++;
    end
    memory.delete(5 * 4096 + 2 * 128 + 99);
    check_register(8'h01, 32'h3FC0_0000);
    check_read(0, 19, 124, 8);
    if (memory.exists(5 * 4096 + 2 * 128 + 99)) begin
      $display("FAIL a word after the cut was written");
      errors++;
    end

    // CORE RESET IN AN OUTBOUND PACKET
    // A packet whose header has left is completed; one not yet started is dropped.
    host.ready_percent = 100;
    host.send(host.header(2, 0, 3, 7, 40, 7, 0));
    wait (host.received.size() == 1);
    host.ready_percent = 0;
    repeat (3) @(posedge clk_noc);
    core_reset(8);
    repeat (20) @(posedge clk_noc);
    host.ready_percent = 70;
    host.wait_words(9, 200);
    if (host.received.size() != 9) begin
      $display("FAIL started packet not completed after a core reset: %0d words", host.received.size());
      errors++;
    end else begin
      void'(host.received.pop_front());
      for (int k = 0; k < 8; k++) begin
        logic [63:0] value;
        value = host.received.pop_front();
        if (value !== pattern(3, 7, 40 + k)) begin
          $display("FAIL word %0d of the completed packet: %016x", k, value);
          errors++;
        end
      end
    end
    // With ready low the first packet is offered at once and must complete, the second waits whole.
    host.ready_percent = 0;
    host.send(host.header(2, 0, 3, 7, 60, 3, 0));
    host.send(host.header(2, 0, 3, 7, 70, 1, 0));
    repeat (60) @(posedge clk_noc);
    core_reset(8);
    host.ready_percent = 70;
    repeat (60) @(posedge clk_noc);
    if (host.received.size() != 5 || host.received[0] !== {4'h2, 8'd4, 3'd3, 5'd7, 7'd60, 4'd3, 33'd0}) begin
      $display("FAIL after a core reset %0d words arrived, expected the offered packet of 5", host.received.size());
      errors++;
    end
    host.flush();
    check_read(3, 7, 60, 4);

    // NOC RESET IN AN OUTBOUND PACKET
    // The response being assembled and the reads before the reset are dropped.
    host.send(host.header(2, 0, 3, 7, 10, 7, 0));
    repeat (4) @(posedge clk_noc);
    noc_reset(8);
    repeat (40) @(posedge clk_noc);
    if (host.received.size() != 0) begin
      $display("FAIL response words after a NoC reset");
      errors++;
      host.flush();
    end
    check_read(3, 7, 10, 8);

    // NOC RESET IN AN INBOUND PACKET
    fork
      begin
        host.words = {};
        for (int k = 0; k < 60; k++) host.words.push_back(64'hDEAD);
        host.send(host.header(1, 60, 6, 1, 0, 0, 0));
        for (int k = 0; k < 20; k++) host.send(64'hDEAD);
      end
    join
    noc_reset(8);
    load_pattern(6, 1, 0, 4);
    check_read(6, 1, 0, 4);
    check_register(8'h01, 32'h3FC0_0000);

    // RESETS AT EVERY PHASE OF A READ
    // Whatever arrives must be whole packets, and the next access must be served.
    for (int phase = 0; phase < 24; phase++) begin
      host.send(host.header(2, 0, 3, 7, phase, 7, 0));
      repeat (phase) @(posedge clk_noc);
      if (phase % 3 == 0) core_reset(8);
      else if (phase % 3 == 1) noc_reset(8);
      else fork core_reset(8); noc_reset(8); join
      repeat (80) @(posedge clk_noc);
      if (host.received.size() != 0 && host.received.size() != 9) begin
        $display("FAIL phase %0d: %0d words arrived", phase, host.received.size());
        errors++;
      end
      host.flush();
      check_read(3, 7, 100 + phase, 2);
    end

    // BOTH RESETS, THEN AN ACCESS IN THE FIRST READY CYCLE
    fork
      core_reset(8);
      noc_reset(8);
    join
    ready_cycle = 0;
    fork
      host.send(host.header(4, 0, 0, 0, 0, 0, 8'h01));
      begin
        while (!noc_in_ready) @(posedge clk_noc);
        if (!(noc_in_valid && noc_in_ready)) begin
          $display("FAIL no request waiting at the first ready cycle");
          errors++;
        end
      end
    join
    host.wait_words(2, 200);
    if (host.received.size() != 2) begin
      $display("FAIL access in the first cycle after reset was not served");
      errors++;
    end
    host.flush();

    errors += host.errors;
    $display("noc_bridge: %0d error pulses", error_pulses);
    if (errors == 0) $display("PASS noc_bridge");
    else $display("FAIL noc_bridge errors %0d", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL noc_bridge watchdog");
    $finish;
  end

endmodule
