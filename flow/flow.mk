# ============================================================================
# flow.mk : layout stages of the tile and the cluster
# ============================================================================

# The place-and-route binary comes from the tools make include
PNR             ?=
OPENROAD        ?= openroad
PNR_THREADS     ?= 8
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD    ?= build

TILE_NETLIST    ?= $(LAYOUT_BUILD)/tile/synth/synth.v
TILE_SDC        ?= constraints/tile_func.sdc
CLUSTER_NETLIST ?= $(LAYOUT_BUILD)/cluster/synth/synth.v
CLUSTER_SDC     ?= constraints/cluster_func.sdc

FLOW_COMMON     := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))
KLAYOUT         ?= klayout

# The timing ECO stage runs between routing and the final stage when asked
LAYOUT_ECO      ?= 0
FLOW_ENV         = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) TOOL_HOOKS=$(TOOL_HOOKS)

TILE            := $(LAYOUT_BUILD)/tile
CLUSTER         := $(LAYOUT_BUILD)/cluster
TILE_VIEWS      := $(TILE)/abstract/mttkrp_tile.lef $(TILE)/abstract/mttkrp_tile_SS.lib \
                   $(TILE)/abstract/mttkrp_tile_FF.lib $(TILE)/abstract/mttkrp_tile_TT.lib
CLUSTER_ENV      = BLOCK_LEFS=$(TILE)/abstract/mttkrp_tile.lef \
                   BLOCK_LIBS_SS=$(TILE)/abstract/mttkrp_tile_SS.lib \
                   BLOCK_LIBS_FF=$(TILE)/abstract/mttkrp_tile_FF.lib \
                   BLOCK_LIBS_TT=$(TILE)/abstract/mttkrp_tile_TT.lib

.PHONY: floorplan-tile place-tile cts-tile route-tile eco-tile final-tile abstract-tile \
        floorplan-cluster place-cluster cts-cluster route-cluster eco-cluster fix-cluster final-cluster abstract-cluster \
        pictures final-pictures check-floorplan layout-force

# ============================================================================
# Stage rule
# ============================================================================

# A stage reruns when the checksum of its inputs changes, not on a newer
# timestamp alone, so touching a file or rebuilding an identical netlist
# keeps the stages after it.
#   $(1) level  $(2) stage  $(3) previous database  $(4) other inputs  $(5) environment
define layout_stage
$(LAYOUT_BUILD)/$(1)/$(2)/inputs.md5: $(3) $(4) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_COMMON) layout-force
	@mkdir -p $$(@D)
	@md5sum $$(filter-out layout-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/$(2)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2)/inputs.md5
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); \
	$(FLOW_ENV) STAGE_DIR=$$(@D) PREVIOUS_DB=$(3) $(5) \
	  $(PNR) -exit flow/$(1)/$(2).tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(2).log; rm -f $$@; exit 1; }; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt
	@test -f $$@ || { echo "$(1) $(2) wrote no database"; exit 1; }
endef

layout-force:

# Routed database that the final stage starts from
routed_db = $(if $(filter 1,$(LAYOUT_ECO)),$(1)/eco/eco.odb,$(1)/route/route.odb)

# ============================================================================
# Final files
# ============================================================================

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS  = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The DEF is streamed with the platform's layer map, and the cells stay
# instances of the library layouts. The SRAMs have no layout and stay black
# boxes. A hardened block's GDS replaces its abstract.
#   $(1) level  $(2) build folder  $(3) block LEFs  $(4) block GDS files
define final_files
$(2)/final/final.def: $(2)/final/final.odb
	@test -f $$@ || { echo "$$@ is missing: remove $$< and rerun"; exit 1; }

$(2)/final/final.gds: $(2)/final/final.def flow/common/merge_gds.py $(4)
	@echo "layout: $(1) gds"
	@start=$$$$(date +%s); \
	$(KLAYOUT) -zz -rd top=$$(TOP_$(1)) -rd def_file=$$< -rd out_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$$(abspath $(PLATFORM_LEFS) $(3))" \
	  -rd cell_gds="$(PLATFORM_GDS)" -rd block_gds="$(4)" -rd black_boxes="fakeram_.*" \
	  -r flow/common/merge_gds.py > $(2)/final/gds.log 2>&1 \
	  || { tail -n 20 $(2)/final/gds.log; rm -f $$@; exit 1; }; \
	echo "$(1) gds: $$$$(( $$$$(date +%s) - start )) s" | tee $(2)/final/gds_runtime.txt
endef

TOP_tile    := mttkrp_tile
TOP_cluster := mttkrp_cluster

# ============================================================================
# Tile
# ============================================================================

$(eval $(call layout_stage,tile,floorplan,,$(TILE_NETLIST) $(TILE_SDC),NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,pdn,$(TILE)/floorplan/floorplan.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,pins,$(TILE)/pdn/pdn.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,scan,$(TILE)/pins/pins.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,place,$(TILE)/scan/scan.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,cts,$(TILE)/place/place.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,route,$(TILE)/cts/cts.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,eco,$(TILE)/route/route.odb,,SDC_FILE=$(TILE_SDC)))
$(eval $(call layout_stage,tile,final,$(call routed_db,$(TILE)),,SDC_FILE=$(TILE_SDC)))
$(eval $(call final_files,tile,$(TILE),,))

# Abstract: the LEF and one timing view a corner, each corner in its own
# session, timed with the level's extraction as the cluster's views are
TILE_PARASITICS := $(TILE)/parasitics

$(TILE)/abstract/inputs.md5: $(TILE)/final/final.odb $(TILE_SDC) \
                             $(TILE_PARASITICS)/SS.spef $(TILE_PARASITICS)/TT.spef $(TILE_PARASITICS)/FF.spef \
                             flow/tile/abstract.tcl flow/tile/settings.tcl $(FLOW_COMMON) \
                             $(TOOL_HOOKS)/views.tcl layout-force
	@mkdir -p $(@D)
	@md5sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_VIEWS) &: $(TILE)/abstract/inputs.md5
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@for corner in SS FF TT; do \
	  echo "layout: tile abstract $$corner"; \
	  $(FLOW_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TILE)/final/final.odb SDC_FILE=$(TILE_SDC) VIEW_CORNER=$$corner \
	    PARASITICS_DIR=$(TILE_PARASITICS) $(PNR) -exit flow/tile/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	@for view in $(TILE_VIEWS); do test -f $$view || { echo "missing $$view"; exit 1; }; done

floorplan-tile: $(TILE)/scan/scan.odb
place-tile: $(TILE)/place/place.odb
cts-tile: $(TILE)/cts/cts.odb
route-tile: $(TILE)/route/route.odb
eco-tile: $(TILE)/eco/eco.odb
final-tile: $(TILE)/final/final.def $(TILE)/final/final.gds
abstract-tile: $(TILE_VIEWS)

# ============================================================================
# Cluster
# ============================================================================

$(eval $(call layout_stage,cluster,floorplan,,$(CLUSTER_NETLIST) $(CLUSTER_SDC) $(TILE_VIEWS),NETLIST=$(CLUSTER_NETLIST) SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call layout_stage,cluster,pdn,$(CLUSTER)/floorplan/floorplan.odb,,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call layout_stage,cluster,pins,$(CLUSTER)/pdn/pdn.odb,,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call layout_stage,cluster,scan,$(CLUSTER)/pins/pins.odb,,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call layout_stage,cluster,place,$(CLUSTER)/scan/scan.odb,$(TILE)/place/place.odb,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV) BLOCK_SCAN_REPORT=$(TILE)/place/reports/scan_chains.rpt))

$(eval $(call layout_stage,cluster,cts,$(CLUSTER)/place/place.odb,,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call layout_stage,cluster,route,$(CLUSTER)/cts/cts.odb,,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
# The ECO times on the sign-off's extraction, which OpenROAD runs on a DEF
CLUSTER_ECO_ENV = SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV) OPENROAD=$(OPENROAD) PARASITICS_SCRIPT=scripts/parasitics.tcl
$(eval $(call layout_stage,cluster,eco,$(CLUSTER)/route/route.odb,scripts/parasitics.tcl,$(CLUSTER_ECO_ENV)))
# Slew and port clock fixes on the ECO's database, timed as the ECO is
$(eval $(call layout_stage,cluster,fix,$(CLUSTER)/eco/eco.odb,scripts/parasitics.tcl,$(CLUSTER_ECO_ENV)))
$(eval $(call layout_stage,cluster,final,$(if $(filter 1,$(LAYOUT_ECO)),$(CLUSTER)/fix/fix.odb,$(CLUSTER)/route/route.odb),,SDC_FILE=$(CLUSTER_SDC) $(CLUSTER_ENV)))
$(eval $(call final_files,cluster,$(CLUSTER),$(TILE)/abstract/mttkrp_tile.lef,$(TILE)/final/final.gds))

# Abstract: the LEF and one timing view a corner
CLUSTER_VIEWS       := $(CLUSTER)/abstract/mttkrp_cluster.lef $(CLUSTER)/abstract/mttkrp_cluster_SS.lib \
                       $(CLUSTER)/abstract/mttkrp_cluster_FF.lib $(CLUSTER)/abstract/mttkrp_cluster_TT.lib
CLUSTER_PARASITICS  := $(CLUSTER)/parasitics

# The views are timed with the level's own extraction, which the hand-off
# copies too, so that views and SPEF agree
$(CLUSTER)/abstract/inputs.md5: $(CLUSTER)/final/final.odb $(CLUSTER_SDC) $(TILE_VIEWS) \
                                $(CLUSTER_PARASITICS)/SS.spef $(CLUSTER_PARASITICS)/TT.spef \
                                $(CLUSTER_PARASITICS)/FF.spef \
                                flow/cluster/abstract.tcl flow/cluster/settings.tcl $(FLOW_COMMON) \
                                $(TOOL_HOOKS)/views.tcl layout-force
	@mkdir -p $(@D)
	@md5sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLUSTER_VIEWS) &: $(CLUSTER)/abstract/inputs.md5
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@for corner in SS FF TT; do \
	  echo "layout: cluster abstract $$corner"; \
	  $(FLOW_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(CLUSTER)/final/final.odb SDC_FILE=$(CLUSTER_SDC) VIEW_CORNER=$$corner \
	    PARASITICS_DIR=$(CLUSTER_PARASITICS) $(CLUSTER_ENV) \
	    $(PNR) -exit flow/cluster/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	@for view in $(CLUSTER_VIEWS); do test -f $$view || { echo "missing $$view"; exit 1; }; done

floorplan-cluster: $(CLUSTER)/scan/scan.odb
place-cluster: $(CLUSTER)/place/place.odb
cts-cluster: $(CLUSTER)/cts/cts.odb
route-cluster: $(CLUSTER)/route/route.odb
eco-cluster: $(CLUSTER)/eco/eco.odb
fix-cluster: $(CLUSTER)/fix/fix.odb
final-cluster: $(CLUSTER)/final/final.def $(CLUSTER)/final/final.gds
abstract-cluster: $(CLUSTER_VIEWS)

# ============================================================================
# Pictures and floorplan check
# ============================================================================

PICTURE = QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(CLUSTER_ENV) LEVEL=$(1) DEF_FILE=$(2) IMAGE_FILE=$(3) $(4) \
          $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(dir $(3))picture.log 2>&1 || { tail -n 20 $(dir $(3))picture.log; exit 1; }

pictures: $(TILE)/place/place.odb $(CLUSTER)/place/place.odb
	$(call PICTURE,tile,$(TILE)/place/place.def,$(TILE)/place/place.png)
	$(call PICTURE,cluster,$(CLUSTER)/place/place.def,$(CLUSTER)/place/place.png)

# Routed levels, small enough to keep beside the documents
final-pictures: $(TILE)/final/final.def $(CLUSTER)/final/final.def
	$(call PICTURE,tile,$(TILE)/final/final.def,$(TILE)/final/final.png,IMAGE_WIDTH=800)
	$(call PICTURE,cluster,$(CLUSTER)/final/final.def,$(CLUSTER)/final/final.png,IMAGE_WIDTH=800 PICTURE_LAYERS=M7 PICTURE_ROUTING="M5 M6 M7")

check-floorplan: $(TILE)/place/place.odb $(CLUSTER)/place/place.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE)/place/place.def \
	  --settings flow/tile/settings.tcl --limits signoff/tile.limits.toml --lef-dir $(PLATFORM_DIR)/lef
	python3 scripts/check_floorplan.py --level cluster --def $(CLUSTER)/place/place.def \
	  --settings flow/cluster/settings.tcl --limits signoff/cluster.limits.toml \
	  --lef-dir $(PLATFORM_DIR)/lef --lef $(TILE)/abstract/mttkrp_tile.lef --block-def $(TILE)/place/place.def
