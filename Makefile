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
.PHONY: check-faults check-tile-ports check-status-cycle check-sram-use flow-check check-spares check-tile check-cluster early-tile early-cluster early-synth-tile \
        early-synth-cluster signoff signoff-tile signoff-cluster test model-test fp-units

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

# Cluster port paths of a sign-off run by group, in the run's folder, each
# group held to 10 ps of setup at SS and of hold at FF
PORT_PATHS_RUN ?= build/signoff/cluster

.PHONY: port-paths

port-paths:
	for corner in SS FF; do \
	  SIGNOFF_RUN=$(PORT_PATHS_RUN) CORNER=$$corner REPORT_DIR=$(PORT_PATHS_RUN)/port_paths FLOW_DIR=flow \
	  BLOCK_LIB=$(TILE)/abstract/mttkrp_tile_$$corner.lib \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/port_paths.tcl \
	    > $(PORT_PATHS_RUN)/port_paths_$$corner.log 2>&1 || { tail -n 20 $(PORT_PATHS_RUN)/port_paths_$$corner.log; exit 1; }; \
	done
	python3 scripts/port_margins.py $(PORT_PATHS_RUN)/port_paths/reports

# Static drop of each rail over the layout, at full load and at 1.25 x
IR_MAP_RUNS ?= tile cluster

ir-maps:
	for run in $(IR_MAP_RUNS); do python3 scripts/ir_map.py $$run --out build/irmap || exit 1; done

# ============================================================================
# Parasitics
# ============================================================================
# SPEF of each level's final layout at each corner, one session a corner
PARASITIC_CORNERS  := SS TT FF
PARASITICS_THREADS ?= 4

# $(1) level  $(2) environment
define parasitics_rules
$(LAYOUT_BUILD)/$(1)/parasitics/%.spef: $(LAYOUT_BUILD)/$(1)/final/final.def scripts/parasitics.tcl flow/common/open.tcl
	@mkdir -p $$(@D)
	@echo "parasitics: $(1) $$*"
	@start=$$$$(date +%s); \
	$(FLOW_ENV) PNR_THREADS=$(PARASITICS_THREADS) STAGE_DIR=$$(@D) DEF_FILE=$$< SPEF_CORNER=$$* SPEF_FILE=$$@ $(2) \
	  $(OPENROAD) -no_splash -no_init -exit scripts/parasitics.tcl > $$(@D)/$$*.log 2>&1 \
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
# of each mode at each corner, taken from the final layouts, the abstract
# stages and the level's extraction. The SDC takes its clock arrivals from the
# sign-off run, so the hand-off follows the sign-off.
HANDOFF     := build/handoff
SIGNOFF_RUN ?= build/signoff
PYTHON_EXE  ?= python3

#   $(1) level
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/final.gds $(HANDOFF)/$(1)/$(TOP_$(1)).gds
	cp build/$(1)/final/final.v $(HANDOFF)/$(1)/$(TOP_$(1)).v
	cp build/$(1)/handoff_lef/$(TOP_$(1)).lef build/$(1)/abstract/$(TOP_$(1))_*.lib $(HANDOFF)/$(1)/
	mkdir -p $(HANDOFF)-sdc
	for corner in SS TT FF; do \
	  HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(TOP_$(1)) HANDOFF_CORNER=$$corner HANDOFF_RUN=$(SIGNOFF_RUN)/$(1) \
	  HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_BLOCK_LIBS="$(if $(filter cluster,$(1)),$(TILE)/abstract/mttkrp_tile_$$corner.lib)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF)-sdc/$(1)_$$corner.log 2>&1 \
	  || { grep -v '^Warning' $(HANDOFF)-sdc/$(1)_$$corner.log | tail -n 5; exit 1; }; \
	done
	cp build/$(1)/parasitics/SS.spef build/$(1)/parasitics/TT.spef build/$(1)/parasitics/FF.spef $(HANDOFF)/$(1)/
	python3 scripts/spare_islands.py $(1) --out $(HANDOFF)/$(1)/spare_islands.rpt > /dev/null
endef

# The hand-off LEF of each level is drawn per layer from its GDS, with the
# pins of the flow's abstract. The cluster layout keeps reading the flow's
# own tile abstract.
#   $(1) level
define handoff_lef_rule
build/$(1)/handoff_lef/$(TOP_$(1)).lef: build/$(1)/final/final.gds build/$(1)/final/final.def \
                                        build/$(1)/abstract/$(TOP_$(1)).lef scripts/handoff_lef.py \
                                        scripts/layout_shapes.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/handoff_lef.py --top $(TOP_$(1)) --gds build/$(1)/final/final.gds \
	  --def build/$(1)/final/final.def --abstract build/$(1)/abstract/$(TOP_$(1)).lef --out $$@
endef

$(eval $(call handoff_lef_rule,tile))
$(eval $(call handoff_lef_rule,cluster))

handoff: build/tile/handoff_lef/mttkrp_tile.lef build/cluster/handoff_lef/mttkrp_cluster.lef

.PHONY: handoff check-views check-handoff-sdc sensor-trial

handoff: $(TILE_FINAL) $(CLUSTER_FINAL) abstract-tile abstract-cluster parasitics-tile parasitics-cluster
	rm -rf $(HANDOFF)
	$(call handoff_level,tile)
	$(call handoff_level,cluster)
	ls -l $(HANDOFF)/tile $(HANDOFF)/cluster

# Each level's views read back against its GDS, netlist and routed timing
# The bad inputs are made from the built views, so they run here and not
# among the bad inputs of check-faults: the handed-off tile LEF with one pin
# moved, the cluster LEF closed on M6, and the cluster LEF with its M8 supply
# straps turned into obstructions, as release 1.1 had them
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
	for level in tile cluster; do \
	  top=mttkrp_$$level; open_layers=$$([ $$level = cluster ] && echo M1 M2 M3 M4 M5 M6 M7); \
	  $(PYTHON_EXE) scripts/check_lef.py --top $$top --lef $(HANDOFF)/$$level/$$top.lef \
	    --gds $(HANDOFF)/$$level/$$top.gds --def build/$$level/final/final.def --open-layers $$open_layers \
	    | tee build/views/$$level/lef.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	awk '{ print } /^  SIZE/ { size = $$2 " " $$4 } /^  OBS/ { print "    LAYER M6 ;"; print "      RECT 0 0 " size " ;" }' \
	  $(HANDOFF)/cluster/mttkrp_cluster.lef > build/views/fault/m6_closed.lef; \
	$(PYTHON_EXE) scripts/check_lef.py --top mttkrp_cluster --lef build/views/fault/m6_closed.lef \
	  --gds $(HANDOFF)/cluster/mttkrp_cluster.gds --def build/cluster/final/final.def \
	  > build/views/fault_lef.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL M6: obstruction in the opening' build/views/fault_lef.log; then \
	  echo "bad input caught: $$(grep '^FAIL M6: obstruction in the opening' build/views/fault_lef.log | head -n 1)"; \
	else \
	  echo "FAIL: the outline-wide M6 obstruction in build/views/fault/m6_closed.lef was not caught"; status=1; \
	fi; \
	$(PYTHON_EXE) scripts/lef_pin_layer_obs.py --pin VDD --pin VSS --layer M8 \
	  $(HANDOFF)/cluster/mttkrp_cluster.lef build/views/fault/m8_obstructed.lef || exit 1; \
	$(PYTHON_EXE) scripts/check_lef.py --top mttkrp_cluster --lef build/views/fault/m8_obstructed.lef \
	  --gds $(HANDOFF)/cluster/mttkrp_cluster.gds --def build/cluster/final/final.def \
	  > build/views/fault_supply.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL supply: VSS' build/views/fault_supply.log; then \
	  echo "bad input caught: $$(grep '^FAIL supply: VSS' build/views/fault_supply.log | head -n 1)"; \
	else \
	  echo "FAIL: the supply M8 straps obstructed in build/views/fault/m8_obstructed.lef were not caught"; status=1; \
	fi; \
	exit $$status

# Chip-level trial of the keep-out: a stand-in sensor in the keep-out of the
# cluster's hand-off LEF, its signals routed along the corridor to the west
# edge and its supply joined to the cluster's pins over it. The boxes are
# those of the integration notes.
SENSOR_TRIAL := build/sensor_trial

sensor-trial: build/cluster/handoff_lef/mttkrp_cluster.lef
	@mkdir -p $(SENSOR_TRIAL)
	$(FLOW_ENV) STAGE_DIR=$(SENSOR_TRIAL) CLUSTER_LEF=$< \
	  KEEPOUT_BOX="204.24 277.34 234.24 307.34" CORRIDOR_BOX="0 289.32 204.24 292.02" \
	  $(PNR) -exit scripts/sensor_trial.tcl > $(SENSOR_TRIAL)/trial.log 2>&1 \
	  || { tail -n 30 $(SENSOR_TRIAL)/trial.log; exit 1; }
	@cat $(SENSOR_TRIAL)/sensor_trial.rpt

# Each mode's hand-off SDC in a fresh timer with the hand-off views alone,
# against the port slacks of the sign-off run that gave its arrivals: setup at
# SS, hold at SS and FF. The bad inputs, the tile SDC with one arrival 20 ps
# late and the constraints as committed, which source the sign-off helper,
# are made from the hand-off, so they run here and not in check-faults.
HANDOFF_CHECK := build/handoff_check

#   $(1) level  $(2) mode  $(3) corner  $(4) sides  $(5) SDC  $(6) name
handoff_sdc_check = CHECK_LEVEL=$(1) CHECK_TOP=mttkrp_$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SIDES="$(4)" \
  CHECK_HANDOFF=$(HANDOFF)/$(1) CHECK_SDC=$(5) CHECK_RUN=$(SIGNOFF_RUN)/$(1) CHECK_OUT=$(HANDOFF_CHECK)/$(6).txt \
  CHECK_LIBS=$(HANDOFF_CHECK)/liberty \
  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK)/$(6).log 2>&1

check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK); status=0; \
	for level in tile cluster; do for mode in func scan_shift; do for corner in SS FF; do \
	  name=$${level}_$${mode}_$${corner}; sides=min; [ $$corner = SS ] && sides="max min"; \
	  $(call handoff_sdc_check,$$level,$$mode,$$corner,$$sides,$(HANDOFF)/$$level/$$name.sdc,$$name) || status=1; \
	  grep '^check_handoff_sdc:' $(HANDOFF_CHECK)/$$name.log \
	    || { echo "check_handoff_sdc: FAIL $$name: the check stopped, see $(HANDOFF_CHECK)/$$name.log"; status=1; }; \
	done; done; done; \
	awk '$$1 == "set" && $$2 == "core_clk_late" { $$3 += 20 } { print }' $(HANDOFF)/tile/tile_func_SS.sdc \
	  > $(HANDOFF_CHECK)/late_arrival.sdc; \
	for fault in $(HANDOFF_CHECK)/late_arrival.sdc constraints/tile_func.sdc; do \
	  name=fault_$$(basename $$fault .sdc); \
	  $(call handoff_sdc_check,tile,func,SS,max min,$$fault,$$name); \
	  if [ $$? -eq 1 ] && grep -q '^check_handoff_sdc: FAIL' $(HANDOFF_CHECK)/$$name.log; then \
	    echo "bad input caught: $$(grep '^check_handoff_sdc: FAIL' $(HANDOFF_CHECK)/$$name.log)"; \
	  else \
	    echo "FAIL: the bad input $$fault was not caught"; status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# Every vector of the floating-point units, in the four-state simulator
fp-units:
	scripts/fp_units.sh

# Each own check must fail on its bad input
check-faults:
	scripts/check_faults.sh

# Both benches built once with their monitors, every run logged for the
# checks below
MONITORED  := build/monitored
BENCH_JOBS ?= 4

.PHONY: monitored-cluster monitored-tile

monitored-cluster:
	BENCH_JOBS=$(BENCH_JOBS) scripts/monitored_bench.sh --level cluster --out $(MONITORED)/cluster \
	  --monitor tb/tile_port_monitor.sv --monitor tb/sram_use_monitor.sv --monitor tb/access_monitor.sv

monitored-tile:
	BENCH_JOBS=$(BENCH_JOBS) scripts/monitored_bench.sh --level tile --out $(MONITORED)/tile \
	  --monitor tb/sram_use_monitor.sv

# Every cluster bench run with the tile ports monitored: TILE_CYCLES against
# the bench's own count, waits for a bank half, row buffers and grants
check-tile-ports: monitored-cluster
	scripts/tile_ports.sh --runs $(MONITORED)/cluster

# Every cluster bench run with the register access strobe monitored: each
# STATUS read's rd_wait against the pins in the cycle of the access
check-status-cycle: monitored-cluster
	scripts/status_cycle.sh --runs $(MONITORED)/cluster

# Every run of both benches with the A-partial macro pins monitored: each
# read written back or drained, each write read
check-sram-use: monitored-cluster monitored-tile
	scripts/sram_use.sh --runs $(MONITORED)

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
# the layout flow. The cluster's mutants are the longest job and start first,
# and the layout flow, the next longest chain, follows.
test: check-cluster flow-check model-test fp-units check-faults check-tile check-tile-ports check-status-cycle check-sram-use equiv \
      equiv-final early-tile early-cluster check-floorplan check-sources

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean-synth

clean-synth:
	rm -rf build/tile/synth build/cluster/synth
