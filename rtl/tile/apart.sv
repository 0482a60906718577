// ============================================================================
// apart.sv : A-partial row buffer, read-modify-write and drain
// ============================================================================
module apart #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [16/LANES-1:0]         phase_hot,
  input  logic                        row_update,
  input  logic [6:0]                  row_il,
  input  logic                        row_first,
  input  logic [127:0]                o_word,
  input  logic                        o_valid,
  input  logic [1:0]                  o_index,
  input  logic                        drain_owed,
  input  logic [7:0]                  pass_row,
  input  logic [mttkrp_pkg::TILE_ROWS-1:0] row_written,
  input  logic                        drain_grant,
  output logic                        drain_req,
  output logic                        drain_valid,
  output logic [127:0]                drain_data,
  output logic [6:0]                  drain_row,
  output logic                        drain_taken,
  output logic                        drain_clear,
  output logic [1:0]                  drained,
  output logic                        drain_done,
  output logic                        busy
);

  localparam int SLOT = 16 / LANES;
  localparam int STEP = SLOT / 4;

  // A row updated again in the next slot is forwarded from the adder output
  // only at four cycles a slot. At longer slots the write lands before the
  // next read.
  localparam bit FORWARD = (SLOT == 4);

  // A row is final this many cycles after the walker has passed it, since
  // the last write of an update lands at most 24 + 4*STEP cycles after its
  // decision
  localparam int FINAL_DELAY = 28 + 4 * STEP;

  localparam int PH_ROW   = 15 % SLOT;
  localparam int PH_READ0 = (15 + STEP) % SLOT;
  localparam int PH_ADD   = (17 + STEP) % SLOT;
  localparam int PH_WRITE = (21 + STEP) % SLOT;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Row stage at the read decisions
  // ==========================================================================
  logic        read_update_q;
  logic [6:0]  read_il_q;
  logic        read_first_q;
  logic        read_forward_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      read_update_q <= 1'b0;
    end else if (phase_hot[PH_ROW]) begin
      read_update_q <= row_update;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_hot[PH_ROW] && row_update) begin
      read_il_q      <= row_il;
      read_first_q   <= row_first;
      read_forward_q <= FORWARD && read_update_q && (read_il_q == row_il);
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // Word q of the row is read STEP*(q+1) cycles after the row stage is taken
  logic       read_slot;
  logic [1:0] read_word;
  logic       rmw_read;

  always_comb begin
    read_slot = 1'b0;
    read_word = 2'd0;
    for (int p = 0; p < SLOT; p++) begin
      if (phase_hot[p] && ((((p - PH_ROW + SLOT) % SLOT) % STEP) == 0)) begin
        read_slot = 1'b1;
        read_word = 2'((((p - PH_ROW + SLOT) % SLOT) / STEP + 3) % 4);
      end
    end
  end

  assign rmw_read = read_slot && read_update_q && !read_first_q && !read_forward_q;

  // ==========================================================================
  // Row stages at the adder input and at the write
  // ==========================================================================
  logic [6:0] add_il_q;
  logic [6:0] write_il_q;

  always_ff @(posedge clk) begin
    if (phase_hot[PH_ADD] && read_update_q) begin
      add_il_q <= read_il_q;
    end
    if (phase_hot[PH_WRITE]) begin
      write_il_q <= add_il_q;
    end
  end

  // ==========================================================================
  // Macro controls, registered beside the macros
  // ==========================================================================
  logic [1:0]   mem_ce_q;
  logic [1:0]   mem_we_q;
  logic [7:0]   mem_addr_q  [2];
  logic [127:0] mem_wdata_q [2];
  logic [127:0] mem_rdata   [2];
  logic [1:0]   mem_read_q;
  logic [127:0] read_data_q [2];
  logic [3:0]   write_valid_q;
  logic [1:0]   write_word_q [4];
  logic [127:0] sum;
  logic         drain_read;
  logic [6:0]   drain_row_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= {write_valid_q[2:0], o_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_word_q[0] <= o_index;
    for (int d = 1; d < 4; d++) begin
      write_word_q[d] <= write_word_q[d-1];
    end
  end

  // Reads and writes of one macro never meet: its reads fall on one parity
  // of the cycle count and its writes, seven cycles later, on the other
  always_ff @(posedge clk) begin
    if (local_rst) begin
      mem_ce_q   <= '0;
      mem_we_q   <= '0;
      mem_read_q <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        mem_ce_q[m] <= (write_valid_q[3] && (write_word_q[3][0] == 1'(m)))
                    || ((rmw_read || drain_read) && (read_word[0] == 1'(m)));
        mem_we_q[m] <= write_valid_q[3] && (write_word_q[3][0] == 1'(m));
      end
      mem_read_q <= mem_ce_q & ~mem_we_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_valid_q[3] && (write_word_q[3][0] == 1'(m))) begin
        mem_addr_q[m]  <= {write_il_q, write_word_q[3][1]};
        mem_wdata_q[m] <= sum;
      end else if (rmw_read && (read_word[0] == 1'(m))) begin
        mem_addr_q[m] <= {read_il_q, read_word[1]};
      end else if (drain_read && (read_word[0] == 1'(m))) begin
        mem_addr_q[m] <= {drain_row_q, read_word[1]};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_mem (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (mem_ce_q[m]),
      .we      (mem_we_q[m]),
      .addr    (mem_addr_q[m]),
      .wdata   (mem_wdata_q[m]),
      .rdata   (mem_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (mem_read_q[m]) begin
        read_data_q[m] <= mem_rdata[m];
      end
    end
  end

  // Word q reaches the adder at slot cycle 18 + STEP*(q+1), and lives in
  // macro q mod 2
  function automatic logic next_word_macro(input int p);
    int offset;
    offset          = (p - (17 % SLOT) + SLOT) % SLOT;
    next_word_macro = 1'(((offset / STEP + 3) % 4) % 2);
  endfunction

  // ==========================================================================
  // Accumulate: A = A + O, four FP32 elements a word
  // ==========================================================================
  // The first update of a row in a group adds -0 in place of A. A row
  // updated in consecutive slots takes A from the adder output, which closes
  // a four-cycle loop. Each element keeps its own copy of the flags to keep
  // the select off a wide fan-out.
  for (genvar e = 0; e < 4; e++) begin : g_element
    logic        first_q;
    logic        forward_q;
    logic        pick_q;
    logic [31:0] add_a;

    always_ff @(posedge clk) begin
      if (phase_hot[PH_ADD] && read_update_q) begin
        first_q   <= read_first_q;
        forward_q <= read_forward_q;
      end
    end

    // Macro of the word due at the adder in the next cycle, from the phase
    always_ff @(posedge clk) begin
      for (int p = 0; p < SLOT; p++) begin
        if (phase_hot[p]) begin
          pick_q <= next_word_macro(p);
        end
      end
    end

    always_comb begin
      if (forward_q) begin
        add_a = sum[32*e +: 32];
      end else if (first_q) begin
        add_a = mttkrp_pkg::FP32_NEG_ZERO;
      end else begin
        add_a = read_data_q[pick_q][32*e +: 32];
      end
    end

    fp32_add u_add (
      .clk (clk),
      .a   (add_a),
      .b   (o_word[32*e +: 32]),
      .sum (sum[32*e +: 32])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  // Rows leave in ascending order, one for each grant. A row is read in the
  // read cycles of the first slot whose row stage holds no update, word q in
  // the cycle where an update of that slot would read it, so the four beats
  // leave on consecutive cycles and never meet an update in a macro. Rows
  // never written in the group are sent as zeros without a read.
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_GROUP,
    DRAIN_PREP,
    DRAIN_READY,
    DRAIN_SLOT,
    DRAIN_SEND,
    DRAIN_DONE
  } drain_state_t;

  // Beats leave at sequence counts 8 to 11. A read's word 0 is in its read
  // register 3*STEP cycles after the slot is taken, and a zero row's first
  // beat follows the grant as a read taken at once would.
  localparam logic [3:0] TAKE_SEQ = 4'(9 - 3 * STEP);
  localparam logic [3:0] ZERO_SEQ = 4'd6;

  drain_state_t drain_state_q;
  logic         drain_taken_q;
  logic [3:0]   drain_seq_q;
  logic [1:0]   drained_q;
  logic [15:0]  drain_group_q;
  logic         drain_row_written_q;
  logic         drain_slot_q;
  logic         slot_free;
  logic         drain_take;
  logic         drain_final;

  // ==========================================================================
  // Final rows
  // ==========================================================================
  // The walker's pass row is sampled and becomes final_row_q FINAL_DELAY
  // cycles later, so rows below final_row_q were passed that long ago. A new
  // sample is taken only when the last one has aged, so that a pass row that
  // moves every slot still ages. The drain therefore trails the walker by
  // one to two delays.
  logic [7:0] pass_sample_q;
  logic [5:0] pass_wait_q;
  logic [7:0] final_row_q;

  always_ff @(posedge clk) begin
    if (local_rst || (drain_state_q == DRAIN_DONE)) begin
      pass_wait_q <= '0;
      final_row_q <= '0;
    end else if (pass_wait_q != 6'd0) begin
      pass_wait_q <= pass_wait_q - 6'd1;
      if (pass_wait_q == 6'd1) begin
        final_row_q <= pass_sample_q;
      end
    end else if (pass_row > final_row_q) begin
      pass_wait_q <= 6'(FINAL_DELAY);
    end
  end

  always_ff @(posedge clk) begin
    if ((pass_wait_q == 6'd0) && (pass_row > final_row_q)) begin
      pass_sample_q <= pass_row;
    end
  end

  assign drain_final = (final_row_q > {1'b0, drain_row_q});

  // ==========================================================================
  // Drain sequence
  // ==========================================================================
  assign slot_free  = phase_hot[PH_READ0] && !read_update_q;
  assign drain_take = drain_row_written_q && slot_free
                   && (((drain_state_q == DRAIN_READY) && drain_grant) || (drain_state_q == DRAIN_SLOT));
  assign drain_read = read_slot && (drain_take || drain_slot_q);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      drain_slot_q <= 1'b0;
    end else if (drain_take) begin
      drain_slot_q <= 1'b1;
    end else if (phase_hot[PH_ROW]) begin
      drain_slot_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      drain_state_q <= DRAIN_IDLE;
      drain_taken_q <= 1'b0;
      drain_seq_q   <= '0;
      drain_row_q   <= '0;
      drained_q     <= '0;
      drain_req     <= 1'b0;
      drain_done    <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      case (drain_state_q)
        DRAIN_IDLE: begin
          if (drain_owed) begin
            drain_state_q <= DRAIN_GROUP;
          end
        end
        DRAIN_GROUP: begin
          if (drain_final) begin
            drain_state_q <= DRAIN_PREP;
          end
        end
        DRAIN_PREP: begin
          drain_req     <= 1'b1;
          drain_state_q <= DRAIN_READY;
        end
        DRAIN_READY: begin
          if (drain_grant) begin
            drain_req <= 1'b0;
            if (!drain_row_written_q) begin
              drain_taken_q <= 1'b1;
              drain_seq_q   <= ZERO_SEQ;
              drain_state_q <= DRAIN_SEND;
            end else if (drain_take) begin
              drain_taken_q <= 1'b1;
              drain_seq_q   <= TAKE_SEQ;
              drain_state_q <= DRAIN_SEND;
            end else begin
              drain_state_q <= DRAIN_SLOT;
            end
          end
        end
        DRAIN_SLOT: begin
          if (drain_take) begin
            drain_taken_q <= 1'b1;
            drain_seq_q   <= TAKE_SEQ;
            drain_state_q <= DRAIN_SEND;
          end
        end
        DRAIN_SEND: begin
          drain_seq_q <= drain_seq_q + 4'd1;
          if (drain_seq_q == 4'd11) begin
            if (drain_row_q == 7'd127) begin
              drain_state_q <= DRAIN_DONE;
            end else begin
              drain_taken_q <= 1'b0;
              drain_row_q   <= drain_row_q + 7'd1;
              drain_state_q <= DRAIN_GROUP;
            end
          end
        end
        // The last row stays taken until the drained count takes the group,
        // since the walker reads the three together
        default: begin
          drain_done    <= 1'b1;
          drain_taken_q <= 1'b0;
          drain_row_q   <= '0;
          drained_q     <= drained_q + 2'd1;
          drain_state_q <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // The row's valid bit is looked up in two steps once the row is final, to
  // keep the 128-way select off the macro enables
  always_ff @(posedge clk) begin
    if ((drain_state_q == DRAIN_GROUP) && drain_final) begin
      drain_group_q <= row_written[16*drain_row_q[6:4] +: 16];
    end
    if (drain_state_q == DRAIN_PREP) begin
      drain_row_written_q <= drain_group_q[drain_row_q[3:0]];
    end
  end

  assign drain_valid = (drain_state_q == DRAIN_SEND) && drain_seq_q[3];
  assign drain_data  = drain_row_written_q ? read_data_q[drain_seq_q[0]] : '0;
  assign drain_row   = drain_row_q;
  assign drain_taken = drain_taken_q;
  assign drain_clear = drain_take;
  assign drained     = drained_q;

  assign busy = (drain_state_q != DRAIN_IDLE);

  // ==========================================================================
  // Interlock assertions
  // ==========================================================================
  // A row is taken only when final, and no write of the row lands between
  // its take and its last beat. The next group writes a taken row no sooner
  // than 25 cycles after the take, so any such write is the drained group's.
  // Every write also finds the row's valid bit set, which the drain clears
  // two cycles after the take and the next group sets again no sooner than
  // three cycles after its decision.
  logic checks_on;

  reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (local_rst),
    .seen (checks_on)
  );

  always_ff @(posedge clk) begin
    if (!local_rst && checks_on) begin
      assert (!((drain_take || ((drain_state_q == DRAIN_READY) && drain_grant)) && !drain_final))
        else $error("apart: drain takes a row that is not final");
      assert (!(write_valid_q[3] && drain_taken_q && (write_il_q == drain_row_q)))
        else $error("apart: row written after its drain read");
      assert (!(write_valid_q[3] && !row_written[write_il_q]))
        else $error("apart: row written with its valid bit clear");
      assert (!(drain_read && rmw_read))
        else $error("apart: drain read in a slot with an update");
    end
  end

endmodule
