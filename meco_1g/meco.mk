# release 1.3: the GIVEN_UP correction, applied after the grade's series to a copy of its own
MECO_TOP = abacus_rtr_1g_meco
MECO_BUILD = build/$(MECO_TOP)
MECO_SERIES = eco/link_restart grade_1g meco_1g
meco_patches = $(foreach folder,$(MECO_SERIES),$(folder)/series \
    $(addprefix $(folder)/,$(shell sed -e 's/#.*//' $(folder)/series 2>/dev/null)))

$(MECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(MECO_BUILD)
	@$(stamp) $@ scripts/eco_copy.py $(meco_patches) design.json $(sort $(shell find rtl tb tests -type f))

$(MECO_BUILD)/design.json: $(MECO_BUILD)/src.stamp
	$(PYTHON) scripts/eco_copy.py $(addprefix --eco ,$(MECO_SERIES)) --out $(MECO_BUILD)

meco-src: $(MECO_BUILD)/design.json

.PHONY: meco-src

# the copy's benches at the grade's period: the design runs, the restart runs with the correction's own, and the ring
MECO_PERIOD_NS = 1.0
MECO_BENCH = $(MECO_BUILD)/bench
MECO_RING = $(MECO_BUILD)/ring

define MECO_EXTRA_RUNS
$(GRADE_EXTRA_RUNS)
+test=announce_reset
+test=starve_same_input
+test=starve_same_input_free
+test=starve_blocked_channel
+test=reserve_rotation
+test=eject_slow
+test=starve_slow_return
endef
export MECO_EXTRA_RUNS

$(MECO_BENCH)/obj/Vabacus_rtr_tb: $(MECO_BUILD)/design.json
	$(call build_copy_bench,$(MECO_BUILD),abacus_rtr_tb,tb/files.f,$(MECO_BENCH))

$(MECO_RING)/obj/Vabacus_ring_tb: $(MECO_BUILD)/design.json
	$(call build_copy_bench,$(MECO_BUILD),abacus_ring_tb,tb/ring_files.f,$(MECO_RING))

meco-bench: $(MECO_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$RESTART_RUNS" | $(call run_bench_lines,$(MECO_BENCH)/obj/Vabacus_rtr_tb,$(MECO_BENCH)/logs,$(MECO_PERIOD_NS))

meco-extra: $(MECO_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$MECO_EXTRA_RUNS" | $(call run_bench_lines,$(MECO_BENCH)/obj/Vabacus_rtr_tb,$(MECO_BENCH)/logs,$(MECO_PERIOD_NS))

meco-ring: $(MECO_RING)/obj/Vabacus_ring_tb
	@printf '%s\n' "$$RING_RUNS" | $(call run_bench_lines,$(MECO_RING)/obj/Vabacus_ring_tb,$(MECO_RING)/logs,$(MECO_PERIOD_NS))

# the unit benches of the copy, each built in the copy's source folder
MECO_UNIT = $(MECO_BUILD)/unit

meco-unit: meco-src
	@mkdir -p $(MECO_UNIT)
	@passed=0; failed=0; for bench in $(UNIT_BENCHES); do \
	    ( cd $(MECO_BUILD)/src && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	        -f tb/unit/$$bench.f --top-module $${bench}_tb --Mdir $(abspath $(MECO_UNIT))/$$bench ) \
	        > $(MECO_UNIT)/$$bench.build.log 2>&1 \
	        && $(MECO_UNIT)/$$bench/V$${bench}_tb +verilator+quiet > $(MECO_UNIT)/$$bench.log 2>&1; status=$$?; \
	    grep -E "[0-9]+ (tests )?passed" $(MECO_UNIT)/$$bench.log | tail -1 | sed "s/^/$$bench: /"; \
	    if [ $$status = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "unit benches: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# sign-off's function checks on the corrected copy
meco-function: meco-src
	signoff run signoff/$(MECO_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(MECO_BUILD)/function

.PHONY: meco-bench meco-extra meco-ring meco-unit meco-function
