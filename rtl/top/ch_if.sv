// ============================================================================
// ch_if.sv : channel port, credits, read tag FIFO and return
// ============================================================================
module ch_if
  import mttkrp_pkg::*;
(
  input  logic         clk,
  input  logic         aon_clk,
  input  logic         rst,
  input  logic         start,

  output logic         ch_req_valid,
  output logic         ch_req_write,
  output logic [27:0]  ch_req_addr,
  input  logic         ch_req_credit,
  input  logic         ch_rd_valid,
  input  logic [255:0] ch_rd_data,
  output logic         ch_rd_credit,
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
  output logic         send_ok,
  input  logic         send_urgent,
  input  logic         wr_req,
  input  logic [27:0]  wr_addr,
  input  logic         wr_beat_valid,
  input  logic [255:0] wr_beat_data,

  input  logic [5:0]   stream_pop,
  output logic         land_busy,

  output logic         beat_valid,
  output logic         beat_index,
  output logic [6:0]   beat_tag,
  output logic [255:0] beat_data,

  output logic         beat_error,
  output logic         credit_error,
  output logic         beat_credit_error,
  output logic         rd_wait
);

  // ==========================================================================
  // Link-up (free-running clock)
  // ==========================================================================
  logic       link_up_q;
  logic [7:0] link_wait;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      link_wait <= 8'd0;
    end else begin
      if (link_wait != 8'(LINK_WAIT)) begin
        link_wait <= link_wait + 8'd1;
      end
      link_up_q <= (link_wait == 8'(LINK_WAIT));
    end
  end

  assign ch_link_up = link_up_q;

  // ==========================================================================
  // Credits (free-running clock)
  // ==========================================================================
  logic       req_credit_q;
  logic       wr_credit_q;
  logic [7:0] req_count;
  logic [6:0] wr_count;
  logic       req_avail;
  logic       wr_avail;
  logic       credit_over;
  logic       credit_take;

  assign req_avail = (req_count != 8'd0);
  assign wr_avail  = (wr_count[6:1] != 6'd0);

  // A pulse beyond the largest count is not counted, so the counter never
  // passes REQ_CREDITS_MAX and the tag queue cannot fill.
  assign credit_over = req_credit_q & (req_count == 8'(REQ_CREDITS_MAX)) & ~rd_accept & ~wr_ok;
  assign credit_take = req_credit_q & ~credit_over;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      req_credit_q <= 1'b0;
      wr_credit_q  <= 1'b0;
      req_count    <= 8'd0;
      wr_count     <= 7'd0;
    end else begin
      req_credit_q <= ch_req_credit & link_up_q;
      wr_credit_q  <= ch_wr_credit & link_up_q;
      req_count    <= req_count + {7'd0, credit_take} - {7'd0, rd_accept} - {7'd0, wr_ok};
      wr_count     <= wr_count + {6'd0, wr_credit_q} - {5'd0, wr_ok, 1'b0};
    end
  end

  always_ff @(posedge aon_clk) begin
    if (rst | start) begin
      credit_error <= 1'b0;
    end else if (credit_over) begin
      credit_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Request order and rate
  // ==========================================================================
  // Reads go before drain writes, except a drain row that has waited too
  // long, and the offer already puts tensor reads ahead of refill and header
  // reads. A request of either kind blocks the
  // next cycle. A write waits while a read holds a credit, even when the rate
  // holds that read back, because the write would then delay it by two
  // cycles. A drain grant leaves one credit to the offered read.
  logic issued_q;

  assign rd_accept = rd_offer_valid & req_avail & ~issued_q & ~wr_req & ~send_urgent;
  assign send_ok   = ~(rd_offer_valid & req_avail) | send_urgent;
  assign wr_ok     = wr_want & wr_avail & (req_count > {7'd0, rd_offer_valid});

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= rd_accept | wr_req;
    end
  end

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
  // Beats are ignored while the link is down. The valid register runs on the
  // free-running clock with the beat credits, and the data register on the
  // core clock, which the landing queue keeps open while it holds a beat.
  logic         rd_valid_q;
  logic [255:0] rd_data_q;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= ch_rd_valid & link_up_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_rd_valid) begin
      rd_data_q <= ch_rd_data;
    end
  end

  // ==========================================================================
  // Read beat credits (free-running clock)
  // ==========================================================================
  // Every landing entry is either free and not yet granted, granted and on
  // its way to the controller, held by it, or occupied, so the sum of the
  // four stays LAND_BEATS. A beat that arrives while the controller holds no
  // credit would break that sum, so it is dropped and flagged.
  //
  // A credit counts as held from the cycle after its pulse at the pins. A
  // beat is judged a cycle after it was at the pins, so the credit reaches
  // held two edges after the pulse's, and a beat in the cycle of the pulse
  // or before it finds the credit not yet held.
  logic       rd_credit_q;
  logic       credit_sent_q;
  logic [4:0] ungranted;
  logic [4:0] held;
  logic [4:0] held_next;
  logic       held_some_q;
  logic       grant;
  logic       land_write;
  logic       land_breach;
  logic       release_beat;

  assign grant       = link_up_q & (ungranted != 5'd0);
  assign land_write  = rd_valid_q & held_some_q;
  assign land_breach = rd_valid_q & ~held_some_q;
  assign held_next   = held + {4'd0, credit_sent_q} - {4'd0, land_write};

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      rd_credit_q   <= 1'b0;
      credit_sent_q <= 1'b0;
      ungranted     <= 5'(LAND_BEATS);
      held          <= 5'd0;
      held_some_q   <= 1'b0;
    end else begin
      rd_credit_q   <= grant;
      credit_sent_q <= rd_credit_q;
      ungranted     <= ungranted - {4'd0, grant} + {4'd0, release_beat};
      held          <= held_next;
      held_some_q   <= (held_next != 5'd0);
    end
  end

  assign ch_rd_credit = rd_credit_q;

  always_ff @(posedge aon_clk) begin
    if (rst | start) begin
      beat_credit_error <= 1'b0;
    end else if (land_breach) begin
      beat_credit_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================
  // One entry per outstanding read. Pointers carry a wrap bit above the index.
  // The entry is written a cycle after the accept, so that the write fans out
  // to the 128 entries from registers. Its first beat comes far later. A
  // read's tag leaves with its last beat at the pin register, before the
  // controller can return the read's request credit, so the 128 entries
  // still cover every request credit.
  logic [6:0]  tag_mem [TAG_ENTRIES];
  logic        tag_write_q;
  logic [6:0]  tag_index_q;
  logic [6:0]  tag_data_q;
  logic [7:0]  tag_wr_ptr;
  logic [7:0]  tag_rd_ptr;
  logic [7:0]  tag_rd_next;
  logic [6:0]  head_index;
  logic        tag_empty;
  logic        beat_q;
  logic        beat_stray;
  logic        beat_take;
  logic        tag_pop;
  logic [6:0]  head_q;

  assign tag_empty  = (tag_wr_ptr == tag_rd_ptr);

  // A read waits on the controller from the cycle its request is at the pins
  // until its tag leaves, the second cycle after its last beat is at the pins
  assign rd_wait    = ~tag_empty;
  // A beat dropped at the pins for want of a credit is no beat of a read
  assign beat_stray = land_write & ~beat_q & tag_empty;
  assign beat_take  = land_write & ~beat_stray;
  assign tag_pop    = land_write & beat_q;
  assign head_index = tag_pop ? tag_rd_next[6:0] : tag_rd_ptr[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_q <= 1'b0;
    end else begin
      tag_write_q <= rd_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      tag_index_q <= tag_wr_ptr[6:0];
      tag_data_q  <= rd_offer_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_q) begin
      tag_mem[tag_index_q] <= tag_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr  <= 8'd0;
      tag_rd_ptr  <= 8'd0;
      tag_rd_next <= 8'd1;
      beat_q      <= 1'b0;
    end else begin
      if (rd_accept) begin
        tag_wr_ptr <= tag_wr_ptr + 8'd1;
      end
      if (tag_pop) begin
        tag_rd_ptr  <= tag_rd_next;
        tag_rd_next <= tag_rd_next + 8'd1;
      end
      if (beat_take) begin
        beat_q <= ~beat_q;
      end
    end
  end

  // The head is read a cycle ahead. A tag is written at least two edges before
  // its first beat can reach the pin register, so the look-ahead entry is
  // always in place when the previous burst ends.
  always_ff @(posedge clk) begin
    head_q <= tag_mem[head_index];
  end

  // ==========================================================================
  // Landing queue
  // ==========================================================================
  // Each entry holds a beat with its tag and beat index. A stray beat takes
  // an entry too, so that its credit comes back when it is dropped.
  logic [255:0] land_data [LAND_BEATS];
  logic [6:0]   land_tag [LAND_BEATS];
  logic         land_index [LAND_BEATS];
  logic         land_stray [LAND_BEATS];
  logic [3:0]   land_wr_ptr;
  logic [3:0]   land_rd_ptr;
  logic [4:0]   land_count;
  logic         land_head;

  assign land_head = (land_count != 5'd0);
  assign land_busy = rd_valid_q | land_head;

  always_ff @(posedge clk) begin
    if (land_write) begin
      land_data[land_wr_ptr]  <= rd_data_q;
      land_tag[land_wr_ptr]   <= head_q;
      land_index[land_wr_ptr] <= beat_q;
      land_stray[land_wr_ptr] <= beat_stray;
    end
  end

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      land_wr_ptr <= 4'd0;
      land_rd_ptr <= 4'd0;
      land_count  <= 5'd0;
    end else begin
      if (land_write) begin
        land_wr_ptr <= land_wr_ptr + 4'd1;
      end
      if (release_beat) begin
        land_rd_ptr <= land_rd_ptr + 4'd1;
      end
      land_count <= land_count + {4'd0, land_write} - {4'd0, release_beat};
    end
  end

  // ==========================================================================
  // Release into the spine
  // ==========================================================================
  // The head beat leaves the landing queue in request order once its
  // destination has room. A tensor beat needs a place among the STREAM_BEATS
  // that its tile's stream queue holds, counting beats still on the way up
  // the spine. A bank set takes at most two refill beats in any four cycles,
  // the pattern that the paced refill gives at a fixed latency, so that no
  // bank queue holds more than one word. A header beat always has its
  // register. A stray beat is dropped.
  logic [5:0][2:0] stream_taken;
  logic [1:0][2:0] set_recent;
  logic [6:0]      out_tag;
  logic            out_stray;
  logic            out_tensor;
  logic            out_factor;
  logic            out_room;
  logic            deliver;

  assign out_tag    = land_tag[land_rd_ptr];
  assign out_stray  = land_stray[land_rd_ptr];
  assign out_tensor = (out_tag[6:5] == KIND_TENSOR);
  assign out_factor = (out_tag[6:5] == KIND_FACTOR);

  always_comb begin
    out_room = 1'b1;
    if (out_tensor) begin
      out_room = (stream_taken[out_tag[2:0]] != 3'(STREAM_BEATS));
    end else if (out_factor) begin
      out_room = ($countones(set_recent[out_tag[3]]) < 2);
    end
  end

  assign release_beat = land_head & (out_stray | out_room);
  assign deliver      = release_beat & ~out_stray;

  for (genvar t = 0; t < 6; t++) begin : g_stream_taken
    logic take;

    assign take = deliver & out_tensor & (out_tag[2:0] == 3'(t));

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_taken[t] <= 3'd0;
      end else begin
        stream_taken[t] <= stream_taken[t] + {2'd0, take} - {2'd0, stream_pop[t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_recent <= '0;
    end else begin
      set_recent[0] <= {set_recent[0][1:0], deliver & out_factor & ~out_tag[3]};
      set_recent[1] <= {set_recent[1][1:0], deliver & out_factor & out_tag[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      beat_error <= 1'b0;
    end else if (beat_stray) begin
      beat_error <= 1'b1;
    end
  end

  assign beat_valid = deliver;
  assign beat_index = land_index[land_rd_ptr];
  assign beat_tag   = out_tag;
  assign beat_data  = land_data[land_rd_ptr];

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic checks_on;

  reset_seen u_reset_seen (
    .clk  (aon_clk),
    .rst  (rst),
    .seen (checks_on)
  );

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(issued_q & (rd_accept | wr_req)))
        else $error("ch_if: requests in two consecutive cycles");
      assert (!(rd_accept & (tag_wr_ptr[6:0] == tag_rd_ptr[6:0]) & (tag_wr_ptr[7] != tag_rd_ptr[7])))
        else $error("ch_if: more reads outstanding than tag entries");
    end
  end

  always_ff @(posedge aon_clk) begin
    if (!rst && checks_on) begin
      assert (req_count <= 8'(REQ_CREDITS_MAX))
        else $error("ch_if: request credits above %0d", REQ_CREDITS_MAX);
      assert (6'(ungranted) + 6'(rd_credit_q) + 6'(credit_sent_q) + 6'(held) + 6'(land_count) == 6'(LAND_BEATS))
        else $error("ch_if: landing entries and read beat credits disagree");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int t = 0; t < 6; t++) begin
        assert (stream_taken[t] <= 3'(STREAM_BEATS))
          else $error("ch_if: tile %0d stream places above %0d", t, STREAM_BEATS);
      end
    end
  end

endmodule
