PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

SYNTHESIS = gatesyn
ROUTER = laypnr
EQUIVALENCE = eqcheck

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

VT_FLAVORS = LVT RVT SLVT
slow_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)) \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SLOW_LIBS = $(strip $(slow_libs)) $(MACRO_LIBS)

export PLATFORM_DIR THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS

# synthesis
synth_command = SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
    SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(DESIGN_TOP) \
    taskset -c $(CPU_SET) $(SYNTHESIS) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl

# cell count, area and slack from the synthesis log
synth_summary = grep -h -E "FLOW-040" $(1) || true

# layout stages, each a script of flow/ run in its own session
layout_command = taskset -c $(CPU_SET) $(ROUTER) -exit -no_init

KIT_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# settings of the router's own, sourced by the stages that route
export ROUTE_HOOK = tools/route_hook.tcl

# a stage fails on an sdc object that matches nothing, besides its own errors
unmatched_constraints = grep -H -E "WARNING STA-[0-9]+\] .* not found" $(1)

define run_layout
	@mkdir -p $(LAYOUT_DIR)
	BUILD_DIR=$(LAYOUT_DIR) $(layout_command) flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(2).log && false)
	@! $(call unmatched_constraints,$(LAYOUT_DIR)/$(2).log)
endef

# equivalence checker, run in the real build folder with its inputs one folder below
EQUIVALENCE_DIR = $(abspath $(realpath $(BUILD)))/eqcheck
EQUIVALENCE_NETLIST ?= $(LAYOUT_DIR)/placed.v
define equivalence_command
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	taskset -c $(CPU_SET) $(SYNTHESIS) ref --top $(DESIGN_TOP) --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE_DIR)/reference.log && false)
	$(PYTHON) tools/eqcheck_netlist.py --remove-port scan_out $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBERTY@|'$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))'|" \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && taskset -c $(CPU_SET) $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; exit $$status
endef
empty =
space = $(empty) $(empty)
comma = ,

# four-state simulation of a bench, from unknown registers, with the kit's cell models taken without their timing
SIMULATOR = poppy
four_state_sim = $(SIMULATOR) sim -nospecify --seed 1 --threads 1 --top $(1)

# the patch of a metal-only ECO, synthesized alone onto the spare types
patch_synth_command = PATCH_LIBS="$(PATCH_LIBS)" PATCH_RTL="$(PATCH_RTL)" PATCH_TOP=$(PATCH_TOP) PATCH_SDC=$(PATCH_SDC) \
    PATCH_CELLS="$(PATCH_CELLS)" PATCH_DIR=$(PATCH_DIR) \
    taskset -c $(CPU_SET) $(SYNTHESIS) --run-record $(PATCH_DIR)/record.json tools/patch_synth.tcl
