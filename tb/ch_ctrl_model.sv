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
  input  logic         rd_credit,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  output logic         wr_credit
);

  // Read port protocol
  localparam int LATENCY_LOW  = 150;
  localparam int LAND_BEATS   = 16;
  localparam int WRITE_RETURN = 40;
  localparam int WR_UNLIMITED = 1 << 30;

  // Beats sent on purpose ahead of their credit
  localparam int EARLY_OFF         = 0;
  localparam int EARLY_RISE        = 1;
  localparam int EARLY_FIRST_PULSE = 2;
  localparam int EARLY_PULSE_DUE   = 3;

  // ch_link_up stays low for at least 258 cycles after it falls, so credit
  // pulses sent in the first 200 of them are at the pins while it is low
  localparam int LATE_PULSES  = 200;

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
  int unsigned reaction;
  int unsigned skip_percent;
  int unsigned hold_start;
  int unsigned hold_read;
  int unsigned hold_cycles;
  bit          hold_forever;
  int unsigned withhold_first;
  int unsigned withhold_count;
  int unsigned withhold_cycles;
  bit          breach_armed;
  bit          stray_armed;
  int unsigned early_mode;
  bit          late_beats;
  bit          checks_on;
  int unsigned wr_limit;

  // ==========================================================================
  // Statistics
  // ==========================================================================
  int unsigned errors;
  int unsigned cycle;
  int unsigned beats_sent;
  int unsigned reads_accepted;
  int unsigned writes_accepted;
  int unsigned writes_landed;
  int unsigned link_drops;
  int unsigned dropped_reads;
  int unsigned dropped_beats;
  bit          dropped_half_write;
  int unsigned max_reads_outstanding;
  int unsigned min_latency_seen;
  int unsigned max_latency_seen;
  longint      latency_sum;
  int unsigned latency_count;
  int unsigned job_requests;
  int unsigned job_reads;
  int unsigned first_request_cycle;
  int unsigned last_write_beat_cycle;
  int unsigned last_request_cycle;
  int unsigned stale_beats;
  int unsigned late_sent;
  int unsigned withholds;
  int unsigned credits_received;
  int unsigned credit_waits;
  int unsigned skipped_beats;
  int unsigned most_credits_held;
  int unsigned breach_beats;
  int unsigned breach_cycle;
  int unsigned stray_beats;
  int unsigned early_beats;
  int unsigned early_cycle;
  int unsigned rise_credits;
  int unsigned last_beat_cycle;
  int unsigned beat_run;
  int unsigned fall_beat_run;

  // Hold in progress and its catch-up
  bit          hold_begun;
  int unsigned hold_from;
  int unsigned hold_reads;
  int unsigned hold_backlog;
  int unsigned hold_caught_up;

  // ==========================================================================
  // Queues
  // ==========================================================================
  typedef struct {
    logic [15:0] addr;
    int unsigned requested;
    int unsigned due;
    int unsigned index;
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
  int unsigned  credit_ready [$];
  int unsigned  read_beat_index;
  int unsigned  req_credits_held;
  int unsigned  wr_credits_held;
  int unsigned  wr_beats_owed;
  int unsigned  req_returns_pending;
  int unsigned  wr_returns_pending;
  int unsigned  withhold_until;
  int unsigned  rise_cycle;
  int unsigned  fall_cycle;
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
    reaction              = 1;
    skip_percent          = 0;
    hold_start            = 0;
    hold_read             = 0;
    hold_cycles           = 0;
    hold_forever          = 1'b0;
    withhold_first        = 0;
    withhold_count        = 0;
    withhold_cycles       = 0;
    withhold_until        = 0;
    withholds             = 0;
    breach_armed          = 1'b0;
    stray_armed           = 1'b0;
    early_mode            = EARLY_OFF;
    wr_limit              = WR_UNLIMITED;
    late_beats            = 1'b0;
    checks_on             = 1'b0;
    errors                = 0;
    cycle                 = 0;
    beats_sent            = 0;
    reads_accepted        = 0;
    writes_accepted       = 0;
    writes_landed         = 0;
    link_drops            = 0;
    dropped_reads         = 0;
    dropped_beats         = 0;
    dropped_half_write    = 1'b0;
    max_reads_outstanding = 0;
    min_latency_seen      = 0;
    max_latency_seen      = 0;
    latency_sum           = 0;
    latency_count         = 0;
    job_requests          = 0;
    job_reads             = 0;
    first_request_cycle   = 0;
    last_write_beat_cycle = 0;
    last_request_cycle    = 0;
    stale_beats           = 0;
    late_sent             = 0;
    credits_received      = 0;
    credit_waits          = 0;
    skipped_beats         = 0;
    most_credits_held     = 0;
    breach_beats          = 0;
    breach_cycle          = 0;
    stray_beats           = 0;
    early_beats           = 0;
    early_cycle           = 0;
    rise_credits          = 0;
    last_beat_cycle       = 0;
    beat_run              = 0;
    fall_beat_run         = 0;
    hold_begun            = 1'b0;
    hold_from             = 0;
    hold_reads            = 0;
    hold_backlog          = 0;
    hold_caught_up        = 0;
    read_beat_index       = 0;
    req_credits_held      = 0;
    wr_credits_held       = 0;
    wr_beats_owed         = 0;
    req_returns_pending   = 0;
    wr_returns_pending    = 0;
    rise_cycle            = 0;
    fall_cycle            = 0;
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

  // Cycles from a read-beat credit at the pins to the earliest beat sent
  // against it, and the chance of skipping a cycle in which a beat could go
  task automatic set_beats(input int unsigned cycles, input int unsigned percent);
    reaction     = cycles > 0 ? cycles : 1;
    skip_percent = percent;
  endtask

  // Every answer held for the given cycles, from a cycle of the model or
  // from the answer of the job's read of that index, whichever is given
  task automatic set_hold(input int unsigned start, input int unsigned read_index, input int unsigned cycles);
    hold_start     = start;
    hold_read      = read_index;
    hold_cycles    = cycles;
    hold_forever   = 1'b0;
    hold_begun     = 1'b0;
    hold_from      = 0;
    hold_reads     = 0;
    hold_backlog   = 0;
    hold_caught_up = 0;
  endtask

  // From the answer of the job's read of that index on, no read is answered
  // again until the next set_hold
  task automatic stop_answers(input int unsigned read_index);
    set_hold(0, read_index, 1);
    hold_forever = 1'b1;
  endtask

  function automatic bit in_hold();
    return hold_begun && (hold_forever || cycle < hold_from + hold_cycles);
  endfunction

  // A read of one of the count bursts from first, a block header, stops the
  // request credit returns for the given cycles
  task automatic set_withhold(input int unsigned first, input int unsigned count, input int unsigned cycles);
    withhold_first  = first;
    withhold_count  = count;
    withhold_cycles = cycles;
    withhold_until  = 0;
    withholds       = 0;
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
    job_requests          = 0;
    job_reads             = 0;
    min_latency_seen      = 0;
    max_latency_seen      = 0;
    latency_sum           = 0;
    latency_count         = 0;
    max_reads_outstanding = 0;
    credit_waits          = 0;
    skipped_beats         = 0;
    most_credits_held     = 0;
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

  // Beats of accepted reads that are due and not yet sent
  function automatic int unsigned beats_due();
    int unsigned count;
    count = 0;
    foreach (read_queue[i]) begin
      if (!read_queue[i].stale && (read_queue[i].due <= cycle || (i == 0 && read_beat_index == 1))) begin
        count += i == 0 ? 2 - read_beat_index : 2;
      end
    end
    return count;
  endfunction

  // Entries of the landing queue that hold a beat or wait to be granted again
  function automatic int unsigned beats_landing();
    return LAND_BEATS - credit_ready.size();
  endfunction

  function automatic int unsigned usable_credits();
    int unsigned count;
    count = 0;
    foreach (credit_ready[i]) begin
      if (credit_ready[i] <= cycle) begin
        count++;
      end
    end
    return count;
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

  task automatic note_latency(input read_entry_t entry);
    int unsigned latency;
    latency = cycle + 1 - entry.requested;
    if (latency < LATENCY_LOW) begin
      report_error($sformatf("model answered a read at latency %0d, below %0d", latency, LATENCY_LOW));
    end
    if (min_latency_seen == 0 || latency < min_latency_seen) begin
      min_latency_seen = latency;
    end
    if (latency > max_latency_seen) begin
      max_latency_seen = latency;
    end
    latency_sum += latency;
    latency_count++;
  endtask

  task automatic send_beat(input logic [255:0] data);
    rd_valid <= 1'b1;
    rd_data  <= data;
    beats_sent++;
    beat_run        = last_beat_cycle + 1 == cycle ? beat_run + 1 : 1;
    last_beat_cycle = cycle;
  endtask

  // ==========================================================================
  // Beats ahead of their credit
  // ==========================================================================
  // These beats break the protocol on purpose. Each is decided just after an
  // edge, from the pins of the cycle that the edge starts, and is driven in
  // that same cycle: the rise cycle of ch_link_up, the cycle of the first
  // ch_rd_credit pulse after the rise, or the cycle of a pulse while a beat
  // is due and no credit is held. The pulse's credit is not used for the
  // beat, so it is still counted as held from the next cycle on. After a
  // beat due, every answer is held until the next set_hold, so that no later
  // beat can hide the first one's outcome.
  always @(posedge clk) begin
    bit send;
    #0.01;
    send = 1'b0;
    if (early_mode != EARLY_OFF && link_up === 1'b1 && rd_valid === 1'b0 && credit_ready.size() == 0) begin
      case (early_mode)
        EARLY_RISE:        send = !link_seen;
        EARLY_FIRST_PULSE: send = link_seen && rd_credit === 1'b1 && credits_received == rise_credits;
        EARLY_PULSE_DUE:   send = link_seen && rd_credit === 1'b1 && read_queue.size() > 0 && !in_hold() &&
                                  !read_queue[0].stale && (read_beat_index == 1 || cycle >= read_queue[0].due);
        default:           send = 1'b0;
      endcase
    end
    if (send) begin
      early_beats++;
      early_cycle = cycle + 1;
      beats_sent++;
      rd_valid    = 1'b1;
      if (early_mode == EARLY_PULSE_DUE) begin
        rd_data         = read_beat_index == 0 ? mem[read_queue[0].addr][255:0] : mem[read_queue[0].addr][511:256];
        read_beat_index = 1 - read_beat_index;
        if (read_beat_index == 0) begin
          void'(read_queue.pop_front());
        end
        hold_begun   = 1'b1;
        hold_forever = 1'b1;
        hold_cycles  = 1;
        hold_from    = cycle;
      end else begin
        rd_data = {8{32'hEA21_BEA7}};
      end
      early_mode = EARLY_OFF;
    end
  end

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    req_credit <= 1'b0;
    wr_credit  <= 1'b0;
    rd_valid   <= 1'b0;

    if (!link_up) begin
      // Link down: drop writes, credits and every read not yet answered. In
      // the late-beat mode the reads already sent to the DRAM still return
      // while the link is low, which the cluster must ignore.
      if (link_seen) begin
        link_drops++;
        fall_cycle         = cycle;
        dropped_reads      = reads_outstanding();
        dropped_beats      = beats_due();
        dropped_half_write = write_half_sent();
        fall_beat_run      = last_beat_cycle + 1 == cycle ? beat_run : 0;
        if (late_beats) begin
          foreach (read_queue[i]) begin
            read_queue[i].stale = 1'b1;
          end
        end else begin
          read_queue.delete();
          read_beat_index = 0;
        end
      end
      link_seen = 1'b0;
      write_queue.delete();
      write_returns.delete();
      credit_ready.delete();
      req_credits_held    = 0;
      wr_credits_held     = 0;
      wr_beats_owed       = 0;
      req_returns_pending = 0;
      wr_returns_pending  = 0;
      withhold_until      = 0;
      if (req_valid) begin
        report_error("request while ch_link_up is low");
      end
      if (wr_valid) begin
        report_error("write beat while ch_link_up is low");
      end
      if (rd_credit !== 1'b0) begin
        report_error("ch_rd_credit not low while ch_link_up is low");
      end
      // A pulse decided at the edge where the link rises would be at the pins
      // with the link high and count as a credit
      if (late_beats && cycle % 3 == 0 && cycle < fall_cycle + LATE_PULSES) begin
        req_credit <= 1'b1;
        wr_credit  <= 1'b1;
      end
    end else begin
      if (!link_seen) begin
        // No beat of a read issued before the fall goes out from now on
        while (read_queue.size() > 0 && read_queue[0].stale) begin
          void'(read_queue.pop_front());
          read_beat_index = 0;
        end
        req_returns_pending = req_credits;
        wr_returns_pending  = wr_credits;
        rise_cycle          = cycle;
        rise_credits        = credits_received;
      end
      link_seen = 1'b1;

      // Read-beat credits: none in the rise cycle, then 16 in a row
      if (rd_credit === 1'b1) begin
        credit_ready.push_back(cycle + reaction - 1);
        credits_received++;
        if (credit_ready.size() > LAND_BEATS) begin
          report_error($sformatf("%0d read-beat credits held, more than the %0d landing entries", credit_ready.size(),
                                 LAND_BEATS));
        end
      end
      if (cycle == rise_cycle && rd_credit !== 1'b0) begin
        report_error("ch_rd_credit high in the cycle in which ch_link_up rises");
      end
      if (cycle > rise_cycle && cycle <= rise_cycle + LAND_BEATS && rd_credit !== 1'b1) begin
        report_error($sformatf("ch_rd_credit low in cycle %0d after ch_link_up rose, where 16 pulses in a row are due",
                               cycle - rise_cycle));
      end
      if (rd_credit !== 1'b0 && rd_credit !== 1'b1) begin
        report_error("ch_rd_credit unknown while ch_link_up is high");
      end
      if (credit_ready.size() > most_credits_held) begin
        most_credits_held = credit_ready.size();
      end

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
          read_queue.push_back('{addr: req_addr[15:0], requested: cycle, due: draw_due(cycle), index: job_reads,
                                 stale: 1'b0});
          reads_accepted++;
          if (reads_outstanding() > max_reads_outstanding) begin
            max_reads_outstanding = reads_outstanding();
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

    // Hold of every answer, and the backlog that it leaves
    if (hold_cycles > 0 && !hold_begun && link_up) begin
      if ((hold_start > 0 && cycle >= hold_start) ||
          (hold_read > 0 && read_queue.size() > 0 && read_queue[0].index == hold_read && read_beat_index == 0 &&
           !read_queue[0].stale && cycle >= read_queue[0].due)) begin
        hold_begun = 1'b1;
        hold_from  = cycle;
      end
    end
    if (hold_begun && hold_cycles > 0 && !hold_forever && cycle == hold_from + hold_cycles) begin
      hold_backlog   = beats_due();
      hold_reads     = (hold_backlog + 1) / 2;
      hold_caught_up = hold_backlog == 0 ? cycle : 0;
    end

    // Read beats in request order, each against a read-beat credit
    if (read_queue.size() > 0 && !in_hold()) begin
      if (read_beat_index == 0 && cycle >= read_queue[0].due && !read_queue[0].stale &&
          (next_random(random_state) % 100) < gap_percent &&
          cycle + 2 <= read_queue[0].requested + latency_min + latency_spread) begin
        read_queue[0].due = cycle + 1;
      end
      if (read_beat_index == 1 || cycle >= read_queue[0].due) begin
        if (read_queue[0].stale) begin
          if (link_up) begin
            stale_beats++;
            report_error("beat of a read issued before the core reset after ch_link_up rose");
          end else begin
            late_sent++;
          end
          send_beat(read_beat_index == 0 ? mem[read_queue[0].addr][255:0] : mem[read_queue[0].addr][511:256]);
          read_beat_index = 1 - read_beat_index;
          if (read_beat_index == 0) begin
            void'(read_queue.pop_front());
          end
        end else if (link_up) begin
          if (usable_credits() == 0 && !(breach_armed && credit_ready.size() == 0)) begin
            credit_waits++;
          end else if (skip_percent > 0 && (next_random(random_state) % 100) < skip_percent) begin
            skipped_beats++;
          end else begin
            if (usable_credits() > 0) begin
              void'(credit_ready.pop_front());
            end else begin
              breach_armed = 1'b0;
              breach_beats++;
              breach_cycle = cycle;
            end
            if (read_beat_index == 0) begin
              note_latency(read_queue[0]);
            end
            send_beat(read_beat_index == 0 ? mem[read_queue[0].addr][255:0] : mem[read_queue[0].addr][511:256]);
            if (hold_backlog > 0) begin
              hold_backlog--;
              if (hold_backlog == 0) begin
                hold_caught_up = cycle;
              end
            end
            read_beat_index = 1 - read_beat_index;
            if (read_beat_index == 0) begin
              req_returns_pending++;
              void'(read_queue.pop_front());
            end
          end
        end
      end
    end else if (read_queue.size() == 0 && stray_armed && link_up && usable_credits() > 0) begin
      // A beat against a credit with no read outstanding
      void'(credit_ready.pop_front());
      stray_beats++;
      stray_armed = 1'b0;
      send_beat({8{32'h57A7_57A7}});
    end

    // Credit returns, one pulse of each kind a cycle, with random gaps
    if (link_up) begin
      if (req_returns_pending > 0 && cycle >= withhold_until && (next_random(random_state) % 100) >= gap_percent) begin
        req_credit <= 1'b1;
        req_returns_pending--;
        req_credits_held++;
      end
      // A controller whose write buffer is nearly full lets only wr_limit
      // write-beat slots out at a time, counting those still owed back
      if (wr_returns_pending > 0 && wr_credits - wr_returns_pending < wr_limit &&
          (next_random(random_state) % 100) >= gap_percent) begin
        wr_credit <= 1'b1;
        wr_returns_pending--;
        wr_credits_held++;
      end
    end
  end

endmodule
