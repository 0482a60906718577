// ============================================================================
// csf_buf.sv : ping-pong CSF segment buffer with word prefetch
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
  output logic        word_group_end,
  input  logic        word_pop,
  output logic        busy
);

  localparam int FIFO_DEPTH = 4;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Half state
  // ==========================================================================
  logic [1:0] closed_q;
  logic [7:0] count_q [2];
  logic [1:0] seg_last_q;
  logic [1:0] group_end_q;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic       wr_half_q;
  logic [7:0] wr_addr_q;
  logic       wr_close;

  assign wr_close = in_valid && (in_last || (wr_addr_q == 8'hFF));

  always_ff @(posedge clk) begin
    if (local_rst) begin
      wr_half_q <= 1'b0;
      wr_addr_q <= '0;
    end else if (in_valid) begin
      if (wr_close) begin
        wr_half_q <= !wr_half_q;
        wr_addr_q <= '0;
      end else begin
        wr_addr_q <= wr_addr_q + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic       rd_half_q;
  logic [7:0] rd_addr_q;
  logic [2:0] fifo_count_q;
  logic [1:0] inflight_q;
  logic       rd_issue;
  logic       rd_end;

  assign rd_issue = closed_q[rd_half_q] && ({1'b0, fifo_count_q} + {2'b00, inflight_q} < 4'(FIFO_DEPTH));
  assign rd_end   = (rd_addr_q == count_q[rd_half_q]);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      rd_half_q <= 1'b0;
      rd_addr_q <= '0;
      credit    <= 1'b0;
    end else begin
      credit <= rd_issue && rd_end;
      if (rd_issue) begin
        if (rd_end) begin
          rd_half_q <= !rd_half_q;
          rd_addr_q <= '0;
        end else begin
          rd_addr_q <= rd_addr_q + 8'd1;
        end
      end
    end
  end

  // Closing and freeing never meet on one half: the writer fills only a
  // half that is not closed, and the reader reads only closed halves
  always_ff @(posedge clk) begin
    if (local_rst) begin
      closed_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (wr_close && (wr_half_q == 1'(h))) begin
          closed_q[h] <= 1'b1;
        end else if (rd_issue && rd_end && (rd_half_q == 1'(h))) begin
          closed_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (wr_close && (wr_half_q == 1'(h))) begin
        count_q[h]     <= wr_addr_q;
        seg_last_q[h]  <= in_last;
        group_end_q[h] <= in_last && in_group_end;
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
        mem_ce_q[h] <= (in_valid && (wr_half_q == 1'(h))) || (rd_issue && (rd_half_q == 1'(h)));
        mem_we_q[h] <= in_valid && (wr_half_q == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (in_valid && (wr_half_q == 1'(h))) begin
        mem_addr_q[h] <= wr_addr_q;
      end else if (rd_issue && (rd_half_q == 1'(h))) begin
        mem_addr_q[h] <= rd_addr_q;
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
  // Read pipeline: issue, access, read data register
  // ==========================================================================
  logic [2:0] tag_valid_q;
  logic [2:0] tag_half_q;
  logic [2:0] tag_last_q;
  logic [2:0] tag_group_end_q;
  logic [63:0] rdata_q [2];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], rd_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_half_q      <= {tag_half_q[1:0], rd_half_q};
    tag_last_q      <= {tag_last_q[1:0], rd_end && seg_last_q[rd_half_q]};
    tag_group_end_q <= {tag_group_end_q[1:0], rd_end && group_end_q[rd_half_q]};
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (tag_valid_q[1] && (tag_half_q[1] == 1'(h))) begin
        rdata_q[h] <= mem_rdata[h];
      end
    end
  end

  // ==========================================================================
  // Word queue toward the walker
  // ==========================================================================
  // Entries shift toward the head, so the walker reads entry 0 with no
  // multiplexer in its record decode
  logic [63:0] fifo_data_q      [FIFO_DEPTH];
  logic        fifo_last_q      [FIFO_DEPTH];
  logic        fifo_group_end_q [FIFO_DEPTH];
  logic        push;
  logic        pop;
  logic [2:0]  push_index;

  assign push       = tag_valid_q[2];
  assign pop        = word_pop && (fifo_count_q != 3'd0);
  assign push_index = fifo_count_q - 3'(pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (push && (push_index == 3'(e))) begin
        fifo_data_q[e]      <= rdata_q[tag_half_q[2]];
        fifo_last_q[e]      <= tag_last_q[2];
        fifo_group_end_q[e] <= tag_group_end_q[2];
      end else if (pop && (e < FIFO_DEPTH - 1)) begin
        fifo_data_q[e]      <= fifo_data_q[(e + 1) % FIFO_DEPTH];
        fifo_last_q[e]      <= fifo_last_q[(e + 1) % FIFO_DEPTH];
        fifo_group_end_q[e] <= fifo_group_end_q[(e + 1) % FIFO_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      fifo_count_q <= '0;
      inflight_q   <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + 3'(push) - 3'(pop);
      inflight_q   <= inflight_q + 2'(rd_issue) - 2'(push);
    end
  end

  assign word_valid     = (fifo_count_q != 3'd0);
  assign word_data      = fifo_data_q[0];
  assign word_last      = fifo_last_q[0];
  assign word_group_end = fifo_group_end_q[0];

  assign busy = (closed_q != 2'b00) || (wr_addr_q != 8'd0) || (fifo_count_q != 3'd0) || (inflight_q != 2'd0);

endmodule
