// ============================================================================
// sram_use_monitor.sv : A-partial macro accesses against their use
// ============================================================================
`timescale 1ns/1ps

package sram_use_pkg;

  localparam int TILES = 6;

  // A read-modify-write writes each word this many cycles after reading it,
  // and a forwarded update writes a row again one slot after the last write
  localparam int RMW_DELAY = 7;
  localparam int SLOT      = 4;

  // Events are judged once every access that can use them has been seen
  localparam int LAG = RMW_DELAY + 1;

  typedef struct {
    longint cycle;
    int     tile;
    int     macro;
    bit     write;
    int     address;
  } access_t;

  longint  cycle;
  bit      armed;
  access_t accesses [$];
  int      monitors;

  function automatic void add_access(input int tile, input int macro, input bit write, input int address);
    if (armed) begin
      accesses.push_back('{cycle: cycle, tile: tile, macro: macro, write: write, address: address});
    end
  endfunction

endpackage

// ============================================================================
// Macro side, bound to every 256x128 macro
// ============================================================================
module sram_use_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import sram_use_pkg::*;

  int tile;
  int macro;

  // Tile and macro numbers from the instance path, the same in the RTL,
  // the flattened mutants and the netlists
  initial begin
    string path;
    path  = $sformatf("%m");
    tile  = 0;
    macro = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile_") begin
        tile = path.getc(i + 7) - "0";
      end
      if (path.substr(i, i + 7) == "g_macro[") begin
        macro = path.getc(i + 8) - "0";
      end
    end
    if (tile < 0 || tile >= TILES || macro < 0 || macro > 1) begin
      $error("SRAM use monitor in %s, which is not an A-partial macro", path);
    end else begin
      monitors++;
    end
  end

  // The macro clock runs only in enabled cycles
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      add_access(tile, macro, we_in === 1'b1, int'(addr_in));
    end
  end

endmodule

bind fakeram_256x128 sram_use_monitor u_use_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

// ============================================================================
// Checker, one in the bench on the free-running clock
// ============================================================================
// A read is used when its word is written back RMW_DELAY cycles later (an
// update), or when it is one of four reads on consecutive cycles of words 0
// to 3 of one row (a drain). Between two reads of a word it must be
// written, and a written word must be read before it is written again,
// unless the next write comes one slot later from a forwarded update. Macro pins alone are looked at, so that the check runs
// the same on the RTL, the mutants and the netlists.
module sram_use_check #(
  parameter int MACROS = 2
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic suspend
);

  import sram_use_pkg::*;
  import bench_pkg::ERROR_LIMIT;

  int unsigned faults;
  int unsigned reads;
  int unsigned writes;
  int unsigned quiet;

  // Recent accesses by cycle, tile and macro, with the address and a write flag
  int     recent [longint];
  longint last_write [TILES][2][256];
  bit     unread [TILES][2][256];

  function automatic longint key(input longint at, input int tile, input int macro);
    return (at * TILES + tile) * 2 + macro;
  endfunction

  function automatic bit read_at(input longint at, input int tile, input int macro, input int address);
    longint k;
    k = key(at, tile, macro);
    return recent.exists(k) && recent[k] == address;
  endfunction

  function automatic bit write_at(input longint at, input int tile, input int macro, input int address);
    longint k;
    k = key(at, tile, macro);
    return recent.exists(k) && recent[k] == 256 + address;
  endfunction

  function automatic void fault(input string text);
    faults++;
    if (faults <= ERROR_LIMIT) begin
      $display("BENCH FAIL A-partial macro: %s (cycle %0d, %0t)", text, cycle, $time);
    end
    if (faults == 1) begin
      $error("A-partial macro accessed without use");
    end
  endfunction

  function automatic void clear();
    accesses.delete();
    recent.delete();
    foreach (unread[t, m, a]) begin
      unread[t][m][a] = 1'b0;
    end
  endfunction

  initial begin
    cycle  = 0;
    armed  = 1'b0;
    faults = 0;
    reads  = 0;
    writes = 0;
    quiet  = 0;
  end

  // Word q of a drain lies in macro q mod 2 at address {row, q / 2}
  function automatic bit drained(input access_t read);
    int     word;
    int     row;
    longint start;
    word  = 2 * (read.address % 2) + read.macro;
    row   = read.address / 2;
    start = read.cycle - word;
    for (int q = 0; q < 4; q++) begin
      if (!read_at(start + q, read.tile, q % 2, 2 * row + q / 2)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge(input access_t access);
    int t;
    int m;
    int a;
    t = access.tile;
    m = access.macro;
    a = access.address;
    if (access.write) begin
      writes++;
      if (unread[t][m][a] && access.cycle - last_write[t][m][a] != SLOT) begin
        fault($sformatf("tile %0d macro %0d address %0d written at cycle %0d, %0d cycles after a write that was never read",
                        t, m, a, access.cycle, access.cycle - last_write[t][m][a]));
      end
      unread[t][m][a]     = 1'b1;
      last_write[t][m][a] = access.cycle;
    end else begin
      reads++;
      if (!unread[t][m][a]) begin
        fault($sformatf("tile %0d macro %0d address %0d read at cycle %0d with no write since its last read or the reset",
                        t, m, a, access.cycle));
      end
      unread[t][m][a] = 1'b0;
      if (!write_at(access.cycle + RMW_DELAY, t, m, a) && !drained(access)) begin
        fault($sformatf("tile %0d macro %0d address %0d read at cycle %0d, neither written back nor drained",
                        t, m, a, access.cycle));
      end
    end
  endtask

  // The check stops at an injected channel fault and starts again after
  // the next core reset.
  //
  // The tile reset follows the pin by a few cycles and is then stretched,
  // so every access is forgotten from the pin's fall until 16 cycles after
  // its rise. Nothing is judged before the first reset, because netlists
  // start from arbitrary register values.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (armed || quiet == 0) begin
        clear();
      end
      armed <= 1'b0;
      quiet <= 16;
    end else if (suspend === 1'b1) begin
      if (armed) begin
        clear();
      end
      armed <= 1'b0;
    end else if (quiet > 0) begin
      quiet <= quiet - 1;
      armed <= quiet == 1;

      // A macro monitor that runs after this block at the reset edge still
      // sees armed high and queues its access after the clear. The queue is
      // emptied again here, so the outcome does not depend on process order.
      if (quiet == 1) begin
        clear();
      end
      if (quiet == 1 && monitors != MACROS) begin
        fault($sformatf("%0d macros monitored, expected %0d", monitors, MACROS));
      end
    end else begin
      foreach (accesses[i]) begin
        recent[key(accesses[i].cycle, accesses[i].tile, accesses[i].macro)] =
          accesses[i].write ? 256 + accesses[i].address : accesses[i].address;
      end
      while (accesses.size() > 0 && accesses[0].cycle <= cycle - LAG) begin
        judge(accesses.pop_front());
      end
      foreach (recent[k]) begin
        if (k / (2 * TILES) < cycle - 2 * LAG) begin
          recent.delete(k);
        end
      end
    end
    cycle <= cycle + 1;
  end

  final begin
    $display("A-partial macros: %0d monitored, %0d reads and %0d writes judged, %0d faults", monitors, reads, writes,
             faults);
  end

endmodule

// ============================================================================
// Checker in the bench
// ============================================================================
// A channel fault that the cluster bench injects can drop tensor words,
// after which the tile runs on broken records until the next core reset
`ifdef SRAM_USE_TILE_BENCH
bind tile_tb sram_use_check #(.MACROS(2)) u_sram_use (.core_clk(core_clk), .core_rst_n(core_rst_n), .suspend(1'b0));
`else
bind cluster_tb sram_use_check #(.MACROS(12)) u_sram_use (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                                          .suspend(u_channel.breach_beats > 0 || u_channel.stray_beats > 0));
`endif
