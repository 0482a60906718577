# ============================================================================
# Makefile : synthesis, layout and sign-off of the tile and the cluster
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# ============================================================================
# Platform and settings
# ============================================================================
FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR             ?= $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR     ?= /opt/signoff
THREADS             ?= 8

RTL_INCLUDES   ?=
RTL_PARAMETERS ?=

# Source lists come from the design descriptions that sign-off reads
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1))

TILE_SOURCES    := $(call design_files,designs/tile.json)
CLUSTER_SOURCES := $(call design_files,design.json)

TILE_NETLIST    := build/tile/synth/synth.v
CLUSTER_NETLIST := build/cluster/synth/synth.v

# Final layouts that the sign-off configurations read
TILE_FINAL      := build/tile/final/final.def build/tile/final/final.gds
CLUSTER_FINAL   := build/cluster/final/final.def build/cluster/final/final.gds

# The cluster closes setup only after the scripted ECO round on the routed
# database, so both levels build with it
LAYOUT_ECO ?= 1

include tools/tools.mk
include flow/flow.mk

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth synth-tile synth-cluster

synth: synth-tile synth-cluster
synth-tile: $(TILE_NETLIST)
synth-cluster: $(CLUSTER_NETLIST)

$(TILE_NETLIST): $(TILE_SOURCES) constraints/tile_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tile,mttkrp_tile,$(TILE_SOURCES),constraints/tile_func.sdc,)

# The tile is a hardened block at this level and stays a black box
$(CLUSTER_NETLIST): $(CLUSTER_SOURCES) constraints/cluster_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,cluster,mttkrp_cluster,$(CLUSTER_SOURCES),constraints/cluster_func.sdc,mttkrp_tile)

# ============================================================================
# Equivalence
# ============================================================================
# Each synthesized netlist against its RTL, with scan_en held low
.PHONY: equiv equiv-tile equiv-cluster

equiv: equiv-tile equiv-cluster

equiv-tile: $(TILE_NETLIST)
	$(call prove,tile,mttkrp_tile,$(TILE_NETLIST),core_clk)

equiv-cluster: $(CLUSTER_NETLIST)
	$(call prove,cluster,mttkrp_cluster,$(CLUSTER_NETLIST),core_clk ring_clk)

# The routed netlists against the RTL, scan held in functional mode
.PHONY: equiv-final equiv-final-tile equiv-final-cluster

equiv-final: equiv-final-tile equiv-final-cluster

equiv-final-tile: $(TILE_FINAL)
	$(call prove,tile,mttkrp_tile,build/tile/final/final.v,core_clk)

equiv-final-cluster: $(CLUSTER_FINAL)
	$(call prove,cluster,mttkrp_cluster,build/cluster/final/final.v,core_clk ring_clk)

# ============================================================================
# Sign-off
# ============================================================================
# Design rules and the bench on the RTL, one level a target
.PHONY: check-faults flow-check check-tile check-cluster early-tile early-cluster early-synth-tile \
        early-synth-cluster signoff signoff-tile signoff-cluster test model-test

check-tile:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants

check-cluster:
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed layout, or on the netlist alone
early-tile: $(TILE)/place/place.odb
	signoff run signoff/tile.toml --early $(TILE)/place/place.def

early-cluster: $(CLUSTER)/place/place.odb
	signoff run signoff/cluster.toml --early $(CLUSTER)/place/place.def

early-synth-tile: $(TILE_NETLIST)
	signoff run signoff/tile.toml --early $(TILE_NETLIST)

early-synth-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/cluster.toml --early $(CLUSTER_NETLIST)

# The cluster run needs the tile's own run to have passed on the same layout
signoff: signoff-tile signoff-cluster
	$(MAKE) -k checks

signoff-tile: $(TILE_FINAL)
	signoff run signoff/tile.toml

signoff-cluster: signoff-tile $(CLUSTER_FINAL)
	signoff run signoff/cluster.toml

# ============================================================================
# Own checks on the signed-off layouts
# ============================================================================
TILE_FINAL_NETLIST    := build/signoff/tile/layout/final.v
CLUSTER_FINAL_NETLIST := build/signoff/cluster/layout/final.v

.PHONY: checks check-slvt check-gating check-utilization check-scan check-reset-x \
        check-power check-flat-timing

checks: check-slvt check-gating check-utilization check-scan check-reset-x check-power check-flat-timing

check-slvt:
	python3 scripts/slvt_share.py $(TILE_FINAL_NETLIST)
	python3 scripts/slvt_share.py $(CLUSTER_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

check-gating:
	python3 scripts/gated_flops.py $(TILE_FINAL_NETLIST)
	python3 scripts/gated_flops.py $(CLUSTER_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

check-utilization:
	python3 scripts/utilization.py build/tile/scan/scan.def

check-scan:
	python3 scripts/scan_shift.py tile
	python3 scripts/scan_shift.py cluster

check-reset-x:
	scripts/reset_x.sh tile
	scripts/reset_x.sh cluster
	scripts/reset_x.sh tile $(TILE_FINAL_NETLIST)
	scripts/reset_x.sh cluster $(CLUSTER_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

check-power:
	python3 scripts/power_ratios.py --full cluster-full_load --partial cluster-partial_load --idle cluster-idle

check-flat-timing:
	CORNER=SS sta -no_init -exit scripts/flat_timing.tcl
	CORNER=FF sta -no_init -exit scripts/flat_timing.tcl

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, taken from the final
# layouts and from the sign-off run's extraction
HANDOFF := build/handoff

.PHONY: handoff

handoff: $(TILE_FINAL) $(CLUSTER_FINAL) abstract-tile
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster
	cp build/tile/final/final.gds $(HANDOFF)/tile/mttkrp_tile.gds
	cp build/tile/final/final.v $(HANDOFF)/tile/mttkrp_tile.v
	cp build/tile/abstract/mttkrp_tile.lef build/tile/abstract/mttkrp_tile_*.lib $(HANDOFF)/tile/
	cp constraints/tile_func.sdc constraints/tile_scan_shift.sdc $(HANDOFF)/tile/
	cp build/cluster/final/final.gds $(HANDOFF)/cluster/mttkrp_cluster.gds
	cp build/cluster/final/final.v $(HANDOFF)/cluster/mttkrp_cluster.v
	cp constraints/cluster_func.sdc constraints/cluster_scan_shift.sdc $(HANDOFF)/cluster/
	for level in tile cluster; do \
	  for corner in SS TT FF; do \
	    test -f build/signoff/$$level/parasitics/$$corner.spef || { echo "no $$corner parasitics for $$level: run make signoff first"; exit 1; }; \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$corner.spef; \
	  done; \
	done
	ls -l $(HANDOFF)/tile $(HANDOFF)/cluster

# ============================================================================
# Continuous integration
# ============================================================================
model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# Each own check must fail on its bad input
check-faults:
	scripts/check_faults.sh

# The routed flow at every level, failing on negative slack or a router marker
flow-check: final-tile final-cluster
	python3 scripts/check_flow.py tile
	python3 scripts/check_flow.py cluster

test: model-test check-faults check-tile check-cluster equiv flow-check early-tile early-cluster check-floorplan

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean-synth

clean-synth:
	rm -rf build/tile/synth build/cluster/synth
