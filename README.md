# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical hardened tiles, each with twelve SRAMs, sit on
both sides of a spine of shared logic that fetches the tensor and the factor
rows, broadcasts the rows to the tiles and writes the output rows back.

![Routed cluster](runs/cluster_routed.png)

**Sign-off status: not signed off.** The tile gave `SIGNOFF PASS` in a whole
sign-off run (run 7 in `runs/runs.rst`, commit 3dcb098). The cluster's whole
run (run 8, layout of commit 3dcb098) passed 27 checks and failed static IR on
VDD, 1.98% against 1.8%, and the exceptions item, which was read while the
constraints' comments were being edited and passed in a rerun on the
committed constraints (see `runs/07_cluster_signoff.rst`), so
the cluster, and with it the design, is not signed off. The open items stand
in `signoff/pending` and in the list at the end of this page.

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. Each figure
names the run in `runs/runs.rst` that made it. Power and IR rest on the SRAMs'
typical-only views and the specification's SRAM estimates, so they are
estimates.

| Target | Measured |
|---|---|
| Setup at SS, 666.7 ps, 5% OCV, 20 ps uncertainty | tile +14.5 ps (run 7); cluster +28.2 ps (run 8); flat across the hierarchy +21.6 ps (own check, run 8) |
| Hold at FF and SS, 8 ps uncertainty | tile +10.7 ps FF, +21.7 ps SS (run 7); cluster +7.8 ps (run 8); flat +14.7 ps at SS and +1.8 ps at FF (own check, run 8) |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500 | 1,500 (cluster bench `+test=full_load`, run 3) |
| Channel ports 270 ps, ring ports 5.5 ns | port budgets held by the sign-off `sdc` check (run 8) |
| About 340,000 cells and 72 SRAMs | 33,821 logic cells a tile and about 38,300 in the top, about 241,000 in all, 72 SRAMs (run 7, run 8); the design came out smaller at LANES = 4, the top of the accepted range |
| Tile utilization 63% at RTL freeze | 62.99% (own check on the tile floorplan, run 7) |
| Channels between tiles at most 12 um | 11.88 um (cluster floorplan and floorplan check, run 8) |
| SLVT at most 25% of cells | tile 9.75%, cluster with six tiles 9.26% (own check on the final netlists, runs 7 and 8) |
| Static IR at full load, tile 0.60%, cluster 1.80% | tile 0.445% (run 7); cluster VDD 1.98% (missed) and VSS 1.796% (run 8) |
| Idle power at most 15%, partial load at most 45% of full load | not measured: the power runs of the partial-load and idle workloads are not set up |
| At least 92% of flops behind clock gates | tile 99.93%, cluster with six tiles 99.58% (own check on the final netlists, runs 7 and 8) |
| Scan chains of one clock, at most 2,000 flops | tile 8 chains, cluster 58 chains with 71,239 flops, longest 1,791; shift simulated through every chain (own check, runs 7 and 8) |

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | the test command: model self-tests, own checks on their bad inputs, bench, coverage and mutants at both levels, equivalence of the synthesized netlists, the full flow to routed GDS at both levels with its slack and router-marker check, early sign-off and the floorplan check |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make final-tile final-cluster` | routed databases and GDS of both levels |
| `make signoff` | whole sign-off of the tile, then the cluster, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |

`make signoff` takes about an hour and is kept outside CI.

## Tools

The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/`. The build also
needs the `signoff` command, which is the project's sign-off, OpenROAD for the
layout pictures, KLayout for the GDS merge, Verilator, Python 3 with pytest,
and the ASAP7 platform of the installed OpenROAD flow scripts (`FLOW_HOME`).
No PDK file is copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top, the FP units and the library wrappers |
| `model/` | bit-exact reference model and case generator |
| `tb/` | cluster and tile testbenches, channel and ring models, FP unit bench |
| `tests/cases/` | generated test cases; `tests/faults/` bad inputs of the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open misses |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, a record of each run that decided something, pictures and sign-off excerpts |
| `tools/` | tool set-up, synthesis script, hooks and tool versions |

## Open

- The power ratios (idle and partial load against full load) are not
  measured. The sign-off power run uses the full-load workload, and a hardened
  tile counts at the cluster with its own full-load power, so the other two
  workloads need runs of their own.
- Static IR on the cluster's VDD reads 1.98% against 1.8%, worst at the tile
  centres. The top grid needs denser M7 straps and M6 to M7 vias over the
  tiles, then another layout and sign-off run.
- Flat timing across the hierarchy passes with little margin on hold at FF
  (+1.8 ps, own check, run 8). Flat timing at SS, the scan shift and the
  four-state reset simulations passed on the final netlists of both levels.
- The equivalence tool proves the synthesized netlists equal to the RTL. On
  the routed tile netlist it stopped inconclusive after 19 minutes, so the
  routed netlists rest on the sign-off `equiv` and `rtl` checks.
- The sustained rate holds for a job of one slice group. The next group waits
  for the drain, so a job of many groups reads lower (second review, V2).
- The tensor queue of four beats a tile covers a channel read latency of about
  32 cycles (V3), and unequal C and B row-pair counts hold slots outside a
  refill (V4).
- The route of the thermal sensor and process monitor signals to their
  keep-out is left to the chip floorplan.
