# the 1 GHz grade with the GIVEN_UP correction, laid out anew with the spare-cell array
SPARES_TOP = abacus_rtr_1g_spares
SPARES_BUILD ?= build/$(SPARES_TOP)
SPARES_GRID ?= $(GRADE_GRID)
SPARES_SERIES = eco/link_restart grade_1g meco_1g
spares_patches = $(foreach folder,$(SPARES_SERIES),$(folder)/series \
    $(addprefix $(folder)/,$(shell sed -e 's/#.*//' $(folder)/series 2>/dev/null)))

$(SPARES_BUILD)/src.stamp: FORCE
	@mkdir -p $(SPARES_BUILD)
	@$(stamp) $@ scripts/eco_copy.py $(spares_patches) design.json $(sort $(shell find rtl tb tests -type f))

$(SPARES_BUILD)/design.json: $(SPARES_BUILD)/src.stamp
	$(PYTHON) scripts/eco_copy.py $(addprefix --eco ,$(SPARES_SERIES)) --out $(SPARES_BUILD)

spares-src: $(SPARES_BUILD)/design.json

.PHONY: spares-src

# the copy, the grade's constraints and grid, and the array created in the stitch stage
spares_make = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) RTL_FILES="$$(cat $(SPARES_BUILD)/rtl_files.txt)" \
    FUNC_SDC=$(GRADE_SDC) GRID_EXTRA=$(SPARES_GRID) SPARES_TCL=flow/spares.tcl

SPARES_STAGES = synth place paths paths-cts cts global-route route eco final gds picture picture-final
$(SPARES_STAGES:%=spares-%): spares-src
	$(spares_make) $(@:spares-%=%)

.PHONY: $(SPARES_STAGES:%=spares-%)

# CI's checks of the placed base, the grade's utilization budget with the array in it
spares-check-floorplan: spares-src
	$(spares_make) check-floorplan STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

spares-check-floorplan-cases: spares-src
	$(spares_make) check-floorplan-cases STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

spares-equivalence: spares-src
	$(spares_make) equivalence

# the array's own check on the placed base, and its planted faults
spares-check-spares: spares-place
	$(spares_make) check-spares check-spares-cases OWN_CHECKS=$(SPARES_BUILD)/own_checks

spares-early: spares-place
	signoff run signoff/$(SPARES_TOP).toml -j $(THREADS) --early $(SPARES_BUILD)/layout/placed.def --out $(SPARES_BUILD)/early

.PHONY: spares-check-floorplan spares-check-floorplan-cases spares-check-spares spares-equivalence spares-early

# the project's own checks and the hand-off views on the base's layout
spares-own-checks: spares-src
	@status=0; $(spares_make) own-checks OWN_CHECKS=$(SPARES_BUILD)/own_checks || status=1; \
	$(spares_make) check-spares-final OWN_CHECKS=$(SPARES_BUILD)/own_checks && echo "== check-spares-final pass" \
	    || { echo "== check-spares-final FAIL"; status=1; }; exit $$status

spares-views: spares-src
	$(spares_make) views

spares-signoff-full: spares-gds
	signoff run signoff/$(SPARES_TOP).toml -D build=$(SPARES_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(dir $(SPARES_BUILD))signoff_1g_spares_full

.PHONY: spares-own-checks spares-views spares-signoff-full

spares-signoff: spares-gds
	@status=0; $(MAKE) --no-print-directory spares-signoff-full || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory spares-views || status=1; exit $$status

# the copy's benches at the grade's period: the design runs, the restart runs with the grade's and the
# correction's own, and the ring
SPARES_PERIOD_NS = 1.0
SPARES_BENCH = $(SPARES_BUILD)/bench
SPARES_RING = $(SPARES_BUILD)/ring

define SPARES_EXTRA_RUNS
$(GRADE_EXTRA_RUNS)
+test=announce_reset
endef
export SPARES_EXTRA_RUNS

$(SPARES_BENCH)/obj/Vabacus_rtr_tb: $(SPARES_BUILD)/design.json
	$(call build_copy_bench,$(SPARES_BUILD),abacus_rtr_tb,tb/files.f,$(SPARES_BENCH))

$(SPARES_RING)/obj/Vabacus_ring_tb: $(SPARES_BUILD)/design.json
	$(call build_copy_bench,$(SPARES_BUILD),abacus_ring_tb,tb/ring_files.f,$(SPARES_RING))

spares-bench: $(SPARES_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$RESTART_RUNS" | $(call run_bench_lines,$(SPARES_BENCH)/obj/Vabacus_rtr_tb,$(SPARES_BENCH)/logs,$(SPARES_PERIOD_NS))

spares-extra: $(SPARES_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$SPARES_EXTRA_RUNS" | $(call run_bench_lines,$(SPARES_BENCH)/obj/Vabacus_rtr_tb,$(SPARES_BENCH)/logs,$(SPARES_PERIOD_NS))

spares-ring: $(SPARES_RING)/obj/Vabacus_ring_tb
	@printf '%s\n' "$$RING_RUNS" | $(call run_bench_lines,$(SPARES_RING)/obj/Vabacus_ring_tb,$(SPARES_RING)/logs,$(SPARES_PERIOD_NS))

# the unit benches of the copy, each built in the copy's source folder
SPARES_UNIT = $(SPARES_BUILD)/unit

spares-unit: spares-src
	@mkdir -p $(SPARES_UNIT)
	@passed=0; failed=0; for bench in $(UNIT_BENCHES); do \
	    ( cd $(SPARES_BUILD)/src && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	        -f tb/unit/$$bench.f --top-module $${bench}_tb --Mdir $(abspath $(SPARES_UNIT))/$$bench ) \
	        > $(SPARES_UNIT)/$$bench.build.log 2>&1 \
	        && $(SPARES_UNIT)/$$bench/V$${bench}_tb +verilator+quiet > $(SPARES_UNIT)/$$bench.log 2>&1; status=$$?; \
	    grep -E "[0-9]+ (tests )?passed" $(SPARES_UNIT)/$$bench.log | tail -1 | sed "s/^/$$bench: /"; \
	    if [ $$status = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "unit benches: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# sign-off's function checks on the copy
spares-function: spares-src
	signoff run signoff/$(SPARES_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SPARES_BUILD)/function

.PHONY: spares-bench spares-extra spares-ring spares-unit spares-function spares-signoff
