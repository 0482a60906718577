// ============================================================================
// cluster_tb.sv : self-checking cluster testbench
// ============================================================================
`timescale 1ns/1ps

module cluster_tb;

  import bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_TENSOR_BASE = 8'h03;
  localparam logic [7:0] REG_A_BASE      = 8'h04;
  localparam logic [7:0] REG_NUM_GROUPS  = 8'h05;
  localparam logic [7:0] REG_NUM_BLOCKS  = 8'h06;
  localparam logic [7:0] REG_SCRATCH     = 8'h07;
  localparam logic [7:0] REG_TILE_BASE   = 8'h10;
  localparam logic [7:0] REG_READ_BEATS  = 8'h28;
  localparam logic [7:0] REG_JOB_CYCLES  = 8'h29;
  localparam logic [7:0] REG_CH_ERRORS   = 8'h2A;
  localparam logic [7:0] REG_TILE_HOLDS  = 8'h2B;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;
  localparam logic [7:0]  ID_REVISION = 8'd2;

  // Assumed channel controller and the slowest one the design covers
  localparam int LATENCY_MIN      = 150;
  localparam int LATENCY_SPREAD   = 12;
  localparam int REQ_CREDITS      = 84;
  localparam int WR_CREDITS       = 63;
  localparam int SLOW_LATENCY_MIN = 238;
  localparam int SLOW_REQ_CREDITS = 128;
  localparam int WRITE_RETURN     = 40;

  // Lone nonzeros at 238 to 250 cycles, bound by the header chain of each block
  localparam int SLOW_LOW_DENSITY_LEAST = 1306;

  // Request credits held back after each header read in refill_stall
  localparam int STALL_CYCLES = 300;

  // A shorter hold, and the cycles by which the tiles must leave block s-1
  // before header s+1 lands at equal latencies, from refill_stall
  localparam int STALL_SHORT_CYCLES = 200;
  localparam int TOKEN_MARGIN       = 27;

  // Held slots of one lone-nonzero group change, three for each of 128 rows
  localparam int LONE_DRAIN_HOLDS = 384;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  real  core_period_ns;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         ch_req_valid;
  logic         ch_req_write;
  logic [27:0]  ch_req_addr;
  logic         ch_req_credit;
  logic         ch_rd_valid;
  logic [255:0] ch_rd_data;
  logic         ch_rd_credit;
  logic         ch_wr_valid;
  logic [255:0] ch_wr_data;
  logic         ch_wr_credit;
  logic         ch_link_up;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         ring_out_ready;
  logic         scan_en;
  logic [60:0]  scan_in;
  logic [60:0]  scan_out;

  mttkrp_cluster dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ch_req_valid   (ch_req_valid),
    .ch_req_write   (ch_req_write),
    .ch_req_addr    (ch_req_addr),
    .ch_req_credit  (ch_req_credit),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_data     (ch_rd_data),
    .ch_rd_credit   (ch_rd_credit),
    .ch_wr_valid    (ch_wr_valid),
    .ch_wr_data     (ch_wr_data),
    .ch_wr_credit   (ch_wr_credit),
    .ch_link_up     (ch_link_up),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ch_ctrl_model u_channel (
    .clk        (core_clk),
    .link_up    (ch_link_up),
    .req_valid  (ch_req_valid),
    .req_write  (ch_req_write),
    .req_addr   (ch_req_addr),
    .req_credit (ch_req_credit),
    .rd_valid   (ch_rd_valid),
    .rd_data    (ch_rd_data),
    .rd_credit  (ch_rd_credit),
    .wr_valid   (ch_wr_valid),
    .wr_data    (ch_wr_data),
    .wr_credit  (ch_wr_credit)
  );

  ring_master u_ring (
    .clk      (ring_clk),
    .tx_valid (ring_in_valid),
    .tx_data  (ring_in_data),
    .tx_ready (ring_in_ready),
    .rx_valid (ring_out_valid),
    .rx_data  (ring_out_data),
    .rx_ready (ring_out_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name;
  int unsigned  seed;
  string        phase;
  int unsigned  errors;
  int unsigned  random_state;
  int unsigned  lanes;
  logic [31:0]  id_value;
  longint       core_cycle;
  int unsigned  core_reset_cycles;
  int unsigned  ring_reset_cycles;
  bit           checks_on;
  bit           job_active;
  bit           traffic_on;
  logic         link_previous;
  logic         ring_held_valid;
  logic [63:0]  ring_held_data;
  longint       reset_start;
  longint       reset_end;
  bit           poll_pause;
  bit           rate_window;
  int unsigned  rate_cycles;
  int unsigned  rate_full;
  string        cases_dir;
  int unsigned  withhold_cycles;
  logic [5:0]   mask_override;

  // Cases of the run in progress, and how each job is driven
  typedef enum int {
    MODE_PLAIN,
    MODE_BASELINE,
    MODE_HOLD,
    MODE_TIMED,
    MODE_HELD_READ,
    MODE_IN_FLIGHT,
    MODE_LINK_DROP,
    MODE_BREACH,
    MODE_PULSE_BREACH,
    MODE_STRAY,
    MODE_CLEAN,
    MODE_DRAIN_ORDER
  } job_mode_t;

  string        cases [$];
  logic [5:0]   case_masks [$];
  job_mode_t    case_modes [$];
  job_mode_t    job_mode;
  int unsigned  hold_length;
  longint       job_limit_cycles;
  bit           job_ended;

  // Case data
  string        case_name;
  logic [31:0]  job [0:15];
  logic [511:0] expected [0:MEM_BURSTS-1];
  logic [27:0]  tensor_base;
  logic [27:0]  a_base;
  int unsigned  num_groups;
  int unsigned  num_blocks;
  logic [5:0]   tile_mask;
  int unsigned  nnz_total;
  int unsigned  nnz_tile [0:TILES-1];
  int unsigned  a_rows;

  // Job measurements
  longint       start_cycle;
  longint       done_cycle;
  int unsigned  beats_at_start;
  int unsigned  requests_at_start;
  logic [31:0]  tile_retired [0:TILES-1];
  logic [31:0]  tile_cycles [0:TILES-1];
  logic [31:0]  tile_stalls [0:TILES-1];
  logic [31:0]  tile_nz [0:TILES-1];
  logic [31:0]  tile_holds [0:TILES-1];
  logic [31:0]  ch_errors;
  int unsigned  segment_bursts [0:TILES-1];
  logic [31:0]  read_beats;
  logic [31:0]  job_cycles;
  int unsigned  figure;

  initial begin
    core_clk          = 1'b0;
    ring_clk          = 1'b0;
    core_rst_n        = 1'b0;
    ring_rst_n        = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    errors            = 0;
    random_state      = 32'hC0FF_EE11;
    lanes             = 4;
    id_value          = '0;
    core_cycle        = 0;
    core_reset_cycles = 0;
    ring_reset_cycles = 0;
    checks_on         = 1'b0;
    job_active        = 1'b0;
    traffic_on        = 1'b0;
    link_previous     = 1'b0;
    ring_held_valid   = 1'b0;
    ring_held_data    = '0;
    reset_start       = -1;
    reset_end         = -1;
    poll_pause        = 1'b0;
    rate_window       = 1'b0;
    rate_cycles       = 0;
    rate_full         = 0;
    phase             = "reset";
    case_name         = "";
    start_cycle       = 0;
    done_cycle        = 0;
    beats_at_start    = 0;
    requests_at_start = 0;
    figure            = 0;
    cases_dir         = "tests/cases/";
    withhold_cycles   = STALL_CYCLES;
    mask_override     = '0;
    job_mode          = MODE_PLAIN;
    hold_length       = 0;
    job_limit_cycles  = 0;
    job_ended         = 1'b0;
  end

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  initial begin
    core_period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Ring clock starts on an odd phase so that its edges drift against the core clock
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Utilities
  // ==========================================================================
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", phase, text, core_cycle, $time);
  endtask

  task automatic finish_run();
    int unsigned total;
    u_ring.wait_idle();
    $display("ring flits in %0d out %0d, neighbour flits in %0d out %0d lost %0d, accesses lost %0d, error responses %0d",
             u_ring.flits_in, u_ring.flits_out, u_ring.foreign_in, u_ring.foreign_out,
             u_ring.foreign_lost, u_ring.accesses_lost, u_ring.error_responses);
    $display("slowest own response %0d ring cycles after its request was taken", u_ring.slowest_access);
    $display("channel reads %0d, writes %0d, at most %0d reads outstanding, %0d link drops",
             u_channel.reads_accepted, u_channel.writes_landed, u_channel.max_reads_outstanding,
             u_channel.link_drops);
    if (access_monitors == 0) begin
      $display("note: ring node access strobe not monitored, so STATUS.rd_wait is judged over each read's window");
    end
    $display("STATUS.rd_wait: %0d reads judged at the access cycle, %0d over their window, %0d of these with both values in it",
             status_exact, status_window, status_changing);
    if (status_exact + status_window == 0) begin
      fail("no STATUS read was judged against the pin reference of STATUS.rd_wait");
    end
    total = errors + u_channel.errors + u_ring.errors;
    report_result("cluster", total);
    $finish;
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  // The ring side sees the end of a core reset at most 70 core cycles and two
  // ring cycles after core_rst_n rises
  function automatic realtime ring_side_lag();
    return 70.0 * core_period_ns + 20.0;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    real limit_us;
    limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog expired after %0.0f us in phase %s", limit_us, phase);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Channel port rules
  // ==========================================================================
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (checks_on) begin
      if ($isunknown({ch_req_valid, ch_wr_valid, ch_link_up, ch_rd_credit})) begin
        fail("unknown value on a channel control output");
      end
      if (core_reset_cycles > 6 && ch_link_up !== 1'b0) begin
        fail("ch_link_up high during core reset");
      end
      if (!core_rst_n && !link_previous && ch_link_up) begin
        fail("ch_link_up rose during core reset");
      end
      if ((ch_req_valid || ch_wr_valid) && !job_active) begin
        fail("channel request or write beat with no job running");
      end
    end
    link_previous = ch_link_up;
  end

  // ==========================================================================
  // STATUS.rd_wait at the pins
  // ==========================================================================
  // Reads requested at the pins less reads whose beat 1 was at the pins with
  // ch_link_up high, each taken off two cycles after its beat 1. A beat with
  // no read due is a stray and counts for nothing. From the first edge with
  // core_rst_n low until ch_link_up has fallen and risen again every read is
  // forgotten. Each value is stamped with the edge that ends its core cycle.
  //
  // A read-beat credit counts as held by the controller from the cycle after
  // its ch_rd_credit pulse, and each beat taken uses one. A beat at the pins
  // while none is held is dropped there and is no beat of a read.
  localparam int WAIT_HISTORY = 16384;

  int unsigned wait_due;
  int unsigned wait_shown;
  bit          wait_second_beat;
  bit [1:0]    wait_fall;
  bit          wait_reset;
  bit          wait_link_low;
  bit          wait_value [WAIT_HISTORY];
  realtime     wait_edge [WAIT_HISTORY];
  longint      wait_count;
  int unsigned status_exact;
  int unsigned status_window;
  int unsigned status_changing;
  int unsigned pin_credits;
  int unsigned pin_dropped_beats;
  bit          pin_beat_taken;

  initial begin
    wait_due          = 0;
    wait_shown        = 0;
    wait_second_beat  = 1'b0;
    wait_fall         = '0;
    wait_reset        = 1'b1;
    wait_link_low     = 1'b0;
    wait_count        = 0;
    status_exact      = 0;
    status_window     = 0;
    status_changing   = 0;
    pin_credits       = 0;
    pin_dropped_beats = 0;
    pin_beat_taken    = 1'b0;
  end

  always @(posedge core_clk) begin
    pin_beat_taken = ch_rd_valid === 1'b1 && ch_link_up === 1'b1 && pin_credits > 0;
    if (ch_rd_valid === 1'b1 && ch_link_up === 1'b1 && pin_credits == 0) begin
      pin_dropped_beats++;
    end
    if (ch_link_up !== 1'b1) begin
      pin_credits = 0;
    end else begin
      pin_credits = pin_credits - int'(pin_beat_taken) + int'(ch_rd_credit === 1'b1);
    end

    if (wait_reset) begin
      wait_due         = 0;
      wait_shown       = 0;
      wait_second_beat = 1'b0;
      wait_fall        = '0;
    end else begin
      if (wait_fall[1]) begin
        wait_shown--;
      end
      wait_fall = {wait_fall[0], 1'b0};
      if (ch_req_valid === 1'b1 && ch_req_write === 1'b0) begin
        wait_due++;
        wait_shown++;
      end
      if (pin_beat_taken && wait_due > 0) begin
        wait_second_beat = !wait_second_beat;
        if (!wait_second_beat) begin
          wait_due--;
          wait_fall[0] = 1'b1;
        end
      end
    end
    wait_value[wait_count % WAIT_HISTORY] = wait_shown > 0;
    wait_edge[wait_count % WAIT_HISTORY]  = $realtime;
    wait_count++;
    if (core_rst_n !== 1'b1) begin
      wait_reset    = 1'b1;
      wait_link_low = ch_link_up !== 1'b1;
    end else if (ch_link_up !== 1'b1) begin
      wait_link_low = 1'b1;
    end else if (wait_link_low) begin
      wait_reset    = 1'b0;
      wait_link_low = 1'b0;
    end
  end

  task automatic wait_mismatch(input string text);
    fail(text);
    $error("%s", text);
  endtask

  // Bit 4 of a STATUS read answered without error. The core cycle of the
  // access cannot be seen at the pins. With access_monitor bound to the ring
  // node (u_ring_node.acc_go), which only the monitored build does, the bit
  // must equal the reference in that cycle. Otherwise some cycle between the
  // edge that took the request and the response must give it.
  task automatic check_rd_wait(input logic bit_read, input realtime taken, input realtime answered);
    realtime at;
    longint  index;
    bit      found;
    bit      value;
    bit      seen [2];
    string   given;
    if (access_monitors > 0) begin
      while (status_accesses.size() > 0 && status_accesses[0] <= taken) begin
        void'(status_accesses.pop_front());
      end
      if (status_accesses.size() == 0 || status_accesses[0] > answered) begin
        wait_mismatch($sformatf("STATUS read taken at %0t answered with no access carried out before %0t", taken,
                                answered));
        return;
      end
      at    = status_accesses.pop_front();
      found = 1'b0;
      for (index = wait_count - 1; index >= 0 && index >= wait_count - WAIT_HISTORY && !found; index--) begin
        if (wait_edge[index % WAIT_HISTORY] == at) begin
          found = 1'b1;
          value = wait_value[index % WAIT_HISTORY];
        end
      end
      if (!found) begin
        wait_mismatch($sformatf("no pin reference of STATUS.rd_wait for the access cycle ending at %0t", at));
      end else if (bit_read !== value) begin
        wait_mismatch($sformatf("STATUS.rd_wait reads %b in the access cycle ending at %0t, the pins give %b", bit_read,
                                at, value));
      end
      status_exact++;
      return;
    end

    seen  = '{1'b0, 1'b0};
    found = 1'b0;
    for (index = wait_count - 1; index >= 0 && index >= wait_count - WAIT_HISTORY && !found; index--) begin
      if (wait_edge[index % WAIT_HISTORY] <= taken) begin
        found = 1'b1;
      end else if (wait_edge[index % WAIT_HISTORY] <= answered) begin
        seen[wait_value[index % WAIT_HISTORY]] = 1'b1;
      end
    end
    given = seen[0] && seen[1] ? "both values" : seen[1] ? "1" : seen[0] ? "0" : "no cycle";
    if (!found) begin
      wait_mismatch($sformatf("no pin reference of STATUS.rd_wait back to the request taken at %0t", taken));
    end else if (bit_read === 1'bx || bit_read === 1'bz || !seen[bit_read]) begin
      wait_mismatch($sformatf("STATUS.rd_wait reads %b, the pins give %s from %0t to %0t", bit_read, given, taken,
                              answered));
    end
    status_window++;
    status_changing += seen[0] && seen[1];
  endtask

  // Own STATUS read responses as the ring master takes them
  always @(posedge ring_clk) begin
    int unsigned tag;
    if (checks_on && ring_out_valid === 1'b1 && ring_out_ready === 1'b1 && ring_out_data[63] === 1'b1 &&
        ring_out_data[55] === 1'b0 && ring_out_data[62:61] === 2'b00 && ring_out_data[39:32] === REG_STATUS) begin
      tag = ring_out_data[54:48];
      if (u_ring.accesses[tag].sent && !u_ring.accesses[tag].discarded) begin
        check_rd_wait(ring_out_data[4], u_ring.accesses[tag].taken_time, $realtime);
      end
    end
  end

  // ==========================================================================
  // Ring port rules
  // ==========================================================================
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_cycles++;
    end else begin
      ring_reset_cycles = 0;
    end
    if (checks_on) begin
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        fail("unknown value on ring_in_ready or ring_out_valid");
      end
      if (ring_reset_cycles > 4 && ring_in_ready) begin
        fail("ring_in_ready high during ring reset");
      end
      if (ring_reset_cycles > 4 && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      if (ring_rst_n && ring_held_valid && !(ring_out_valid && ring_out_data == ring_held_data)) begin
        fail("ring_out flit withdrawn before the neighbour took it");
      end
    end
    ring_held_valid = ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_held_data  = ring_out_data;
  end

  // Ring cycles of a window in which one flit enters and one leaves the node
  always @(posedge ring_clk) begin
    if (rate_window) begin
      rate_cycles++;
      if (ring_in_valid && ring_in_ready && ring_out_valid && ring_out_ready) begin
        rate_full++;
      end
    end
  end

  // ==========================================================================
  // Neighbour traffic
  // ==========================================================================
  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          u_ring.send_foreign(1 + next_random(random_state) % 2);
          ring_cycles(3 + next_random(random_state) % 6);
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    ring_cycles(2);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_case(input string name);
    string       directory;
    int unsigned words;
    int unsigned sum;
    int unsigned last_row;
    directory = {cases_dir, name, "/"};
    case_name = name;
    phase     = {"load ", name};

    words = count_words({directory, "job.hex"});
    if (words < JOB_WORDS) begin
      fail($sformatf("%sjob.hex is missing or short (%0d words)", directory, words));
      finish_run();
    end
    for (int i = 0; i < 16; i++) begin
      job[i] = '0;
    end
    $readmemh({directory, "job.hex"}, job);
    tensor_base = job[JOB_TENSOR_BASE][27:0];
    a_base      = job[JOB_A_BASE][27:0];
    num_groups  = job[JOB_NUM_GROUPS];
    num_blocks  = job[JOB_NUM_BLOCKS];
    tile_mask   = job[JOB_TILE_MASK][5:0];
    nnz_total   = job[JOB_NNZ_TOTAL];
    a_rows      = job[JOB_A_ROWS];
    sum         = 0;
    for (int t = 0; t < TILES; t++) begin
      nnz_tile[t] = job[JOB_NNZ_TILE + t];
      sum += nnz_tile[t];
    end
    if (sum != nnz_total || num_groups == 0 || num_blocks == 0) begin
      fail($sformatf("%sjob.hex is inconsistent", directory));
      finish_run();
    end

    // Another tile mask for the same image, with the nonzeros of its tiles
    if (mask_override != '0) begin
      tile_mask = mask_override;
      nnz_total = 0;
      for (int t = 0; t < TILES; t++) begin
        nnz_total += tile_mask[t] ? nnz_tile[t] : 0;
      end
    end

    words = count_words({directory, "mem.hex"});
    if (words == 0 || words > MEM_BURSTS) begin
      fail($sformatf("%smem.hex is missing or too long (%0d words)", directory, words));
      finish_run();
    end
    u_channel.clear_memory();
    $readmemh({directory, "mem.hex"}, u_channel.mem);

    // Every row of an enabled tile needs an expected value
    last_row = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t]) begin
        last_row = (num_groups - 1) * GROUP_ROWS + (t + 1) * ROWS_PER_TILE;
      end
    end
    words = count_words({directory, "expect.hex"});
    if (words < a_rows || a_rows < last_row || 32'(a_base) + num_groups * GROUP_ROWS > MEM_BURSTS) begin
      fail($sformatf("%sexpect.hex holds %0d rows, A_ROWS %0d, rows needed %0d", directory, words,
                     a_rows, last_row));
      finish_run();
    end
    $readmemh({directory, "expect.hex"}, expected, 0, a_rows - 1);

    // Segment bursts of each tile
    for (int t = 0; t < TILES; t++) begin
      segment_bursts[t] = 0;
    end
    for (int unsigned s = 0; s < num_groups * num_blocks; s++) begin
      for (int t = 0; t < TILES; t++) begin
        logic [511:0] header;
        header = u_channel.mem[32'(tensor_base) + s];
        segment_bursts[t] += header[32 * header_segment_bursts(t) +: 16];
      end
    end
    $display("case %s: %0d groups of %0d blocks, tile mask %06b, %0d nonzeros", name, num_groups,
             num_blocks, tile_mask, nnz_total);
  endtask

  // ==========================================================================
  // Job control over the ring
  // ==========================================================================
  task automatic program_job();
    phase = {"program ", case_name};
    u_ring.write_register(REG_TENSOR_BASE, 32'(tensor_base), 1'b0);
    u_ring.write_register(REG_A_BASE, 32'(a_base), 1'b0);
    u_ring.write_register(REG_NUM_GROUPS, num_groups, 1'b0);
    u_ring.write_register(REG_NUM_BLOCKS, num_blocks, 1'b0);
    u_ring.check_register(REG_TENSOR_BASE, 32'(tensor_base), 1'b0);
    u_ring.check_register(REG_A_BASE, 32'(a_base), 1'b0);
    u_ring.check_register(REG_NUM_GROUPS, num_groups, 1'b0);
    u_ring.check_register(REG_NUM_BLOCKS, num_blocks, 1'b0);
  endtask

  task automatic start_job();
    phase = {"run ", case_name};
    watch_tiles();
    u_channel.clear_write_counts();
    u_channel.mark_job_start();
    beats_at_start    = u_channel.beats_sent;
    requests_at_start = u_channel.reads_accepted + u_channel.writes_accepted;
    job_active        = 1'b1;
    start_cycle       = core_cycle;
    u_ring.write_register(REG_CTRL, {18'h0, tile_mask, 7'h0, 1'b1}, 1'b0);
  endtask

  // A poll lost to a ring reset is simply repeated
  task automatic wait_done();
    logic [31:0] status;
    bit          error;
    bit          answered;
    status = '0;
    while (status[1] !== 1'b1 && (job_limit_cycles == 0 || core_cycle < start_cycle + job_limit_cycles)) begin
      while (poll_pause) begin
        @(posedge ring_clk);
      end
      u_ring.access(1'b0, REG_STATUS, '0, EXPECT_OK, 1'b0, '0, 1'b0, status, error, answered);
      if (!answered) begin
        status = '0;
      end
    end
    done_cycle = core_cycle;
    job_ended  = status[1] === 1'b1;
    if (!job_ended) begin
      fail($sformatf("job still busy %0d cycles after its start, limit %0d: STATUS 0x%08h, %0d reads outstanding, %0d beats due in the controller, %0d read-beat credits held",
                     core_cycle - start_cycle, job_limit_cycles, status, u_channel.reads_outstanding(),
                     u_channel.beats_due(), u_channel.credit_ready.size()));
      return;
    end
    job_active = 1'b0;
    if (status[4] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h at job end, rd_wait set with done", status));
    end else if (status !== 32'h0000_0006) begin
      fail($sformatf("STATUS 0x%08h at job end", status));
    end
  endtask

  // ==========================================================================
  // Result checks
  // ==========================================================================
  function automatic bit row_enabled(input int unsigned address);
    int unsigned row;
    if (address < a_base || address >= a_base + num_groups * GROUP_ROWS) begin
      return 1'b0;
    end
    row = address - a_base;
    return tile_mask[(row % GROUP_ROWS) / ROWS_PER_TILE];
  endfunction

  task automatic check_memory();
    int unsigned reported;
    int unsigned rows;
    int unsigned row;
    phase    = {"check ", case_name};
    reported = 0;
    rows     = 0;
    for (int unsigned address = 0; address < MEM_BURSTS; address++) begin
      row = address - a_base;
      if (row_enabled(address)) begin
        rows++;
        if (u_channel.write_count[address] != 1) begin
          if (reported < ERROR_LIMIT) begin
            fail($sformatf("A row %0d written %0d times", row, u_channel.write_count[address]));
          end
          reported++;
        end else if (u_channel.mem[address] !== expected[row]) begin
          if (reported < ERROR_LIMIT) begin
            fail($sformatf("A row %0d (group %0d tile %0d row %0d) differs\n  got    %0h\n  expect %0h", row,
                           row / GROUP_ROWS, (row % GROUP_ROWS) / ROWS_PER_TILE, row % ROWS_PER_TILE,
                           u_channel.mem[address], expected[row]));
          end
          reported++;
        end
      end else if (u_channel.write_count[address] != 0) begin
        if (reported < ERROR_LIMIT) begin
          fail($sformatf("write to burst 0x%04h outside the A rows of enabled tiles", address));
        end
        reported++;
      end
    end
    $display("case %s: %0d A rows compared, %0d mismatches", case_name, rows, reported);
  endtask

  task automatic check_counters();
    real    tile_figure;
    real    total;
    real    counted_share;
    longint lower;
    longint upper;
    int     slot;
    int     bubbles;
    phase = {"counters ", case_name};
    slot  = 16 / lanes;
    for (int t = 0; t < TILES; t++) begin
      u_ring.read_register(REG_TILE_BASE + 8'(4 * t), tile_retired[t], 1'b0);
      u_ring.read_register(REG_TILE_BASE + 8'(4 * t + 1), tile_cycles[t], 1'b0);
      u_ring.read_register(REG_TILE_BASE + 8'(4 * t + 2), tile_stalls[t], 1'b0);
      u_ring.read_register(REG_TILE_BASE + 8'(4 * t + 3), tile_nz[t], 1'b0);
      u_ring.read_register(REG_TILE_HOLDS + 8'(t), tile_holds[t], 1'b0);
    end
    u_ring.read_register(REG_READ_BEATS, read_beats, 1'b0);
    u_ring.read_register(REG_JOB_CYCLES, job_cycles, 1'b0);
    u_ring.read_register(REG_CH_ERRORS, ch_errors, 1'b0);
    if (ch_errors !== 32'h0) begin
      fail($sformatf("CH_ERRORS 0x%08h after a job on a controller that keeps the rules", ch_errors));
    end

    total         = 0.0;
    counted_share = 0.0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_nz[t] != (tile_mask[t] ? nnz_tile[t] : 0)) begin
        fail($sformatf("TILE_NZ of tile %0d is %0d, expected %0d", t, tile_nz[t],
                       tile_mask[t] ? nnz_tile[t] : 0));
      end

      // Every slot from the first retire on is counted but a bank-queue
      // hold, so every retire is counted, and a slot holds one retire or
      // one interlock hold at most
      if (tile_retired[t] != tile_nz[t]) begin
        fail($sformatf("tile %0d counted %0d of its %0d retires", t, tile_retired[t], tile_nz[t]));
      end
      if (tile_cycles[t] > job_cycles || tile_cycles[t] % slot != 0 ||
          64'(tile_retired[t]) * slot + 64'(tile_holds[t]) * slot > 64'(tile_cycles[t]) ||
          64'(tile_stalls[t]) * slot > 64'(job_cycles) || 64'(tile_holds[t]) * slot > 64'(job_cycles)) begin
        fail($sformatf("tile %0d counters out of range: retired %0d cycles %0d nonzeros %0d bank holds %0d interlock holds %0d",
                       t, tile_retired[t], tile_cycles[t], tile_nz[t], tile_stalls[t], tile_holds[t]));
      end
      if (!tile_mask[t] && (tile_retired[t] != 0 || tile_cycles[t] != 0 || tile_stalls[t] != 0 ||
                            tile_holds[t] != 0)) begin
        fail($sformatf("disabled tile %0d has nonzero counters", t));
      end
      tile_figure = 0.0;
      bubbles     = 0;
      if (tile_cycles[t] > 0) begin
        tile_figure = 1000.0 * real'(tile_retired[t]) / real'(tile_cycles[t]);
        bubbles     = int'(tile_cycles[t] / slot) - int'(tile_retired[t]) - int'(tile_holds[t]);
      end
      if (job_cycles > 0 && tile_mask[t]) begin
        counted_share += real'(tile_cycles[t]) / real'(job_cycles);
      end
      total += tile_figure;
      $display("tile %0d: nonzeros_per_kcycle %0d, retired %0d in %0d counted cycles, %0d nonzeros, %0d bank holds, %0d interlock holds, %0d other idle slots, %0.3f beats a nonzero",
               t, int'($floor(tile_figure)), tile_retired[t], tile_cycles[t], tile_nz[t], tile_stalls[t],
               tile_holds[t], bubbles, tile_nz[t] > 0 ? 2.0 * real'(segment_bursts[t]) / real'(tile_nz[t]) : 0.0);
    end
    figure = int'($floor(total));

    if (read_beats != u_channel.beats_sent - beats_at_start) begin
      fail($sformatf("READ_BEATS is %0d, the channel sent %0d", read_beats,
                     u_channel.beats_sent - beats_at_start));
    end
    lower = longint'(u_channel.last_write_beat_cycle) - longint'(u_channel.first_request_cycle);
    upper = done_cycle - start_cycle;
    if (longint'(job_cycles) < lower || longint'(job_cycles) > upper) begin
      fail($sformatf("JOB_CYCLES is %0d, outside %0d..%0d", job_cycles, lower, upper));
    end
    $display("case %s: nonzeros_per_kcycle %0d, wall clock %0.0f a kcycle, counted share %0.3f, JOB_CYCLES %0d, READ_BEATS %0d, read beats per nonzero %0.2f",
             case_name, figure, job_cycles > 0 ? 1000.0 * real'(nnz_total) / real'(job_cycles) : 0.0,
             counted_share / real'($countones(tile_mask)), job_cycles, read_beats,
             nnz_total > 0 ? real'(read_beats) / real'(nnz_total) : 0.0);
    $display("case %s: reads in flight at most %0d, latency %0d to %0d cycles, mean %0.1f; at most %0d read-beat credits held, a due beat waited for a credit in %0d cycles",
             case_name, u_channel.max_reads_outstanding, u_channel.min_latency_seen, u_channel.max_latency_seen,
             u_channel.latency_count > 0 ? real'(u_channel.latency_sum) / real'(u_channel.latency_count) : 0.0,
             u_channel.most_credits_held, u_channel.credit_waits);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_link();
    int unsigned waited;
    waited = 0;
    while (ch_link_up !== 1'b1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ch_link_up !== 1'b1) begin
      fail("ch_link_up did not rise within 1000 cycles of core reset release");
      finish_run();
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(8);
    checks_on           = 1'b1;
    u_channel.checks_on = 1'b1;
    u_ring.checks_on    = 1'b1;
    #1.3 ring_rst_n = 1'b1;
    core_cycles(3);
    #(core_period_ns * 0.41) core_rst_n = 1'b1;
    wait_link();
  endtask

  // Ring reset while neighbour flits pass and the job runs; the job must not notice
  task automatic ring_reset_during_job();
    logic [31:0] data;
    while (u_channel.reads_accepted < requests_at_start + 20) begin
      @(posedge core_clk);
    end
    // Stop the east side so that neighbour flits and a write are inside the node at the reset
    poll_pause = 1'b1;
    while (u_ring.own_open()) begin
      @(posedge ring_clk);
    end
    u_ring.hold_ready = 1'b1;
    fork
      begin
        logic [31:0] value;
        bit          error;
        bit          answered;
        u_ring.access(1'b1, REG_SCRATCH, 32'h5EED_0001, EXPECT_OK, 1'b0, '0, 1'b1, value, error, answered);
      end
    join_none
    u_ring.send_foreign(4);
    ring_cycles(8);
    #3.9;
    phase      = "ring reset";
    ring_rst_n = 1'b0;
    ring_cycles(8);
    #2.7;

    // Release, then a register access in the first ring cycle after it
    u_ring.node_was_reset();
    u_ring.retract();
    u_ring.hold_ready = 1'b0;
    ring_rst_n        = 1'b1;
    phase             = "after ring reset";
    u_ring.check_register(REG_ID, id_value, 1'b1);
    u_ring.read_register(REG_SCRATCH, data, 1'b0);
    if (data !== 32'h600D_F00D && data !== 32'h5EED_0001) begin
      fail($sformatf("SCRATCH reads 0x%08h after the ring reset", data));
    end
    poll_pause = 1'b0;
    phase      = {"run ", case_name};
  endtask

  // Reset a running job a few cycles after a write request, then access the node at once
  task automatic core_reset_trial(input int unsigned delay, input bit reads_wanted);
    int unsigned writes_seen;
    program_job();
    start_job();
    phase       = "core reset trigger";
    writes_seen = 0;
    forever begin
      @(posedge core_clk);
      #0.01;
      if (ch_req_valid && ch_req_write) begin
        writes_seen++;
        if (!reads_wanted || u_channel.reads_outstanding() > 0 || writes_seen > 64) begin
          break;
        end
      end
    end
    core_cycles(delay);
    #(core_period_ns * 0.29);
    phase       = "core reset";
    core_rst_n  = 1'b0;
    reset_start = longint'($time);
    core_cycles(40);
    job_active = 1'b0;

    #(core_period_ns * 0.63);
    core_rst_n = 1'b1;
    reset_end  = longint'($time);
    phase      = "after core reset";
    #(ring_side_lag());
    u_ring.check_register(REG_SCRATCH, 32'h0, 1'b1);
    wait_link();
    $display("core reset %0d cycles after a write request: %0d reads dropped, write burst half sent %0d",
             delay, u_channel.dropped_reads, u_channel.dropped_half_write);
    u_ring.check_register(REG_STATUS, STATUS_IDLE, 1'b0);
    u_ring.check_register(REG_NUM_GROUPS, 32'h0, 1'b0);
    u_ring.check_register(REG_TILE_BASE + 8'h3, 32'h0, 1'b0);
    u_ring.write_register(REG_SCRATCH, 32'h5A5A_0001, 1'b0);
  endtask

  // Idle resets swept across the ring-to-core handshake of a SCRATCH read, so that some land
  // between the core's acknowledge and the ring side's release of the request
  task automatic crossing_resets();
    logic [31:0] value;
    bit          error;
    bit          answered;
    int unsigned requests;
    for (int unsigned offset = 0; offset < 96; offset += 3) begin
      phase = "core reset across the crossing";
      u_ring.write_register(REG_SCRATCH, 32'h5A5A_0000 | offset, 1'b0);
      requests = u_ring.requests_in;
      fork
        begin
          u_ring.access(1'b0, REG_SCRATCH, '0, EXPECT_ANY, 1'b0, '0, 1'b0, value, error, answered);
          if (answered && !error && value !== (32'h5A5A_0000 | offset) && value !== 32'h0) begin
            fail($sformatf("SCRATCH read cut by a core reset returned 0x%08h", value));
          end
        end
        begin
          while (u_ring.requests_in == requests) begin
            @(posedge core_clk);
          end
          core_cycles(offset);
          #(core_period_ns * 0.37);
          core_rst_n  = 1'b0;
          reset_start = longint'($time);
          core_cycles(40);
          #(core_period_ns * 0.52);
          core_rst_n = 1'b1;
          reset_end  = longint'($time);
          #(ring_side_lag());
          u_ring.check_register(REG_SCRATCH, 32'h0, 1'b1);
        end
      join
      wait_link();
    end
  endtask

  task automatic core_reset_trials();
    bit reader_on;
    bit caught;
    bit caught_with_reads;
    load_case("apart_blocks");
    u_ring.write_register(REG_SCRATCH, 32'h5A5A_0001, 1'b0);

    // ID reads keep the crossing busy. One cut by a reset, or taken before the
    // ring side sees the reset end, may be answered with error.
    reader_on = 1'b1;
    fork
      begin
        logic [31:0] value;
        bit          error;
        bit          answered;
        longint      issued;
        while (reader_on) begin
          issued = longint'($time);
          u_ring.access(1'b0, REG_ID, '0, EXPECT_ANY, 1'b0, '0, 1'b0, value, error, answered);
          if (answered && error) begin
            if (reset_start < 0 || (reset_end >= reset_start && issued > reset_end + longint'(ring_side_lag()))) begin
              fail("error response to an access outside a core reset");
            end
          end else if (answered && value !== id_value) begin
            fail($sformatf("ID reads 0x%08h around a core reset", value));
          end
          ring_cycles(2);
        end
      end
    join_none

    // The reset must land while reads are outstanding and a write burst is half sent
    caught            = 1'b0;
    caught_with_reads = 1'b0;
    for (int delay = 0; delay < 24 && !caught_with_reads; delay++) begin
      core_reset_trial(delay, 1'b1);
      caught            = caught || u_channel.dropped_half_write;
      caught_with_reads = u_channel.dropped_half_write && u_channel.dropped_reads > 0;
    end
    if (!caught) begin
      fail("no core reset caught a write burst half sent");
    end else if (!caught_with_reads) begin
      $display("note: no core reset caught reads outstanding together with a half-sent write burst");
    end
    reader_on = 1'b0;
    ring_cycles(50);
  endtask

  // Five thousand ring cycles of core reset with neighbour flits back to back.
  // Own requests among them must be refused at once and must not slow the
  // flits, and reads sent across the release must be performed from the
  // first ring cycle in which the ring side sees the reset end.
  task automatic long_core_reset();
    int unsigned tags [$];
    int unsigned tag;
    logic [31:0] value;
    bit          error;
    bit          answered;
    realtime     taken;
    realtime     released;
    realtime     ring_side_end;
    int          first_done;
    int          first_late;
    int unsigned reset_cycle;

    phase = "long core reset";
    u_ring.write_register(REG_SCRATCH, 32'h5A5A_0002, 1'b0);
    @(posedge core_clk);
    #(core_period_ns * 0.29);
    core_rst_n  = 1'b0;
    reset_start = longint'($time);
    reset_cycle = u_ring.cycle;
    ring_cycles(10);

    // Neighbour flits at full rate, an own write or read every 20th flit
    u_ring.one_at_a_time = 1'b0;
    for (int i = 0; i < 600; i++) begin
      if (i % 20 == 10) begin
        u_ring.post(i % 40 == 10, REG_SCRATCH, 32'hC0DE_0000 | i, 1, i % 40 != 10, 32'h0, 1'b0, 3, tag);
        tags.push_back(tag);
      end else begin
        u_ring.send_foreign(1);
      end
    end
    ring_cycles(20);
    rate_cycles = 0;
    rate_full   = 0;
    rate_window = 1'b1;
    ring_cycles(400);
    rate_window = 1'b0;
    if (rate_full != rate_cycles) begin
      fail($sformatf("flits moved in only %0d of %0d ring cycles during a core reset", rate_full, rate_cycles));
    end
    foreach (tags[i]) begin
      u_ring.collect(tags[i], value, error, answered, taken);
      if (!answered || !error) begin
        fail($sformatf("own access %0d during a core reset answered %0d with error %0d", i, answered, error));
      end
    end
    $display("core reset: flits in and out in %0d of %0d ring cycles, %0d own accesses refused within %0d ring cycles",
             rate_full, rate_cycles, tags.size(), u_ring.slowest_answer);
    tags.delete();
    while (u_ring.cycle < reset_cycle + 5000) begin
      @(posedge ring_clk);
    end

    // Two SCRATCH reads a ring cycle from the release on
    #(core_period_ns * 0.41);
    core_rst_n    = 1'b1;
    reset_end     = longint'($time);
    released      = $realtime;
    ring_side_end = released + ring_side_lag();
    phase         = "after long core reset";
    for (int i = 0; i < 12; i++) begin
      repeat (2) begin
        u_ring.post(1'b0, REG_SCRATCH, '0, EXPECT_ANY, 1'b1, 32'h0, 1'b0, 0, tag);
        tags.push_back(tag);
      end
      ring_cycles(1);
    end
    first_done = -1;
    first_late = -1;
    foreach (tags[i]) begin
      u_ring.collect(tags[i], value, error, answered, taken);
      if (!answered) begin
        fail($sformatf("read %0d after the core reset not answered", i));
      end
      if (!error && first_done < 0) begin
        first_done = i;
        $display("core reset: first read performed was taken %0.1f ns after core_rst_n rose, bound %0.1f ns",
                 taken - released, ring_side_lag());
      end
      if (taken >= ring_side_end && first_late < 0) begin
        first_late = i;
      end
    end
    if (first_late < 0) begin
      fail("no read was taken after the ring side could see the core reset end");
    end else if (first_done < 0 || first_done > first_late) begin
      fail($sformatf("read %0d, taken after the core reset ended, was not performed", first_late));
    end
    u_ring.one_at_a_time = 1'b1;
    wait_link();
    u_ring.write_register(REG_SCRATCH, 32'h5A5A_0003, 1'b0);
    u_ring.check_register(REG_SCRATCH, 32'h5A5A_0003, 1'b0);
  endtask

  // A second own request while the first is in progress is refused at once
  task automatic second_request();
    int unsigned first;
    int unsigned second;
    logic [31:0] value;
    bit          error;
    bit          answered;
    realtime     taken;
    phase                = "second own request";
    u_ring.one_at_a_time = 1'b0;
    u_ring.post(1'b0, REG_ID, '0, EXPECT_OK, 1'b1, id_value, 1'b0, 0, first);
    u_ring.post(1'b1, REG_SCRATCH, 32'hBAD0_0001, 1, 1'b0, '0, 1'b0, 3, second);
    u_ring.send_foreign(3);
    u_ring.collect(first, value, error, answered, taken);
    if (!answered || error || value !== id_value) begin
      fail($sformatf("first of two own requests answered %0d, error %0d, data 0x%08h", answered, error, value));
    end
    u_ring.collect(second, value, error, answered, taken);
    if (!answered || !error) begin
      fail($sformatf("second own request in progress answered %0d with error %0d", answered, error));
    end
    u_ring.one_at_a_time = 1'b1;
    u_ring.check_register(REG_SCRATCH, 32'h5A5A_0003, 1'b0);
  endtask

  // ==========================================================================
  // Ring-only work
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          error;
  } step_t;

  task automatic register_steps();
    step_t       steps [$];
    logic [31:0] data;
    bit          error;
    bit          answered;

    // Reset values
    steps.push_back('{1'b0, REG_CTRL, 32'h0, 1'b0});
    steps.push_back('{1'b0, REG_STATUS, STATUS_IDLE, 1'b0});
    for (int a = REG_TENSOR_BASE; a <= REG_SCRATCH; a++) begin
      steps.push_back('{1'b0, 8'(a), 32'h0, 1'b0});
    end
    for (int a = REG_TILE_BASE; a <= REG_TILE_HOLDS + TILES - 1; a++) begin
      steps.push_back('{1'b0, 8'(a), 32'h0, 1'b0});
    end

    // Read-write registers
    steps.push_back('{1'b1, REG_TENSOR_BASE, 32'h0ABC_DEF1, 1'b0});
    steps.push_back('{1'b1, REG_A_BASE, 32'h0123_4567, 1'b0});
    steps.push_back('{1'b1, REG_NUM_GROUPS, 32'h0000_1234, 1'b0});
    steps.push_back('{1'b1, REG_NUM_BLOCKS, 32'h0000_0042, 1'b0});
    steps.push_back('{1'b1, REG_SCRATCH, 32'hDEAD_BEEF, 1'b0});
    steps.push_back('{1'b1, REG_CTRL, 32'h0000_2A00, 1'b0});
    steps.push_back('{1'b0, REG_TENSOR_BASE, 32'h0ABC_DEF1, 1'b0});
    steps.push_back('{1'b0, REG_A_BASE, 32'h0123_4567, 1'b0});
    steps.push_back('{1'b0, REG_NUM_GROUPS, 32'h0000_1234, 1'b0});
    steps.push_back('{1'b0, REG_NUM_BLOCKS, 32'h0000_0042, 1'b0});
    steps.push_back('{1'b0, REG_SCRATCH, 32'hDEAD_BEEF, 1'b0});
    steps.push_back('{1'b0, REG_CTRL, 32'h0000_2A00, 1'b0});

    // Start with tile mask 0 is refused and starts nothing
    steps.push_back('{1'b1, REG_CTRL, 32'h0000_0001, 1'b1});
    steps.push_back('{1'b0, REG_STATUS, STATUS_IDLE, 1'b0});

    // Read-only and unmapped addresses
    steps.push_back('{1'b1, REG_ID, 32'h1234_5678, 1'b1});
    steps.push_back('{1'b1, REG_STATUS, 32'h0000_0003, 1'b1});
    steps.push_back('{1'b1, REG_TILE_BASE, 32'h0000_0055, 1'b1});
    steps.push_back('{1'b1, REG_READ_BEATS, 32'h0000_0055, 1'b1});
    steps.push_back('{1'b1, REG_JOB_CYCLES, 32'h0000_0055, 1'b1});
    steps.push_back('{1'b1, REG_CH_ERRORS, 32'h0000_0303, 1'b1});
    steps.push_back('{1'b1, REG_TILE_HOLDS + 8'd5, 32'h0000_0055, 1'b1});
    steps.push_back('{1'b0, REG_CH_ERRORS, 32'h0, 1'b0});
    steps.push_back('{1'b0, REG_ID, id_value, 1'b0});
    steps.push_back('{1'b0, REG_STATUS, STATUS_IDLE, 1'b0});
    steps.push_back('{1'b0, REG_TILE_BASE, 32'h0, 1'b0});
    steps.push_back('{1'b0, REG_JOB_CYCLES, 32'h0, 1'b0});
    for (int i = 0; i < 6; i++) begin
      logic [7:0] unmapped;
      unmapped = i == 0 ? 8'h08 : i == 1 ? 8'h0F : i == 2 ? 8'h31 : i == 3 ? 8'h3F : i == 4 ? 8'h80 : 8'hFF;
      steps.push_back('{1'b0, unmapped, 32'h0, 1'b1});
      steps.push_back('{1'b1, unmapped, 32'hFFFF_FFFF, 1'b1});
    end

    // Ring traffic alone
    for (int i = 0; i < 40; i++) begin
      data = next_random(random_state);
      steps.push_back('{1'b1, REG_SCRATCH, data, 1'b0});
      steps.push_back('{1'b0, REG_SCRATCH, data, 1'b0});
    end

    foreach (steps[i]) begin
      u_ring.access(steps[i].write, steps[i].addr, steps[i].data, steps[i].error, !steps[i].write,
                    steps[i].data, 1'b0, data, error, answered);
    end
  endtask

  // Writes that a running job refuses, then a write that it accepts
  task automatic busy_writes();
    logic [31:0] status;
    // Bit 4 depends on the first request and is judged against the pins
    u_ring.read_register(REG_STATUS, status, 1'b0);
    if ((status & 32'hFFFF_FFEF) !== 32'h0000_0005) begin
      fail($sformatf("STATUS 0x%08h right after start", status));
    end
    u_ring.write_register(REG_CTRL, {18'h0, ~tile_mask, 8'h01}, 1'b1);
    u_ring.write_register(REG_TENSOR_BASE, 32'h0000_0200, 1'b1);
    u_ring.write_register(REG_A_BASE, 32'h0000_0100, 1'b1);
    u_ring.write_register(REG_NUM_GROUPS, num_groups + 1, 1'b1);
    u_ring.write_register(REG_NUM_BLOCKS, num_blocks + 1, 1'b1);
    u_ring.write_register(REG_SCRATCH, 32'h1234_0000, 1'b0);
    u_ring.check_register(REG_CTRL, {18'h0, tile_mask, 8'h00}, 1'b0);
    u_ring.check_register(REG_TENSOR_BASE, 32'(tensor_base), 1'b0);
    u_ring.check_register(REG_A_BASE, 32'(a_base), 1'b0);
    u_ring.check_register(REG_NUM_GROUPS, num_groups, 1'b0);
    u_ring.check_register(REG_NUM_BLOCKS, num_blocks, 1'b0);
    u_ring.check_register(REG_SCRATCH, 32'h1234_0000, 1'b0);
  endtask

  // ==========================================================================
  // One whole job from a case
  // ==========================================================================
  task automatic run_case(input string name);
    load_case(name);
    if (test_name == "refill_stall") begin
      u_channel.set_withhold(32'(tensor_base), num_groups * num_blocks, withhold_cycles);
    end
    if (test_name == "ring_reset") begin
      u_ring.write_register(REG_SCRATCH, 32'h600D_F00D, 1'b0);
    end
    program_job();
    $display("FIGURE window_start_ns %0d", longint'($time));
    start_job();
    if (test_name == "partial_load") begin
      busy_writes();
    end
    if (job_mode inside {MODE_IN_FLIGHT, MODE_LINK_DROP, MODE_BREACH, MODE_PULSE_BREACH}) begin
      disturb_job(name);
      return;
    end
    if (job_mode == MODE_DRAIN_ORDER) begin
      open_writes_when_final();
    end
    case (job_mode)
      MODE_HOLD:  job_limit_cycles = longint'(plain_cycles[plain_key(name)]) + hold_length +
                                     2 * u_channel.req_credits + POLL_MARGIN;
      MODE_TIMED: job_limit_cycles = job_limit();
      MODE_HELD_READ: begin
        job_limit_cycles = job_limit() + HELD_READ_CYCLES;
        u_channel.set_hold(0, HELD_READ, HELD_READ_CYCLES);
      end
      default:    job_limit_cycles = 0;
    endcase
    fork
      wait_done();
      if (test_name == "ring_reset") begin
        ring_reset_during_job();
      end
      if (job_mode == MODE_HOLD) begin
        hold_with_reads(hold_length);
      end
    join
    $display("FIGURE window_end_ns %0d", longint'($time));
    if (!job_ended) begin
      job_limit_cycles = 0;
      core_reset_pulse({"after a hung ", name});
      return;
    end
    check_memory();
    check_counters();
    check_tile_figures();
    report_job(name);
    job_limit_cycles = 0;
  endtask

  task automatic require_figure(input int unsigned least);
    if (figure < least) begin
      fail($sformatf("nonzeros_per_kcycle %0d below %0d", figure, least));
    end
  endtask

  // Each header read stops the request credits for withhold_cycles, so the
  // block's tensor and refill reads go out when the hold ends and the next
  // header follows them. Every block change then waits for the hold plus two
  // cycles a read of the next block, less the block's own slots. That order
  // holds while the tiles have left block s-1 before header s+1 lands, so
  // that refill s+1 finds its token. With less margin the next header can
  // take the offer register first, once, and refill s+1 then also waits for
  // that header's hold and the next block's tensor reads.
  task automatic check_credit_holds();
    logic [511:0] header;
    int unsigned  slot;
    int unsigned  blocks;
    int unsigned  reads [$];
    int unsigned  tensor_reads;
    int           margin;
    int           least_margin;
    int           wait_cycles;
    int           expected_slots [0:TILES-1];
    int           overtake_slots;
    int           slots;
    bit           exact;
    real          expected_figure;
    real          lowest_figure;
    slot         = 16 / lanes;
    blocks       = num_groups * num_blocks;
    tensor_reads = 0;
    for (int unsigned s = 0; s < blocks; s++) begin
      header = u_channel.mem[32'(tensor_base) + s];
      reads.push_back(header[32 * HEADER_B_PAIRS +: 32] + header[32 * HEADER_C_PAIRS +: 32]);
      for (int t = 0; t < TILES; t++) begin
        reads[s] += header[32 * header_segment_bursts(t) +: 16];
        tensor_reads += header[32 * header_segment_bursts(t) +: 16];
      end
    end

    // Waits of each tile at the mean block of its own nonzeros
    least_margin = 1 << 30;
    for (int t = 0; t < TILES; t++) begin
      expected_slots[t] = 0;
      for (int unsigned s = 1; s < blocks; s++) begin
        margin = int'(withhold_cycles) + 2 * int'(reads[s]) - int'(slot * nnz_tile[t] / blocks);
        if (tile_mask[t] && margin < least_margin) begin
          least_margin = margin;
        end
        wait_cycles = margin > 0 ? margin : 0;
        expected_slots[t] += wait_cycles;
      end
      expected_slots[t] = expected_slots[t] / int'(slot);
    end
    exact          = least_margin >= TOKEN_MARGIN + LATENCY_SPREAD;
    overtake_slots = exact ? 0 : (int'(withhold_cycles) + 2 * int'(tensor_reads / blocks)) / int'(slot);

    expected_figure = 0.0;
    lowest_figure   = 0.0;
    if (u_channel.withholds != blocks) begin
      fail($sformatf("%0d credit holds for %0d headers", u_channel.withholds, blocks));
    end
    for (int t = 0; t < TILES; t++) begin
      if (!tile_mask[t]) begin
        continue;
      end
      slots = int'(tile_cycles[t] / slot) - int'(tile_retired[t]) - int'(tile_holds[t]);
      if (tile_stalls[t] != 0 || tile_holds[t] != 0) begin
        fail($sformatf("tile %0d held %0d slots for a bank queue and %0d for the interlock behind credit holds", t,
                       tile_stalls[t], tile_holds[t]));
      end
      if (slots > expected_slots[t] + overtake_slots + int'(num_blocks) ||
          slots < expected_slots[t] - int'(num_blocks)) begin
        fail($sformatf("tile %0d has %0d idle slots, %0d to %0d expected within %0d", t, slots, expected_slots[t],
                       expected_slots[t] + overtake_slots, num_blocks));
      end
      expected_figure += 1000.0 * real'(nnz_tile[t]) / real'(slot * (nnz_tile[t] + expected_slots[t]));
      lowest_figure   += 1000.0 * real'(nnz_tile[t]) / real'(slot * (nnz_tile[t] + expected_slots[t] + overtake_slots));
    end
    if (real'(figure) > 1.01 * expected_figure || real'(figure) < 0.99 * lowest_figure) begin
      fail($sformatf("nonzeros_per_kcycle %0d, %0.0f to %0.0f expected within 1%%", figure, lowest_figure,
                     expected_figure));
    end
    $display("refill stall: %0d cycles of credit hold after each of %0d headers, %0d reads in block 1, %0d idle slots in tile 0 and nonzeros_per_kcycle %0.0f expected, least margin %0d cycles%s",
             withhold_cycles, u_channel.withholds, reads[blocks > 1 ? 1 : 0], expected_slots[0], expected_figure,
             least_margin, exact ? "" : $sformatf(", up to %0d more slots and a figure down to %0.0f where a header overtakes a refill",
                                                  overtake_slots, lowest_figure));
  endtask

  task automatic require_holds(input bit wanted);
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t] && wanted && tile_holds[t] == 0) begin
        fail($sformatf("tile %0d held no slot for the drain interlock", t));
      end
      if (tile_mask[t] && !wanted && tile_holds[t] != 0) begin
        fail($sformatf("tile %0d held %0d slots for the drain interlock", t, tile_holds[t]));
      end
    end
  endtask

  // ==========================================================================
  // Channel settings
  // ==========================================================================
  task automatic idle_core_reset();
    phase      = "core reset for new credits";
    core_rst_n = 1'b0;
    core_cycles(20);
    #(core_period_ns * 0.41);
    core_rst_n = 1'b1;
    #(ring_side_lag());
    wait_link();
    u_ring.check_register(REG_STATUS, STATUS_IDLE, 1'b0);
  endtask

  // New credit counts are granted only at the next rise of ch_link_up
  task automatic set_channel(input int unsigned minimum, input int unsigned spread, input int unsigned requests,
                             input int unsigned write_return_least);
    bit regrant;
    regrant = requests != u_channel.req_credits;
    u_channel.set_channel(minimum, spread, requests, WR_CREDITS, write_return_least);
    if (regrant) begin
      idle_core_reset();
    end
    $display("channel controller: latency %0d to %0d cycles, %0d request credits, %0d write-beat credits, write slots back %0d to %0d cycles after the last beat",
             minimum, minimum + spread, requests, WR_CREDITS, write_return_least, WRITE_RETURN);
  endtask

  // Drain order: the controller returns no write-beat slot until every tile
  // has retired all its nonzeros and every tensor read of the job has been
  // answered. The walker has then left each segment, every row is final
  // 66 cycles later at most (Batna-MTTKRP Cluster Specification, Section
  // 7.2), and its drain request is up when the slots come. Two slots then
  // circulate for the first DRAIN_ORDER_ROWS rows, and all of them after.
  task automatic open_writes_when_final();
    logic [31:0] count;
    bit          retired_all;
    int unsigned bursts;
    phase  = {"drain order ", case_name};
    bursts = 0;
    for (int t = 0; t < TILES; t++) begin
      bursts += tile_mask[t] ? segment_bursts[t] : 0;
    end
    retired_all = 1'b0;
    while (!retired_all) begin
      if (core_cycle > start_cycle + DRAIN_ORDER_LIMIT) begin
        fail($sformatf("tiles still retiring %0d cycles after the start with no write-beat slot", DRAIN_ORDER_LIMIT));
        u_channel.wr_limit = u_channel.WR_UNLIMITED;
        return;
      end
      retired_all = tensor_reads == bursts && u_channel.reads_outstanding() == 0;
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t]) begin
          u_ring.read_register(REG_TILE_BASE + 8'(4 * t + 3), count, 1'b0);
          retired_all &= count == nnz_tile[t];
        end
      end
    end
    core_cycles(FINAL_WAIT);
    if (write_order.size() != 0) begin
      fail($sformatf("%0d write requests before any write-beat slot was returned", write_order.size()));
    end
    $display("drain order: two write-beat slots at a time from core cycle %0d, %0d cycles after the start",
             core_cycle, core_cycle - start_cycle);
    u_channel.wr_limit = ROW_WRITE_BEATS;
    while (write_order.size() < DRAIN_ORDER_ROWS && core_cycle < start_cycle + DRAIN_ORDER_LIMIT) begin
      core_cycles(1);
    end
    if (write_order.size() < DRAIN_ORDER_ROWS) begin
      fail($sformatf("%0d of the first %0d rows written %0d cycles after the start", write_order.size(),
                     DRAIN_ORDER_ROWS, DRAIN_ORDER_LIMIT));
    end
    u_channel.wr_limit = u_channel.WR_UNLIMITED;
  endtask

  // The first DRAIN_ORDER_ROWS writes, each going to the next tile after the
  // previous write's tile that still has rows left, and every row once
  task automatic check_drain_order();
    int unsigned left [TILES];
    int unsigned total;
    int          previous;
    int          expected;
    int          tile;
    phase = "drain order";
    total = 0;
    for (int t = 0; t < TILES; t++) begin
      left[t] = tile_mask[t] ? num_groups * ROWS_PER_TILE : 0;
      total  += left[t];
    end
    previous = -1;
    foreach (write_order[i]) begin
      tile = write_order[i];
      if (i >= DRAIN_ORDER_ROWS) begin
        break;
      end
      if (tile < 0 || tile >= TILES || left[tile] == 0) begin
        fail($sformatf("write %0d goes to tile %0d, which has no row left", i, tile));
        return;
      end
      if (previous >= 0) begin
        expected = previous;
        do begin
          expected = (expected + 1) % TILES;
        end while (left[expected] == 0);
        if (tile != expected) begin
          fail($sformatf("write %0d goes to tile %0d after tile %0d, where round robin gives tile %0d", i, tile,
                         previous, expected));
          return;
        end
      end
      left[tile]--;
      previous = tile;
    end
    if (write_order.size() != total) begin
      fail($sformatf("%0d row writes, %0d expected", write_order.size(), total));
      return;
    end
    $display("drain order: the first %0d of %0d rows in tile rotation from tile %0d", DRAIN_ORDER_ROWS, total,
             write_order.size() > 0 ? write_order[0] : -1);
  endtask

  // ==========================================================================
  // Core reset with reads in flight, then a job at once
  // ==========================================================================
  // A one-cycle reset pulse while the reads in flight use every request
  // credit. Those reads still complete at their drawn latency in the model,
  // so none of their beats may come after ch_link_up has risen again.
  task automatic reset_with_reads();
    int unsigned waited;
    load_case("full_load");
    program_job();
    start_job();
    phase  = "core reset with reads in flight";
    waited = 0;
    // Credits in transit back to the cluster keep a few of the 84 out of use
    while (u_channel.reads_outstanding() < REQ_CREDITS - 6 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_channel.reads_outstanding() < REQ_CREDITS - 6) begin
      fail($sformatf("at most %0d reads outstanding in %0d cycles, %0d expected", u_channel.max_reads_outstanding,
                     waited, REQ_CREDITS - 6));
    end
    #(core_period_ns * 0.29);
    core_rst_n  = 1'b0;
    reset_start = longint'($time);
    core_cycles(1);
    #(core_period_ns * 0.5);
    core_rst_n = 1'b1;
    reset_end  = longint'($time);
    while (ch_link_up !== 1'b0) begin
      @(posedge core_clk);
    end
    job_active = 1'b0;
    #(ring_side_lag());
    $display("core reset pulse with %0d reads outstanding", u_channel.dropped_reads);
    phase = "job after a reset pulse";
    run_case("small");
    if (u_channel.stale_beats != 0) begin
      fail($sformatf("%0d beats of reads from before the reset arrived after ch_link_up rose", u_channel.stale_beats));
    end
  endtask

  // ==========================================================================
  // Controller timings that the read-beat credits must absorb
  // ==========================================================================
  localparam int HOLD_DELAY     = 3000;
  localparam int SPREAD_MAX     = 400;
  localparam int SKIP_PERCENT   = 50;
  localparam int SLOW_REACTION  = 12;
  localparam int LAND_BEATS     = 16;
  localparam int ASSUMED_MAX    = LATENCY_MIN + LATENCY_SPREAD;
  localparam int JOB_TAIL       = 3000;
  localparam int POLL_MARGIN    = 200;
  localparam int LANDING_WANTED = 8;
  localparam int DROP_HOLD      = 300;
  localparam int BREACH_HOLD    = 500;
  localparam int BREACH_QUIET   = 200;
  localparam int BREACH_WAIT    = 40000;

  // Cycles from a beat ahead of its credit to the CH_ERRORS read
  localparam int EARLY_SETTLE = 64;

  // One read of tile 0 held, so that the reads behind it come back to back
  localparam int HELD_READ        = 30;
  localparam int HELD_READ_CYCLES = 60;

  // Drain order: one row's write-beat slots at a time, once every row is final
  localparam int ROW_WRITE_BEATS   = 2;
  localparam int FINAL_WAIT        = 500;
  localparam int DRAIN_ORDER_ROWS  = 60;
  localparam int DRAIN_ORDER_LIMIT = 20000;

  // Job cycles of each image without a hold, kept for the hold runs of the
  // same simulation
  int unsigned plain_cycles [string];
  int unsigned plain_figure [string];

  function automatic string plain_key(input string name);
    return $sformatf("%s/%02h/%0d", name, tile_mask, u_channel.reaction);
  endfunction

  // Hang limit of a job: twice the busiest tile's walker time and the start
  // and drain, slowed as the request credits' read rate falls with the
  // longest latency and as beats are skipped
  function automatic longint job_limit();
    longint busiest;
    longint limit;
    int     latency_max;
    busiest     = 0;
    latency_max = u_channel.latency_min + u_channel.latency_spread;
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t] && nnz_tile[t] > busiest) begin
        busiest = nnz_tile[t];
      end
    end
    limit = 2 * (busiest * (16 / lanes) + JOB_TAIL);
    if (latency_max > ASSUMED_MAX) begin
      limit = limit * (latency_max + 5) / (ASSUMED_MAX + 5);
    end
    return limit * 100 / (100 - u_channel.skip_percent) + 2 * u_channel.req_credits;
  endfunction

  // Core reset of 20 cycles, then the state that a clean start needs, read
  // as soon as the ring side sees the reset end
  task automatic core_reset_pulse(input string label);
    logic [31:0] status;
    #(core_period_ns * 0.37);
    phase      = {"core reset ", label};
    core_rst_n = 1'b0;
    core_cycles(20);
    job_active = 1'b0;
    u_channel.set_hold(0, 0, 0);
    u_channel.breach_armed = 1'b0;
    u_channel.stray_armed  = 1'b0;
    u_channel.early_mode   = u_channel.EARLY_OFF;
    #(core_period_ns * 0.52);
    core_rst_n = 1'b1;
    #(ring_side_lag());
    u_ring.check_register(REG_CH_ERRORS, 32'h0, 1'b1);
    u_ring.read_register(REG_STATUS, status, 1'b0);
    if (status[4:0] & 5'b11011) begin
      fail($sformatf("STATUS 0x%08h after the core reset", status));
    end
    phase = {"after ", label};
  endtask

  // Hold of every answer from HOLD_DELAY cycles after the start
  task automatic start_hold(input int unsigned cycles);
    while (core_cycle < start_cycle + HOLD_DELAY && job_active) begin
      @(posedge core_clk);
    end
    u_channel.set_hold(u_channel.cycle + 1, 0, cycles);
  endtask

  // The same hold, with the host reading STATUS and READ_BEATS twice inside
  // it. Polls stop POLL_CLEAR cycles ahead so that none is in flight when the
  // hold begins.
  localparam int POLL_CLEAR = 200;

  task automatic hold_with_reads(input int unsigned cycles);
    logic [31:0] status;
    logic [31:0] beats_first;
    logic [31:0] beats_second;
    while (core_cycle < start_cycle + HOLD_DELAY - POLL_CLEAR && job_active) begin
      @(posedge core_clk);
    end
    poll_pause = 1'b1;
    start_hold(cycles);
    while (!u_channel.in_hold() && job_active) begin
      @(posedge core_clk);
    end
    u_ring.read_register(REG_STATUS, status, 1'b0);
    u_ring.read_register(REG_READ_BEATS, beats_first, 1'b0);
    u_ring.read_register(REG_READ_BEATS, beats_second, 1'b0);
    poll_pause = 1'b0;
    if (!u_channel.in_hold()) begin
      fail($sformatf("STATUS and READ_BEATS not read inside the hold of %0d cycles", cycles));
      return;
    end
    $display("%s %s mask %06b: STATUS 0x%08h and READ_BEATS %0d, then %0d, inside the hold with %0d reads outstanding",
             test_name, case_name, tile_mask, status, beats_first, beats_second, u_channel.reads_outstanding());
    if (status[0] !== 1'b1 || status[4] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h inside a hold of every answer, busy and rd_wait expected", status));
    end
    if (beats_first !== beats_second) begin
      fail($sformatf("READ_BEATS moved from %0d to %0d inside a hold of every answer", beats_first, beats_second));
    end
  endtask

  // ==========================================================================
  // Controller that stops answering
  // ==========================================================================
  localparam int STOP_READ     = 12;
  localparam int STOP_SETTLE   = 300;
  localparam int STOP_INTERVAL = 4000;

  // No read from the job's read STOP_READ on is answered. The host sees the
  // job busy, reads waiting on the controller and READ_BEATS standing still,
  // then resets the core and runs a job as soon as the link is up.
  task automatic controller_stop();
    logic [31:0] status_first;
    logic [31:0] status_second;
    logic [31:0] beats_first;
    logic [31:0] beats_second;
    longint      first_cycle;
    int unsigned waited;
    load_case("small");
    program_job();
    start_job();
    phase = "controller stop";
    u_channel.stop_answers(STOP_READ);
    waited = 0;
    while (!u_channel.hold_begun && waited < JOB_TAIL) begin
      @(posedge core_clk);
      waited++;
    end
    if (!u_channel.hold_begun) begin
      fail($sformatf("read %0d of the job not due within %0d cycles of the start", STOP_READ, JOB_TAIL));
    end

    core_cycles(STOP_SETTLE);
    u_ring.read_register(REG_STATUS, status_first, 1'b0);
    u_ring.read_register(REG_READ_BEATS, beats_first, 1'b0);
    first_cycle = core_cycle;
    core_cycles(STOP_INTERVAL);
    u_ring.read_register(REG_READ_BEATS, beats_second, 1'b0);
    u_ring.read_register(REG_STATUS, status_second, 1'b0);
    $display("controller stop: no answer from read %0d on, %0d reads outstanding; STATUS 0x%08h then 0x%08h, READ_BEATS %0d then %0d, %0d cycles apart",
             STOP_READ, u_channel.reads_outstanding(), status_first, status_second, beats_first, beats_second,
             core_cycle - first_cycle);
    if (u_channel.reads_outstanding() == 0) begin
      fail("no read outstanding at the stopped controller");
    end
    if (status_first !== 32'h0000_0015 || status_second !== 32'h0000_0015) begin
      fail($sformatf("STATUS 0x%08h and 0x%08h while the controller answers nothing, busy, link-up and rd_wait expected",
                     status_first, status_second));
    end
    if (beats_first !== beats_second || beats_first != u_channel.beats_sent - beats_at_start) begin
      fail($sformatf("READ_BEATS %0d and %0d while the controller answers nothing, %0d beats sent", beats_first,
                     beats_second, u_channel.beats_sent - beats_at_start));
    end

    core_reset_pulse("controller stop");
    wait_link();
    u_ring.check_register(REG_STATUS, STATUS_IDLE, 1'b0);
    run_case("small");
  endtask

  // ==========================================================================
  // Job results by mode
  // ==========================================================================
  // A hold of H cycles: the cluster goes on issuing reads until its C request
  // credits are in use, so at most 2C beats wait when the hold ends, and they
  // follow at one beat a cycle. Every later beat, credit and request moves by
  // at most H + 2C cycles, and so does the job's end.
  task automatic report_job(input string name);
    string       key;
    longint      lost;
    int unsigned bound;
    int unsigned caught_up;
    logic [31:0] status;
    logic [31:0] errors_read;
    key = plain_key(name);
    case (job_mode)
      MODE_BASELINE: begin
        plain_cycles[key] = job_cycles;
        plain_figure[key] = figure;
      end
      MODE_HOLD: begin
        bound     = hold_length + 2 * u_channel.req_credits;
        lost      = longint'(job_cycles) - longint'(plain_cycles[key]);
        caught_up = u_channel.hold_caught_up > u_channel.hold_from + hold_length ?
                    u_channel.hold_caught_up - u_channel.hold_from - hold_length : 0;
        $display("%s %s mask %06b: hold of %0d cycles from job cycle %0d, %0d reads held, caught up %0d cycles after the hold, reaction %0d cycles",
                 test_name, name, tile_mask, hold_length, HOLD_DELAY, u_channel.hold_reads, caught_up,
                 u_channel.reaction);
        $display("%s %s mask %06b: JOB_CYCLES %0d against %0d without the hold, %0d cycles lost, bound H + 2C = %0d; nonzeros_per_kcycle %0d against %0d",
                 test_name, name, tile_mask, job_cycles, plain_cycles[key], lost, bound, figure, plain_figure[key]);
        if (u_channel.hold_reads == 0) begin
          fail("the hold caught no read");
        end
        if (lost > longint'(bound)) begin
          fail($sformatf("a hold of %0d cycles cost %0d cycles, more than H + 2C = %0d", hold_length, lost, bound));
        end
        u_channel.set_hold(0, 0, 0);
      end
      MODE_TIMED, MODE_HELD_READ: begin
        if (job_mode == MODE_HELD_READ) begin
          $display("%s %s: read %0d held %0d cycles, %0d reads answered back to back behind it", test_name, name,
                   HELD_READ, HELD_READ_CYCLES, u_channel.hold_reads);
          if (u_channel.hold_reads == 0) begin
            fail("the held read kept no read behind it");
          end
          u_channel.set_hold(0, 0, 0);
        end
        $display("%s %s mask %06b: nonzeros_per_kcycle %0d, JOB_CYCLES %0d within %0d, latency %0d to %0d cycles, mean %0.1f, reaction %0d cycles, %0d of %0d beat cycles skipped",
                 test_name, name, tile_mask, figure, job_cycles, job_limit_cycles, u_channel.min_latency_seen,
                 u_channel.max_latency_seen,
                 u_channel.latency_count > 0 ? real'(u_channel.latency_sum) / real'(u_channel.latency_count) : 0.0,
                 u_channel.reaction, u_channel.skipped_beats, u_channel.skipped_beats + u_channel.beats_sent -
                 beats_at_start);
      end

      // A beat against a credit after the job's last read
      MODE_STRAY: begin
        phase                 = "stray beat";
        u_channel.stray_armed = 1'b1;
        core_cycles(4 * LAND_BEATS);
        u_ring.read_register(REG_CH_ERRORS, errors_read, 1'b0);
        u_ring.read_register(REG_STATUS, status, 1'b0);
        $display("%s: %0d stray beat against a credit after the job, STATUS 0x%08h, CH_ERRORS 0x%08h", test_name,
                 u_channel.stray_beats, status, errors_read);
        if (u_channel.stray_beats != 1) begin
          fail("the controller model sent no stray beat");
        end
        if (errors_read !== 32'h1 || status[3] !== 1'b1) begin
          fail($sformatf("CH_ERRORS 0x%08h and STATUS 0x%08h after a stray beat, bit 0 alone and ch_error expected",
                         errors_read, status));
        end
        core_reset_pulse("after a stray beat");
      end
      MODE_CLEAN: begin
        if (u_channel.stale_beats != 0) begin
          fail($sformatf("%0d beats of reads from before the reset arrived after ch_link_up rose",
                         u_channel.stale_beats));
        end
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Jobs cut by a core reset or a protocol breach
  // ==========================================================================
  // Each starts with a hold, so that its catch-up brings beats back to back.
  // reset_in_flight resets once the controller holds beats that it has no
  // credit for while the cluster has not granted again the entries of at
  // least 8 beats sent to it, 5 at full load. link_drop resets after beats on 8 cycles in a
  // row with 32 more due, and the controller then returns the reads that it
  // had sent to the DRAM while the link is low, with request and write-beat
  // credit pulses, none of which may count. credit_breach sends one beat when
  // it holds no credit, which lone nonzeros at two tiles bring about because
  // their beats leave the landing queue slower than they arrive. early_beat
  // sends it in the cycle of a ch_rd_credit pulse instead, and then holds
  // every answer, so that CH_ERRORS shows this beat's outcome alone.
  task automatic disturb_job(input string name);
    longint      limit;
    bit          caught;
    int unsigned landing;
    int unsigned waiting;
    int unsigned most_landing;
    int unsigned wanted;
    int unsigned dropped;
    logic [31:0] status;
    logic [31:0] errors_read;
    bit          error;
    bit          answered;
    int unsigned quiet;
    phase = $sformatf("%s %s", test_name, name);
    u_channel.late_beats = job_mode == MODE_LINK_DROP;
    start_hold(job_mode == MODE_LINK_DROP ? DROP_HOLD : BREACH_HOLD);
    while (!u_channel.hold_begun || u_channel.in_hold()) begin
      @(posedge core_clk);
    end

    limit   = core_cycle + 4 * 2 * u_channel.req_credits;
    caught  = 1'b0;
    landing      = 0;
    waiting      = 0;
    most_landing = 0;

    // Full-load beats leave the landing queue as they arrive, so the catch-up
    // keeps only the credit loop's D + 4 entries ungranted, five at D = 1
    wanted = name == "full_load" ? u_channel.reaction + 4 : LANDING_WANTED;
    if (job_mode == MODE_BREACH) begin
      u_channel.breach_armed = 1'b1;
      status                 = '0;
      while (status[3] !== 1'b1 && core_cycle < limit) begin
        u_ring.access(1'b0, REG_STATUS, '0, EXPECT_OK, 1'b0, '0, 1'b0, status, error, answered);
      end
      u_ring.read_register(REG_CH_ERRORS, errors_read, 1'b0);
      $display("%s %s mask %06b: %0d beat without a credit %0d cycles after the hold, STATUS 0x%08h, CH_ERRORS 0x%08h",
               test_name, name, tile_mask, u_channel.breach_beats,
               u_channel.breach_cycle - u_channel.hold_from - BREACH_HOLD, status, errors_read);
      if (u_channel.breach_beats != 1) begin
        fail("the controller model found no cycle in which it held no credit");
      end
      if (status[3] !== 1'b1) begin
        fail("STATUS.ch_error not set by a beat without a read-beat credit");
      end
      if (errors_read[2] !== 1'b1) begin
        fail($sformatf("CH_ERRORS 0x%08h lacks bit 2 after a beat without a read-beat credit", errors_read));
      end

      // The dropped beat leaves one read a beat short at the cluster, so once
      // the controller owes nothing STATUS.rd_wait must still be set
      limit = core_cycle + BREACH_WAIT;
      quiet = 0;
      while (quiet < BREACH_QUIET && core_cycle < limit) begin
        @(posedge core_clk);
        quiet = u_channel.reads_outstanding() == 0 && ch_req_valid !== 1'b1 ? quiet + 1 : 0;
      end
      u_ring.read_register(REG_STATUS, status, 1'b0);
      $display("%s %s mask %06b: STATUS 0x%08h with the controller quiet for %0d cycles after the dropped beat",
               test_name, name, tile_mask, status, quiet);
      if (quiet < BREACH_QUIET) begin
        fail($sformatf("the controller still owed beats %0d cycles after a dropped beat", BREACH_WAIT));
      end else if (status[4] !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h once the controller owes nothing after a beat dropped at the pins, rd_wait expected",
                       status));
      end
    end else if (job_mode == MODE_PULSE_BREACH) begin
      dropped               = pin_dropped_beats;
      u_channel.early_beats = 0;
      u_channel.early_mode  = u_channel.EARLY_PULSE_DUE;
      while (u_channel.early_beats == 0 && core_cycle < limit) begin
        @(posedge core_clk);
      end
      core_cycles(EARLY_SETTLE);
      u_ring.read_register(REG_CH_ERRORS, errors_read, 1'b0);
      u_ring.read_register(REG_STATUS, status, 1'b0);
      $display("%s %s mask %06b: %0d beat in the cycle of a ch_rd_credit pulse with no credit held and %0d reads outstanding, STATUS 0x%08h, CH_ERRORS 0x%08h",
               test_name, name, tile_mask, u_channel.early_beats, u_channel.reads_outstanding(), status, errors_read);
      if (u_channel.early_beats != 1) begin
        fail("the controller model found no credit pulse while it held no credit and a beat was due");
      end else if (pin_dropped_beats != dropped + 1) begin
        fail($sformatf("%0d beats at the pins with no read-beat credit held, 1 expected", pin_dropped_beats - dropped));
      end
      if (errors_read !== 32'h4 || status[3] !== 1'b1) begin
        fail($sformatf("CH_ERRORS 0x%08h and STATUS 0x%08h after a beat in the cycle of its credit's pulse, bit 2 alone and ch_error expected",
                       errors_read, status));
      end
    end else begin
      while (!caught && core_cycle < limit) begin
        @(posedge core_clk);
        #0.01;
        landing = u_channel.beats_landing();
        waiting = u_channel.beats_due();
        if (job_mode == MODE_IN_FLIGHT) begin
          if (waiting > u_channel.usable_credits() && landing > most_landing) begin
            most_landing = landing;
          end
          caught = landing >= wanted && waiting > u_channel.usable_credits();
        end else begin
          caught = u_channel.beat_run >= 8 && waiting >= 2 * LAND_BEATS;
        end
      end
      if (!caught) begin
        fail(job_mode == MODE_IN_FLIGHT ?
             $sformatf("the catch-up never left %0d beats ungranted while beats waited for credits, %0d at most",
                       wanted, most_landing) :
             "no run of 8 beats with 32 more due in the catch-up of a hold");
      end
      $display("%s %s mask %06b: core reset with %0d beats due in the controller, %0d usable credits, %0d beats sent and not granted again, %0d reads outstanding",
               test_name, name, tile_mask, waiting, u_channel.usable_credits(), landing, u_channel.reads_outstanding());
    end
    core_reset_pulse({test_name, " ", name});

    if (job_mode == MODE_LINK_DROP) begin
      wait_link();
      u_channel.late_beats = 1'b0;
      u_ring.check_register(REG_CH_ERRORS, 32'h0, 1'b0);
      $display("%s %s mask %06b: ch_link_up fell after beats on %0d cycles in a row, with %0d reads and %0d beats due; %0d beats sent while the link was low",
               test_name, name, tile_mask, u_channel.fall_beat_run, u_channel.dropped_reads,
               u_channel.dropped_beats, u_channel.late_sent);
      if (u_channel.fall_beat_run == 0) begin
        fail("no beat in the cycle before ch_link_up fell");
      end
      if (u_channel.late_sent == 0) begin
        fail("no beat sent while ch_link_up was low");
      end
    end
  endtask

  // ==========================================================================
  // Read beats ahead of the first credit
  // ==========================================================================
  // After a core reset the controller holds no read-beat credit until the
  // cycle after the first ch_rd_credit pulse. A beat in the rise cycle of
  // ch_link_up, or in the cycle of that pulse, is dropped at the pins with
  // CH_ERRORS bit 2 alone, and the cluster pulses no more than its 16 credits.
  task automatic early_beat_trial(input int unsigned mode, input int unsigned reset_cycles);
    logic [31:0] errors_read;
    logic [31:0] status;
    int unsigned dropped;
    int unsigned pulses;
    int          offset;
    int          wanted;
    string       label;
    label   = mode == u_channel.EARLY_RISE ? "rise cycle of ch_link_up" : "cycle of the first ch_rd_credit pulse";
    wanted  = mode == u_channel.EARLY_RISE ? 0 : 1;
    phase   = {"early beat in the ", label};
    dropped = pin_dropped_beats;
    u_channel.early_beats = 0;
    u_channel.early_mode  = mode;

    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    core_cycles(reset_cycles);
    #(core_period_ns * 0.52);
    core_rst_n = 1'b1;
    #(ring_side_lag());
    wait_link();
    core_cycles(LAND_BEATS + EARLY_SETTLE);

    u_ring.read_register(REG_CH_ERRORS, errors_read, 1'b0);
    u_ring.read_register(REG_STATUS, status, 1'b0);
    pulses = u_channel.credits_received - u_channel.rise_credits;
    offset = int'(u_channel.early_cycle) - int'(u_channel.rise_cycle);
    $display("early beat: core reset of %0d cycles, beat %0d cycles after ch_link_up rose, %0d ch_rd_credit pulses, STATUS 0x%08h, CH_ERRORS 0x%08h",
             reset_cycles, offset, pulses, status, errors_read);
    if (u_channel.early_beats != 1 || offset != wanted) begin
      fail($sformatf("the controller model sent %0d beats, %0d cycles after the rise, where one in the %s is wanted",
                     u_channel.early_beats, offset, label));
    end else if (pin_dropped_beats != dropped + 1) begin
      fail($sformatf("%0d beats at the pins with no read-beat credit held, 1 expected", pin_dropped_beats - dropped));
    end
    if (errors_read !== 32'h4 || status !== 32'h0000_000C) begin
      fail($sformatf("CH_ERRORS 0x%08h and STATUS 0x%08h after a beat in the %s, bit 2 alone and ch_error expected",
                     errors_read, status, label));
    end
    if (pulses != LAND_BEATS) begin
      fail($sformatf("%0d ch_rd_credit pulses after the rise of ch_link_up, %0d expected", pulses, LAND_BEATS));
    end
    core_reset_pulse("after an early beat");
    wait_link();
  endtask

  // Cases of a run, with their tile mask and mode
  task automatic add_case(input string name, input logic [5:0] mask, input job_mode_t mode);
    cases.push_back(name);
    case_masks.push_back(mask);
    case_modes.push_back(mode);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_test();
    bit traffic;
    phase = test_name;
    u_channel.configure(seed, test_name == "random" ? 20 : 3);
    u_ring.configure(seed, test_name == "random" ? 70 : test_name == "ring_reset" ? 50 : 100);
    if (test_name == "slow_channel" || test_name == "low_density_slow") begin
      set_channel(SLOW_LATENCY_MIN, LATENCY_SPREAD, SLOW_REQ_CREDITS, WRITE_RETURN);
    end else begin
      set_channel(LATENCY_MIN, LATENCY_SPREAD, REQ_CREDITS, 1);
    end
    u_channel.set_beats(1, 0);
    mask_override = '0;

    // Random runs draw the controller's reaction to a credit and skip beats
    if (test_name == "random") begin
      u_channel.set_beats(1 + next_random(random_state) % SLOW_REACTION, 10);
    end

    case_masks.delete();
    case_modes.delete();
    case (test_name)
      "full_load", "slow_channel": cases = '{"full_load"};
      "partial_load":  cases = '{"partial_load"};
      "idle", "core_reset": cases.delete();
      "refresh_500", "refresh_1000", "latency_spread", "beat_delay", "reset_in_flight", "link_drop",
      "credit_breach", "drain_order", "ctrl_stop", "early_beat": cases.delete();
      "ring_reset":    cases = '{"small"};
      "refill":        cases = '{"refill"};
      "apart_blocks":  cases = '{"apart_blocks", "empty_slices", "odd_blocks"};
      "special":       cases = '{"special"};
      // The first random run also takes a second case of the dense kind
      "random":        cases = seed == 1 ? '{"random_3", "random_1"} : '{$sformatf("random_%0d", seed)};
      "unbalanced":    cases = '{"unbalanced"};
      "low_density", "low_density_slow", "refill_stall": cases = '{"low_density"};
      "drain_overlap": cases = '{"drain_overlap", "short_slice", "heavy_slice"};
      "final_delay":   cases = '{"final_delay"};
      "drain_behind_tensor": cases = '{"drain_behind_tensor"};
      "many_groups":   cases = '{"many_groups"};
      "group_change":  cases = '{"group_change"};
      "small_blocks":  cases = '{"small_blocks_90", "small_blocks_140"};
      "low_density_groups": cases = '{"low_density_groups"};
      "spread_load":   cases = '{"spread_load_1", "spread_load_2"};
      "late_first_retire": cases = '{"late_first_retire"};
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    // Holds of every answer, each after the same image without one
    if (test_name == "refresh_500" || test_name == "refresh_1000") begin
      hold_length = test_name == "refresh_500" ? 500 : 1000;
      u_channel.set_beats(test_name == "refresh_500" ? 1 : SLOW_REACTION, 0);
      add_case("full_load", 6'h0, MODE_BASELINE);
      add_case("full_load", 6'h0, MODE_HOLD);
      add_case("partial_load", 6'h0, MODE_BASELINE);
      add_case("partial_load", 6'h0, MODE_HOLD);
      add_case("low_density", 6'h03, MODE_BASELINE);
      add_case("low_density", 6'h03, MODE_HOLD);
    end

    // Each read's latency drawn from 150 to 400 cycles and answered in
    // order, or beats skipped at random at the slowest reaction to a credit
    // that keeps the channel rate
    if (test_name == "latency_spread" || test_name == "beat_delay") begin
      if (test_name == "latency_spread") begin
        set_channel(LATENCY_MIN, SPREAD_MAX - LATENCY_MIN, REQ_CREDITS, 1);
      end else begin
        u_channel.set_beats(SLOW_REACTION, SKIP_PERCENT);
      end
      add_case("full_load", 6'h0, MODE_TIMED);
      add_case("partial_load", 6'h0, MODE_TIMED);
      add_case("low_density", 6'h03, MODE_TIMED);
      if (test_name == "latency_spread") begin
        add_case("stream_burst", 6'h0, MODE_HELD_READ);
      end
    end

    // Core resets with beats in flight, each followed by a short job
    if (test_name == "reset_in_flight" || test_name == "link_drop") begin
      add_case("full_load", 6'h0, test_name == "link_drop" ? MODE_LINK_DROP : MODE_IN_FLIGHT);
      add_case("small", 6'h0, MODE_CLEAN);
      add_case("low_density", 6'h03, test_name == "link_drop" ? MODE_LINK_DROP : MODE_IN_FLIGHT);
      add_case("small", 6'h0, MODE_CLEAN);
    end
    if (test_name == "credit_breach") begin
      add_case("low_density", 6'h03, MODE_BREACH);
      add_case("small", 6'h0, MODE_CLEAN);
      add_case("small", 6'h0, MODE_STRAY);
      add_case("small", 6'h0, MODE_CLEAN);
    end
    if (test_name == "early_beat") begin
      add_case("low_density", 6'h03, MODE_PULSE_BREACH);
      add_case("small", 6'h0, MODE_CLEAN);
    end

    traffic = !(test_name inside {"full_load", "spread_load", "slow_channel", "refill", "low_density",
                                  "small_blocks", "low_density_slow", "refill_stall", "refresh_500", "refresh_1000",
                                  "latency_spread", "beat_delay", "drain_order"});
    if (traffic) begin
      start_traffic();
    end
    if (test_name == "idle") begin
      phase = "idle";
      $display("FIGURE window_start_ns %0d", longint'($time));
      register_steps();
      $display("FIGURE window_end_ns %0d", longint'($time));
    end
    if (test_name == "ctrl_stop") begin
      controller_stop();
    end
    if (test_name == "core_reset") begin
      long_core_reset();
      second_request();
      crossing_resets();
      reset_with_reads();
      core_reset_trials();
    end
    if (test_name == "early_beat") begin
      early_beat_trial(u_channel.EARLY_FIRST_PULSE, 20);
      early_beat_trial(u_channel.EARLY_RISE, 1);
    end

    foreach (cases[i]) begin
      // A core reset first, so that each job's slot timing is its own
      if (test_name == "spread_load") begin
        idle_core_reset();
      end
      mask_override = i < case_masks.size() ? case_masks[i] : '0;
      job_mode      = i < case_modes.size() ? case_modes[i] : MODE_PLAIN;
      run_case(cases[i]);
      mask_override = '0;
      job_mode      = MODE_PLAIN;
      if (test_name == "full_load") begin
        $display("FIGURE nonzeros_per_kcycle %0d", figure);
        require_figure(375 * lanes);
      end
      if (test_name == "slow_channel") begin
        $display("slow channel: nonzeros_per_kcycle %0d", figure);
        require_figure(375 * lanes);
      end
      if (test_name == "low_density_slow") begin
        $display("FIGURE low_density_slow_nonzeros_per_kcycle %0d", figure);
        require_figure(SLOW_LOW_DENSITY_LEAST);
      end
      if (test_name == "refill_stall") begin
        $display("FIGURE refill_stall_nonzeros_per_kcycle %0d", figure);
        check_credit_holds();
        u_channel.set_withhold(0, 0, 0);
      end
      if (test_name == "low_density" || cases[i] == "small_blocks_140") begin
        require_figure(375 * lanes);
      end
      if (cases[i] == "drain_overlap" || cases[i] == "many_groups") begin
        require_holds(1'b1);
      end
      if (cases[i] == "heavy_slice") begin
        require_holds(1'b0);
      end
      if (cases[i] == "final_delay") begin
        check_final_delay();
      end
      if (test_name == "spread_load") begin
        require_every_slot();
      end
      if (cases[i] == "late_first_retire") begin
        check_late_first_retire();
      end
      if (cases[i] == "many_groups") begin
        $display("many groups: nonzeros_per_kcycle %0d against the channel bound of %0.0f", figure,
                 1000.0 * real'(nnz_total) / real'(read_beats + 2 * num_groups * $countones(tile_mask) * ROWS_PER_TILE));
      end
      if (cases[i] == "group_change") begin
        $display("group change: nonzeros_per_kcycle %0d, wall clock %0.0f a kcycle", figure,
                 1000.0 * real'(nnz_total) / real'(job_cycles));
      end
      for (int t = 0; t < TILES; t++) begin
        if (cases[i] == "refill" && tile_stalls[t] != 0) begin
          fail($sformatf("tile %0d held %0d slots for a full bank write queue", t, tile_stalls[t]));
        end
      end
    end

    // Round robin over the drain ports (Batna-MTTKRP Interface Specification,
    // Section 10) at the pins. The controller returns no write-beat slot
    // until every row is final, and then lets only one row's two slots out
    // at a time, so one row is granted at a time and all six tiles request
    // at every grant: the rows go in tile rotation.
    if (test_name == "drain_order") begin
      u_channel.wr_limit = 0;
      idle_core_reset();
      job_mode = MODE_DRAIN_ORDER;
      run_case("small");
      job_mode = MODE_PLAIN;
      check_drain_order();
    end

    // A shorter hold, at which a header can overtake a refill once
    if (test_name == "refill_stall" && !$test$plusargs("withhold")) begin
      withhold_cycles = STALL_SHORT_CYCLES;
      run_case("low_density");
      $display("refill stall: nonzeros_per_kcycle %0d at a hold of %0d cycles", figure, withhold_cycles);
      check_credit_holds();
      u_channel.set_withhold(0, 0, 0);
      withhold_cycles = STALL_CYCLES;
    end

    // With lone nonzeros the drain takes a slot only when the walker holds
    // one, and a row takes at least 14 cycles, four slots, a tile
    if (test_name == "low_density_groups") begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t] && tile_holds[t] < LONE_DRAIN_HOLDS) begin
          fail($sformatf("tile %0d held %0d slots at a lone-nonzero group change, at least %0d expected", t,
                         tile_holds[t], LONE_DRAIN_HOLDS));
        end
      end
      $display("lone group change: nonzeros_per_kcycle %0d, wall clock %0.0f a kcycle, %0d held slots in tile 0 against at least %0d",
               figure, 1000.0 * real'(nnz_total) / real'(job_cycles), tile_holds[0], LONE_DRAIN_HOLDS);
    end

    // The landing queue paces each bank set, so no bank queue holds a slot
    // at a fixed latency or at drawn ones
    if (test_name == "refill") begin
      set_channel(LATENCY_MIN, 0, REQ_CREDITS, 1);
      run_case("refill_tail");
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t] && tile_stalls[t] != 0) begin
          fail($sformatf("tile %0d held %0d slots for a bank queue behind a paced refill", t, tile_stalls[t]));
        end
      end
      // A core reset first, so that the tiles' slot phases at the start,
      // and the cycles of their bank holds, do not depend on the jobs before
      set_channel(LATENCY_MIN, LATENCY_SPREAD, REQ_CREDITS, 1);
      idle_core_reset();
      run_case("refill_tail");
      for (int t = 0; t < TILES; t++) begin
        if (tile_mask[t] && 1000 * tile_retired[t] < 250 * lanes / 4 * tile_cycles[t]) begin
          fail($sformatf("tile %0d reads %0d nonzeros a kcycle in refill tails", t,
                         1000 * tile_retired[t] / (tile_cycles[t] > 0 ? tile_cycles[t] : 1)));
        end
        if (tile_mask[t] && tile_stalls[t] != 0) begin
          fail($sformatf("tile %0d held %0d slots for a bank queue in refill tails at drawn latencies", t,
                         tile_stalls[t]));
        end
      end
    end
    if (traffic) begin
      stop_traffic();
    end
  endtask

  // ==========================================================================
  // Tile figures at the channel and tile ports
  // ==========================================================================
  // Segment bursts of each tile, for telling its tensor reads at the pins
  int unsigned segment_first [$];
  int unsigned segment_end   [$];
  int          segment_tile  [$];
  int          write_tiles   [$];
  int          write_order   [$];
  int unsigned write_beats;
  int unsigned tensor_reads;
  bit          tiles_watched;
  real         cycle_ns;

  initial begin
    tiles_watched = 1'b0;
    write_beats   = 0;
    cycle_ns      = 0.0;
    @(posedge core_clk);
    cycle_ns = $realtime;
    @(posedge core_clk);
    cycle_ns = $realtime - cycle_ns;
  end

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / cycle_ns);
  endfunction

  function automatic int read_tile(input logic [27:0] address);
    foreach (segment_tile[i]) begin
      if (32'(address) >= segment_first[i] && 32'(address) < segment_end[i]) begin
        return segment_tile[i];
      end
    end
    return -1;
  endfunction

  task automatic watch_tiles();
    logic [511:0] header;
    tile_events.delete();
    segment_first.delete();
    segment_end.delete();
    segment_tile.delete();
    for (int unsigned s = 0; s < num_groups * num_blocks; s++) begin
      header = u_channel.mem[32'(tensor_base) + s];
      for (int t = 0; t < TILES; t++) begin
        segment_first.push_back(header[32 * header_segment_address(t) +: 28]);
        segment_end.push_back(header[32 * header_segment_address(t) +: 28] +
                              header[32 * header_segment_bursts(t) +: 16]);
        segment_tile.push_back(t);
      end
    end
    write_tiles.delete();
    write_order.delete();
    write_beats   = 0;
    tensor_reads  = 0;
    tiles_watched = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      stream_words[t] = 0;
      refill_beats[t] = 0;
    end
  endtask

  // Tensor reads, write requests and second write beats of each tile
  always @(posedge core_clk) begin
    int tile;
    if (tiles_watched && ch_link_up === 1'b1) begin
      if (ch_req_valid === 1'b1 && ch_req_write === 1'b0) begin
        tile = read_tile(ch_req_addr);
        if (tile >= 0) begin
          add_tile_event(EVENT_TENSOR_READ, tile, $realtime);
          tensor_reads++;
        end
      end
      if (ch_req_valid === 1'b1 && ch_req_write === 1'b1) begin
        tile = int'(((32'(ch_req_addr) - 32'(a_base)) % GROUP_ROWS) / ROWS_PER_TILE);
        add_tile_event(EVENT_WRITE_REQUEST, tile, $realtime);
        write_tiles.push_back(tile);
        write_order.push_back(tile);
      end
      if (ch_wr_valid === 1'b1) begin
        write_beats++;
        if (write_beats % 2 == 0 && write_tiles.size() > 0) begin
          add_tile_event(EVENT_WRITE_END, write_tiles.pop_front(), $realtime);
        end
      end
    end
  end

  // Read spacing of each tile at the pins, and with the tile ports
  // monitored, TILE_CYCLES against the bench's own count, the waits for a
  // loaded bank half and for a segment word, and each row's time in its
  // row buffer. A tile is granted only once its previous row's second
  // write beat has left the pins.
  task automatic check_tile_figures();
    realtime reads [$];
    realtime retires [$];
    realtime stalls [$];
    realtime dones [$];
    realtime halves [$];
    realtime segments [$];
    realtime grants [$];
    realtime row_ends [$];
    realtime requests [$];
    realtime write_ends [$];
    int      slot;
    int      spacing;
    int      closest;
    int      at_rate;
    int      own_cycles;
    int      half_wait;
    int      segment_wait;
    int      buffer_wait;
    int      grant_lead;
    int      longest_wait;
    int      least_lead;
    int      refill_reads;
    logic [511:0] header;
    slot = 16 / lanes;
    for (int t = 0; t < TILES; t++) begin
      if (!tile_mask[t]) begin
        continue;
      end
      tile_event_times(EVENT_TENSOR_READ, t, reads);
      closest = 0;
      at_rate = 0;
      for (int r = 1; r < reads.size(); r++) begin
        spacing = cycles_between(reads[r - 1], reads[r]);
        if (r == 1 || spacing < closest) begin
          closest = spacing;
        end
        if (spacing <= 13) begin
          at_rate++;
        end
      end
      if (reads.size() > 1 && closest < 12) begin
        fail($sformatf("tile %0d has two tensor reads %0d cycles apart at the pins", t, closest));
      end
      $display("tile %0d: %0d tensor reads, at least %0d cycles apart, %0d of them 12 or 13 cycles after the last",
               t, reads.size(), closest, at_rate);
    end

    refill_reads = 0;
    for (int unsigned s = 0; s < num_groups * num_blocks; s++) begin
      header = u_channel.mem[32'(tensor_base) + s];
      refill_reads += header[32 * HEADER_B_PAIRS +: 32] + header[32 * HEADER_C_PAIRS +: 32];
    end

    if (port_monitors != TILES) begin
      $display("note: tile ports not monitored, so TILE_CYCLES is not counted again and the waits and row buffers are not measured");
      return;
    end
    for (int t = 0; t < TILES; t++) begin
      if (!tile_mask[t]) begin
        continue;
      end
      tile_event_times(EVENT_RETIRE, t, retires);
      tile_event_times(EVENT_BANK_STALL, t, stalls);
      tile_event_times(EVENT_BLOCK_DONE, t, dones);
      tile_event_times(EVENT_HALF_LOADED, t, halves);
      tile_event_times(EVENT_SEGMENT, t, segments);
      tile_event_times(EVENT_GRANT, t, grants);
      tile_event_times(EVENT_ROW_END, t, row_ends);
      tile_event_times(EVENT_WRITE_REQUEST, t, requests);
      tile_event_times(EVENT_WRITE_END, t, write_ends);

      // Own count: the retire window in whole slots, less the bank-queue holds in it
      own_cycles = 0;
      if (retires.size() > 0) begin
        own_cycles = cycles_between(retires[0], retires[$]) + slot;
        foreach (stalls[i]) begin
          if (stalls[i] >= retires[0] && stalls[i] <= retires[$]) begin
            own_cycles -= slot;
          end
        end
      end
      if (retires.size() != tile_retired[t] || own_cycles != int'(tile_cycles[t])) begin
        fail($sformatf("tile %0d: TILE_CYCLES %0d and TILE_RETIRED %0d, the bench counts %0d cycles and %0d retires",
                       t, tile_cycles[t], tile_retired[t], own_cycles, retires.size()));
      end

      // Block changes: the next half's last refill beat and the next segment's first word
      half_wait    = 0;
      segment_wait = 0;
      for (int b = 0; b + 1 < dones.size(); b++) begin
        if (b + 1 < halves.size() && halves[b + 1] > dones[b]) begin
          half_wait += cycles_between(dones[b], halves[b + 1]);
        end
        if (b + 1 < segments.size() && segments[b + 1] > dones[b]) begin
          segment_wait += cycles_between(dones[b], segments[b + 1]);
        end
      end

      // Row buffers: row k is granted only after row k - 1 has left the pins
      longest_wait = 0;
      least_lead   = 0;
      if (grants.size() != write_ends.size() || row_ends.size() != requests.size()) begin
        fail($sformatf("tile %0d: %0d grants and %0d rows of four beats, %0d write requests and %0d writes sent",
                       t, grants.size(), row_ends.size(), requests.size(), write_ends.size()));
      end
      for (int k = 0; k < row_ends.size() && k < requests.size(); k++) begin
        buffer_wait = cycles_between(row_ends[k], requests[k]);
        if (buffer_wait > longest_wait) begin
          longest_wait = buffer_wait;
        end
      end
      for (int k = 1; k < grants.size() && k <= write_ends.size(); k++) begin
        grant_lead = cycles_between(write_ends[k - 1], grants[k]);
        if (k == 1 || grant_lead < least_lead) begin
          least_lead = grant_lead;
        end
        if (grants[k] <= write_ends[k - 1]) begin
          fail($sformatf("tile %0d granted its row %0d of the job while its row buffer held the row before (%0d cycles after that row's last write beat)",
                         t, k, grant_lead));
          break;
        end
      end
      // Every word of the tile's segments and every refill beat reached its ports
      if (stream_words[t] != 8 * segment_bursts[t] || refill_beats[t] != 2 * refill_reads) begin
        fail($sformatf("tile %0d took %0d stream words and %0d refill beats at its ports, %0d and %0d were read for it",
                       t, stream_words[t], refill_beats[t], 8 * segment_bursts[t], 2 * refill_reads));
      end

      $display("tile %0d: TILE_CYCLES %0d, own count %0d; %0d cycles waiting for a loaded bank half and %0d for a segment word over %0d block changes; rows held in the row buffer up to %0d cycles, each grant at least %0d cycles after the previous row's last write beat; %0d stream words and %0d refill beats at the ports",
               t, tile_cycles[t], own_cycles, half_wait, segment_wait, dones.size() > 0 ? dones.size() - 1 : 0,
               longest_wait, least_lead, stream_words[t], refill_beats[t]);
    end
  endtask

  // ==========================================================================
  // Final delay and rows behind the tensor reads
  // ==========================================================================
  // In final_delay group 1 opens with an update of row 127 in the slot after
  // group 0's last decision, which updated the same row. The row is final 33
  // cycles after the walker passed it, and the request, grant and take of
  // its drain add at least 9 more, so every tile holds at least 10 slots.
  localparam int FINAL_DELAY_HOLDS = 10;

  task automatic check_final_delay();
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t] && tile_holds[t] < FINAL_DELAY_HOLDS) begin
        fail($sformatf("tile %0d held %0d slots for the drain of row 127, at least %0d expected", t, tile_holds[t],
                       FINAL_DELAY_HOLDS));
      end
    end
  endtask

  // ==========================================================================
  // Slots around a group's last drained row
  // ==========================================================================
  // Full-load blocks whose slices are spread evenly over the tile's rows, so
  // that a group's drain completes while the next group ends slices in many
  // phases. A slot is held only for a row that the drain has not passed, and
  // the rows of the previous group drained long before, so every counted slot
  // retires.
  task automatic require_every_slot();
    int unsigned slot;
    slot = 16 / lanes;
    for (int t = 0; t < TILES; t++) begin
      if (tile_mask[t] && (tile_holds[t] != 0 || tile_cycles[t] != slot * tile_retired[t])) begin
        fail($sformatf("tile %0d retired %0d in %0d counted cycles with %0d interlock holds, one retire a slot expected",
                       t, tile_retired[t], tile_cycles[t], tile_holds[t]));
      end
    end
    if (figure != 375 * lanes) begin
      fail($sformatf("nonzeros_per_kcycle %0d, exactly %0d expected", figure, 375 * lanes));
    end
    $display("spread load %s: nonzeros_per_kcycle %0d, TILE_HOLDS %0d %0d %0d %0d %0d %0d", case_name, figure,
             tile_holds[0], tile_holds[1], tile_holds[2], tile_holds[3], tile_holds[4], tile_holds[5]);
  endtask

  // Tile 0's only nonzero waits for the drain of group 0, so every slot that
  // it holds lies before its first retire and outside the counted window
  task automatic check_late_first_retire();
    $display("late first retire: TILE_RETIRED %0d, TILE_CYCLES %0d, TILE_HOLDS %0d", tile_retired[0], tile_cycles[0],
             tile_holds[0]);
    if (tile_retired[0] != 1 || tile_cycles[0] != 16 / lanes || tile_holds[0] != 0) begin
      fail($sformatf("TILE_RETIRED %0d, TILE_CYCLES %0d and TILE_HOLDS %0d, 1, %0d and 0 expected", tile_retired[0],
                     tile_cycles[0], tile_holds[0], 16 / lanes));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // +test takes one run or several separated by commas
  initial begin
    string tests [$];
    string list;
    int    from;
    $timeformat(-9, 3, " ns", 0);
    list = "full_load";
    seed = 1;
    read_run_plusargs(list, seed, cases_dir);
    // Another hold time for refill_stall, whose prediction holds from 250 cycles
    void'($value$plusargs("withhold=%d", withhold_cycles));
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    #0.1;
    random_state = random_state ^ (seed * 32'h2F0B_1D63);
    $display("cluster bench: test %s seed %0d core period %0.4f ns", list, seed, core_period_ns);

    initial_reset();
    phase = "first access";
    u_ring.read_register(REG_ID, id_value, 1'b0);
    lanes = id_value[15:8];
    $display("ID 0x%08h, %0d lanes", id_value, lanes);
    if (id_value[31:16] != 16'h4D54 || id_value[7:0] != ID_REVISION || !(lanes == 2 || lanes == 4)) begin
      fail($sformatf("ID reads 0x%08h", id_value));
      lanes = 4;
    end

    foreach (tests[i]) begin
      test_name = tests[i];
      run_test();
    end
    $display("FIGURE max_reads_in_flight %0d", u_channel.max_reads_outstanding);
    finish_run();
  end

endmodule
