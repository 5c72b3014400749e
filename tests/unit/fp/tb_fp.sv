// Self-checking testbench of the FP32 units against model vectors.
module tb_fp;

  import lbm_pkg::*;

  logic clk_core = 1'b0;

  always #1 clk_core = ~clk_core;

  string vector_dir;
  int    errors_fma;
  int    errors_fadd;
  int    errors_h2f;
  int    errors_f2h;
  int    count_fma;
  int    count_fadd;
  int    count_h2f;
  int    count_f2h;

  // DEVICES UNDER TEST
  logic        fma_en;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_y;
  logic        fadd_en;
  logic [31:0] fadd_a;
  logic [31:0] fadd_b;
  logic        fadd_sub;
  logic [31:0] fadd_y;
  logic [15:0] h2f_h;
  logic [31:0] h2f_f;
  logic [31:0] f2h_f;
  logic [15:0] f2h_h;
  logic        f2h_ovf;

  lbm_fma u_fma (
    .clk_core(clk_core),
    .en(fma_en),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .y(fma_y)
  );

  lbm_fadd u_fadd (
    .clk_core(clk_core),
    .en(fadd_en),
    .a(fadd_a),
    .b(fadd_b),
    .sub(fadd_sub),
    .y(fadd_y)
  );

  lbm_h2f u_h2f (
    .h(h2f_h),
    .f(h2f_f)
  );

  lbm_f2h u_f2h (
    .f(f2h_f),
    .h(f2h_h),
    .ovf(f2h_ovf)
  );

  function automatic int open_vectors(input string name);
    int fd;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s", vector_dir, name);
    end
    return fd;
  endfunction

  // FMA
  // The enable drops at random and the inputs carry garbage while it is low,
  // so the latency is counted in enabled cycles only and y must hold.
  task automatic run_fma();
    logic [31:0] a_list [$];
    logic [31:0] b_list [$];
    logic [31:0] c_list [$];
    logic [31:0] y_list [$];
    int          history [$];
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    logic [31:0] y_value;
    logic [31:0] y_last;
    logic        en_last;
    int          issued;
    int          presented;
    int          fd;
    int          index;

    fd = open_vectors("fma.vec");
    while ($fscanf(fd, "%h %h %h %h\n", a_value, b_value, c_value, y_value) == 4) begin
      a_list.push_back(a_value);
      b_list.push_back(b_value);
      c_list.push_back(c_value);
      y_list.push_back(y_value);
    end
    $fclose(fd);

    issued = 0;
    presented = -1;
    en_last = 1'b0;
    y_last = fma_y;
    fma_en = 1'b0;
    while (count_fma < a_list.size()) begin
      @(negedge clk_core);

      // CHECK THE EDGE JUST TAKEN
      if (en_last) begin
        history.push_back(presented);
        if (history.size() >= FMA_LAT) begin
          index = history[history.size() - FMA_LAT];
          if (index >= 0) begin
            count_fma++;
            if (fma_y !== y_list[index]) begin
              errors_fma++;
              if (errors_fma <= 10) begin
                $display("MISMATCH fma %08x %08x %08x: got %08x expected %08x",
                         a_list[index], b_list[index], c_list[index], fma_y, y_list[index]);
              end
            end
          end
        end
      end else if (fma_y !== y_last) begin
        errors_fma++;
        if (errors_fma <= 10) begin
          $display("MISMATCH fma output changed while en was low");
        end
      end
      y_last = fma_y;

      // DRIVE THE NEXT EDGE
      fma_en = $urandom_range(0, 3) != 0;
      if (fma_en && issued < a_list.size()) begin
        fma_a = a_list[issued];
        fma_b = b_list[issued];
        fma_c = c_list[issued];
        presented = issued;
        issued++;
      end else begin
        fma_a = $urandom();
        fma_b = $urandom();
        fma_c = $urandom();
        presented = -1;
      end
      en_last = fma_en;
    end
  endtask

  // FADD
  task automatic run_fadd();
    logic [31:0] a_list [$];
    logic [31:0] b_list [$];
    logic        sub_list [$];
    logic [31:0] y_list [$];
    int          history [$];
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [3:0]  sub_value;
    logic [31:0] y_value;
    logic [31:0] y_last;
    logic        en_last;
    int          issued;
    int          presented;
    int          fd;
    int          index;

    fd = open_vectors("fadd.vec");
    while ($fscanf(fd, "%h %h %h %h\n", a_value, b_value, sub_value, y_value) == 4) begin
      a_list.push_back(a_value);
      b_list.push_back(b_value);
      sub_list.push_back(sub_value[0]);
      y_list.push_back(y_value);
    end
    $fclose(fd);

    issued = 0;
    presented = -1;
    en_last = 1'b0;
    y_last = fadd_y;
    fadd_en = 1'b0;
    while (count_fadd < a_list.size()) begin
      @(negedge clk_core);

      // CHECK THE EDGE JUST TAKEN
      if (en_last) begin
        history.push_back(presented);
        if (history.size() >= FADD_LAT) begin
          index = history[history.size() - FADD_LAT];
          if (index >= 0) begin
            count_fadd++;
            if (fadd_y !== y_list[index]) begin
              errors_fadd++;
              if (errors_fadd <= 10) begin
                $display("MISMATCH fadd %08x %s %08x: got %08x expected %08x",
                         a_list[index], sub_list[index] ? "-" : "+", b_list[index], fadd_y, y_list[index]);
              end
            end
          end
        end
      end else if (fadd_y !== y_last) begin
        errors_fadd++;
        if (errors_fadd <= 10) begin
          $display("MISMATCH fadd output changed while en was low");
        end
      end
      y_last = fadd_y;

      // DRIVE THE NEXT EDGE
      fadd_en = $urandom_range(0, 3) != 0;
      if (fadd_en && issued < a_list.size()) begin
        fadd_a = a_list[issued];
        fadd_b = b_list[issued];
        fadd_sub = sub_list[issued];
        presented = issued;
        issued++;
      end else begin
        fadd_a = $urandom();
        fadd_b = $urandom();
        fadd_sub = 1'($urandom());
        presented = -1;
      end
      en_last = fadd_en;
    end
  endtask

  // CONVERTERS
  task automatic run_h2f();
    logic [15:0] h_value;
    logic [31:0] f_value;
    int          fd;

    fd = open_vectors("h2f.vec");
    while ($fscanf(fd, "%h %h\n", h_value, f_value) == 2) begin
      h2f_h = h_value;
      #1;
      count_h2f++;
      if (h2f_f !== f_value) begin
        errors_h2f++;
        if (errors_h2f <= 10) begin
          $display("MISMATCH h2f %04x: got %08x expected %08x", h_value, h2f_f, f_value);
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic run_f2h();
    logic [31:0] f_value;
    logic [15:0] h_value;
    logic [3:0]  ovf_value;
    int          fd;

    fd = open_vectors("f2h.vec");
    while ($fscanf(fd, "%h %h %h\n", f_value, h_value, ovf_value) == 3) begin
      f2h_f = f_value;
      #1;
      count_f2h++;
      if (f2h_h !== h_value || f2h_ovf !== ovf_value[0]) begin
        errors_f2h++;
        if (errors_f2h <= 10) begin
          $display("MISMATCH f2h %08x: got %04x ovf %b expected %04x ovf %b",
                   f_value, f2h_h, f2h_ovf, h_value, ovf_value[0]);
        end
      end
    end
    $fclose(fd);
  endtask

  // SUMMARY
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "missing +vectors=<directory>");
    end

    fork
      run_fma();
      run_fadd();
      run_h2f();
      run_f2h();
    join

    $display("fma  %0d checked, %0d mismatches (latency %0d)", count_fma, errors_fma, FMA_LAT);
    $display("fadd %0d checked, %0d mismatches (latency %0d)", count_fadd, errors_fadd, FADD_LAT);
    $display("h2f  %0d checked, %0d mismatches", count_h2f, errors_h2f);
    $display("f2h  %0d checked, %0d mismatches", count_f2h, errors_f2h);
    if (errors_fma + errors_fadd + errors_h2f + errors_f2h != 0
        || count_fma == 0 || count_fadd == 0 || count_h2f == 0 || count_f2h == 0) begin
      $display("FP UNITS FAIL");
      $fatal(1, "mismatches found");
    end
    $display("FP UNITS PASS");
    $finish;
  end

endmodule
