// NoC host model for the unit benches: sends request packets and collects response packets.
module noc_host (
  input  logic        clk_noc,
  input  logic        noc_in_ready,
  output logic        noc_in_valid,
  output logic [63:0] noc_in_data,
  input  logic        noc_out_valid,
  input  logic [63:0] noc_out_data,
  output logic        noc_out_ready
);

  logic [63:0] received [$];
  logic [63:0] words [$];          // payload of load, result of read_words
  int          errors = 0;
  int          ready_percent = 70;
  int          words_left = 0;
  logic        last_valid = 0;

  initial begin
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    noc_out_ready = 1'b0;
  end

  // RESPONSE SIDE
  // Valid must not fall inside a packet.
  always @(posedge clk_noc) begin
    if (words_left != 0 && last_valid && !noc_out_valid) begin
      $display("FAIL noc_out_valid fell inside a packet");
      errors++;
    end
    if (noc_out_valid && noc_out_ready) begin
      received.push_back(noc_out_data);
      if (words_left == 0) begin
        words_left = int'(noc_out_data[59:52]);
      end else begin
        words_left--;
      end
    end
    last_valid = noc_out_valid;
    noc_out_ready <= ($urandom % 100) < ready_percent;
  end

  // Inputs change at the falling edge, so that no simulator sees them move at the sampling edge.
  bit sending = 0;

  always @(negedge clk_noc) begin
    if (!sending) begin
      noc_in_valid = 1'b0;
    end
  end

  // Drops all framing state, as the router does in a NoC reset.
  task automatic flush();
    received = {};
    words_left = 0;
    last_valid = 0;
  endtask

  task automatic send(input logic [63:0] flit);
    @(negedge clk_noc);
    sending = 1;
    noc_in_valid = 1'b1;
    noc_in_data = flit;
    while (!noc_in_ready) begin
      @(negedge clk_noc);
    end
    @(posedge clk_noc);
    sending = 0;
  endtask

  function automatic logic [63:0] header(input int op, input int length, input int partition, input int array,
                                          input int word, input int count, input int address);
    return {4'(op), 8'(length), 3'(partition), 5'(array), 7'(word), 4'(count), 25'd0, 8'(address)};
  endfunction

  task automatic write_register(input int address, input logic [31:0] value);
    send(header(3, 1, 0, 0, 0, 0, address));
    send({32'd0, value});
  endtask

  task automatic wait_words(input int count, input int limit);
    int cycles = 0;
    while (received.size() < count && cycles < limit) begin
      @(posedge clk_noc);
      cycles++;
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    logic [63:0] head;
    logic [63:0] data;
    send(header(4, 0, 0, 0, 0, 0, address));
    wait_words(2, 2000);
    if (received.size() < 2) begin
      $display("FAIL no response to register read %02x", address);
      errors++;
      value = 'x;
      return;
    end
    head = received.pop_front();
    data = received.pop_front();
    if (head != {4'h4, 8'd1, 44'd0, 8'(address)}) begin
      $display("FAIL register read header %016x", head);
      errors++;
    end
    value = data[31:0];
  endtask

  task automatic load(input int partition, input int array, input int word);
    send(header(1, words.size(), partition, array, word, 0, 0));
    for (int k = 0; k < words.size(); k++) begin
      send(words[k]);
    end
  endtask

  task automatic read_words(input int partition, input int array, input int word, input int count);
    logic [63:0] head;
    send(header(2, 0, partition, array, word, count - 1, 0));
    wait_words(count + 1, 4000);
    words = {};
    if (received.size() < count + 1) begin
      $display("FAIL no response to read of %0d words", count);
      errors++;
      return;
    end
    head = received.pop_front();
    if (head != {4'h2, 8'(count), 3'(partition), 5'(array), 7'(word), 4'(count - 1), 33'd0}) begin
      $display("FAIL read header %016x", head);
      errors++;
    end
    for (int k = 0; k < count; k++) begin
      words.push_back(received.pop_front());
    end
  endtask

endmodule
