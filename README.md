# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical hardened tiles, each with twelve SRAMs, sit on
both sides of a spine of shared logic that fetches the tensor and the factor
rows, broadcasts the rows to the tiles and writes the output rows back.

![Routed cluster](runs/cluster_routed.png)

**Release 1.4, commit aae75d7 (tag `v1.4`), is signed off at both levels.**
It mends three defects of release 1.3's RTL: a slot of the next group held
in the cycle in which a group's drain completes, read beats taken against a
credit whose pulse was still at the pins, and interlock holds counted
before a tile's first retire (Release 1.4 below). Both levels are laid out
again from the RTL. The whole sign-off with `--record` gave `SIGNOFF PASS`
at the tile (28 passed, run 28) and at the cluster (29 passed, run 29), and
the own checks that `make signoff` runs pass on those layouts. From a clean
checkout of aae75d7 the layouts rebuilt byte-identical, and `signoff run
--release` gave `SIGNOFF PASS` at the tile (29 passed) and the cluster (30
passed) (run 30, `runs/24_release_1_4.rst`). Every target below
is met. One own check falls short: `make port-paths` reads the channel
inputs' setup at +8.7 ps, under its 10 ps margin (Open below).

After the release the cluster bench's `credit_breach` run also reads
`STATUS.rd_wait` once the controller owes nothing after the beat dropped
at the pins, and two bench checks gained bad inputs. On the same layouts,
rebuilt byte-identical, the tile's whole sign-off gave `SIGNOFF PASS` (29
passed) and the cluster's with `--record` `SIGNOFF PASS` (29 passed) with
the figures below (run 31, `runs/25_bench_after_1_4.rst`). The own checks
of `make checks` were not run again on these layouts, and no release run
was made at these commits.

Later, two one-line RTL faults that had passed every check of `make test`
got the tests that they lacked, with no RTL change: the cluster bench's
ring master fails an error response to a read whose data is not 0, and the
`special` case holds BF16 products whose exponent reaches 255 exactly. The
floating-point unit bench, which catches the second fault too, now runs in
`make test` (`make fp-units`). Each fault is a bad input of `make
check-faults`, which catches 25 of 25. CI passed on commit 3f28476 with the
layouts rebuilt byte-identical, and on them the whole sign-off at commit
e515101 gave `SIGNOFF PASS` at the tile (29 passed) and the cluster (30
passed), with the same figures and mutant survivors (run 32,
`runs/26_fault_tests.rst`). The own checks of `make checks` were not run
again, and no release run was made.

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. Each figure
names the run in `runs/runs.rst` that made it: run 28 is the layout of
release 1.4 and the tile's whole sign-off with `--record`, run 29 the
cluster's whole sign-off with `--record` on its layout with the fix stage,
on whose layouts the own checks, the port paths and the IR maps ran, run 30
the release runs of commit aae75d7, and run 7 the tile sign-off of the RTL
frozen at commit 1947893. The figures of earlier releases are in
`runs/16_release_1_1.rst`, `runs/21_release_1_2_signoff.rst` and
`runs/23_release_1_3_signoff.rst`. Power and IR rest on the SRAMs'
typical-only views and the specification's SRAM estimates, so they are
estimates. Setup and hold include paths through the SRAM macros, whose
views are typical only, so they are estimates.

| Target | Measured |
|---|---|
| Setup at SS, 666.7 ps, 5% OCV, 20 ps uncertainty | tile +27.9 ps (run 28), cluster +8.7 ps, on the channel input `ch_rd_valid` (run 29); port groups by `make port-paths`: channel inputs +8.7 ps, under the project's 10 ps margin, channel outputs +94.0 ps, ring ports over 3 ns, tile inputs +106.2 ps and outputs +79.0 ps (run 29); flat across the hierarchy, register to register, +18.0 ps (own check, runs 28 and 29 layouts) |
| Hold at FF and SS, 8 ps uncertainty | tile +10.1 ps FF, +24.9 ps SS (run 28); cluster +13.9 ps FF, +27.0 ps SS, the channel inputs +21.0 ps FF (run 29); flat between registers +10.1 ps FF and +27.0 ps SS (own check, runs 28 and 29 layouts) |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500, at a read latency of at least 150 cycles | 1,500 in `+test=full_load` (four groups of four blocks, 440 nonzeros a tile a block, latency 150 to 162 cycles, 84 credits) and in `spread_load` (the same workload with each block's slices spread evenly), with no interlock hold; 1,500 at 238 to 250 cycles with 128 credits (`slow_channel`), 1,500 with lone nonzeros at 150 to 162 cycles (`low_density`); after a hold of 1,000 cycles of every answer 1,497 at full load (`refresh_1000`) (cluster bench of run 29) |
| Channel ports 270 ps, ring ports 5.5 ns | port budgets held by the sign-off `sdc` and `slack` checks, `ch_rd_credit` included (run 29) |
| About 340,000 cells and 72 SRAMs | 34,037 synthesized cells a tile and 48,362 in the top; placed 41,267 a tile and 66,947 in the top, 314,549 in all, of which 3,465 are spare cells (465 a tile, 675 in the top, none used); 72 SRAMs (runs 28 and 29). LANES = 4, the top of the accepted range, and nothing was added to reach the estimate |
| Tile utilization 63% at RTL freeze | 62.99% at the freeze (run 7); 63.06% in the frozen outline, spares left out (own check, run 28 layout) |
| Die area at most 25,783 um2 (tile) and 192,266 um2 (cluster) | 25,782.5 um2 and 192,264.7 um2 (sign-off goals, runs 28 and 29) |
| Channels between tiles at most 12 um | 11.83 um (floorplan check, run 28 placement) |
| SLVT at most 25% of cells | tile 11.95%, cluster with six tiles 10.84% (own check, runs 28 and 29 layouts) |
| Static IR at full load, tile 0.60%, cluster 1.80% | tile 0.389% VDD, 0.356% VSS (run 28); cluster 1.490% VDD, 1.598% VSS (run 29; maps below) |
| Idle power at most 15%, partial load at most 45% of full load | idle 1.74%, partial load 42.60% of 162.2 mW (own check, runs 28 and 29 layouts; table below) |
| SRAM enables only in cycles that access them | every read of the 72 macros carries used data (278,410 of 278,410) and no enable asserts in idle, on the final netlists at full and partial load (own check, runs 28 and 29 layouts); at the A-partial pins every read and write of every cluster and tile bench run is used (`make check-sram-use`, release 1.4 RTL) |
| At least 92% of flops behind clock gates | tile 99.93%, cluster with six tiles 99.58%, spares left out (own check, runs 28 and 29 layouts) |
| Scan chains of one clock, at most 2,000 flops | tile 8 chains of 1,147 or 1,148; cluster 61 chains with 76,466 flops, the top's longest 1,759; shift simulated through every chain, spare flops on no chain (own check, runs 28 and 29 layouts) |

## Power by workload

The power of the three workloads was measured on the final netlists of runs
28 and 29, the release 1.4 layouts, flat with both levels' extracted parasitics, at
the typical corner, from the cluster bench's activity in its counted window
(full load 1,063 to 20,953 ns, partial load with tiles 0 and 1 fed 1,063 to
20,743 ns, idle with ring traffic only 343 to 14,973 ns), with every pin
annotated. The figures are given in the following table, in mW.

| Workload | Standard cells | Tiles | Top | Clock tree | Sequential | Combinational | Leakage | Ratio | Budget | SRAM (estimate) |
|---|---|---|---|---|---|---|---|---|---|---|
| Full load | 162.2 | 132.8 | 29.3 | 62.0 | 63.0 | 37.3 | 0.52 | 100% | | 55.7 |
| Partial load | 69.1 | 45.3 | 23.7 | 31.7 | 23.7 | 13.7 | 0.61 | 42.6% | 45% | 24.9 |
| Idle | 2.8 | 1.1 | 1.8 | 1.9 | 0.41 | 0.57 | 0.67 | 1.7% | 15% | 9.3 |

The clock-tree, sequential and combinational columns add up to the
standard-cell total, and each includes its share of the leakage column. The SRAM column is the macros' typical-only Liberty power and stays
outside the ratios. The top keeps 81% of its full-load power at partial
load, the landing queue (`u_ch_if`, 7.9 mW at full load) 85%, because the factor refill is the same for two tiles as for six and
the spine's clock trees run while any tile is fed. `make check-power`
prints the breakdown by unit.

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | the test command: model self-tests, the floating-point unit bench, own checks on their bad inputs, bench, coverage and mutants at both levels, the cluster bench with the tile ports monitored, equivalence of the synthesized netlists against the RTL and of the routed netlists against the synthesized ones, the full flow to routed GDS at both levels with its slack, router-marker and spare-island checks, early sign-off, the floorplan check and the check of the cluster's feed points |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make fp-units` | every vector of `tests/cases/fp` through the FP32 adder, the two BF16 multipliers and the adder loop, in the four-state simulator |
| `make final-tile final-cluster` | routed databases and GDS of both levels |
| `make signoff` | whole sign-off of the tile, then the cluster, then the own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC of each mode and corner of both levels in `build/handoff/`, after the sign-off, whose clock arrivals the SDC carries; `make check-views` reads the views back |
| `make check-handoff-sdc` | each hand-off SDC in a fresh timer with the hand-off views alone, its port slacks against the sign-off run's |
| `make check-power` | flat gate-level power of the three workloads on the final netlists, with the breakdown by unit |
| `make check-sram-enables` | each SRAM enable against the reads and writes of the gate-level bench |
| `make check-tile-ports` | every cluster bench run with a monitor on the tile ports: `TILE_CYCLES` against the bench's own count, the row-buffer grant rule, waits for a loaded bank half |
| `make check-status-cycle` | every cluster bench run with a monitor on the ring node's access strobe: each `STATUS.rd_wait` read against the channel pins in the core cycle of the access |
| `make check-sram-use` | every run of both benches with a monitor on the A-partial macro pins: each read written back or drained, each written word read |
| `make ir-maps` | static drop maps of each rail from the sign-off runs |
| `make port-paths PORT_PATHS_RUN=DIR` | worst setup and hold of each port group (channel, ring, tile pins) from a sign-off run's parasitics, each group held to 10 ps of setup at SS and of hold at FF |
| `make sensor-trial` | chip-level trial of the keep-out: a stand-in sensor placed in the hand-off LEF's keep-out, its signals routed along the corridor and its supply joined to the cluster's pins, with the router's marker count |
| `make check-spares` | spare-cell islands of each level's final layout, listed in `build/LEVEL/final/reports/spare_islands.rpt` and checked for reach, mix and tied inputs |

CI runs `make -j 3 test` (`.ci/run`). On a clean clone of commit 3f28476
with an empty HOME it passed in 40 minutes alone on the machine (run 32),
and for commit 4959b0e in 44 minutes beside the cluster's sign-off (run
31); alone on the machine it took 33 minutes for commit 7879d35 and
19 minutes 28 seconds for release 1.2 (run 25). The
checks that run the cluster bench with monitors share one build of it,
compiled without C++ optimization. A whole sign-off takes about 20 minutes
for the tile and an hour for the cluster, and the gate-level power check
about 45 minutes, so `make signoff` is kept outside CI.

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
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS and abstract stages, and the metal-only stage of release 1.3 (`flow/cluster/metal_only/`, outside the build) |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and open misses |
| `doc/` | specification, interface, design review, integration notes and IR maps |
| `runs/` | table of runs, a record of each run that decided something, pictures and sign-off excerpts |
| `tools/` | tool set-up, synthesis script, hooks and tool versions |

## Release 1.4

Release 1.4 is commit aae75d7, tagged `v1.4`. It mends three defects of
release 1.3's RTL (Batna-MTTKRP Design Review, Section 10). `ID` still
reads revision 2 (0x4D54_0402), and no register, port or latency changes
but those that the defects broke.

- RTL: `apart` keeps the drain at row 127 and taken until the drained
  count takes the group, so the walker no longer holds a slot of the next
  group in the cycle in which a drain completes. `ch_if` counts a
  read-beat credit as held from the cycle after its pulse at the pins, and
  drops a beat that finds none at the pins with `CH_ERRORS` bit 2 alone.
  `perf_cnt` counts interlock holds only from the tile's first retire.
- Bench: the runs `spread_load`, `early_beat` and `late_first_retire`, each
  of which fails on release 1.3's RTL and passes on release 1.4's.
- Layout: both levels are laid out again from the RTL, since the tile's
  RTL changes too. A new stage after the cluster's ECO repairs slew once
  more on the sign-off's extraction and moves the clock pin of the port
  register `u_ch_if.rd_valid_q` one buffer up its leaf, because sign-off
  found one pin at 334 ps of slew against 320 and that register's clock
  35.1 ps after the mean of the port registers against 33.3 (run 28). The
  cluster's final stage opens rings of wire that the router leaves. The
  metal-only stage of release 1.3 stays in
  `flow/cluster/metal_only/`, with `scripts/metal_nets.py`,
  `scripts/metal_paths.tcl`, `scripts/metal_fix_list.py` and the bad input
  `tests/faults/metal_fix_list/`, outside the build and CI. They run at
  commit 2ea0585 (Batna-MTTKRP Integration Notes, Section 11.3).
- Hand-off: the signal pins are placed again with the layout, and their
  positions differ from release 1.2's (Batna-MTTKRP Integration Notes,
  Section 3.2). The hand-off LEF closes M4 and M6 over the cluster but the
  corridor, the keep-out and the pins, since on the LEF drawn from the
  layout alone the chip-level trial took two sensor signals up to 0.54 um
  out of the corridor. That change is commit 6d94fa4, after the release
  commit, and touches neither the layout nor its sign-off. With it `make
  handoff`, `make check-views`, `make check-handoff-sdc` and `make
  sensor-trial` pass on the release layouts (Section 8.4 of the notes).

## Release 1.3

Release 1.3 is commit 2ea0585, tagged `v1.3`. It is revision 2, made as a
metal-only fix on release 1.2's routed cluster layout with 11 spare gates:
`STATUS` bit 4, `rd_wait`, tells a read that the channel controller has not
answered from a stop inside the cluster, and `ID` reads revision 2. From a
clean checkout of that commit the layouts rebuilt byte-identical to run
26's, and `make signoff` and `signoff run --release` gave `SIGNOFF PASS` at
both levels (run 27, `runs/23_release_1_3_signoff.rst`). The fix and its
checks are described in `runs/22_metal_fix.rst`.

## Release 1.2

Release 1.2 makes the read port safe for every return timing. The cluster
grants the channel controller one read beat for each pulse of a new pin,
`ch_rd_credit`, and lands the beats in a queue of 16 beats in `ch_if`, from
which they leave in request order only when their destination has room: a
tile's stream queue for a tensor beat, a bank set paced to two beats in any
four cycles for a refill beat, and the header register for a header beat.
The controller holds the beats it has no credit for, so it may answer reads
at any latency of 150 cycles or more, with gaps anywhere and back to back
after a refresh, and no beat is dropped (Batna-MTTKRP Cluster
Specification, Section 5.3; Batna-MTTKRP Interface Specification, Section
2). The 12-cycle rule, the 250-cycle ceiling and the refresh obligation of
release 1.1 are gone. The tile's RTL is unchanged, and its synthesized
netlist and final DEF are byte-identical to those of release 1.1.

- Specification, interface specification and integration notes rewritten
  for the credits, with a review of the change before the RTL (Batna-MTTKRP
  Design Review, Section 6, findings C1 to C6, all answered).
- RTL of the landing queue, the credits and the release rules in the top
  (4,096 data flops, 48,241 synthesized cells in the top against 40,759).
  The top's core flops need twelve scan chains, so `scan_in` and `scan_out`
  have 61 bits.
- Bench: a controller model with credits and new runs `refresh_500`,
  `refresh_1000`, `latency_spread`, `beat_delay`, `reset_in_flight`,
  `link_drop` and `credit_breach`, each with no dropped beat, exact results
  and the job's end (Batna-MTTKRP Cluster Specification, Section 15). The
  old `refresh` run, which asserted the loss, is gone.
- The sensor and monitor in the keep-out reach both supply rails: the M8
  straps are supply pins of the layout and the hand-off LEF, checked by the
  LEF read-back, and a chip-level trial (`make sensor-trial`) routes a
  stand-in sensor through the corridor with no router marker
  (`runs/18_sensor_supply.rst`).
- The grid has its three M8 straps under each bump row; the grid generator
  had dropped the middle one at 3.2 um spacing (`runs/18_sensor_supply.rst`).
- The cluster's ECO repairs on the sign-off's own extraction, so the port
  paths' margins are the flow's choice (`runs/17_eco_extraction.rst`).
- The A-partial macros' use is checked at their pins in every bench run by
  the own check `make check-sram-use` (`runs/19_mutants_1_2.rst`).

- The cluster bench's `drain_order` run checks the drain's round robin over
  the tiles at the pins, with one row's write-beat credits at a time once
  every row is final. It catches cluster mutant 2, so the mutants check
  catches 26 of 30 (Batna-MTTKRP Design Review, Section 8).
- The A-partial use check's one listed miss was traced to the check: a
  macro monitor that ran after the check's clear on the reset edge still
  queued the killed job's last write. The check now empties its queue as
  it arms, and no miss is listed.
- `make port-paths` holds each port group to 10 ps of setup at SS and of
  hold at FF.

Run 24 laid both levels out again from this release's RTL and ran the
whole sign-off with `--record` (`runs/20_release_1_2.rst`), which left the
cluster `SIGNOFF OPEN` on the mutants check. Release 1.2 is commit e3099c1,
tagged `v1.2`. From a clean checkout of it under the project's root, run
25 laid both levels out, with final DEFs byte-identical to run 24's, ran
`make signoff`, which gave `SIGNOFF PASS` for the tile (29 passed) and the
cluster (30 passed) and the own checks of `make checks`, and then `signoff
run --release` at both levels, which gave `SIGNOFF PASS` with the record
check within its bounds (`runs/21_release_1_2_signoff.rst`, excerpts in
`runs/signoff_release12_tile.txt` and
`runs/signoff_release12_cluster.txt`). The spare islands, the IR maps, the
port paths, the hand-off views, the views check, the hand-off SDC check
and the chip-level trial were run on the same checkout. Later commits
change documents and run records, and in the cluster bench group the
`drain_order` constants and make that run fail, rather than go on, when the
first 60 rows are not written within its limit.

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

- `make port-paths` reads the channel inputs' setup at SS at +8.7 ps on
  the release 1.4 cluster (run 29), under the project's 10 ps margin for
  every port group, on `ch_rd_valid` to the read data register through its
  enable tree and hold buffers. Sign-off's `slack` check passes at +8.7 ps.
  Before the fix stage moved `rd_valid_q`'s clock, the margin read +11.4 ps
  (run 28), and the fix stage's own timer reads +8.2 ps in both, so the
  change most likely lies in the mean clock arrival that the port budgets
  count from, which the moved clock pin enters. This was not traced
  further, and no further layout was made.
- The cluster's mutants check catches 26 of 30 of the whole draw and 19 of
  20 of the control draw of release 1.4 (run 29), with 85% needed.
  Survivors 17 and 21 sit in the bank-hold accounting, which no cluster run
  reaches since the landing queue paces refill beats. Survivor 11 changes
  only the cluster gate's third cycle, which no port sees. Survivor 23
  inverts the clock at tile 5's gate, so that the tile runs half a cycle
  late with exact results. `make check-tile-ports` now fails when a tile
  output changes between a falling and the next rising edge, and catches
  that inversion made at every tile's gate (its bad input); the mutant
  itself, at one tile, was not run through it. Control survivor 90 only
  adds reads of a macro, and `make check-sram-use` catches it
  (Batna-MTTKRP Design Review, Sections 9 and 10).
- The sign-off bench compares each `STATUS.rd_wait` read with the channel
  pins anywhere between the request and the response, because it may not
  reach inside the design to see the access cycle, and misses a shift of
  one cycle. The own check `make check-status-cycle` judges every read in
  the core cycle of its access.
- A read cut by a core reset in the ring cycle after the node takes it,
  before its request rises to the core, is answered from the node's idle
  state, and no bench run makes the ring side see a core reset in that
  cycle. A node that answered such a read with data 1 passed the `idle`,
  `core_reset` and `ring_reset` runs of the cluster bench. The ring
  master checks the data of every error response to a read, and catches
  the same fault for a read cut while its request is up.
- The sensor's current is not in the IR analysis.
- The partial-load ratio, 42.60% (runs 28 and 29), is 2.4 points under its
  budget. The landing queue keeps 85% of its full-load power at partial
  load.
- Lone nonzeros keep 1,500 only up to 169 cycles of read latency, because
  each block's header waits for the previous block's refill reads; at 238
  to 250 cycles `low_density_slow` reads 1,306 (Batna-MTTKRP Cluster
  Specification, Sections 15 and 16). Above 213 cycles a segment of 24
  bursts arrives late even without refills.
- The row-buffer grant rule (W9), `TILE_CYCLES` against the bench's own
  count (W2) and each tile's waits for a loaded bank half are checked at the
  tile ports by the own check `make check-tile-ports`, and not by the
  sign-off bench, which does not reach inside the design.
- `refill_stall` is checked against derived bounds only, and
  `low_density_groups` against a derived lower bound of 384 held slots a
  tile (Batna-MTTKRP Cluster Specification, Section 15).
- The tile's `[[retimed]]` list stays at whole units.
- Tile mutants 6, 33 and control 98 survive the sign-off bench (run 28), as
  in release 1.2. The own check `make check-sram-use` catches 6 and 98 at
  the macro pins, which the sign-off bench may not reach; 33 is free by the
  specifications (`runs/19_mutants_1_2.rst`).
- No chip router other than the trial's has read the hand-off LEF. The
  chip-level trial keeps its own copy of the flow's router-marker count.

![Cluster VDD static drop at full load](runs/cluster_ir_vdd.png)

The maps of both rails at both levels are in `doc/`, drawn by
`scripts/ir_map.py` from the sign-off voltages of runs 28 and 29 at
full-load power; the drops at 1.25 times full load follow by scaling. The
worst drops are given in the following table.

| Level and rail | Full load | 1.25 x full load | Worst point |
|---|---|---|---|
| Cluster VDD | 10.43 mV (1.490%) | 1.863% | a clock buffer at (192.3, 87.8) um, in the spine |
| Cluster VSS | 11.18 mV (1.598%) | 1.997% | a clock buffer at (209.4, 3.8) um, at the spine's south foot beside the landing queue |
| Tile VDD | 2.72 mV (0.389%) | 0.486% | a clock buffer at (134.7, 86.1) um |
| Tile VSS | 2.50 mV (0.356%) | 0.446% | a clock buffer at (134.7, 86.4) um |

The cluster's worst VSS point lies at the spine's south foot, where the
landing queue and the channel inputs' hold buffers sit, at the die's south
edge, 39 um below the lowest row of VSS feed points (y = 42.3 um in the
sign-off configuration), while the lowest VDD row lies at 17.3 um. It stays
under the 1.80% target at full load, and no further analysis was made. A
row of VSS feed points nearer the south edge, which the bump plan's offset
of half a pitch leaves out, or wider VSS straps on M6 and M7 over the
spine's foot would lower it.

At the cluster, sign-off takes each hardened tile as one load of its own
run's full-load power, joined to the middle and both ends of each of its
M6 supply straps, and reports one voltage a tile. The drop inside a tile,
from its pins to its cells, comes from the tile's own run and adds to the
cluster's, as the Batna-MTTKRP Cluster Specification, Section 13.2, splits
the budget. How a tile's current spreads over its straps is left out at the
cluster (`runs/08_cluster_ir.rst`).
