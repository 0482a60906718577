# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

# ============================================================================
# Executables
# ============================================================================
SYNTH_TOOL ?= gatesyn
PNR        ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

# Tool-specific settings sourced by the layout stages
TOOL_HOOKS ?= tools/hooks

# Four-state simulator command of the reset check
export SIM_FOURSTATE ?= $(SIM_TOOL) sim

# ============================================================================
# Synthesis
# ============================================================================
# Slow-corner libraries, RVT first for the units. With RVT and LVT alone the
# FP32 adder stages and the tile clock gate enable miss 666.7 ps by up to
# 100 ps, so SLVT is offered too. The leakage price keeps it on late paths.
SYNTH_VT        ?= RVT LVT SLVT
SYNTH_EFFORT    ?= high
SYNTH_GATE_CELL ?= ICGx1_ASAP7_75t_R

synth_cell_libs = $(foreach vt,$(SYNTH_VT), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

synth_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

synth_macro_libs = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# $(call synthesize,LEVEL,TOP,SOURCES,SDC,BLACKBOXES)
define synthesize
	rm -rf build/$(1)/synth && mkdir -p build/$(1)/synth
	SYNTH_TOP='$(2)' \
	SYNTH_OUT='build/$(1)/synth' \
	SYNTH_SOURCES='$(3)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_PARAMETERS='$(RTL_PARAMETERS)' \
	SYNTH_BLACKBOXES='$(5)' \
	SYNTH_SDC='$(4)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_CELL_LIBS='$(strip $(synth_cell_libs))' \
	SYNTH_MACRO_LIBS='$(synth_macro_libs)' \
	SYNTH_LEFS='$(strip $(synth_lefs))' \
	SYNTH_CLOCK_GATE='$(SYNTH_GATE_CELL)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_TOOL) --run-record build/$(1)/synth/run.json tools/synth.tcl \
	  > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	python3 tools/finish_netlist.py --scan-enable scan_en --scan-out scan_out \
	  build/$(1)/synth/mapped.v build/$(1)/synth/synth.v
	grep -E 'FLOW-040|SEQ-011|PROOF-001' build/$(1)/synth/synth.log || true
endef

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one level down. The scan
# outputs come off both designs, since the layout stitches them.
EQUIV_WALL_S ?= 1800
equiv_libs    = $(strip $(synth_cell_libs) $(synth_macro_libs))
equiv_dir     = $(shell mkdir -p build/$(1) && cd build/$(1) && pwd -P)/$(or $(2),equiv)

# $(call prove,LEVEL,TOP,NETLIST,CLOCKS)
define prove
	rm -rf $(call equiv_dir,$(1)) && mkdir -p $(call equiv_dir,$(1))/in
	cp build/$(1)/synth/reference.v.boxes $(call equiv_dir,$(1))/in/
	cp -r build/$(1)/synth/hints $(call equiv_dir,$(1))/in/hints
	python3 tools/drop_port.py --top $(2) --port scan_out \
	  build/$(1)/synth/reference.v $(call equiv_dir,$(1))/in/reference.v
	python3 tools/drop_port.py --top $(2) --port scan_out $(3) $(call equiv_dir,$(1))/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(foreach lib,$(equiv_libs),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(foreach clock,$(4),'$(clock)',)]" | sed 's/,]/]/'; \
	  $(if $(word 2,$(4)),echo "control_rule: off";) \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(call equiv_dir,$(1))/job.yaml
	cd $(call equiv_dir,$(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 5 equiv.log; exit 1; }
	grep -h 'Verdict' $(call equiv_dir,$(1))/equiv.log
endef

# Routed netlist against the synthesized one. Every register keeps its name
# through layout, so registers pair one to one and the proof takes seconds.
# The clock tree copies clock gates under new names, and such a copy adds a
# reader of the gate's enable, which the control rule refuses. Gates are
# therefore read as enables with the control rule off, and clock glitches are
# left to timing. Fill and tap cells have no pins and come off the copy, so
# that nothing else can be dropped or guessed unseen. Spare cells come off as
# well, because their registers have no partner in the synthesized netlist.
EQUIV_FINAL_WALL_S ?= 600
fill_cell_line      = '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* +[^ ]+ +\(\);$$'

# $(call prove_final,LEVEL,TOP,NETLIST,CLOCKS)
define prove_final
	rm -rf $(call equiv_dir,$(1),equiv_final) && mkdir -p $(call equiv_dir,$(1),equiv_final)/in
	cp build/$(1)/synth/reference.v.boxes $(call equiv_dir,$(1),equiv_final)/in/
	python3 tools/drop_port.py --top $(2) --port scan_out \
	  build/$(1)/synth/synth.v $(call equiv_dir,$(1),equiv_final)/in/synth.v
	grep -Ev $(fill_cell_line) $(3) | python3 tools/drop_spares.py /dev/stdin /dev/stdout \
	  | python3 tools/drop_port.py --top $(2) --port scan_out /dev/stdin \
	  $(call equiv_dir,$(1),equiv_final)/in/routed.v
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/routed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(foreach lib,$(equiv_libs),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  echo "clock: [$(foreach clock,$(4),'$(clock)',)]" | sed 's/,]/]/'; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "cloned_gates: allow"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "no_guess: true"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(call equiv_dir,$(1),equiv_final)/job.yaml
	cd $(call equiv_dir,$(1),equiv_final) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 5 equiv.log; exit 1; }
	grep -h 'Verdict' $(call equiv_dir,$(1),equiv_final)/equiv.log
endef
