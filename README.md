# Batna-MTTKRP cluster

Batna-MTTKRP is the sparse MTTKRP cluster of a tensor analytics accelerator,
built in ASAP7 for a 1.5 GHz core clock. A cluster computes one mode's
matricized tensor times Khatri-Rao product over a compressed sparse fiber
tensor at rank 16, with BF16 operands and FP32 accumulation, from its own
HBM3E channel. Six identical tiles, each with twelve SRAMs, sit on both sides
of a spine of shared logic that fetches the tensor and the factor rows,
broadcasts the rows to the tiles and writes the output rows back. The chip
holds 32 clusters.

![Placed cluster](runs/cluster_placed.png)

**The design is not signed off.** The layout figures below come from the
first placement of both levels. Clock tree, routing, power and IR have no
recorded figures yet.

## Targets and results

The targets are those of the Batna-MTTKRP Cluster Specification. A figure in
the Measured column comes from the run named beside it. The design came out
smaller than the first estimate of 340,000 cells, at LANES = 4, the top of
the accepted range, and no logic is added to reach a size.

| Target | Specification | Measured |
|---|---|---|
| Core clock 666.7 ps, setup at SS and hold at FF and SS with 5% OCV | Section 14 | setup +10.1 ps tile, +24.6 ps cluster, ideal clocks (first placement); hold not yet measured |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500 | Section 4.1 | 1,500 (cluster bench `+test=full_load`, RTL) |
| Channel ports 270 ps, ring ports 5.5 ns outside delay | Section 14 | not yet measured |
| About 340,000 cells and 72 SRAMs as placed | Section 1 | about 237,000 cells, 72 SRAMs (first placement) |
| Tile utilization 63% at RTL freeze | Section 12.1 | 63.0% (tile floorplan, first placement) |
| Channels between tiles at most 12 um | Section 12.1 | 7.56 um (cluster floorplan, first placement) |
| SLVT cells at most 25% | Section 13.4 | tile 7%, top 1% (first synthesis); final netlist not yet measured |
| Static IR at full load, tile 0.60%, cluster 1.80% | Section 13.2 | not yet measured |
| Idle power at most 15% of full load | Section 13.4 | not yet measured |
| Partial-load power at most 45% of full load | Section 13.4 | not yet measured |
| Flops behind clock gates at least 92% | Section 9.2 | tile 99.9% (first synthesis); cluster not yet measured |
| Scan chains of one clock, at most 2,000 flops each | Section 11 | tile chains about 1,105 (first placement); top chains not yet measured |

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | model self-tests, bench runs on RTL, equivalence of the synthesized netlists, early sign-off and the floorplan check |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make signoff` | full sign-off of the tile and the cluster on their final layouts |

`make signoff` runs for a long time and is kept outside CI. The design is
signed off when that run reports `SIGNOFF PASS` at every level and the
project's own checks pass. Misses stand in `signoff/pending` until then.

## Tools

The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/`. The build also
needs the `signoff` command, OpenROAD for the layout pictures, the ASAP7
platform of the installed OpenROAD flow scripts (`FLOW_HOME`), Python 3 and
Verilator. No PDK file is copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top and the library wrappers |
| `model/` | bit-exact reference model and case generator |
| `tb/` | cluster and tile testbenches, channel and ring models |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open misses |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool set-up, synthesis script and tool versions |

## Open

- The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) get their
  make target with the first routed layout.
- The top moves to nine `core_clk` scan chains and one `ring_clk` chain
  (58 chains in all). The first placement still stitched top flops onto the
  tile chains.
- The drain between slice groups is counted in the throughput figure, so a
  job of many short groups reads below 1,500. The full-load workload is one
  slice group.
- The route of the thermal sensor and process monitor signals to their
  keep-out is open with the chip floorplan.
