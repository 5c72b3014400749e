`timescale 1ns / 1ps

module lbm_tb_link
  import lbm_tb_pkg::*;
#(
  parameter int FACE = 0
) (
  input  logic        clk_core,
  input  logic        check_en,
  input  logic        tx_valid,
  input  logic        tx_vc,
  input  logic [63:0] tx_flit,
  input  logic        tx_up,
  output logic [1:0]  tx_credit,
  output logic        rx_valid,
  output logic        rx_vc,
  output logic [63:0] rx_flit,
  output logic        rx_up,
  input  logic [1:0]  rx_credit
);

  localparam int DEPTH = LINK_DEPTH;

  // SETTINGS
  bit up_request = 0;
  int send_pct = 100;
  int accept_pct = 100;
  bit hold = 0;              // take nothing from the receive buffer, so no credit goes back

  // STATE
  link_msg_t received [$];
  logic [63:0] outgoing [2][$];
  logic [63:0] buffer [2][$];
  logic [63:0] partial [2];
  bit have_head [2];
  bit payload_next [2];      // the next flit this side sends on the VC is a payload
  bit tile_payload_next [2]; // the next flit the tile sends on the VC is a payload
  int own_credits [2];       // credits this side holds for sending into the tile
  int own_grant [2];         // the most credits held since both sides came up
  int tile_credits [2];      // credits the tile holds for sending here
  int returns [2];
  int own_up_edges = 0;      // edges at which the tile has seen this side up
  int own_down_edges = 0;
  int mirrored [2];          // initial credits returned, one for each of the tile's
  bit mirror_open [2];       // the tile's initial credits have not paused yet
  longint flits_in = 0;
  longint flits_out = 0;
  longint credit_pulses = 0;
  longint first_credit_edge = -1;
  longint edge_count = 0;
  longint messages_taken = 0;
  longint flits_to_tile [2] = '{0, 0};
  longint flits_from_tile [2] = '{0, 0};
  longint credit_waits [2] = '{0, 0};     // cycles with a flit to send and too few credits for it

  // Flits queued for the first cycle in which both sides are up, with the edges at which this side first held
  // the two credits of a request and sent its first flit since then
  logic [63:0] after_up [2][$];
  longint up_credit_edge = -1;
  longint up_send_edge = -1;

  initial begin
    tx_credit = '0;
    rx_valid = 1'b0;
    rx_vc = 1'b0;
    rx_flit = '0;
    rx_up = 1'b0;
    for (int vc = 0; vc < 2; vc++) begin
      own_credits[vc] = 0;
      own_grant[vc] = 0;
      tile_credits[vc] = 0;
      returns[vc] = 0;
      have_head[vc] = 0;
      payload_next[vc] = 0;
      tile_payload_next[vc] = 0;
      mirrored[vc] = 0;
      mirror_open[vc] = 1;
    end
  end

  function automatic void clear_side();
    for (int vc = 0; vc < 2; vc++) begin
      own_credits[vc] = 0;
      own_grant[vc] = 0;
      tile_credits[vc] = 0;
      returns[vc] = 0;
      mirrored[vc] = 0;
      mirror_open[vc] = 1;
      buffer[vc].delete();
      outgoing[vc].delete();
      have_head[vc] = 0;
      payload_next[vc] = 0;
      tile_payload_next[vc] = 0;
    end
    up_credit_edge = -1;
    up_send_edge = -1;
  endfunction

  always @(posedge clk_core) begin
    edge_count++;

    // CREDITS FROM THE TILE
    for (int vc = 0; vc < 2; vc++) begin
      if (rx_credit[vc] && check_en) begin
        if (rx_up && tx_up) begin
          if (own_up_edges < 2) begin
            fail($sformatf("link %s: credit returned before the tile saw this side up for two cycles",
                           face_name(FACE)));
          end
          own_credits[vc]++;
          credit_pulses++;
          if (up_credit_edge < 0 && vc == 0 && own_credits[vc] >= 2) begin
            up_credit_edge = edge_count;
          end
          if (first_credit_edge < 0) begin
            first_credit_edge = edge_count;
          end
          if (own_credits[vc] > own_grant[vc]) begin
            own_grant[vc] = own_credits[vc];
          end
          if (own_credits[vc] > DEPTH) begin
            fail($sformatf("link %s: tile returned more than %0d credits on VC %0d", face_name(FACE), DEPTH,
                           vc));
          end
          // This side answers each initial credit of the tile with one of its own, up to DEPTH, so a tile whose
          // buffer holds one message gets no more credits than it can count.
          if (mirror_open[vc] && mirrored[vc] < DEPTH) begin
            mirrored[vc]++;
            returns[vc]++;
          end
        end else if (!rx_up && own_down_edges > 2) begin
          fail($sformatf("link %s: credit returned to a peer that is down", face_name(FACE)));
        end
      end else if (mirrored[vc] > 0) begin
        mirror_open[vc] = 0;
      end
    end

    // FLITS FROM THE TILE
    if (tx_valid && check_en) begin
      if (!tx_up) begin
        fail($sformatf("link %s: tx_valid while tx_up is low", face_name(FACE)));
      end else if (!rx_up) begin
        if (own_down_edges > 2) begin
          fail($sformatf("link %s: flit sent to a peer that is down", face_name(FACE)));
        end
      end else if (tile_credits[tx_vc] <= 0) begin
        fail($sformatf("link %s: flit sent without credit on VC %0d", face_name(FACE), tx_vc));
      end else begin
        if (!tile_payload_next[tx_vc] && tile_credits[tx_vc] < 2) begin
          fail($sformatf("link %s: header sent with one credit on VC %0d", face_name(FACE), tx_vc));
        end
        tile_payload_next[tx_vc] = !tile_payload_next[tx_vc];
        tile_credits[tx_vc]--;
        buffer[tx_vc].push_back(tx_flit);
        flits_in++;
        flits_from_tile[tx_vc]++;
      end
    end

    // UP STATE
    own_up_edges = rx_up ? own_up_edges + 1 : 0;
    own_down_edges = rx_up ? 0 : own_down_edges + 1;
    if (!rx_up || !tx_up) begin
      clear_side();
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        while (after_up[vc].size() > 0) begin
          outgoing[vc].push_back(after_up[vc].pop_front());
        end
      end
    end

    // CONSUME AND ASSEMBLE
    for (int vc = 0; vc < 2; vc++) begin
      if (buffer[vc].size() > 0 && !hold && $urandom_range(99) < accept_pct) begin
        logic [63:0] flit;
        flit = buffer[vc].pop_front();
        returns[vc]++;
        if (!have_head[vc]) begin
          partial[vc] = flit;
          have_head[vc] = 1;
        end else begin
          link_msg_t message;
          message.vc = 1'(vc);
          message.head = partial[vc];
          message.data = flit;
          received.push_back(message);
          messages_taken++;
          have_head[vc] = 0;
        end
      end
    end

    // CREDIT PULSES
    for (int vc = 0; vc < 2; vc++) begin
      if (returns[vc] > 0) begin
        tx_credit[vc] <= 1'b1;
        returns[vc]--;
        tile_credits[vc]++;
      end else begin
        tx_credit[vc] <= 1'b0;
      end
    end

    // SEND
    // A header goes only with the two credits of its message, and the VCs may interleave.
    begin
      int choice;
      bit ready0;
      bit ready1;
      ready0 = outgoing[0].size() > 0 && own_credits[0] >= (payload_next[0] ? 1 : 2);
      ready1 = outgoing[1].size() > 0 && own_credits[1] >= (payload_next[1] ? 1 : 2);
      if (rx_up && tx_up && outgoing[0].size() > 0 && !ready0) begin
        credit_waits[0]++;
      end
      if (rx_up && tx_up && outgoing[1].size() > 0 && !ready1) begin
        credit_waits[1]++;
      end
      choice = -1;
      if (rx_up && tx_up && $urandom_range(99) < send_pct) begin
        if (ready0 && ready1) begin
          choice = $urandom_range(1);
        end else if (ready0) begin
          choice = 0;
        end else if (ready1) begin
          choice = 1;
        end
      end
      if (choice >= 0) begin
        rx_valid <= 1'b1;
        rx_vc <= 1'(choice);
        rx_flit <= outgoing[choice].pop_front();
        payload_next[choice] = !payload_next[choice];
        own_credits[choice]--;
        flits_out++;
        flits_to_tile[choice]++;
        if (up_send_edge < 0) begin
          up_send_edge = edge_count;
        end
      end else begin
        rx_valid <= 1'b0;
        rx_vc <= 1'($urandom_range(1));
        rx_flit <= {$urandom, $urandom};
      end
    end

    rx_up <= up_request;
  end

  // TEST INTERFACE
  function automatic void send_msg(input logic vc, input logic [63:0] head, input logic [63:0] data);
    outgoing[vc].push_back(head);
    outgoing[vc].push_back(data);
  endfunction

  function automatic void send_after_up(input logic vc, input logic [63:0] head, input logic [63:0] data);
    after_up[vc].push_back(head);
    after_up[vc].push_back(data);
  endfunction

  function automatic bit take(output link_msg_t message);
    if (received.size() == 0) begin
      message = '0;
      return 0;
    end
    message = received.pop_front();
    return 1;
  endfunction

  function automatic int queued();
    return outgoing[0].size() + outgoing[1].size();
  endfunction

  // Every request flit sent has left the tile's receive buffer. The tile may grant fewer credits than DEPTH,
  // so the grant is taken as the most credits held, which every credit being back restores.
  function automatic bit requests_drained();
    return outgoing[0].size() == 0 && own_grant[0] > 0 && own_credits[0] == own_grant[0];
  endfunction

  function automatic bit idle();
    return outgoing[0].size() == 0 && outgoing[1].size() == 0 && buffer[0].size() == 0 &&
           buffer[1].size() == 0 && !have_head[0] && !have_head[1];
  endfunction

endmodule
