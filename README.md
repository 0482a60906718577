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

The picture of the placed cluster is added with the first full placement.

## Targets and results

The targets below are those of the Batna-MTTKRP Cluster Specification. No
layout has been measured yet.

| Target | Specification | Measured |
|---|---|---|
| Core clock 666.7 ps, setup at SS and hold at FF and SS with 5% OCV | Section 14 | not yet measured |
| Sustained rate, `nonzeros_per_kcycle` at least 1,500 | Section 4.1 | not yet measured |
| Channel ports 270 ps, ring ports 5.5 ns outside delay | Section 14 | not yet measured |
| About 340,000 cells and 72 SRAMs as placed | Section 1 | not yet measured |
| Tile utilization 63% at RTL freeze | Section 12.1 | not yet measured |
| Channels between tiles at most 12 um | Section 12.1 | not yet measured |
| SLVT cells at most 25% | Section 13.4 | not yet measured |
| Static IR at full load, tile 0.60%, cluster 1.80% | Section 13.2 | not yet measured |
| Idle power at most 15% of full load | Section 13.4 | not yet measured |
| Partial-load power at most 45% of full load | Section 13.4 | not yet measured |
| Flops behind clock gates at least 92% | Section 9.2 | not yet measured |
| Scan chains of one clock, at most 2,000 flops each | Section 11 | not yet measured |

## Build and test

Run every command from the repository root. Results go to `build/`.

| Command | Result |
|---|---|
| `make test` | reference model checks and the testbenches on RTL |
| `make synth` | synthesized netlists of the tile and the cluster |
| `make early` | early sign-off of each level's constraints |
| `make signoff` | every level rebuilt from a clean checkout to GDS, then the full sign-off and the project's own checks |

`make signoff` runs for a long time and is kept outside CI. The design is
signed off when that run reports `SIGNOFF PASS` at every level and the
project's own checks pass. Misses stand in `signoff/pending` until then.

## Tools

The build needs the following.

- The `signoff` command, configured in `signoff/` for the tile and the cluster.
- The synthesis, place-and-route, simulation and equivalence tools. Their
  versions, and the step each one runs, are listed in `tools/`.
- OpenROAD for layout pictures and KLayout for the GDS merge.
- The ASAP7 platform of the installed OpenROAD flow scripts (`FLOW_HOME`).
  No PDK file is copied into the repository.
- Python 3 for the reference model and the test-case generator, and
  Verilator, in which sign-off runs the testbench.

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

## Open

- The design is not signed off. The RTL is being written, and no level has
  been placed or routed yet.
- The first synthesis sets LANES (4 as planned) and redoes the outline.
  The locked throughput goal assumes four lanes.
- The drain between slice groups is counted in the throughput figure, so a
  job of many short groups reads below 1,500. The full-load workload is one
  slice group.
- The make target for the hand-off views (GDS, LEF, Liberty, netlist, SPEF
  and SDC) is added with the first routed layout.
- Figures that the RTL and the first layout will set are listed at the end
  of the specification and of the interface specification.
- The route of the thermal sensor and process monitor signals to their
  keep-out is open with the chip floorplan.
