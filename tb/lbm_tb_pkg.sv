`timescale 1ns / 1ps

package lbm_tb_pkg;

  // IMAGE LAYOUT
  localparam int PARTS = 8;
  localparam int ARRAYS = 20;
  localparam int WORDS_PER_ARRAY = 128;
  localparam int IMAGE_WORDS = PARTS * ARRAYS * WORDS_PER_ARRAY;
  localparam int FLAG_ARRAY = 19;

  // D3Q19 DIRECTIONS
  localparam int CX [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};
  localparam int CY [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  localparam int CZ [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};

  // FACES
  // Face index order follows the FACE register and the STATUS bits: N, S, E, W.
  localparam int FACE_N = 0;
  localparam int FACE_S = 1;
  localparam int FACE_E = 2;
  localparam int FACE_W = 3;
  localparam logic [2:0] HOP_NONE = 3'd0;
  localparam logic [2:0] HOP_N = 3'd4;
  localparam logic [2:0] HOP_S = 3'd5;
  localparam logic [2:0] HOP_E = 3'd6;
  localparam logic [2:0] HOP_W = 3'd7;

  // Receive buffer of each side of a face link, in flits per virtual channel (two messages), which is also its
  // initial credit
  localparam int LINK_DEPTH = 4;

  // Reads that a tile keeps outstanding over one link, sent and not yet answered
  localparam int LINK_READS = 8;

  // FLIT TYPES
  localparam logic [2:0] T_RD = 3'd0;
  localparam logic [2:0] T_WR = 3'd1;
  localparam logic [2:0] T_MARK = 3'd2;
  localparam logic [2:0] T_REGWR = 3'd3;
  localparam logic [2:0] T_REGRD = 3'd4;
  localparam logic [2:0] T_RESP = 3'd5;
  localparam logic [2:0] T_RESP_ERR = 3'd6;

  // NOC OPCODES AND REGISTERS
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CFG_WR = 4'd3;
  localparam logic [3:0] OP_REG_RD = 4'd4;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_OMEGA = 8'h01;
  localparam logic [7:0] REG_STEPS = 8'h02;
  localparam logic [7:0] REG_FACE = 8'h03;
  localparam logic [7:0] REG_STEP_COUNT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PART_STATUS = 8'h10;

  // LINK MESSAGES
  typedef struct packed {
    logic        vc;
    logic [63:0] head;
    logic [63:0] data;
  } link_msg_t;

  // NOC PACKETS
  typedef struct packed {
    logic [3:0]       count;
    logic [8:0][63:0] flit;
  } packet_t;

  // ERROR COUNT
  // Each kind of message, told apart by its first 40 characters, is printed three times at most.
  int errors = 0;
  int error_kinds [string];

  function automatic void fail(input string text);
    string kind;
    errors++;
    kind = text.substr(0, (text.len() < 40 ? text.len() : 40) - 1);
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3) begin
      $display("BENCH ERROR at %0t ps: %s", $time, text);
    end
  endfunction

  // PORT PROBE
  // Remote reads between z neighbours timed at the partition ports, by requester and target, when the bench is
  // built with tb/lbm_tb_probe.sv
  bit probe_present = 0;
  bit probe_watch = 0;
  int probe_clean [8][8];
  int probe_worst [8][8];
  int probe_contended [8][8];
  int probe_target_wait [8][8];
  int probe_straddle [8][8];
  int probe_straddle_worst [8][8];
  int probe_straddle_gap [9];        // straddling reads by the cycles between their two RDs
  int probe_population_reads [8][8];
  bit probe_parts_busy = 0;
  longint probe_busy_cycles [8];
  longint probe_stall_cycles [8];

  function automatic int opp(input int i);
    if (i == 0) begin
      return 0;
    end
    return (i % 2 == 1) ? i + 1 : i - 1;
  endfunction

  function automatic int image_line(input int part, input int array, input int word);
    return (part * ARRAYS + array) * WORDS_PER_ARRAY + word;
  endfunction

  // Word inside an array of a cell at tile coordinates x, y, z
  function automatic int cell_word(input int x, input int y, input int z);
    return (z % 8) * 16 + y * 2 + x / 4;
  endfunction

  function automatic logic [15:0] lane_of(input logic [63:0] word, input int lane);
    return word[16 * lane +: 16];
  endfunction

  // NOC HEADERS
  function automatic logic [63:0] noc_head(input logic [3:0] opcode, input int length, input int part,
                                           input int array, input int word, input int count,
                                           input logic [7:0] register);
    logic [63:0] head;
    head = '0;
    head[63:60] = opcode;
    head[59:52] = 8'(length);
    head[51:49] = 3'(part);
    head[48:44] = 5'(array);
    head[43:37] = 7'(word);
    head[36:33] = 4'(count - 1);
    head[7:0] = register;
    return head;
  endfunction

  // LINK HEADERS
  function automatic logic [63:0] link_head(input logic [2:0] kind, input int dest_part, input int src_part,
                                            input logic [3:0] tag, input logic [2:0] forward,
                                            input logic [2:0] return_face, input logic [11:0] addr);
    logic [63:0] head;
    head = '0;
    head[63:61] = kind;
    head[60:58] = 3'(dest_part);
    head[57:55] = 3'(src_part);
    head[54:51] = tag;
    head[50:48] = forward;
    head[47:45] = return_face;
    head[44:33] = addr;
    return head;
  endfunction

  function automatic logic [11:0] word_addr(input int array, input int word);
    return {5'(array), 7'(word)};
  endfunction

  // Words of partitions 2 to 7 that the link load writes, one lane from each face
  localparam int LOAD_WORDS = 96;

  function automatic void load_target(input int k, output int part, output int array, output int word);
    part = 2 + k % 6;
    array = 1 + (k / 6) % 18;
    word = (k * 37) % WORDS_PER_ARRAY;
  endfunction

  function automatic string face_name(input int face);
    case (face)
      FACE_N: return "N";
      FACE_S: return "S";
      FACE_E: return "E";
      default: return "W";
    endcase
  endfunction

endpackage
