# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical hardened tiles, each with twelve SRAMs, sit on
both sides of a spine of shared logic that fetches the tensor and the factor
rows, broadcasts the rows to the tiles and writes the output rows back.

![Routed cluster](runs/cluster_routed.png)

**Sign-off status: both levels give `SIGNOFF PASS` on commit 8279500** (run
12 in `runs/runs.rst`): the tile with 28 checks passed and the cluster with
29, from whole sign-off runs (`runs/signoff_tile.txt`,
`runs/signoff_cluster.txt`). The RTL is that of the round after the freeze
(channel read latency of 150 to 250 cycles, overlapped drain, refill pacing),
laid out in the outlines of the freeze. Three items stay open in
`signoff/pending` and in the list at the end of this page. The power ratios
of the three workloads were not measured on the final netlists, because the
full-load gate-level run did not finish in its time limit, so the project's
own checks do not all pass and release 1.0 is not recorded.

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. Each figure
names the run in `runs/runs.rst` that made it. Power and IR rest on the SRAMs'
typical-only views and the specification's SRAM estimates, so they are
estimates.

| Target | Measured |
|---|---|
| Setup at SS, 666.7 ps, 5% OCV, 20 ps uncertainty | tile +17.8 ps, cluster +24.0 ps (run 12); flat across the hierarchy, register to register, +15.9 ps (own check on the run 12 layouts with the router's extraction) |
| Hold at FF and SS, 8 ps uncertainty | tile +10.6 ps FF, +28.2 ps SS; cluster +3.2 ps FF, +9.3 ps SS (run 12); flat +10.0 ps FF and +27.9 ps SS between registers, at least +34.6 ps FF through every tile boundary (own check) |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500, at a read latency of at least 150 cycles | 1,500 in `+test=full_load` (four groups of four blocks, 440 nonzeros a tile a block, latency 150 to 162 cycles, 84 credits; wall clock 1,424), 1,500 at 238 to 250 cycles with 128 credits (`slow_channel`), 1,500 with lone nonzeros (`low_density`) (cluster bench of the run 12 sign-off, run 10) |
| Channel ports 270 ps, ring ports 5.5 ns | port budgets held by the sign-off `sdc` and `slack` checks (run 12) |
| About 340,000 cells and 72 SRAMs | 35,107 synthesized cells a tile and 40,759 in the top, 251,393 in all; placed 41,978 a tile and 51,484 in the top, 303,352 in all; 72 SRAMs (run 12). LANES = 4, the top of the accepted range, and nothing was added to reach the estimate |
| Tile utilization 63% at RTL freeze | 62.99% at the freeze (run 7); 63.23% for the RTL round in the frozen outline (own check, run 12) |
| Die area at most 25,783 um2 (tile) and 192,266 um2 (cluster) | 25,782.5 um2 and 192,264.7 um2 (sign-off goals, run 12) |
| Channels between tiles at most 12 um | 11.83 um (floorplan check, CI run of commit 4781bfb) |
| SLVT at most 25% of cells | tile 11.51%, cluster with six tiles 10.73% (own check on the run 12 netlists) |
| Static IR at full load, tile 0.60%, cluster 1.80% | tile 0.301% VDD, 0.283% VSS; cluster 1.17% VDD, 1.14% VSS (run 12; maps below) |
| Idle power at most 15%, partial load at most 45% of full load | not measured: the full-load gate-level run timed out; partial load 66.0 mW and idle 2.6 mW of standard-cell power were measured (own check, run 12 tile netlist and the cluster netlist of the layout of commit 997ae29, before the scan chain change) |
| At least 92% of flops behind clock gates | tile 99.93%, cluster with six tiles 99.58% (own check, run 12) |
| Scan chains of one clock, at most 2,000 flops | tile 8 chains of 1,146; cluster 58 chains with 72,103 flops, longest 1,867; shift simulated through every chain (own check, run 12) |

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | the test command: model self-tests, own checks on their bad inputs, bench, coverage and mutants at both levels, equivalence of the synthesized netlists against the RTL and of the routed netlists against the synthesized ones, the full flow to routed GDS at both levels with its slack and router-marker check, early sign-off, the floorplan check and the check of the cluster's feed points |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make final-tile final-cluster` | routed databases and GDS of both levels |
| `make signoff` | whole sign-off of the tile, then the cluster, then the own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC of each mode of both levels in `build/handoff/`; `make check-views` reads them back (both levels passed on the layouts of commit 8279500, worst timing arc 1.5 ps from the routed design) |
| `make check-power` | flat gate-level power of the three workloads on the final netlists, with the breakdown by unit |
| `make ir-maps` | static drop maps of each rail from the sign-off runs |

CI runs `make -j 3 test` (`.ci/run`). A clean clone with an empty home
passed it in 21 minutes at commit 18dc1b7, and in 39 minutes at commit
4781bfb, run at low priority beside a whole sign-off. `make signoff` takes about two hours
and is kept outside CI.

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

## Open

- Power ratios. The flat gate-level power run of the full-load workload
  (29,700 core cycles) did not finish within the check's 5,400 s limit while
  the sign-off runs shared the machine, so `make check-power` fails. Partial
  load measured 66.0 mW and idle 2.6 mW of standard-cell power at TT. The
  frozen RTL's full load measured 135.4 mW, so the partial-load ratio is at
  risk; its breakdown shows the top's stream, drain and broadcast clock trees
  running for the four unfed tiles. A gate for each tile's share of those
  units is the proposed fix (Batna-MTTKRP Cluster Specification, Section 16).
- SRAM enables. The check finds CSF reads that are enabled before a pad
  record skips the rest of a half, and then dropped (14 of 7,831 CSF reads of
  the fed tiles in the RTL round's partial-load run; no enable in idle),
  which the specification does not allow. The fix is in the CSF read engine and needs another RTL
  round and layout.
- The tile's `[[retimed]]` list stays at whole units. A list of five
  registers passed the `rtl` check on the frozen RTL; on the RTL round the
  check also differs on the gather's bank enables and leaves 17 lane points
  undecided.
- Hold at FF at the cluster has +3.2 ps of margin (run 12).
- Tests not built: `refill_stall` (W2), `drain_behind_tensor` (W9) and the
  second `low_density` case at 238 to 250 cycles (Batna-MTTKRP Design Review,
  Section 3). Six mutants survive as invisible at the ports or unspecified,
  and one (cluster 11) is open (`runs/10_closure.rst`).
- The route of the thermal sensor and process monitor signals to their
  keep-out is left to the chip floorplan.

![Cluster VDD static drop at full load](runs/cluster_ir_vdd.png)

The maps of both rails at both levels are in `doc/`, drawn by
`scripts/ir_map.py` from the run 12 sign-off voltages.
