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
SIGNOFF_JOBS        ?= 8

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

# Each routed netlist against its synthesized netlist, scan held in functional
# mode. The routed netlist has to exist, so run the layout first.
.PHONY: equiv-final equiv-final-tile equiv-final-cluster

equiv-final: equiv-final-tile equiv-final-cluster

equiv-final-tile: $(TILE_FINAL) $(TILE_NETLIST)
	$(call prove_final,tile,mttkrp_tile,build/tile/final/final.v,core_clk)

equiv-final-cluster: $(CLUSTER_FINAL) $(CLUSTER_NETLIST)
	$(call prove_final,cluster,mttkrp_cluster,build/cluster/final/final.v,core_clk ring_clk)

# ============================================================================
# Sign-off
# ============================================================================
# Design rules and the bench on the RTL, one level a target
.PHONY: check-faults flow-check check-spares check-tile check-cluster early-tile early-cluster early-synth-tile \
        early-synth-cluster signoff signoff-tile signoff-cluster test model-test

check-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/tile-check \
	  --only lock,design,bench,coverage,mutants

check-cluster:
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS) --out build/signoff/cluster-check \
	  --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed layout, or on the netlist alone
early-tile: $(TILE)/place/place.odb
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/tile-early \
	  --early $(TILE)/place/place.def

early-cluster: $(CLUSTER)/place/place.odb
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS) --out build/signoff/cluster-early \
	  --early $(CLUSTER)/place/place.def

early-synth-tile: $(TILE_NETLIST)
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/tile-early \
	  --early $(TILE_NETLIST)

early-synth-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS) --out build/signoff/cluster-early \
	  --early $(CLUSTER_NETLIST)

# The cluster run needs the tile's own run to have passed on the same layout
signoff: signoff-tile signoff-cluster
	$(MAKE) -k checks

signoff-tile: $(TILE_FINAL)
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS)

signoff-cluster: signoff-tile $(CLUSTER_FINAL)
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS)

# ============================================================================
# Own checks on the signed-off layouts
# ============================================================================
TILE_FINAL_NETLIST    := build/signoff/tile/layout/final.v
CLUSTER_FINAL_NETLIST := build/signoff/cluster/layout/final.v

.PHONY: checks check-slvt check-gating check-utilization check-scan check-reset-x \
        check-power check-sram-enables check-flat-timing ir-maps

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

# Flat power of the three workloads from the gate-level bench on the final netlists
check-power: parasitics-tile parasitics-cluster
	python3 scripts/power_ratios.py --measure

# Each SRAM enable against the accesses that the gate-level bench makes
check-sram-enables:
	python3 scripts/sram_enables.py --simulate

check-flat-timing:
	CORNER=SS sta -no_init -exit scripts/flat_timing.tcl
	CORNER=FF sta -no_init -exit scripts/flat_timing.tcl

# Static drop of each rail over the layout, at full load and at 1.25 x
IR_MAP_RUNS ?= tile cluster

ir-maps:
	for run in $(IR_MAP_RUNS); do python3 scripts/ir_map.py $$run --out build/irmap || exit 1; done

# ============================================================================
# Parasitics
# ============================================================================
# SPEF of each level's final layout at each corner, one router session a corner
PARASITIC_CORNERS  := SS TT FF
PARASITICS_THREADS ?= 4

# $(1) level  $(2) environment
define parasitics_rules
$(LAYOUT_BUILD)/$(1)/parasitics/%.spef: $(LAYOUT_BUILD)/$(1)/final/final.odb scripts/parasitics.tcl flow/common/open.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p $$(@D)
	@echo "parasitics: $(1) $$*"
	@start=$$$$(date +%s); \
	$(FLOW_ENV) PNR_THREADS=$(PARASITICS_THREADS) STAGE_DIR=$$(@D) PREVIOUS_DB=$$< SPEF_CORNER=$$* SPEF_FILE=$$@ $(2) \
	  $(PNR) -exit scripts/parasitics.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/$$*.log; rm -f $$@; exit 1; }; \
	echo "$(1) parasitics $$*: $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime_$$*.txt
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

parasitics-$(1): $(foreach corner,$(PARASITIC_CORNERS),$(LAYOUT_BUILD)/$(1)/parasitics/$(corner).spef)
endef

$(eval $(call parasitics_rules,tile,))
$(eval $(call parasitics_rules,cluster,$(CLUSTER_ENV)))

.PHONY: parasitics parasitics-tile parasitics-cluster

parasitics: parasitics-tile parasitics-cluster

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and the SDC
# of each mode, taken from the final layouts, the abstract stages and the
# level's extraction
HANDOFF    := build/handoff
PYTHON_EXE ?= python3

#   $(1) level
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/final.gds $(HANDOFF)/$(1)/$(TOP_$(1)).gds
	cp build/$(1)/final/final.v $(HANDOFF)/$(1)/$(TOP_$(1)).v
	cp build/$(1)/abstract/$(TOP_$(1)).lef build/$(1)/abstract/$(TOP_$(1))_*.lib $(HANDOFF)/$(1)/
	cp constraints/$(1)_func.sdc constraints/$(1)_scan_shift.sdc $(HANDOFF)/$(1)/
	cp build/$(1)/parasitics/SS.spef build/$(1)/parasitics/TT.spef build/$(1)/parasitics/FF.spef $(HANDOFF)/$(1)/
endef

.PHONY: handoff check-views

handoff: $(TILE_FINAL) $(CLUSTER_FINAL) abstract-tile abstract-cluster parasitics-tile parasitics-cluster
	rm -rf $(HANDOFF)
	$(call handoff_level,tile)
	$(call handoff_level,cluster)
	ls -l $(HANDOFF)/tile $(HANDOFF)/cluster

# Each level's views read back against its GDS, netlist and routed timing
# The bad input, the handed-off tile LEF with one pin moved, is made from the
# built views, so it runs here and not among the bad inputs of check-faults
check-views:
	@status=0; \
	for level in tile cluster; do \
	  mkdir -p build/views/$$level; \
	  $(PYTHON_EXE) scripts/check_views.py $$level | tee build/views/$$level/check.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	mkdir -p build/views/fault; \
	python3 scripts/lef_move_pin.py --pin 'drain_data[40]' $(HANDOFF)/tile/mttkrp_tile.lef \
	  build/views/fault/pin_moved.lef || exit 1; \
	$(PYTHON_EXE) scripts/check_views.py tile --parts lef --lef build/views/fault/pin_moved.lef \
	  --out build/views/fault > build/views/fault.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL' build/views/fault.log; then \
	  echo "bad input caught: $$(grep '^FAIL' build/views/fault.log | tail -n 1)"; \
	else \
	  echo "FAIL: drain_data[40] moved in build/views/fault/pin_moved.lef was not caught"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# Each own check must fail on its bad input
check-faults:
	scripts/check_faults.sh

# The routed flow at every level, failing on negative slack or a router marker,
# and the spare islands of each level
flow-check: final-tile final-cluster
	python3 scripts/check_flow.py tile
	python3 scripts/check_flow.py cluster
	$(MAKE) check-spares

# Island list beside each level's final reports
check-spares:
	python3 scripts/spare_islands.py tile
	python3 scripts/spare_islands.py cluster

# The feed points of the cluster's IR analysis against the bump plan and the layout
check-sources: $(CLUSTER_FINAL)
	python3 scripts/power_sources.py --check

# CI runs this with make -j, so that the benches, mutants and proofs overlap
# the layout flow
test: model-test check-faults check-tile check-cluster equiv flow-check equiv-final early-tile early-cluster \
      check-floorplan check-sources

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean-synth

clean-synth:
	rm -rf build/tile/synth build/cluster/synth
