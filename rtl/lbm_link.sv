// Face link controller: two-flit link messages to and from in-tile flits, with peer up handshake.
module lbm_link
  import lbm_pkg::*;
#(
  parameter int LINK_SHARE = 1         // switch input entries per stop and VC
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  face,            // 0 N, 1 S, 2 E, 3 W

  // FACE LINK
  output logic        tx_valid,
  output logic        tx_vc,
  output logic [63:0] tx_flit,
  output logic        tx_up,
  input  logic [1:0]  tx_credit,
  input  logic        rx_valid,
  input  logic        rx_vc,
  input  logic [63:0] rx_flit,
  input  logic        rx_up,
  output logic [1:0]  rx_credit,

  // SWITCH PORT
  output logic        sw_out_valid,
  output logic [31:0] sw_out_head,
  output logic [63:0] sw_out_data,
  output logic [1:0]  sw_out_pending,  // per VC, a flit may be sent in this cycle
  input  logic [1:0]  sw_out_credit,
  input  logic        sw_in_valid,
  input  logic [31:0] sw_in_head,
  input  logic [63:0] sw_in_data,
  output logic [3:0][1:0] sw_in_credit,  // to the stop where the flit entered the switch, by VC

  // STATUS
  output logic        peer_up,
  output logic        link_error       // one-cycle pulse when the peer goes down
);

  localparam int RX_DEPTH = 4;         // link flits per VC, two messages
  localparam int OUT_ENTRIES = 8;      // reads sent over the link and not yet answered
  localparam int TAG_ENTRIES = 8;      // reads received over the link and not yet answered
  localparam int OUT_INDEX = $clog2(OUT_ENTRIES);
  localparam int TAG_INDEX = $clog2(TAG_ENTRIES);

  logic [3:0] own_port;
  logic       peer_down;

  assign own_port = PORT_LINK_N + 4'(face);

  // PEER HANDSHAKE
  logic [1:0] up_age;
  logic       initial_credit;
  logic       up_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      up_held <= 1'b0;
      peer_up <= 1'b0;
      up_age <= 2'd0;
      link_error <= 1'b0;
    end else begin
      up_held <= 1'b1;
      peer_up <= rx_up;
      link_error <= peer_up && !rx_up;
      if (!peer_up) begin
        up_age <= 2'd0;
      end else if (up_age != 2'd2) begin
        up_age <= up_age + 2'd1;
      end
    end
  end

  // tx_up falls with the link's reset itself, one cycle before its register would, and rises with the
  // register. A reset that falls on a clk_core edge is missed by the first register behind the
  // synchronizer, and tx_up must still fall at the latest on the fourth edge that sees the reset low.
  assign tx_up = up_held && rst_n;

  assign peer_down = !peer_up;
  assign initial_credit = peer_up && up_age == 2'd1;

  // RECEIVE BUFFER
  // Each VC holds two messages, each a header and a payload register. The peer sends a header only with
  // the credits of a free message slot, so no register is written while its message waits. Two slots keep
  // a message in flight while the other waits for the switch, which halves the time a VC needs per message.
  // Header bits [32:0] are zero on the link and are not stored, and responses keep only the fields they
  // use. Two-entry register arrays in this module are packed, because synthesis widens an unpacked pair
  // into one memory word and renames its second entry, which then matches no register of the RTL.
  logic [1:0]       rx_pop;
  logic [63:0]      rx_header [2];
  logic [63:0]      rx_payload [2];
  logic [1:0]       rx_ready;
  logic [1:0][2:0]  credit_due;

  for (genvar v = 0; v < 2; v++) begin : g_rx_vc
    logic        accept;
    logic        expect_payload;
    logic        header_push;
    logic        payload_push;
    logic [1:0]  messages_held;
    logic        write_slot;
    logic        read_slot;
    logic [30:0] header_keep;
    logic [1:0][30:0] header_entry;
    logic [1:0][63:0] payload_entry;

    assign accept = rx_valid && rx_vc == 1'(v) && peer_up;
    assign header_push = accept && !expect_payload;
    assign payload_push = accept && expect_payload;
    assign header_keep = v == 0 ? 31'h7FFF_FFFF : 31'h2E3F_8000;

    always_ff @(posedge clk_core) begin
      if (!rst_n || peer_down) begin
        expect_payload <= 1'b0;
        messages_held <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        credit_due[v] <= 3'd0;
        rx_credit[v] <= 1'b0;
      end else begin
        if (accept) begin
          expect_payload <= !expect_payload;
        end
        if (payload_push) begin
          write_slot <= !write_slot;
        end
        if (rx_pop[v]) begin
          read_slot <= !read_slot;
        end
        messages_held <= messages_held + 2'(payload_push) - 2'(rx_pop[v]);
        // A popped message sends its first credit in the next cycle, ahead of credit_due, which brings the
        // credit round trip of one message down to 6 cycles.
        credit_due[v] <= credit_due[v] + (initial_credit ? 3'(RX_DEPTH) : 3'd0) + (rx_pop[v] ? 3'd1 : 3'd0) -
                         3'(credit_due[v] != 3'd0 && !rx_pop[v]);
        rx_credit[v] <= rx_pop[v] || credit_due[v] != 3'd0;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic        header_clock;
      logic        payload_clock;
      logic [30:0] header_stored;
      logic [63:0] payload_stored;

      lbm_clock_gate u_header_gate (
        .clk(clk_core),
        .enable(header_push && write_slot == 1'(k)),
        .test_enable(test_mode),
        .gclk(header_clock)
      );

      lbm_clock_gate u_payload_gate (
        .clk(clk_core),
        .enable(payload_push && write_slot == 1'(k)),
        .test_enable(test_mode),
        .gclk(payload_clock)
      );

      always_ff @(posedge header_clock) begin
        header_stored <= rx_flit[63:33] & header_keep;
      end

      always_ff @(posedge payload_clock) begin
        payload_stored <= rx_flit;
      end

      assign header_entry[k] = header_stored;
      assign payload_entry[k] = payload_stored;
    end

    assign rx_header[v] = {header_entry[read_slot], 33'd0};
    assign rx_payload[v] = payload_entry[read_slot];
    assign rx_ready[v] = messages_held != 2'd0;
  end

  // OUTSTANDING READS
  // Reads sent over the link, keyed by return face (0 local, 2 E, 3 W), requester partition and slot.
  // While the peer is down every entry is marked, and each marked entry is answered with RESP_ERR.
  logic [OUT_ENTRIES-1:0] out_valid;
  logic [OUT_ENTRIES-1:0] out_error;
  logic [OUT_ENTRIES-1:0] out_error_next;
  logic                   error_waiting;   // some entry waits for its RESP_ERR
  logic [1:0]             out_face [OUT_ENTRIES];
  logic [2:0]             out_partition [OUT_ENTRIES];
  logic [3:0]             out_slot [OUT_ENTRIES];
  logic                   out_free_any;
  logic [OUT_INDEX-1:0]   out_free_index;
  logic                   out_error_any;
  logic [OUT_INDEX-1:0]   out_error_index;
  logic                   out_insert;
  logic                   out_insert_error;
  logic [1:0]             insert_face;
  logic [2:0]             insert_partition;
  logic [3:0]             insert_slot;
  logic                   out_release;
  logic [1:0]             release_face;
  logic [2:0]             release_partition;
  logic [3:0]             release_slot;
  logic                   error_send;

  always_comb begin
    out_free_any = 1'b0;
    out_free_index = '0;
    out_error_any = 1'b0;
    out_error_index = '0;
    for (int k = OUT_ENTRIES - 1; k >= 0; k--) begin
      if (!out_valid[k]) begin
        out_free_any = 1'b1;
        out_free_index = OUT_INDEX'(k);
      end
      if (out_valid[k] && out_error[k]) begin
        out_error_any = 1'b1;
        out_error_index = OUT_INDEX'(k);
      end
    end
  end

  for (genvar k = 0; k < OUT_ENTRIES; k++) begin : g_outstanding
    logic match;
    logic inserted;
    logic released;

    assign match = out_valid[k] && !out_error[k] && out_face[k] == release_face &&
                   out_partition[k] == release_partition && out_slot[k] == release_slot;
    assign inserted = out_insert && out_free_index == OUT_INDEX'(k);
    assign released = (out_release && match) || (error_send && out_error_index == OUT_INDEX'(k));

    always_comb begin
      if (inserted) begin
        out_error_next[k] = out_insert_error;
      end else if (released) begin
        out_error_next[k] = 1'b0;
      end else if (peer_down) begin
        out_error_next[k] = out_valid[k];
      end else begin
        out_error_next[k] = out_error[k];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        out_valid[k] <= 1'b0;
        out_error[k] <= 1'b0;
      end else begin
        out_error[k] <= out_error_next[k];
        if (inserted) begin
          out_valid[k] <= 1'b1;
        end else if (released) begin
          out_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (inserted) begin
        out_face[k] <= insert_face;
        out_partition[k] <= insert_partition;
        out_slot[k] <= insert_slot;
      end
    end
  end

  // RECEIVED READS
  // Reads that came over the link wait here for the partition's response, tag = in-tile slot.
  logic [TAG_ENTRIES-1:0] tag_valid;
  logic [TAG_ENTRIES-1:0] tag_drop;
  logic [2:0]             tag_partition [TAG_ENTRIES];
  logic [3:0]             tag_slot [TAG_ENTRIES];
  logic [2:0]             tag_return [TAG_ENTRIES];
  logic                   tag_free_any;
  logic [TAG_INDEX-1:0]   tag_free_index;
  logic                   tag_allocate;
  logic                   tag_release;
  logic [TAG_INDEX-1:0]   tag_release_index;

  always_comb begin
    tag_free_any = 1'b0;
    tag_free_index = '0;
    for (int k = TAG_ENTRIES - 1; k >= 0; k--) begin
      if (!tag_valid[k]) begin
        tag_free_any = 1'b1;
        tag_free_index = TAG_INDEX'(k);
      end
    end
  end

  for (genvar k = 0; k < TAG_ENTRIES; k++) begin : g_tag
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        tag_valid[k] <= 1'b0;
        tag_drop[k] <= 1'b0;
      end else if (tag_allocate && tag_free_index == TAG_INDEX'(k)) begin
        tag_valid[k] <= 1'b1;
        tag_drop[k] <= 1'b0;
      end else if (tag_release && tag_release_index == TAG_INDEX'(k)) begin
        tag_valid[k] <= 1'b0;
        tag_drop[k] <= 1'b0;
      end else if (peer_down) begin
        tag_drop[k] <= tag_valid[k];
      end
    end

    always_ff @(posedge clk_core) begin
      if (tag_allocate && tag_free_index == TAG_INDEX'(k)) begin
        tag_partition[k] <= rx_header[0][57:55];
        tag_slot[k] <= rx_header[0][54:51];
        tag_return[k] <= rx_header[0][47:45];
      end
    end
  end

  // LINK TO SWITCH
  logic [1:0]  sw_credit;
  logic [1:0]  rx_eligible;
  logic        rx_last_vc;
  logic        rx_take_vc;
  logic        request_final_read;
  logic [31:0] request_head;
  logic [63:0] request_data;
  logic [31:0] response_head;
  logic [31:0] error_head;
  logic        rx_send;

  // Requests: to a partition, or on to the N or S link when the header names a forward face.
  // The switch sorts a flit onto a VC by its type but opens the input register on this VC's pending
  // flag, so the type must agree with the link VC. A response type on VC 0 becomes the unused type 7,
  // which the partitions drop.
  always_comb begin
    logic [2:0] kind;
    logic [2:0] forward;
    kind = rx_header[0][63:61];
    if (kind == FT_RESP || kind == FT_RESP_ERR) begin
      kind = 3'd7;
    end
    forward = rx_header[0][50:48];
    request_final_read = 1'b0;
    request_data = rx_payload[0];
    if (forward == 3'd4 || forward == 3'd5) begin
      request_head = make_head(kind, PORT_LINK_N + 4'(forward[0]), own_port, rx_header[0][54:51],
                               {rx_header[0][60:58], face}, rx_header[0][44:33]);
      // A forwarded read carries its requester partition in the payload.
      if (kind == FT_RD) begin
        request_data = {61'd0, rx_header[0][57:55]};
      end
    end else if (kind == FT_RD) begin
      request_final_read = 1'b1;
      request_head = make_head(FT_RD, {1'b0, rx_header[0][60:58]}, own_port, 4'(tag_free_index),
                               5'd0, rx_header[0][44:33]);
      request_data = '0;
    end else begin
      request_head = make_head(kind, {1'b0, rx_header[0][60:58]}, own_port, rx_header[0][54:51],
                               5'd0, rx_header[0][44:33]);
    end
  end

  // Responses: to the requesting partition, or back to the E or W link of a forwarded read. Every flit
  // of VC 1 is a response, RESP_ERR when bit 62 is set and RESP otherwise.
  always_comb begin
    logic [2:0] kind;
    logic [2:0] forward;
    kind = {1'b1, rx_header[1][62], !rx_header[1][62]};
    forward = rx_header[1][50:48];
    release_partition = rx_header[1][60:58];
    release_slot = rx_header[1][54:51];
    if (forward == 3'd6 || forward == 3'd7) begin
      response_head = make_head(kind, PORT_LINK_E + 4'(forward[0]), own_port, rx_header[1][54:51],
                                {rx_header[1][60:58], 2'd0}, 12'd0);
      release_face = {1'b1, forward[0]};
    end else begin
      response_head = make_head(kind, {1'b0, rx_header[1][60:58]}, own_port, rx_header[1][54:51],
                                5'd0, 12'd0);
      release_face = 2'd0;
    end
  end

  // Error responses: to the partition, or to the E or W link for a forwarded read.
  always_comb begin
    if (out_face[out_error_index] == 2'd0) begin
      error_head = make_head(FT_RESP_ERR, {1'b0, out_partition[out_error_index]}, own_port,
                             out_slot[out_error_index], 5'd0, 12'd0);
    end else begin
      error_head = make_head(FT_RESP_ERR, PORT_LINK_N + 4'(out_face[out_error_index]), own_port,
                             out_slot[out_error_index], {out_partition[out_error_index], 2'd0}, 12'd0);
    end
  end

  // An entry is marked only while it is valid, so this flag, taken from the next state, equals out_error_any.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_waiting <= 1'b0;
    end else begin
      error_waiting <= |out_error_next;
    end
  end

  assign error_send = out_error_any && sw_credit[1] != 1'b0;
  assign rx_eligible[0] = rx_ready[0] && sw_credit[0] && (!request_final_read || tag_free_any) && !error_send;
  assign rx_eligible[1] = rx_ready[1] && sw_credit[1] && !error_send;
  assign rx_take_vc = rx_eligible[1] && (!rx_eligible[0] || !rx_last_vc);
  assign rx_send = |rx_eligible;
  assign rx_pop[0] = rx_send && !rx_take_vc;
  assign rx_pop[1] = rx_send && rx_take_vc;
  assign tag_allocate = rx_pop[0] && request_final_read;
  assign out_release = rx_pop[1];

  logic [1:0][1:0] sw_credit_count;

  for (genvar v = 0; v < 2; v++) begin : g_sw_credit
    logic sent;

    assign sent = v == 0 ? rx_pop[0] : (rx_pop[1] || error_send);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        sw_credit_count[v] <= 2'(SWITCH_DEPTH);
      end else begin
        sw_credit_count[v] <= sw_credit_count[v] + 2'(sw_out_credit[v]) - 2'(sent);
      end
    end

    assign sw_credit[v] = sw_credit_count[v] != 2'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_last_vc <= 1'b0;
    end else if (rx_send && !error_send) begin
      rx_last_vc <= rx_take_vc;
    end
  end

  // The switch input register is the first register behind the receive buffer. Its clock gate opens
  // from flops on sw_out_pending, which holds whenever a flit of the VC may be sent.
  assign sw_out_pending[0] = rx_ready[0];
  assign sw_out_pending[1] = rx_ready[1] || error_waiting;

  always_comb begin
    sw_out_valid = error_send || rx_send;
    if (error_send) begin
      sw_out_head = error_head;
      sw_out_data = '0;
    end else if (rx_pop[0]) begin
      sw_out_head = request_head;
      sw_out_data = request_data;
    end else begin
      sw_out_head = response_head;
      sw_out_data = rx_payload[1];
    end
  end

  // SWITCH TO LINK
  // Every stop holds LINK_SHARE entries of each VC and sends a flit here only with one of them, so the
  // input never overflows and returns each entry, as a pulse, to the stop that the flit entered the
  // switch at. The oldest flit is always in entry 0, which feeds the message build. The destination is
  // this link and is not stored, and responses keep only their kind, source, slot and the requester
  // partition of a forwarded read.
  localparam int IN_ENTRIES = 4 * LINK_SHARE;
  localparam int ENTRY_BITS = 32 + 64 + 2 + TAG_ENTRIES;

  logic [1:0]  in_valid;
  logic [31:0] in_head [2];
  logic [63:0] in_data [2];
  logic [1:0]  in_push;
  logic [1:0]  in_pop;
  logic [1:0]  in_read;                       // a read request
  logic [1:0]  in_partition;                  // sent by a partition
  logic [1:0][TAG_ENTRIES-1:0] in_tag;        // response tag, one-hot

  // Stop where a source port enters the switch
  function automatic logic [3:0] entry_stop(input logic [3:0] source);
    case (source)
      4'd0, 4'd7, 4'd9, 4'd12: return 4'b0001;
      4'd1, 4'd6, 4'd11: return 4'b0010;
      4'd2, 4'd5, 4'd10: return 4'b0100;
      default: return 4'b1000;
    endcase
  endfunction

  assign in_push[0] = sw_in_valid && !head_vc(sw_in_head);
  assign in_push[1] = sw_in_valid && head_vc(sw_in_head);

  for (genvar v = 0; v < 2; v++) begin : g_in_vc
    logic [31:0]                          head_keep;
    logic [IN_ENTRIES-1:0]                filled;        // entries in use, from entry 0
    logic [IN_ENTRIES-1:0]                shifted;       // entries in use after a pop
    logic [IN_ENTRIES-1:0][ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0]                arriving;
    logic [3:0]                           head_stop;     // one-hot

    // The fields that decide whether a flit leaves are decoded on the way in, which keeps the stored
    // header off the path to tx_valid.
    assign head_keep = v == 0 ? 32'hE1FF_FFFF : 32'hE1FF_C000;
    assign arriving = {sw_in_head & head_keep, sw_in_data, head_type(sw_in_head) == FT_RD, head_src(sw_in_head) < 4'd8,
                       TAG_ENTRIES'(1) << sw_in_head[17 +: TAG_INDEX]};
    assign shifted = in_pop[v] ? filled >> 1 : filled;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        filled <= '0;
      end else if (in_push[v]) begin
        filled <= {shifted[IN_ENTRIES-2:0], 1'b1};
      end else begin
        filled <= shifted;
      end
    end

    // An entry takes the next one's flit when the oldest leaves, and an arriving flit goes to the first
    // entry that is free after that.
    for (genvar k = 0; k < IN_ENTRIES; k++) begin : g_entry
      logic                  move;
      logic                  write;
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] behind;
      logic [ENTRY_BITS-1:0] stored;

      if (k < IN_ENTRIES - 1) begin : g_move
        assign move = in_pop[v] && filled[k + 1];
        assign behind = entry[k + 1];
      end else begin : g_last
        assign move = 1'b0;
        assign behind = arriving;
      end

      if (k == 0) begin : g_first
        assign write = in_push[v] && !shifted[0];
      end else begin : g_later
        assign write = in_push[v] && !shifted[k] && shifted[k - 1];
      end

      lbm_clock_gate u_gate (
        .clk(clk_core),
        .enable(move || write),
        .test_enable(test_mode),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= move ? behind : arriving;
      end

      assign entry[k] = stored;
    end

    assign in_valid[v] = filled[0];
    assign {in_head[v], in_data[v], in_read[v], in_partition[v], in_tag[v]} = entry[0];

    // RETURNED ENTRIES
    assign head_stop = entry_stop(head_src(in_head[v]));

    for (genvar s = 0; s < 4; s++) begin : g_credit
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          sw_in_credit[s][v] <= 1'b0;
        end else begin
          sw_in_credit[s][v] <= in_pop[v] && head_stop[s];
        end
      end
    end
  end

  // LINK CREDITS
  logic [1:0][2:0] link_credit;
  logic       tx_sent;
  logic       tx_take_vc;

  for (genvar v = 0; v < 2; v++) begin : g_link_credit
    always_ff @(posedge clk_core) begin
      if (!rst_n || peer_down) begin
        link_credit[v] <= 3'd0;
      end else begin
        link_credit[v] <= link_credit[v] + 3'(tx_credit[v]) - 3'(tx_sent && tx_take_vc == 1'(v));
      end
    end
  end

  // MESSAGE BUILD
  // A message is sent only with two credits of its VC, so its payload follows the header at once.
  logic        payload_phase;
  logic        tx_last_vc;
  logic [1:0]  tx_ready;
  logic        tx_take;
  logic [31:0] take_head;
  logic [63:0] take_data;
  logic [2:0]  take_kind;
  logic [3:0]  take_source;
  logic        take_from_partition;
  logic        take_read;
  logic        take_response_dropped;
  logic [63:0] link_header;
  logic [63:0] link_payload;
  logic [TAG_INDEX-1:0] response_tag;
  logic        response_stale;

  // A partition's response whose received read was dropped or never recorded goes nowhere.
  assign response_tag = in_head[1][17 +: TAG_INDEX];
  assign response_stale = in_partition[1] && |(in_tag[1] & (~tag_valid | tag_drop));

  always_comb begin
    tx_ready[0] = in_valid[0] && (peer_down || link_credit[0] >= 3'd2) && (!in_read[0] || out_free_any);
    tx_ready[1] = in_valid[1] && (peer_down || link_credit[1] >= 3'd2 || response_stale);
  end

  // The VC of the last header is also the VC of the payload that follows it.
  assign tx_take_vc = payload_phase ? tx_last_vc : tx_ready[1] && (!tx_ready[0] || !tx_last_vc);
  assign tx_take = payload_phase || |tx_ready;
  assign take_head = in_head[tx_take_vc];
  assign take_data = in_data[tx_take_vc];
  assign take_kind = head_type(take_head);
  assign take_source = head_src(take_head);
  assign take_from_partition = take_source < 4'd8;
  assign take_read = !tx_take_vc && take_kind == FT_RD;
  assign take_response_dropped = tx_take_vc && response_stale;

  always_comb begin
    logic [2:0] target;
    logic [2:0] requester;
    logic [3:0] slot;
    logic [2:0] forward;
    logic [2:0] back;
    logic [11:0] address;
    logic [4:0]  route;
    route = head_route(take_head);
    target = route[4:2];
    requester = 3'd0;
    slot = head_tag(take_head);
    forward = 3'd0;
    back = 3'd0;
    address = 12'd0;
    if (take_from_partition && !tx_take_vc) begin
      requester = take_source[2:0];
      case (route[4:3])
        2'd1: target = take_source[2:0] + 3'd1;
        2'd2: target = take_source[2:0] - 3'd1;
        default: target = take_source[2:0];
      endcase
      forward = route[2:0];
      address = head_addr(take_head);
    end else if (take_from_partition) begin
      requester = take_source[2:0];
      target = tag_partition[response_tag];
      slot = tag_slot[response_tag];
      forward = tag_return[response_tag];
    end else if (!tx_take_vc) begin
      requester = take_kind == FT_RD ? take_data[2:0] : 3'd0;
      back = {2'b11, route[0]};
      address = head_addr(take_head);
    end
    link_header = {take_kind, target, requester, slot, forward, back, address, 33'd0};
  end

  assign link_payload = take_kind == FT_WR || take_kind == FT_RESP ? take_data : '0;

  // Reads leaving over the link, or answered at once while the peer is down, enter the table.
  assign out_insert = tx_take && !payload_phase && take_read;
  assign out_insert_error = peer_down;
  assign insert_face = take_from_partition ? 2'd0 : take_head[13:12];
  assign insert_partition = take_from_partition ? take_source[2:0] : take_data[2:0];
  assign insert_slot = head_tag(take_head);

  assign tag_release = tx_take && tx_take_vc && take_from_partition && (payload_phase || peer_down ||
                       take_response_dropped);
  assign tag_release_index = response_tag;

  // A flit leaves the queue with its payload, or at once when the peer is down or the response is stale.
  always_comb begin
    in_pop = 2'b00;
    if (tx_take && (payload_phase || peer_down || take_response_dropped)) begin
      in_pop[tx_take_vc] = 1'b1;
    end
  end

  assign tx_sent = tx_take && !peer_down && !(!payload_phase && take_response_dropped);

  logic tx_valid_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      payload_phase <= 1'b0;
      tx_last_vc <= 1'b0;
      tx_valid_held <= 1'b0;
    end else begin
      tx_valid_held <= tx_sent;
      if (peer_down) begin
        payload_phase <= 1'b0;
      end else if (tx_sent && !payload_phase) begin
        payload_phase <= 1'b1;
        tx_last_vc <= tx_take_vc;
      end else if (tx_sent) begin
        payload_phase <= 1'b0;
      end
    end
  end

  // The face registers hold inverted values. The library flop has an inverted output only, which then
  // drives the pin without an inverter per bit.
  logic        tx_vc_held_n;
  logic [63:0] tx_flit_held_n;

  always_ff @(posedge clk_core) begin
    if (tx_sent) begin
      tx_vc_held_n <= !tx_take_vc;
      tx_flit_held_n <= ~(payload_phase ? link_payload : link_header);
    end
  end

  // A flit sent on the edge at which the reset reaches the link would stay valid for one cycle after
  // tx_up has fallen with the reset, so the reset masks it.
  assign tx_valid = tx_valid_held && rst_n;
  assign tx_vc = !tx_vc_held_n;
  assign tx_flit = ~tx_flit_held_n;

endmodule
