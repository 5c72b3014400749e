`timescale 1ns / 1ps

module lbm_tb_probe
  import lbm_tb_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n
);

  // PARTITION PORTS
  logic [7:0] out_valid;
  logic [7:0][31:0] out_head;
  logic [7:0] in_valid;
  logic [7:0][31:0] in_head;
  logic [7:0][1:0] in_credit;
  logic [7:0][15:0] status;

  assign out_valid = {lbm_tile_tb.dut.u_part7.sw_out_valid, lbm_tile_tb.dut.u_part6.sw_out_valid,
                      lbm_tile_tb.dut.u_part5.sw_out_valid, lbm_tile_tb.dut.u_part4.sw_out_valid,
                      lbm_tile_tb.dut.u_part3.sw_out_valid, lbm_tile_tb.dut.u_part2.sw_out_valid,
                      lbm_tile_tb.dut.u_part1.sw_out_valid, lbm_tile_tb.dut.u_part0.sw_out_valid};
  assign out_head = {lbm_tile_tb.dut.u_part7.sw_out_head, lbm_tile_tb.dut.u_part6.sw_out_head,
                     lbm_tile_tb.dut.u_part5.sw_out_head, lbm_tile_tb.dut.u_part4.sw_out_head,
                     lbm_tile_tb.dut.u_part3.sw_out_head, lbm_tile_tb.dut.u_part2.sw_out_head,
                     lbm_tile_tb.dut.u_part1.sw_out_head, lbm_tile_tb.dut.u_part0.sw_out_head};
  assign in_valid = {lbm_tile_tb.dut.u_part7.sw_in_valid, lbm_tile_tb.dut.u_part6.sw_in_valid,
                     lbm_tile_tb.dut.u_part5.sw_in_valid, lbm_tile_tb.dut.u_part4.sw_in_valid,
                     lbm_tile_tb.dut.u_part3.sw_in_valid, lbm_tile_tb.dut.u_part2.sw_in_valid,
                     lbm_tile_tb.dut.u_part1.sw_in_valid, lbm_tile_tb.dut.u_part0.sw_in_valid};
  assign in_head = {lbm_tile_tb.dut.u_part7.sw_in_head, lbm_tile_tb.dut.u_part6.sw_in_head,
                    lbm_tile_tb.dut.u_part5.sw_in_head, lbm_tile_tb.dut.u_part4.sw_in_head,
                    lbm_tile_tb.dut.u_part3.sw_in_head, lbm_tile_tb.dut.u_part2.sw_in_head,
                    lbm_tile_tb.dut.u_part1.sw_in_head, lbm_tile_tb.dut.u_part0.sw_in_head};
  assign in_credit = {lbm_tile_tb.dut.u_part7.sw_in_credit, lbm_tile_tb.dut.u_part6.sw_in_credit,
                      lbm_tile_tb.dut.u_part5.sw_in_credit, lbm_tile_tb.dut.u_part4.sw_in_credit,
                      lbm_tile_tb.dut.u_part3.sw_in_credit, lbm_tile_tb.dut.u_part2.sw_in_credit,
                      lbm_tile_tb.dut.u_part1.sw_in_credit, lbm_tile_tb.dut.u_part0.sw_in_credit};

  assign status = {lbm_tile_tb.dut.u_part7.seq_status, lbm_tile_tb.dut.u_part6.seq_status,
                   lbm_tile_tb.dut.u_part5.seq_status, lbm_tile_tb.dut.u_part4.seq_status,
                   lbm_tile_tb.dut.u_part3.seq_status, lbm_tile_tb.dut.u_part2.seq_status,
                   lbm_tile_tb.dut.u_part1.seq_status, lbm_tile_tb.dut.u_part0.seq_status};

  // Home stop of each partition (p0 and p7 at stop 0, p1 and p6 at 1, p2 and p5 at 2, p3 and p4 at 3). Inputs
  // and outputs of a stop are numbered 100 + p for the port of p, 200 + s for the segment from stop s, 300 + s
  // for the segment to stop s and 400 + p for the output to p.
  localparam int STOP [8] = '{0, 1, 2, 3, 3, 2, 1, 0};
  localparam int SERVE_CYCLES = 4;   // target sw_in pin to its response in sw_out

  typedef struct {
    int     src;
    int     dst;
    int     vc;
    longint enter;
    longint arrive;                  // -1 while on its way
  } transit_t;

  typedef struct {
    bit     open;
    int     target;
    logic [11:0] addr;
    longint sent;                    // A: RD in the requester's sw_out
    longint arrived;                 // C: RD at the target's sw_in pins
    longint answered;                // D: response in the target's sw_out
    int     partner;                 // slot of the other half of a straddling read, or -1
    longint done;                    // B: response at the requester's sw_in pins
  } read_t;

  longint cycle = 0;
  transit_t transits [$];
  longint foreign [$];               // cycles with a flit to or from a port other than a partition
  longint noc_seen = -1000;          // last cycle with a flit at the NoC port
  int credit [8][2];
  longint credit_short [8][2];       // last cycle in which the switch held no credit for the port
  read_t reads [8][16];
  read_t stash [8][16];              // finished half of a straddling read, under the slot of the other half
  bit stash_valid [8][16];

  longint trace_from = -1;            // +probe_trace=CYCLE prints every flit at the ports for 300 cycles

  initial begin
    probe_present = 1;
    void'($value$plusargs("probe_trace=%d", trace_from));
  end

  // ROUTES THROUGH THE STOPS
  // A flit registers in the input buffer of each stop on its way, one stop a cycle, and in each of those cycles
  // asks for the output toward the next stop or its port. Hop j of a flit that entered the switch in cycle E is
  // due in cycle E + 1 + j.
  function automatic int hops(input int src, input int dst);
    return STOP[src] > STOP[dst] ? STOP[src] - STOP[dst] : STOP[dst] - STOP[src];
  endfunction

  function automatic int stop_at(input int src, input int dst, input int j);
    return STOP[dst] >= STOP[src] ? STOP[src] + j : STOP[src] - j;
  endfunction

  function automatic int input_at(input int src, input int dst, input int j);
    return j == 0 ? 100 + src : 200 + stop_at(src, dst, j - 1);
  endfunction

  function automatic int output_at(input int src, input int dst, input int j);
    return j == hops(src, dst) ? 400 + dst : 300 + stop_at(src, dst, j + 1);
  endfunction

  // A leg meets another flit if, in a cycle in which the leg is due at a stop, the other flit may be at that
  // stop in the same input buffer or asking for the same output. A flit of the same virtual channel that took
  // the same segment in one of the two cycles before also counts, since a one-entry segment buffer returns its
  // credit two cycles later. The other flit may be at a stop from its own due cycle until the cycle its
  // delivery allows. The leg's own flit and the other half of a straddling read are left out.
  function automatic bit leg_contended(input int src, input int dst, input int vc, input longint enter,
                                       input longint partner_enter);
    int k;
    k = hops(src, dst);
    for (int j = 0; j <= k; j++) begin
      longint due;
      int stop;
      int input_id;
      int output_id;
      due = enter + 1 + j;
      stop = stop_at(src, dst, j);
      input_id = input_at(src, dst, j);
      output_id = output_at(src, dst, j);
      foreach (transits[n]) begin
        int other_hops;
        longint last;
        if (transits[n].src == src && transits[n].dst == dst &&
            (transits[n].enter == enter || transits[n].enter == partner_enter)) begin
          continue;
        end
        other_hops = hops(transits[n].src, transits[n].dst);
        last = transits[n].arrive < 0 ? cycle + 1000 : transits[n].arrive;
        for (int i = 0; i <= other_hops; i++) begin
          if (stop_at(transits[n].src, transits[n].dst, i) != stop) begin
            continue;
          end
          if (input_at(transits[n].src, transits[n].dst, i) == input_id && due >= transits[n].enter + 1 + i &&
              due <= last - (other_hops - i)) begin
            return 1;
          end
          if (output_at(transits[n].src, transits[n].dst, i) == output_id && due >= transits[n].enter + 1 + i &&
              due <= last - (other_hops - i) + ((output_id < 400 && transits[n].vc == vc) ? 2 : 0)) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic bit foreign_near(input longint first, input longint last);
    foreach (foreign[k]) begin
      if (foreign[k] >= first && foreign[k] <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A read is clean when neither of its flits met another flit, no other port's traffic was near, the switch
  // held credits for both of its deliveries, and the target served it in its fixed number of cycles.
  function automatic bit clean(input int requester, input read_t item, input longint partner_sent,
                               input longint partner_answered);
    if (item.arrived < 0 || item.answered < 0) begin
      return 0;
    end
    if (leg_contended(requester, item.target, 0, item.sent, partner_sent)) begin
      return 0;
    end
    if (leg_contended(item.target, requester, 1, item.answered, partner_answered)) begin
      return 0;
    end
    if (foreign_near(item.sent - 4, item.done + 1)) begin
      return 0;
    end

    // NoC packets reach the switch between the bridge and the sequencer, which the probe does not see, some tens
    // of cycles after they cross the NoC port.
    if (noc_seen >= item.sent - 100) begin
      return 0;
    end
    if (credit_short[item.target][0] >= item.sent - 2 || credit_short[requester][1] >= item.answered - 2) begin
      return 0;
    end
    return 1;
  endfunction

  // Flits between partitions that were in the switch near a slow read, for its diagnosis
  function automatic void show_neighbours(input longint first, input longint last);
    foreach (transits[n]) begin
      if (transits[n].enter <= last && (transits[n].arrive < 0 || transits[n].arrive >= first)) begin
        $display("  flit p%0d to p%0d on VC %0d: entered at %0d, delivered at %0d (read sent at %0d)", transits[n].src,
                 transits[n].dst, transits[n].vc, transits[n].enter - first - 6, transits[n].arrive - first - 6,
                 first + 6);
      end
    end
    for (int q = 0; q < 8; q++) begin
      $display("  p%0d sw_in credits: last short on VC 0 at %0d, on VC 1 at %0d", q, credit_short[q][0] - first - 6,
               credit_short[q][1] - first - 6);
    end
  endfunction

  function automatic void finish_read(input int requester, input int slot, input longint finished);
    read_t item;
    int target;
    int limit;
    int total;
    item = reads[requester][slot];
    item.done = finished;
    reads[requester][slot].open = 0;
    target = item.target;
    limit = STOP[requester] == STOP[target] ? 9 : 11;

    // A straddling read is judged when both halves are back, from the first RD to the last response.
    if (item.partner >= 0) begin
      read_t other;
      read_t first;
      longint whole_end;
      bit both_clean;
      if (!stash_valid[requester][slot]) begin
        stash[requester][item.partner] = item;
        stash_valid[requester][item.partner] = 1;
        return;
      end
      other = stash[requester][slot];
      stash_valid[requester][slot] = 0;
      first = other.sent < item.sent ? other : item;
      whole_end = other.done > item.done ? other.done : item.done;
      total = int'(whole_end - first.sent) + 3;
      both_clean = clean(requester, item, other.sent, other.answered) &&
                   clean(requester, other, item.sent, item.answered) &&
                   item.answered - item.arrived <= SERVE_CYCLES && other.answered - other.arrived <= SERVE_CYCLES;
      if (!both_clean) begin
        probe_contended[requester][target] += 2;
        return;
      end
      probe_straddle[requester][target]++;
      if (total > probe_straddle_worst[requester][target]) begin
        probe_straddle_worst[requester][target] = total;
      end
      if (probe_watch && total > limit + 1) begin
        fail($sformatf("straddling remote read of p%0d by p%0d took %0d cycles, limit %0d", target, requester,
                       total, limit + 1));
      end
      return;
    end

    total = int'(finished - item.sent) + 3;
    if (!clean(requester, item, -1, -1)) begin
      probe_contended[requester][target]++;
    end else if (item.answered - item.arrived > SERVE_CYCLES) begin
      probe_target_wait[requester][target]++;
    end else begin
      probe_clean[requester][target]++;
      if (total > probe_worst[requester][target]) begin
        probe_worst[requester][target] = total;
      end
      if (probe_watch && total > limit) begin
        fail($sformatf("remote read of p%0d by p%0d took %0d cycles without contention, limit %0d (request %0d, serve %0d, response %0d)",
                       target, requester, total, limit, item.arrived - item.sent, item.answered - item.arrived,
                       finished - item.answered));
        show_neighbours(item.sent - 6, finished);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      transits.delete();
      foreign.delete();
      for (int p = 0; p < 8; p++) begin
        credit[p][0] = 2;
        credit[p][1] = 2;
        credit_short[p][0] = -100;
        credit_short[p][1] = -100;
        for (int s = 0; s < 16; s++) begin
          reads[p][s].open = 0;
          stash_valid[p][s] = 0;
        end
      end
    end else begin
      if ((lbm_tile_tb.noc_in_valid && lbm_tile_tb.noc_in_ready) || lbm_tile_tb.noc_out_valid) begin
        noc_seen = cycle;
      end
      probe_parts_busy = 1'b0;

      // LANE STALLS
      for (int p = 0; p < 8; p++) begin
        if (status[p][0]) begin
          probe_parts_busy = 1'b1;
          probe_busy_cycles[p]++;
          if (status[p][1]) begin
            probe_stall_cycles[p]++;
          end
        end
      end

      // ARRIVALS AT THE PARTITIONS
      for (int q = 0; q < 8; q++) begin
        if (in_valid[q]) begin
          int src;
          int vc;
          int slot;
          src = int'(in_head[q][24:21]);
          vc = in_head[q][31:29] >= T_RESP ? 1 : 0;
          slot = int'(in_head[q][20:17]);
          if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 300) begin
            $display("probe %0d: p%0d receives %h", cycle, q, in_head[q]);
          end
          credit[q][vc]--;
          if (src >= 8) begin
            foreign.push_back(cycle);
          end else begin
            foreach (transits[k]) begin
              if (transits[k].src == src && transits[k].dst == q && transits[k].vc == vc && transits[k].arrive < 0) begin
                transits[k].arrive = cycle;
                break;
              end
            end
            if (in_head[q][31:29] == T_RD && reads[src][slot].open && reads[src][slot].target == q) begin
              reads[src][slot].arrived = cycle;
            end else if (vc == 1 && reads[q][slot].open && reads[q][slot].target == src) begin
              finish_read(q, slot, cycle);
            end
          end
        end
      end

      // DEPARTURES FROM THE PARTITIONS
      for (int p = 0; p < 8; p++) begin
        if (out_valid[p]) begin
          int dst;
          int vc;
          int slot;
          transit_t item;
          dst = int'(out_head[p][28:25]);
          vc = out_head[p][31:29] >= T_RESP ? 1 : 0;
          slot = int'(out_head[p][20:17]);
          if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 300) begin
            $display("probe %0d: p%0d sends %h", cycle, p, out_head[p]);
          end
          if (dst >= 8) begin
            foreign.push_back(cycle);
          end else begin
            item.src = p;
            item.dst = dst;
            item.vc = vc;
            item.enter = cycle;
            item.arrive = -1;
            transits.push_back(item);
            if (out_head[p][31:29] == T_RD && (dst == p + 1 || dst == p - 1)) begin
              read_t read;
              read.open = 1;
              read.target = dst;
              read.addr = out_head[p][11:0];
              read.sent = cycle;
              read.arrived = -1;
              read.answered = -1;
              read.partner = -1;
              read.done = -1;
              // Two RDs of the two words of one row, one cycle apart, are a straddling read. Pairs further apart
              // are counted by their distance and judged as two reads.
              for (int other = 0; other < 16; other++) begin
                if (other != slot && reads[p][other].open && reads[p][other].target == dst &&
                    reads[p][other].partner < 0 && reads[p][other].sent >= cycle - 8 &&
                    reads[p][other].addr[11:1] == read.addr[11:1] && reads[p][other].addr[0] != read.addr[0]) begin
                  probe_straddle_gap[int'(cycle - reads[p][other].sent)]++;
                  if (read.partner < 0 && reads[p][other].sent == cycle - 1) begin
                    read.partner = other;
                    reads[p][other].partner = slot;
                  end
                end
              end
              reads[p][slot] = read;
              if (read.addr[11:7] != 5'(FLAG_ARRAY)) begin
                probe_population_reads[p][dst]++;
              end
            end else if (vc == 1 && reads[dst][slot].open && reads[dst][slot].target == p) begin
              reads[dst][slot].answered = cycle;
            end
          end
        end
      end

      // CREDITS OF THE PARTITIONS' SW_IN BUFFERS
      for (int q = 0; q < 8; q++) begin
        for (int vc = 0; vc < 2; vc++) begin
          if (in_credit[q][vc]) begin
            credit[q][vc]++;
          end
          if (credit[q][vc] <= 0) begin
            credit_short[q][vc] = cycle;
          end
        end
      end

      // Flits that left the switch more than 64 cycles ago can no longer meet an open read.
      while (transits.size() > 0 && transits[0].arrive >= 0 && transits[0].arrive < cycle - 64) begin
        void'(transits.pop_front());
      end
      while (foreign.size() > 0 && foreign[0] < cycle - 64) begin
        void'(foreign.pop_front());
      end
    end
  end

endmodule

// The sign-off bench may not reach into the tile, so only tests/bench/run.sh builds this probe in, and the
// bench itself does not name it.
bind lbm_tile_tb lbm_tb_probe u_port_probe (.clk_core(clk_core), .rst_core_n(rst_core_n));
