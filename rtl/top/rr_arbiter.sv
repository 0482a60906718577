// ============================================================================
// rr_arbiter.sv : round-robin pick among N requests
// ============================================================================
module rr_arbiter #(
  parameter int N = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic         any,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] after_grant;
  logic [N-1:0] upper;
  logic [N-1:0] pool;

  // Requests above the last winner are served first
  assign upper = request & after_last;
  assign pool  = (upper != '0) ? upper : request;
  assign any   = (request != '0);

  always_comb begin
    grant = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (pool[i]) begin
        grant = N'(1) << i;
      end
    end
  end

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_grant[i] = passed;
      passed = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= after_grant;
    end
  end

endmodule
