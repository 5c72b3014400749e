// NoC bridge: packet framing on the NoC clock, switch requests and response packets on the core clock.
module lbm_noc_bridge
  import lbm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        clk_noc,
  input  logic        rst_noc_n,
  input  logic        rst_core_port_n,  // the tile's rst_core_n, before its core-clock synchronizer

  // NOC PORT
  input  logic        noc_in_valid,
  input  logic [63:0] noc_in_data,
  output logic        noc_in_ready,
  output logic        noc_out_valid,
  output logic [63:0] noc_out_data,
  input  logic        noc_out_ready,

  // SWITCH PORT
  output logic        sw_out_valid,
  output logic [31:0] sw_out_head,
  output logic [63:0] sw_out_data,
  output logic        sw_out_pending,   // a request may be sent in this cycle
  input  logic [1:0]  sw_out_credit,
  input  logic        sw_in_valid,
  input  logic [31:0] sw_in_head,
  input  logic [63:0] sw_in_data,
  output logic [1:0]  sw_in_credit,

  // SEQUENCER READ PORT
  output logic        reg_rd_valid,
  output logic [7:0]  reg_rd_address,
  input  logic        reg_rd_data_valid,
  input  logic [31:0] reg_rd_data,

  output logic        noc_error         // one-cycle pulse per discarded packet
);

  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CFG_WR = 4'd3;
  localparam logic [3:0] OP_REG_RD = 4'd4;
  localparam logic [7:0] REG_CTRL = 8'h00;
  // Register writes carry a slot that no read uses, so their acknowledgements never join a response.
  localparam logic [3:0] WRITE_SLOT = 4'hF;
  // An outbound packet is whole in the FIFO before it starts, and the longest is a header and 8 words.
  // Three inbound words cover the pointer round trip at the rate the switch port takes them.
  localparam int INBOUND_DEPTH = 3;
  localparam int OUTBOUND_DEPTH = 9;
  localparam int INBOUND_W = $clog2(INBOUND_DEPTH) + 1;
  localparam int OUTBOUND_W = $clog2(OUTBOUND_DEPTH) + 1;

  // DOMAIN HANDSHAKE
  // core_up: the core side is out of reset. noc_ok: the NoC side is out of reset, sees the core side
  // up and has cleared its pointers. core_ok: the core side has seen noc_ok and cleared its own.
  logic core_up;
  logic core_ok;
  logic noc_ok;
  logic core_up_noc;
  logic core_ok_noc;
  logic noc_ok_core;

  // The port's core reset reaches the NoC side through its own reset synchronizer, so that noc_in_ready
  // falls at the first NoC edge of a core reset instead of after the core-side pipeline and a synchronizer.
  logic core_port_up_noc;

  lbm_reset_sync u_core_port_sync (
    .clk(clk_noc),
    .rst_in_n(rst_core_port_n),
    .test_mode(test_mode),
    .rst_out_n(core_port_up_noc)
  );

  lbm_sync2 u_core_up_sync (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .d(core_up),
    .q(core_up_noc)
  );

  lbm_sync2 u_core_ok_sync (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .d(core_ok),
    .q(core_ok_noc)
  );

  lbm_sync2 u_noc_ok_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(noc_ok),
    .q(noc_ok_core)
  );

  // FIFOS
  logic                   in_wr_clear;
  logic                   in_wr_en;
  logic [INBOUND_W-1:0]   in_wr_used;
  logic                   in_rd_clear;
  logic                   in_rd_pop;
  logic                   in_rd_valid;
  logic [63:0]            in_rd_data;

  logic                   out_wr_clear;
  logic                   out_wr_en;
  logic [OUTBOUND_W-2:0]  out_wr_offset;
  logic [63:0]            out_wr_data;
  logic                   out_wr_publish;
  logic [OUTBOUND_W-1:0]  out_wr_used;
  logic                   out_rd_clear;
  logic                   out_rd_fetch;
  logic                   out_rd_pop;
  logic                   out_rd_valid;
  logic [63:0]            out_rd_data;
  logic [OUTBOUND_W-1:0]  out_rd_count;

  lbm_async_fifo #(
    .DEPTH(INBOUND_DEPTH)
  ) u_inbound (
    .test_mode(test_mode),
    .wr_clk(clk_noc),
    .wr_rst_n(rst_noc_n),
    .wr_clear(in_wr_clear),
    .wr_en(in_wr_en),
    .wr_offset('0),
    .wr_data(noc_in_data),
    .wr_publish(in_wr_en),
    .wr_used(in_wr_used),
    .rd_clk(clk_core),
    .rd_rst_n(rst_core_n),
    .rd_clear(in_rd_clear),
    .rd_fetch(1'b0),
    .rd_pop(in_rd_pop),
    .rd_valid(in_rd_valid),
    .rd_data(in_rd_data),
    .rd_count()
  );

  // Outbound words land a cycle after they are taken, which keeps the slot decode of a response off the
  // entries' gate enables. Publishing starts in the cycle after the last response is taken, so no word is
  // published in the cycle that takes it.
  lbm_async_fifo #(
    .DEPTH(OUTBOUND_DEPTH),
    .LATE_WRITE(1'b1)
  ) u_outbound (
    .test_mode(test_mode),
    .wr_clk(clk_core),
    .wr_rst_n(rst_core_n),
    .wr_clear(out_wr_clear),
    .wr_en(out_wr_en),
    .wr_offset(out_wr_offset),
    .wr_data(out_wr_data),
    .wr_publish(out_wr_publish),
    .wr_used(out_wr_used),
    .rd_clk(clk_noc),
    .rd_rst_n(rst_noc_n),
    .rd_clear(out_rd_clear),
    .rd_fetch(out_rd_fetch),
    .rd_pop(out_rd_pop),
    .rd_valid(out_rd_valid),
    .rd_data(out_rd_data),
    .rd_count(out_rd_count)
  );

  // NOC CLOCK

  // CLEAR AFTER A CORE RESET
  // The clear waits for the end of an outbound packet that has started, whose words stay whole in the
  // FIFO because the core side writes nothing while it is down.
  logic pending_clear;
  logic out_packet;

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      pending_clear <= 1'b1;
      noc_ok <= 1'b0;
    end else begin
      if (!core_up_noc) begin
        pending_clear <= 1'b1;
      end else if (!out_packet) begin
        pending_clear <= 1'b0;
      end
      noc_ok <= core_up_noc && !pending_clear;
    end
  end

  assign in_wr_clear = !core_up_noc || pending_clear;
  assign out_rd_clear = pending_clear && !out_packet;

  // INBOUND FRAMING
  // A packet cut by a core reset is counted to its end and dropped.
  logic       in_accept;
  logic [7:0] in_remaining;
  logic       in_discard;

  assign in_accept = noc_in_valid && noc_in_ready;
  assign in_wr_en = in_accept && (in_remaining == 8'd0 || !in_discard);

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      in_remaining <= 8'd0;
      in_discard <= 1'b0;
      noc_in_ready <= 1'b0;
    end else begin
      if (in_accept) begin
        if (in_remaining == 8'd0) begin
          in_remaining <= noc_in_data[59:52];
        end else begin
          in_remaining <= in_remaining - 8'd1;
        end
      end

      if (!core_up_noc && in_remaining != 8'd0) begin
        in_discard <= 1'b1;
      end else if (in_accept && in_remaining == 8'd1) begin
        in_discard <= 1'b0;
      end

      noc_in_ready <= core_port_up_noc && core_up_noc && core_ok_noc && !pending_clear &&
                      in_wr_used + INBOUND_W'(in_wr_en) < INBOUND_W'(INBOUND_DEPTH);
    end
  end

  // OUTBOUND FRAMING
  // A packet starts only when all of its words are in the FIFO, so valid never falls inside it. The words
  // of a started packet are loaded into the FIFO's head whatever the write pointer shows, because a core
  // reset can clear that pointer in the middle of the packet.
  logic       out_load;
  logic       out_start;
  logic [7:0] out_remaining;

  // A reset of the core side moves its write pointer in one step, which can be seen here one cycle
  // before core_up falls. A packet is therefore started only when it was whole in the previous cycle and
  // the core side is still seen up.
  logic out_whole;
  logic out_whole_before;

  assign out_whole = out_rd_valid && 9'(out_rd_count) > 9'(out_rd_data[59:52]);
  assign out_load = !noc_out_valid || noc_out_ready;
  assign out_start = out_load && !out_packet && !pending_clear && core_up_noc && out_whole_before;
  assign out_rd_pop = out_start || (out_load && out_packet);
  assign out_rd_fetch = (out_start && out_rd_data[59:52] != 8'd0) ||
                        (out_load && out_packet && out_remaining != 8'd1);

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      out_whole_before <= 1'b0;
    end else begin
      out_whole_before <= out_whole && !out_rd_pop && !out_packet && !out_rd_clear;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      noc_out_valid <= 1'b0;
      out_packet <= 1'b0;
      out_remaining <= 8'd0;
    end else begin
      if (out_rd_pop) begin
        noc_out_valid <= 1'b1;
      end else if (noc_out_ready) begin
        noc_out_valid <= 1'b0;
      end

      if (out_start) begin
        out_remaining <= out_rd_data[59:52];
        out_packet <= out_rd_data[59:52] != 8'd0;
      end else if (out_load && out_packet) begin
        out_remaining <= out_remaining - 8'd1;
        out_packet <= out_remaining != 8'd1;
      end
    end
  end

  // The port register holds inverted values, so that its flops drive the pins without an inverter.
  logic [63:0] noc_out_data_held_n;

  always_ff @(posedge clk_noc) begin
    if (out_rd_pop) begin
      noc_out_data_held_n <= ~out_rd_data;
    end
  end

  assign noc_out_data = ~noc_out_data_held_n;

  // CORE CLOCK

  // CLEAR AFTER A NOC RESET
  // The clear is held one cycle past noc_ok so that the synchronized read pointer has settled.
  logic noc_ok_held;
  logic core_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      core_ok <= 1'b0;
      noc_ok_held <= 1'b0;
    end else begin
      core_up <= 1'b1;
      noc_ok_held <= noc_ok_core;
      core_ok <= noc_ok_core && noc_ok_held;
    end
  end

  assign core_clear = !noc_ok_core || !noc_ok_held;
  assign in_rd_clear = core_clear;
  assign out_wr_clear = core_clear;

  // REQUEST PARSER
  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_LOAD,
    PARSE_CONFIG,
    PARSE_DISCARD,
    PARSE_READ
  } parse_state_t;

  parse_state_t parse_state;
  logic [7:0]   parse_remaining;
  logic [2:0]   parse_partition;
  logic [4:0]   parse_array;
  logic [6:0]   parse_word;
  logic [7:0]   parse_register;
  logic [3:0]   issue_count;
  logic [3:0]   issue_index;

  logic         in_present;
  logic         request_pop;
  logic [3:0]   op;
  logic [7:0]   length;
  logic         response_room;

  logic [1:0]   credit;
  logic         send;
  logic         register_read;
  logic [31:0]  send_head;
  logic [63:0]  send_data;

  logic         assembly_active;
  logic         assembly_drop;
  logic [3:0]   assembly_expected;
  logic [3:0]   assembly_received;
  logic [3:0]   assembly_left;
  logic         assembly_complete;
  logic         response_in;
  logic         write_acknowledged;
  logic [4:0]   writes_outstanding;

  // REQUEST REGISTER
  // The FIFO's head moves into the request register, or into the skid entry while the request register
  // is held. The FIFO is popped whenever the skid entry is empty, so its head load depends on no decode.
  // The header checks are made on the way in and kept beside the word.
  logic        request_valid;
  logic [63:0] request_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [63:0] request_next;
  logic        next_read_like;
  logic        next_good;
  logic [3:0]  next_words;
  logic        header_good;
  logic        read_like;
  logic [3:0]  response_words;

  assign in_rd_pop = in_rd_valid && !skid_valid;
  assign request_next = skid_valid ? skid_data : in_rd_data;

  always_comb begin
    next_read_like = request_next[63:60] == OP_READ || request_next[63:60] == OP_REG_RD;
    next_words = request_next[63:60] == OP_READ ? {1'b0, request_next[35:33]} + 4'd2 : 4'd2;
    case (request_next[63:60])
      OP_LOAD: next_good = request_next[59:52] != 8'd0 && request_next[59:52] <= 8'd128 &&
                           request_next[48:44] <= 5'd19;
      OP_READ: next_good = request_next[59:52] == 8'd0 && request_next[48:44] <= 5'd19 && !request_next[36];
      OP_CFG_WR: next_good = request_next[59:52] == 8'd1;
      OP_REG_RD: next_good = request_next[59:52] == 8'd0;
      default: next_good = 1'b0;
    endcase
  end

  // The clear empties both entries, and a word the FIFO hands over during a clear is dropped with it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_clear) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!request_valid || request_pop) begin
      request_valid <= skid_valid || in_rd_pop;
      skid_valid <= 1'b0;
    end else if (in_rd_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!request_valid || request_pop) begin
      request_data <= request_next;
      read_like <= next_read_like;
      header_good <= next_good;
      response_words <= next_words;
    end
    if (!skid_valid) begin
      skid_data <= in_rd_data;
    end
  end

  // A NoC reset moves the NoC side's write pointer in one step, which can be seen here one cycle before
  // core_clear rises. A word loaded into the FIFO's head from that view reaches the head when core_clear
  // is already high, so it never enters the request register.
  assign in_present = !core_clear && request_valid;

  assign op = request_data[63:60];
  assign length = request_data[59:52];

  // A response packet is started only when its whole length fits in the outbound FIFO. The free count
  // is registered with this cycle's publish taken off, so it can only be lower than the present count,
  // and the path from the read pointer's synchronizer ends at a register.
  logic [OUTBOUND_W-1:0] out_free;

  always_ff @(posedge clk_core) begin
    out_free <= OUTBOUND_W'(OUTBOUND_DEPTH) - out_wr_used - OUTBOUND_W'(out_wr_publish);
  end

  assign response_room = !assembly_active && !core_clear && out_free >= OUTBOUND_W'(response_words);

  // SWITCH REQUESTS
  always_comb begin
    send = 1'b0;
    send_head = '0;
    send_data = '0;
    register_read = 1'b0;
    request_pop = 1'b0;
    case (parse_state)
      PARSE_HEADER: begin
        if (in_present && header_good && read_like) begin
          request_pop = response_room;
        end else if (in_present) begin
          request_pop = 1'b1;
        end
      end
      PARSE_LOAD: begin
        send_head = make_head(FT_WR, {1'b0, parse_partition}, PORT_NOC, 4'hF, 5'd0,
                              {parse_array, parse_word});
        send_data = request_data;
        send = in_present && credit != 2'd0;
        request_pop = send;
      end
      PARSE_CONFIG: begin
        send_head = make_head(FT_REGWR, PORT_SEQ, PORT_NOC, WRITE_SLOT, 5'd0, {4'd0, parse_register});
        send_data = {32'd0, request_data[31:0]};
        send = in_present && credit != 2'd0 && (parse_register != REG_CTRL || writes_outstanding == 5'd0);
        request_pop = send;
      end
      PARSE_DISCARD: begin
        request_pop = in_present;
      end
      // A register read waits for every earlier register write to be acknowledged, because it goes to
      // the sequencer over its own port and the writes go through the switch.
      PARSE_READ: begin
        if (issue_count == 4'd0) begin
          register_read = writes_outstanding == 5'd0;
        end else begin
          send_head = make_head(FT_RD, {1'b0, parse_partition}, PORT_NOC, issue_index, 5'd0,
                                {parse_array, parse_word + 7'(issue_index)});
          send = credit != 2'd0;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      parse_state <= PARSE_HEADER;
      parse_remaining <= 8'd0;
      issue_count <= 4'd0;
      issue_index <= 4'd0;
      credit <= 2'(SWITCH_DEPTH);
      noc_error <= 1'b0;
    end else begin
      credit <= credit + 2'(sw_out_credit[0]) - 2'(send);
      noc_error <= parse_state == PARSE_HEADER && in_present && !header_good;

      case (parse_state)
        PARSE_HEADER: begin
          if (request_pop) begin
            parse_remaining <= length;
            issue_index <= 4'd0;
            issue_count <= op == OP_READ ? {1'b0, request_data[35:33]} + 4'd1 : 4'd0;
            if (!header_good && length == 8'd0) begin
              parse_state <= PARSE_HEADER;
            end else if (!header_good) begin
              parse_state <= PARSE_DISCARD;
            end else if (op == OP_LOAD) begin
              parse_state <= PARSE_LOAD;
            end else if (op == OP_CFG_WR) begin
              parse_state <= PARSE_CONFIG;
            end else begin
              parse_state <= PARSE_READ;
            end
          end
        end
        PARSE_LOAD, PARSE_DISCARD: begin
          if (core_clear) begin
            parse_state <= PARSE_HEADER;
          end else if (request_pop) begin
            parse_remaining <= parse_remaining - 8'd1;
            if (parse_remaining == 8'd1) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end
        PARSE_CONFIG: begin
          if (core_clear || request_pop) begin
            parse_state <= PARSE_HEADER;
          end
        end
        // Reads already begun are all issued, so that every response the assembly waits for comes.
        PARSE_READ: begin
          if (send || register_read) begin
            issue_index <= issue_index + 4'd1;
            if (issue_index + 4'd1 >= issue_count) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end
        default: begin
          parse_state <= PARSE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (parse_state == PARSE_HEADER && request_pop) begin
      parse_partition <= request_data[51:49];
      parse_array <= request_data[48:44];
      parse_word <= request_data[43:37];
      parse_register <= request_data[7:0];
    end else if (parse_state == PARSE_LOAD && request_pop) begin
      parse_word <= parse_word + 7'd1;
    end
  end

  // The switch input register is the first register behind the request register. Requests are sent
  // only outside the header state, which opens that register's clock gate from flops.
  assign sw_out_valid = send;
  assign sw_out_head = send_head;
  assign sw_out_data = send_data;
  assign sw_out_pending = parse_state != PARSE_HEADER;

  // SEQUENCER READ PORT
  // Register reads reach the sequencer over their own registered port, so that status polling during a
  // run takes no slot on the spine. Both ends are registered, because the port crosses the channel
  // between the bridge in the west arm and the sequencer in the east arm.
  logic        direct_valid;
  logic [31:0] direct_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reg_rd_valid <= 1'b0;
      direct_valid <= 1'b0;
    end else begin
      reg_rd_valid <= register_read;
      direct_valid <= reg_rd_data_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_read) begin
      reg_rd_address <= parse_register;
    end
    if (reg_rd_data_valid) begin
      direct_data <= reg_rd_data;
    end
  end

  // SWITCH INPUT REGISTER
  // The stop's selection drives sw_in straight, so a flit is registered here before it is decoded. Only
  // responses reach the bridge.
  logic        held_valid;
  logic        held_error;
  logic [3:0]  held_slot;
  logic [63:0] held_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sw_in_valid && head_vc(sw_in_head);
    end
  end

  always_ff @(posedge clk_core) begin
    held_error <= head_type(sw_in_head) == FT_RESP_ERR;
    held_slot <= head_tag(sw_in_head);
    held_data <= sw_in_data;
  end

  // RESPONSE ASSEMBLY
  // The header goes into the FIFO when the request is taken, each response word at its slot behind it,
  // and the whole packet is published once the last response is in. After a NoC reset the responses
  // still due are taken and dropped.
  logic header_write;

  assign header_write = parse_state == PARSE_HEADER && request_pop && header_good && read_like;
  assign response_in = assembly_active && ((held_valid && held_slot != WRITE_SLOT) || direct_valid);

  // A header is written only while no assembly is active and a response only during one, so the write
  // offset follows the assembly state and not the header decode.
  assign out_wr_offset = !assembly_active ? '0 :
                         direct_valid ? (OUTBOUND_W - 1)'(1) : (OUTBOUND_W - 1)'(held_slot) + (OUTBOUND_W - 1)'(1);

  always_comb begin
    out_wr_en = 1'b0;
    out_wr_data = '0;
    if (header_write) begin
      out_wr_en = 1'b1;
      if (op == OP_READ) begin
        out_wr_data = {4'h2, 4'd0, response_words - 4'd1, request_data[51:33], 33'd0};
      end else begin
        out_wr_data = {4'h4, 8'd1, 44'd0, request_data[7:0]};
      end
    end else if (response_in && !assembly_drop) begin
      out_wr_en = 1'b1;
      if (direct_valid) begin
        out_wr_data = {32'd0, direct_data};
      end else if (held_error) begin
        out_wr_data = '0;
      end else begin
        out_wr_data = held_data;
      end
    end
  end

  assign assembly_complete = assembly_received == assembly_expected;
  assign out_wr_publish = assembly_active && assembly_complete && !assembly_drop && !core_clear &&
                          assembly_left != 4'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      assembly_active <= 1'b0;
      assembly_drop <= 1'b0;
      assembly_expected <= 4'd0;
      assembly_received <= 4'd0;
      assembly_left <= 4'd0;
    end else begin
      if (header_write) begin
        assembly_active <= 1'b1;
        assembly_drop <= 1'b0;
        assembly_expected <= response_words - 4'd1;
        assembly_received <= 4'd0;
        assembly_left <= response_words;
      end else if (assembly_active) begin
        if (response_in) begin
          assembly_received <= assembly_received + 4'd1;
        end
        if (core_clear && !assembly_complete) begin
          assembly_drop <= 1'b1;
        end
        if (assembly_complete) begin
          if (assembly_drop || core_clear || assembly_left == 4'd1) begin
            assembly_active <= 1'b0;
          end
          if (out_wr_publish) begin
            assembly_left <= assembly_left - 4'd1;
          end
        end
      end
    end
  end

  // WRITE ACKNOWLEDGEMENTS
  // A write to CTRL waits until every earlier register write is acknowledged, because the switch keeps
  // order only per source, destination and VC. The count covers every write that the switch and the
  // sequencer can hold at once.
  assign write_acknowledged = held_valid && held_slot == WRITE_SLOT;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      writes_outstanding <= 5'd0;
    end else begin
      writes_outstanding <= writes_outstanding + 5'(parse_state == PARSE_CONFIG && send) - 5'(write_acknowledged);
    end
  end

  // The bridge takes every flit at once, so each credit goes straight back.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sw_in_credit <= 2'b00;
    end else begin
      sw_in_credit <= {sw_in_valid && head_vc(sw_in_head), sw_in_valid && !head_vc(sw_in_head)};
    end
  end

endmodule
