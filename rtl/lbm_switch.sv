// Exchange switch: a chain of four stops along the spine between the partitions, links, bridge and sequencer.
module lbm_switch
  import lbm_pkg::*;
#(
  parameter int LINK_SHARE = 1       // entries of each link's switch input held by every stop, per VC
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic [NUM_PORTS-1:0]       in_valid,
  input  logic [NUM_PORTS-1:0][31:0] in_head,
  input  logic [NUM_PORTS-1:0][63:0] in_data,
  input  logic [PORT_NOC:PORT_LINK_N][1:0] in_pending,  // links and bridge: a flit of the VC may come
  output logic [NUM_PORTS-1:0][1:0]  in_credit,

  output logic [NUM_PORTS-1:0]       out_valid,
  output logic [NUM_PORTS-1:0][31:0] out_head,
  output logic [NUM_PORTS-1:0][63:0] out_data,
  input  logic [NUM_PORTS-1:0][1:0]  out_credit,  // partitions, bridge and sequencer
  input  logic [PORT_LINK_W:PORT_LINK_N][3:0][1:0] share_credit  // links: a share returns, by stop and VC
);

  // PORT SLOTS
  // Stop 0 serves p0, p7, link S and the bridge, stop 1 p1, p6 and link W, stop 2 p2, p5 and link E,
  // stop 3 p3, p4, link N and the sequencer. Slot 3 of stops 1 and 2 is empty.
  function automatic int slot_port(input int stop, input int slot);
    case (stop * 4 + slot)
      0: return 0;
      1: return 7;
      2: return 9;
      3: return 12;
      4: return 1;
      5: return 6;
      6: return 11;
      8: return 2;
      9: return 5;
      10: return 10;
      12: return 3;
      13: return 4;
      14: return 8;
      15: return 13;
      default: return -1;
    endcase
  endfunction

  logic [3:0][3:0]       stop_in_valid;
  logic [3:0][3:0][31:0] stop_in_head;
  logic [3:0][3:0][63:0] stop_in_data;
  logic [3:0][3:0][1:0]  stop_in_pending;
  logic [3:0][3:0][1:0]  stop_in_credit;
  logic [3:0][3:0]       stop_out_valid;
  logic [3:0][3:0][31:0] stop_out_head;
  logic [3:0][3:0][63:0] stop_out_data;
  logic [3:0][3:0][1:0]  stop_out_credit;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar j = 0; j < 4; j++) begin : g_port
      localparam int PORT = slot_port(k, j);

      if (PORT >= 0) begin : g_used
        assign stop_in_valid[k][j] = in_valid[PORT];
        assign stop_in_head[k][j] = in_head[PORT];
        assign stop_in_data[k][j] = in_data[PORT];
        assign in_credit[PORT] = stop_in_credit[k][j];
        assign out_valid[PORT] = stop_out_valid[k][j];
        assign out_head[PORT] = stop_out_head[k][j];
        assign out_data[PORT] = stop_out_data[k][j];
        assign stop_out_credit[k][j] = out_credit[PORT];
        if (PORT >= PORT_LINK_N && PORT <= PORT_NOC) begin : g_pending
          assign stop_in_pending[k][j] = in_pending[PORT];
        end else begin : g_no_pending
          assign stop_in_pending[k][j] = 2'b00;
        end
      end else begin : g_empty
        assign stop_in_valid[k][j] = 1'b0;
        assign stop_in_head[k][j] = '0;
        assign stop_in_data[k][j] = '0;
        assign stop_in_pending[k][j] = 2'b00;
        assign stop_out_credit[k][j] = 2'b00;
      end
    end
  end

  // LINK SHARES
  logic [3:0][3:0][1:0] stop_share_credit;  // stop, link, VC

  for (genvar k = 0; k < 4; k++) begin : g_share
    for (genvar f = 0; f < 4; f++) begin : g_link
      assign stop_share_credit[k][f] = share_credit[PORT_LINK_N + f][k];
    end
  end

  // SEGMENTS
  // Index k is the segment between stops k and k + 1. Flits moving up leave stop k for stop k + 1.
  logic [2:0]            up_valid;
  logic [2:0]            up_vc;
  logic [2:0][31:0]      up_head;
  logic [2:0][63:0]      up_data;
  logic [2:0][1:0]       up_credit;
  logic [2:0]            down_valid;
  logic [2:0]            down_vc;
  logic [2:0][31:0]      down_head;
  logic [2:0][63:0]      down_data;
  logic [2:0][1:0]       down_credit;

  // STOPS
  lbm_switch_stop #(
    .STOP(0),
    .LINK_SHARE(LINK_SHARE)
  ) u_stop0 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_in_valid(stop_in_valid[0]),
    .port_in_head(stop_in_head[0]),
    .port_in_data(stop_in_data[0]),
    .port_in_pending(stop_in_pending[0]),
    .port_in_credit(stop_in_credit[0]),
    .port_out_valid(stop_out_valid[0]),
    .port_out_head(stop_out_head[0]),
    .port_out_data(stop_out_data[0]),
    .port_out_credit(stop_out_credit[0]),
    .share_credit(stop_share_credit[0]),
    .up_in_valid(1'b0),
    .up_in_vc(1'b0),
    .up_in_head('0),
    .up_in_data('0),
    .up_in_credit(),
    .up_out_valid(up_valid[0]),
    .up_out_vc(up_vc[0]),
    .up_out_head(up_head[0]),
    .up_out_data(up_data[0]),
    .up_out_credit(up_credit[0]),
    .down_in_valid(down_valid[0]),
    .down_in_vc(down_vc[0]),
    .down_in_head(down_head[0]),
    .down_in_data(down_data[0]),
    .down_in_credit(down_credit[0]),
    .down_out_valid(),
    .down_out_vc(),
    .down_out_head(),
    .down_out_data(),
    .down_out_credit('0)
  );

  lbm_switch_stop #(
    .STOP(1),
    .LINK_SHARE(LINK_SHARE)
  ) u_stop1 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_in_valid(stop_in_valid[1]),
    .port_in_head(stop_in_head[1]),
    .port_in_data(stop_in_data[1]),
    .port_in_pending(stop_in_pending[1]),
    .port_in_credit(stop_in_credit[1]),
    .port_out_valid(stop_out_valid[1]),
    .port_out_head(stop_out_head[1]),
    .port_out_data(stop_out_data[1]),
    .port_out_credit(stop_out_credit[1]),
    .share_credit(stop_share_credit[1]),
    .up_in_valid(up_valid[0]),
    .up_in_vc(up_vc[0]),
    .up_in_head(up_head[0]),
    .up_in_data(up_data[0]),
    .up_in_credit(up_credit[0]),
    .up_out_valid(up_valid[1]),
    .up_out_vc(up_vc[1]),
    .up_out_head(up_head[1]),
    .up_out_data(up_data[1]),
    .up_out_credit(up_credit[1]),
    .down_in_valid(down_valid[1]),
    .down_in_vc(down_vc[1]),
    .down_in_head(down_head[1]),
    .down_in_data(down_data[1]),
    .down_in_credit(down_credit[1]),
    .down_out_valid(down_valid[0]),
    .down_out_vc(down_vc[0]),
    .down_out_head(down_head[0]),
    .down_out_data(down_data[0]),
    .down_out_credit(down_credit[0])
  );

  lbm_switch_stop #(
    .STOP(2),
    .LINK_SHARE(LINK_SHARE)
  ) u_stop2 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_in_valid(stop_in_valid[2]),
    .port_in_head(stop_in_head[2]),
    .port_in_data(stop_in_data[2]),
    .port_in_pending(stop_in_pending[2]),
    .port_in_credit(stop_in_credit[2]),
    .port_out_valid(stop_out_valid[2]),
    .port_out_head(stop_out_head[2]),
    .port_out_data(stop_out_data[2]),
    .port_out_credit(stop_out_credit[2]),
    .share_credit(stop_share_credit[2]),
    .up_in_valid(up_valid[1]),
    .up_in_vc(up_vc[1]),
    .up_in_head(up_head[1]),
    .up_in_data(up_data[1]),
    .up_in_credit(up_credit[1]),
    .up_out_valid(up_valid[2]),
    .up_out_vc(up_vc[2]),
    .up_out_head(up_head[2]),
    .up_out_data(up_data[2]),
    .up_out_credit(up_credit[2]),
    .down_in_valid(down_valid[2]),
    .down_in_vc(down_vc[2]),
    .down_in_head(down_head[2]),
    .down_in_data(down_data[2]),
    .down_in_credit(down_credit[2]),
    .down_out_valid(down_valid[1]),
    .down_out_vc(down_vc[1]),
    .down_out_head(down_head[1]),
    .down_out_data(down_data[1]),
    .down_out_credit(down_credit[1])
  );

  lbm_switch_stop #(
    .STOP(3),
    .LINK_SHARE(LINK_SHARE)
  ) u_stop3 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_in_valid(stop_in_valid[3]),
    .port_in_head(stop_in_head[3]),
    .port_in_data(stop_in_data[3]),
    .port_in_pending(stop_in_pending[3]),
    .port_in_credit(stop_in_credit[3]),
    .port_out_valid(stop_out_valid[3]),
    .port_out_head(stop_out_head[3]),
    .port_out_data(stop_out_data[3]),
    .port_out_credit(stop_out_credit[3]),
    .share_credit(stop_share_credit[3]),
    .up_in_valid(up_valid[2]),
    .up_in_vc(up_vc[2]),
    .up_in_head(up_head[2]),
    .up_in_data(up_data[2]),
    .up_in_credit(up_credit[2]),
    .up_out_valid(),
    .up_out_vc(),
    .up_out_head(),
    .up_out_data(),
    .up_out_credit('0),
    .down_in_valid(1'b0),
    .down_in_vc(1'b0),
    .down_in_head('0),
    .down_in_data('0),
    .down_in_credit(),
    .down_out_valid(down_valid[2]),
    .down_out_vc(down_vc[2]),
    .down_out_head(down_head[2]),
    .down_out_data(down_data[2]),
    .down_out_credit(down_credit[2])
  );

endmodule
