// Registered crossbar between the partitions, the face links, the NoC bridge and the sequencer.
module lbm_switch
  import lbm_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic [NUM_PORTS-1:0]       in_valid,
  input  logic [NUM_PORTS-1:0][31:0] in_head,
  input  logic [NUM_PORTS-1:0][63:0] in_data,
  output logic [NUM_PORTS-1:0][1:0]  in_credit,

  output logic [NUM_PORTS-1:0]       out_valid,
  output logic [NUM_PORTS-1:0][31:0] out_head,
  output logic [NUM_PORTS-1:0][63:0] out_data,
  input  logic [NUM_PORTS-1:0][1:0]  out_credit
);

  // CONNECTIVITY
  // A partition sends only to its z neighbours, the links and the bridge. Links forward requests from
  // E and W to N and S, and responses back from N and S to E and W. The bridge talks to the partitions
  // and the sequencer. No other path is built.
  function automatic logic has_path(input int dest, input int source);
    if (dest < 8) begin
      return source == dest - 1 || source == dest + 1 || (source >= 8 && source <= 12);
    end
    if (dest == 8 || dest == 9) begin
      return source < 8 || source == 10 || source == 11;
    end
    if (dest == 10 || dest == 11) begin
      return source < 8 || source == 8 || source == 9;
    end
    if (dest == 12) begin
      return source < 8 || source == 13;
    end
    return source == 12;
  endfunction

  // The bridge sends only requests, the sequencer only responses.
  function automatic logic uses_vc(input int source, input int vc);
    if (source == 12) begin
      return vc == 0;
    end
    if (source == 13) begin
      return vc == 1;
    end
    return 1'b1;
  endfunction

  // Responses carry no route or address, so their header is kept as kind, destination, source and slot.
  function automatic logic [12:0] pack_response(input logic [31:0] head);
    return {head[31:29] == FT_RESP_ERR, head[28:17]};
  endfunction

  function automatic logic [31:0] unpack_response(input logic [12:0] packed_head);
    return {packed_head[12] ? FT_RESP_ERR : FT_RESP, packed_head[11:0], 17'd0};
  endfunction

  // OUTPUT CREDITS
  logic [NUM_PORTS-1:0][1:0][1:0] credit_count;
  logic [NUM_PORTS-1:0]           request_credit;
  logic [NUM_PORTS-1:0]           response_credit;

  // INPUT QUEUES AND VC SELECTION
  logic [NUM_PORTS-1:0]           offer_valid;
  logic [NUM_PORTS-1:0]           offer_vc;
  logic [NUM_PORTS-1:0][3:0]      offer_dest;
  logic [NUM_PORTS-1:0][31:0]     offer_head;
  logic [NUM_PORTS-1:0][63:0]     offer_data;
  logic [NUM_PORTS-1:0]           granted;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    logic [NUM_PORTS-1:0] reachable;
    logic [1:0]           count0;
    logic [1:0]           count1;
    logic [31:0]          head0;
    logic [31:0]          head0_tail;
    logic [63:0]          data0;
    logic [63:0]          data0_tail;
    logic [12:0]          head1;
    logic [12:0]          head1_tail;
    logic [63:0]          data1;
    logic [63:0]          data1_tail;
    logic                 push0;
    logic                 push1;
    logic                 pop0;
    logic                 pop1;
    logic [1:0]           eligible;
    logic                 last_vc;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_reach
      assign reachable[o] = has_path(o, i);
    end

    assign push0 = in_valid[i] && !head_vc(in_head[i]);
    assign push1 = in_valid[i] && head_vc(in_head[i]);

    // REQUEST QUEUE
    // The head stays in entry 0. Each entry is written through its own clock gate.
    if (uses_vc(i, 0)) begin : g_vc0
      logic load0_head;
      logic load0_tail;
      logic clock0_head;
      logic clock0_tail;

      assign load0_head = (push0 && (count0 == 2'd0 || (pop0 && count0 == 2'd1))) || (pop0 && count0 == 2'd2);
      assign load0_tail = push0 && ((count0 == 2'd1 && !pop0) || count0 == 2'd2);

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          count0 <= 2'd0;
        end else begin
          count0 <= count0 + 2'(push0) - 2'(pop0);
        end
      end

      lbm_clock_gate u_gate_head0 (
        .clk(clk_core),
        .enable(load0_head),
        .test_enable(test_mode),
        .gclk(clock0_head)
      );

      lbm_clock_gate u_gate_tail0 (
        .clk(clk_core),
        .enable(load0_tail),
        .test_enable(test_mode),
        .gclk(clock0_tail)
      );

      always_ff @(posedge clock0_head) begin
        if (pop0 && count0 == 2'd2) begin
          head0 <= head0_tail;
          data0 <= data0_tail;
        end else begin
          head0 <= in_head[i];
          data0 <= in_data[i];
        end
      end

      always_ff @(posedge clock0_tail) begin
        head0_tail <= in_head[i];
        data0_tail <= in_data[i];
      end
    end else begin : g_no_vc0
      assign count0 = 2'd0;
      assign head0 = '0;
      assign data0 = '0;
    end

    // RESPONSE QUEUE
    if (uses_vc(i, 1)) begin : g_vc1
      logic load1_head;
      logic load1_tail;
      logic clock1_head;
      logic clock1_tail;

      assign load1_head = (push1 && (count1 == 2'd0 || (pop1 && count1 == 2'd1))) || (pop1 && count1 == 2'd2);
      assign load1_tail = push1 && ((count1 == 2'd1 && !pop1) || count1 == 2'd2);

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          count1 <= 2'd0;
        end else begin
          count1 <= count1 + 2'(push1) - 2'(pop1);
        end
      end

      lbm_clock_gate u_gate_head1 (
        .clk(clk_core),
        .enable(load1_head),
        .test_enable(test_mode),
        .gclk(clock1_head)
      );

      lbm_clock_gate u_gate_tail1 (
        .clk(clk_core),
        .enable(load1_tail),
        .test_enable(test_mode),
        .gclk(clock1_tail)
      );

      always_ff @(posedge clock1_head) begin
        if (pop1 && count1 == 2'd2) begin
          head1 <= head1_tail;
          data1 <= data1_tail;
        end else begin
          head1 <= pack_response(in_head[i]);
          data1 <= in_data[i];
        end
      end

      always_ff @(posedge clock1_tail) begin
        head1_tail <= pack_response(in_head[i]);
        data1_tail <= in_data[i];
      end
    end else begin : g_no_vc1
      assign count1 = 2'd0;
      assign head1 = '0;
      assign data1 = '0;
    end

    // VC SELECTION
    // Each input offers one head per cycle. A head is eligible only when its output holds a credit of
    // its VC, so a blocked request never hides a response.
    logic [3:0] request_dest;
    logic [3:0] response_dest;

    assign request_dest = head_dest(head0);
    assign response_dest = head1[11:8];
    assign eligible[0] = count0 != 2'd0 && reachable[request_dest] && request_credit[request_dest];
    assign eligible[1] = count1 != 2'd0 && reachable[response_dest] && response_credit[response_dest];

    assign offer_valid[i] = |eligible;
    assign offer_vc[i] = eligible[1] && (!eligible[0] || !last_vc);
    assign offer_dest[i] = offer_vc[i] ? response_dest : request_dest;
    assign offer_head[i] = offer_vc[i] ? unpack_response(head1) : head0;
    assign offer_data[i] = offer_vc[i] ? data1 : data0;

    assign pop0 = granted[i] && !offer_vc[i];
    assign pop1 = granted[i] && offer_vc[i];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        last_vc <= 1'b0;
        in_credit[i] <= 2'b00;
      end else begin
        if (granted[i]) begin
          last_vc <= offer_vc[i];
        end
        in_credit[i] <= {pop1, pop0};
      end
    end
  end

  // OUTPUT ARBITRATION
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] upper;
    logic [3:0]           pointer;
    logic [31:0]          head_mux;
    logic [63:0]          data_mux;
    logic                 vc_mux;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_request
      if (has_path(o, i)) begin : g_path
        assign request[i] = offer_valid[i] && offer_dest[i] == 4'(o);
      end else begin : g_no_path
        assign request[i] = 1'b0;
      end
      assign upper[i] = request[i] && i >= pointer;
    end

    // Round robin: the first request at or above the pointer, else the first request.
    always_comb begin
      grant[o] = '0;
      for (int i = NUM_PORTS - 1; i >= 0; i--) begin
        if (request[i]) begin
          grant[o] = '0;
          grant[o][i] = 1'b1;
        end
      end
      for (int i = NUM_PORTS - 1; i >= 0; i--) begin
        if (upper[i]) begin
          grant[o] = '0;
          grant[o][i] = 1'b1;
        end
      end
    end

    always_comb begin
      head_mux = '0;
      data_mux = '0;
      vc_mux = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[o][i]) begin
          head_mux = head_mux | offer_head[i];
          data_mux = data_mux | offer_data[i];
          vc_mux = vc_mux | offer_vc[i];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pointer <= 4'd0;
        out_valid[o] <= 1'b0;
        credit_count[o] <= {2'(BUF_DEPTH), 2'(BUF_DEPTH)};
      end else begin
        out_valid[o] <= |grant[o];
        for (int i = 0; i < NUM_PORTS; i++) begin
          if (grant[o][i]) begin
            pointer <= 4'(i + 1);
          end
        end
        credit_count[o][0] <= credit_count[o][0] + 2'(out_credit[o][0]) -
                              2'(|grant[o] && !vc_mux);
        credit_count[o][1] <= credit_count[o][1] + 2'(out_credit[o][1]) -
                              2'(|grant[o] && vc_mux);
      end
    end

    always_ff @(posedge clk_core) begin
      out_head[o] <= head_mux;
      out_data[o] <= data_mux;
    end

    assign request_credit[o] = credit_count[o][0] != 2'd0;
    assign response_credit[o] = credit_count[o][1] != 2'd0;
  end

  // GRANT RETURN
  always_comb begin
    granted = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      granted = granted | grant[o];
    end
  end

endmodule
