// Shared constants of the tile: flit fields, switch ports and unit latencies.
package lbm_pkg;

  // UNIT LATENCIES
  localparam int FMA_LAT = 6;    // lbm_fma pipeline depth
  localparam int FADD_LAT = 3;   // lbm_fadd pipeline depth

  // FLIT TYPES
  localparam logic [2:0] FT_RD = 3'd0;
  localparam logic [2:0] FT_WR = 3'd1;
  localparam logic [2:0] FT_MARK = 3'd2;
  localparam logic [2:0] FT_REGWR = 3'd3;
  localparam logic [2:0] FT_REGRD = 3'd4;
  localparam logic [2:0] FT_RESP = 3'd5;
  localparam logic [2:0] FT_RESP_ERR = 3'd6;

  // SWITCH PORTS
  localparam int NUM_PORTS = 14;
  localparam logic [3:0] PORT_LINK_N = 4'd8;
  localparam logic [3:0] PORT_LINK_S = 4'd9;
  localparam logic [3:0] PORT_LINK_E = 4'd10;
  localparam logic [3:0] PORT_LINK_W = 4'd11;
  localparam logic [3:0] PORT_NOC = 4'd12;
  localparam logic [3:0] PORT_SEQ = 4'd13;

  // HEADER FIELDS
  localparam int HEAD_W = 32;
  localparam int DATA_W = 64;
  localparam int BUF_DEPTH = 2;  // flits per virtual channel at every in-tile receiver
  localparam int SWITCH_DEPTH = 1;  // flits per virtual channel at each switch input

  function automatic logic [2:0] head_type(input logic [31:0] head);
    return head[31:29];
  endfunction

  function automatic logic [3:0] head_dest(input logic [31:0] head);
    return head[28:25];
  endfunction

  function automatic logic [3:0] head_src(input logic [31:0] head);
    return head[24:21];
  endfunction

  function automatic logic [3:0] head_tag(input logic [31:0] head);
    return head[20:17];
  endfunction

  function automatic logic [4:0] head_route(input logic [31:0] head);
    return head[16:12];
  endfunction

  function automatic logic [11:0] head_addr(input logic [31:0] head);
    return head[11:0];
  endfunction

  function automatic logic head_vc(input logic [31:0] head);
    return head[31:29] == FT_RESP || head[31:29] == FT_RESP_ERR;
  endfunction

  function automatic logic [31:0] make_head(input logic [2:0] kind, input logic [3:0] dest,
                                            input logic [3:0] src, input logic [3:0] tag,
                                            input logic [4:0] route, input logic [11:0] addr);
    return {kind, dest, src, tag, route, addr};
  endfunction

endpackage
