// ============================================================================
// csf_stream.sv : per-tile tensor word queues and half credits
// ============================================================================
module csf_stream (
  input  logic              clk,
  input  logic              rst,

  input  logic [2:0]        row_tensor_valid,
  input  logic [2:0]        row_odd,
  input  logic [2:0]        row_last,
  input  logic [2:0]        row_group_end,
  input  logic [2:0][255:0] row_data,

  input  logic [5:0]        reserve,
  output logic [5:0]        room,

  input  logic [5:0]        csf_credit,
  output logic [5:0]        csf_valid,
  output logic [5:0][63:0]  csf_data,
  output logic [5:0]        csf_last,
  output logic [5:0]        csf_group_end
);

  for (genvar t = 0; t < 6; t++) begin : g_tile

    // ========================================================================
    // Beat queue, four entries of four words
    // ========================================================================
    logic [255:0] entry_data [4];
    logic [3:0]   entry_last;
    logic [3:0]   entry_group_end;
    logic [1:0]   wr_ptr;
    logic [1:0]   rd_ptr;
    logic [1:0]   word;
    logic [2:0]   count;
    logic         push;
    logic         pop;

    assign push = row_tensor_valid[t/2] & (row_odd[t/2] == 1'(t % 2));

    always_ff @(posedge clk) begin
      if (push) begin
        entry_data[wr_ptr]      <= row_data[t/2];
        entry_last[wr_ptr]      <= row_last[t/2];
        entry_group_end[wr_ptr] <= row_group_end[t/2];
      end
    end

    // ========================================================================
    // Room: beats queued plus beats still on their way
    // ========================================================================
    // Two beats are reserved when a read for this tile enters the offer queue,
    // so the queue never overflows however the channel returns data.
    logic [2:0] reserved;

    always_ff @(posedge clk) begin
      if (rst) begin
        reserved <= 3'd0;
      end else begin
        reserved <= reserved + {1'b0, reserve[t], 1'b0} - {2'd0, pop};
      end
    end

    assign room[t] = (reserved <= 3'd2);

    // ========================================================================
    // Half credits and word output
    // ========================================================================
    logic       credit_q;
    logic [1:0] credits;
    logic [7:0] half_words;
    logic       send;
    logic       open_half;
    logic       segment_end;

    assign open_half   = (half_words == 8'd0);
    assign send        = (count != 3'd0) & (~open_half | (credits != 2'd0));
    assign pop         = send & (word == 2'd3);
    assign segment_end = entry_last[rd_ptr] & (word == 2'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= csf_credit[t];
      end
    end

    // Both halves of the tile buffer are free after a tile reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        credits <= 2'd2;
      end else begin
        credits <= credits + {1'b0, credit_q} - {1'b0, send & open_half};
      end
    end

    // A half closes at its 256th word or at the end of a segment.
    always_ff @(posedge clk) begin
      if (rst) begin
        half_words <= 8'd0;
      end else if (send) begin
        if (segment_end) begin
          half_words <= 8'd0;
        end else begin
          half_words <= half_words + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr <= 2'd0;
        rd_ptr <= 2'd0;
        word   <= 2'd0;
        count  <= 3'd0;
      end else begin
        if (push) begin
          wr_ptr <= wr_ptr + 2'd1;
        end
        if (send) begin
          word <= word + 2'd1;
        end
        if (pop) begin
          rd_ptr <= rd_ptr + 2'd1;
        end
        count <= count + {2'd0, push} - {2'd0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push & (count == 3'd4)))
          else $error("csf_stream: queue overflow on tile %0d", t);
      end
    end

    // ========================================================================
    // Tile port registers
    // ========================================================================
    always_ff @(posedge clk) begin
      if (rst) begin
        csf_valid[t]     <= 1'b0;
        csf_last[t]      <= 1'b0;
        csf_group_end[t] <= 1'b0;
      end else begin
        csf_valid[t]     <= send;
        csf_last[t]      <= send & segment_end;
        csf_group_end[t] <= send & segment_end & entry_group_end[rd_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        csf_data[t] <= entry_data[rd_ptr][64*word +: 64];
      end
    end

  end

endmodule
