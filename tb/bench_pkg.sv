// ============================================================================
// bench_pkg.sv : shared testbench constants, case files and random
// ============================================================================
`timescale 1ns/1ps

package bench_pkg;

  // ==========================================================================
  // Cluster shape
  // ==========================================================================
  localparam int TILES         = 6;
  localparam int ROWS_PER_TILE = 128;
  localparam int GROUP_ROWS    = TILES * ROWS_PER_TILE;
  localparam int MEM_BURSTS    = 65536;
  localparam int ERROR_LIMIT   = 20;

  // Error expectation codes of a ring access
  localparam int EXPECT_OK  = 0;
  localparam int EXPECT_ANY = 2;

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Words of job.hex
  localparam int JOB_TENSOR_BASE = 0;
  localparam int JOB_A_BASE      = 1;
  localparam int JOB_NUM_GROUPS  = 2;
  localparam int JOB_NUM_BLOCKS  = 3;
  localparam int JOB_TILE_MASK   = 4;
  localparam int JOB_NNZ_TOTAL   = 5;
  localparam int JOB_NNZ_TILE    = 6;
  localparam int JOB_A_ROWS      = 12;
  localparam int JOB_WORDS       = 13;

  // Words of a block header
  localparam int HEADER_B_ADDRESS = 0;
  localparam int HEADER_B_PAIRS   = 1;
  localparam int HEADER_C_ADDRESS = 2;
  localparam int HEADER_C_PAIRS   = 3;

  function automatic int header_segment_address(input int unsigned tile);
    return 4 + 2 * tile;
  endfunction

  function automatic int header_segment_bursts(input int unsigned tile);
    return 5 + 2 * tile;
  endfunction

  // Data lines of a hex file, without comments and address marks
  function automatic int unsigned count_words(input string path);
    int    file;
    int    count;
    string line;
    count = 0;
    file  = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "@" &&
          line.substr(0, 0) != "\n") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Run list, seed and case folder
  function automatic void read_run_plusargs(inout string list, inout int unsigned seed, inout string cases_dir);
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
  endfunction

  // ==========================================================================
  // Random
  // ==========================================================================
  // Steps the caller's state and returns it
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // A zero state would stay zero
  function automatic int unsigned seeded_state(input int unsigned base, input int unsigned seed,
                                               input int unsigned spread);
    int unsigned state;
    state = base ^ (seed * spread);
    return state == 0 ? 1 : state;
  endfunction

  // ==========================================================================
  // Result
  // ==========================================================================
  function automatic void report_result(input string bench, input int unsigned total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $error("%s bench failed", bench);
    end
  endfunction

  // ==========================================================================
  // Tile port events
  // ==========================================================================
  // Times of events at the tile ports, appended by tile_port_monitor when it
  // is bound to the tiles, and of the bench's own events at the channel
  // pins. The cluster bench clears them at each job start.
  typedef enum int {
    EVENT_RETIRE,
    EVENT_BANK_STALL,
    EVENT_BLOCK_DONE,
    EVENT_HALF_LOADED,
    EVENT_SEGMENT,
    EVENT_GRANT,
    EVENT_ROW_END,
    EVENT_TENSOR_READ,
    EVENT_WRITE_REQUEST,
    EVENT_WRITE_END
  } tile_event_kind_t;

  typedef struct {
    tile_event_kind_t kind;
    int               tile;
    realtime          at;
  } tile_event_t;

  int unsigned port_monitors;
  tile_event_t tile_events [$];

  // Stream words and refill beats that reached each tile's ports
  int unsigned stream_words [TILES];
  int unsigned refill_beats [TILES];

  function automatic void add_tile_event(input tile_event_kind_t kind, input int tile, input realtime at);
    tile_events.push_back('{kind: kind, tile: tile, at: at});
  endfunction

  // Times of one kind of event of one tile, in order
  function automatic void tile_event_times(input tile_event_kind_t kind, input int tile, ref realtime times [$]);
    times.delete();
    foreach (tile_events[i]) begin
      if (tile_events[i].kind == kind && tile_events[i].tile == tile) begin
        times.push_back(tile_events[i].at);
      end
    end
  endfunction

  // ==========================================================================
  // Register access strobe
  // ==========================================================================
  // Edges that end the core cycles in which the ring node carried out a
  // STATUS read, appended by access_monitor when it is bound to the node
  int unsigned access_monitors;
  realtime     status_accesses [$];

endpackage
