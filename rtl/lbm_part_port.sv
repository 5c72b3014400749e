// Switch port of the partition: flits, credits, served reads and the walker's request and response paths.
module lbm_part_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  part_id,

  // SWITCH
  output logic        sw_out_valid,
  output logic [31:0] sw_out_head,
  output logic [63:0] sw_out_data,
  input  logic [1:0]  sw_out_credit,
  input  logic        sw_in_valid,
  input  logic [31:0] sw_in_head,
  input  logic [63:0] sw_in_data,
  output logic [1:0]  sw_in_credit,

  // WALKER REQUESTS
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic        rd_remote,
  input  logic [11:0] rd_addr,
  input  logic [3:0]  rd_dest,
  input  logic [4:0]  rd_route,
  input  logic [3:0]  rd_slot,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_remote,
  input  logic [11:0] wr_addr,
  input  logic [3:0]  wr_dest,
  input  logic [4:0]  wr_route,
  input  logic [3:0]  wr_mask,
  input  logic [63:0] wr_data,
  input  logic        mark_valid,
  output logic        mark_ready,
  input  logic [3:0]  mark_dest,
  input  logic [4:0]  mark_route,
  input  logic        mark_parity,

  // WALKER RESPONSES
  output logic        rsp_valid,
  output logic [3:0]  rsp_slot,
  output logic [63:0] rsp_data,
  output logic        rsp_err,
  output logic        mark_rx,
  output logic        mark_rx_parity,
  output logic        out_idle,

  // MERGE BUFFER
  output logic        local_wr_valid,
  input  logic        local_wr_ready,
  output logic [11:0] local_wr_addr,
  output logic [3:0]  local_wr_mask,
  output logic [63:0] local_wr_data,
  output logic        served_wr_valid,
  input  logic        served_wr_ready,
  output logic [11:0] served_wr_addr,
  output logic [3:0]  served_wr_mask,
  output logic [63:0] served_wr_data,
  output logic        served_rd_check,
  output logic [11:0] served_rd_addr,
  input  logic        served_rd_hit,
  output logic        local_rd_check,
  output logic [11:0] local_rd_check_addr,
  input  logic        local_rd_hit,

  // SRAM ARBITER
  output logic        served_rd_req,
  input  logic        served_rd_grant,
  output logic        local_rd_req,
  output logic [11:0] local_rd_addr,
  input  logic        local_rd_grant,
  output logic        local_hold_next,
  input  logic [63:0] served_rd_data,
  input  logic [63:0] local_rd_data
);

  import lbm_pkg::*;

  logic [3:0] own_port;

  assign own_port = {1'b0, part_id};

  // REQUEST BUFFER
  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  src;
    logic [3:0]  tag;
    logic [11:0] addr;
    logic [63:0] data;
  } request_t;

  logic       request_push;
  logic       request_pop;
  logic [1:0] request_count;
  request_t   request_in;
  request_t   request_head;
  request_t   request_second;
  logic       head_load;
  logic       second_load;
  logic       head_clk;
  logic       second_clk;
  logic       request_present;

  // The head is always the first register, so a served read reaches the hazard compare without a select.
  // A push into a full buffer cannot happen, because the switch holds no credit then.
  assign request_push = sw_in_valid & ~head_vc(sw_in_head);
  assign request_in = {head_type(sw_in_head), head_src(sw_in_head), head_tag(sw_in_head), head_addr(sw_in_head),
                       sw_in_data};

  // A register without a flit is clocked in every cycle, and the count alone says what it holds. The gate
  // enables then come from the count and the pop, because a flit from the switch arrives in the second
  // half of the cycle and a gate is clocked ahead of its registers.
  assign head_load = (request_count == 2'd0) | request_pop;
  assign second_load = ((request_count == 2'd1) & ~request_pop) | ((request_count == 2'd2) & request_pop);

  lbm_clock_gate u_head_gate (
    .clk(clk_core),
    .enable(head_load),
    .test_enable(test_mode),
    .gclk(head_clk)
  );

  lbm_clock_gate u_second_gate (
    .clk(clk_core),
    .enable(second_load),
    .test_enable(test_mode),
    .gclk(second_clk)
  );

  always_ff @(posedge head_clk)
    request_head <= (request_count == 2'd2) ? request_second : request_in;

  always_ff @(posedge second_clk)
    request_second <= request_in;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      request_count <= '0;
    else
      request_count <= request_count + 2'(request_push) - 2'(request_pop);
  end

  assign request_present = request_count != 2'd0;

  // RESPONSE BUFFER
  // Two flits of virtual channel 1, handed to the walker in arrival order. The entry at the write pointer
  // is clocked whenever the buffer is not full, as in the request buffer.
  typedef struct packed {
    logic        err;
    logic [3:0]  slot;
    logic [63:0] data;
  } response_t;

  logic             response_push;
  logic             response_pop;
  logic [1:0]       response_count;
  logic [1:0]       response_count_next;
  logic             response_write_ptr;
  logic             response_read_ptr;
  response_t [1:0]  response_entry;
  response_t        response_head;
  logic             response_present;

  assign response_push = sw_in_valid & head_vc(sw_in_head);

  for (genvar e = 0; e < 2; e++) begin : gen_response
    logic      entry_clk;
    response_t entry;

    lbm_clock_gate u_gate (
      .clk(clk_core),
      .enable((response_count != 2'd2) & (response_write_ptr == 1'(e))),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {head_type(sw_in_head) == FT_RESP_ERR, head_tag(sw_in_head), sw_in_data};

    assign response_entry[e] = entry;
  end

  assign response_count_next = response_count + 2'(response_push) - 2'(response_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_count <= '0;
      response_write_ptr <= 1'b0;
      response_read_ptr <= 1'b0;
    end else begin
      response_count <= response_count_next;
      if (response_push)
        response_write_ptr <= ~response_write_ptr;
      if (response_pop)
        response_read_ptr <= ~response_read_ptr;
    end
  end

  assign response_present = response_count != 2'd0;
  assign response_head = response_entry[response_read_ptr];

  // Walker reads stop while both remote responses wait, so local data cannot starve them.
  // The hold assumes that a response arrives in this cycle, which keeps the switch input off the
  // registered enable copies at the cost of an occasional early hold.
  assign local_hold_next = response_count - 2'(response_pop) != 2'd0;

  // CREDITS TO THE SWITCH
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      sw_in_credit <= '0;
    else
      sw_in_credit <= {response_pop, request_pop};
  end

  // READ ISSUE
  // The arbiter grants macros without the hazard results, so that the compare stays off the macro
  // inputs. A granted read that hits a merge entry is not issued: its macro read is ignored and the
  // read stays at its head for the next cycle.
  logic served_rd_issue;
  logic local_rd_issue;

  assign served_rd_issue = served_rd_grant & ~served_rd_hit;
  assign local_rd_issue = local_rd_grant & ~local_rd_hit;

  // CREDITS FROM THE SWITCH
  // The response credit is taken when a served read issues, so its flit can leave without a check.
  logic [1:0] request_credit;
  logic [1:0] response_credit;
  logic       walker_send;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_credit <= 2'(SWITCH_DEPTH);
      response_credit <= 2'(SWITCH_DEPTH);
    end else begin
      request_credit <= request_credit + 2'(sw_out_credit[0]) - 2'(walker_send);
      response_credit <= response_credit + 2'(sw_out_credit[1]) - 2'(served_rd_issue);
    end
  end

  // SERVED REQUESTS
  logic head_read;
  logic head_write;
  logic head_mark;

  assign head_read = request_present & (request_head.kind == FT_RD);
  assign head_write = request_present & (request_head.kind == FT_WR);
  assign head_mark = request_present & (request_head.kind == FT_MARK);

  assign served_rd_check = head_read;
  assign served_rd_addr = request_head.addr;
  assign served_rd_req = head_read & (response_credit != 2'd0);

  // A write leaves its buffer in the cycle after the merge buffer took it, and is not offered again in
  // that cycle. The merge buffer loads the write's lanes from the head in that cycle, and the insert
  // compare stays off the buffer pointers, at half the write rate.
  logic served_wr_taken;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      served_wr_taken <= 1'b0;
    else
      served_wr_taken <= served_wr_valid & served_wr_ready;
  end

  assign served_wr_valid = head_write & ~served_wr_taken;
  assign served_wr_addr = request_head.addr;
  assign served_wr_mask = request_head.tag;
  assign served_wr_data = request_head.data;

  // Register traffic and unused types are dropped.
  assign request_pop = request_present
                     & ((head_read & served_rd_issue) | (head_write & served_wr_taken) | (~head_read & ~head_write));

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      mark_rx <= 1'b0;
    else
      mark_rx <= head_mark;
  end

  always_ff @(posedge clk_core)
    mark_rx_parity <= request_head.addr[0];

  // SERVED READ RESPONSE
  // The macro inputs are registered, so read data is back two cycles after the grant.
  logic        reply_issued;
  logic [3:0]  reply_issued_dest;
  logic [3:0]  reply_issued_slot;
  logic [11:0] reply_issued_addr;
  logic        reply_valid;
  logic [3:0]  reply_dest;
  logic [3:0]  reply_slot;
  logic [11:0] reply_addr;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reply_issued <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      reply_issued <= served_rd_issue;
      reply_valid <= reply_issued;
    end
  end

  always_ff @(posedge clk_core) begin
    reply_issued_dest <= request_head.src;
    reply_issued_slot <= request_head.tag;
    reply_issued_addr <= request_head.addr;
    reply_dest <= reply_issued_dest;
    reply_slot <= reply_issued_slot;
    reply_addr <= reply_issued_addr;
  end

  // WALKER REQUEST BUFFERS
  // Every walker request channel ends in a two-entry buffer. Ready is the buffer not being full, from
  // registers, so no hazard compare or grant reaches the walker in the same cycle. A taken write moves
  // only the read pointer, which keeps the grant off the wide data registers. The read buffer instead
  // keeps its oldest request in the head register, so the local read reaches the hazard compare and
  // the arbiter straight from flops.
  typedef struct packed {
    logic        remote;
    logic [11:0] addr;
    logic [3:0]  dest;
    logic [4:0]  route;
    logic [3:0]  slot;
  } walker_read_t;

  typedef struct packed {
    logic        remote;
    logic [11:0] addr;
    logic [3:0]  dest;
    logic [4:0]  route;
    logic [3:0]  mask;
    logic [63:0] data;
  } walker_write_t;

  walker_read_t        read_head;
  walker_read_t        read_second;
  walker_read_t        read_in;
  logic [1:0]          read_count;
  logic                read_head_load;
  logic                read_second_load;
  logic                read_head_valid;
  logic                read_accept;
  logic                read_take;
  walker_write_t [1:0] write_entry;
  walker_write_t       write_head;
  logic [1:0]          write_count;
  logic                write_put;
  logic                write_get;
  logic                write_head_valid;
  logic                write_accept;
  logic                write_take;
  logic                mark_head_valid;
  logic [3:0]          mark_head_dest;
  logic [4:0]          mark_head_route;
  logic                mark_head_parity;
  logic                local_wr_taken;
  logic                walker_open;
  logic                walker_held;
  logic                send_read;
  logic                send_write;
  logic                send_mark;

  assign rd_ready = read_count != 2'd2;
  assign wr_ready = write_count != 2'd2;
  assign mark_ready = ~mark_head_valid;
  assign read_accept = rd_valid & rd_ready;
  assign write_accept = wr_valid & wr_ready;

  assign read_head_valid = read_count != 2'd0;
  assign write_head_valid = write_count != 2'd0;
  assign write_head = write_entry[write_get];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_count <= '0;
      write_count <= '0;
      write_put <= 1'b0;
      write_get <= 1'b0;
    end else begin
      read_count <= read_count + 2'(read_accept) - 2'(read_take);
      write_count <= write_count + 2'(write_accept) - 2'(write_take);
      if (write_accept)
        write_put <= ~write_put;
      if (write_take)
        write_get <= ~write_get;
    end
  end

  // A full buffer takes no request, so the head loads either the new request or the second entry.
  assign read_in = {rd_remote, rd_addr, rd_dest, rd_route, rd_slot};
  assign read_head_load = (read_accept & ((read_count == 2'd0) | ((read_count == 2'd1) & read_take)))
                        | ((read_count == 2'd2) & read_take);
  assign read_second_load = read_accept & (read_count != 2'd0) & ~((read_count == 2'd1) & read_take);

  // The hazard compare gets its own copy of the head's address, so that its nine comparators per bit
  // hang on a flop of their own. The keep attribute on both stops synthesis from merging them.
  logic [11:0] read_check_addr;

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (read_head_load)
      read_head <= (read_count == 2'd2) ? read_second : read_in;
  end

  always_ff @(posedge clk_core) begin
    if (read_second_load)
      read_second <= read_in;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (read_head_load)
      read_check_addr <= (read_count == 2'd2) ? read_second.addr : rd_addr;
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 2; e++) begin
      if (write_accept && write_put == 1'(e))
        write_entry[e] <= {wr_remote, wr_addr, wr_dest, wr_route, wr_mask, wr_data};
    end
  end

  // Local writes leave the buffer in the cycle after the merge buffer took them, as served writes do,
  // and the write's fields stay at the head until then.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      local_wr_taken <= 1'b0;
    else
      local_wr_taken <= local_wr_valid & local_wr_ready;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      mark_head_valid <= 1'b0;
    else if (send_mark)
      mark_head_valid <= 1'b0;
    else if (mark_valid)
      mark_head_valid <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!mark_head_valid) begin
      mark_head_dest <= mark_dest;
      mark_head_route <= mark_route;
      mark_head_parity <= mark_parity;
    end
  end

  // WALKER FLITS
  // A reply owns the output register when its data is back. Otherwise one walker flit per cycle, reads
  // first. A marker leaves only when no walker read or write is held, so it follows the step's requests.
  assign walker_open = ~reply_valid & (request_credit != 2'd0);
  assign walker_held = read_head_valid | write_head_valid;
  assign send_read = walker_open & read_head_valid & read_head.remote;
  assign send_write = walker_open & write_head_valid & write_head.remote & ~send_read;
  assign send_mark = walker_open & mark_head_valid & ~walker_held;
  assign walker_send = send_read | send_write | send_mark;

  assign read_take = send_read | local_rd_issue;
  assign write_take = send_write | local_wr_taken;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sw_out_valid <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      sw_out_valid <= reply_valid | walker_send;
      out_idle <= ~walker_send & ~walker_held & ~mark_head_valid & ~read_accept & ~write_accept
                & ~(mark_valid & mark_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reply_valid) begin
      sw_out_head <= make_head(FT_RESP, reply_dest, own_port, reply_slot, 5'd0, reply_addr);
      sw_out_data <= served_rd_data;
    end else if (send_read) begin
      sw_out_head <= make_head(FT_RD, read_head.dest, own_port, read_head.slot, read_head.route, read_head.addr);
      sw_out_data <= '0;
    end else if (send_write) begin
      sw_out_head <= make_head(FT_WR, write_head.dest, own_port, write_head.mask, write_head.route,
                               write_head.addr);
      sw_out_data <= write_head.data;
    end else if (send_mark) begin
      sw_out_head <= make_head(FT_MARK, mark_head_dest, own_port, 4'd0, mark_head_route,
                               {11'd0, mark_head_parity});
      sw_out_data <= '0;
    end else begin
      sw_out_head <= '0;
      sw_out_data <= '0;
    end
  end

  // WALKER LOCAL ACCESSES
  assign local_rd_check = read_head_valid & ~read_head.remote;
  assign local_rd_check_addr = read_check_addr;
  assign local_rd_addr = read_head.addr;
  assign local_rd_req = local_rd_check;
  assign local_wr_valid = write_head_valid & ~write_head.remote & ~local_wr_taken;
  assign local_wr_addr = write_head.addr;
  assign local_wr_mask = write_head.mask;
  assign local_wr_data = write_head.data;

  // LOCAL READ RETURN
  logic        local_issued;
  logic [3:0]  local_issued_slot;
  logic        local_read;
  logic [3:0]  local_read_slot;
  logic        local_back;
  logic [3:0]  local_back_slot;
  logic [63:0] local_back_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      local_issued <= 1'b0;
      local_read <= 1'b0;
      local_back <= 1'b0;
    end else begin
      local_issued <= local_rd_issue;
      local_read <= local_issued;
      local_back <= local_read;
    end
  end

  always_ff @(posedge clk_core) begin
    local_issued_slot <= read_head.slot;
    local_read_slot <= local_issued_slot;
    local_back_slot <= local_read_slot;
    local_back_data <= local_rd_data;
  end

  // RESPONSES TO THE WALKER
  // Local data has no buffer and goes first. Remote responses wait in their buffer.
  assign response_pop = response_present & ~local_back;

  assign rsp_valid = local_back | response_present;
  assign rsp_slot = local_back ? local_back_slot : response_head.slot;
  assign rsp_data = local_back ? local_back_data : response_head.data;
  assign rsp_err = ~local_back & response_head.err;

endmodule
