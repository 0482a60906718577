# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical hardened tiles, each with twelve SRAMs, sit on
both sides of a spine of shared logic that fetches the tensor and the factor
rows, broadcasts the rows to the tiles and writes the output rows back.

![Routed cluster](runs/cluster_routed.png)

**Release 1.1: both levels give `SIGNOFF PASS` in `signoff run --release`
on commit 748cdfd** (run 20 in `runs/runs.rst`, laid out from a clean
checkout of that commit): the tile with 29 checks passed and the cluster
with 30 (`runs/signoff_tile.txt`, `runs/signoff_cluster.txt`).
Every target below is met, and the project's own checks pass. Release 1.1
opens the sensor keep-out and a corridor to it in a LEF drawn per layer,
hands off an SDC that loads on its own, brings the flow's port paths to
the sign-off's with at least 10 ps of margin, and adds spare-cell islands at
both levels (Release 1.1 below).

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. Each figure
names the run in `runs/runs.rst` that made it: run 20 is the release run on
commit 748cdfd, run 19 the whole runs with `--record` on commit 719ec22,
whose layouts are the same and on which the own checks ran, and run 7 the tile sign-off of the RTL frozen
at commit 1947893. Power and IR rest on the SRAMs' typical-only views and
the specification's SRAM estimates, so they are estimates.

| Target | Measured |
|---|---|
| Setup at SS, 666.7 ps, 5% OCV, 20 ps uncertainty | tile +28.4 ps, cluster +32.4 ps (runs 19 and 20); every channel, ring and tile port path +10 ps or more, the channel inputs +32.4 ps (run 19); flat across the hierarchy, register to register, +30.9 ps (own check, run 19 layouts) |
| Hold at FF and SS, 8 ps uncertainty | tile +9.9 ps FF, +24.3 ps SS; cluster +9.8 ps FF, +21.7 ps SS, the channel inputs +10.1 ps FF (runs 19 and 20); flat between registers +9.8 ps FF and +21.7 ps SS (own check, run 19 layouts) |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500, at a read latency of at least 150 cycles | 1,500 in `+test=full_load` (four groups of four blocks, 440 nonzeros a tile a block, latency 150 to 162 cycles, 84 credits; wall clock 1,424), 1,500 at 238 to 250 cycles with 128 credits (`slow_channel`), 1,500 with lone nonzeros at 150 to 162 cycles (`low_density`) (cluster bench of run 20) |
| Channel ports 270 ps, ring ports 5.5 ns | port budgets held by the sign-off `sdc` and `slack` checks (run 20) |
| About 340,000 cells and 72 SRAMs | 34,200 synthesized cells a tile and 40,759 in the top, 245,951 in all; placed 41,864 a tile and 51,813 in the top, 302,997 in all, of which 3,495 are spare cells (480 a tile, 615 in the top); 72 SRAMs (run 20). LANES = 4, the top of the accepted range, and nothing was added to reach the estimate |
| Tile utilization 63% at RTL freeze | 62.99% at the freeze (run 7); 63.08% in the frozen outline, spares left out (own check, run 19 layouts) |
| Die area at most 25,783 um2 (tile) and 192,266 um2 (cluster) | 25,782.5 um2 and 192,264.7 um2 (sign-off goals, run 20) |
| Channels between tiles at most 12 um | 11.83 um (floorplan check, CI run of commit 29c5d39) |
| SLVT at most 25% of cells | tile 13.86%, cluster with six tiles 13.12% (own check, run 19 layouts) |
| Static IR at full load, tile 0.60%, cluster 1.80% | tile 0.306% VDD, 0.318% VSS; cluster 1.471% VDD, 1.092% VSS (run 19; maps below) |
| Idle power at most 15%, partial load at most 45% of full load | idle 1.57%, partial load 40.98% of 161.6 mW (own check, run 19 layouts; table below) |
| SRAM enables only in cycles that access them | every read of the 72 macros carries used data (278,410 of 278,410) and no enable asserts in idle, on the final netlists at full and partial load; the A-partial macros are enabled in at most 4.5% of the full-load window (own check, run 19 layouts) |
| At least 92% of flops behind clock gates | tile 99.93%, cluster with six tiles 99.58%, spares left out (own check, run 19 layouts) |
| Scan chains of one clock, at most 2,000 flops | tile 8 chains of 1,147 or 1,148; cluster 58 chains with 72,169 flops, longest 1,867; shift simulated through every chain, spare flops on no chain (own check, run 19 layouts) |

## Power by workload

The power of the three workloads was measured on the final netlists of run
19, the release 1.1 layouts, flat with both levels' extracted parasitics, at
the typical corner, from the cluster bench's activity in its counted window
(full load 1,063 to 20,953 ns, partial load with tiles 0 and 1 fed 1,063 to
20,743 ns, idle with ring traffic only 343 to 14,973 ns), with every pin
annotated. The figures are given in the following table, in mW.

| Workload | Standard cells | Tiles | Top | Clock tree | Sequential | Combinational | Leakage | Ratio | Budget | SRAM (estimate) |
|---|---|---|---|---|---|---|---|---|---|---|
| Full load | 161.6 | 137.9 | 23.7 | 62.1 | 62.7 | 36.9 | 0.60 | 100% | | 55.7 |
| Partial load | 66.2 | 47.0 | 19.2 | 29.5 | 23.4 | 13.4 | 0.71 | 41.0% | 45% | 24.9 |
| Idle | 2.5 | 1.1 | 1.4 | 1.5 | 0.39 | 0.65 | 0.77 | 1.6% | 15% | 9.3 |

The clock-tree, sequential and combinational columns add up to the
standard-cell total, and each includes its share of the leakage column. The SRAM column is the macros' typical-only Liberty power and stays
outside the ratios. The top keeps 81% of its full-load power at partial
load, because the factor refill is the same for two tiles as for six and
the spine's clock trees run while any tile is fed. `make check-power`
prints the breakdown by unit.

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | the test command: model self-tests, own checks on their bad inputs, bench, coverage and mutants at both levels, the cluster bench with the tile ports monitored, equivalence of the synthesized netlists against the RTL and of the routed netlists against the synthesized ones, the full flow to routed GDS at both levels with its slack, router-marker and spare-island checks, early sign-off, the floorplan check and the check of the cluster's feed points |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make final-tile final-cluster` | routed databases and GDS of both levels |
| `make signoff` | whole sign-off of the tile, then the cluster, then the own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC of each mode and corner of both levels in `build/handoff/`, after the sign-off, whose clock arrivals the SDC carries; `make check-views` reads the views back |
| `make check-handoff-sdc` | each hand-off SDC in a fresh timer with the hand-off views alone, its port slacks against the sign-off run's |
| `make check-power` | flat gate-level power of the three workloads on the final netlists, with the breakdown by unit |
| `make check-sram-enables` | each SRAM enable against the reads and writes of the gate-level bench |
| `make check-tile-ports` | every cluster bench run with a monitor on the tile ports: `TILE_CYCLES` against the bench's own count, the row-buffer grant rule, waits for a loaded bank half |
| `make check-sram-use` | every run of both benches with a monitor on the A-partial macro pins: each read written back or drained, each written word read |
| `make ir-maps` | static drop maps of each rail from the sign-off runs |
| `make check-spares` | spare-cell islands of each level's final layout, listed in `build/LEVEL/final/reports/spare_islands.rpt` and checked for reach, mix and tied inputs |

CI runs `make -j 3 test` (`.ci/run`). A clean clone with an empty home
passed it in 19 minutes at commit 29c5d39, at low priority beside the
sign-off of run 19 (the later commits before the release change run
records, documents, the islands' table generator and the recorded figures). A whole sign-off takes about 20 minutes for the tile
and an hour for the cluster, and the gate-level power check about 45
minutes, so `make signoff` is kept outside CI.

## Tools

The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/`. The build also
needs the `signoff` command, which is the project's sign-off, OpenROAD for the
layout pictures, the flat timing and power runs, KLayout for the GDS merge,
Verilator, Python 3 with pytest and matplotlib, and the ASAP7 platform of the
installed OpenROAD flow scripts (`FLOW_HOME`). No PDK file is copied into the
repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top, the FP units and the library wrappers |
| `model/` | bit-exact reference model and case generator |
| `tb/` | cluster and tile testbenches, channel and ring models, FP unit bench |
| `tests/cases/` | generated test cases; `tests/faults/` bad inputs of the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, GDS and abstract stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and open misses |
| `doc/` | specification, interface, design review, integration notes and IR maps |
| `runs/` | table of runs, a record of each run that decided something, pictures and sign-off excerpts |
| `tools/` | tool set-up, synthesis script, hooks and tool versions |

## Release 1.1

Release 1.1 is commit 748cdfd, tagged `v1.1`. From a clean checkout of that
commit both levels were laid out, and `signoff run --release` gave
`SIGNOFF PASS` for the tile and the cluster (run 20), with every recorded
figure within 2% of `runs/signoff.csv` (every printed figure equal to it).
The final DEF and netlist of each level in the first attempt of run 20,
whose cluster run was cut off before its verdict, are byte-identical to
those of run 19; run 20 was then repeated whole from a clean clone on a new
machine (`runs/16_release_1_1.rst`). The whole runs of run 19 with
`--record` stand in for the plain runs of `make signoff`; the own checks of
`make checks`, the SRAM-enable check, the views check, the hand-off SDC
check and the IR maps ran on the run 19 layouts (`runs/16_release_1_1.rst`).
Later commits change only documents, run records, pictures and one
generator of document figures (`scripts/view_arcs.py`). The changes since
release 1.0 are listed below.

- Sensor corridor from the keep-out's west side to the west edge on M4 and
  M6, 49 tracks at twice the minimum pitch against the 32 that the
  specification asks (Batna-MTTKRP Integration Notes, Section 8.4;
  `runs/12_corridor.rst`).
- Hand-off LEF drawn per layer from the GDS, with the keep-out open on M1
  to M7 and the corridor on M4 and M6, read back layer by layer against the
  GDS in `make check-views`.
- Hand-off SDC of each level, mode and corner with the clock arrivals
  written as numbers from the sign-off run, loaded alone in a fresh timer by
  `make check-handoff-sdc`, whose port slacks match sign-off's within
  0.01 ps. The parasitics of the final layouts are extracted as sign-off
  extracts them, byte for byte (`runs/14_views_sdc.rst`).
- The views check passes on both levels: the 10.9 ps on `ring_out_ready`
  came from the router's timer counting two inputs of one gate on the same
  net as switching together.
- The flow reads the constraints again once the wires have parasitics, takes
  surplus hold buffers off the channel inputs and keeps ECO margin for its
  extraction; the channel inputs went from +3.4 to +32.4 ps of setup at SS
  (`runs/13_port_paths.rst`).
- Spare-cell islands at both levels, 1.2% of the placed cells, every cell
  within 35 um of an island, listed in the integration notes, Section 11
  (`runs/15_spares.rst`).
- Bench runs `drain_behind_tensor`, `final_delay` (which kills cluster
  mutant 12), `low_density_groups` and `refresh`; `refill_stall` at
  200-cycle holds against a derived bound; and the own check `make
  check-tile-ports` for the grant rule, `TILE_CYCLES` against the bench's
  own count, and the waits for a bank half.

Release 1.0 (commit dd32c4d, tag `v1.0`) stays buildable from its commit.

## Release 1.0

Release 1.0 is commit dd32c4d, tagged `v1.0`. From a clean checkout of that
commit both levels were laid out, and `signoff run --release` gave
`SIGNOFF PASS` for the tile and the cluster (run 14), with the figures of
`runs/11_release.rst` and every recorded figure within 2% of the `runs/signoff.csv` of that
commit. The layouts are byte-identical to those of run 13. The two release runs
stand in for the plain whole runs of `make signoff`, and the own checks of
`make checks`, the SRAM-enable check and the views check were run after
them in the same checkout (`runs/11_release.rst`). Later commits change
only documents, run records and pictures.

## Open

- The release 1.1 LEF gives the sensor and monitor in the keep-out no VSS
  pin (Batna-MTTKRP Design Review, finding S1). The layout of run 22 makes
  the M8 straps supply pins, so both rails reach the keep-out as pins, and
  a chip-level trial joined a stand-in sensor's supply and routed its 32
  signals with no router marker (`runs/18_sensor_supply.rst`). That layout
  has not been signed off, and the sensor's current is still outside the
  IR analysis.
- The flow's stages still time with the router's extraction, which reads the
  channel inputs' hold at FF 8 ps better than sign-off; those inputs end at
  +10.1 ps of hold at FF, the least margin of any port path
  (`runs/16_release_1_1.rst`).
- The partial-load ratio, 41.0%, is 4.0 points under its budget. The top
  keeps 81% of its full-load power at partial load.
- Lone nonzeros keep 1,500 only up to 170 cycles of read latency, because
  each block's header waits for the previous block's refill reads; at 238
  to 250 cycles `low_density_slow` reads 1,308 (Batna-MTTKRP Cluster
  Specification, Sections 15 and 16).
- The row-buffer grant rule (W9), `TILE_CYCLES` against the bench's own
  count (W2) and each tile's waits for a loaded bank half are checked at the
  tile ports by the own check `make check-tile-ports`, and not by the
  sign-off bench, which does not reach inside the design. The sign-off
  bench runs `drain_behind_tensor` and prints each tile's tensor read
  spacing (Batna-MTTKRP Cluster Specification, Section 15).
- `refill_stall` matches its prediction within one slot for credit holds
  of 210 cycles and more. Below a margin of 38 cycles a header can overtake
  a refill once, and the bench checks only the derived bounds (90 to 212
  idle slots a tile at 200 cycles, where jobs lost 189 and 90).
- A group change with lone nonzeros holds about 450 slots a tile, because
  the drain gets no slot in a last block whose every slot updates a row;
  `low_density_groups` reads 1,038 against a derived bound of 384 held
  slots a tile, of which only the bound is derived (Batna-MTTKRP Cluster
  Specification, Section 15).
- The chip's channel controller must hold request credits, not reads,
  during a refresh. Held reads answered back to back overflow the stream
  queues of lone nonzeros at two tiles (`refresh`, Batna-MTTKRP Integration
  Notes, Section 6.2).
- The tile's `[[retimed]]` list stays at whole units. A list of five
  registers passed the `rtl` check on the frozen RTL; on the RTL round the
  check also differs on the gather's bank enables and leaves 17 lane points
  undecided.
- Mutants that survive the release benches: tile 6, 33 and 98, cluster 2,
  11 and 90 (runs 19 and 20). Cluster 12 (a row final a few cycles after the
  walker passed it) survived release 1.0 and is caught by `final_delay`.
  The others change only macro power, the order of rows on the channel, the
  cluster gate's timing or an unspecified latency, or one row update that
  only an RTL assertion sees.
- The SLVT share of the tile rose from 9.47% to 13.86%, because the route
  stage's sizing swapped more cells on the new placement; it stays under
  25%.
- The release 1.1 cluster has two M8 straps under each bump row where its
  grid asks for three, because the grid generator dropped the middle one.
  With the straps 3.8 um apart the layout of run 22 has all three, and
  sign-off's IR check reads 1.119% on VDD and 1.018% on VSS against 1.471%
  and 1.092%.
- No metal fix has been made with the spare cells.

![Cluster VDD static drop at full load](runs/cluster_ir_vdd.png)

The maps of both rails at both levels are in `doc/`, drawn by
`scripts/ir_map.py` from the run 19 sign-off voltages at full-load power;
the drops at 1.25 times full load follow by scaling. The worst drops are
given in the following table.

| Level and rail | Full load | 1.25 x full load | Worst point |
|---|---|---|---|
| Cluster VDD | 10.30 mV (1.471%) | 1.839% | a filler at (191.6, 127.7) um, in the spine |
| Cluster VSS | 7.65 mV (1.092%) | 1.365% | a filler at (191.5, 127.4) um, in the spine |
| Tile VDD | 2.14 mV (0.306%) | 0.382% | a filler at (110.8, 75.9) um |
| Tile VSS | 2.23 mV (0.318%) | 0.398% | a clock buffer at (110.8, 75.6) um |

At the cluster, sign-off takes each hardened tile as one load of its own
run's full-load power, joined to the middle and both ends of each of its
M6 supply straps, and reports one voltage a tile. The drop inside a tile,
from its pins to its cells, comes from the tile's own run and adds to the
cluster's, as the Batna-MTTKRP Cluster Specification, Section 13.2, splits
the budget. How a tile's current spreads over its straps is left out at the
cluster (`runs/08_cluster_ir.rst`).
