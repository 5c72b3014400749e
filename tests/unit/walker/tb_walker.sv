// Unit testbench of the partition walker with an access engine model and a lane stand-in.
module tb_walker;

  localparam int TILE_WORDS = 8 * 20 * 128;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk_core = ~clk_core;

  // SETTINGS
  string      case_dir;
  int         part;
  int         parity;
  int         face;
  int         marks_expected;
  int         err_north;
  int         interval;        // lane cycles per cell
  int         latency;         // lane cycles from group start to out_ready
  int         out_registered;  // the stand-in answers out_dir one cycle late
  int         seed;
  int         slow;            // access engine latency factor, ready one cycle in slow + 1
  int         errors = 0;
  int         cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DUT
  logic        seq_start = 1'b0;
  logic        seq_done;
  logic [15:0] seq_status;
  logic        seq_status_rd = 1'b0;
  logic [31:0] lane_omega;
  logic        lane_in_wr;
  logic [4:0]  lane_in_dir;
  logic [3:0]  lane_in_mask;
  logic [63:0] lane_in_data;
  logic        lane_in_commit;
  logic [3:0]  lane_in_fluid;
  logic        lane_in_free;
  logic        lane_out_ready;
  logic [3:0]  lane_out_fluid;
  logic [4:0]  lane_out_dir;
  logic [63:0] lane_out_data;
  logic        lane_out_release;
  logic        lane_stalled;
  logic        lane_ovf;
  logic        rd_valid;
  logic        rd_ready;
  logic        rd_remote;
  logic [11:0] rd_addr;
  logic [3:0]  rd_dest;
  logic [4:0]  rd_route;
  logic [3:0]  rd_slot;
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_remote;
  logic [11:0] wr_addr;
  logic [3:0]  wr_dest;
  logic [4:0]  wr_route;
  logic [3:0]  wr_mask;
  logic [63:0] wr_data;
  logic        mark_valid;
  logic        mark_ready;
  logic [3:0]  mark_dest;
  logic [4:0]  mark_route;
  logic        mark_parity;
  logic        rsp_valid;
  logic [3:0]  rsp_slot;
  logic [63:0] rsp_data;
  logic        rsp_err;
  logic        mark_rx;
  logic        mark_rx_parity;
  logic        out_idle;

  lbm_addr_gen dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .seq_part_id      (3'(part)),
    .seq_start        (seq_start),
    .seq_parity       (1'(parity)),
    .seq_omega        (32'h3fc00000),
    .seq_face         (4'(face)),
    .seq_done         (seq_done),
    .seq_status       (seq_status),
    .seq_status_rd    (seq_status_rd),
    .lane_omega       (lane_omega),
    .lane_in_wr       (lane_in_wr),
    .lane_in_dir      (lane_in_dir),
    .lane_in_mask     (lane_in_mask),
    .lane_in_data     (lane_in_data),
    .lane_in_commit   (lane_in_commit),
    .lane_in_fluid    (lane_in_fluid),
    .lane_in_free     (lane_in_free),
    .lane_out_ready   (lane_out_ready),
    .lane_out_fluid   (lane_out_fluid),
    .lane_out_dir     (lane_out_dir),
    .lane_out_data    (lane_out_data),
    .lane_out_release (lane_out_release),
    .lane_stalled     (lane_stalled),
    .lane_ovf         (lane_ovf),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_remote        (rd_remote),
    .rd_addr          (rd_addr),
    .rd_dest          (rd_dest),
    .rd_route         (rd_route),
    .rd_slot          (rd_slot),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_remote        (wr_remote),
    .wr_addr          (wr_addr),
    .wr_dest          (wr_dest),
    .wr_route         (wr_route),
    .wr_mask          (wr_mask),
    .wr_data          (wr_data),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_dest        (mark_dest),
    .mark_route       (mark_route),
    .mark_parity      (mark_parity),
    .rsp_valid        (rsp_valid),
    .rsp_slot         (rsp_slot),
    .rsp_data         (rsp_data),
    .rsp_err          (rsp_err),
    .mark_rx          (mark_rx),
    .mark_rx_parity   (mark_rx_parity),
    .out_idle         (out_idle)
  );

  // MEMORY OF THE 3x3 BLOCK
  logic [63:0] mem [9 * TILE_WORDS];
  int          fd_writes;
  int          fd_inputs;
  int          fd_marks;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Word index of a request, from its destination and route fields
  function automatic int place(input logic remote, input logic [3:0] dest, input logic [4:0] route,
                               input logic [11:0] addr, output int tile, output int target_part,
                               output int latency_cycles);
    int dx;
    int dy;
    int offset;
    dx = 0;
    dy = 0;
    offset = 0;
    latency_cycles = slow * (2 + $urandom % 5);
    if (!remote) begin
      if (route != 0)
        fail("local request with a route");
      target_part = part;
    end else if (dest < 8) begin
      if (route != 0 || (int'(dest) != part - 1 && int'(dest) != part + 1))
        fail($sformatf("bad partition request dest %0d route %0d", dest, route));
      target_part = int'(dest);
      latency_cycles = slow * (9 + $urandom % 6);
    end else begin
      offset = route[4:3] == 2'd1 ? 1 : (route[4:3] == 2'd2 ? -1 : 0);
      if (route[4:3] == 2'd3)
        fail("bad partition offset");
      case (dest)
        4'd8: dy = 1;
        4'd9: dy = -1;
        4'd10: dx = 1;
        4'd11: dx = -1;
        default: fail($sformatf("bad destination %0d", dest));
      endcase
      if (dx != 0)
        dy = route[2:0] == 3'd4 ? 1 : (route[2:0] == 3'd5 ? -1 : 0);
      if ((dx != 0 && route[2:0] != 0 && route[2:0] != 4 && route[2:0] != 5) || (dx == 0 && route[2:0] != 0))
        fail($sformatf("bad forward face, dest %0d route %0d", dest, route));
      target_part = part + offset;
      latency_cycles = slow * ((dx != 0 && dy != 0) ? 40 + $urandom % 20 : 25 + $urandom % 15);
    end
    if ((dx > 0 && !face[2]) || (dx < 0 && !face[3]) || (dy > 0 && !face[0]) || (dy < 0 && !face[1]))
      fail($sformatf("access across an open face, dest %0d route %0d", dest, route));
    if (target_part < 0 || target_part > 7 || addr[11:7] > 19)
      fail($sformatf("access outside the column, dest %0d route %0d addr %03x", dest, route, addr));
    tile = (dx + 1) * 3 + dy + 1;
    return ((tile * 8 + target_part) * 20 + int'(addr[11:7])) * 128 + int'(addr[6:0]);
  endfunction

  // READS
  logic        slot_busy [16];
  int          slot_time [16];
  logic [63:0] slot_data [16];
  logic        slot_err [16];
  int          reads = 0;

  always @(posedge clk_core) begin
    int index;
    int tile;
    int target_part;
    int wait_cycles;
    int first;
    logic found;
    rd_ready <= slow > 1 ? ($urandom % (slow + 1)) == 0 : ($urandom % 4) != 0;
    if (!rst_n) begin
      for (int s = 0; s < 16; s++)
        slot_busy[s] = 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        reads++;
        index = place(rd_remote, rd_dest, rd_route, rd_addr, tile, target_part, wait_cycles);
        if (slot_busy[rd_slot])
          fail($sformatf("slot %0d reused while outstanding", rd_slot));
        slot_busy[rd_slot] = 1'b1;
        slot_time[rd_slot] = cycle + wait_cycles;
        slot_data[rd_slot] = mem[index];
        slot_err[rd_slot] = err_north != 0 && rd_remote && rd_dest == 4'd8;
        if (slot_err[rd_slot])
          slot_data[rd_slot] = 64'hdead_beef_dead_beef;
      end
      rsp_valid <= 1'b0;
      first = $urandom % 16;
      found = 1'b0;
      for (int k = 0; k < 16; k++) begin
        int s;
        s = (first + k) % 16;
        if (!found && slot_busy[s] && slot_time[s] <= cycle) begin
          found = 1'b1;
          slot_busy[s] = 1'b0;
          rsp_valid <= 1'b1;
          rsp_slot <= 4'(s);
          rsp_data <= slot_data[s];
          rsp_err <= slot_err[s];
        end
      end
    end
  end

  // WRITES AND MARKERS
  int idle_hold = 0;
  int marks_taken = 0;
  int writes = 0;

  assign out_idle = idle_hold == 0;

  always @(posedge clk_core) begin
    int index;
    int tile;
    int target_part;
    int wait_cycles;
    wr_ready <= slow > 1 ? ($urandom % (slow + 1)) == 0 : ($urandom % 3) != 0;
    mark_ready <= ($urandom % 3) != 0;
    if (idle_hold > 0)
      idle_hold <= idle_hold - 1;
    if (rst_n && wr_valid && wr_ready) begin
      writes++;
      index = place(wr_remote, wr_dest, wr_route, wr_addr, tile, target_part, wait_cycles);
      if (wr_mask == 4'd0)
        fail("write with an empty mask");
      for (int l = 0; l < 4; l++) begin
        if (wr_mask[l]) begin
          mem[index][16 * l +: 16] = wr_data[16 * l +: 16];
          $fdisplay(fd_writes, "%0d %0d %0d %0d %0d %04x", tile, target_part, wr_addr[11:7], wr_addr[6:0], l,
                    wr_data[16 * l +: 16]);
        end
      end
      idle_hold <= 12;
    end
    if (rst_n && mark_valid && mark_ready) begin
      marks_taken++;
      if (wr_valid)
        fail("marker issued while a write is still waiting");
      $fdisplay(fd_marks, "%0d %0d %0d", mark_dest, mark_route, mark_parity);
      idle_hold <= 12;
    end
  end

  // LANE STAND-IN
  // Two input banks (filling, committed, in use) and two output banks (computing, ready).
  typedef enum int {BANK_FREE, BANK_FULL, BANK_BUSY} bank_t;

  bank_t       in_state [2];
  logic [63:0] in_word [2][19];
  logic [3:0]  in_written [2][19];
  logic [3:0]  in_fluid [2];
  int          fill_bank;
  int          start_bank;
  bank_t       out_state [2];
  int          out_time [2];
  logic [63:0] out_word [2][19];
  logic [3:0]  out_fluid_bank [2];
  logic        out_ovf [2];
  int          out_fill;
  int          out_drain;
  int          last_start;
  int          first_start;
  int          starts = 0;
  int          stall_cycles = 0;
  int          commits = 0;
  logic [63:0] out_data_late;
  int          ready_since;
  int          drain_max = 0;

  assign lane_in_free = in_state[fill_bank] == BANK_FREE;
  assign lane_out_ready = out_state[out_drain] == BANK_FULL && out_time[out_drain] <= cycle;
  assign lane_out_fluid = out_fluid_bank[out_drain];
  assign lane_out_data = out_registered != 0 ? out_data_late : out_word[out_drain][lane_out_dir];

  function automatic logic [15:0] stand_in(input int dir, input int l, input logic [15:0] value);
    return value ^ 16'((32'h1000 + 32'h111 * dir + 32'h2b * l) & 32'hffff);
  endfunction

  always @(posedge clk_core) begin
    logic can_start;
    out_data_late <= out_word[out_drain][lane_out_dir];
    lane_ovf <= 1'b0;
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        in_state[b] = BANK_FREE;
        out_state[b] = BANK_FREE;
        for (int d = 0; d < 19; d++)
          in_written[b][d] = 4'd0;
      end
      fill_bank = 0;
      start_bank = 0;
      out_fill = 0;
      out_drain = 0;
      last_start = -100000;
      lane_stalled <= 1'b0;
    end else begin
      // fill
      if (lane_in_wr) begin
        if (in_state[fill_bank] != BANK_FREE)
          fail("in_wr without a free fill bank");
        if (lane_in_dir > 18)
          fail("in_wr direction out of range");
        else begin
          if ((in_written[fill_bank][lane_in_dir] & lane_in_mask) != 0)
            fail($sformatf("lane written twice, dir %0d mask %h", lane_in_dir, lane_in_mask));
          in_written[fill_bank][lane_in_dir] |= lane_in_mask;
          for (int l = 0; l < 4; l++)
            if (lane_in_mask[l])
              in_word[fill_bank][lane_in_dir][16 * l +: 16] = lane_in_data[16 * l +: 16];
        end
      end
      if (lane_in_commit) begin
        if (in_state[fill_bank] != BANK_FREE)
          fail("commit without a free fill bank");
        for (int d = 0; d < 19; d++) begin
          if (in_written[fill_bank][d] != 4'hf)
            fail($sformatf("commit with direction %0d lanes %h", d, in_written[fill_bank][d]));
          in_written[fill_bank][d] = 4'd0;
        end
        $fwrite(fd_inputs, "%0d %x", commits, lane_in_fluid);
        for (int d = 0; d < 19; d++)
          $fwrite(fd_inputs, " %016x", in_word[fill_bank][d]);
        $fwrite(fd_inputs, "\n");
        commits++;
        in_state[fill_bank] = BANK_FULL;
        in_fluid[fill_bank] = lane_in_fluid;
        fill_bank = 1 - fill_bank;
      end

      // start a group every 4 * interval cycles
      can_start = in_state[start_bank] == BANK_FULL && out_state[out_fill] == BANK_FREE;
      if (cycle - last_start >= 4 * interval) begin
        if (can_start) begin
          if (in_state[1 - start_bank] == BANK_BUSY)
            in_state[1 - start_bank] = BANK_FREE;
          in_state[start_bank] = BANK_BUSY;
          for (int d = 0; d < 19; d++)
            for (int l = 0; l < 4; l++)
              out_word[out_fill][d][16 * l +: 16] = in_fluid[start_bank][l]
                  ? stand_in(d, l, in_word[start_bank][d][16 * l +: 16]) : 16'd0;
          out_fluid_bank[out_fill] = in_fluid[start_bank];
          out_ovf[out_fill] = in_fluid[start_bank][0] && in_word[start_bank][0][3:0] == 4'd0;
          out_state[out_fill] = BANK_FULL;
          out_time[out_fill] = cycle + latency;
          out_fill = 1 - out_fill;
          start_bank = 1 - start_bank;
          if (starts == 0)
            first_start = cycle;
          last_start = cycle;
          starts++;
        end else if (starts > 0 && starts < 128) begin
          stall_cycles++;
        end
      end
      lane_stalled <= !can_start && cycle - last_start >= 4 * interval && starts < 128;

      // drain
      if (!lane_out_ready)
        ready_since = cycle + 1;
      if (lane_out_release) begin
        if (cycle - ready_since > drain_max)
          drain_max = cycle - ready_since;
        if (!lane_out_ready)
          fail("out_release without a ready group");
        if (out_ovf[out_drain])
          lane_ovf <= 1'b1;
        out_state[out_drain] = BANK_FREE;
        out_drain = 1 - out_drain;
      end
    end
  end

  // FREE-SLIP CANDIDATES
  int slip_seen = 0;

  always @(posedge clk_core) begin
    if (rst_n && dut.u_resolver.lane_issue && dut.u_resolver.slip_qual[dut.u_resolver.lane])
      slip_seen++;
  end

  // MARKERS FROM NEIGHBOURS
  task automatic send_mark(input int mark_parity_value);
    @(posedge clk_core);
    mark_rx <= 1'b1;
    mark_rx_parity <= 1'(mark_parity_value);
    @(posedge clk_core);
    mark_rx <= 1'b0;
  endtask

  // SEQUENCE
  int early_marks_sent;

  initial begin
    int start_cycle;
    int done_cycle;
    int fd;
    string line;
    if (!$value$plusargs("dir=%s", case_dir))
      $fatal(1, "no +dir");
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parity=%d", parity));
    void'($value$plusargs("face=%d", face));
    void'($value$plusargs("marks=%d", marks_expected));
    void'($value$plusargs("err_north=%d", err_north));
    interval = 80;
    latency = 380;
    out_registered = 0;
    seed = 1;
    slow = 1;
    void'($value$plusargs("slow=%d", slow));
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("out_registered=%d", out_registered));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({case_dir, "/mem.hex"}, mem);
    fd_writes = $fopen({case_dir, "/act_writes.txt"}, "w");
    fd_inputs = $fopen({case_dir, "/act_inputs.txt"}, "w");
    fd_marks = $fopen({case_dir, "/act_marks.txt"}, "w");
    mark_rx = 1'b0;
    mark_rx_parity = 1'b0;

    repeat (8) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    if (seq_done !== 1'b1)
      fail("seq_done not high after reset");

    // One marker of the next step arrives early, from a neighbour that is ahead.
    send_mark(1 - parity);

    @(posedge clk_core);
    seq_start <= 1'b1;
    start_cycle = cycle;
    @(posedge clk_core);
    seq_start <= 1'b0;

    // all but one marker during the step
    early_marks_sent = 0;
    fork
      begin
        for (int k = 0; k < marks_expected - 1; k++) begin
          repeat ($urandom % 1200) @(posedge clk_core);
          send_mark(parity);
        end
        early_marks_sent = 1;
      end
    join_none

    while (!(early_marks_sent && marks_taken == marks_expected && dut.phase == dut.PHASE_BARRIER && out_idle)
           && cycle - start_cycle < 400000)
      @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    if (seq_done !== 1'b0)
      fail("seq_done before the last marker arrived");
    done_cycle = cycle;
    send_mark(parity);
    while (!seq_done && cycle - start_cycle < 400000)
      @(posedge clk_core);
    if (!seq_done)
      fail("step did not finish");
    if (cycle - done_cycle > 8)
      fail($sformatf("seq_done %0d cycles after the last marker", cycle - done_cycle));
    done_cycle = cycle;

    repeat (4) @(posedge clk_core);
    if (seq_status[0] !== 1'b0)
      fail("status busy after the step");
    if (seq_status[2] !== 1'(err_north))
      fail($sformatf("status error bit %b", seq_status[2]));
    if (dut.mark_count[parity] !== 5'd0 || dut.mark_count[1 - parity] !== 5'd1)
      fail($sformatf("marker counts %0d %0d after the step", dut.mark_count[parity], dut.mark_count[1 - parity]));
    for (int s = 0; s < 16; s++)
      if (slot_busy[s] || !dut.slot_free[s])
        fail($sformatf("slot %0d still outstanding", s));
    seq_status_rd <= 1'b1;
    @(posedge clk_core);
    seq_status_rd <= 1'b0;
    repeat (3) @(posedge clk_core);
    if (seq_status[2] !== 1'b0)
      fail("status error bit not cleared by the read");

    $fclose(fd_writes);
    $fclose(fd_inputs);
    $fclose(fd_marks);
    fd = $fopen({case_dir, "/act_counts.txt"}, "w");
    $fdisplay(fd, "saturation %0d", seq_status[7:4]);
    $fdisplay(fd, "slip %0d", slip_seen);
    $fdisplay(fd, "slip_register %0d", seq_status[13:8]);
    $fdisplay(fd, "error %0d", err_north);
    $fclose(fd);
    if (commits != 128 || starts != 128)
      fail($sformatf("%0d commits, %0d group starts", commits, starts));
    $display("STEP parity %0d part %0d face %0h: %0d cycles, group period %0.1f, lane stall cycles %0d, longest write-back %0d, reads %0d, writes %0d",
             parity, part, face, done_cycle - start_cycle,
             real'(last_start - first_start) / 127.0, stall_cycles, drain_max, reads, writes);
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("bench checks passed");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR time-out");
    $fatal(1);
  end

endmodule
