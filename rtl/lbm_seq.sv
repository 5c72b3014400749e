// Step sequencer with the configuration and status registers.
module lbm_seq
  import lbm_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  // SWITCH PORT
  input  logic                 sw_in_valid,
  input  logic [31:0]          sw_in_head,
  input  logic [63:0]          sw_in_data,
  output logic [1:0]           sw_in_credit,
  output logic                 sw_out_valid,
  output logic [31:0]          sw_out_head,
  output logic [63:0]          sw_out_data,
  input  logic [1:0]           sw_out_credit,

  // BRIDGE READ PORT
  input  logic                 reg_rd_valid,
  input  logic [7:0]           reg_rd_address,
  output logic                 reg_rd_data_valid,
  output logic [31:0]          reg_rd_data,

  // PARTITIONS
  output logic                 seq_start,
  output logic                 seq_parity,
  output logic [31:0]          seq_omega,
  output logic [3:0]           seq_face,
  input  logic [7:0]           seq_done,
  input  logic [7:0][15:0]     seq_status,
  output logic [7:0]           seq_status_rd,

  // STATUS SOURCES
  input  logic [3:0]           peer_up,        // N, S, E, W
  input  logic [3:0]           link_error,     // pulses, N, S, E, W
  input  logic                 noc_error       // pulse
);

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_OMEGA = 8'h01;
  localparam logic [7:0] REG_STEPS = 8'h02;
  localparam logic [7:0] REG_FACE = 8'h03;
  localparam logic [7:0] REG_STEP_COUNT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam int START_GUARD = 4;

  // REQUEST BUFFER
  // One register write: source port, slot, address and the low data word.
  logic        held;
  logic [47:0] entry;
  logic [47:0] incoming;
  logic        push;
  logic        pop;
  logic [3:0]  head_source;
  logic [3:0]  head_slot;
  logic [7:0]  head_address;
  logic [31:0] head_value;

  assign push = sw_in_valid && head_type(sw_in_head) == FT_REGWR;
  assign incoming = {head_src(sw_in_head), head_tag(sw_in_head), sw_in_head[7:0], sw_in_data[31:0]};
  assign {head_source, head_slot, head_address, head_value} = entry;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= push || (held && !pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry <= incoming;
    end
  end

  // Any flit other than a register write is taken off the wire and its credit returned.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sw_in_credit <= 2'b00;
    end else begin
      sw_in_credit[0] <= pop || (sw_in_valid && !push && !head_vc(sw_in_head));
      sw_in_credit[1] <= sw_in_valid && head_vc(sw_in_head);
    end
  end

  // RESPONSE CREDITS
  logic [1:0] credit;
  logic       respond;

  // Every write is answered with a RESP that the bridge counts as its acknowledgement.
  assign respond = held && credit != 2'd0;
  assign pop = respond;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit <= 2'(SWITCH_DEPTH);
    end else begin
      credit <= credit + 2'(sw_out_credit[1]) - 2'(respond);
    end
  end

  // REGISTERS
  logic        write_ctrl;
  logic        write_enable;
  logic        busy;
  logic        stop_pending;
  logic        step_active;
  logic [15:0] steps;
  logic [15:0] remaining;
  logic [31:0] step_count;
  logic [2:0]  guard;
  logic        all_done;
  logic [3:0]  link_error_sticky;
  logic        noc_error_sticky;
  logic        status_read;
  logic        launch;
  logic        finish;
  logic        read_held;
  logic [7:0]  read_address;
  logic [31:0] read_value;

  assign write_enable = pop;
  assign write_ctrl = write_enable && head_address == REG_CTRL;
  assign status_read = read_held && read_address == REG_STATUS;

  // STEP CONTROL
  // seq_done is ignored for a few cycles after seq_start, because a partition lowers it one or two
  // cycles after it samples the pulse.
  assign finish = step_active && guard == 3'd0 && all_done;
  assign launch = busy && !step_active && guard == 3'd0 && all_done && remaining != 16'd0 && !stop_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stop_pending <= 1'b0;
      step_active <= 1'b0;
      remaining <= 16'd0;
      guard <= 3'd0;
      all_done <= 1'b0;
      seq_start <= 1'b0;
    end else begin
      all_done <= &seq_done;
      seq_start <= launch;

      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end

      if (launch) begin
        remaining <= remaining - 16'd1;
        step_active <= 1'b1;
        guard <= 3'(START_GUARD);
      end else if (finish) begin
        step_active <= 1'b0;
      end

      if (write_ctrl && head_value[0] && !busy && steps != 16'd0) begin
        busy <= 1'b1;
        remaining <= steps;
      end else if (busy && !step_active && guard == 3'd0 && all_done && !launch) begin
        busy <= 1'b0;
      end

      if (write_ctrl && head_value[1] && busy) begin
        stop_pending <= 1'b1;
      end else if (!busy) begin
        stop_pending <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seq_omega <= 32'h3F80_0000;
      steps <= 16'd0;
      seq_face <= 4'd0;
      step_count <= 32'd0;
    end else begin
      if (write_enable && head_address == REG_OMEGA) begin
        seq_omega <= head_value;
      end
      if (write_enable && head_address == REG_STEPS) begin
        steps <= head_value[15:0];
      end
      if (write_enable && head_address == REG_FACE) begin
        seq_face <= head_value[3:0];
      end
      if (write_enable && head_address == REG_STEP_COUNT) begin
        step_count <= head_value;
      end else if (finish) begin
        step_count <= step_count + 32'd1;
      end
    end
  end

  assign seq_parity = step_count[0];

  // STATUS
  // A sticky bit set in the cycle of a status read stays set for the next read.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_error_sticky <= 4'd0;
      noc_error_sticky <= 1'b0;
      seq_status_rd <= 8'd0;
    end else begin
      link_error_sticky <= (status_read ? 4'd0 : link_error_sticky) | link_error;
      noc_error_sticky <= (status_read ? 1'b0 : noc_error_sticky) | noc_error;
      for (int p = 0; p < 8; p++) begin
        seq_status_rd[p] <= read_held && read_address == 8'h10 + 8'(p);
      end
    end
  end

  // READ PORT
  // The bridge's read arrives across the channel, so it is registered before the read multiplexer.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= reg_rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_rd_valid) begin
      read_address <= reg_rd_address;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      REG_CTRL: read_value = {30'd0, stop_pending, busy};
      REG_OMEGA: read_value = seq_omega;
      REG_STEPS: read_value = {16'd0, steps};
      REG_FACE: read_value = {28'd0, seq_face};
      REG_STEP_COUNT: read_value = step_count;
      REG_STATUS: read_value = {22'd0, noc_error_sticky, link_error_sticky, peer_up, busy};
      default: begin
        if (read_address[7:3] == 5'b00010) begin
          read_value = {16'd0, seq_status[read_address[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reg_rd_data_valid <= 1'b0;
    end else begin
      reg_rd_data_valid <= read_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_held) begin
      reg_rd_data <= read_value;
    end
  end

  // WRITE ACKNOWLEDGEMENT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sw_out_valid <= 1'b0;
    end else begin
      sw_out_valid <= respond;
    end
  end

  always_ff @(posedge clk_core) begin
    if (respond) begin
      sw_out_head <= make_head(FT_RESP, head_source, PORT_SEQ, head_slot, 5'd0, 12'd0);
    end
  end

  assign sw_out_data = '0;

endmodule
