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
  // Requests go from a partition to its z neighbours and the links, from the E and W links on to N and S,
  // from every link to the partitions, and from the bridge to the partitions and the sequencer. Responses
  // take the reverse paths, and the sequencer answers the bridge. No other path is built.
  function automatic logic has_path(input int dest, input int source, input int vc);
    logic partition_source;
    partition_source = source < 8;
    if (dest < 8) begin
      return source == dest - 1 || source == dest + 1 || (source >= 8 && source <= 11) ||
             (source == 12 && vc == 0);
    end
    if (dest == 8 || dest == 9) begin
      return partition_source || ((source == 10 || source == 11) && vc == 0);
    end
    if (dest == 10 || dest == 11) begin
      return partition_source || ((source == 8 || source == 9) && vc == 1);
    end
    if (dest == 12) begin
      return (partition_source || source == 13) && vc == 1;
    end
    return source == 12 && vc == 0;
  endfunction

  // SHARED PATHS
  // Partitions reach the links and the bridge, and the links and the bridge reach the partitions, each
  // through one shared path. A group arbiter picks one flit of its group per cycle, and only that flit
  // competes at the outputs behind the shared path. Links carry far less than the partitions' ports, and
  // the shared paths halve the crossbar.
  function automatic logic shared(input int dest, input int source);
    return (source < 8 && dest >= 8 && dest <= 12) || (source >= 8 && source <= 12 && dest < 8);
  endfunction

  // Round robin: the first request at or above the pointer, else the first request.
  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] request,
                                                       input logic [3:0] pointer);
    logic [NUM_PORTS-1:0] pick;
    pick = '0;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (request[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (request[i] && i >= int'(pointer)) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  // STORED FIELDS
  // The source field is the input port and the destination field the output port, so neither is stored.
  // Bits that no legal flit through a port carries are stored as zero, and synthesis drops their registers.
  function automatic logic [31:0] request_keep(input int source);
    logic [31:0] keep;
    keep = 32'hFFFF_FFFF;
    keep[24:21] = 4'd0;
    if (source == 8 || source == 9 || source == 12) begin
      keep[16:12] = 5'd0;
    end
    return keep;
  endfunction

  // A response type is RESP or RESP_ERR, which differ in bit 30.
  function automatic logic [31:0] response_keep(input int source);
    logic [31:0] keep;
    keep = 32'h5FFE_0000;
    keep[24:21] = 4'd0;
    // Forwarded link responses name the requester partition in route[4:2].
    if (source == 8 || source == 9) begin
      keep[16:14] = 3'b111;
    end
    return keep;
  endfunction

  function automatic logic [63:0] data_keep(input int port);
    return port == 13 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [31:0] output_keep(input int dest);
    logic [31:0] keep;
    keep = 32'hFFFF_FFFF;
    keep[28:21] = 8'd0;
    if (dest < 8) begin
      keep[16:12] = 5'd0;
    end
    if (dest == 12) begin
      keep[16:0] = 17'd0;
    end
    if (dest == 13) begin
      keep[16:8] = 9'd0;
    end
    return keep;
  endfunction

  // Partitions and the bridge hold two flits per VC, the links and the sequencer one.
  function automatic logic [1:0] receiver_depth(input int dest);
    return dest < 8 || dest == 12 ? 2'(BUF_DEPTH) : 2'(SWITCH_DEPTH);
  endfunction

  // OUTPUT CREDITS
  logic [NUM_PORTS-1:0][1:0][1:0] credit_count;
  logic [NUM_PORTS-1:0]           request_credit;
  logic [NUM_PORTS-1:0]           response_credit;

  // INPUT BUFFERS AND VC SELECTION
  logic [NUM_PORTS-1:0]           offer_vc;
  logic [NUM_PORTS-1:0][31:0]     offer_head;
  logic [NUM_PORTS-1:0][63:0]     offer_data;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] offer_to;
  logic [NUM_PORTS-1:0]           granted;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    logic        valid0;
    logic        valid1;
    logic [31:0] head0;
    logic [63:0] data0;
    logic [31:0] head1;
    logic [63:0] data1;
    logic        push0;
    logic        push1;
    logic        pop0;
    logic        pop1;
    logic [1:0]  eligible;
    logic        last_vc;

    assign push0 = in_valid[i] && !head_vc(in_head[i]);
    assign push1 = in_valid[i] && head_vc(in_head[i]);

    // REQUEST BUFFER
    // The sender's credit keeps a push away from a full buffer.
    if (i != PORT_SEQ) begin : g_vc0
      logic clock0;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          valid0 <= 1'b0;
        end else begin
          valid0 <= push0 || (valid0 && !pop0);
        end
      end

      lbm_clock_gate u_gate0 (
        .clk(clk_core),
        .enable(push0),
        .test_enable(test_mode),
        .gclk(clock0)
      );

      always_ff @(posedge clock0) begin
        head0 <= in_head[i] & request_keep(i);
        data0 <= in_data[i] & data_keep(i);
      end
    end else begin : g_no_vc0
      assign valid0 = 1'b0;
      assign head0 = '0;
      assign data0 = '0;
    end

    // RESPONSE BUFFER
    if (i != PORT_NOC) begin : g_vc1
      logic clock1;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          valid1 <= 1'b0;
        end else begin
          valid1 <= push1 || (valid1 && !pop1);
        end
      end

      lbm_clock_gate u_gate1 (
        .clk(clk_core),
        .enable(push1),
        .test_enable(test_mode),
        .gclk(clock1)
      );

      always_ff @(posedge clock1) begin
        head1 <= in_head[i] & response_keep(i);
        data1 <= in_data[i] & data_keep(i);
      end
    end else begin : g_no_vc1
      assign valid1 = 1'b0;
      assign head1 = '0;
      assign data1 = '0;
    end

    // VC SELECTION
    // Each input offers one flit per cycle. A flit is eligible only when its output holds a credit of
    // its VC, so a blocked request never hides a response.
    logic [NUM_PORTS-1:0] to_request;
    logic [NUM_PORTS-1:0] to_response;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_offer
      assign to_request[o] = has_path(o, i, 0) && valid0 && head_dest(head0) == 4'(o) && request_credit[o];
      assign to_response[o] = has_path(o, i, 1) && valid1 && head_dest(head1) == 4'(o) && response_credit[o];
      assign offer_to[o][i] = offer_vc[i] ? to_response[o] : to_request[o];
    end

    assign eligible[0] = |to_request;
    assign eligible[1] = |to_response;
    assign offer_vc[i] = eligible[1] && (!eligible[0] || !last_vc);
    assign offer_head[i] = offer_vc[i] ? {1'b1, head1[30], !head1[30], head1[28:0]} : head0;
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

  // GROUP ARBITERS
  // Partitions form one group towards ports 8 to 12, and ports 8 to 12 one group towards the partitions.
  // A pointer moves past a member once its flit is granted.
  logic [NUM_PORTS-1:0] near_request;
  logic [NUM_PORTS-1:0] far_request;
  logic [NUM_PORTS-1:0] near_pick;
  logic [NUM_PORTS-1:0] far_pick;
  logic [NUM_PORTS-1:0] pick;
  logic [3:0]           near_pointer;
  logic [3:0]           far_pointer;
  logic [31:0]          near_head;
  logic [63:0]          near_data;
  logic [31:0]          far_head;
  logic [63:0]          far_data;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_group_request
    logic [NUM_PORTS-1:0] to_group;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_dest
      assign to_group[o] = shared(o, i) && offer_to[o][i];
    end

    assign near_request[i] = i < 8 && |to_group;
    assign far_request[i] = i >= 8 && |to_group;
  end

  assign near_pick = round_robin(near_request, near_pointer);
  assign far_pick = round_robin(far_request, far_pointer);
  assign pick = near_pick | far_pick;

  always_comb begin
    near_head = '0;
    near_data = '0;
    far_head = '0;
    far_data = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (near_pick[i]) begin
        near_head = near_head | offer_head[i];
        near_data = near_data | offer_data[i];
      end
      if (far_pick[i]) begin
        far_head = far_head | offer_head[i];
        far_data = far_data | offer_data[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      near_pointer <= 4'd0;
      far_pointer <= 4'd8;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (near_pick[i] && granted[i]) begin
          near_pointer <= 4'(i + 1);
        end
        if (far_pick[i] && granted[i]) begin
          far_pointer <= i == 12 ? 4'd8 : 4'(i + 1);
        end
      end
    end
  end

  // OUTPUT ARBITRATION
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [NUM_PORTS-1:0] request;
    logic [3:0]           pointer;
    logic [31:0]          head_mux;
    logic [63:0]          data_mux;
    logic [3:0]           source;
    logic                 vc_mux;
    logic                 via_group;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_request
      if (shared(o, i)) begin : g_shared
        assign request[i] = offer_to[o][i] && pick[i];
      end else begin : g_direct
        assign request[i] = offer_to[o][i];
      end
    end

    assign grant[o] = round_robin(request, pointer);

    always_comb begin
      head_mux = '0;
      data_mux = '0;
      source = 4'd0;
      vc_mux = 1'b0;
      via_group = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[o][i]) begin
          source = source | 4'(i);
          vc_mux = vc_mux | offer_vc[i];
          if (shared(o, i)) begin
            via_group = 1'b1;
          end else begin
            head_mux = head_mux | offer_head[i];
            data_mux = data_mux | offer_data[i];
          end
        end
      end
      if (via_group) begin
        head_mux = head_mux | (o < 8 ? far_head : near_head);
        data_mux = data_mux | (o < 8 ? far_data : near_data);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pointer <= 4'd0;
        out_valid[o] <= 1'b0;
        credit_count[o] <= {receiver_depth(o), receiver_depth(o)};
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

    // The output registers hold inverted values. The library flop has an inverted output only, which then
    // drives the port without an inverter per bit.
    logic [31:0] head_held_n;
    logic [63:0] data_held_n;

    always_ff @(posedge clk_core) begin
      head_held_n <= ~((head_mux & output_keep(o)) | {3'd0, 4'(o), source, 21'd0});
      data_held_n <= ~(data_mux & data_keep(o));
    end

    assign out_head[o] = ~head_held_n;
    assign out_data[o] = ~data_held_n;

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
