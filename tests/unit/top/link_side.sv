// Tile side of one link controller in the link bench: stands in for the switch and the partitions.
module link_side
  import lbm_pkg::*;
#(
  parameter int LINK_SHARE = 1
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  port,            // the link's switch port
  input  logic        sw_out_valid,
  input  logic [31:0] sw_out_head,
  input  logic [63:0] sw_out_data,
  input  logic [1:0]  sw_out_pending,
  output logic [1:0]  sw_out_credit,
  output logic        sw_in_valid,
  output logic [31:0] sw_in_head,
  output logic [63:0] sw_in_data,
  input  logic [3:0][1:0] sw_in_credit  // by stop and VC
);

  logic [95:0] got [$];                // flits that reached the tile, for the bench
  logic [95:0] outgoing [$];           // flits to send into the link, in order
  logic [95:0] answers [$];            // responses of served reads, sent before other flits
  int          answer_due [$];
  int          share [4][2];          // link entries each stop may still fill, by VC
  int          held_ring [2][8];      // credit release cycles of held flits, oldest first
  int          held_first [2];
  int          held_count [2];
  int          cycle = 0;
  int          serve_delay = 3;
  bit          serve = 1;
  int          errors = 0;

  initial begin
    sw_in_valid = 1'b0;
    sw_out_credit = 2'b00;
  end

  function automatic int stop_of(input logic [3:0] port);
    case (port)
      4'd0, 4'd7, 4'd9, 4'd12: return 0;
      4'd1, 4'd6, 4'd11: return 1;
      4'd2, 4'd5, 4'd10: return 2;
      default: return 3;
    endcase
  endfunction

  // Entries still taken, which must be none once the link has sent everything.
  function automatic int shares_away();
    int away;
    away = 0;
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 2; v++) begin
        away += LINK_SHARE - share[k][v];
      end
    end
    return away;
  endfunction

  function automatic logic [63:0] word_value(input logic [3:0] partition, input logic [11:0] address);
    return {48'hDA7A_0000_0000, partition, address};
  endfunction

  always @(posedge clk_core) begin
    logic [1:0] credit_now;
    logic [95:0] flit;
    cycle++;
    if (!rst_n) begin
      share = '{default: '{default: LINK_SHARE}};
      held_first = '{0, 0};
      held_count = '{0, 0};
      answers = {};
      answer_due = {};
      sw_in_valid <= 1'b0;
      sw_out_credit <= 2'b00;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int v = 0; v < 2; v++) begin
          share[k][v] += int'(sw_in_credit[k][v]);
          if (share[k][v] > LINK_SHARE) begin
            $display("FAIL port %0d: link returned an entry of stop %0d on VC %0d that it never took", port, k, v);
            errors++;
            share[k][v] = LINK_SHARE;
          end
        end
      end

      // RECEIVE
      credit_now = 2'b00;
      for (int v = 0; v < 2; v++) begin
        if (held_count[v] > 0 && held_ring[v][held_first[v]] <= cycle) begin
          held_first[v] = (held_first[v] + 1) % 8;
          held_count[v] -= 1;
          credit_now[v] = 1'b1;
        end
      end
      sw_out_credit <= credit_now;
      if (sw_out_valid) begin
        int v;
        v = int'(head_vc(sw_out_head));
        held_ring[v][(held_first[v] + held_count[v]) % 8] = cycle + ($urandom % 4);
        held_count[v] += 1;
        if (held_count[v] > SWITCH_DEPTH) begin
          $display("FAIL port %0d: link sent without credit", port);
          errors++;
        end
        if (!sw_out_pending[v]) begin
          $display("FAIL port %0d: link sent on VC %0d without its pending flag", port, v);
          errors++;
        end
        if (serve && head_type(sw_out_head) == FT_RD && head_dest(sw_out_head) < 4'd8) begin
          answers.push_back({make_head(FT_RESP, port, head_dest(sw_out_head), head_tag(sw_out_head), 5'd0, 12'd0),
                             word_value(head_dest(sw_out_head), head_addr(sw_out_head))});
          answer_due.push_back(cycle + serve_delay);
        end else if (serve && head_type(sw_out_head) == FT_RD) begin
          // A read forwarded to the N or S link comes back from there as a response to the E or W link.
          answers.push_back({make_head(FT_RESP, PORT_LINK_E + 4'(sw_out_head[12]), head_dest(sw_out_head),
                                       head_tag(sw_out_head), {sw_out_data[2:0], 2'd0}, 12'd0),
                             word_value({1'b0, sw_out_head[16:14]}, head_addr(sw_out_head))});
          answer_due.push_back(cycle + serve_delay);
        end else begin
          got.push_back({sw_out_head, sw_out_data});
        end
      end

      // SEND
      sw_in_valid <= 1'b0;
      if (answers.size() > 0 && answer_due[0] <= cycle && share[stop_of(answers[0][88:85])][1] > 0) begin
        flit = answers.pop_front();
        void'(answer_due.pop_front());
        share[stop_of(flit[88:85])][1] -= 1;
        sw_in_valid <= 1'b1;
        sw_in_head <= flit[95:64];
        sw_in_data <= flit[63:0];
      end else if (outgoing.size() > 0 && share[stop_of(outgoing[0][88:85])][int'(head_vc(outgoing[0][95:64]))] > 0) begin
        flit = outgoing.pop_front();
        share[stop_of(flit[88:85])][int'(head_vc(flit[95:64]))] -= 1;
        sw_in_valid <= 1'b1;
        sw_in_head <= flit[95:64];
        sw_in_data <= flit[63:0];
      end
    end
  end

endmodule
