`timescale 1ns / 1ps

module lbm_tb_a1;
  import lbm_tb_pkg::*;

  // A1 CASE DATA
  typedef int int_queue_t [$];
  int run_lengths [$];                   // steps of each run, with status reads after each
  logic [7:0] flags_first [$];           // status bit 3 at the first read after a run, bit p for partition p
  logic [7:0] flags_second [$];          // and at the read right after it
  int saturated_first [PARTS];           // saturating results of each partition in the first step
  int cycle_cell [3];                    // x, y, z of the cell whose saturation the status read is aimed at

  function automatic logic [7:0] flag_bits(input string text);
    logic [7:0] bits;
    bits = '0;
    if (text.len() != PARTS) begin
      fail($sformatf("flag field %s does not have %0d digits", text, PARTS));
      return bits;
    end
    for (int p = 0; p < PARTS; p++) begin
      bits[p] = text[p] == "1";
    end
    return bits;
  endfunction

  function automatic string flag_text(input logic [7:0] bits);
    string text;
    text = "";
    for (int p = 0; p < PARTS; p++) begin
      text = {text, bits[p] ? "1" : "0"};
    end
    return text;
  endfunction

  // The decimal numbers of a line after its key. $sscanf stops at the end of a line without telling how many it
  // read.
  function automatic int_queue_t numbers_of(input string line);
    int_queue_t numbers;
    int value;
    bit in_number;
    bit past_key;
    value = 0;
    in_number = 0;
    past_key = 0;
    for (int k = 0; k < line.len(); k++) begin
      byte character;
      character = line[k];
      if (character >= "0" && character <= "9" && past_key) begin
        value = value * 10 + int'(character - "0");
        in_number = 1;
      end else if (character == " " || character == "\n") begin
        if (in_number) begin
          numbers.push_back(value);
        end
        past_key = 1;
        value = 0;
        in_number = 0;
      end
    end
    if (in_number) begin
      numbers.push_back(value);
    end
    return numbers;
  endfunction

  function automatic void read_a1_lines(input string name);
    int fd;
    string line;
    string key;
    string first;
    string second;
    int_queue_t numbers;
    run_lengths.delete();
    flags_first.delete();
    flags_second.delete();
    foreach (saturated_first[p]) begin
      saturated_first[p] = -1;
    end
    cycle_cell = '{-1, -1, -1};
    fd = $fopen({"tests/cases/", name, "/case.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s/case.txt", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", key) != 1) begin
        continue;
      end
      if (key == "runs") begin
        run_lengths = numbers_of(line);
      end else if (key.len() > 9 && key.substr(0, 8) == "flags_run") begin
        if ($sscanf(line, "%s %s %s", key, first, second) == 3) begin
          flags_first.push_back(flag_bits(first));
          flags_second.push_back(flag_bits(second));
        end
      end else if (key == "saturated_results_step1") begin
        numbers = numbers_of(line);
        if (numbers.size() == PARTS) begin
          foreach (saturated_first[p]) begin
            saturated_first[p] = numbers[p];
          end
        end
      end else if (key == "read_cycle_cell") begin
        numbers = numbers_of(line);
        if (numbers.size() == 3) begin
          cycle_cell = '{numbers[0], numbers[1], numbers[2]};
        end
      end
    end
    $fclose(fd);
  endfunction

  // STEPS AND STATUS
  task automatic run(input int first, input int steps);
    longint start;
    lbm_tile_tb.configure(first, steps, lbm_tile_tb.case_face);
    lbm_tile_tb.start_run(start);
    repeat (steps * 512 * 55) @(posedge lbm_tile_tb.clk_core);
    lbm_tile_tb.wait_done(longint'(steps) * 512 * 400);
    lbm_tile_tb.reg_expect(REG_STEP_COUNT, '1, 32'(first + steps), "step count after the run");
  endtask

  // The whole word against the model: the counts of the case's status line for the step, and bit 3 as given.
  task automatic expect_status(input int part, input int step, input logic flag, input string what);
    logic [31:0] value;
    logic [15:0] expected;
    if (!lbm_tile_tb.case_part_status.exists(step * PARTS + part)) begin
      fail($sformatf("%s: case.txt gives no status of partition %0d after step %0d", what, part, step));
      return;
    end
    expected = lbm_tile_tb.case_part_status[step * PARTS + part];
    expected[3] = flag;
    lbm_tile_tb.reg_read(REG_PART_STATUS + 8'(part), value);
    if (value !== {16'b0, expected}) begin
      fail($sformatf("%s: partition %0d status reads %h, expected %h", what, part, value[15:0], expected));
    end
  endtask

  // FREE-SLIP BOXES
  // An even and an odd step of each box against the model's A1 image, with the status words after each step
  // and the mass over both. The image is read back only after the odd step, to keep the run short. The even
  // step's reflections land in wall slots, which the odd step reads and leaves as they are.
  task automatic test_walls();
    string names [2] = '{"a1_free_slip_box", "a1_mixed_floors"};
    foreach (names[n]) begin
      real mass_before;
      real mass_after;
      lbm_tile_tb.read_case(names[n], 0, 3);
      lbm_tile_tb.plan_words(0);
      lbm_tile_tb.start_tile(4'hF);
      lbm_tile_tb.load_image(0);
      for (int step = 1; step <= 2; step++) begin
        run(step - 1, 1);
        lbm_tile_tb.expect_clean_status(4'hF, $sformatf("%s: STATUS after step %0d", names[n], step));
        for (int p = 0; p < PARTS; p++) begin
          expect_status(p, step, 1'b0, $sformatf("%s after step %0d", names[n], step));
        end
      end
      lbm_tile_tb.compare_image(2, $sformatf("%s after step 2", names[n]));
      mass_before = lbm_tile_tb.total_mass(0, 0);
      mass_after = lbm_tile_tb.total_mass(1, 0);
      $display("%s: mass %0.9f before, %0.9f after, bound %0.3e", names[n], mass_before, mass_after,
               lbm_tile_tb.case_mass_bound);
      if (lbm_tile_tb.case_mass_bound < 0.0) begin
        fail($sformatf("%s: case.txt gives no mass bound", names[n]));
      end
      if (mass_before - lbm_tile_tb.case_mass_init > 1.0e-6 || lbm_tile_tb.case_mass_init - mass_before > 1.0e-6)
      begin
        fail($sformatf("%s: initial mass %0.9f differs from the model's %0.9f", names[n], mass_before,
                       lbm_tile_tb.case_mass_init));
      end
      if (mass_after - mass_before > lbm_tile_tb.case_mass_bound
          || mass_before - mass_after > lbm_tile_tb.case_mass_bound) begin
        fail($sformatf("%s: mass drifted by %0.3e, bound %0.3e", names[n], mass_after - mass_before,
                       lbm_tile_tb.case_mass_bound));
      end
    end
  endtask

  // REPEATED SATURATION
  // A run of two steps and then a third, each followed by two reads of every status word. Bit 3 must follow
  // the model's flags: set by a saturation in any step since the last read, cleared by the read, and set again
  // by the next saturation.
  task automatic test_saturation();
    int first;
    lbm_tile_tb.read_case("a1_saturation", 0, 3);
    read_a1_lines("a1_saturation");
    if (run_lengths.size() != 2 || run_lengths[0] != 2 || run_lengths[1] != 1 || flags_first.size() != 2) begin
      fail("a1_saturation: case.txt does not give two runs of two steps and one step with their flags");
      return;
    end
    lbm_tile_tb.plan_words(0);
    lbm_tile_tb.start_tile(4'hF);
    for (int p = 0; p < PARTS; p++) begin
      lbm_tile_tb.reg_expect(REG_PART_STATUS + 8'(p), '1, 32'h0, $sformatf("PART_STATUS %0d after reset", p));
    end
    lbm_tile_tb.load_image(0);

    first = 0;
    foreach (run_lengths[r]) begin
      int last;
      last = first + run_lengths[r];
      if (r == 1) begin
        // The peers hold three stages, so the images move down by two before the third step.
        lbm_tile_tb.read_case("a1_saturation", 2, 2);
      end
      run(first, run_lengths[r]);
      for (int p = 0; p < PARTS; p++) begin
        expect_status(p, last, flags_first[r][p], $sformatf("first read after step %0d", last));
      end
      for (int p = 0; p < PARTS; p++) begin
        expect_status(p, last, flags_second[r][p], $sformatf("second read after step %0d", last));
      end
      $display("a1_saturation: after step %0d, bit 3 of partitions 0 to 7 reads %s and then %s", last,
               flag_text(flags_first[r]), flag_text(flags_second[r]));
      first = last;
    end
    lbm_tile_tb.compare_image(1, "a1_saturation after step 3");
  endtask

  // STATUS READ IN THE CYCLE OF A SATURATION
  // Partition 0 saturates exactly one result in its first step (the case's read-cycle cell, the first fluid
  // cell of its walk), so one of two status reads of partition 0, one swept across that saturation and one
  // after it, must report it, and only one. The bench cannot see the cycle of the saturation, so it aims the
  // first read by repeating the same trial: reset, reload the cell, configure, and send the run command and,
  // a chosen number of NoC cycles later, the first read, always from the same phase of both clocks (every
  // four core cycles, which are five NoC cycles). The trials are then identical up to the first read, and
  // one NoC cycle more moves the cycle in which the sequencer takes the read by at most one core cycle. The
  // first read returns 0 while the sequencer takes it in or before the saturation's cycle and 1 after it, so
  // the last delay at which it returns 0 puts the read in exactly that cycle, and its second read must then
  // return 1. A search on the delay finds that pair of trials after a first trial has polled the
  // saturated-group count to bracket it.
  localparam int CYCLE_PART = 0;
  logic [63:0] cycle_words [19];
  longint run_noc;                       // NoC cycle of the run command
  int trial_count = 0;

  // Every fourth core cycle the two clocks are at the same phase again.
  task automatic align();
    while (lbm_tile_tb.core_cycles % 4 != 0) begin
      @(posedge lbm_tile_tb.clk_core);
    end
    @(negedge lbm_tile_tb.clk_noc);
  endtask

  // Reset, reload the read-cycle cell, configure one even step and send the run command.
  task automatic start_trial();
    logic [63:0] word [$];
    align();
    lbm_tile_tb.start_tile(4'h0);
    for (int a = 0; a < 19; a++) begin
      word.delete();
      word.push_back(cycle_words[a]);
      lbm_tile_tb.load_words(CYCLE_PART, a, cell_word(cycle_cell[0], cycle_cell[1], cycle_cell[2]), word);
    end
    lbm_tile_tb.configure(0, 1, lbm_tile_tb.case_face);
    lbm_tile_tb.u_noc.wait_sent();
    align();
    run_noc = lbm_tile_tb.noc_cycles;
    lbm_tile_tb.reg_write(REG_CTRL, 32'h1);
    trial_count++;
  endtask

  // A status read of the partition, sent on the falling NoC edge `at` cycles after the run command, or at once
  // if that has passed. Flits are sent between edges so that the port driver takes them on the next edge.
  task automatic read_at(input int at, output logic [31:0] value);
    while (lbm_tile_tb.noc_cycles - run_noc < at) begin
      @(negedge lbm_tile_tb.clk_noc);
    end
    lbm_tile_tb.reg_read(REG_PART_STATUS + 8'(CYCLE_PART), value);
  endtask

  task automatic trial(input int delay, input int second_at, output logic first);
    logic [31:0] value;
    logic second;
    start_trial();
    read_at(delay, value);
    first = value[3];
    read_at(second_at, value);
    second = value[3];
    $display("a1_read_cycle: trial %0d, first read %0d NoC cycles after the run command: bit 3 read %b, then %b",
             trial_count, delay, first, second);
    if (first === second) begin
      fail($sformatf("read %0d NoC cycles after the run command: bit 3 read %b, then %b, not exactly one 1", delay,
                     first, second));
    end
  endtask

  task automatic test_read_cycle();
    logic [31:0] value;
    int seen;
    int unseen;
    int low;
    int high;
    int second_at;
    logic first;
    lbm_tile_tb.read_case("a1_saturation", 0, 1);
    read_a1_lines("a1_saturation");
    if (cycle_cell[2] < 0 || cycle_cell[2] / 8 != CYCLE_PART || saturated_first[CYCLE_PART] != 1) begin
      fail($sformatf("a1_saturation: partition %0d saturates %0d results in step 1, the run needs exactly one",
                     CYCLE_PART, saturated_first[CYCLE_PART]));
      return;
    end
    for (int a = 0; a < 19; a++) begin
      cycle_words[a] = lbm_tile_tb.u_peers.image[4][0][image_line(CYCLE_PART, a, cell_word(cycle_cell[0],
                                                                                          cycle_cell[1],
                                                                                          cycle_cell[2]))];
    end
    lbm_tile_tb.plan_words(0);
    lbm_tile_tb.start_tile(4'h0);
    lbm_tile_tb.load_image(0);

    // Bracket: poll the saturated-group count, which no read clears, until it shows the saturation.
    start_trial();
    seen = -1;
    unseen = 0;
    while (seen < 0 && lbm_tile_tb.noc_cycles - run_noc < 20000) begin
      int sent;
      sent = int'(lbm_tile_tb.noc_cycles - run_noc);
      lbm_tile_tb.reg_read(REG_PART_STATUS + 8'(CYCLE_PART), value);
      if (value[7:4] != 4'd0) begin
        seen = sent;
      end else begin
        unseen = sent;
      end
    end
    if (seen < 0) begin
      fail("a1_read_cycle: partition 0 counted no saturated group within 20,000 NoC cycles of the run command");
      return;
    end
    $display("a1_read_cycle: saturated-group count 0 at a read sent at %0d, 1 at %0d NoC cycles", unseen, seen);
    low = unseen > 16 ? unseen - 16 : 0;
    high = seen + 16;
    second_at = seen + 200;

    // The bracket must hold a change of the first read from 0 to 1. It is widened once on each side.
    trial(low, second_at, first);
    if (first) begin
      low = 0;
      trial(low, second_at, first);
      if (first) begin
        fail("a1_read_cycle: bit 3 reads 1 at a read sent with the run command, before any saturation");
        return;
      end
    end
    trial(high, second_at, first);
    if (!first) begin
      high = second_at - 8;
      trial(high, second_at, first);
      if (!first) begin
        fail($sformatf("a1_read_cycle: bit 3 reads 0 at a read sent %0d NoC cycles after the run command", high));
        return;
      end
    end

    // Search for the last delay whose first read returns 0.
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      trial(middle, second_at, first);
      if (first) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    $display("a1_read_cycle: the first read returns 0 when sent at %0d and 1 at %0d NoC cycles, %0d trials", low,
             high, trial_count);
  endtask

endmodule
