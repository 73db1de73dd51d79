DESIGN_TOP = abacus_rtr
BUILD ?= build/$(DESIGN_TOP)
CPU_SET ?= 0-7
PLACE_DENSITY ?= 0.60
PYTHON ?= python3
FUNC_SDC ?= constraints/func.sdc
GRID_EXTRA ?=
SPARES_TCL ?=
.DEFAULT_GOAL := all

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))' 2>/dev/null)

-include model/model.mk
-include tb/bench.mk
include tools/tools.mk
-include flow/backend.mk
-include flow/views.mk
-include scripts/checks.mk
include eco/eco.mk
include eco/link_restart/bench.mk
include grade_1g/grade.mk
include flow/spares.mk
include tb/ring_load.mk

SYNTH_DIR = $(BUILD)/synth
RULES_DIR = $(BUILD)/rules
LAYOUT_DIR = $(BUILD)/layout
stamp = $(PYTHON) scripts/content_stamp.py

export BUILD_DIR = $(LAYOUT_DIR)
export NETLIST = $(SYNTH_DIR)/synth.v
export RULES_TCL = $(RULES_DIR)/rules.tcl
export PLACE_DENSITY FUNC_SDC GRID_EXTRA SPARES_TCL

.PHONY: all synth rules floorplan scan global-place stitch place paths paths-cts picture picture-final check-floorplan check-floorplan-cases check-flow-cases \
        equivalence early ci test unit model-test function signoff clean-layout FORCE

all: place

# synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	@test -n "$(RTL_FILES)" || (echo "no RTL files in design.json" && false)
	@$(stamp) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl "=$(SLOW_LIBS)"

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log && false)
	@$(call synth_summary,$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_DIR)/synth.v

# manufacturability rules from the kit
$(RULES_DIR)/inputs.stamp: FORCE
	@$(stamp) $@ scripts/manufacturing_rules.py $(TECH_LEF) $(CELL_LEFS) $(KIT_TRACKS)

$(RULES_DIR)/rules.tcl: $(RULES_DIR)/inputs.stamp
	$(PYTHON) scripts/manufacturing_rules.py --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
	    --tracks $(KIT_TRACKS) --out $(RULES_DIR)

rules: $(RULES_DIR)/rules.tcl

# layout stages, each restarted only when the content of its inputs changes
layout_common = flow/setup.tcl $(FUNC_SDC) $(RULES_DIR)/rules.tcl "=$(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS)"

$(LAYOUT_DIR)/floorplan.stamp: $(SYNTH_DIR)/synth.v $(RULES_DIR)/rules.tcl FORCE
	@$(stamp) $@ $(layout_common) flow/floorplan.tcl flow/pins.order $(SYNTH_DIR)/synth.v $(GRID_EXTRA) "=$(GRID_EXTRA)"
$(LAYOUT_DIR)/scan.stamp: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(stamp) $@ $(layout_common) flow/scan_swap.tcl $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/global_place.stamp: $(LAYOUT_DIR)/scan.odb FORCE
	@$(stamp) $@ $(layout_common) flow/global_place.tcl $(LAYOUT_DIR)/scan.odb "=$(PLACE_DENSITY)"
$(LAYOUT_DIR)/stitch.stamp: $(LAYOUT_DIR)/global_place.odb FORCE
	@$(stamp) $@ $(layout_common) flow/stitch.tcl $(LAYOUT_DIR)/global_place.odb $(SPARES_TCL) "=$(SPARES_TCL)"
$(LAYOUT_DIR)/placed.stamp: $(LAYOUT_DIR)/stitch.odb FORCE
	@$(stamp) $@ $(layout_common) flow/detail_place.tcl flow/check_place.tcl $(LAYOUT_DIR)/stitch.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(call run_layout,floorplan,floorplan)
$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/scan.stamp
	$(call run_layout,scan_swap,scan)
$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/global_place.stamp
	$(call run_layout,global_place,global_place)
$(LAYOUT_DIR)/stitch.odb: $(LAYOUT_DIR)/stitch.stamp
	$(call run_layout,stitch,stitch)
$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.stamp
	$(call run_layout,detail_place,placed)

floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan.odb
global-place: $(LAYOUT_DIR)/global_place.odb
stitch: $(LAYOUT_DIR)/stitch.odb
place: $(LAYOUT_DIR)/placed.odb

# worst placed path of each one-cycle class
paths: $(LAYOUT_DIR)/placed.odb
	$(call run_layout,report_paths,paths)
	@cat $(LAYOUT_DIR)/paths.rpt

# the same after the clock tree and hold repair, at the slow corner
paths-cts: export PATHS_STAGE = cts
paths-cts: $(LAYOUT_DIR)/cts.odb
	$(call run_layout,report_paths,paths_cts)
	@cat $(LAYOUT_DIR)/paths_cts.rpt

# picture of the placed layout
picture: $(LAYOUT_DIR)/placed.odb
	PICTURE_DEF=$(abspath $(LAYOUT_DIR))/placed.def PICTURE_PNG=$(abspath $(LAYOUT_DIR))/placed.png PICTURE_DENSITY=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || (tail -20 $(LAYOUT_DIR)/picture.log && false)

# the routed layout, from the final DEF
picture-final: $(BUILD)/final/final.odb
	PICTURE_DEF=$(abspath $(BUILD))/final/final.def PICTURE_PNG=$(abspath $(BUILD))/final/final.png PICTURE_DENSITY=0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	    || (tail -20 $(BUILD)/final/picture.log && false)

# floorplan and scan targets held against the placed design
check_floorplan = $(PYTHON) scripts/check_floorplan.py --pins flow/pins.order --floorplan flow/floorplan.tcl \
    --rules $(RULES_DIR)/rules.json --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# The frozen outline was derived from 46% with the cells after scan insertion. The reservations' mend added
# cells after the freeze (47.6%), so the stitched design is held to the grades' budget of 50% on this outline.
STITCHED_UTILIZATION ?= 46 50
check-floorplan: $(LAYOUT_DIR)/placed.odb
	$(check_floorplan) --settings flow/global_place.tcl --def $(LAYOUT_DIR)/stitch.def --utilization-only --utilization $(STITCHED_UTILIZATION)
	$(check_floorplan) --settings flow/global_place.tcl --def $(LAYOUT_DIR)/placed.def --stitched --utilization 44 52

# each bad case must be caught
check-floorplan-cases: $(LAYOUT_DIR)/placed.odb
	$(PYTHON) tests/cases/run_floorplan_cases.py --def $(LAYOUT_DIR)/placed.def --out $(BUILD)/cases \
	    --stitched-def $(LAYOUT_DIR)/stitch.def --stitched-window $(STITCHED_UTILIZATION) -- $(check_floorplan)

# each fault the flow must stop on, planted in the placed design
FLOW_CASES = unconstrained_endpoint illegal_macro unconnected_supply unmatched_constraint
check-flow-cases: $(LAYOUT_DIR)/placed.odb
	@mkdir -p $(BUILD)/cases
	sed -e '/^# clk_core: local port/,/^$$/d' constraints/func.sdc > $(BUILD)/cases/unconstrained_endpoint.sdc
	cat constraints/func.sdc tests/cases/unmatched_port.sdc > $(BUILD)/cases/unmatched_constraint.sdc
	@passed=0; failed=0; for case in $(FLOW_CASES); do \
	    CASE=$$case CASE_DIR=$(BUILD)/cases CASE_SDC=$(BUILD)/cases/$$case.sdc \
	        $(layout_command) tests/cases/place_check_case.tcl > $(BUILD)/cases/$$case.log 2>&1; status=$$?; \
	    if [ $$case = unmatched_constraint ]; then \
	        if $(call unmatched_constraints,$(BUILD)/cases/$$case.log) > /dev/null; then status=0; else status=1; fi; \
	    fi; \
	    if [ $$status = 0 ]; then echo "caught $$case"; passed=$$((passed + 1)); \
	    else echo "MISS $$case, see $(BUILD)/cases/$$case.log"; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# equivalence of the placed netlist with the rtl
equivalence: $(LAYOUT_DIR)/placed.odb
	$(equivalence_command)

# sign-off's early checks on the placed DEF
early: $(LAYOUT_DIR)/placed.odb
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/early

ci: place check-floorplan check-floorplan-cases check-flow-cases equivalence early

# unit benches of the RTL
UNIT_BENCHES = alloc link_input injection reg_block
unit:
	@mkdir -p $(BUILD)/unit
	@passed=0; failed=0; for bench in $(UNIT_BENCHES); do \
	    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	        -f tb/unit/$$bench.f --top-module $${bench}_tb --Mdir $(BUILD)/unit/$$bench > $(BUILD)/unit/$$bench.build.log 2>&1 \
	        && $(BUILD)/unit/$$bench/V$${bench}_tb +verilator+quiet > $(BUILD)/unit/$$bench.log 2>&1; status=$$?; \
	    grep -E "[0-9]+ (tests )?passed" $(BUILD)/unit/$$bench.log | tail -1 | sed "s/^/$$bench: /"; \
	    if [ $$status = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "unit benches: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off's function checks on the RTL and bench
SIGNOFF_JOBS ?= 8
function:
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/function

# the whole sign-off: every stage to the GDS, the sign-off command, the project's own checks and the hand-off views,
# of both levels side by side
# The 1 GHz base's copy is written before the chains start, since both read the patched sources' stamp.
signoff: gds spares-src
	@status=0; top=$(dir $(BUILD)); rm -f $${top}release_checks.status $${top}spares_signoff.status; \
	( $(MAKE) --no-print-directory spares-signoff > $${top}spares_signoff.log 2>&1; \
	  echo $$? > $${top}spares_signoff.status ) & \
	$(MAKE) --no-print-directory signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks > $${top}own_checks.log 2>&1 || echo 1 > $${top}release_checks.status; \
	$(MAKE) --no-print-directory views >> $${top}own_checks.log 2>&1 || echo 1 > $${top}release_checks.status; \
	wait; \
	echo "== 850 MHz level own checks and views, log in $${top}own_checks.log"; \
	grep -E 'PASS|FAIL|passed|failed' $${top}own_checks.log | tail -n 30; \
	[ ! -e $${top}release_checks.status ] || status=1; \
	echo "== 1 GHz base with spare cells, log in $${top}spares_signoff.log"; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|==)|passed|failed' $${top}spares_signoff.log | tail -n 80; \
	[ "$$(cat $${top}spares_signoff.status 2>/dev/null)" = 0 ] || status=1; exit $$status

# every step of CI, run to the end, with one closing count
# The 1 GHz copy's unit benches, function checks and ring runs go beside the other steps, on cores of their own, and
# are counted last. The copy is written once before they start, since its steps would otherwise write it at the
# same time.
TEST_STEPS = unit model-test bench-local ring-load function place check-floorplan check-floorplan-cases check-flow-cases \
    equivalence early spares-place spares-check-floorplan spares-check-floorplan-cases spares-check-spares spares-equivalence \
    spares-early
TEST_BESIDE = spares-unit,spares-function,spares-ring,spares-ring-load
BESIDE_CPU_SETS = 9-14
test:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; rm -f $(BUILD)/*.result; \
	for copy in spares-src; do \
	    $(MAKE) --no-print-directory $$copy > $(BUILD)/$$copy.log 2>&1 || cat $(BUILD)/$$copy.log; \
	done; \
	set -- $(BESIDE_CPU_SETS); \
	for chain in $(TEST_BESIDE); do \
	    cores=$$1; shift; \
	    ( for step in $$(echo $$chain | tr ',' ' '); do \
	          echo "== $$step started beside the other steps on cores $$cores, log in $(BUILD)/$$step.log"; \
	          start=$$(date +%s); \
	          if taskset -c $$cores $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=6 > $(BUILD)/$$step.log 2>&1; \
	          then result=pass; else result=FAIL; fi; \
	          echo "== $$step $$result $$(( $$(date +%s) - start )) s" > $(BUILD)/$$step.result; \
	      done ) & \
	done; \
	for step in $(TEST_STEPS); do \
	    echo "== $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "== $$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/test_times.txt; \
	done; \
	wait; \
	for step in $$(echo $(TEST_BESIDE) | tr ',' ' '); do \
	    tail -n 25 $(BUILD)/$$step.log; \
	    if grep -q " pass " $(BUILD)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    cat $(BUILD)/$$step.result 2>/dev/null || echo "== $$step FAIL, no result"; \
	    cat $(BUILD)/$$step.result >> $(BUILD)/test_times.txt 2>/dev/null || true; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

clean-layout:
	rm -rf $(LAYOUT_DIR)
