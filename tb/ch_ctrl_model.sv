// ============================================================================
// ch_ctrl_model.sv : channel controller and memory model
// ============================================================================
`timescale 1ns/1ps

module ch_ctrl_model #(
  parameter int REQ_CREDITS = 32,
  parameter int WR_CREDITS  = 16,
  parameter int LATENCY     = 40
) (
  input  logic         clk,
  input  logic         link_up,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [27:0]  req_addr,
  output logic         req_credit,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  output logic         wr_credit
);

  localparam int MEM_BURSTS = 65536;

  logic [511:0] mem [0:MEM_BURSTS-1];
  int unsigned  write_count [0:MEM_BURSTS-1];

  // ==========================================================================
  // Settings and statistics
  // ==========================================================================
  int unsigned random_state;
  int unsigned gap_percent;
  bit          checks_on;
  int unsigned errors;
  int unsigned cycle;
  int unsigned beats_sent;
  int unsigned reads_accepted;
  int unsigned writes_accepted;
  int unsigned writes_landed;
  int unsigned link_drops;
  int unsigned dropped_reads;
  bit          dropped_half_write;
  int unsigned max_reads_outstanding;
  int unsigned job_requests;
  int unsigned first_request_cycle;
  int unsigned last_write_beat_cycle;

  // ==========================================================================
  // Queues
  // ==========================================================================
  typedef struct {
    logic [15:0] addr;
    int unsigned due;
  } read_entry_t;

  typedef struct {
    logic [15:0]  addr;
    int unsigned  beats;
    logic [255:0] beat0;
  } write_entry_t;

  read_entry_t  read_queue [$];
  write_entry_t write_queue [$];
  int unsigned  read_beat_index;
  int unsigned  req_credits_held;
  int unsigned  wr_credits_held;
  int unsigned  wr_beats_owed;
  int unsigned  req_returns_pending;
  int unsigned  wr_returns_pending;
  bit           link_seen;

  initial begin
    random_state          = 32'h1234_5678;
    gap_percent           = 5;
    checks_on             = 1'b0;
    errors                = 0;
    cycle                 = 0;
    beats_sent            = 0;
    reads_accepted        = 0;
    writes_accepted       = 0;
    writes_landed         = 0;
    link_drops            = 0;
    dropped_reads         = 0;
    dropped_half_write    = 1'b0;
    max_reads_outstanding = 0;
    job_requests          = 0;
    first_request_cycle   = 0;
    last_write_beat_cycle = 0;
    read_beat_index       = 0;
    req_credits_held      = 0;
    wr_credits_held       = 0;
    wr_beats_owed         = 0;
    req_returns_pending   = 0;
    wr_returns_pending    = 0;
    link_seen             = 1'b0;
    req_credit            = 1'b0;
    wr_credit             = 1'b0;
    rd_valid              = 1'b0;
    rd_data               = '0;
    for (int i = 0; i < MEM_BURSTS; i++) begin
      mem[i]         = '0;
      write_count[i] = 0;
    end
  end

  // ==========================================================================
  // Bench interface
  // ==========================================================================
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic configure(input int unsigned seed, input int unsigned gaps);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    gap_percent = gaps;
  endtask

  task automatic clear_memory();
    for (int i = 0; i < MEM_BURSTS; i++) begin
      mem[i] = '0;
    end
  endtask

  task automatic clear_write_counts();
    for (int i = 0; i < MEM_BURSTS; i++) begin
      write_count[i] = 0;
    end
  endtask

  task automatic mark_job_start();
    job_requests = 0;
  endtask

  // Outputs are not judged before the bench has applied the first reset
  task automatic report_error(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH FAIL channel: %s (cycle %0d, %0t)", text, cycle, $time);
  endtask

  function automatic int unsigned reads_outstanding();
    return read_queue.size();
  endfunction

  function automatic bit write_half_sent();
    foreach (write_queue[i]) begin
      if (write_queue[i].beats == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    req_credit <= 1'b0;
    wr_credit  <= 1'b0;
    rd_valid   <= 1'b0;

    if (!link_up) begin
      // Link down: drop every request and partial burst held for the cluster
      if (link_seen) begin
        link_drops++;
        dropped_reads      = read_queue.size();
        dropped_half_write = write_half_sent();
      end
      link_seen           = 1'b0;
      read_queue.delete();
      write_queue.delete();
      read_beat_index     = 0;
      req_credits_held    = 0;
      wr_credits_held     = 0;
      wr_beats_owed       = 0;
      req_returns_pending = 0;
      wr_returns_pending  = 0;
      if (req_valid) begin
        report_error("request while ch_link_up is low");
      end
      if (wr_valid) begin
        report_error("write beat while ch_link_up is low");
      end
    end else begin
      if (!link_seen) begin
        req_returns_pending = REQ_CREDITS;
        wr_returns_pending  = WR_CREDITS;
      end
      link_seen = 1'b1;

      // Requests
      if (req_valid) begin
        if ($isunknown(req_write) || $isunknown(req_addr)) begin
          report_error("request with unknown write or address");
        end
        if (job_requests == 0) begin
          first_request_cycle = cycle;
        end
        job_requests++;
        if (req_credits_held == 0) begin
          report_error("request without a request credit");
        end else begin
          req_credits_held--;
        end
        if (req_addr >= MEM_BURSTS) begin
          report_error($sformatf("burst address 0x%07h beyond the model memory", req_addr));
        end
        if (req_write) begin
          if (wr_credits_held < wr_beats_owed + 2) begin
            report_error("write request without two write-beat credits");
          end
          write_queue.push_back('{addr: req_addr[15:0], beats: 0, beat0: '0});
          wr_beats_owed += 2;
          writes_accepted++;
        end else begin
          read_queue.push_back('{addr: req_addr[15:0], due: cycle + LATENCY - 4 + (next_random() % 9)});
          reads_accepted++;
          if (read_queue.size() > max_reads_outstanding) begin
            max_reads_outstanding = read_queue.size();
          end
        end
      end

      // Write beats, in request order
      if (wr_valid) begin
        last_write_beat_cycle = cycle;
        if (wr_credits_held == 0) begin
          report_error("write beat without a write-beat credit");
        end else begin
          wr_credits_held--;
        end
        if (wr_beats_owed == 0) begin
          report_error("write beat ahead of its request");
        end else begin
          wr_beats_owed--;
          wr_returns_pending++;
          if (write_queue[0].beats == 0) begin
            write_queue[0].beat0 = wr_data;
            write_queue[0].beats = 1;
          end else begin
            mem[write_queue[0].addr]         = {wr_data, write_queue[0].beat0};
            write_count[write_queue[0].addr] = write_count[write_queue[0].addr] + 1;
            writes_landed++;
            void'(write_queue.pop_front());
            req_returns_pending++;
          end
        end
      end

      // Read beats, in request order; the controller cannot be stalled
      if (read_queue.size() > 0 && cycle >= read_queue[0].due && (next_random() % 100) >= gap_percent) begin
        rd_valid <= 1'b1;
        if (read_beat_index == 0) begin
          rd_data         <= mem[read_queue[0].addr][255:0];
          read_beat_index = 1;
        end else begin
          rd_data         <= mem[read_queue[0].addr][511:256];
          read_beat_index = 0;
          void'(read_queue.pop_front());
          req_returns_pending++;
        end
        beats_sent++;
      end

      // Credit returns, one pulse of each kind per cycle
      if (req_returns_pending > 0 && (next_random() % 100) >= gap_percent) begin
        req_credit <= 1'b1;
        req_returns_pending--;
        req_credits_held++;
      end
      if (wr_returns_pending > 0 && (next_random() % 100) >= gap_percent) begin
        wr_credit <= 1'b1;
        wr_returns_pending--;
        wr_credits_held++;
      end
    end
  end

endmodule
