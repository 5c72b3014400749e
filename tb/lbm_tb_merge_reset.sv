  // CORE RESET WITH FULL MERGE BUFFERS
  // Every partition runs an odd step with fluid cells in layers 0 to 3 only, so its walker writes back
  // partial words in bursts, while the four peers send single-lane writes to eight words of layer 6 in
  // arrays 1 and 2 of every partition. No step traffic reaches those words, which share SRAM 0, and a merge
  // buffer fills up where a burst meets the peers' writes. rst_core_n is pulsed at its minimum length at a
  // different point of the writes in every round. Each lane of the words must then hold its value from
  // before the round or one of the values sent to it in the round, since the reset may cut off any write
  // still on its way. The populations are left as they are, because the step's results are not checked.
  localparam int RESET_FILL_FIRST = 96;
  localparam int RESET_FILL_WORDS = 8;
  localparam int RESET_FILL_WRITES = 8 * PARTS * 2 * RESET_FILL_WORDS;
  localparam int RESET_ROUNDS = 10;

  bit reset_fill_allowed [longint];
  logic [63:0] reset_fill_known [PARTS][2][RESET_FILL_WORDS];

  function automatic longint reset_fill_key(input int p, input int a, input int w, input int lane,
                                            input logic [15:0] value);
    return (longint'(((p * 2 + a) * RESET_FILL_WORDS + w) * 4 + lane) << 16) | longint'(value);
  endfunction

  task automatic test_merge_reset();
    logic [63:0] words [$];
    int changed;
    start_tile(4'hF);

    // Flags: layers 0 to 3 fluid, layers 4 to 7 no-slip walls
    words.delete();
    for (int w = 0; w < WORDS_PER_ARRAY; w++) begin
      words.push_back(w < 64 ? 64'h0 : 64'h0001_0001_0001_0001);
    end
    for (int p = 0; p < PARTS; p++) begin
      load_words(p, FLAG_ARRAY, 0, words);
    end

    // Known words to start from, no lane zero
    for (int p = 0; p < PARTS; p++) begin
      for (int a = 0; a < 2; a++) begin
        words.delete();
        for (int w = 0; w < RESET_FILL_WORDS; w++) begin
          reset_fill_known[p][a][w] = {16'(w + 4), 16'(w + 3), 16'(w + 2), 16'(w + 1)} | {4{1'b1, 3'(p), 1'(a), 11'h0}};
          words.push_back(reset_fill_known[p][a][w]);
        end
        load_words(p, a + 1, RESET_FILL_FIRST, words);
        expect_words(p, a + 1, RESET_FILL_FIRST, words, "merge reset words before the rounds");
      end
    end

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      longint start;
      longint old_release;
      int offset;
      offset = 100 + 53 * round;
      reset_fill_allowed.delete();
      for (int p = 0; p < PARTS; p++) begin
        for (int a = 0; a < 2; a++) begin
          for (int w = 0; w < RESET_FILL_WORDS; w++) begin
            for (int lane = 0; lane < 4; lane++) begin
              reset_fill_allowed[reset_fill_key(p, a, w, lane, reset_fill_known[p][a][w][16 * lane +: 16])] = 1;
            end
          end
        end
      end

      // The peers start 600 cycles into the step.
      reg_write(REG_STEP_COUNT, 32'h1);
      reg_write(REG_STEPS, 32'h1);
      start_run(start);
      repeat (600) @(posedge clk_core);
      for (int k = 0; k < RESET_FILL_WRITES; k++) begin
        int p;
        int a;
        int w;
        int lane;
        int serial;
        logic [63:0] data;
        p = k % PARTS;
        a = (k / PARTS) % 2;
        w = (k / (2 * PARTS)) % RESET_FILL_WORDS;
        lane = (w + k / (2 * PARTS * RESET_FILL_WORDS)) % 4;
        serial = (round + 1) * 10000 + k;
        data = {32'(serial) * 32'h85EBCA6B, 32'(serial) * 32'hC2B2AE35} | 64'h0001_0001_0001_0001;
        reset_fill_allowed[reset_fill_key(p, a, w, lane, data[16 * lane +: 16])] = 1;
        u_peers.link_send(k % 4, 1'b0, link_head(T_WR, p, 0, 4'(1 << lane), HOP_NONE, HOP_NONE,
                                                 word_addr(a + 1, RESET_FILL_FIRST + w)), data);
      end
      repeat (offset) @(posedge clk_core);
      old_release = core_release_edge;
      pulse_resets(1, 0);
      wait (core_release_edge != old_release);
      wait_ready(200);

      changed = 0;
      for (int p = 0; p < PARTS; p++) begin
        for (int a = 0; a < 2; a++) begin
          logic [63:0] got [$];
          read_words(p, a + 1, RESET_FILL_FIRST, RESET_FILL_WORDS, got);
          for (int w = 0; w < RESET_FILL_WORDS; w++) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (!reset_fill_allowed.exists(reset_fill_key(p, a, w, lane, got[w][16 * lane +: 16]))) begin
                fail($sformatf("merge reset round %0d: partition %0d array %0d word %0d lane %0d holds %h, not a value it had or was sent",
                               round, p, a + 1, RESET_FILL_FIRST + w, lane, got[w][16 * lane +: 16]));
              end
            end
            changed += int'(got[w] != reset_fill_known[p][a][w]);
            reset_fill_known[p][a][w] = got[w];
          end
        end
      end
      $display("merge reset round %0d: reset %0d cycles into the writes, %0d of %0d words changed", round, offset,
               changed, PARTS * 2 * RESET_FILL_WORDS);
    end
  endtask

  // FREE-SLIP HITS WITH A Z NORMAL
  // A row of fluid cells at x = 3, lane 3 of its words, lies between a free-slip floor and ceiling in
  // partition 0, and every other cell is a no-slip wall. Directions with c_x = 0 and c_z != 0 meet the
  // floor or the ceiling where the reflection conditions hold: direction 5 or 6 from all six cells, and
  // 15 to 18 where the cell beside it in y is fluid, so 32 results in a step, all with normal axis z.
  task automatic test_slip_axis();
    logic [63:0] words [$];
    logic [31:0] value;
    longint start;
    start_tile(4'hF);
    for (int p = 0; p < PARTS; p++) begin
      words.delete();
      for (int w = 0; w < WORDS_PER_ARRAY; w++) begin
        logic [63:0] flags;
        flags = 64'h0001_0001_0001_0001;
        if (p == 0 && w / 16 == 2) begin
          flags = 64'h000A_000A_000A_000A;
        end else if (p == 0 && w / 16 == 4) begin
          flags = 64'h001A_001A_001A_001A;
        end else if (p == 0 && w / 16 == 3 && w % 2 == 0 && (w / 2) % 8 >= 1 && (w / 2) % 8 <= 6) begin
          flags = 64'h0000_0001_0001_0001;
        end
        words.push_back(flags);
      end
      load_words(p, FLAG_ARRAY, 0, words);
    end
    reg_write(REG_STEP_COUNT, 32'h0);
    reg_write(REG_STEPS, 32'h1);
    start_run(start);
    wait_done(512 * 400);
    reg_read(REG_PART_STATUS, value);
    if (value[15:8] !== {2'd2, 6'd32}) begin
      fail($sformatf("free-slip row: PART_STATUS 0 gives %0d hits with last axis %0d, expected 32 with axis 2",
                     value[13:8], value[15:14]));
    end
    $display("free-slip row: PART_STATUS 0 reads %h", value[15:0]);
  endtask
