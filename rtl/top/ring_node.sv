// ============================================================================
// ring_node.sv : register ring node and crossing to the core
// ============================================================================
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        ring_out_ready,

  output logic        acc_go,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  // ==========================================================================
  // Input skid buffer (ring_clk)
  // ==========================================================================
  logic [63:0] skid_data [2];
  logic        skid_wr_ptr;
  logic        skid_rd_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic [63:0] head;
  logic        head_valid;

  assign skid_push       = ring_in_valid & ring_in_ready;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign head            = skid_data[skid_rd_ptr];
  assign head_valid      = (skid_count != 2'd0);

  always_ff @(posedge ring_clk) begin
    if (skid_push) begin
      skid_data[skid_wr_ptr] <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      skid_wr_ptr   <= 1'b0;
      skid_rd_ptr   <= 1'b0;
      skid_count    <= 2'd0;
      ring_in_ready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wr_ptr <= ~skid_wr_ptr;
      end
      if (skid_pop) begin
        skid_rd_ptr <= ~skid_rd_ptr;
      end
      skid_count    <= skid_count_next;
      ring_in_ready <= (skid_count_next != 2'd2);
    end
  end

  // ==========================================================================
  // Flit decode
  // ==========================================================================
  logic        head_own;
  logic        head_pass;
  logic [63:0] pass_flit;
  logic        take_own;
  logic        pend_valid;
  logic        core_reset_ring;

  assign head_own = head_valid & ~head[63] & (head[60:56] == 5'd0);

  // An own request that finds the core side in reset, or an access still in
  // progress, is turned into an error response in place and leaves by the
  // forwarding path. The input buffer therefore never waits on the core.
  assign take_own  = head_own & ~core_reset_ring & ~pend_valid;
  assign head_pass = head_valid & ~take_own;

  always_comb begin
    pass_flit = head;
    if (head_own) begin
      pass_flit[63]    = 1'b1;
      pass_flit[61]    = 1'b1;
      pass_flit[47:40] = 8'd0;
      pass_flit[31:0]  = head[62] ? head[31:0] : 32'd0;
    end else if (!head[63]) begin
      pass_flit[60:56] = head[60:56] - 5'd1;
    end
  end

  // ==========================================================================
  // Access and crossing, ring side
  // ==========================================================================
  localparam logic [1:0] ACC_IDLE = 2'd0;
  localparam logic [1:0] ACC_REQ  = 2'd1;
  localparam logic [1:0] ACC_RESP = 2'd2;

  logic [1:0]  acc_state;
  logic        pend_write;
  logic [7:0]  pend_tag;
  logic [7:0]  pend_addr;
  logic [31:0] pend_wdata;
  logic        req_q;
  logic        ack_ring;
  logic        resp_error;
  logic [31:0] resp_data;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        ack_q;
  logic        send_own;

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_ring)
  );

  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (take_own) begin
      pend_write <= head[62];
      pend_tag   <= head[55:48];
      pend_addr  <= head[39:32];
      pend_wdata <= head[31:0];
    end
  end

  // A taken request waits only for the acknowledge of the previous access to
  // fall. A core reset seen before or while the request is up ends the access
  // with an error response, whether or not the core had already performed it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acc_state  <= ACC_IDLE;
      pend_valid <= 1'b0;
      req_q      <= 1'b0;
      resp_error <= 1'b0;
      resp_data  <= 32'd0;
    end else begin
      case (acc_state)
        ACC_IDLE: begin
          if (take_own) begin
            pend_valid <= 1'b1;
          end
          if (pend_valid & core_reset_ring) begin
            resp_error <= 1'b1;
            resp_data  <= pend_write ? pend_wdata : 32'd0;
            acc_state  <= ACC_RESP;
          end else if (pend_valid & ~ack_ring) begin
            req_q     <= 1'b1;
            acc_state <= ACC_REQ;
          end
        end
        ACC_REQ: begin
          if (ack_ring) begin
            req_q      <= 1'b0;
            resp_error <= core_error;
            resp_data  <= core_rdata;
            acc_state  <= ACC_RESP;
          end else if (core_reset_ring) begin
            req_q      <= 1'b0;
            resp_error <= 1'b1;
            resp_data  <= pend_write ? pend_wdata : 32'd0;
            acc_state  <= ACC_RESP;
          end
        end
        ACC_RESP: begin
          if (send_own) begin
            pend_valid <= 1'b0;
            acc_state  <= ACC_IDLE;
          end
        end
        default: begin
          acc_state <= ACC_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register and arbitration
  // ==========================================================================
  logic        own_ready;
  logic        out_free;
  logic        send_pass;
  logic        prefer_own;
  logic [63:0] own_flit;

  assign own_ready    = (acc_state == ACC_RESP);
  assign out_free     = ~ring_out_valid | ring_out_ready;
  assign send_pass    = out_free & head_pass & ~(own_ready & prefer_own);
  assign send_own     = out_free & own_ready & ~(head_pass & ~prefer_own);
  assign skid_pop     = send_pass | take_own;
  assign own_flit     = {1'b1, pend_write, resp_error, 5'd0, pend_tag, 8'd0, pend_addr, resp_data};

  // The head flit and the access response take turns when both are waiting
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 64'd0;
      prefer_own     <= 1'b0;
    end else begin
      if (out_free) begin
        ring_out_valid <= send_pass | send_own;
      end
      if (send_pass) begin
        ring_out_data <= pass_flit;
      end else if (send_own) begin
        ring_out_data <= own_flit;
      end
      if (head_pass & own_ready & out_free) begin
        prefer_own <= ~prefer_own;
      end
    end
  end

  // ==========================================================================
  // Crossing, core side (free-running core clock)
  // ==========================================================================
  // After a core reset a request that is still up is ignored until it has
  // been seen low, so an access is never performed twice.
  logic req_core;
  logic ring_reset_core;
  logic seen_low;

  sync_2ff u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_core)
  );

  sync_2ff u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seen_low <= 1'b0;
      acc_go   <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      if (!req_core) begin
        seen_low <= 1'b1;
      end
      acc_go <= req_core & seen_low & ~ack_q & ~acc_go & ~ring_reset_core;
      if (acc_go) begin
        ack_q <= 1'b1;
      end else if (!req_core) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_go) begin
      core_rdata <= acc_rdata;
      core_error <= acc_error;
    end
  end

  assign acc_write = pend_write;
  assign acc_addr  = pend_addr;
  assign acc_wdata = pend_wdata;

endmodule
