// ============================================================================
// ch_if.sv : channel port, credits, read tag FIFO and return
// ============================================================================
module ch_if (
  input  logic         clk,
  input  logic         aon_clk,
  input  logic         rst,

  output logic         ch_req_valid,
  output logic         ch_req_write,
  output logic [27:0]  ch_req_addr,
  input  logic         ch_req_credit,
  input  logic         ch_rd_valid,
  input  logic [255:0] ch_rd_data,
  output logic         ch_wr_valid,
  output logic [255:0] ch_wr_data,
  input  logic         ch_wr_credit,
  output logic         ch_link_up,

  input  logic         rd_offer_valid,
  input  logic [27:0]  rd_offer_addr,
  input  logic [6:0]   rd_offer_tag,
  output logic         rd_accept,

  input  logic         wr_want,
  output logic         wr_ok,
  input  logic         wr_req,
  input  logic [27:0]  wr_addr,
  input  logic         wr_beat_valid,
  input  logic [255:0] wr_beat_data,

  output logic         beat_valid,
  output logic         beat_index,
  output logic [6:0]   beat_tag,
  output logic [255:0] beat_data
);

  // ==========================================================================
  // Credits and link-up (free-running clock)
  // ==========================================================================
  logic       link_up_q;
  logic       req_credit_q;
  logic       wr_credit_q;
  logic [6:0] req_count;
  logic [6:0] wr_count;
  logic       req_avail;
  logic       wr_avail;
  logic       req_used;

  assign req_avail = (req_count != 7'd0);
  assign wr_avail  = (wr_count[6:1] != 6'd0);

  // A drain row reserves its request slot and both beat credits when it is
  // granted. A read waits in the cycle of a reservation and in the cycle in
  // which the write request itself goes out.
  assign wr_ok     = wr_want & req_avail & wr_avail;
  assign rd_accept = rd_offer_valid & req_avail & ~wr_ok & ~wr_req;
  assign req_used  = rd_accept | wr_ok;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      link_up_q    <= 1'b0;
      req_credit_q <= 1'b0;
      wr_credit_q  <= 1'b0;
      req_count    <= 7'd0;
      wr_count     <= 7'd0;
    end else begin
      link_up_q    <= 1'b1;
      req_credit_q <= ch_req_credit;
      wr_credit_q  <= ch_wr_credit;
      req_count    <= req_count + {6'd0, req_credit_q} - {6'd0, req_used};
      wr_count     <= wr_count + {6'd0, wr_credit_q} - {5'd0, wr_ok, 1'b0};
    end
  end

  assign ch_link_up = link_up_q;

  // ==========================================================================
  // Request and write beat pins
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_req_valid <= 1'b0;
      ch_req_write <= 1'b0;
      ch_req_addr  <= 28'd0;
      ch_wr_valid  <= 1'b0;
    end else begin
      ch_req_valid <= rd_accept | wr_req;
      ch_req_write <= wr_req;
      ch_wr_valid  <= wr_beat_valid;
      if (wr_req) begin
        ch_req_addr <= wr_addr;
      end else if (rd_accept) begin
        ch_req_addr <= rd_offer_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_beat_valid) begin
      ch_wr_data <= wr_beat_data;
    end
  end

  // ==========================================================================
  // Read beat pins
  // ==========================================================================
  logic         rd_valid_q;
  logic [255:0] rd_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= ch_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_rd_valid) begin
      rd_data_q <= ch_rd_data;
    end
  end

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================
  // One entry per outstanding read. The controller grants at most 63 request
  // credits, so 64 entries never fill.
  logic [6:0]  tag_mem [64];
  logic [5:0]  tag_wr_ptr;
  logic [5:0]  tag_rd_ptr;
  logic [5:0]  tag_rd_next;
  logic        beat_q;
  logic        tag_pop;
  logic [6:0]  head_q;

  assign tag_pop = rd_valid_q & beat_q;

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      tag_mem[tag_wr_ptr] <= rd_offer_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr  <= 6'd0;
      tag_rd_ptr  <= 6'd0;
      tag_rd_next <= 6'd1;
      beat_q      <= 1'b0;
    end else begin
      if (rd_accept) begin
        tag_wr_ptr <= tag_wr_ptr + 6'd1;
      end
      if (tag_pop) begin
        tag_rd_ptr  <= tag_rd_next;
        tag_rd_next <= tag_rd_next + 6'd1;
      end
      if (rd_valid_q) begin
        beat_q <= ~beat_q;
      end
    end
  end

  // The head is read a cycle ahead. A tag is written at least one edge before
  // its first beat can reach the pin register, so the look-ahead entry is
  // always in place when the previous burst ends.
  always_ff @(posedge clk) begin
    if (tag_pop) begin
      head_q <= tag_mem[tag_rd_next];
    end else begin
      head_q <= tag_mem[tag_rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_accept & (tag_wr_ptr + 6'd1 == tag_rd_ptr)))
        else $error("ch_if: more reads outstanding than tag entries");
      assert (!(rd_valid_q & (tag_wr_ptr == tag_rd_ptr)))
        else $error("ch_if: read beat without an outstanding read");
    end
  end

  assign beat_valid = rd_valid_q;
  assign beat_index = beat_q;
  assign beat_tag   = head_q;
  assign beat_data  = rd_data_q;

endmodule
