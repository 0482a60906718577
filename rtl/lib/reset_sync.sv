// ============================================================================
// reset_sync.sv : reset synchronizer, both edges synchronized
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] release_pipe;
  logic [1:0] assert_pipe;

  // Release stages: asserted asynchronously, released on the clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_pipe <= 2'b00;
    end else begin
      release_pipe <= {release_pipe[0], 1'b1};
    end
  end

  // Two plain stages so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    assert_pipe <= {assert_pipe[0], release_pipe[1]};
  end

  assign rst_n = assert_pipe[1];

endmodule
