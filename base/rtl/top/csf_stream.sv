// ============================================================================
// csf_stream.sv : per-tile tensor word queues and stream ports
// ============================================================================
module csf_stream (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,

  input  logic [2:0]        row_tensor_valid,
  input  logic [2:0]        row_odd,
  input  logic [2:0]        row_last,
  input  logic [2:0]        row_group_end,
  input  logic [2:0][255:0] row_data,

  input  logic [5:0]        csf_credit,
  output logic [5:0]        half_credit,
  output logic [5:0]        csf_valid,
  output logic [5:0][63:0]  csf_data,
  output logic [5:0]        csf_last,
  output logic [5:0]        csf_group_end,
  output logic [5:0]        stream_pop,

  output logic [5:0]        stream_error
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
    logic         arrive;
    logic         full;
    logic         push;
    logic         pop;

    // A beat may enter the entry whose last word leaves in the same cycle.
    // The channel port releases a tile's beat only into a free place, so a
    // beat that finds the queue full is a fault, and it is dropped and
    // flagged.
    assign arrive = row_tensor_valid[t/2] & (row_odd[t/2] == 1'(t % 2));
    assign full   = (count == 3'd4) & ~pop;
    assign push   = arrive & ~full;

    always_ff @(posedge clk) begin
      if (push) begin
        entry_data[wr_ptr]      <= row_data[t/2];
        entry_last[wr_ptr]      <= row_last[t/2];
        entry_group_end[wr_ptr] <= row_group_end[t/2];
      end
    end

    // ========================================================================
    // Word output
    // ========================================================================
    // Every word in the queue has its place in a CSF half reserved when its
    // read was requested, so words leave at one a cycle as soon as they are in.
    logic credit_q;
    logic send;
    logic segment_end;

    assign send        = (count != 3'd0);
    assign pop         = send & (word == 2'd3);
    assign segment_end = entry_last[rd_ptr] & (word == 2'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= csf_credit[t];
      end
    end

    assign half_credit[t] = credit_q;

    // Freed places go back to the channel port
    always_ff @(posedge clk) begin
      if (rst) begin
        stream_pop[t] <= 1'b0;
      end else begin
        stream_pop[t] <= pop;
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
      if (rst | start) begin
        stream_error[t] <= 1'b0;
      end else if (arrive & full) begin
        stream_error[t] <= 1'b1;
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
        csf_group_end[t] <= send & entry_group_end[rd_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        csf_data[t] <= entry_data[rd_ptr][64*word +: 64];
      end
    end

  end

endmodule
