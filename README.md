# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical hardened tiles, each with twelve SRAMs, sit on
both sides of a spine of shared logic that fetches the tensor and the factor
rows, broadcasts the rows to the tiles and writes the output rows back.

![Routed cluster](runs/cluster_routed.png)

**Release 1.0: both levels give `SIGNOFF PASS` in `signoff run --release`
on commit dd32c4d** (run 14 in `runs/runs.rst`, laid out from a clean
checkout of that commit): the tile with 29 checks passed and the cluster
with 30 (`runs/signoff_tile.txt`, `runs/signoff_cluster.txt`). Every target
below is met. The project's own checks, run in the same checkout, pass but
one, the read-back of the cluster's Liberty view, which is 0.9 ps outside
its own tolerance on one ring input and is listed in `signoff/pending` and
under Open below.

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. Each figure
names the run in `runs/runs.rst` that made it: run 14 is the release run on
commit dd32c4d, run 13 the whole runs on commit ccec139 with the same
layouts, and run 7 the tile sign-off of the RTL frozen at commit 1947893. Power and IR rest on the SRAMs'
typical-only views and the specification's SRAM estimates, so they are
estimates.

| Target | Measured |
|---|---|
| Setup at SS, 666.7 ps, 5% OCV, 20 ps uncertainty | tile +11.4 ps, cluster +3.4 ps on the channel input `ch_rd_data[10]` (run 14); flat across the hierarchy, register to register, +12.0 ps (own check on the run 14 layouts with the router's extraction) |
| Hold at FF and SS, 8 ps uncertainty | tile +10.1 ps FF, +25.7 ps SS; cluster +11.1 ps FF, +28.1 ps SS (run 14); flat between registers +10.1 ps FF and +25.7 ps SS (own check, run 14) |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500, at a read latency of at least 150 cycles | 1,500 in `+test=full_load` (four groups of four blocks, 440 nonzeros a tile a block, latency 150 to 162 cycles, 84 credits; wall clock 1,424), 1,500 at 238 to 250 cycles with 128 credits (`slow_channel`), 1,500 with lone nonzeros at 150 to 162 cycles (`low_density`) (cluster bench of run 14) |
| Channel ports 270 ps, ring ports 5.5 ns | port budgets held by the sign-off `sdc` and `slack` checks (run 14) |
| About 340,000 cells and 72 SRAMs | 34,200 synthesized cells a tile and 40,759 in the top, 245,959 in all; placed 41,360 a tile and 52,851 in the top, 300,011 in all; 72 SRAMs (run 14). LANES = 4, the top of the accepted range, and nothing was added to reach the estimate |
| Tile utilization 63% at RTL freeze | 62.99% at the freeze (run 7); 63.08% for the release in the frozen outline (own check, run 14) |
| Die area at most 25,783 um2 (tile) and 192,266 um2 (cluster) | 25,782.5 um2 and 192,264.7 um2 (sign-off goals, run 14) |
| Channels between tiles at most 12 um | 11.83 um (floorplan check, CI run of commit 8ac68ac) |
| SLVT at most 25% of cells | tile 9.47%, cluster with six tiles 8.70% (own check, run 14) |
| Static IR at full load, tile 0.60%, cluster 1.80% | tile 0.375% VDD, 0.275% VSS; cluster 1.33% VDD, 1.12% VSS (run 14; maps below) |
| Idle power at most 15%, partial load at most 45% of full load | idle 1.55%, partial load 41.33% of 161.4 mW (own check, run 14; table below) |
| SRAM enables only in cycles that access them | every read of the 72 macros carries used data and no enable asserts in idle, on the final netlists at full and partial load (own check, run 14) |
| At least 92% of flops behind clock gates | tile 99.93%, cluster with six tiles 99.58% (own check, run 14) |
| Scan chains of one clock, at most 2,000 flops | tile 8 chains of 1,147 or 1,148; cluster 58 chains with 72,169 flops, longest 1,867; shift simulated through every chain (own check, run 14) |

## Power by workload

The power of the three workloads was measured on the final netlists of run
14, the release layouts, flat with both levels' extracted parasitics, at
the typical corner, from the cluster bench's activity in its counted window
(full load 1,063 to 20,953 ns, partial load with tiles 0 and 1 fed 1,063 to
20,743 ns, idle with ring traffic only 343 to 14,973 ns), with every pin
annotated. The figures are given in the following table, in mW.

| Workload | Standard cells | Tiles | Top | Clock tree | Sequential | Combinational | Leakage | Ratio | Budget | SRAM (estimate) |
|---|---|---|---|---|---|---|---|---|---|---|
| Full load | 161.4 | 136.7 | 24.6 | 63.0 | 62.0 | 36.4 | 0.45 | 100% | | 55.7 |
| Partial load | 66.7 | 46.6 | 20.1 | 30.5 | 23.1 | 13.1 | 0.52 | 41.3% | 45% | 24.9 |
| Idle | 2.5 | 1.0 | 1.4 | 1.7 | 0.36 | 0.44 | 0.55 | 1.5% | 15% | 9.3 |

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
| `make check-handoff-sdc` | each hand-off SDC in a fresh timer with the hand-off views alone, its port slacks against the sign-off run's (see Open) |
| `make check-power` | flat gate-level power of the three workloads on the final netlists, with the breakdown by unit |
| `make check-sram-enables` | each SRAM enable against the reads and writes of the gate-level bench |
| `make check-tile-ports` | every cluster bench run with a monitor on the tile ports: `TILE_CYCLES` against the bench's own count, the row-buffer grant rule, waits for a loaded bank half |
| `make ir-maps` | static drop maps of each rail from the sign-off runs |
| `make check-spares` | spare-cell islands of each level's final layout, listed in `build/LEVEL/final/reports/spare_islands.rpt` and checked for reach, mix and tied inputs |

CI runs `make -j 3 test` (`.ci/run`). A clean clone with an empty home
passed it in 20 minutes at commit 8ac68ac, at low priority beside the
gate-level power runs, and in 19 minutes at commit dc09c78. A whole sign-off takes about 20 minutes for the tile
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

## Release 1.0

Release 1.0 is commit dd32c4d, tagged `v1.0`. From a clean checkout of that
commit both levels were laid out, and `signoff run --release` gave
`SIGNOFF PASS` for the tile and the cluster (run 14), with the figures of
the table above and every recorded figure within 2% of `runs/signoff.csv`.
The layouts are byte-identical to those of run 13. The two release runs
stand in for the plain whole runs of `make signoff`, and the own checks of
`make checks`, the SRAM-enable check and the views check were run after
them in the same checkout (`runs/11_release.rst`). Later commits change
only documents, run records and pictures.

## Open

- The hand-off SDC check (`make check-handoff-sdc`) fails because the
  hand-off SPEF is the router's extraction and the sign-off extracts its
  own. With the hand-off SPEF the port slacks differ from the sign-off's by
  up to 63.2 ps at SS on the cluster and 14.2 ps on the tile, and the
  cluster's channel inputs read down to -12.9 ps at SS. With the sign-off
  run's SPEF in its place every file matches to within 0.01 ps.
- The cluster's setup margin at SS is +3.4 ps, on the channel inputs, whose
  paths carry hold buffers. The flow's timer gives +20.5 ps for the same
  layout, and the difference on these port paths was not traced.
- The partial-load ratio, 41.3%, is 3.7 points under its budget. The top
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
  `low_density_groups` reads 1,038 (Batna-MTTKRP Cluster Specification,
  Section 15).
- The chip's channel controller must hold request credits, not reads,
  during a refresh. Held reads answered back to back overflow the stream
  queues of lone nonzeros at two tiles (`refresh`, Batna-MTTKRP Integration
  Notes, Section 6.2).
- The tile's `[[retimed]]` list stays at whole units. A list of five
  registers passed the `rtl` check on the frozen RTL; on the RTL round the
  check also differs on the gather's bank enables and leaves 17 lane points
  undecided.
- Mutants that survive the release benches: tile 6, 33 and 98, cluster 2,
  11 and 90 (`runs/10_closure.rst`, `runs/11_release.rst`). Cluster 12 (a
  row final a few cycles after the walker passed it) survived release 1.0
  and is caught by `final_delay`, in which tile 4 then holds 7 slots against
  the 10 that the final delay requires (cluster mutants check of the
  release 1.1 bench, 28 of 30 caught). The others change only macro
  power, the order of rows on the channel, the cluster gate's timing or an
  unspecified latency, or one row update that only an RTL assertion sees.

![Cluster VDD static drop at full load](runs/cluster_ir_vdd.png)

The maps of both rails at both levels are in `doc/`, drawn by
`scripts/ir_map.py` from the run 14 sign-off voltages at full-load power;
the drops at 1.25 times full load follow by scaling. The worst drops are
given in the following table.

| Level and rail | Full load | 1.25 x full load | Worst point |
|---|---|---|---|
| Cluster VDD | 9.30 mV (1.33%) | 1.66% | `u_bcast.bc_data[1025]` at (192.2, 93.7) um, in the spine |
| Cluster VSS | 7.87 mV (1.12%) | 1.41% | a clock leaf buffer at (192.8, 73.4) um, in the spine |
| Tile VDD | 2.63 mV (0.375%) | 0.47% | a clock buffer at (149.6, 118.5) um |
| Tile VSS | 1.93 mV (0.275%) | 0.34% | a clock leaf buffer at (53.7, 86.9) um |

At the cluster, sign-off takes each hardened tile as one load of its own
run's full-load power, joined to the middle and both ends of each of its
M6 supply straps, and reports one voltage a tile. The drop inside a tile,
from its pins to its cells, comes from the tile's own run and adds to the
cluster's, as the Batna-MTTKRP Cluster Specification, Section 13.2, splits
the budget. How a tile's current spreads over its straps is left out at the
cluster (`runs/08_cluster_ir.rst`).
