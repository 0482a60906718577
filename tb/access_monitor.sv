// ============================================================================
// access_monitor.sv : ring node access strobe for the cluster bench
// ============================================================================
`timescale 1ns/1ps

module access_monitor (
  input logic       core_clk,
  input logic       acc_go,
  input logic       acc_write,
  input logic [7:0] acc_addr
);

  import bench_pkg::*;

  localparam logic [7:0] REG_STATUS = 8'h02;

  initial begin
    access_monitors++;
  end

  // Stamped at the edge that ends the access cycle, as the bench stamps its
  // pin reference of STATUS.rd_wait
  always @(posedge core_clk) begin
    if (acc_go === 1'b1 && acc_write === 1'b0 && acc_addr === REG_STATUS) begin
      status_accesses.push_back($realtime);
    end
  end

endmodule

// The cycle in which a register access is carried out cannot be seen at the
// cluster pins, so it is taken from the node's access strobe (u_ring_node.acc_go).
// The sign-off bench may not reach inside the design, so this monitor is
// built only into the monitored bench.
bind ring_node access_monitor u_access_monitor (.core_clk(core_clk), .acc_go(acc_go), .acc_write(acc_write),
                                                .acc_addr(acc_addr));
