// ============================================================================
// tile_tb.sv : self-checking tile testbench
// ============================================================================
`timescale 1ns/1ps

module tile_tb;

  import bench_pkg::*;

  localparam int HALF_WORDS = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_enable;
  logic         bc_valid;
  logic         bc_sel;
  logic [7:0]   bc_addr;
  logic [255:0] bc_data;
  logic         bc_last;
  logic         csf_valid;
  logic [63:0]  csf_data;
  logic         csf_last;
  logic         csf_group_end;
  logic         csf_credit;
  logic         drain_req;
  logic         drain_grant;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic [6:0]   drain_row;
  logic         sts_retire;
  logic         sts_block_done;
  logic         sts_drain_done;
  logic         sts_bank_stall;
  logic         sts_drain_hold;
  logic         sts_busy;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mttkrp_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable),
    .bc_valid       (bc_valid),
    .bc_sel         (bc_sel),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .bc_last        (bc_last),
    .csf_valid      (csf_valid),
    .csf_data       (csf_data),
    .csf_last       (csf_last),
    .csf_group_end  (csf_group_end),
    .csf_credit     (csf_credit),
    .drain_req      (drain_req),
    .drain_grant    (drain_grant),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_row      (drain_row),
    .sts_retire     (sts_retire),
    .sts_block_done (sts_block_done),
    .sts_drain_done (sts_drain_done),
    .sts_bank_stall (sts_bank_stall),
    .sts_drain_hold (sts_drain_hold),
    .sts_busy       (sts_busy),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name;
  int unsigned  seed;
  string        phase;
  real          core_period_ns;
  int unsigned  errors;
  int unsigned  random_state;
  int unsigned  gap_percent;
  bit           grouped_refill;
  longint       cycle;
  bit           checks_on;
  string        cases_dir;
  int unsigned  first_beat_least;
  int unsigned  first_beat_most;

  // Case data
  string        case_name;
  logic [511:0] mem [0:MEM_BURSTS-1];
  logic [511:0] expected [0:MEM_BURSTS-1];
  logic [31:0]  job [0:15];
  logic [27:0]  tensor_base;
  int unsigned  num_groups;
  int unsigned  num_blocks;
  int unsigned  sequences;
  logic [5:0]   tile_mask;
  int unsigned  a_rows;
  int unsigned  job_tiles [$];
  int unsigned  nonzeros_expected;

  // Progress seen at the tile outputs
  int unsigned  credits;
  int unsigned  retired;
  int unsigned  blocks_done;
  int unsigned  drains_done;
  int unsigned  rows_drained;
  int unsigned  stall_cycles;
  int unsigned  hold_cycles;
  longint       first_retire;
  longint       last_retire;
  logic         drain_req_q;

  initial begin
    core_clk       = 1'b0;
    core_rst_n     = 1'b0;
    cfg_enable     = 1'b0;
    bc_valid       = 1'b0;
    bc_sel         = 1'b0;
    bc_addr        = '0;
    bc_data        = '0;
    bc_last        = 1'b0;
    csf_valid      = 1'b0;
    csf_data       = '0;
    csf_last       = 1'b0;
    csf_group_end  = 1'b0;
    drain_grant    = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    errors         = 0;
    random_state   = 32'h8BAD_F00D;
    gap_percent    = 0;
    grouped_refill = 1'b0;
    cycle          = 0;
    checks_on      = 1'b0;
    cases_dir      = "tests/cases/";
    first_beat_least = 0;
    first_beat_most  = 0;
    phase          = "reset";
    case_name      = "";
    credits        = 2;
    retired        = 0;
    blocks_done    = 0;
    drains_done    = 0;
    rows_drained   = 0;
    stall_cycles   = 0;
    hold_cycles    = 0;
    first_retire   = -1;
    last_retire    = -1;
    drain_req_q    = 1'b0;
    for (int i = 0; i < MEM_BURSTS; i++) begin
      mem[i]      = '0;
      expected[i] = '0;
    end
  end

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  initial begin
    core_period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    real limit_us;
    limit_us = 100.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog expired after %0.0f us in phase %s", limit_us, phase);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic bit gap();
    return (next_random(random_state) % 100) < gap_percent;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", phase, text, cycle, $time);
  endtask

  task automatic finish_run();
    report_result("tile", errors);
    $finish;
  endtask

  function automatic logic [31:0] header_word(input int unsigned sequence_index, input int unsigned word);
    return mem[tensor_base + sequence_index][32 * word +: 32];
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle++;
    drain_req_q <= drain_req;
    if (checks_on) begin
      if ($isunknown({csf_credit, drain_req, drain_valid, sts_retire, sts_block_done, sts_drain_done,
                      sts_bank_stall, sts_drain_hold, sts_busy})) begin
        fail("unknown value on a control output");
      end
      if (csf_credit) begin
        credits++;
        if (credits > 2) begin
          fail("csf_credit returned a half that was never filled");
        end
      end
      if (sts_retire) begin
        retired++;
        if (first_retire < 0) begin
          first_retire = cycle;
        end
        last_retire = cycle;
      end
      if (sts_block_done) begin
        blocks_done++;
        if (blocks_done > sequences * job_tiles.size()) begin
          fail("more sts_block_done pulses than blocks");
        end
      end
      if (sts_drain_done) begin
        drains_done++;
        if (rows_drained != drains_done * ROWS_PER_TILE) begin
          fail($sformatf("sts_drain_done after %0d rows", rows_drained));
        end
      end
      if (sts_bank_stall) begin
        stall_cycles++;
      end
      if (sts_drain_hold) begin
        hold_cycles++;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_case(input string name);
    string       directory;
    int unsigned words;
    int unsigned enabled;
    int unsigned pick;
    directory = {cases_dir, name, "/"};
    case_name = name;
    phase     = {"load ", name};

    words = count_words({directory, "job.hex"});
    if (words < JOB_WORDS) begin
      fail($sformatf("%sjob.hex is missing or short (%0d words)", directory, words));
      finish_run();
    end
    $readmemh({directory, "job.hex"}, job);
    tensor_base = job[JOB_TENSOR_BASE][27:0];
    num_groups  = job[JOB_NUM_GROUPS];
    num_blocks  = job[JOB_NUM_BLOCKS];
    tile_mask   = job[JOB_TILE_MASK][5:0];
    a_rows      = job[JOB_A_ROWS];
    sequences   = num_groups * num_blocks;
    if (sequences == 0 || tile_mask == 0) begin
      fail($sformatf("%sjob.hex is inconsistent", directory));
      finish_run();
    end

    words = count_words({directory, "mem.hex"});
    if (words == 0 || words > MEM_BURSTS) begin
      fail($sformatf("%smem.hex is missing or too long (%0d words)", directory, words));
      finish_run();
    end
    $readmemh({directory, "mem.hex"}, mem);

    // The sustained workload drives tile 0 and a random run one seeded tile; the others replay every
    // enabled tile's share back to back, so that a share with an even block count starts while the
    // one before still drains
    job_tiles.delete();
    if (test_name == "full_load" || test_name == "many_groups") begin
      job_tiles.push_back(0);
    end else if (test_name == "random") begin
      enabled = 0;
      for (int t = 0; t < TILES; t++) begin
        enabled += tile_mask[t];
      end
      pick = seed % enabled;
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t]) begin
          if (pick == 0) begin
            job_tiles.push_back(t);
          end
          pick--;
        end
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t]) begin
          job_tiles.push_back(t);
        end
      end
    end
    nonzeros_expected = 0;
    foreach (job_tiles[j]) begin
      if (!tile_mask[job_tiles[j]]) begin
        fail($sformatf("tile %0d is not enabled in %s", job_tiles[j], name));
        finish_run();
      end
      nonzeros_expected += job[JOB_NNZ_TILE + job_tiles[j]];
    end

    words = count_words({directory, "expect.hex"});
    if (words < a_rows || a_rows < (num_groups - 1) * GROUP_ROWS + (job_tiles[$] + 1) * ROWS_PER_TILE) begin
      fail($sformatf("%sexpect.hex holds %0d rows, A_ROWS %0d", directory, words, a_rows));
      finish_run();
    end
    $readmemh({directory, "expect.hex"}, expected, 0, a_rows - 1);
    $display("case %s: %0d jobs, %0d groups of %0d blocks, %0d nonzeros", name, job_tiles.size(),
             num_groups, num_blocks, nonzeros_expected);
  endtask

  // ==========================================================================
  // Factor refill into half s mod 2, C and B bursts interleaved or in two runs
  // ==========================================================================
  // Every input changes on the falling edge, so that no simulator can order it against the
  // gated clocks inside the tile at the rising edge

  // With grouped refills, the odd blocks arrive slowly so that the walker must wait for bc_last
  task automatic send_row(input bit sel, input int unsigned sequence_index, input int unsigned row,
                          input logic [255:0] data, input bit last);
    while (gap() || (grouped_refill && sequence_index % 2 == 1 && next_random(random_state) % 100 < 60)) begin
      @(negedge core_clk);
    end
    bc_valid = 1'b1;
    bc_sel   = sel;
    bc_addr  = {1'(sequence_index % 2), 7'(row)};
    bc_data  = data;
    bc_last  = last;
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_last  = 1'b0;
    bc_data  = '0;
  endtask

  // A job's first two blocks also wait for every block of the job before it
  task automatic refill(input int unsigned base);
    logic [27:0] b_address;
    logic [27:0] c_address;
    int unsigned b_pairs;
    int unsigned c_pairs;
    int unsigned pairs;
    for (int unsigned s = 0; s < sequences; s++) begin
      while (blocks_done < base + (s >= 2 ? s - 1 : 0)) begin
        @(negedge core_clk);
      end
      b_address = header_word(s, HEADER_B_ADDRESS);
      b_pairs   = header_word(s, HEADER_B_PAIRS);
      c_address = header_word(s, HEADER_C_ADDRESS);
      c_pairs   = header_word(s, HEADER_C_PAIRS);
      if (b_pairs < 1 || b_pairs > 64 || c_pairs < 1 || c_pairs > 64) begin
        fail($sformatf("header %0d holds %0d B and %0d C row pairs", s, b_pairs, c_pairs));
      end
      pairs = b_pairs > c_pairs ? b_pairs : c_pairs;

      // Each block's refill starts one cycle later than the one before, modulo
      // four, so that refill tails begin at every cycle of a slot
      repeat (s % 4) @(negedge core_clk);

      if (grouped_refill) begin
        for (int unsigned p = 0; p < c_pairs; p++) begin
          send_row(1'b0, s, 2 * p, mem[c_address + p][255:0], 1'b0);
          send_row(1'b0, s, 2 * p + 1, mem[c_address + p][511:256], 1'b0);
        end
        for (int unsigned p = 0; p < b_pairs; p++) begin
          send_row(1'b1, s, 2 * p, mem[b_address + p][255:0], 1'b0);
          send_row(1'b1, s, 2 * p + 1, mem[b_address + p][511:256], p == b_pairs - 1);
        end
      end else begin
        for (int unsigned p = 0; p < pairs; p++) begin
          if (p < c_pairs) begin
            send_row(1'b0, s, 2 * p, mem[c_address + p][255:0], 1'b0);
            send_row(1'b0, s, 2 * p + 1, mem[c_address + p][511:256], p == pairs - 1 && p >= b_pairs);
          end
          if (p < b_pairs) begin
            send_row(1'b1, s, 2 * p, mem[b_address + p][255:0], 1'b0);
            send_row(1'b1, s, 2 * p + 1, mem[b_address + p][511:256], p == pairs - 1);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Tensor stream: one word a cycle, one credit for each CSF half
  // ==========================================================================
  task automatic stream(input int unsigned tile);
    logic [27:0] address;
    int unsigned bursts;
    int unsigned words;
    for (int unsigned s = 0; s < sequences; s++) begin
      address = header_word(s, header_segment_address(tile));
      bursts  = header_word(s, header_segment_bursts(tile));
      if (bursts == 0) begin
        fail($sformatf("header %0d gives tile %0d an empty segment", s, tile));
      end
      words = 8 * bursts;
      for (int unsigned w = 0; w < words; w++) begin
        if (w % HALF_WORDS == 0) begin
          while (credits == 0) begin
            @(negedge core_clk);
          end
          credits--;
        end
        while (gap()) begin
          @(negedge core_clk);
        end
        csf_valid     = 1'b1;
        csf_data      = mem[address + w / 8][64 * (w % 8) +: 64];
        csf_last      = w == words - 1;
        csf_group_end = s % num_blocks == num_blocks - 1;
        @(negedge core_clk);
        csf_valid     = 1'b0;
        csf_last      = 1'b0;
        csf_group_end = 1'b0;
        csf_data      = '0;
      end
    end
  endtask

  // ==========================================================================
  // Drain: one grant a row, four beats back, compare with the expected rows
  // ==========================================================================
  task automatic drain(input int unsigned tile);
    int unsigned  reported;
    int unsigned  waited;
    logic [511:0] row_data;
    logic [511:0] want;
    reported = 0;
    for (int unsigned g = 0; g < num_groups; g++) begin
      for (int unsigned row = 0; row < ROWS_PER_TILE; row++) begin
        @(negedge core_clk);
        while (!drain_req_q || gap()) begin
          @(negedge core_clk);
        end
        drain_grant = 1'b1;
        @(negedge core_clk);
        drain_grant = 1'b0;

        // The first beat comes 5 cycles after the grant at the earliest, and
        // later by a slot for every slot with an update that the drain waits for
        waited = 1;
        while (!drain_valid && waited < 4096) begin
          @(negedge core_clk);
          waited++;
        end
        if (!drain_valid) begin
          fail($sformatf("no drain beat within 4096 cycles of the grant for row %0d of tile %0d", row, tile));
          finish_run();
        end
        if (waited < 5) begin
          fail($sformatf("first drain beat of row %0d %0d cycles after its grant", row, waited));
        end
        if (first_beat_least == 0 || waited < first_beat_least) begin
          first_beat_least = waited;
        end
        if (waited > first_beat_most) begin
          first_beat_most = waited;
        end
        for (int q = 0; q < 4; q++) begin
          if (!drain_valid) begin
            fail($sformatf("drain beat %0d of row %0d missing", q, row));
          end
          if (drain_row != row) begin
            fail($sformatf("drain_row %0d where row %0d is due", drain_row, row));
          end
          row_data[128 * q +: 128] = drain_data;
          if (q < 3) begin
            @(negedge core_clk);
          end
        end
        rows_drained++;
        want = expected[g * GROUP_ROWS + tile * ROWS_PER_TILE + row];
        if (row_data !== want) begin
          if (reported < ERROR_LIMIT) begin
            fail($sformatf("tile %0d group %0d row %0d differs\n  got    %0h\n  expect %0h", tile, g, row,
                           row_data, want));
          end
          reported++;
        end
      end
    end
    @(negedge core_clk);
    if (drain_valid) begin
      fail("drain beat without a grant");
    end
    $display("case %s: %0d rows of tile %0d compared, %0d mismatches, first beats %0d to %0d cycles after the grant",
             case_name, num_groups * ROWS_PER_TILE, tile, reported, first_beat_least, first_beat_most);
  endtask

  // ==========================================================================
  // Jobs for the chosen tiles' shares
  // ==========================================================================
  // With an odd count of blocks in a job, the next share cannot follow as if
  // it were the next group, because its first block must go to bank half 0.
  // Such a share starts a new job instead: the tile goes idle, cfg_enable
  // falls for one cycle, and the stream follows 8 cycles after it rises.
  task automatic feed_jobs();
    foreach (job_tiles[j]) begin
      if (j > 0 && sequences % 2 == 1) begin
        while (drains_done < j * num_groups || blocks_done < j * sequences || sts_busy !== 1'b0) begin
          @(negedge core_clk);
        end
        cfg_enable = 1'b0;
        @(negedge core_clk);
        cfg_enable = 1'b1;
        repeat (8) @(negedge core_clk);
      end
      fork
        refill(j * sequences);
        stream(job_tiles[j]);
      join
    end
  endtask

  task automatic drain_jobs();
    foreach (job_tiles[j]) begin
      drain(job_tiles[j]);
    end
  endtask

  task automatic run_case(input string name);
    int unsigned waited;
    int unsigned jobs;
    load_case(name);
    jobs         = job_tiles.size();
    phase        = {"run ", name};
    retired      = 0;
    blocks_done  = 0;
    drains_done  = 0;
    rows_drained = 0;
    stall_cycles = 0;
    hold_cycles  = 0;
    first_retire = -1;
    last_retire  = -1;
    cfg_enable = 1'b1;
    repeat (8) @(negedge core_clk);
    $display("FIGURE window_start_ns %0d", longint'($time));
    fork
      feed_jobs();
      drain_jobs();
    join
    $display("FIGURE window_end_ns %0d", longint'($time));

    waited = 0;
    while ((drains_done < jobs * num_groups || blocks_done < jobs * sequences || credits < 2) && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (drains_done != jobs * num_groups || blocks_done != jobs * sequences || credits != 2) begin
      fail($sformatf("%0d of %0d drains, %0d of %0d blocks, %0d credits back", drains_done, jobs * num_groups,
                     blocks_done, jobs * sequences, credits));
    end
    if (retired != nonzeros_expected) begin
      fail($sformatf("%0d nonzeros retired, expected %0d", retired, nonzeros_expected));
    end
    repeat (32) @(negedge core_clk);
    if (sts_busy !== 1'b0) begin
      fail("sts_busy still high after the last job");
    end
    cfg_enable = 1'b0;
    if (first_retire >= 0) begin
      $display("%0d nonzeros in %0d cycles from first to last retire, %0d bank holds, %0d interlock holds", retired,
               last_retire - first_retire + 1, stall_cycles, hold_cycles);
    end
    repeat (16) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    string cases [$];
    $timeformat(-9, 3, " ns", 0);
    test_name = "full_load";
    seed      = 1;
    read_run_plusargs(test_name, seed, cases_dir);
    #0.1;
    random_state = random_state ^ (seed * 32'h2F0B_1D63);
    $display("tile bench: test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns);

    // Reset with the tile gate closed
    repeat (20) @(negedge core_clk);
    checks_on  = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    case (test_name)
      "full_load": begin
        cases = '{"full_load"};
      end
      "small", "special", "many_groups": begin
        cases = '{test_name};
      end
      "drain_overlap": begin
        cases = '{"drain_overlap", "short_slice", "heavy_slice"};
      end
      "refill": begin
        cases = '{"refill", "refill_tail"};
      end
      "apart_blocks": begin
        cases          = '{"apart_blocks"};
        grouped_refill = 1'b1;
      end
      "odd_blocks": begin
        cases          = '{"odd_blocks"};
        gap_percent    = 10;
      end
      "random": begin
        cases          = '{$sformatf("random_%0d", seed)};
        gap_percent    = 25;
        grouped_refill = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    // The small case runs twice, with a tile reset in between while the tile
    // gate is closed. The reset lasts one cycle, because the tile stretches it
    // and holds its gate open until every unit has seen it.
    if (test_name == "small") begin
      cases.push_back("small");
    end
    foreach (cases[i]) begin
      if (i > 0 && test_name == "small") begin
        phase      = "idle reset";
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        credits    = 2;
        repeat (20) @(negedge core_clk);
      end
      run_case(cases[i]);

      // Interleaved refills must never hold a slot, and a refill tail of one
      // set while the lanes read must
      if (cases[i] == "refill" && stall_cycles != 0) begin
        fail($sformatf("%0d cycles held for a full bank write queue", stall_cycles));
      end
      if (cases[i] == "refill_tail" && stall_cycles == 0) begin
        fail("no slot held during refill tails of one set");
      end

      // The next group meets rows the drain has not taken yet
      if ((cases[i] == "drain_overlap" || cases[i] == "many_groups") && hold_cycles == 0) begin
        fail("no slot held for the drain interlock");
      end
      if (cases[i] == "heavy_slice" && hold_cycles != 0) begin
        fail($sformatf("%0d slots held for the drain interlock behind a heavy slice", hold_cycles));
      end
    end
    finish_run();
  end

endmodule
