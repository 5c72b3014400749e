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
  output logic        served_wr_valid,
  input  logic        served_wr_ready,
  output logic [11:0] served_wr_addr,
  output logic [3:0]  served_wr_mask,
  output logic [63:0] served_wr_data,
  output logic        served_rd_check,
  output logic [11:0] served_rd_addr,
  input  logic        served_rd_hit,
  output logic        local_rd_check,
  input  logic        local_rd_hit,

  // SRAM ARBITER
  output logic        served_rd_req,
  input  logic        served_rd_grant,
  output logic        local_rd_req,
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
  assign head_load = (request_push & ((request_count == 2'd0) | ((request_count == 2'd1) & request_pop)))
                   | ((request_count == 2'd2) & request_pop);
  assign second_load = request_push & (request_count != 2'd0) & ~((request_count == 2'd1) & request_pop);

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
  // Two flits of virtual channel 1, handed to the walker in arrival order.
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
      .enable(response_push & (response_write_ptr == 1'(e))),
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
  assign local_hold_next = response_count_next == 2'd2;

  // CREDITS TO THE SWITCH
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      sw_in_credit <= '0;
    else
      sw_in_credit <= {response_pop, request_pop};
  end

  // CREDITS FROM THE SWITCH
  // The response credit is taken when a served read is granted, so its flit can leave without a check.
  logic [1:0] request_credit;
  logic [1:0] response_credit;
  logic       walker_send;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_credit <= 2'(BUF_DEPTH);
      response_credit <= 2'(BUF_DEPTH);
    end else begin
      request_credit <= request_credit + 2'(sw_out_credit[0]) - 2'(walker_send);
      response_credit <= response_credit + 2'(sw_out_credit[1]) - 2'(served_rd_grant);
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
  assign served_rd_req = head_read & ~served_rd_hit & (response_credit != 2'd0);

  assign served_wr_valid = head_write;
  assign served_wr_addr = request_head.addr;
  assign served_wr_mask = request_head.tag;
  assign served_wr_data = request_head.data;

  // Register traffic and unused types are dropped.
  assign request_pop = request_present
                     & ((head_read & served_rd_grant) | (head_write & served_wr_ready) | (~head_read & ~head_write));

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      mark_rx <= 1'b0;
    else
      mark_rx <= head_mark;
  end

  always_ff @(posedge clk_core)
    mark_rx_parity <= request_head.addr[0];

  // SERVED READ RESPONSE
  logic        reply_valid;
  logic [3:0]  reply_dest;
  logic [3:0]  reply_slot;
  logic [11:0] reply_addr;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= served_rd_grant;
  end

  always_ff @(posedge clk_core) begin
    reply_dest <= request_head.src;
    reply_slot <= request_head.tag;
    reply_addr <= request_head.addr;
  end

  // WALKER FLITS
  // A reply owns the output register in the cycle after its grant. Otherwise one walker flit per cycle,
  // reads first, so the walker sees its own order in the accepted handshakes.
  logic walker_open;
  logic send_read;
  logic send_write;
  logic send_mark;

  assign walker_open = ~reply_valid & (request_credit != 2'd0);
  assign send_read = walker_open & rd_valid & rd_remote;
  assign send_write = walker_open & wr_valid & wr_remote & ~send_read;
  assign send_mark = walker_open & mark_valid & ~send_read & ~(wr_valid & wr_remote);
  assign walker_send = send_read | send_write | send_mark;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sw_out_valid <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      sw_out_valid <= reply_valid | walker_send;
      out_idle <= ~walker_send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reply_valid) begin
      sw_out_head <= make_head(FT_RESP, reply_dest, own_port, reply_slot, 5'd0, reply_addr);
      sw_out_data <= served_rd_data;
    end else if (send_read) begin
      sw_out_head <= make_head(FT_RD, rd_dest, own_port, rd_slot, rd_route, rd_addr);
      sw_out_data <= '0;
    end else if (send_write) begin
      sw_out_head <= make_head(FT_WR, wr_dest, own_port, wr_mask, wr_route, wr_addr);
      sw_out_data <= wr_data;
    end else if (send_mark) begin
      sw_out_head <= make_head(FT_MARK, mark_dest, own_port, 4'd0, mark_route, {11'd0, mark_parity});
      sw_out_data <= '0;
    end else begin
      sw_out_head <= '0;
      sw_out_data <= '0;
    end
  end

  // WALKER LOCAL ACCESSES
  assign local_rd_check = rd_valid & ~rd_remote;
  assign local_rd_req = local_rd_check & ~local_rd_hit;
  assign local_wr_valid = wr_valid & ~wr_remote;

  assign rd_ready = rd_remote ? send_read : local_rd_grant;
  assign wr_ready = wr_remote ? send_write : local_wr_ready;
  assign mark_ready = send_mark;

  // LOCAL READ RETURN
  logic        local_issued;
  logic [3:0]  local_issued_slot;
  logic        local_back;
  logic [3:0]  local_back_slot;
  logic [63:0] local_back_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      local_issued <= 1'b0;
      local_back <= 1'b0;
    end else begin
      local_issued <= local_rd_grant;
      local_back <= local_issued;
    end
  end

  always_ff @(posedge clk_core) begin
    local_issued_slot <= rd_slot;
    local_back_slot <= local_issued_slot;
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
