// ============================================================================
// csf_buf.sv : ping-pong CSF segment buffer with per-half prefetch
// ============================================================================
module csf_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_group_end,
  output logic        credit,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic        word_final,
  output logic        word_group_end,
  input  logic        word_pop,
  input  logic        word_skip,
  output logic        busy
);

  localparam int DEPTH = 4;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Half state
  // ==========================================================================
  // A half stays closed until it is given back to the stream, and counts as
  // issued from its last read until the walker leaves it
  logic [1:0] closed_q;
  logic [1:0] issued_q;
  logic [7:0] count_q [2];
  logic [1:0] final_q;
  logic [1:0] pad_end_q;
  logic [1:0] group_end_q;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic       wr_half_q;
  logic [7:0] wr_addr_q;
  logic       wr_close;

  logic       wr_pad_q;
  logic [7:0] wr_pad_addr_q;
  logic       in_pad;

  assign wr_close = in_valid && (in_last || (wr_addr_q == 8'hFF));

  // Pad records follow the last real record, so the half's reads end at the
  // first word that holds one and nothing past the segment is read
  assign in_pad = (in_data[31:30] == mttkrp_pkg::REC_PAD) || (in_data[63:62] == mttkrp_pkg::REC_PAD);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      wr_half_q <= 1'b0;
      wr_addr_q <= '0;
      wr_pad_q  <= 1'b0;
    end else if (in_valid) begin
      if (wr_close) begin
        wr_half_q <= !wr_half_q;
        wr_addr_q <= '0;
        wr_pad_q  <= 1'b0;
      end else begin
        wr_addr_q <= wr_addr_q + 8'd1;
        if (in_pad) begin
          wr_pad_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_pad && !wr_pad_q) begin
      wr_pad_addr_q <= wr_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (wr_close && (wr_half_q == 1'(h))) begin
        count_q[h]     <= wr_pad_q ? wr_pad_addr_q : wr_addr_q;
        pad_end_q[h]   <= wr_pad_q || in_pad;
        final_q[h]     <= in_last;
        group_end_q[h] <= in_group_end;
      end
    end
  end

  // ==========================================================================
  // Walker half
  // ==========================================================================
  // The walker leaves its half when it pops the half's last word or skips
  // the rest of it after a pad record
  logic       cur_q;
  logic       leave;
  logic [2:0] queue_count_q [2];
  logic       queue_half_end [2];

  assign leave = word_skip || (word_pop && queue_half_end[cur_q]);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      cur_q <= 1'b0;
    end else if (leave) begin
      cur_q <= !cur_q;
    end
  end

  // ==========================================================================
  // Read side, one engine per half
  // ==========================================================================
  // Each half prefetches into its own queue as soon as it is closed, so the
  // next segment's first words wait beside the walker before it switches.
  // A half starts a new fill's reads only after the walker has left the old
  // one, so a queue never holds words of two fills.
  // A half whose reads end at a pad is given back when the walker skips it,
  // as before the reads were cut short. Returning it at the pad's read moved
  // tensor requests ahead of drain writes and cost the full-load rate.
  logic [7:0] rd_addr_q [2];
  logic [1:0] inflight  [2];
  logic [1:0] rd_issue;
  logic [1:0] rd_end;
  logic [1:0] skip_half;
  logic [1:0] finish;
  logic [2:0] tag_valid_q [2];
  logic       free_next_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      inflight[h]  = 2'(tag_valid_q[h][0]) + 2'(tag_valid_q[h][1]) + 2'(tag_valid_q[h][2]);
      rd_issue[h]  = closed_q[h] && !issued_q[h]
                  && ({1'b0, queue_count_q[h]} + {2'b00, inflight[h]} < 4'(DEPTH));
      rd_end[h]    = (rd_addr_q[h] == count_q[h]);
      skip_half[h] = word_skip && (cur_q == 1'(h));
      finish[h]    = (rd_issue[h] && rd_end[h] && !pad_end_q[h]) || (skip_half[h] && pad_end_q[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      for (int h = 0; h < 2; h++) begin
        rd_addr_q[h] <= '0;
      end
      closed_q    <= '0;
      issued_q    <= '0;
      credit      <= 1'b0;
      free_next_q <= 1'b0;
    end else begin
      credit <= finish[0] || finish[1];
      if (finish[0] || finish[1]) begin
        free_next_q <= !free_next_q;
      end
      for (int h = 0; h < 2; h++) begin
        if (finish[h]) begin
          rd_addr_q[h] <= '0;
        end else if (rd_issue[h]) begin
          rd_addr_q[h] <= rd_addr_q[h] + 8'd1;
        end

        // Closing and freeing never meet on one half: the stream fills only
        // a half that is not closed
        if (wr_close && (wr_half_q == 1'(h))) begin
          closed_q[h] <= 1'b1;
        end else if (finish[h]) begin
          closed_q[h] <= 1'b0;
        end

        if (leave && (cur_q == 1'(h))) begin
          issued_q[h] <= 1'b0;
        end else if (rd_issue[h] && rd_end[h]) begin
          issued_q[h] <= 1'b1;
        end
      end
    end
  end

  // Checks
  logic checks_on;

  reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (local_rst),
    .seen (checks_on)
  );

  always_ff @(posedge clk) begin
    if (!local_rst && checks_on) begin
      assert (!(finish[0] && finish[1]))
        else $error("csf_buf: both halves freed in one cycle");
      assert (!(finish[0] && free_next_q) && !(finish[1] && !free_next_q))
        else $error("csf_buf: half freed out of fill order");
      for (int h = 0; h < 2; h++) begin
        assert (!(skip_half[h] && (!pad_end_q[h] || !issued_q[h] || (tag_valid_q[h] != 3'd0)
                                   || (queue_count_q[h] != 3'd1))))
          else $error("csf_buf: skip of half %0d drops a read", h);
      end
    end
  end

  // ==========================================================================
  // Macro controls, registered beside the macros
  // ==========================================================================
  logic [1:0]  mem_ce_q;
  logic [1:0]  mem_we_q;
  logic [7:0]  mem_addr_q [2];
  logic [63:0] mem_wdata_q;
  logic [63:0] mem_rdata [2];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      mem_ce_q <= '0;
      mem_we_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        mem_ce_q[h] <= (in_valid && (wr_half_q == 1'(h))) || rd_issue[h];
        mem_we_q[h] <= in_valid && (wr_half_q == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (in_valid && (wr_half_q == 1'(h))) begin
        mem_addr_q[h] <= wr_addr_q;
      end else if (rd_issue[h]) begin
        mem_addr_q[h] <= rd_addr_q[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mem_wdata_q <= in_data;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    sram_256x64 u_mem (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (mem_ce_q[h]),
      .we      (mem_we_q[h]),
      .addr    (mem_addr_q[h]),
      .wdata   (mem_wdata_q),
      .rdata   (mem_rdata[h])
    );
  end

  // ==========================================================================
  // Read pipelines: issue, access, read data register
  // ==========================================================================
  // A skip drops the reads of its half still in the pipeline
  logic [2:0]  tag_half_end_q [2];
  logic [2:0]  tag_final_q    [2];
  logic [2:0]  tag_group_q    [2];
  logic [63:0] rdata_q        [2];
  logic [1:0]  push;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      for (int h = 0; h < 2; h++) begin
        tag_valid_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (skip_half[h]) begin
          tag_valid_q[h] <= '0;
        end else begin
          tag_valid_q[h] <= {tag_valid_q[h][1:0], rd_issue[h]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      tag_half_end_q[h] <= {tag_half_end_q[h][1:0], rd_end[h]};
      tag_final_q[h]    <= {tag_final_q[h][1:0], final_q[h]};
      tag_group_q[h]    <= {tag_group_q[h][1:0], group_end_q[h]};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (tag_valid_q[h][1]) begin
        rdata_q[h] <= mem_rdata[h];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      push[h] = tag_valid_q[h][2] && !skip_half[h];
    end
  end

  // ==========================================================================
  // Word queues toward the walker
  // ==========================================================================
  // Entries shift toward the head, so the walker reads entry 0 of its half
  // through a single two-way multiplexer
  logic [63:0] queue_data_q      [2][DEPTH];
  logic        queue_half_end_q  [2][DEPTH];
  logic        queue_final_q     [2][DEPTH];
  logic        queue_group_end_q [2][DEPTH];
  logic [1:0]  pop;
  logic [2:0]  push_index [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pop[h]            = word_pop && (cur_q == 1'(h));
      push_index[h]     = queue_count_q[h] - 3'(pop[h]);
      queue_half_end[h] = queue_half_end_q[h][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push[h] && (push_index[h] == 3'(e))) begin
          queue_data_q[h][e]      <= rdata_q[h];
          queue_half_end_q[h][e]  <= tag_half_end_q[h][2];
          queue_final_q[h][e]     <= tag_final_q[h][2];
          queue_group_end_q[h][e] <= tag_group_q[h][2];
        end else if (pop[h] && (e < DEPTH - 1)) begin
          queue_data_q[h][e]      <= queue_data_q[h][(e + 1) % DEPTH];
          queue_half_end_q[h][e]  <= queue_half_end_q[h][(e + 1) % DEPTH];
          queue_final_q[h][e]     <= queue_final_q[h][(e + 1) % DEPTH];
          queue_group_end_q[h][e] <= queue_group_end_q[h][(e + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      for (int h = 0; h < 2; h++) begin
        queue_count_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (skip_half[h]) begin
          queue_count_q[h] <= '0;
        end else begin
          queue_count_q[h] <= queue_count_q[h] + 3'(push[h]) - 3'(pop[h]);
        end
      end
    end
  end

  assign word_valid     = (queue_count_q[cur_q] != 3'd0);
  assign word_data      = queue_data_q[cur_q][0];
  assign word_final     = queue_final_q[cur_q][0];
  assign word_last      = queue_half_end_q[cur_q][0] && queue_final_q[cur_q][0];
  assign word_group_end = queue_group_end_q[cur_q][0];

  assign busy = (closed_q != 2'b00) || (issued_q != 2'b00) || (wr_addr_q != 8'd0)
             || (queue_count_q[0] != 3'd0) || (queue_count_q[1] != 3'd0)
             || (tag_valid_q[0] != 3'd0) || (tag_valid_q[1] != 3'd0);

endmodule
