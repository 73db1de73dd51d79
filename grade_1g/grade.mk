# release 1.2: the 1 GHz speed grade, release 1.1's copy with the grade's own patches, built anew from synthesis
GRADE_TOP = abacus_rtr_1g
GRADE_BUILD ?= build/$(GRADE_TOP)
GRADE_SERIES ?= eco/link_restart grade_1g
GRADE_SDC = constraints/func_1g.sdc
GRADE_GRID = flow/grid_1g.tcl
grade_patches = $(foreach folder,$(GRADE_SERIES),$(folder)/series \
    $(addprefix $(folder)/,$(shell sed -e 's/#.*//' $(folder)/series 2>/dev/null)))

$(GRADE_BUILD)/src.stamp: FORCE
	@mkdir -p $(GRADE_BUILD)
	@$(stamp) $@ scripts/eco_copy.py $(grade_patches) design.json $(sort $(shell find rtl tb tests -type f))

$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/src.stamp
	$(PYTHON) scripts/eco_copy.py $(addprefix --eco ,$(GRADE_SERIES)) --out $(GRADE_BUILD)

grade-src: $(GRADE_BUILD)/design.json

# the release's stage rules on the grade's build folder, copy and constraints
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$$(cat $(GRADE_BUILD)/rtl_files.txt)" \
    FUNC_SDC=$(GRADE_SDC) GRID_EXTRA=$(GRADE_GRID)

GRADE_STAGES = synth place paths paths-cts cts global-route route eco final gds
$(GRADE_STAGES:%=grade-%): grade-src
	$(grade_make) $(@:grade-%=%)

# the baseline: release 1.1's RTL unchanged at 1.000 ns on release 1.0's floorplan, through the tree and hold repair
grade-baseline:
	$(MAKE) --no-print-directory grade-paths grade-paths-cts GRADE_BUILD=build/$(GRADE_TOP)_baseline GRADE_SERIES=eco/link_restart \
	    GRADE_GRID=

.PHONY: grade-src $(GRADE_STAGES:%=grade-%) grade-baseline

# the copy's benches at the grade's period: the design runs, the restart runs with the grade's own, and the ring
GRADE_PERIOD_NS = 1.0
GRADE_BENCH = $(GRADE_BUILD)/bench
GRADE_RING = $(GRADE_BUILD)/ring

define GRADE_EXTRA_RUNS
$(RESTART_EXTRA_RUNS)
+test=one_slot
+test=long_link
endef
export GRADE_EXTRA_RUNS

$(GRADE_BENCH)/obj/Vabacus_rtr_tb: $(GRADE_BUILD)/design.json
	$(call build_copy_bench,$(GRADE_BUILD),abacus_rtr_tb,tb/files.f,$(GRADE_BENCH))

$(GRADE_RING)/obj/Vabacus_ring_tb: $(GRADE_BUILD)/design.json
	$(call build_copy_bench,$(GRADE_BUILD),abacus_ring_tb,tb/ring_files.f,$(GRADE_RING))

grade-bench: $(GRADE_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$RESTART_RUNS" | $(call run_bench_lines,$(GRADE_BENCH)/obj/Vabacus_rtr_tb,$(GRADE_BENCH)/logs,$(GRADE_PERIOD_NS))

grade-extra: $(GRADE_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$GRADE_EXTRA_RUNS" | $(call run_bench_lines,$(GRADE_BENCH)/obj/Vabacus_rtr_tb,$(GRADE_BENCH)/logs,$(GRADE_PERIOD_NS))

grade-ring: $(GRADE_RING)/obj/Vabacus_ring_tb
	@printf '%s\n' "$$RING_RUNS" | $(call run_bench_lines,$(GRADE_RING)/obj/Vabacus_ring_tb,$(GRADE_RING)/logs,$(GRADE_PERIOD_NS))

# sign-off's function checks on the grade's copy
grade-function: grade-src
	signoff run signoff/$(GRADE_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/function

.PHONY: grade-bench grade-extra grade-ring grade-function

# the grade starts above the 46% from which the frozen outline was derived, since its cells were sized for 1.0 GHz
# and carry the link restart; its stitched design is held to its own budget of 50%
GRADE_UTILIZATION = 46 50

grade-check-floorplan: grade-src
	$(grade_make) check-floorplan STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

grade-check-floorplan-cases: grade-src
	$(grade_make) check-floorplan-cases STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

# the project's own checks and the hand-off views on the grade's layout
grade-own-checks: grade-src
	$(grade_make) own-checks OWN_CHECKS=$(GRADE_BUILD)/own_checks

grade-views: grade-src
	$(grade_make) views

.PHONY: grade-check-floorplan grade-check-floorplan-cases grade-own-checks grade-views

# one whole sign-off of the grade's layout, then its own checks and views
grade-signoff-full: grade-gds
	signoff run signoff/$(GRADE_TOP).toml -D build=$(GRADE_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(dir $(GRADE_BUILD))signoff_1g_full

grade-signoff: grade-gds
	@status=0; $(MAKE) --no-print-directory grade-signoff-full || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; exit $$status

.PHONY: grade-signoff-full grade-signoff

# the early checks and the equivalence proof on the grade's placed layout, as CI runs them for release 1.0
grade-early: grade-place
	signoff run signoff/$(GRADE_TOP).toml -j $(THREADS) --early $(GRADE_BUILD)/layout/placed.def --out $(GRADE_BUILD)/early

grade-equivalence: grade-place
	$(grade_make) equivalence

.PHONY: grade-early grade-equivalence
