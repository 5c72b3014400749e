// Unit testbench of lbm_part: the bench plays the switch, the sequencer and the other partitions.
`timescale 1ns / 1ps

module tb_part;

  import lbm_pkg::*;

  localparam int PART = 3;
  localparam int WORDS = 20 * 128;
  localparam int IMAGE_WORDS = 8 * WORDS;
  localparam logic [3:0] BENCH_PORT = PORT_NOC;

  // CLOCK AND DUT
  logic clk_core = 1'b0;
  always #0.5 clk_core = ~clk_core;

  logic        rst_n;
  logic [3:0]  scan_out;
  logic        sw_out_valid;
  logic [31:0] sw_out_head;
  logic [63:0] sw_out_data;
  logic [1:0]  sw_out_credit;
  logic        sw_in_valid;
  logic [31:0] sw_in_head;
  logic [63:0] sw_in_data;
  logic [1:0]  sw_in_credit;
  logic        seq_start;
  logic        seq_parity;
  logic [31:0] seq_omega;
  logic [3:0]  seq_face;
  logic        seq_done;
  logic [15:0] seq_status;
  logic        seq_status_rd;

  lbm_part #(
    .FMA_UNITS(1)
  ) dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .sw_out_valid(sw_out_valid),
    .sw_out_head(sw_out_head),
    .sw_out_data(sw_out_data),
    .sw_out_credit(sw_out_credit),
    .sw_in_valid(sw_in_valid),
    .sw_in_head(sw_in_head),
    .sw_in_data(sw_in_data),
    .sw_in_credit(sw_in_credit),
    .seq_part_id(3'(PART)),
    .seq_start(seq_start),
    .seq_parity(seq_parity),
    .seq_omega(seq_omega),
    .seq_face(seq_face),
    .seq_done(seq_done),
    .seq_status(seq_status),
    .seq_status_rd(seq_status_rd)
  );

  // BENCH STATE
  int dir_x [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};
  int dir_y [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  int dir_z [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};

  typedef struct {
    logic [31:0] head;
    logic [63:0] data;
  } flit_t;

  typedef struct {
    longint due;
    flit_t  flit;
  } timed_t;

  logic [63:0] image [IMAGE_WORDS];
  logic [63:0] expected [IMAGE_WORDS];
  logic [63:0] reference [WORDS];

  flit_t  request_queue [$];
  flit_t  response_queue [$];
  timed_t reply_pending [$];
  longint credit_due [2][$];

  string case_dir;
  int    corrupt;       // deliberate failure: the expected value of every read of this word is wrong
  bit    run_step;
  bit    run_odd;
  logic  step_parity = 1'b0;

  longint cycle = 0;
  int     errors = 0;
  int     send_credit [2];
  int     held_flits [2];
  int     credit_delay_max = 1;
  int     gap_percent = 0;
  int     reply_delay_min = 4;
  int     reply_delay_max = 4;
  bit     pick_response = 1'b0;

  bit          slot_busy [16];
  logic [63:0] slot_data [16];
  logic [3:0]  slot_port [16];
  int          outstanding = 0;

  longint last_send_cycle;
  longint last_resp_cycle;
  int     walker_reads = 0;
  int     walker_writes = 0;
  int     walker_marks = 0;
  int     marks_to [8];
  int     mark_pulses = 0;
  int     credits_returned [2];
  int     flits_sent [2];
  int     dump_limit = 10;

  // End of a step: the switch input that takes the partition's flits holds one flit per virtual channel,
  // so the partition has one request credit. The bench keeps the credit of the step's first marker for
  // MARK_HOLD cycles, which leaves the second marker waiting at the port while the merge buffer drains and
  // the neighbours' markers are in. The partition may finish only once its requests have left: seq_done
  // rises with every marker of the step out, and no request or marker leaves while it is high.
  localparam int MARK_HOLD = 200;
  bit     in_step = 1'b0;
  longint request_hold_until = 0;
  longint last_mark_cycle;
  longint done_cycle;
  logic   done_q = 1'b1;

  function automatic int index_of(input int part, input logic [11:0] addr);
    return (part * 20 + int'(addr[11:7])) * 128 + int'(addr[6:0]);
  endfunction

  function automatic logic [63:0] merge_lanes(input logic [63:0] old_word, input logic [63:0] new_word,
                                              input logic [3:0] mask);
    logic [63:0] word;
    for (int l = 0; l < 4; l++)
      word[16*l +: 16] = mask[l] ? new_word[16*l +: 16] : old_word[16*l +: 16];
    return word;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= dump_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // SWITCH MODEL
  // Sends at most one flit a cycle into the partition within its credits, returns the partition's credits
  // after a random delay, and answers the walker's reads as the other partitions would.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      sw_in_valid <= 1'b0;
      sw_in_head <= '0;
      sw_in_data <= '0;
      sw_out_credit <= '0;
      send_credit[0] = BUF_DEPTH;
      send_credit[1] = BUF_DEPTH;
      held_flits[0] = 0;
      held_flits[1] = 0;
      credit_due[0].delete();
      credit_due[1].delete();
    end else begin
      // credits back from the partition
      for (int vc = 0; vc < 2; vc++) begin
        if (sw_in_credit[vc]) begin
          send_credit[vc]++;
          credits_returned[vc]++;
          if (send_credit[vc] > BUF_DEPTH)
            fail($sformatf("credit overflow on virtual channel %0d", vc));
        end
      end

      // flits from the partition
      if (sw_out_valid)
        take_flit(sw_out_head, sw_out_data);

      // the partition finishes only with its requests out
      if (seq_done === 1'b1 && done_q !== 1'b1) begin
        done_cycle = cycle;
        if (walker_marks != 2)
          fail($sformatf("seq_done rose with %0d of the step's 2 markers sent", walker_marks));
      end
      done_q <= seq_done;

      // credits to the partition
      for (int vc = 0; vc < 2; vc++) begin
        if (credit_due[vc].size() != 0 && credit_due[vc][0] <= cycle && (vc != 0 || cycle >= request_hold_until)) begin
          void'(credit_due[vc].pop_front());
          held_flits[vc]--;
          sw_out_credit[vc] <= 1'b1;
        end else begin
          sw_out_credit[vc] <= 1'b0;
        end
      end

      // replies that are due
      while (reply_pending.size() != 0 && reply_pending[0].due <= cycle)
        response_queue.push_back(reply_pending.pop_front().flit);

      // next flit into the partition
      begin
        bit can_request;
        bit can_response;
        bit take_response;
        can_request = request_queue.size() != 0 && send_credit[0] != 0;
        can_response = response_queue.size() != 0 && send_credit[1] != 0;
        take_response = can_response && (!can_request || pick_response);
        if ($urandom_range(99) < gap_percent) begin
          sw_in_valid <= 1'b0;
        end else if (take_response) begin
          flit_t flit;
          flit = response_queue.pop_front();
          send_credit[1]--;
          flits_sent[1]++;
          sw_in_valid <= 1'b1;
          sw_in_head <= flit.head;
          sw_in_data <= flit.data;
          pick_response = 1'b0;
        end else if (can_request) begin
          flit_t flit;
          flit = request_queue.pop_front();
          send_credit[0]--;
          flits_sent[0]++;
          sw_in_valid <= 1'b1;
          sw_in_head <= flit.head;
          sw_in_data <= flit.data;
          last_send_cycle = cycle;
          pick_response = 1'b1;
        end else begin
          sw_in_valid <= 1'b0;
        end
      end
    end
  end

  task automatic take_flit(input logic [31:0] head, input logic [63:0] data);
    int vc;
    vc = int'(head_vc(head));
    held_flits[vc]++;
    if (held_flits[vc] > SWITCH_DEPTH)
      fail($sformatf("partition sent beyond its credits on virtual channel %0d", vc));
    credit_due[vc].push_back(cycle + longint'($urandom_range(credit_delay_max - 1)));

    if (head_src(head) != 4'(PART))
      fail($sformatf("source field %0d", head_src(head)));
    if (seq_done === 1'b1 && head_type(head) inside {FT_RD, FT_WR, FT_MARK})
      fail($sformatf("flit of type %0d sent while seq_done is high", head_type(head)));

    case (head_type(head))
      FT_RESP: begin
        logic [3:0] slot;
        slot = head_tag(head);
        last_resp_cycle = cycle;
        if (!slot_busy[slot]) begin
          fail($sformatf("response to idle slot %0d", slot));
        end else begin
          if (head_dest(head) != slot_port[slot])
            fail($sformatf("response to port %0d, requester %0d", head_dest(head), slot_port[slot]));
          if (data !== slot_data[slot])
            fail($sformatf("read of %03h: expected %016h, got %016h", head_addr(head), slot_data[slot], data));
          slot_busy[slot] = 1'b0;
          outstanding--;
        end
      end
      FT_RD: begin
        timed_t reply;
        int target;
        target = int'(head_dest(head));
        walker_reads++;
        if (target > 7 || target == PART)
          fail($sformatf("walker read to port %0d", target));
        reply.due = cycle + longint'($urandom_range(reply_delay_max - reply_delay_min)) + longint'(reply_delay_min);
        reply.flit.head = make_head(FT_RESP, 4'(PART), 4'(target), head_tag(head), 5'd0, head_addr(head));
        reply.flit.data = image[index_of(target, head_addr(head))];
        reply_pending.push_back(reply);
      end
      FT_WR: begin
        int target;
        int index;
        logic [3:0] mask;
        target = int'(head_dest(head));
        index = index_of(target, head_addr(head));
        mask = head_tag(head);
        walker_writes++;
        if (target > 7 || target == PART)
          fail($sformatf("walker write to port %0d", target));
        else if (marks_to[target] != 0)
          fail($sformatf("walker write to partition %0d after its marker", target));
        image[index] = merge_lanes(image[index], data, mask);
        for (int l = 0; l < 4; l++) begin
          if (mask[l] && image[index][16*l +: 16] !== expected[index][16*l +: 16])
            fail($sformatf("write into partition %0d at %03h lane %0d: expected %04h, got %04h", target,
                           head_addr(head), l, expected[index][16*l +: 16], image[index][16*l +: 16]));
        end
      end
      FT_MARK: begin
        if (in_step && walker_marks == 0)
          request_hold_until = cycle + MARK_HOLD;
        last_mark_cycle = cycle;
        walker_marks++;
        if (head_dest(head) > 4'd7)
          fail($sformatf("marker to port %0d", head_dest(head)));
        else
          marks_to[head_dest(head)]++;
        if (head_addr(head) != {11'd0, step_parity})
          fail("marker parity is not the step's");
      end
      default: fail($sformatf("unexpected flit type %0d", head_type(head)));
    endcase
  endtask

  // Marker pulses towards the walker, observed inside the partition.
  always @(posedge clk_core) begin
    if (rst_n && dut.mark_rx) begin
      mark_pulses++;
      if (dut.mark_rx_parity != step_parity)
        fail("marker parity lost on the way to the walker");
    end
  end

  // COVERAGE
  int count_merges = 0;
  int count_rmw = 0;
  int count_full = 0;
  int count_hazard_waits = 0;
  int count_insert_stalls = 0;
  int count_moved_writes = 0;
  int count_deferred_evictions = 0;
  int count_arb_losses = 0;
  int count_credit_waits = 0;
  int count_walker_holds = 0;

  // A write to a word whose read-modify-write ends in the landing cycle takes a new entry.
  function automatic bit moved_write();
    logic [11:0] addr;
    addr = dut.u_merge.pick_served ? dut.served_wr_addr : dut.local_wr_addr;
    for (int e = 0; e < 8; e++) begin
      if (dut.u_merge.retire_next[e] && dut.u_merge.entry_addr[e] == addr)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (dut.u_merge.insert_store && dut.u_merge.insert_hit)
        count_merges++;
      if (dut.u_merge.rmw_write_req)
        count_rmw++;
      if (dut.u_merge.evict_grant && dut.u_merge.evict_write)
        count_full++;
      if (dut.served_rd_check && dut.served_rd_hit)
        count_hazard_waits++;
      if (dut.u_merge.insert_valid && !dut.u_merge.insert_accept)
        count_insert_stalls++;
      if (dut.u_merge.insert_store && !dut.u_merge.insert_hit && moved_write())
        count_moved_writes++;
      if (dut.u_merge.cand_valid && dut.u_merge.cand_full && dut.u_merge.landing[dut.u_merge.cand_index])
        count_deferred_evictions++;
      if (dut.u_merge.evict_grant && dut.u_merge.evict_write && dut.u_merge.landing[dut.u_merge.cand_index])
        fail("full entry written to the SRAM in the cycle that a write lands in it");
      if (dut.u_merge.merge_valid && dut.u_merge.landing[dut.u_merge.merge_index])
        fail("write landed in the write cycle of its entry's read-modify-write");
      if (dut.served_rd_req && !dut.served_rd_grant)
        count_arb_losses++;
      if (dut.served_rd_check && !dut.served_rd_hit && dut.u_port.response_credit == 2'd0)
        count_credit_waits++;
      if (dut.local_rd_req && !dut.u_arb.local_enable_main)
        count_walker_holds++;
    end
  end

  // REQUEST HELPERS
  task automatic send_write(input logic [11:0] addr, input logic [3:0] mask, input logic [63:0] data,
                            input logic [3:0] src);
    flit_t flit;
    flit.head = make_head(FT_WR, 4'(PART), src, mask, 5'd0, addr);
    flit.data = data;
    request_queue.push_back(flit);
    reference[index_of(0, addr)] = merge_lanes(reference[index_of(0, addr)], data, mask);
  endtask

  task automatic send_read(input logic [11:0] addr, input logic [3:0] src);
    flit_t flit;
    int slot;
    slot = -1;
    while (slot < 0) begin
      for (int s = 0; s < 16; s++) begin
        if (!slot_busy[s] && slot < 0)
          slot = s;
      end
      if (slot < 0)
        @(posedge clk_core);
    end
    slot_busy[slot] = 1'b1;
    slot_data[slot] = reference[index_of(0, addr)];
    if (int'(addr) == corrupt)
      slot_data[slot] = slot_data[slot] ^ 64'h1;
    slot_port[slot] = src;
    outstanding++;
    flit.head = make_head(FT_RD, 4'(PART), src, 4'(slot), 5'd0, addr);
    flit.data = '0;
    request_queue.push_back(flit);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((request_queue.size() != 0 || outstanding != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no progress: %0d requests queued, %0d reads outstanding", request_queue.size(), outstanding));
    repeat (8) @(posedge clk_core);
  endtask

  task automatic load_partition();
    for (int w = 0; w < WORDS; w++)
      send_write(12'(w), 4'hF, image[PART * WORDS + w], BENCH_PORT);
    wait_idle(20 * WORDS);
  endtask

  task automatic read_partition(input string phase);
    int errors_before;
    errors_before = errors;
    for (int w = 0; w < WORDS; w++)
      send_read(12'(w), 4'(w % 13 == PART ? 12 : w % 13));
    wait_idle(20 * WORDS);
    $display("%s: %0d words read back, %0d mismatches", phase, WORDS, errors - errors_before);
  endtask

  // STEP
  // The bench plays the sequencer and the two z neighbours, whose markers arrive ahead of everything.
  task automatic run_one_step(input logic parity, input string phase);
    int errors_before;
    int waited;
    errors_before = errors;
    step_parity = parity;
    walker_reads = 0;
    walker_writes = 0;
    walker_marks = 0;
    mark_pulses = 0;
    marks_to = '{default: 0};
    for (int w = 0; w < WORDS; w++)
      reference[w] = expected[PART * WORDS + w];

    // Odd step: the z neighbours stream into the faces of this segment. Partition p-1 writes the upward
    // directions of layer z = 0 and partition p+1 the downward ones of layer z = 7, in every lane whose
    // source cell lies inside the column.
    if (parity) begin
      for (int i = 1; i < 19; i++) begin
        if (dir_z[i] != 0) begin
          for (int y = 0; y < 8; y++) begin
            for (int xk = 0; xk < 2; xk++) begin
              logic [11:0] addr;
              logic [3:0] mask;
              addr = {5'(i), dir_z[i] > 0 ? 3'd0 : 3'd7, 3'(y), 1'(xk)};
              for (int l = 0; l < 4; l++) begin
                int source_x;
                int source_y;
                source_x = 4 * xk + l - dir_x[i];
                source_y = y - dir_y[i];
                mask[l] = source_x >= 0 && source_x < 8 && source_y >= 0 && source_y < 8;
              end
              if (mask != 4'd0)
                send_write(addr, mask, expected[PART * WORDS + int'(addr)], 4'(dir_z[i] > 0 ? PART - 1 : PART + 1));
            end
          end
        end
      end
    end

    for (int q = PART - 1; q <= PART + 1; q += 2) begin
      flit_t flit;
      flit.head = make_head(FT_MARK, 4'(PART), 4'(q), 4'd0, 5'd0, {11'd0, parity});
      flit.data = '0;
      request_queue.push_back(flit);
    end

    in_step = 1'b1;
    @(posedge clk_core);
    seq_omega <= 32'h3FCCCCCD;
    seq_parity <= parity;
    seq_face <= 4'd0;
    seq_start <= 1'b1;
    @(posedge clk_core);
    seq_start <= 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    waited = 0;
    while (seq_done !== 1'b1 && waited < 200000) begin
      @(posedge clk_core);
      waited++;
    end
    if (seq_done !== 1'b1)
      fail("step did not finish");
    @(posedge clk_core);
    $display("%s: %0d cycles, %0d remote reads, %0d remote writes, %0d markers sent, %0d received",
             phase, waited, walker_reads, walker_writes, walker_marks, mark_pulses);
    if (marks_to[PART - 1] != 1 || marks_to[PART + 1] != 1 || walker_marks != 2)
      fail("markers of the step");
    if (mark_pulses != 2)
      fail("markers received by the walker");
    $display("%s: second marker sent %0d cycles after the first, seq_done %0d cycles after it", phase,
             last_mark_cycle - (request_hold_until - MARK_HOLD), done_cycle - last_mark_cycle);
    if (last_mark_cycle - (request_hold_until - MARK_HOLD) < MARK_HOLD)
      fail("the second marker did not wait for the held credit");
    in_step = 1'b0;
    wait_idle(1000);
    read_partition(phase);
    $display("%s: %0d mismatches, walker reads held %0d cycles", phase, errors - errors_before, count_walker_holds);
  endtask

  // TEST SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/z_latency";
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = -1;
    run_step = $test$plusargs("step");
    run_odd = $test$plusargs("odd");

    $readmemh({case_dir, "/c_init.hex"}, image);
    $readmemh({case_dir, "/c_step1.hex"}, expected);
    if (image[0] === 64'bx || expected[0] === 64'bx || image[IMAGE_WORDS - 1] === 64'bx) begin
      $display("BENCH FAIL: cannot read the images of %s", case_dir);
      $finish;
    end
    for (int w = 0; w < WORDS; w++)
      reference[w] = image[PART * WORDS + w];

    rst_n = 1'b0;
    seq_start = 1'b0;
    seq_parity = 1'b0;
    seq_omega = 32'h3F800000;
    seq_face = 4'd0;
    seq_status_rd = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);

    if (seq_done !== 1'b1 || sw_out_valid !== 1'b0 || sw_in_credit !== 2'b00)
      fail("outputs after reset");

    // LOAD AND READ BACK
    credit_delay_max = 1;
    load_partition();
    read_partition("load");

    // SERVED READ LATENCY
    // The read leaves the bench's output register at cycle k, the partition's reply is seen at k + 5,
    // which is four register stages: sw_in, the SRAM input, the SRAM, sw_out.
    begin
      longint latency;
      send_read(12'h2A5, 4'd4);
      wait_idle(100);
      latency = last_resp_cycle - last_send_cycle - 1;
      $display("served read latency: %0d cycles from sw_in to sw_out", latency);
      if (latency != 4)
        fail($sformatf("served read latency %0d, expected 4", latency));
    end

    // HAZARD: READ RIGHT BEHIND A PARTIAL WRITE
    begin
      longint latency;
      send_write(12'h133, 4'b0101, 64'hAAAA_5555_BBBB_6666, 4'd2);
      send_read(12'h133, 4'd2);
      wait_idle(100);
      latency = last_resp_cycle - last_send_cycle - 1;
      $display("read behind a partial write: merged word returned after %0d cycles", latency);
      send_write(12'h134, 4'b1000, 64'h1111_0000_0000_0000, 4'd4);
      send_write(12'h134, 4'b0010, 64'h0000_0000_2222_0000, 4'd4);
      send_write(12'h134, 4'b1001, 64'h3333_0000_0000_4444, 4'd4);
      send_read(12'h134, 4'd4);
      send_write(12'h9FF, 4'hF, 64'h0123_4567_89AB_CDEF, 4'd8);
      send_read(12'h9FF, 4'd8);
      wait_idle(100);
    end

    // RANDOM TRAFFIC
    // Partial and full writes and reads on a few words of each SRAM, with random gaps and credit delays.
    begin
      logic [11:0] hot [24];
      int errors_before;
      errors_before = errors;
      for (int h = 0; h < 24; h++)
        hot[h] = {5'($urandom_range(19)), 7'($urandom_range(127))};
      gap_percent = 20;
      credit_delay_max = 4;
      for (int n = 0; n < 4000; n++) begin
        logic [11:0] addr;
        logic [3:0] src;
        addr = hot[$urandom_range(23)];
        src = 4'($urandom_range(12));
        if (src == 4'(PART))
          src = BENCH_PORT;
        if ($urandom_range(1) == 0)
          send_write(addr, 4'($urandom_range(15)), {$urandom, $urandom}, src);
        else
          send_read(addr, src);
        if (request_queue.size() > 8)
          @(posedge clk_core);
      end
      wait_idle(40000);
      $display("random traffic: 4000 requests, %0d mismatches", errors - errors_before);
      $display("random traffic: %0d merges, %0d RMW evictions, %0d full evictions, %0d read hazard waits",
               count_merges, count_rmw, count_full, count_hazard_waits);
      $display("random traffic: %0d insert stalls, %0d served reads refused by the arbiter, %0d waits for a credit",
               count_insert_stalls, count_arb_losses, count_credit_waits);
      $display("random traffic: %0d writes moved off a retiring entry, %0d full evictions deferred by a landing write",
               count_moved_writes, count_deferred_evictions);
      if (count_merges == 0 || count_rmw == 0 || count_hazard_waits == 0 || count_moved_writes == 0
          || count_deferred_evictions == 0 || count_arb_losses == 0 || count_credit_waits == 0)
        fail("random traffic missed a merge buffer case");
      gap_percent = 0;
      credit_delay_max = 1;
    end

    // ONE EVEN STEP, THEN AN ODD STEP
    if (run_step) begin
      for (int w = 0; w < WORDS; w++)
        reference[w] = image[PART * WORDS + w];
      load_partition();
      reply_delay_min = 6;
      reply_delay_max = 20;
      credit_delay_max = 3;
      run_one_step(1'b0, "even step");

      // The other partitions now hold their images after step 1.
      if (run_odd) begin
        $readmemh({case_dir, "/c_step1.hex"}, image);
        $readmemh({case_dir, "/c_step2.hex"}, expected);
        run_one_step(1'b1, "odd step");
      end else begin
        $display("odd step: not run");
      end
    end else begin
      $display("even step: not run");
    end

    if (flits_sent[0] != credits_returned[0] || flits_sent[1] != credits_returned[1])
      fail($sformatf("credits returned %0d/%0d for %0d/%0d flits", credits_returned[0], credits_returned[1],
                     flits_sent[0], flits_sent[1]));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
