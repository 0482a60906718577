// ============================================================================
// ch_ctrl_model.sv : channel controller and memory model
// ============================================================================
`timescale 1ns/1ps

module ch_ctrl_model
  import bench_pkg::*;
(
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

  // Latency rules of the cluster's read port
  localparam int LATENCY_LOW   = 150;
  localparam int LATENCY_HIGH  = 250;
  localparam int LATENCY_DROP  = 12;
  localparam int WRITE_RETURN  = 40;

  logic [511:0] mem [0:MEM_BURSTS-1];
  int unsigned  write_count [0:MEM_BURSTS-1];

  // ==========================================================================
  // Settings
  // ==========================================================================
  int unsigned random_state;
  int unsigned gap_percent;
  int unsigned latency_min;
  int unsigned latency_spread;
  int unsigned req_credits;
  int unsigned wr_credits;
  int unsigned write_return_min;
  int unsigned write_return_max;
  int unsigned hold_read;
  int unsigned hold_cycles;
  int unsigned withhold_first;
  int unsigned withhold_count;
  int unsigned withhold_cycles;
  int unsigned refresh_start;
  int unsigned refresh_cycles;
  bit          checks_on;

  // ==========================================================================
  // Statistics
  // ==========================================================================
  int unsigned errors;
  int unsigned rule_breaks;
  int unsigned cycle;
  int unsigned beats_sent;
  int unsigned reads_accepted;
  int unsigned writes_accepted;
  int unsigned writes_landed;
  int unsigned link_drops;
  int unsigned dropped_reads;
  bit          dropped_half_write;
  int unsigned max_reads_outstanding;
  int unsigned min_latency_seen;
  int unsigned max_latency_seen;
  int unsigned job_requests;
  int unsigned job_reads;
  int unsigned first_request_cycle;
  int unsigned last_write_beat_cycle;
  int unsigned last_request_cycle;
  int unsigned stale_beats;
  int unsigned withholds;
  int unsigned refresh_held;
  int unsigned refresh_last_beat;

  // ==========================================================================
  // Queues
  // ==========================================================================
  typedef struct {
    logic [15:0] addr;
    int unsigned requested;
    int unsigned due;
    bit          stale;
  } read_entry_t;

  typedef struct {
    logic [15:0]  addr;
    int unsigned  beats;
    logic [255:0] beat0;
  } write_entry_t;

  read_entry_t  read_queue [$];
  write_entry_t write_queue [$];
  int unsigned  write_returns [$];
  int unsigned  read_beat_index;
  int unsigned  req_credits_held;
  int unsigned  wr_credits_held;
  int unsigned  wr_beats_owed;
  int unsigned  req_returns_pending;
  int unsigned  wr_returns_pending;
  int unsigned  latency_ceiling;
  int unsigned  withhold_until;
  bit           link_seen;

  initial begin
    random_state          = 32'h1234_5678;
    gap_percent           = 5;
    latency_min           = 150;
    latency_spread        = 12;
    req_credits           = 84;
    wr_credits            = 63;
    write_return_min      = 1;
    write_return_max      = WRITE_RETURN;
    hold_read             = 0;
    hold_cycles           = 0;
    withhold_first        = 0;
    withhold_count        = 0;
    withhold_cycles       = 0;
    withhold_until        = 0;
    withholds             = 0;
    refresh_start         = 0;
    refresh_cycles        = 0;
    refresh_held          = 0;
    refresh_last_beat     = 0;
    checks_on             = 1'b0;
    errors                = 0;
    rule_breaks           = 0;
    cycle                 = 0;
    beats_sent            = 0;
    reads_accepted        = 0;
    writes_accepted       = 0;
    writes_landed         = 0;
    link_drops            = 0;
    dropped_reads         = 0;
    dropped_half_write    = 1'b0;
    max_reads_outstanding = 0;
    min_latency_seen      = 0;
    max_latency_seen      = 0;
    job_requests          = 0;
    job_reads             = 0;
    first_request_cycle   = 0;
    last_write_beat_cycle = 0;
    last_request_cycle    = 0;
    stale_beats           = 0;
    read_beat_index       = 0;
    req_credits_held      = 0;
    wr_credits_held       = 0;
    wr_beats_owed         = 0;
    req_returns_pending   = 0;
    wr_returns_pending    = 0;
    latency_ceiling       = 0;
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
  task automatic configure(input int unsigned seed, input int unsigned gaps);
    random_state = seeded_state(32'h9E37_79B9, seed, 32'h0101_0101);
    gap_percent  = gaps;
  endtask

  // Credit counts take effect at the next rise of link_up
  task automatic set_channel(input int unsigned minimum, input int unsigned spread, input int unsigned requests,
                             input int unsigned beats, input int unsigned write_return_least);
    latency_min      = minimum;
    latency_spread   = spread;
    req_credits      = requests;
    wr_credits       = beats;
    write_return_min = write_return_least;
  endtask

  // Fault modes that break the latency rules on purpose
  task automatic set_hold(input int unsigned read_index, input int unsigned cycles);
    hold_read       = read_index;
    hold_cycles     = cycles;
    latency_ceiling = 0;
  endtask

  // A read of one of the count bursts from first, a block header, stops the
  // request credit returns for the given cycles. Reads keep every latency rule.
  task automatic set_withhold(input int unsigned first, input int unsigned count, input int unsigned cycles);
    withhold_first  = first;
    withhold_count  = count;
    withhold_cycles = cycles;
    withhold_until  = 0;
    withholds       = 0;
  endtask

  // A refresh from the given cycle on sends no read beat for the given
  // cycles. The reads held by it then follow in request order, back to back.
  task automatic set_refresh(input int unsigned start, input int unsigned cycles);
    refresh_start     = start;
    refresh_cycles    = cycles;
    refresh_held      = 0;
    refresh_last_beat = 0;
    latency_ceiling   = 0;
    rule_breaks       = 0;
  endtask

  function automatic bit in_refresh();
    return refresh_cycles > 0 && cycle >= refresh_start && cycle < refresh_start + refresh_cycles;
  endfunction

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
    job_reads    = 0;
  endtask

  // Outputs are not judged before the bench has applied the first reset
  task automatic report_error(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH FAIL channel: %s (cycle %0d, %0t)", text, cycle, $time);
  endtask

  // A broken latency rule is the model's own fault, expected only in a fault mode
  task automatic rule_broken(input string text);
    rule_breaks++;
    if (hold_cycles == 0 && refresh_cycles == 0) begin
      report_error(text);
    end else if (rule_breaks <= 3) begin
      $display("channel fault mode: %s (cycle %0d)", text, cycle);
    end
  endtask

  function automatic int unsigned reads_outstanding();
    int unsigned count;
    count = 0;
    foreach (read_queue[i]) begin
      count += !read_queue[i].stale;
    end
    return count;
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
  // Read timing
  // ==========================================================================
  // A request seen at the edge that counts cycle c is in cycle c at the pins,
  // and a beat driven at that edge is at the pins in cycle c + 1, so a read
  // due at edge d has latency d + 1 - c.
  function automatic int unsigned draw_due(input int unsigned requested);
    return requested + latency_min - 1 + (latency_spread > 0 ? next_random(random_state) % (latency_spread + 1) : 0);
  endfunction

  task automatic check_latency(input read_entry_t entry);
    int unsigned latency;
    latency = cycle + 1 - entry.requested;
    if (latency < LATENCY_LOW || latency > LATENCY_HIGH) begin
      rule_broken($sformatf("read latency %0d outside %0d to %0d", latency, LATENCY_LOW, LATENCY_HIGH));
    end
    if (latency + LATENCY_DROP < latency_ceiling) begin
      rule_broken($sformatf("read latency %0d more than %0d below an earlier read's %0d", latency, LATENCY_DROP,
                            latency_ceiling));
    end
    if (latency > latency_ceiling) begin
      latency_ceiling = latency;
    end
    if (min_latency_seen == 0 || latency < min_latency_seen) begin
      min_latency_seen = latency;
    end
    if (latency > max_latency_seen) begin
      max_latency_seen = latency;
    end
  endtask

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    req_credit <= 1'b0;
    wr_credit  <= 1'b0;
    rd_valid   <= 1'b0;

    if (!link_up) begin
      // Link down: drop writes and credits. A DRAM cannot cancel reads it has
      // been sent, so they complete at their drawn latency and the cluster
      // must ignore them.
      if (link_seen) begin
        link_drops++;
        dropped_reads      = reads_outstanding();
        dropped_half_write = write_half_sent();
        foreach (read_queue[i]) begin
          read_queue[i].stale = 1'b1;
        end
      end
      link_seen = 1'b0;
      write_queue.delete();
      write_returns.delete();
      req_credits_held    = 0;
      wr_credits_held     = 0;
      wr_beats_owed       = 0;
      req_returns_pending = 0;
      wr_returns_pending  = 0;
      latency_ceiling     = 0;
      withhold_until      = 0;
      if (req_valid) begin
        report_error("request while ch_link_up is low");
      end
      if (wr_valid) begin
        report_error("write beat while ch_link_up is low");
      end
    end else begin
      if (!link_seen) begin
        req_returns_pending = req_credits;
        wr_returns_pending  = wr_credits;
      end
      link_seen = 1'b1;

      // Requests: at most one in two cycles, each with a request credit
      if (req_valid) begin
        if ($isunknown(req_write) || $isunknown(req_addr)) begin
          report_error("request with unknown write or address");
        end
        if (job_requests > 0 && cycle == last_request_cycle + 1) begin
          report_error("requests in two consecutive cycles");
        end
        last_request_cycle = cycle;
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
          job_reads++;
          read_queue.push_back('{addr: req_addr[15:0], requested: cycle,
                                 due: draw_due(cycle), stale: 1'b0});
          reads_accepted++;
          if (reads_outstanding() > max_reads_outstanding) begin
            max_reads_outstanding = reads_outstanding();
          end
          // The reads due while one is held follow it back to back
          if (hold_cycles > 0 && job_reads == hold_read) begin
            read_queue[$].due += hold_cycles;
          end
          if (withhold_cycles > 0 && req_addr >= withhold_first && req_addr < withhold_first + withhold_count) begin
            withhold_until = cycle + withhold_cycles;
            withholds++;
          end
        end
      end

      // Write beats, in request order; the slots return within 40 cycles of
      // the second beat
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
          if (write_queue[0].beats == 0) begin
            write_queue[0].beat0 = wr_data;
            write_queue[0].beats = 1;
          end else begin
            mem[write_queue[0].addr]         = {wr_data, write_queue[0].beat0};
            write_count[write_queue[0].addr] = write_count[write_queue[0].addr] + 1;
            writes_landed++;
            void'(write_queue.pop_front());
            write_returns.push_back(cycle + write_return_min +
                                    next_random(random_state) % (write_return_max - write_return_min + 1));
          end
        end
      end
      while (write_returns.size() > 0 && write_returns[0] <= cycle) begin
        void'(write_returns.pop_front());
        req_returns_pending++;
        wr_returns_pending += 2;
      end
    end

    // Read beats in request order, the two beats of a read on consecutive
    // cycles. The controller cannot be stalled.
    if (in_refresh()) begin
      foreach (read_queue[i]) begin
        if (read_queue[i].due <= cycle) begin
          read_queue[i].due = refresh_start + refresh_cycles;
          refresh_held++;
        end
      end
    end
    if (read_queue.size() > 0 && !(in_refresh() && read_beat_index == 0)) begin
      // A gap before beat 0 is drawn only while the read stays in its window
      if (read_beat_index == 0 && cycle >= read_queue[0].due && (next_random(random_state) % 100) < gap_percent &&
          cycle + 2 <= read_queue[0].requested + latency_min + latency_spread) begin
        read_queue[0].due = cycle + 1;
      end
      if (read_beat_index == 0 && cycle >= read_queue[0].due) begin
        if (!read_queue[0].stale) begin
          check_latency(read_queue[0]);
        end else if (link_up) begin
          stale_beats++;
          report_error("beat of a read issued before the core reset arrives after ch_link_up rose");
        end
        rd_valid        <= 1'b1;
        rd_data         <= mem[read_queue[0].addr][255:0];
        read_beat_index = 1;
        beats_sent++;
      end else if (read_beat_index == 1) begin
        rd_valid        <= 1'b1;
        rd_data         <= mem[read_queue[0].addr][511:256];
        read_beat_index = 0;
        beats_sent++;
        if (refresh_cycles > 0 && read_queue[0].due == refresh_start + refresh_cycles) begin
          refresh_last_beat = cycle;
        end
        if (!read_queue[0].stale && link_up) begin
          req_returns_pending++;
        end
        void'(read_queue.pop_front());
      end
    end

    // Credit returns, one pulse of each kind a cycle, with random gaps
    if (link_up) begin
      if (req_returns_pending > 0 && cycle >= withhold_until && (next_random(random_state) % 100) >= gap_percent) begin
        req_credit <= 1'b1;
        req_returns_pending--;
        req_credits_held++;
      end
      if (wr_returns_pending > 0 && (next_random(random_state) % 100) >= gap_percent) begin
        wr_credit <= 1'b1;
        wr_returns_pending--;
        wr_credits_held++;
      end
    end
  end

endmodule
