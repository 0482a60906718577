// ============================================================================
// event_counter.sv : 32-bit event counter in two 16-bit halves
// ============================================================================
module event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic [15:0] low_next;
  logic [15:0] high_next;

  // The carry into the upper half is taken from a flag registered one count
  // ahead, so neither half sees a carry chain longer than 16 bits.
  assign low_next  = low + 16'd1;
  assign high_next = low_full ? high + 16'd1 : high;
  assign value     = {high, low};

  always_ff @(posedge clk) begin
    if (clear) begin
      low      <= 16'd0;
      high     <= 16'd0;
      low_full <= 1'b0;
    end else if (count) begin
      low      <= low_next;
      high     <= high_next;
      low_full <= (low == 16'hFFFE);
    end
  end

endmodule
