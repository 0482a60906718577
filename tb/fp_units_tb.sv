// ============================================================================
// fp_units_tb.sv : self-checking bench of the floating-point units
// ============================================================================
module fp_units_tb;

  localparam int ADD_LATENCY    = 4;
  localparam int BF16_LATENCY   = 2;
  localparam int MIXED_LATENCY  = 3;
  localparam int REPORT_LIMIT   = 10;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [15:0] bf16_a;
  logic [15:0] bf16_b;
  logic [31:0] bf16_p;
  logic [31:0] mixed_a;
  logic [15:0] mixed_b;
  logic [31:0] mixed_p;
  logic        loop_restart;
  logic [31:0] loop_a;
  logic [31:0] loop_b;
  logic [31:0] loop_sum;

  fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  bf16_mul u_bf16_mul (
    .clk (clk),
    .a   (bf16_a),
    .b   (bf16_b),
    .p   (bf16_p)
  );

  fp32_bf16_mul u_mixed_mul (
    .clk (clk),
    .a   (mixed_a),
    .b   (mixed_b),
    .p   (mixed_p)
  );

  // Four accumulators circulate in the adder, each fed back from its own sum.
  assign loop_a = loop_restart ? 32'd0 : loop_sum;

  fp32_add u_loop (
    .clk (clk),
    .a   (loop_a),
    .b   (loop_b),
    .sum (loop_sum)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] add_a_vec[$];
  logic [31:0] add_b_vec[$];
  logic [31:0] add_expect[$];
  logic [15:0] bf16_a_vec[$];
  logic [15:0] bf16_b_vec[$];
  logic [31:0] bf16_expect[$];
  logic [31:0] mixed_a_vec[$];
  logic [15:0] mixed_b_vec[$];
  logic [31:0] mixed_expect[$];
  logic        loop_restart_vec[$];
  logic [31:0] loop_b_vec[$];
  logic [31:0] loop_expect[$];

  string case_dir;
  int    load_errors = 0;

  function automatic int open_cases(string name);
    int handle;

    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      $display("cannot open %s/%s", case_dir, name);
    end
    return handle;
  endfunction

  task automatic load_vectors();
    int          handle;
    int          fields;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] expected;

    handle = open_cases("add32.hex");
    if (handle == 0) begin
      load_errors++;
    end else begin
      while (!$feof(handle)) begin
        fields = $fscanf(handle, "%h %h %h\n", first, second, expected);
        if (fields == 3) begin
          add_a_vec.push_back(first);
          add_b_vec.push_back(second);
          add_expect.push_back(expected);
        end
      end
      $fclose(handle);
    end

    handle = open_cases("mul_bf16.hex");
    if (handle == 0) begin
      load_errors++;
    end else begin
      while (!$feof(handle)) begin
        fields = $fscanf(handle, "%h %h %h\n", first, second, expected);
        if (fields == 3) begin
          bf16_a_vec.push_back(first[15:0]);
          bf16_b_vec.push_back(second[15:0]);
          bf16_expect.push_back(expected);
        end
      end
      $fclose(handle);
    end

    handle = open_cases("mul32_bf16.hex");
    if (handle == 0) begin
      load_errors++;
    end else begin
      while (!$feof(handle)) begin
        fields = $fscanf(handle, "%h %h %h\n", first, second, expected);
        if (fields == 3) begin
          mixed_a_vec.push_back(first);
          mixed_b_vec.push_back(second[15:0]);
          mixed_expect.push_back(expected);
        end
      end
      $fclose(handle);
    end

    handle = open_cases("acc32.hex");
    if (handle == 0) begin
      load_errors++;
    end else begin
      while (!$feof(handle)) begin
        fields = $fscanf(handle, "%h %h %h\n", first, second, expected);
        if (fields == 3) begin
          loop_restart_vec.push_back(first[0]);
          loop_b_vec.push_back(second);
          loop_expect.push_back(expected);
        end
      end
      $fclose(handle);
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================
  // Inputs change on the rising edge, so an output read at edge k belongs to
  // the vector driven at edge k - latency - 1.
  int cycle = 0;
  int last_cycle = 0;
  int running = 0;
  int checked[4] = '{default: 0};
  int errors[4] = '{default: 0};

  function automatic void report(string unit, int index, logic [31:0] a, logic [31:0] b,
                                 logic [31:0] got, logic [31:0] expected, int count);
    if (count < REPORT_LIMIT) begin
      $display("MISMATCH %s vector %0d: a %h b %h got %h expected %h", unit, index, a, b, got, expected);
    end
  endfunction

  always @(posedge clk) begin
    int index;

    if (running != 0) begin
      // drive
      if (cycle < add_a_vec.size()) begin
        add_a <= add_a_vec[cycle];
        add_b <= add_b_vec[cycle];
      end
      if (cycle < bf16_a_vec.size()) begin
        bf16_a <= bf16_a_vec[cycle];
        bf16_b <= bf16_b_vec[cycle];
      end
      if (cycle < mixed_a_vec.size()) begin
        mixed_a <= mixed_a_vec[cycle];
        mixed_b <= mixed_b_vec[cycle];
      end
      if (cycle < loop_b_vec.size()) begin
        loop_restart <= loop_restart_vec[cycle];
        loop_b       <= loop_b_vec[cycle];
      end

      // check
      if (cycle > ADD_LATENCY && cycle - ADD_LATENCY - 1 < add_expect.size()) begin
        index = cycle - ADD_LATENCY - 1;
        if (add_sum !== add_expect[index]) begin
          report("fp32_add", index, add_a_vec[index], add_b_vec[index], add_sum, add_expect[index], errors[0]);
          errors[0]++;
        end
        checked[0]++;
      end
      if (cycle > BF16_LATENCY && cycle - BF16_LATENCY - 1 < bf16_expect.size()) begin
        index = cycle - BF16_LATENCY - 1;
        if (bf16_p !== bf16_expect[index]) begin
          report("bf16_mul", index, {16'd0, bf16_a_vec[index]}, {16'd0, bf16_b_vec[index]}, bf16_p,
                 bf16_expect[index], errors[1]);
          errors[1]++;
        end
        checked[1]++;
      end
      if (cycle > MIXED_LATENCY && cycle - MIXED_LATENCY - 1 < mixed_expect.size()) begin
        index = cycle - MIXED_LATENCY - 1;
        if (mixed_p !== mixed_expect[index]) begin
          report("fp32_bf16_mul", index, mixed_a_vec[index], {16'd0, mixed_b_vec[index]}, mixed_p,
                 mixed_expect[index], errors[2]);
          errors[2]++;
        end
        checked[2]++;
      end
      if (cycle > ADD_LATENCY && cycle - ADD_LATENCY - 1 < loop_expect.size()) begin
        index = cycle - ADD_LATENCY - 1;
        if (loop_sum !== loop_expect[index]) begin
          report("fp32_add loop", index, {31'd0, loop_restart_vec[index]}, loop_b_vec[index], loop_sum,
                 loop_expect[index], errors[3]);
          errors[3]++;
        end
        checked[3]++;
      end

      cycle++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int total_errors;

    if (!$value$plusargs("fp_cases=%s", case_dir)) begin
      case_dir = "tests/cases/fp";
    end
    load_vectors();

    last_cycle = add_expect.size();
    if (bf16_expect.size() > last_cycle) begin
      last_cycle = bf16_expect.size();
    end
    if (mixed_expect.size() > last_cycle) begin
      last_cycle = mixed_expect.size();
    end
    if (loop_expect.size() > last_cycle) begin
      last_cycle = loop_expect.size();
    end
    last_cycle += ADD_LATENCY + 2;

    add_a        = 32'd0;
    add_b        = 32'd0;
    bf16_a       = 16'd0;
    bf16_b       = 16'd0;
    mixed_a      = 32'd0;
    mixed_b      = 16'd0;
    loop_restart = 1'b1;
    loop_b       = 32'd0;

    @(negedge clk);
    running = 1;
    wait (cycle >= last_cycle);
    @(negedge clk);

    $display("fp32_add      : %0d checked, %0d errors", checked[0], errors[0]);
    $display("bf16_mul      : %0d checked, %0d errors", checked[1], errors[1]);
    $display("fp32_bf16_mul : %0d checked, %0d errors", checked[2], errors[2]);
    $display("fp32_add loop : %0d checked, %0d errors", checked[3], errors[3]);

    total_errors = errors[0] + errors[1] + errors[2] + errors[3] + load_errors;

    // an empty or missing vector file is a failure, not a pass
    if (checked[0] != add_expect.size() || checked[1] != bf16_expect.size() ||
        checked[2] != mixed_expect.size() || checked[3] != loop_expect.size() ||
        add_expect.size() == 0 || bf16_expect.size() == 0 || mixed_expect.size() == 0 ||
        loop_expect.size() == 0) begin
      total_errors++;
    end

    if (total_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "floating-point unit mismatches");
    end
  end

endmodule
