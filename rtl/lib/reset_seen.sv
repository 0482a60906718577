// ============================================================================
// reset_seen.sv : flag for assertions after the first reset
// ============================================================================
// A two-state simulation powers up with arbitrary register values, so the
// assertions of a unit start only once its reset has been seen. The flag
// drives nothing but assertions, so synthesis removes it.
module reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
