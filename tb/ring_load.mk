ring_load_default_goal := $(.DEFAULT_GOAL)

RING_LOAD_TOP = abacus_ring_load_tb
RING_LOAD_BUILD = build/ring_load
RING_LOAD_COPY = $(SPARES_BUILD)/ring_load
RING_LOAD_FILES = $(shell cat tb/ring_load_files.f)

# seeds in which the ring stops delivering for more than 1,000 cycles, and one run of mixed lengths
define RING_LOAD_RUNS
+test=ring_load +seed=1
+test=ring_load +seed=5
+test=ring_load +seed=28
+test=ring_load +seed=30
+test=ring_load +seed=1 +lengths=mixed
endef
export RING_LOAD_RUNS

$(RING_LOAD_BUILD)/obj/V$(RING_LOAD_TOP): $(RING_LOAD_FILES) $(BENCH_RTL) tb/ring_load_files.f rtl/files.f
	mkdir -p $(RING_LOAD_BUILD)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(RING_LOAD_TOP) \
	    -Mdir $(RING_LOAD_BUILD)/obj $(BENCH_RTL) $(BENCH_CELLS) $(RING_LOAD_FILES) > $(RING_LOAD_BUILD)/build.log 2>&1 \
	    || { tail -20 $(RING_LOAD_BUILD)/build.log; exit 1; }

$(RING_LOAD_COPY)/obj/V$(RING_LOAD_TOP): $(SPARES_BUILD)/design.json
	$(call build_copy_bench,$(SPARES_BUILD),$(RING_LOAD_TOP),tb/ring_load_files.f,$(RING_LOAD_COPY))

.PHONY: ring-load spares-ring-load

ring-load: $(RING_LOAD_BUILD)/obj/V$(RING_LOAD_TOP)
	@printf '%s\n' "$$RING_LOAD_RUNS" | $(call run_bench_lines,$<,$(RING_LOAD_BUILD)/logs,$(BENCH_PERIOD_NS))

spares-ring-load: $(RING_LOAD_COPY)/obj/V$(RING_LOAD_TOP)
	@printf '%s\n' "$$RING_LOAD_RUNS" | $(call run_bench_lines,$<,$(RING_LOAD_COPY)/logs,$(SPARES_PERIOD_NS))

# this file adds no default goal to the Makefile that includes it
.DEFAULT_GOAL := $(ring_load_default_goal)
