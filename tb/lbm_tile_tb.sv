`timescale 1ns / 1ps

module lbm_tile_tb;
  import lbm_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_core = 1.0;
  real period_noc = 0.8;
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  realtime rst_core_changed = -1.0;  // time of the last change of rst_core_n
  realtime rst_noc_changed = -1.0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;
  logic check_en = 1'b0;
  longint core_cycles = 0;
  longint noc_cycles = 0;

  // NOC PORT
  wire noc_in_valid;
  wire [63:0] noc_in_data;
  wire noc_in_ready;
  wire noc_out_valid;
  wire [63:0] noc_out_data;
  wire noc_out_ready;

  // FACE LINKS, INDEXED N, S, E, W
  wire [3:0] tx_valid;
  wire [3:0] tx_vc;
  wire [3:0][63:0] tx_flit;
  wire [3:0] tx_up;
  wire [3:0][1:0] tx_credit;
  wire [3:0] rx_valid;
  wire [3:0] rx_vc;
  wire [3:0][63:0] rx_flit;
  wire [3:0] rx_up;
  wire [3:0][1:0] rx_credit;

  // PEER SIDE OF THE FACES
  // With loopback set, each face's tx drives the rx of the opposite face (E to W, N to S and back), so the tile
  // is its own neighbour in x and y, and the peers see their faces idle and down.
  bit loopback = 0;
  wire [3:0][1:0] peer_tx_credit;
  wire [3:0] peer_rx_valid;
  wire [3:0] peer_rx_vc;
  wire [3:0][63:0] peer_rx_flit;
  wire [3:0] peer_rx_up;

  for (genvar f = 0; f < 4; f++) begin : g_face
    assign rx_valid[f] = loopback ? tx_valid[f ^ 1] : peer_rx_valid[f];
    assign rx_vc[f] = loopback ? tx_vc[f ^ 1] : peer_rx_vc[f];
    assign rx_flit[f] = loopback ? tx_flit[f ^ 1] : peer_rx_flit[f];
    assign rx_up[f] = loopback ? tx_up[f ^ 1] : peer_rx_up[f];
    assign tx_credit[f] = loopback ? rx_credit[f ^ 1] : peer_tx_credit[f];
  end

  lbm_tile dut (
    .clk_core,
    .clk_noc,
    .rst_core_n,
    .rst_noc_n,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    .link_n_tx_valid(tx_valid[0]),
    .link_n_tx_vc(tx_vc[0]),
    .link_n_tx_flit(tx_flit[0]),
    .link_n_tx_up(tx_up[0]),
    .link_n_tx_credit(tx_credit[0]),
    .link_n_rx_valid(rx_valid[0]),
    .link_n_rx_vc(rx_vc[0]),
    .link_n_rx_flit(rx_flit[0]),
    .link_n_rx_up(rx_up[0]),
    .link_n_rx_credit(rx_credit[0]),
    .link_s_tx_valid(tx_valid[1]),
    .link_s_tx_vc(tx_vc[1]),
    .link_s_tx_flit(tx_flit[1]),
    .link_s_tx_up(tx_up[1]),
    .link_s_tx_credit(tx_credit[1]),
    .link_s_rx_valid(rx_valid[1]),
    .link_s_rx_vc(rx_vc[1]),
    .link_s_rx_flit(rx_flit[1]),
    .link_s_rx_up(rx_up[1]),
    .link_s_rx_credit(rx_credit[1]),
    .link_e_tx_valid(tx_valid[2]),
    .link_e_tx_vc(tx_vc[2]),
    .link_e_tx_flit(tx_flit[2]),
    .link_e_tx_up(tx_up[2]),
    .link_e_tx_credit(tx_credit[2]),
    .link_e_rx_valid(rx_valid[2]),
    .link_e_rx_vc(rx_vc[2]),
    .link_e_rx_flit(rx_flit[2]),
    .link_e_rx_up(rx_up[2]),
    .link_e_rx_credit(rx_credit[2]),
    .link_w_tx_valid(tx_valid[3]),
    .link_w_tx_vc(tx_vc[3]),
    .link_w_tx_flit(tx_flit[3]),
    .link_w_tx_up(tx_up[3]),
    .link_w_tx_credit(tx_credit[3]),
    .link_w_rx_valid(rx_valid[3]),
    .link_w_rx_vc(rx_vc[3]),
    .link_w_rx_flit(rx_flit[3]),
    .link_w_rx_up(rx_up[3]),
    .link_w_rx_credit(rx_credit[3]),
    .noc_in_valid,
    .noc_in_data,
    .noc_in_ready,
    .noc_out_valid,
    .noc_out_data,
    .noc_out_ready
  );

  lbm_tb_noc u_noc (
    .clk_noc,
    .rst_core_n,
    .rst_noc_n,
    .rst_core_changed,
    .rst_noc_changed,
    .check_en,
    .noc_in_valid,
    .noc_in_data,
    .noc_in_ready,
    .noc_out_valid,
    .noc_out_data,
    .noc_out_ready
  );

  lbm_tb_peers u_peers (
    .clk_core,
    .check_en,
    .tx_valid(tx_valid & ~{4{loopback}}),
    .tx_vc,
    .tx_flit,
    .tx_up(tx_up & ~{4{loopback}}),
    .tx_credit(peer_tx_credit),
    .rx_valid(peer_rx_valid),
    .rx_vc(peer_rx_vc),
    .rx_flit(peer_rx_flit),
    .rx_up(peer_rx_up),
    .rx_credit(rx_credit & ~{8{loopback}})
  );

  // Loop bounds are variables so that the simulator keeps the long loops rolled.
  localparam int CENTRE = 4;
  localparam int CENTRE_LOADER = 0;  // list owner for the words loaded into the centre
  int part_count = PARTS;
  int array_count = ARRAYS;
  int word_count = WORDS_PER_ARRAY;
  int column_height = 64;
  int row_count = 8;
  int direction_count = 19;

  // CASE DATA
  string test_name;
  string case_dir;
  logic [31:0] case_omega = 32'h3F800000;
  logic [3:0] case_face = '0;
  int case_tiles = 1;
  bit case_periodic = 0;
  real case_mass_init = 0.0;
  real case_mass_bound = -1.0;
  logic [15:0] case_part_status [int];  // expected status word, keyed by step * PARTS + partition
  logic [63:0] readback [IMAGE_WORDS];
  logic [63:0] scratch [IMAGE_WORDS];

  initial begin
    real phase;
    if (!$value$plusargs("period_ns=%f", period_core)) begin
      period_core = 1.0;
    end
    period_noc = period_core * 0.8;
    phase = period_noc * real'($urandom_range(99)) / 100.0;
    fork
      forever #(period_core / 2.0) clk_core = ~clk_core;
      begin
        #(phase);
        forever #(period_noc / 2.0) clk_noc = ~clk_noc;
      end
    join_none
  end

  always @(posedge clk_noc) noc_cycles++;

  // OBSERVED EDGES OF THE TILE
  // Edges are counted in the same process that observes them, so the counts are exact.
  longint core_release_edge = -1;
  longint up_rise_edge [4] = '{-1, -1, -1, -1};
  logic [3:0] last_tx_up = '0;
  logic last_rst_core_n = 1'b0;
  logic core_reset_level;
  int core_low_edges = 0;

  // In loopback every MARK that a step sends over a face has arrived before the next step starts, and each request
  // leaves a face ahead of the MARK that closes its route. On each face, the first request after the last MARK of
  // one parity is therefore the next step's first request there. A face's list gets an entry when the first MARK
  // of a step passes, -1 if no request went before it.
  bit face_watch = 0;
  bit face_payload [4][2];
  int face_mark_parity [4];
  longint face_request [4];                // first request since the face's last MARK, -1 before one
  longint face_step_start [4][$];

  always @(posedge clk_core) begin
    core_cycles++;

    // Level before a change at this edge
    core_reset_level = (rst_core_changed == $realtime) ? !rst_core_n : rst_core_n;
    if (core_reset_level && !last_rst_core_n) begin
      core_release_edge = core_cycles;
    end
    core_low_edges = core_reset_level ? 0 : core_low_edges + 1;
    for (int f = 0; f < 4; f++) begin
      if (tx_up[f] && !last_tx_up[f]) begin
        up_rise_edge[f] = core_cycles;
      end
      // The reset reaches the link logic through the synchronizer and the reset registers behind it.
      if (check_en && tx_up[f] && core_low_edges >= 5) begin
        fail($sformatf("link %s: tx_up is high during rst_core_n", face_name(f)));
      end
      if (face_watch && tx_valid[f]) begin
        if (face_payload[f][tx_vc[f]]) begin
          face_payload[f][tx_vc[f]] = 1'b0;
        end else begin
          face_payload[f][tx_vc[f]] = 1'b1;
          if (!tx_vc[f] && tx_flit[f][63:61] == T_MARK) begin
            if (int'(tx_flit[f][33]) != face_mark_parity[f]) begin
              face_step_start[f].push_back(face_request[f]);
              face_mark_parity[f] = int'(tx_flit[f][33]);
            end
            face_request[f] = -1;
          end else if (!tx_vc[f] && face_request[f] < 0) begin
            face_request[f] = core_cycles;
          end
        end
      end
    end
    last_tx_up = tx_up;
    last_rst_core_n = core_reset_level;
  end

  // ACCESS IN THE FIRST CYCLE AFTER A RESET
  bit first_armed = 0;
  bit first_in_reset = 0;
  bit first_taken = 0;
  logic last_ready = 1'b0;

  always @(posedge clk_noc) begin
    if (first_armed && (!rst_core_n || !rst_noc_n)) begin
      first_in_reset = 1;
    end
    if (first_armed && first_in_reset && rst_core_n && rst_noc_n && noc_in_ready && !last_ready) begin
      first_taken = noc_in_valid;
      first_armed = 0;
    end
    last_ready = noc_in_ready;
  end

  // FILES
  function automatic bit read_image(input string file, ref logic [63:0] target [IMAGE_WORDS]);
    int fd;
    int count;
    logic [63:0] word;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", file));
      return 0;
    end
    count = 0;
    while (count < IMAGE_WORDS && $fscanf(fd, "%h", word) == 1) begin
      target[count] = word;
      count++;
    end
    $fclose(fd);
    if (count != IMAGE_WORDS) begin
      fail($sformatf("%s holds %0d words, expected %0d", file, count, IMAGE_WORDS));
      return 0;
    end
    return 1;
  endfunction

  function automatic string stage_file(input string prefix, input int step);
    return step == 0 ? $sformatf("%s%s_init.hex", case_dir, prefix) : $sformatf("%s%s_step%0d.hex", case_dir, prefix,
                                                                                step);
  endfunction

  function automatic void read_case(input string name, input int first, input int stages);
    int fd;
    string line;
    string key;
    string value;
    int groups;
    int hits;
    int axis;
    string prefixes [9] = '{"tmm", "t0m", "tpm", "tm0", "c", "tp0", "tmp", "t0p", "tpp"};
    case_dir = {"tests/cases/", name, "/"};
    fd = $fopen({case_dir, "case.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %scase.txt", case_dir));
      return;
    end
    case_part_status.delete();
    case_periodic = 0;
    while ($fgets(line, fd) > 0) begin
      // status_p<partition>_step<step> <saturated groups> <free-slip hits> <last axis>
      if ($sscanf(line, "%s %d %d %d", key, groups, hits, axis) == 4 && key.len() > 14
          && key.substr(0, 7) == "status_p" && key.substr(9, 13) == "_step") begin
        case_part_status[key.substr(14, key.len() - 1).atoi() * PARTS + key.substr(8, 8).atoi()] =
          status_word(groups, hits, axis);
      end else if ($sscanf(line, "%s %s", key, value) == 2) begin
        case (key)
          "omega": void'($sscanf(value, "0x%h", case_omega));
          "face": void'($sscanf(value, "0x%h", case_face));
          "tiles": void'($sscanf(value, "%d", case_tiles));
          "periodic": case_periodic = (value == "1");
          "mass_init": void'($sscanf(value, "%f", case_mass_init));
          "mass_drift_bound": void'($sscanf(value, "%f", case_mass_bound));
          default: ;
        endcase
      end
    end
    $fclose(fd);

    for (int t = 0; t < 9; t++) begin
      if (t == 4 || case_tiles == 9) begin
        for (int s = 0; s < stages; s++) begin
          if (read_image(stage_file(prefixes[t], first + s), scratch)) begin
            for (int k = 0; k < IMAGE_WORDS; k++) begin
              u_peers.image[t][s][k] = scratch[k];
            end
          end
        end
      end
    end
    u_peers.nine = (case_tiles == 9);
  endfunction

  // RESETS
  // Minimum lengths: rst_core_n 8 core and 4 NoC cycles, rst_noc_n 8 NoC and 4 core cycles. One picosecond is
  // added so that a reset that starts on a clock edge still spans the full count.
  function automatic real core_reset_min();
    return ((8.0 * period_core > 4.0 * period_noc) ? 8.0 * period_core : 4.0 * period_noc) + 0.001;
  endfunction

  function automatic real noc_reset_min();
    return ((8.0 * period_noc > 4.0 * period_core) ? 8.0 * period_noc : 4.0 * period_core) + 0.001;
  endfunction

  // Each change is time-stamped, and the monitors take a reset that changes exactly at a clock edge as the old
  // level at that edge. The design may take an asynchronous assertion at that edge or the next, so only the
  // next edge is certain.
  function automatic void drive_core_reset(input logic level);
    if (rst_core_n !== level) begin
      rst_core_changed = $realtime;
    end
    rst_core_n = level;
  endfunction

  function automatic void drive_noc_reset(input logic level);
    if (rst_noc_n !== level) begin
      rst_noc_changed = $realtime;
    end
    rst_noc_n = level;
  endfunction

  // Both resets are asserted at an arbitrary point of both clocks.
  longint accepted_at_release = 0;

  task automatic pulse_resets(input bit core, input bit noc);
    #(period_core * real'($urandom_range(1, 99)) / 100.0);
    if (noc) begin
      u_noc.router_reset();
    end
    if (core) begin
      drive_core_reset(1'b0);
    end
    if (noc) begin
      drive_noc_reset(1'b0);
    end
    if (core && noc) begin
      // The shorter rst_noc_n is released first.
      #(noc_reset_min());
      drive_noc_reset(1'b1);
      #(core_reset_min() - noc_reset_min());
      drive_core_reset(1'b1);
    end else if (core) begin
      #(core_reset_min());
      drive_core_reset(1'b1);
    end else begin
      #(noc_reset_min());
      drive_noc_reset(1'b1);
    end
    accepted_at_release = u_noc.accepted;
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (noc_in_ready !== 1'b1) begin
      @(posedge clk_noc);
      waited++;
      if (waited > limit) begin
        fail($sformatf("noc_in_ready did not rise within %0d NoC cycles of the reset", limit));
        return;
      end
    end
  endtask

  task automatic start_tile(input logic [3:0] peers_up);
    drive_core_reset(1'b0);
    drive_noc_reset(1'b0);
    for (int f = 0; f < 4; f++) begin
      u_peers.set_up(f, peers_up[f]);
    end
    repeat (20) @(posedge clk_core);
    #(period_core * 0.3);
    drive_core_reset(1'b1);
    #(period_noc * 1.7);
    drive_noc_reset(1'b1);
    repeat (2) @(posedge clk_core);
    check_en = 1'b1;
    wait_ready(200);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    u_noc.send(noc_head(OP_CFG_WR, 1, 0, 0, 0, 1, addr));
    u_noc.send({32'b0, value});
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    logic [63:0] response;
    packet_t packet;
    response = noc_head(OP_REG_RD, 1, 0, 0, 0, 1, addr);
    u_noc.expect_head(response);
    u_noc.send(noc_head(OP_REG_RD, 0, 0, 0, 0, 1, addr));
    u_noc.wait_sent();
    u_noc.take_packet(response, packet, 4000);
    value = packet.flit[1][31:0];
    if (packet.flit[1][63:32] != '0) begin
      fail($sformatf("register %h response flit %h has upper bits set", addr, packet.flit[1]));
    end
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
    end
  endtask

  // MEMORY ACCESS
  task automatic load_words(input int part, input int array, input int word, input logic [63:0] data [$]);
    u_noc.send(noc_head(OP_LOAD, data.size(), part, array, word, 1, 8'h00));
    foreach (data[k]) begin
      u_noc.send(data[k]);
    end
  endtask

  task automatic read_words(input int part, input int array, input int word, input int count,
                            output logic [63:0] data [$]);
    logic [63:0] response;
    packet_t packet;
    response = noc_head(OP_READ, count, part, array, word, count, 8'h00);
    u_noc.expect_head(response);
    u_noc.send(noc_head(OP_READ, 0, part, array, word, count, 8'h00));
    u_noc.wait_sent();
    u_noc.take_packet(response, packet, 4000);
    data.delete();
    for (int k = 0; k < count; k++) begin
      data.push_back(packet.flit[k + 1]);
    end
  endtask

  // WORDS OF A RUN
  // A step reads and writes only the population words that hold a fluid cell or a neighbour of one, so only
  // those are loaded and read back. The flag array is loaded whole, because the walker reads every code. The
  // workload reads back partition 0 whole and, of the other partitions, the boundary words that a z
  // neighbour writes in the odd step (+full_readout reads every word).
  bit needed [PARTS][WORDS_PER_ARRAY];
  bit checked [PARTS][ARRAYS][WORDS_PER_ARRAY];
  int checked_words = 0;

  function automatic bit near_fluid(input int x, input int y, input int z);
    for (int dz = -1; dz <= 1; dz++) begin
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dx = -1; dx <= 1; dx++) begin
          int nx;
          int ny;
          int nz;
          nx = x + dx;
          ny = y + dy;
          nz = z + dz;
          if (nz >= 0 && nz < column_height && (u_peers.nine || (nx >= 0 && nx < row_count && ny >= 0 &&
              ny < row_count)) && u_peers.flag_code(nx + 8, ny + 8, nz) == 0) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void plan_words(input bit sampled);
    bit full;
    full = $test$plusargs("full_readout");
    for (int p = 0; p < part_count; p++) begin
      for (int w = 0; w < word_count; w++) begin
        needed[p][w] = 0;
      end
    end
    for (int z = 0; z < column_height; z++) begin
      for (int y = 0; y < row_count; y++) begin
        for (int x = 0; x < row_count; x++) begin
          if (near_fluid(x, y, z)) begin
            needed[z / 8][cell_word(x, y, z)] = 1;
          end
        end
      end
    end
    checked_words = 0;
    for (int p = 0; p < part_count; p++) begin
      for (int a = 0; a < array_count; a++) begin
        for (int w = 0; w < word_count; w++) begin
          int layer;
          layer = w / 16;
          checked[p][a][w] = needed[p][w];
          if (sampled && !full && p != 0) begin
            checked[p][a][w] = needed[p][w] && a != FLAG_ARRAY &&
                               ((layer == 0 && CZ[a] == 1) || (layer == 7 && CZ[a] == -1));
          end
          checked_words += int'(checked[p][a][w]);
        end
      end
    end
  endfunction

  // With late set, words 0 and 1 of partitions 3 and 4, which their steps read first, are loaded inverted and
  // then again with the right data in the last packets. Those partitions sit at the far end of the exchange
  // beside the sequencer, so a run command sent right behind the last LOAD races it the whole way.
  task automatic load_image(input int stage, input bit late = 0);
    for (int p = 0; p < part_count; p++) begin
      for (int a = 0; a < array_count; a++) begin
        logic [63:0] data [$];
        int first;
        first = 0;
        for (int w = 0; w <= word_count; w++) begin
          if (w < word_count && (a == FLAG_ARRAY || needed[p][w])) begin
            logic [63:0] word;
            if (data.size() == 0) begin
              first = w;
            end
            word = u_peers.image[4][stage][image_line(p, a, w)];
            data.push_back((late && (p == 3 || p == 4) && w < 2) ? ~word : word);
          end else if (data.size() > 0) begin
            load_words(p, a, first, data);
            data.delete();
          end
        end
      end
    end
    if (late) begin
      for (int p = 3; p <= 4; p++) begin
        for (int a = 0; a < array_count; a++) begin
          if (a == FLAG_ARRAY || (needed[p][0] && needed[p][1])) begin
            logic [63:0] data [$];
            data.push_back(u_peers.image[4][stage][image_line(p, a, 0)]);
            data.push_back(u_peers.image[4][stage][image_line(p, a, 1)]);
            load_words(p, a, 0, data);
          end
        end
      end
    end
  endtask

  // Reads the planned words back over the NoC and compares them with the model image of the given stage.
  task automatic compare_image(input int stage, input string what);
    int remaining;
    int mismatches;
    int waited;
    remaining = 0;
    for (int p = 0; p < part_count; p++) begin
      for (int a = 0; a < array_count; a++) begin
        int first;
        int count;
        count = 0;
        first = 0;
        for (int w = 0; w <= word_count; w++) begin
          if (w < word_count && checked[p][a][w] && count < 8) begin
            if (count == 0) begin
              first = w;
            end
            count++;
          end else begin
            if (count > 0) begin
              u_noc.expect_head(noc_head(OP_READ, count, p, a, first, count, 8'h00));
              u_noc.send(noc_head(OP_READ, 0, p, a, first, count, 8'h00));
              remaining++;
            end
            count = 0;
            if (w < word_count && checked[p][a][w]) begin
              first = w;
              count = 1;
            end
          end
        end
      end
    end
    mismatches = 0;
    waited = 0;
    while (remaining > 0) begin
      if (u_noc.received.size() > 0) begin
        packet_t packet;
        int p;
        int a;
        int w;
        packet = u_noc.received.pop_front();
        p = int'(packet.flit[0][51:49]);
        a = int'(packet.flit[0][48:44]);
        w = int'(packet.flit[0][43:37]);
        for (int k = 0; k < int'(packet.flit[0][59:52]); k++) begin
          int line;
          logic [63:0] expected;
          line = image_line(p, a, (w + k) % WORDS_PER_ARRAY);
          expected = u_peers.image[4][stage][line];
          readback[line] = packet.flit[k + 1];
          if (packet.flit[k + 1] !== expected) begin
            if (mismatches < 5) begin
              fail($sformatf("%s: partition %0d array %0d word %0d (line %0d): expected %h, got %h", what, p, a,
                             (w + k) % WORDS_PER_ARRAY, line, expected, packet.flit[k + 1]));
            end
            mismatches++;
          end
        end
        remaining--;
        waited = 0;
      end else begin
        @(posedge clk_noc);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: readout stalled with %0d packets missing", what, remaining));
          return;
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, checked_words));
    end else begin
      $display("%s: all %0d words read back match the model", what, checked_words);
    end
  endtask

  // STEPS
  task automatic wait_done(input longint limit_cycles);
    logic [31:0] value;
    longint start;
    start = core_cycles;
    forever begin
      reg_read(REG_CTRL, value);
      if (!value[0]) begin
        return;
      end
      if (core_cycles - start > limit_cycles) begin
        fail($sformatf("the run did not finish within %0d cycles", limit_cycles));
        return;
      end
      repeat (20) @(posedge clk_core);
    end
  endtask

  task automatic configure(input int first, input int steps, input logic [3:0] face);
    reg_write(REG_OMEGA, case_omega);
    reg_write(REG_FACE, {28'b0, face});
    reg_write(REG_STEP_COUNT, 32'(first));
    reg_write(REG_STEPS, 32'(steps));
    reg_expect(REG_STEP_COUNT, '1, 32'(first), "step count before the run");
  endtask

  // Writes CTRL.run and returns the core cycle in which the write was taken at the port.
  task automatic start_run(output longint start);
    longint target;
    target = u_noc.accepted + u_noc.send_queue.size() + 2;
    reg_write(REG_CTRL, 32'h1);
    while (u_noc.accepted < target) begin
      @(posedge clk_noc);
    end
    start = core_cycles;
  endtask

  // LANE STALLS
  // While the workload runs, the status words of partitions 1, 2, 5 and 6 are read in turn over the NoC, and the
  // samples taken while a partition is busy give the share of its step in which the lane waits. The status
  // bit does not tell a late remote response from a full write-back path.
  bit stall_sampling = 0;
  bit stall_sampler_done = 1;
  int stall_busy [PARTS];
  int stall_seen [PARTS];

  // STEP_COUNT is read after each sample until it moves past the run's first step, which brackets the cycle in
  // which the second step starts between the issue of the last read before it and the return of the first after.
  bit step_watch = 0;
  logic [31:0] step_watch_first;
  longint run_start = 0;
  longint step_before = -1;
  longint step_after = -1;

  task automatic sample_stalls();
    int order [4] = '{1, 2, 5, 6};
    int k;
    stall_sampler_done = 0;
    for (int p = 0; p < PARTS; p++) begin
      stall_busy[p] = 0;
      stall_seen[p] = 0;
    end
    k = 0;
    while (stall_sampling) begin
      logic [31:0] value;
      reg_read(REG_PART_STATUS + 8'(order[k % 4]), value);
      if (value[0]) begin
        stall_busy[order[k % 4]]++;
        if (value[1]) begin
          stall_seen[order[k % 4]]++;
        end
      end
      k++;
      if (step_watch && step_after < 0) begin
        longint issued;
        issued = core_cycles;
        reg_read(REG_STEP_COUNT, value);
        if (value == step_watch_first) begin
          step_before = issued;
        end else begin
          step_after = core_cycles;
        end
      end
    end
    stall_sampler_done = 1;
  endtask

  function automatic void report_stalls(input longint cycles, input int steps);
    int order [4] = '{1, 2, 5, 6};
    foreach (order[k]) begin
      int p;
      real share;
      p = order[k];
      share = stall_busy[p] == 0 ? 0.0 : real'(stall_seen[p]) / real'(stall_busy[p]);
      $display("STALL partition %0d: lane stalled in %0d of %0d samples while busy (%0.1f%%), about %0d of %0d cycles a step",
               p, stall_seen[p], stall_busy[p], 100.0 * share, longint'(share * real'(cycles) / real'(steps)),
               cycles / steps);
      if (probe_present) begin
        $display("STALL partition %0d: lane stalled in %0d of %0d busy cycles at its status port (%0.1f%%)", p,
                 probe_stall_cycles[p], probe_busy_cycles[p],
                 100.0 * real'(probe_stall_cycles[p]) / real'(probe_busy_cycles[p] > 0 ? probe_busy_cycles[p] : 1));
      end
      if (stall_busy[p] < 100) begin
        fail($sformatf("partition %0d: only %0d status samples while busy", p, stall_busy[p]));
      end
    end
  endfunction

  // Every step but the last runs from its first request at the faces to the next step's, which is exact,
  // since each step starts on an idle exchange with the same walk. The last step's end is seen only when a CTRL
  // read finds the run over, and the first step's delay from the run command to its first request at the faces
  // stands in for the time from the step's start to that request, so its figure is an upper bound.
  bit step_limit = $test$plusargs("step_limit");

  task automatic report_steps(input int first, input int steps, input longint cycles);
    longint starts [$];
    string parity [2] = '{"even", "odd"};
    for (int f = 0; f < 4; f++) begin
      if (case_face[f] && face_step_start[f].size() != steps) begin
        fail($sformatf("link %s carried the MARKs of %0d steps in a run of %0d", face_name(f),
                       face_step_start[f].size(), steps));
        return;
      end
    end
    for (int k = 0; k < steps; k++) begin
      longint earliest;
      earliest = -1;
      for (int f = 0; f < 4; f++) begin
        if (case_face[f] && face_step_start[f][k] >= 0 && (earliest < 0 || face_step_start[f][k] < earliest)) begin
          earliest = face_step_start[f][k];
        end
      end
      if (earliest < 0) begin
        fail($sformatf("no request of step %0d was seen at the faces", first + k));
        return;
      end
      starts.push_back(earliest);
    end
    for (int k = 0; k < steps; k++) begin
      longint length;
      string bound;
      bound = "";
      if (k < steps - 1) begin
        length = starts[k + 1] - starts[k];
      end else begin
        length = run_start + cycles - starts[k] + (starts[0] - run_start);
        bound = "at most ";
      end
      $display("STEP %s step %0d: %s%0d cycles, %0.2f cycles a cell", parity[(first + k) % 2], first + k, bound,
               length, real'(length) / 512.0);
      // The sign-off runs check the average, since a failing run there also stops coverage, gate-level runs
      // and mutants. tests/bench/run.sh step_rate_* holds each step to the limit with +step_limit.
      if (length > 512 * 80 && step_limit) begin
        fail($sformatf("%s step %0d takes %0d cycles, more than 512 x 80", parity[(first + k) % 2], first + k,
                       length));
      end else if (length > 512 * 80) begin
        $display("STEP %s step %0d takes %0d cycles, more than 512 x 80 (held to the limit with +step_limit)",
                 parity[(first + k) % 2], first + k, length);
      end
    end
    $display("STEP first requests at the faces %0d and %0d cycles into the run", starts[0] - run_start,
             starts[steps - 1] - run_start);

    // STEP_COUNT moves before the next step starts, and at most the first step's command delay before its first
    // request at the faces.
    if (steps > 1) begin
      if (step_after < 0) begin
        fail("STEP_COUNT never showed the run's second step");
        return;
      end
      $display("STEP STEP_COUNT moved %0d to %0d cycles into the run", step_before - run_start,
               step_after - run_start);
      if (step_before >= starts[1] || step_after <= starts[1] - (starts[0] - run_start)) begin
        fail("STEP_COUNT moved outside the cycles in which the faces place the second step's start");
      end
    end
  endtask

  // A pulse of rst_noc_n in the middle of the run must not disturb the steps. The workload is configured before
  // its image is loaded, so that the run command follows the last LOAD at once.
  task automatic run_steps(input int first, input int steps, input bit noc_reset, input bit workload,
                           output longint cycles);
    longint start;
    if (!workload) begin
      configure(first, steps, case_face);
    end
    $display("run of %0d steps configured at %0t ps", steps, $time);
    if (workload) begin
      for (int f = 0; f < 4; f++) begin
        face_payload[f] = '{1'b0, 1'b0};
        face_mark_parity[f] = -1;
        face_request[f] = -1;
        face_step_start[f].delete();
      end
      face_watch = 1;
    end
    start_run(start);
    if (workload) begin
      run_start = start;
      step_watch_first = 32'(first);
      step_before = start;
      step_after = -1;
      step_watch = steps > 1;
      stall_sampling = 1;
      fork
        sample_stalls();
      join_none
    end
    if (noc_reset) begin
      repeat (2000) @(posedge clk_core);
      pulse_resets(0, 1);
      wait_ready(200);
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.run after rst_noc_n in a step");
    end
    repeat (steps * 512 * 55) @(posedge clk_core);
    wait_done(longint'(steps) * 512 * 400);
    cycles = core_cycles - start;
    stall_sampling = 0;
    wait (stall_sampler_done);
    step_watch = 0;
    face_watch = 0;
    reg_expect(REG_STEP_COUNT, '1, 32'(first + steps), "step count after the run");
  endtask

  // MASS
  function automatic real half_value(input logic [15:0] half);
    int exponent;
    real fraction;
    real value;
    exponent = int'(half[14:10]);
    fraction = real'(half[9:0]) / 1024.0;
    if (exponent == 0) begin
      value = fraction * 2.0 ** (-14);
    end else begin
      value = (1.0 + fraction) * 2.0 ** (exponent - 15);
    end
    return half[15] ? -value : value;
  endfunction

  // Total density over fluid cells. In the natural layout A[x][i] holds f_i of x; after an even step the next
  // odd step reads f_i of x from A[x - c_i][opp(i)].
  function automatic real total_mass(input bit from_readback, input bit swapped);
    real total;
    real weight [19];
    total = 0.0;
    weight[0] = 1.0 / 3.0;
    for (int i = 1; i < 19; i++) begin
      weight[i] = (i < 7) ? 1.0 / 18.0 : 1.0 / 36.0;
    end
    for (int z = 0; z < column_height; z++) begin
      for (int y = 0; y < row_count; y++) begin
        for (int x = 0; x < row_count; x++) begin
          logic [63:0] flags;
          flags = u_peers.image[4][0][image_line(z / 8, FLAG_ARRAY, cell_word(x, y, z))];
          if (lane_of(flags, x % 4)[1:0] == 2'd0) begin
            for (int i = 0; i < direction_count; i++) begin
              int sx;
              int sy;
              int sz;
              int array;
              logic [63:0] data;
              int line;
              sx = swapped ? x - CX[i] : x;
              sy = swapped ? y - CY[i] : y;
              sz = swapped ? z - CZ[i] : z;
              array = swapped ? opp(i) : i;
              if (sx >= 0 && sx < 8 && sy >= 0 && sy < 8 && sz >= 0 && sz < 64) begin
                line = image_line(sz / 8, array, cell_word(sx, sy, sz));
                data = from_readback ? readback[line] : u_peers.image[4][0][line];
                total += half_value(lane_of(data, sx % 4));
              end
              total += weight[i];
            end
          end
        end
      end
    end
    return total;
  endfunction

  // STATUS
  // The model gives the counts uncapped. The tile stops them at 15 and 63.
  function automatic logic [15:0] status_word(input int groups, input int hits, input int axis);
    logic [15:0] word;
    word = '0;
    word[7:4] = 4'(groups > 15 ? 15 : groups);
    word[13:8] = 6'(hits > 63 ? 63 : hits);
    word[15:14] = 2'(axis);
    return word;
  endfunction

  // Bits [3:0] are expected clear after a step: idle, not stalled, no error and no saturation flag in A0.
  task automatic expect_part_status(input int step, input string what);
    for (int p = 0; p < PARTS; p++) begin
      if (!case_part_status.exists(step * PARTS + p)) begin
        fail($sformatf("%s: case.txt gives no status of partition %0d after step %0d", what, p, step));
      end else begin
        reg_expect(REG_PART_STATUS + 8'(p), '1, {16'b0, case_part_status[step * PARTS + p]},
                   $sformatf("%s, partition %0d", what, p));
      end
    end
  endtask

  task automatic expect_clean_status(input logic [3:0] peers_up, input string what);
    reg_expect(REG_STATUS, 32'h0000_03FF, {22'b0, 1'b0, 4'b0, peers_up[3], peers_up[2], peers_up[1], peers_up[0],
                                            1'b0}, what);
  endtask

  // TESTS
  task automatic test_steps(input string name, input int first, input int steps, input bit figure,
                            input bit mass, input bit noc_reset);
    longint cycles;
    read_case(name, first, steps + 1);
    plan_words(figure);
    loopback = case_periodic;
    start_tile(4'hF);
    if (figure) begin
      configure(first, steps, case_face);
      load_image(0, 1);
    end else begin
      load_image(0);
    end
    run_steps(first, steps, noc_reset, figure, cycles);
    $display("%s: run ended at %0t ps", name, $time);
    $display("%s: %0d steps in %0d core cycles", name, steps, cycles);
    if (figure) begin
      report_stalls(cycles, steps);
      report_steps(first, steps, cycles);
      $display("FIGURE cycles_per_cell %0.2f", real'(cycles) / real'(steps * 512));
      if (real'(cycles) / real'(steps * 512) > 80.0) begin
        fail("a partition takes more than 80 cycles a cell");
      end
    end
    expect_clean_status(4'hF, "status after the run");
    expect_part_status(first + steps, "partition status after the run");
    expect_part_status(first + steps, "partition status read again");
    compare_image(steps, $sformatf("%s after step %0d", name, first + steps));
    if (mass) begin
      real mass_before;
      real mass_after;
      mass_before = total_mass(0, first % 2 == 1);
      mass_after = total_mass(1, (first + steps) % 2 == 1);
      $display("%s: mass %0.9f before, %0.9f after, bound %0.3e", name, mass_before, mass_after, case_mass_bound);
      if (case_mass_bound < 0.0) begin
        fail("case.txt gives no mass bound");
      end
      if (first == 0 && (mass_before - case_mass_init > 1.0e-6 || case_mass_init - mass_before > 1.0e-6)) begin
        fail($sformatf("initial mass %0.9f differs from the model's %0.9f", mass_before, case_mass_init));
      end
      if (mass_after - mass_before > case_mass_bound || mass_before - mass_after > case_mass_bound) begin
        fail($sformatf("mass drifted by %0.3e, bound %0.3e", mass_after - mass_before, case_mass_bound));
      end
    end
  endtask

  // MERGE BUFFER FILL
  // The port alone cannot fill a merge buffer: it passes at most two writes in six cycles, and the
  // read-modify-write evictions of one SRAM take two cycles each. In the odd step of the links run,
  // partition 0 writes back its fluid layers 4 to 7 from about 23,000 cycles after the start, in bursts of
  // one write every other cycle, and these land between the served writes. From 25,000 cycles on, the four
  // peers send partial writes to the 96 words of arrays 1 and 2 in layers 0 to 2, which share SRAM 0 and
  // which no step traffic touches. Each word gets four writes of one lane each, a different lane every
  // time, so every write shows in the words read back. A round lasts longer than four groups, and three
  // rounds are made, each read back while the step runs. The data is a fixed hash of the write, so the run
  // draws no random numbers for it and the first step keeps its timing.
  localparam int FILL_WORDS = 48;
  localparam int FILL_ROUNDS = 3;
  logic [63:0] fill_expected [2][FILL_WORDS];
  bit fill_done = 0;

  task automatic merge_fill();
    for (int w = 0; w < FILL_WORDS; w++) begin
      if (needed[0][w]) begin
        fail($sformatf("merge fill: word %0d of partition 0 is step traffic", w));
      end
    end
    repeat (25000) @(posedge clk_core);
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      longint limit;
      for (int k = 0; k < 8 * FILL_WORDS; k++) begin
        int a;
        int w;
        int serial;
        logic [3:0] mask;
        logic [63:0] data;
        a = k % 2;
        w = (k / 2) % FILL_WORDS;
        serial = round * 8 * FILL_WORDS + k + 1;
        mask = 4'(1 << ((w + k / (2 * FILL_WORDS)) % 4));
        data = {32'(serial) * 32'h85EBCA6B, 32'(serial) * 32'hC2B2AE35};
        for (int lane = 0; lane < 4; lane++) begin
          if (mask[lane]) begin
            fill_expected[a][w][16 * lane +: 16] = data[16 * lane +: 16];
          end
        end
        u_peers.link_send(w % 4, 1'b0, link_head(T_WR, 0, 0, mask, HOP_NONE, HOP_NONE, word_addr(a + 1, w)),
                          data);
      end
      limit = core_cycles + 4000;
      while (!u_peers.requests_drained() && core_cycles < limit) begin
        @(posedge clk_core);
      end
      if (!u_peers.requests_drained()) begin
        fail("merge fill: the peers' writes were not taken");
      end

      // The READs leave 300 cycles after the last write left the link buffers, far longer than a write
      // takes from there to its merge entry.
      repeat (300) @(posedge clk_core);
      for (int a = 0; a < 2; a++) begin
        for (int w = 0; w < FILL_WORDS; w += 8) begin
          u_noc.expect_head(noc_head(OP_READ, 8, 0, a + 1, w, 8, 8'h00));
          u_noc.send(noc_head(OP_READ, 0, 0, a + 1, w, 8, 8'h00));
        end
      end
      for (int a = 0; a < 2; a++) begin
        for (int w = 0; w < FILL_WORDS; w += 8) begin
          packet_t packet;
          u_noc.take_packet(noc_head(OP_READ, 8, 0, a + 1, w, 8, 8'h00), packet, 8000);
          for (int k = 0; k < 8; k++) begin
            if (packet.flit[k + 1] !== fill_expected[a][w + k]) begin
              fail($sformatf("merge fill round %0d: partition 0 array %0d word %0d: expected %h, got %h", round,
                             a + 1, w + k, fill_expected[a][w + k], packet.flit[k + 1]));
            end
          end
        end
      end
    end
    fill_done = 1;
  endtask

  // An even and an odd step of the 3x3 block. In each step the north-east tile is held back until the centre has
  // sent everything, and the N and E peers answer the centre's reads only after their own reads of the centre
  // are answered.
  task automatic test_links();
    longint start;
    longint limit;
    logic [31:0] value;
    read_case("links", 0, 3);
    plan_words(0);
    u_peers.face_mode = 4'hF;
    start_tile(4'hF);
    load_image(0);
    fill_done = 0;
    for (int step = 0; step < 2; step++) begin
      u_peers.build_step(step % 2, step);
      begin
        int counts [9][3];
        for (int t = 0; t < 9; t++) begin
          counts[t] = '{0, 0, 0};
        end
        foreach (u_peers.reads[k]) counts[u_peers.reads[k].src_tile][0]++;
        foreach (u_peers.writes[k]) counts[u_peers.writes[k].src_tile][1]++;
        foreach (u_peers.marks[k]) counts[u_peers.marks[k].src_tile][2]++;
        for (int t = 0; t < 9; t++) begin
          $display("links step %0d: tile %s sends %0d reads, %0d writes, %0d markers", step + 1, u_peers.tile_name(t),
                   counts[t][0], counts[t][1], counts[t][2]);
        end
      end
      $display("links step %0d: %0d writes expected at the peers", step + 1, u_peers.expect_write.num());
      u_peers.held_tile = 8;
      u_peers.release_held = 0;
      u_peers.hold_response[7] = 1;
      u_peers.hold_response[5] = 1;
      u_peers.set_pace(FACE_N, 80, 40);
      u_peers.set_pace(FACE_W, 60, 70);
      configure(step, 1, 4'hF);
      start_run(start);
      u_peers.start_step();
      if (step == 1) begin
        fork
          merge_fill();
        join_none
      end

      limit = core_cycles + 512 * 400;
      while (!(u_peers.sources_done(1) && u_peers.tile_traffic_done())) begin
        @(posedge clk_core);
        if (core_cycles > limit) begin
          fail("the centre tile did not send all its step traffic");
          break;
        end
      end
      // Every partition has the diagonal neighbour in its marker set, so none may finish yet. The eight
      // status reads take about 1,000 cycles of the wait.
      repeat (1000) @(posedge clk_core);
      for (int p = 0; p < PARTS; p++) begin
        reg_expect(REG_PART_STATUS + 8'(p), 32'h1, 32'h1,
                   $sformatf("PART_STATUS %0d busy while the diagonal neighbour's markers are held", p));
      end
      if (step == 1 && !fill_done) begin
        fail("merge fill: the writes and their check did not end within the odd step");
      end
      reg_read(REG_CTRL, value);
      if (!value[0]) begin
        fail("the step finished before the held-back diagonal neighbour sent its markers");
      end
      u_peers.release_held = 1;
      wait_done(512 * 400);
      $display("links step %0d: done %0d cycles after the start, %0d reads served, %0d writes checked", step + 1,
               core_cycles - start, u_peers.reads_served, u_peers.writes_checked);
      u_peers.finish_step();
      expect_clean_status(4'hF, "status after the link step");
      reg_expect(REG_STEP_COUNT, '1, 32'(step + 1), "step count after the link step");
    end
    compare_image(2, "links after step 2");
  endtask

  // HELPERS FOR THE DIRECTED TESTS
  function automatic void fill_pattern(input int seed, input int count, output logic [63:0] words [$]);
    words.delete();
    for (int k = 0; k < count; k++) begin
      words.push_back({16'(seed), 16'(k), $urandom});
    end
  endfunction

  task automatic expect_words(input int part, input int array, input int word, input logic [63:0] expected [$],
                              input string what);
    for (int base = 0; base < expected.size(); base += 8) begin
      logic [63:0] got [$];
      int count;
      count = (expected.size() - base < 8) ? expected.size() - base : 8;
      read_words(part, array, (word + base) % WORDS_PER_ARRAY, count, got);
      for (int k = 0; k < count; k++) begin
        if (got[k] !== expected[base + k]) begin
          fail($sformatf("%s: partition %0d array %0d word %0d: expected %h, got %h", what, part, array,
                         (word + base + k) % WORDS_PER_ARRAY, expected[base + k], got[k]));
        end
      end
    end
  endtask

  task automatic wait_delivered(input longint count, input int limit);
    int waited;
    waited = 0;
    while (u_noc.delivered < count) begin
      @(posedge clk_noc);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d outbound flits arrived", u_noc.delivered, count));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input int limit);
    int waited;
    waited = 0;
    while (u_noc.accepted < count) begin
      @(posedge clk_noc);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d inbound flits were taken", u_noc.accepted, count));
        return;
      end
    end
  endtask

  // Asserts the reset, queues one REG_RD while it is held, and checks that the tile takes it in the first cycle
  // of noc_in_ready and answers it.
  task automatic first_cycle_access(input bit core, input bit noc, input logic [31:0] omega, input string what);
    logic [63:0] response;
    packet_t packet;
    first_armed = 1;
    first_in_reset = 0;
    first_taken = 0;
    fork
      pulse_resets(core, noc);
      begin
        wait (rst_core_n == 1'b0 || rst_noc_n == 1'b0);
        while (noc_in_ready !== 1'b0) begin
          @(posedge clk_noc);
        end
        response = noc_head(OP_REG_RD, 1, 0, 0, 0, 1, REG_OMEGA);
        u_noc.expect_head(response);
        u_noc.send(noc_head(OP_REG_RD, 0, 0, 0, 0, 1, REG_OMEGA));
      end
    join
    wait_ready(200);
    u_noc.wait_sent();
    u_noc.take_packet(response, packet, 2000);
    if (!first_taken) begin
      fail($sformatf("%s: the request waiting at the port was not taken in the first cycle of noc_in_ready", what));
    end
    if (packet.flit[1][31:0] !== omega) begin
      fail($sformatf("%s: OMEGA reads %h, expected %h", what, packet.flit[1][31:0], omega));
    end
  endtask

  // Words of a LOAD cut by a reset: the flits taken after the release are discarded, earlier ones may land.
  task automatic check_cut_load(input int part, input int array, input logic [63:0] old_words [$],
                                input logic [63:0] new_words [$], input longint base, input string what);
    int safe;
    logic [63:0] got [$];
    safe = int'(accepted_at_release - base - 1);
    if (safe < 0) begin
      safe = 0;
    end
    for (int w = 0; w < WORDS_PER_ARRAY; w += 8) begin
      read_words(part, array, w, 8, got);
      for (int k = 0; k < 8; k++) begin
        if (w + k >= safe && got[k] !== old_words[w + k]) begin
          fail($sformatf("%s: word %0d taken after the reset was written (%h)", what, w + k, got[k]));
        end else if (w + k < safe && got[k] !== old_words[w + k] && got[k] !== new_words[w + k]) begin
          fail($sformatf("%s: word %0d holds %h, neither old nor new data", what, w + k, got[k]));
        end
      end
    end
  endtask

  // REGISTERS, BAD PACKETS, LOAD AND READ, AND THE SATURATION STEP
  task automatic test_noc_regs();
    logic [63:0] words [$];
    logic [63:0] other [$];
    longint start;
    read_case("saturation", 0, 2);
    plan_words(0);
    u_noc.send_gap_pct = 20;
    u_noc.ready_pct = 70;
    start_tile(4'b1001);
    repeat (30) @(posedge clk_core);

    // Reset values
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after reset");
    reg_expect(REG_OMEGA, '1, 32'h3F800000, "OMEGA after reset");
    reg_expect(REG_STEPS, '1, 32'h0, "STEPS after reset");
    reg_expect(REG_FACE, '1, 32'h0, "FACE after reset");
    reg_expect(REG_STEP_COUNT, '1, 32'h0, "STEP_COUNT after reset");
    expect_clean_status(4'b1001, "STATUS after reset");
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(REG_PART_STATUS + 8'(p), '1, 32'h0, $sformatf("PART_STATUS %0d after reset", p));
    end

    // Writable fields
    reg_write(REG_OMEGA, 32'h12345678);
    reg_write(REG_STEPS, 32'hFFFFFFFF);
    reg_write(REG_FACE, 32'hFFFFFFFF);
    reg_write(REG_STEP_COUNT, 32'hDEADBEEF);
    reg_expect(REG_OMEGA, '1, 32'h12345678, "OMEGA written");
    reg_expect(REG_STEPS, '1, 32'h0000FFFF, "STEPS written");
    reg_expect(REG_FACE, '1, 32'h0000000F, "FACE written");
    reg_expect(REG_STEP_COUNT, '1, 32'hDEADBEEF, "STEP_COUNT written");
    reg_write(REG_OMEGA, 32'h3F800000);
    reg_write(REG_STEPS, 32'h0);
    reg_write(REG_FACE, 32'h0);
    reg_write(REG_STEP_COUNT, 32'h0);
    expect_clean_status(4'b1001, "STATUS after register writes");

    // Bad packets are discarded by their length
    fill_pattern(11, 4, words);
    load_words(0, 4, 0, words);
    for (int bad = 0; bad < 9; bad++) begin
      int length;
      logic [63:0] head;
      case (bad)
        0: head = noc_head(4'd0, 3, 0, 4, 0, 1, 8'h00);
        1: head = noc_head(4'd7, 0, 0, 4, 0, 1, 8'h00);
        2: head = noc_head(OP_LOAD, 2, 0, 20, 0, 1, 8'h00);
        3: head = noc_head(OP_READ, 0, 0, 4, 0, 16, 8'h00);
        4: head = noc_head(OP_READ, 1, 0, 4, 0, 2, 8'h00);
        5: head = noc_head(OP_CFG_WR, 2, 0, 0, 0, 1, REG_OMEGA);
        6: head = noc_head(OP_LOAD, 0, 0, 4, 0, 1, 8'h00);
        7: head = noc_head(OP_REG_RD, 1, 0, 0, 0, 1, REG_OMEGA);
        default: head = noc_head(4'd15, 255, 0, 4, 0, 1, 8'h00);
      endcase
      length = int'(head[59:52]);
      u_noc.send(head);
      for (int k = 0; k < length; k++) begin
        u_noc.send({32'h11111111, 32'h11111111});
      end
      reg_expect(REG_STATUS, 32'h200, 32'h200, $sformatf("STATUS error bit after bad packet %h", head));
      reg_expect(REG_STATUS, 32'h3FF, {22'b0, 1'b0, 4'b0, 4'b1001, 1'b0},
                 $sformatf("STATUS after reading the error of bad packet %h", head));
    end
    reg_expect(REG_OMEGA, '1, 32'h3F800000, "OMEGA after a bad CFG_WR");
    expect_words(0, 4, 0, words, "words beside a LOAD to array 20");

    // Word addresses wrap within an array
    fill_pattern(12, 8, words);
    load_words(3, 7, 124, words);
    expect_words(3, 7, 124, words, "LOAD and READ across the end of the array");
    other = words[2:5];
    expect_words(3, 7, 126, other, "READ of four words across the end of the array");
    for (int k = 0; k < 8; k++) begin
      logic [63:0] got [$];
      read_words(3, 7, (124 + k) % WORDS_PER_ARRAY, 1, got);
      if (got[0] !== words[k]) begin
        fail($sformatf("one-word READ of word %0d: expected %h, got %h", (124 + k) % 128, words[k], got[0]));
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      fill_pattern(20 + p, 3, words);
      load_words(p, FLAG_ARRAY, 64 + p, words);
      expect_words(p, FLAG_ARRAY, 64 + p, words, $sformatf("flag array of partition %0d", p));
    end

    // Saturation step, stopped after the first of five steps, with OMEGA rewritten during the step. OMEGA
    // holds 0.5 until the packet just ahead of the run command writes the case's rate, so a run command that
    // overtook that write would collide the step at the old rate.
    load_image(0);
    begin
      logic [31:0] omega;
      omega = case_omega;
      case_omega = 32'h3F000000;
      configure(0, 5, case_face);
      case_omega = omega;
    end
    u_noc.send_gap_pct = 0;
    reg_write(REG_OMEGA, case_omega);
    start_run(start);
    u_noc.send_gap_pct = 20;
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_OMEGA, 32'h3F000000);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.run during the step");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.busy during the step");
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(REG_PART_STATUS + 8'(p), 32'h1, 32'h1, $sformatf("PART_STATUS %0d busy during the step", p));
    end
    repeat (512 * 60) @(posedge clk_core);
    wait_done(512 * 400);
    reg_expect(REG_STEP_COUNT, '1, 32'h1, "STEP_COUNT after a stop");
    expect_part_status(1, "PART_STATUS after the saturation step");
    expect_clean_status(4'b1001, "STATUS after the saturation step");
    compare_image(1, "saturation after step 1");
  endtask

  // RST_CORE_N ALONE
  task automatic test_noc_core_reset();
    logic [63:0] a_words [$];
    logic [63:0] b_words [$];
    logic [63:0] z_words [$];
    logic [63:0] first_head;
    logic [63:0] second_head;
    packet_t packet;
    longint base;
    start_tile(4'hF);
    reg_write(REG_OMEGA, 32'h3FAAAAAA);
    fill_pattern(1, 16, a_words);
    fill_pattern(2, 128, z_words);
    load_words(2, FLAG_ARRAY, 0, a_words);
    load_words(4, 9, 0, z_words);
    expect_words(2, FLAG_ARRAY, 0, a_words, "words before the reset");

    // Outbound: the packet on the port completes, the one behind it is discarded
    u_noc.ready_budget = 0;
    first_head = noc_head(OP_READ, 8, 2, FLAG_ARRAY, 0, 8, 8'h00);
    second_head = noc_head(OP_READ, 8, 2, FLAG_ARRAY, 8, 8, 8'h00);
    u_noc.expect_head(first_head);
    u_noc.expect_head(second_head);
    u_noc.send(noc_head(OP_READ, 0, 2, FLAG_ARRAY, 0, 8, 8'h00));
    u_noc.send(noc_head(OP_READ, 0, 2, FLAG_ARRAY, 8, 8, 8'h00));
    repeat (400) @(posedge clk_noc);
    base = u_noc.delivered;
    u_noc.ready_budget = 3;
    wait_delivered(base + 3, 200);
    pulse_resets(1, 0);
    repeat (10) @(posedge clk_noc);
    u_noc.ready_budget = -1;
    u_noc.take_packet(first_head, packet, 400);
    for (int k = 0; k < 8; k++) begin
      if (packet.flit[k + 1] !== a_words[k]) begin
        fail($sformatf("packet cut by rst_core_n: word %0d expected %h, got %h", k, a_words[k], packet.flit[k + 1]));
      end
    end
    repeat (400) @(posedge clk_noc);
    if (u_noc.has_packet(second_head)) begin
      fail("a response not yet started at rst_core_n was still sent");
    end
    u_noc.forget(second_head);
    u_noc.received.delete();
    wait_ready(200);
    reg_expect(REG_OMEGA, '1, 32'h3F800000, "OMEGA after rst_core_n");
    expect_words(2, FLAG_ARRAY, 0, a_words, "SRAM words kept through rst_core_n");

    // Inbound: the rest of the cut packet is discarded by its length
    fill_pattern(3, 128, b_words);
    base = u_noc.accepted;
    load_words(4, 9, 0, b_words);
    wait_accepted(base + 40, 2000);
    pulse_resets(1, 0);
    u_noc.wait_sent();
    reg_expect(REG_OMEGA, '1, 32'h3F800000, "register read behind a LOAD cut by rst_core_n");
    check_cut_load(4, 9, z_words, b_words, base, "LOAD cut by rst_core_n");
    load_words(4, 9, 0, b_words);
    expect_words(4, 9, 0, b_words, "LOAD after rst_core_n");

    // Access in the first cycle after the reset
    reg_write(REG_OMEGA, 32'h3FAAAAAA);
    first_cycle_access(1, 0, 32'h3F800000, "first cycle after rst_core_n");

    // Reset during a step
    configure(0, 1, 4'h0);
    start_run(base);
    repeat (3000) @(posedge clk_core);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.run before the reset");
    pulse_resets(1, 0);
    wait_ready(200);
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after rst_core_n in a step");
    reg_expect(REG_STEP_COUNT, '1, 32'h0, "STEP_COUNT after rst_core_n in a step");
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(REG_PART_STATUS + 8'(p), '1, 32'h0, $sformatf("PART_STATUS %0d after rst_core_n in a step", p));
    end
    expect_clean_status(4'hF, "STATUS after rst_core_n in a step");
    expect_words(2, FLAG_ARRAY, 0, a_words, "SRAM words after rst_core_n in a step");
  endtask

  // CORE RESET AFTER A WHOLE STEP
  // The workload's first four steps run one at a time on a fully loaded tile whose faces are joined in loopback.
  // After each, CTRL is read with four reads in flight until the run is seen over, and rst_core_n is pulsed at its
  // minimum length 200, 1, 5,000 or 20 cycles after that response reached the port. An even step writes whole
  // words, so only an odd step can end with partial merge entries, and the two short delays follow the odd steps,
  // the shortest first. The words must then hold the step's result, from which the next step starts. A READ
  // returns about one word in nine cycles, so the first three rounds read back layers 0 and 7 of every array,
  // where the walk ends and where its odd step writes across the partition boundary, and the last round reads
  // every word (+full_readout: every round). A word lost in an early round also spoils the steps after it.
  task automatic test_reset_after_step();
    int delays [4] = '{200, 1, 5000, 20};
    logic [63:0] head;
    longint mark;
    head = noc_head(OP_REG_RD, 1, 0, 0, 0, 1, REG_CTRL);
    read_case("workload", 0, 2);
    plan_words(0);
    loopback = 1;
    start_tile(4'hF);
    mark = core_cycles;
    load_image(0);
    u_noc.wait_sent();
    $display("reset after a step: every word loaded in %0d cycles", core_cycles - mark);
    foreach (delays[k]) begin
      longint start;
      longint old_release;
      int open;
      bit every;
      packet_t packet;
      read_case("workload", k, 2);
      configure(k, 1, case_face);
      start_run(start);
      repeat (512 * 55) @(posedge clk_core);
      open = 0;
      forever begin
        while (open < 4) begin
          u_noc.expect_head(head);
          u_noc.send(noc_head(OP_REG_RD, 0, 0, 0, 0, 1, REG_CTRL));
          open++;
        end
        u_noc.take_packet(head, packet, 4000);
        open--;
        if (!packet.flit[1][0]) begin
          break;
        end
        if (core_cycles - start > 512 * 400) begin
          fail("reset after a step: the step did not finish");
          break;
        end
      end
      $display("reset after a step: step %0d seen done %0d cycles after the start, reset %0d cycles later", k,
               core_cycles - start, delays[k]);
      repeat (delays[k] - 1) @(posedge clk_core);
      old_release = core_release_edge;
      pulse_resets(1, 0);
      wait (core_release_edge != old_release);
      wait_ready(200);

      // Reads still open at the reset may be dropped with it, and the later ones are answered.
      u_noc.wait_sent();
      repeat (200) @(posedge clk_noc);
      while (u_noc.has_packet(head)) begin
        u_noc.take_packet(head, packet, 0);
      end
      u_noc.forget(head);
      reg_expect(REG_STEP_COUNT, '1, 32'h0, "STEP_COUNT after the reset that followed the step");

      every = k == 3 || $test$plusargs("full_readout");
      checked_words = 0;
      for (int p = 0; p < PARTS; p++) begin
        for (int a = 0; a < ARRAYS; a++) begin
          for (int w = 0; w < WORDS_PER_ARRAY; w++) begin
            checked[p][a][w] = every || w / 16 == 0 || w / 16 == 7;
            checked_words += int'(checked[p][a][w]);
          end
        end
      end
      mark = core_cycles;
      compare_image(1, $sformatf("words after a reset %0d cycles after step %0d", delays[k], k));
      $display("reset after a step: %0d words read back in %0d cycles", checked_words, core_cycles - mark);
    end
  endtask

  // RST_NOC_N ALONE
  task automatic test_noc_noc_reset();
    logic [63:0] a_words [$];
    logic [63:0] b_words [$];
    logic [63:0] z_words [$];
    longint base;
    start_tile(4'hF);
    reg_write(REG_OMEGA, 32'h3FAAAAAA);
    fill_pattern(4, 16, a_words);
    fill_pattern(5, 128, z_words);
    load_words(1, 3, 0, a_words);
    load_words(6, 11, 0, z_words);
    expect_words(1, 3, 0, a_words, "words before the reset");

    // Outbound: the packet on the port and the one behind it are dropped
    u_noc.ready_budget = 0;
    u_noc.expect_head(noc_head(OP_READ, 8, 1, 3, 0, 8, 8'h00));
    u_noc.expect_head(noc_head(OP_READ, 8, 1, 3, 8, 8, 8'h00));
    u_noc.send(noc_head(OP_READ, 0, 1, 3, 0, 8, 8'h00));
    u_noc.send(noc_head(OP_READ, 0, 1, 3, 8, 8, 8'h00));
    repeat (400) @(posedge clk_noc);
    base = u_noc.delivered;
    u_noc.ready_budget = 3;
    wait_delivered(base + 3, 200);
    pulse_resets(0, 1);
    u_noc.ready_budget = -1;
    repeat (400) @(posedge clk_noc);
    wait_ready(200);
    reg_expect(REG_OMEGA, '1, 32'h3FAAAAAA, "OMEGA kept through rst_noc_n");
    expect_words(1, 3, 0, a_words, "READ after rst_noc_n");

    // Inbound: the router drops the rest of the packet, the next flit is a header
    fill_pattern(6, 128, b_words);
    base = u_noc.accepted;
    load_words(6, 11, 0, b_words);
    wait_accepted(base + 40, 2000);
    pulse_resets(0, 1);
    wait_ready(200);
    reg_expect(REG_OMEGA, '1, 32'h3FAAAAAA, "register read after a LOAD cut by rst_noc_n");
    check_cut_load(6, 11, z_words, b_words, base, "LOAD cut by rst_noc_n");

    // Access in the first cycle after the reset
    first_cycle_access(0, 1, 32'h3FAAAAAA, "first cycle after rst_noc_n");

  endtask

  // BOTH RESETS, FROM A RANDOM START AND IN EVERY CYCLE OF A TRANSFER
  task automatic test_reset_both();
    logic [63:0] words [$];
    drive_core_reset(1'b1);
    drive_noc_reset(1'b1);
    for (int f = 0; f < 4; f++) begin
      u_peers.set_up(f, 1'($urandom_range(1)));
    end
    for (int k = 0; k < 20; k++) begin
      u_noc.send({$urandom, $urandom});
    end
    repeat (40) @(posedge clk_core);
    fork
      pulse_resets(1, 1);
      begin
        repeat (4) @(posedge clk_core);
        check_en = 1'b1;
      end
    join
    for (int f = 0; f < 4; f++) begin
      u_peers.set_up(f, 1'b1);
    end
    wait_ready(200);
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after both resets");
    reg_expect(REG_OMEGA, '1, 32'h3F800000, "OMEGA after both resets");
    reg_expect(REG_STEP_COUNT, '1, 32'h0, "STEP_COUNT after both resets");
    expect_clean_status(4'hF, "STATUS after both resets");

    fill_pattern(7, 8, words);
    load_words(5, 2, 0, words);
    expect_words(5, 2, 0, words, "words before the sweep");
    for (int variant = 0; variant < 3; variant++) begin
      bit core;
      bit noc;
      core = (variant != 2);
      noc = (variant != 1);
      for (int offset = 0; offset < 32; offset++) begin
        logic [63:0] head;
        longint base;
        logic [31:0] omega;
        omega = 32'h3FC00000 + 32'(offset);
        reg_write(REG_OMEGA, omega);
        reg_expect(REG_OMEGA, '1, omega, "OMEGA before the reset");
        head = noc_head(OP_READ, 8, 5, 2, 0, 8, 8'h00);
        u_noc.expect_head(head);
        base = u_noc.accepted;
        u_noc.send(noc_head(OP_READ, 0, 5, 2, 0, 8, 8'h00));
        wait_accepted(base + 1, 200);
        repeat (offset) @(posedge clk_noc);
        pulse_resets(core, noc);
        wait_ready(200);
        repeat (100) @(posedge clk_noc);
        if (!noc) begin
          // The response is sent whole or not at all.
          for (int k = 0; k < u_noc.received.size(); k++) begin
            if (u_noc.received[k].flit[0] == head) begin
              for (int w = 0; w < 8; w++) begin
                if (u_noc.received[k].flit[w + 1] !== words[w]) begin
                  fail($sformatf("READ around rst_core_n at offset %0d: word %0d expected %h, got %h", offset, w,
                                 words[w], u_noc.received[k].flit[w + 1]));
                end
              end
            end
          end
          u_noc.received.delete();
          u_noc.forget(head);
        end
        reg_expect(REG_OMEGA, '1, core ? 32'h3F800000 : omega,
                   $sformatf("OMEGA after reset variant %0d at offset %0d", variant, offset));
      end
    end
    expect_words(5, 2, 0, words, "words after the sweep");
    expect_clean_status(4'hF, "STATUS after the sweep");
  endtask

  // FACE LINK RESETS
  // The peers read 48 fixed words of the centre, which are loaded first.
  task automatic add_centre_reads(input int source, input int count, input int seed);
    for (int k = 0; k < count; k++) begin
      int j;
      j = (seed * 5 + k) % 48;
      u_peers.add_read(source, CENTRE, j % PARTS, (j * 3) % ARRAYS, (j * 7) % WORDS_PER_ARRAY);
    end
  endtask

  task automatic add_forward_reads(input int source, input int target, input int count, input int seed);
    for (int k = 0; k < count; k++) begin
      u_peers.add_read(source, target, (k + seed) % PARTS, (k * 5 + seed) % ARRAYS,
                       (k * 11 + seed * 3) % WORDS_PER_ARRAY);
    end
  endtask

  task automatic run_reads(input string what);
    u_peers.start_step();
    wait_reads(what);
  endtask

  task automatic wait_reads(input string what);
    longint limit;
    limit = core_cycles + 20000;
    while (!u_peers.sources_done(0)) begin
      @(posedge clk_core);
      if (core_cycles > limit) begin
        fail($sformatf("%s: %0d link reads were never answered", what, u_peers.reads_open()));
        for (int t = 0; t < 9; t++) begin
          if (u_peers.open_reads[t] != 0 || !u_peers.source_done[t]) begin
            $display("%s: tile %s has %0d reads open, done %0d", what, u_peers.tile_name(t), u_peers.open_reads[t],
                     u_peers.source_done[t]);
          end
        end
        return;
      end
    end
  endtask

  task automatic test_link_reset();
    longint credits [4];
    longint up_delay;
    longint predicted;
    logic [63:0] words [$];
    read_case("links", 0, 1);
    u_peers.face_mode = 4'hF;
    start_tile(4'hF);
    repeat (50) @(posedge clk_core);
    for (int f = 0; f < 4; f++) begin
      if (u_peers.credits_seen(f) != 2 * LINK_DEPTH) begin
        fail($sformatf("link %s: %0d initial credits, expected %0d", face_name(f), u_peers.credits_seen(f),
                       2 * LINK_DEPTH));
      end
    end
    up_delay = up_rise_edge[0] - core_release_edge;
    reg_write(REG_FACE, 32'hF);

    // Centre words that the peers read
    u_peers.clear_lists();
    add_centre_reads(CENTRE_LOADER, 48, 0);
    foreach (u_peers.reads[k]) begin
      logic [63:0] one [$];
      one.delete();
      one.push_back(u_peers.reads[k].data);
      load_words(int'(u_peers.reads[k].dst_part), int'(u_peers.reads[k].array), int'(u_peers.reads[k].word), one);
    end
    foreach (u_peers.reads[k]) begin
      logic [63:0] one [$];
      one.delete();
      one.push_back(u_peers.reads[k].data);
      expect_words(int'(u_peers.reads[k].dst_part), int'(u_peers.reads[k].array), int'(u_peers.reads[k].word), one,
                   "centre word for the peers");
    end
    u_peers.clear_lists();
    for (int s = 1; s < 9; s += 2) begin
      add_centre_reads(s, 10, s);
    end

    $display("link_reset: traffic on every face at %0t ps", $time);
    add_forward_reads(3, 7, 12, 1);
    add_forward_reads(5, 1, 12, 2);
    add_forward_reads(3, 1, 4, 3);
    add_forward_reads(5, 7, 4, 4);
    run_reads("reads before the link reset");

    // The N peer goes down with forwarded reads outstanding, and with as many again waiting in the tile
    $display("link_reset: N peer down at %0t ps", $time);
    u_peers.clear_lists();
    add_forward_reads(3, 7, LINK_READS, 5);
    add_forward_reads(5, 7, LINK_READS, 6);
    add_centre_reads(7, 10, 7);
    add_centre_reads(1, 10, 1);
    u_peers.mute[7] = 1;
    u_peers.start_step();
    begin
      longint limit;
      limit = core_cycles + 20000;
      while (u_peers.served_for[7] < LINK_READS && core_cycles < limit) begin
        @(posedge clk_core);
      end
    end
    // Long enough for all of them to reach the peer if the tile did not hold them back.
    repeat (200) @(posedge clk_core);
    if (u_peers.served_for[7] != LINK_READS) begin
      fail($sformatf("%0d of %0d forwarded reads reached the N peer, expected %0d", u_peers.served_for[7],
                     2 * LINK_READS, LINK_READS));
    end
    u_peers.peer_down(FACE_N);
    u_peers.mute[7] = 0;
    wait_reads("reads while the N peer is down");
    if (u_peers.error_responses != 2 * LINK_READS) begin
      fail($sformatf("%0d RESP_ERR for %0d reads outstanding at the N peer", u_peers.error_responses,
                     2 * LINK_READS));
    end
    reg_expect(REG_STATUS, 32'h3FF, 32'h03C, "STATUS with the N peer down");
    reg_expect(REG_STATUS, 32'h3FF, 32'h01C, "STATUS after its link error was read");

    // The N peer comes back alone
    $display("link_reset: N peer back at %0t ps", $time);
    credits[0] = u_peers.credits_seen(FACE_N);
    u_peers.set_up(FACE_N, 1);
    repeat (50) @(posedge clk_core);
    if (u_peers.credits_seen(FACE_N) - credits[0] != 2 * LINK_DEPTH) begin
      fail($sformatf("link N: %0d initial credits after the peer came back, expected %0d",
                     u_peers.credits_seen(FACE_N) - credits[0], 2 * LINK_DEPTH));
    end
    u_peers.clear_lists();
    add_forward_reads(3, 7, 8, 8);
    add_centre_reads(7, 8, 9);
    run_reads("reads after the N peer came back");

    // The tile and all peers reset, each peer released one cycle before or after the tile
    $display("link_reset: skewed release at %0t ps", $time);
    for (int f = 0; f < 4; f++) begin
      u_peers.peer_down(f);
      credits[f] = u_peers.credits_seen(f);
    end
    begin
      longint old_release;
      old_release = core_release_edge;
      pulse_resets(1, 0);
      wait (core_release_edge != old_release);
    end
    predicted = core_release_edge + up_delay;
    while (core_cycles < predicted - 3) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    u_peers.set_up(FACE_N, 1);
    u_peers.set_up(FACE_S, 1);
    while (core_cycles < predicted - 1) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    u_peers.set_up(FACE_E, 1);
    u_peers.set_up(FACE_W, 1);
    repeat (50) @(posedge clk_core);
    if (up_rise_edge[0] != predicted) begin
      $display("link_reset: tx_up rose at edge %0d, predicted %0d, so the skew differs from one cycle",
               up_rise_edge[0], predicted);
    end
    for (int f = 0; f < 4; f++) begin
      if (u_peers.credits_seen(f) - credits[f] != 2 * LINK_DEPTH) begin
        fail($sformatf("link %s: %0d initial credits after the skewed release, expected %0d", face_name(f),
                       u_peers.credits_seen(f) - credits[f], 2 * LINK_DEPTH));
      end
    end
    wait_ready(200);
    reg_write(REG_FACE, 32'hF);
    expect_clean_status(4'hF, "STATUS after the skewed release");
    u_peers.clear_lists();
    for (int s = 1; s < 9; s += 2) begin
      add_centre_reads(s, 6, s + 10);
    end
    add_forward_reads(3, 7, 4, 11);
    add_forward_reads(5, 1, 4, 12);
    add_forward_reads(3, 1, 4, 13);
    add_forward_reads(5, 7, 4, 14);
    run_reads("reads after the skewed release");
    expect_clean_status(4'hF, "STATUS after the link reset test");
  endtask

  // RESP_ERR AGAINST STATUS READS
  // Partition 2 runs an odd step with face E alone in link mode and fluid cells only in the x[2] = 1 groups of
  // its layers 0 to 3, so it reads across E in every row and every other partition is walls. The E peer holds
  // those reads back and answers one at a time with RESP_ERR, while PART_STATUS 2 is read at an offset of -24 to
  // +24 cycles from that answer, and once more after the error has surely landed. Each error must be reported
  // by exactly one of the two reads. The sampling cycle of the read cannot be seen at the ports, so the first
  // read must miss the error at the low end of the sweep and return it at the high end, which places every
  // alignment of the two inside the sweep.
  localparam int SWEEP_PART = 2;
  localparam int SWEEP_REACH = 24;
  localparam int SWEEP_MARGIN = 3;

  task automatic test_error_sweep();
    logic [63:0] words [$];
    logic [63:0] head;
    logic [31:0] value;
    longint start;
    int first_seen;
    int last_missed;
    int lost;
    int doubled;
    string outcomes;
    head = noc_head(OP_REG_RD, 1, 0, 0, 0, 1, REG_PART_STATUS + 8'(SWEEP_PART));
    for (int p = 0; p < PARTS; p++) begin
      words.delete();
      for (int w = 0; w < WORDS_PER_ARRAY; w++) begin
        words.push_back((p == SWEEP_PART && w < 64 && w % 2 == 1) ? 64'h0 : 64'h0001_0001_0001_0001);
      end
      load_words(p, FLAG_ARRAY, 0, words);
    end
    reg_expect(REG_PART_STATUS + 8'(SWEEP_PART), 32'h4, 32'h0, "PART_STATUS error bit before the sweep");
    u_peers.lenient = 1;
    u_peers.capture_face = FACE_E;
    u_peers.capture_part = SWEEP_PART;
    configure(1, 1, 4'b0100);
    start_run(start);

    first_seen = SWEEP_REACH + 1;
    last_missed = -SWEEP_REACH - 1;
    lost = 0;
    doubled = 0;
    outcomes = "";
    for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
      packet_t packet;
      logic first_read;
      logic second_read;
      longint limit;
      limit = core_cycles + 5000;
      while (u_peers.captured.size() == 0 && core_cycles < limit) begin
        @(posedge clk_core);
      end
      if (u_peers.captured.size() == 0) begin
        fail($sformatf("error sweep: partition %0d sent no read over link E to answer at offset %0d", SWEEP_PART,
                       offset));
        break;
      end

      // The offset is the cycle of the REG_RD at the port less the cycle of the RESP_ERR.
      u_noc.expect_head(head);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk_core);
          void'(u_peers.answer_error());
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk_core);
          u_noc.send(noc_head(OP_REG_RD, 0, 0, 0, 0, 1, REG_PART_STATUS + 8'(SWEEP_PART)));
        end
      join
      u_noc.take_packet(head, packet, 4000);
      first_read = packet.flit[1][2];
      repeat (200) @(posedge clk_core);
      reg_read(REG_PART_STATUS + 8'(SWEEP_PART), value);
      second_read = value[2];

      if (first_read && second_read) begin
        fail($sformatf("error sweep: the RESP_ERR at offset %0d was reported by both reads", offset));
        doubled++;
      end else if (!first_read && !second_read) begin
        fail($sformatf("error sweep: the RESP_ERR at offset %0d was reported by neither read", offset));
        lost++;
      end
      if (first_read && offset < first_seen) begin
        first_seen = offset;
      end
      if (!first_read && offset > last_missed) begin
        last_missed = offset;
      end
      outcomes = {outcomes, first_read ? (second_read ? "D" : "1") : (second_read ? "2" : "0")};
    end
    $display("error sweep: offsets %0d to %0d, reported by the first read (1), the second (2), neither (0), both (D): %s",
             -SWEEP_REACH, SWEEP_REACH, outcomes);
    $display("error sweep: the first read returns the error from offset %0d, misses it up to offset %0d, %0d lost, %0d reported twice",
             first_seen, last_missed, lost, doubled);
    if (first_seen < -SWEEP_REACH + SWEEP_MARGIN || last_missed > SWEEP_REACH - SWEEP_MARGIN) begin
      fail($sformatf("error sweep: the status read's sampling cycle is not inside offsets %0d to %0d",
                     -SWEEP_REACH + SWEEP_MARGIN, SWEEP_REACH - SWEEP_MARGIN));
    end

    // The rest of the step, closed by the markers of the E neighbour's partitions q-1, q and q+1
    u_peers.release_captured();
    for (int q = 0; q < PARTS; q++) begin
      for (int p = q - 1; p <= q + 1; p++) begin
        if (p >= 0 && p < PARTS) begin
          u_peers.link_send(FACE_E, 1'b0, link_head(T_MARK, q, p, 4'b0, HOP_NONE, HOP_NONE, 12'd1), '0);
        end
      end
    end
    wait_done(512 * 400);
    u_peers.lenient = 0;
    reg_expect(REG_STEP_COUNT, '1, 32'h2, "STEP_COUNT after the error sweep");
    reg_expect(REG_PART_STATUS + 8'(SWEEP_PART), 32'h4, 32'h0, "PART_STATUS error bit after the sweep");
    expect_clean_status(4'hF, "STATUS after the error sweep");
  endtask

  // LINK LOAD
  // The odd step of the 3x3 block with every face driven as fast as its credits allow on both virtual channels:
  // reads and writes into the centre, reads and writes forwarded from the E and W faces to the N and S tiles,
  // and the answers to those, on top of the step's own traffic. The faces then hold their credits back one at
  // a time. Flits bound for a held face may stop the inputs and partitions that send them, so the counts
  // during a hold are printed and not judged; the step, every load transfer and their order are.
  localparam int LOAD_CYCLES = 9000;
  localparam int HOLD_CYCLES = 1500;

  task automatic read_load_words(input string what);
    for (int k = 0; k < LOAD_WORDS; k++) begin
      int part;
      int array;
      int word;
      load_target(k, part, array, word);
      u_noc.expect_head(noc_head(OP_READ, 1, part, array, word, 1, 8'h00));
      u_noc.send(noc_head(OP_READ, 0, part, array, word, 1, 8'h00));
    end
    for (int k = 0; k < LOAD_WORDS; k++) begin
      int part;
      int array;
      int word;
      packet_t packet;
      load_target(k, part, array, word);
      u_noc.take_packet(noc_head(OP_READ, 1, part, array, word, 1, 8'h00), packet, 8000);
      for (int f = 0; f < 4; f++) begin
        if (u_peers.load_written[k][f] && packet.flit[1][16 * f +: 16] !== u_peers.load_last[k][f]) begin
          fail($sformatf("%s: partition %0d array %0d word %0d lane %0d holds %h, the last write from link %s was %h",
                         what, part, array, word, f, packet.flit[1][16 * f +: 16], face_name(f),
                         u_peers.load_last[k][f]));
        end
      end
    end
  endtask

  task automatic hold_each_face(input string what);
    for (int f = 0; f < 4; f++) begin
      longint passed [4];
      for (int g = 0; g < 4; g++) begin
        passed[g] = u_peers.taken_on(g);
      end
      u_peers.set_hold(f, 1);
      repeat (HOLD_CYCLES) @(posedge clk_core);
      for (int g = 0; g < 4; g++) begin
        passed[g] = u_peers.taken_on(g) - passed[g];
      end
      u_peers.set_hold(f, 0);
      $display("%s: link %s held its credits for %0d cycles, messages out N %0d, S %0d, E %0d, W %0d", what,
               face_name(f), HOLD_CYCLES, passed[0], passed[1], passed[2], passed[3]);
      repeat (300) @(posedge clk_core);
    end
  endtask

  task automatic test_link_load();
    longint start;
    longint flits [4][6];
    read_case("links", 1, 2);
    plan_words(0);
    for (int k = 0; k < LOAD_WORDS; k++) begin
      int part;
      int array;
      int word;
      load_target(k, part, array, word);
      if (needed[part][word]) begin
        fail($sformatf("link load: partition %0d word %0d is step traffic", part, word));
      end
    end
    u_peers.face_mode = 4'hF;
    start_tile(4'hF);
    load_image(0);
    u_peers.build_step(1, 0);
    configure(1, 1, 4'hF);
    start_load(LOAD_CYCLES);
    for (int f = 0; f < 4; f++) begin
      for (int kind = 0; kind < 6; kind++) begin
        flits[f][kind] = u_peers.flits_on(f, kind);
      end
    end
    start_run(start);
    u_peers.start_step();
    repeat (500) @(posedge clk_core);
    hold_each_face("link_load");

    // The peers hold their read responses back for a while and then send them at once, so that responses
    // into every face also wait for credit.
    for (int t = 1; t < 9; t += 2) begin
      u_peers.mute[t] = 1;
    end
    repeat (600) @(posedge clk_core);
    for (int t = 1; t < 9; t += 2) begin
      u_peers.mute[t] = 0;
    end
    while (u_peers.cycle < u_peers.load_until) begin
      @(posedge clk_core);
    end
    for (int f = 0; f < 4; f++) begin
      for (int kind = 0; kind < 6; kind++) begin
        flits[f][kind] = u_peers.flits_on(f, kind) - flits[f][kind];
      end
      $display("link_load: link %s in the %0d load cycles: flits in %0d on VC 0 and %0d on VC 1, out %0d and %0d; a flit in waited for credit in %0d and %0d cycles",
               face_name(f), LOAD_CYCLES, flits[f][0], flits[f][1], flits[f][2], flits[f][3], flits[f][4],
               flits[f][5]);
    end

    finish_loaded_step(start, "link_load");
    compare_image(1, "link_load after step 2");
  endtask

  // RESETS UNDER LOAD
  // Each reset is pulsed at its minimum length while the link load and a step's z traffic fill the exchange and
  // one face holds its credits, so that flits wait for it inside the tile. rst_noc_n alone must leave the step
  // and every transfer intact. After rst_core_n, alone and with rst_noc_n, the NoC port must take a request in
  // the first cycle of noc_in_ready, every face sends a read in the first cycle it may (once it holds two
  // credits), and a whole loaded step then runs correctly.
  task automatic finish_loaded_step(input longint start, input string what);
    longint limit;
    limit = core_cycles + 512 * 400;
    while (!(u_peers.sources_done(0) && u_peers.tile_traffic_done() && u_peers.load_done())) begin
      @(posedge clk_core);
      if (core_cycles > limit) begin
        fail($sformatf("%s: no progress, %0d load reads open, %0d forwarded flits missing, step traffic done %0d",
                       what, u_peers.load_reads_open, u_peers.forward_waiting(), u_peers.tile_traffic_done()));
        break;
      end
    end
    wait_done(512 * 400);
    $display("%s: step done %0d cycles after the start, load messages sent N %0d, S %0d, E %0d, W %0d", what,
             core_cycles - start, u_peers.load_sent[0], u_peers.load_sent[1], u_peers.load_sent[2],
             u_peers.load_sent[3]);
    $display("%s: %0d load reads answered, %0d forwarded, %0d step reads served, %0d step writes checked", what,
             u_peers.load_reads_done, u_peers.load_forwarded, u_peers.reads_served, u_peers.writes_checked);
    u_peers.finish_step();
    u_peers.load_order = 0;
    expect_clean_status(4'hF, $sformatf("%s: status", what));
    reg_expect(REG_STEP_COUNT, '1, 32'h2, $sformatf("%s: step count", what));
    read_load_words(what);
  endtask

  task automatic start_load(input longint cycles);
    u_peers.clear_load();
    for (int f = 0; f < 4; f++) begin
      u_peers.load_sent[f] = 0;
    end
    u_peers.load_reads_done = 0;
    u_peers.load_forwarded = 0;
    u_peers.load_order = 1;
    u_peers.load_on = 1;
    u_peers.load_until = u_peers.cycle + cycles;
  endtask

  task automatic reset_under_load(input bit core, input bit noc, input int held, input string what);
    start_load(6000);
    u_peers.set_hold(held, 1);
    repeat (1500) @(posedge clk_core);
    $display("%s: reset at %0t ps with link %s held, %0d load reads open, %0d forwarded flits on their way", what,
             $time, face_name(held), u_peers.load_reads_open, u_peers.forward_waiting());
    // The held face gives its credits back when the reset ends. Until then the register read of the first
    // cycle can wait behind link requests to partitions whose responses wait for that face.
    fork
      first_cycle_access(core, noc, core ? 32'h3F800000 : case_omega, what);
      begin
        wait (rst_core_n == 1'b0 || rst_noc_n == 1'b0);
        wait (rst_core_n == 1'b1 && rst_noc_n == 1'b1);
        u_peers.set_hold(held, 0);
      end
      if (core) begin
        wait (tx_up == 4'b0);
        u_peers.tile_down();
        for (int f = 0; f < 4; f++) begin
          u_peers.set_hold(f, 0);
          u_peers.queue_first_read(f, f + 2);
        end
      end
    join
    if (core) begin
      longint limit;
      limit = core_cycles + 3000;
      while (u_peers.load_reads_open != 0 && core_cycles < limit) begin
        @(posedge clk_core);
      end
      if (u_peers.load_reads_open != 0) begin
        fail($sformatf("%s: %0d of the first reads after the reset were not answered", what,
                       u_peers.load_reads_open));
      end
      for (int f = 0; f < 4; f++) begin
        if (u_peers.up_send_edge(f) < 0 || u_peers.up_send_edge(f) != u_peers.up_credit_edge(f)) begin
          fail($sformatf("%s: link %s sent its first read at edge %0d, and held two credits from edge %0d", what,
                         face_name(f), u_peers.up_send_edge(f), u_peers.up_credit_edge(f)));
        end else begin
          $display("%s: link %s sent its first read as soon as it held two credits, %0d edges after the release", what,
                   face_name(f), u_peers.up_send_edge(f) - core_release_edge);
        end
      end
    end
  endtask

  // The step after the resets is compared on partition 0 whole and the z boundary words of the others, to keep
  // the run short.
  task automatic test_traffic_reset();
    longint start;
    read_case("links", 1, 2);
    plan_words(1);
    u_peers.face_mode = 4'hF;
    start_tile(4'hF);
    load_image(0);

    // rst_noc_n alone, in a step that must end as if nothing happened
    u_peers.build_step(1, 0);
    configure(1, 1, 4'hF);
    start_run(start);
    u_peers.start_step();
    reset_under_load(0, 1, FACE_N, "rst_noc_n under load");
    finish_loaded_step(start, "step around rst_noc_n");

    // rst_core_n alone, then both resets, each cutting a step whose traffic is answered and not checked
    for (int variant = 0; variant < 2; variant++) begin
      u_peers.lenient = 1;
      reg_write(REG_FACE, 32'hF);
      reg_write(REG_STEP_COUNT, 32'h1);
      reg_write(REG_STEPS, 32'h1);
      start_run(start);
      reset_under_load(1, variant == 1, variant == 0 ? FACE_S : FACE_E,
                       variant == 0 ? "rst_core_n under load" : "both resets under load");
      u_peers.lenient = 0;
    end

    // A whole loaded step after the resets
    load_image(0);
    u_peers.build_step(1, 0);
    configure(1, 1, 4'hF);
    start_load(LOAD_CYCLES);
    start_run(start);
    u_peers.start_step();
    finish_loaded_step(start, "step after the resets");
    compare_image(1, "traffic_reset after the resets");
  endtask

  // Z NEIGHBOUR READS
  // The odd step of the workload's lattice with every face open, timed at the partition ports by the probe that
  // only tests/bench/run.sh builds in. With no link traffic on the segments, every ordered pair of z neighbours
  // must have had a read without contention checked.
  task automatic test_z_latency();
    longint start;
    longint cycles;
    if (!probe_present) begin
      fail("the port probe is not built in; tests/bench/run.sh z_latency runs this test");
      return;
    end
    read_case("z_latency", 1, 2);
    plan_words(1);
    loopback = case_periodic;
    start_tile(4'hF);
    load_image(0);
    configure(1, 1, case_face);
    probe_watch = 1;
    start_run(start);

    // The NoC stays quiet until the partitions are done, since register reads cross the stops unseen.
    repeat (100) @(posedge clk_core);
    while (probe_parts_busy && core_cycles - start < 512 * 400) begin
      @(posedge clk_core);
    end
    probe_watch = 0;
    wait_done(512 * 400);
    cycles = core_cycles - start;
    reg_expect(REG_STEP_COUNT, '1, 32'h2, "step count after the odd step");
    $display("z_latency: odd step in %0d core cycles", cycles);
    for (int r = 0; r < PARTS; r++) begin
      for (int t = r - 1; t <= r + 1; t += 2) begin
        if (t >= 0 && t < PARTS) begin
          $display("ZREAD p%0d reads p%0d: %0d clean, worst %0d cycles (limit %0d); %0d straddling, worst %0d; %0d met contention, %0d waited in the target; %0d of the reads population words",
                   r, t, probe_clean[r][t], probe_worst[r][t], (r + t == 7) ? 9 : 11, probe_straddle[r][t],
                   probe_straddle_worst[r][t], probe_contended[r][t], probe_target_wait[r][t],
                   probe_population_reads[r][t]);
          if (probe_clean[r][t] == 0) begin
            fail($sformatf("no read of p%0d by p%0d met no contention", t, r));
          end
        end
      end
    end
    $display("z_latency: RDs of the two words of one row, 1 to 8 cycles apart: %0d %0d %0d %0d %0d %0d %0d %0d",
             probe_straddle_gap[1], probe_straddle_gap[2], probe_straddle_gap[3], probe_straddle_gap[4],
             probe_straddle_gap[5], probe_straddle_gap[6], probe_straddle_gap[7], probe_straddle_gap[8]);
    compare_image(1, "z_latency after step 2");
  endtask

  `include "tb/lbm_tb_merge_reset.sv"

  // WATCHDOG
  initial begin
    longint limit_ns;
    limit_ns = 1_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: still running after %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #1;
    case (test_name)
      "workload": test_steps("workload", 0, 2, 1, 0, 0);
      "closed_box": test_steps("closed_box", 0, 1, 0, 1, 0);
      "walls": test_steps("walls", 1, 1, 0, 0, 1);
      "open_boundary": test_steps("open_boundary", 1, 1, 0, 0, 0);
      "links": test_links();
      "link_reset": begin test_link_reset(); test_error_sweep(); end
      "noc_core_reset": begin test_noc_core_reset(); test_merge_reset(); test_slip_axis(); test_reset_after_step(); end
      "noc_noc_reset": test_noc_noc_reset();
      "reset_both": test_reset_both();
      "noc_regs": test_noc_regs();
      "link_load": test_link_load();
      "traffic_reset": test_traffic_reset();
      "z_latency": test_z_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (u_noc.outstanding() != 0) begin
      fail($sformatf("%0d NoC responses never arrived", u_noc.outstanding()));
    end
    repeat (20) @(posedge clk_core);
    $display("%s: %0d core cycles, %0d errors", test_name, core_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
