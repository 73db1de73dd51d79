# the makefile includes this ahead of its own folder variables
OWN_CHECKS = build/own_checks
own_layout = $(BUILD)/layout
own_final = $(BUILD)/final
own_rules = $(BUILD)/rules/rules.json

# four threads at most, away from the cores of the flow
CHECK_CPU_SET ?= 8-11
CHECK_THREADS ?= 4
check_pin = taskset -c $(CHECK_CPU_SET)

PLACED_NETLIST ?= $(own_layout)/placed.v
SCAN_CHAINS ?= $(own_layout)/scan_chains.txt
SYNTH_NETLIST ?= $(BUILD)/synth/synth.v
ROUTED_DEF ?= $(own_final)/final.def
FINAL_GDS ?= $(own_final)/final.gds
SLVT_LIMIT_PCT = 35

RAM_MODELS = $(wildcard rtl/ram/*.sv)
KIT_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
KIT_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

check_scan = $(check_pin) $(PYTHON) scripts/check_scan.py --chains $(SCAN_CHAINS) --bench tests/scan_shift_tb.sv \
    --threads $(CHECK_THREADS) $(addprefix --liberty ,$(filter-out $(MACRO_LIBS),$(SLOW_LIBS))) $(addprefix --model ,$(RAM_MODELS))
check_slvt = $(PYTHON) scripts/check_slvt.py --limit-pct $(SLVT_LIMIT_PCT)
check_m7 = $(or $(PYTHON_EXE),python3) scripts/check_m7_tracks.py --lyt $(KIT_LAYER_MAP) --tech-lef $(TECH_LEF) --rules $(own_rules)
check_clock_layers = $(PYTHON) scripts/check_clock_layers.py --rules $(own_rules) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
reset_x_rtl = $(check_pin) $(PYTHON) scripts/check_reset_x.py --log $(OWN_CHECKS)/reset_x/$(1).log -- \
    $(call four_state_sim,reset_x_tb) $(2) $(RAM_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x_tb.sv
expect = $(PYTHON) tests/cases/expect.py

.PHONY: check-scan check-reset-x check-slvt check-m7 check-clock-layers check-own-cases own-checks m7-cases

# scan shift through every chain of the placed netlist
check-scan:
	$(check_scan) --netlist $(PLACED_NETLIST) --out $(OWN_CHECKS)/scan

# no control output unknown after reset, on the rtl and on both netlists
reset_x_netlist = $(check_pin) $(PYTHON) scripts/flavor_models.py --netlist $(2) $(addprefix --model ,$(KIT_CELL_MODELS)) \
        --out $(OWN_CHECKS)/reset_x/$(1)_flavors.v \
    && $(check_pin) $(PYTHON) scripts/check_reset_x.py --log $(OWN_CHECKS)/reset_x/$(1).log -- $(call four_state_sim,reset_x_tb) \
        $(2) $(KIT_CELL_MODELS) $(OWN_CHECKS)/reset_x/$(1)_flavors.v $(RAM_MODELS) tests/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(OWN_CHECKS)/reset_x
	$(call reset_x_rtl,rtl,$(RTL_FILES))
	$(call reset_x_netlist,synth,$(SYNTH_NETLIST))
	$(call reset_x_netlist,placed,$(PLACED_NETLIST))

# SLVT share of the standard cells, placed and final
check-slvt:
	$(check_slvt) $(own_layout)/placed.def
	@if [ -f $(ROUTED_DEF) ]; then echo "$(check_slvt) $(ROUTED_DEF)"; $(check_slvt) $(ROUTED_DEF); fi

# reserved M7 tracks in the final GDS
check-m7:
	$(check_m7) --gds $(FINAL_GDS) --def $(ROUTED_DEF)

# clock wiring above the leaves in the routed DEF
check-clock-layers:
	$(check_clock_layers) --clock clk_core --clock clk_reg --def $(ROUTED_DEF)

# every planted fault must be caught, and each good case must pass
check-own-cases:
	@mkdir -p $(OWN_CHECKS)/cases
	@missed=0; \
	$(check_pin) $(PYTHON) tests/cases/plant_scan_faults.py --netlist $(PLACED_NETLIST) --out $(OWN_CHECKS)/cases/scan -- \
	    $(check_scan) || missed=$$((missed + 1)); \
	files=$$($(PYTHON) tests/cases/plant_reset_fault.py --out $(OWN_CHECKS)/cases/reset_x $(RTL_FILES)) || missed=$$((missed + 1)); \
	$(expect) valid_without_reset --fail "RESET X FAIL link_xp_out_valid" --log $(OWN_CHECKS)/cases/valid_without_reset.log -- \
	    $(call reset_x_rtl,valid_without_reset,$$files) || missed=$$((missed + 1)); \
	$(expect) slvt_over_limit --fail "above $(SLVT_LIMIT_PCT)%" --log $(OWN_CHECKS)/cases/slvt_over_limit.log -- \
	    $(check_slvt) tests/cases/slvt_over_limit.def || missed=$$((missed + 1)); \
	$(expect) slvt_taps_aside --pass --log $(OWN_CHECKS)/cases/slvt_taps_aside.log -- \
	    $(check_slvt) tests/cases/slvt_taps_aside.def || missed=$$((missed + 1)); \
	for case in wire_on_reserved_track wide_strap_over_reserved_track pin_on_reserved_track; do \
	    $(expect) m7_$$case --fail "overlap reserved tracks" --log $(OWN_CHECKS)/cases/m7_$$case.log -- \
	        $(check_m7) --gds tests/cases/m7_$$case.gds || missed=$$((missed + 1)); \
	done; \
	$(expect) m7_good --pass --log $(OWN_CHECKS)/cases/m7_good.log -- \
	    $(check_m7) --gds tests/cases/m7_good.gds || missed=$$((missed + 1)); \
	$(expect) clock_trunk_on_m4 --fail "outside M6, M7 (M4" --log $(OWN_CHECKS)/cases/clock_trunk_on_m4.log -- \
	    $(check_clock_layers) --clock clk_core --def tests/cases/clock_layers_trunk_on_m4.def || missed=$$((missed + 1)); \
	$(expect) clock_root_on_m5 --fail "outside M6, M7 (M5" --log $(OWN_CHECKS)/cases/clock_root_on_m5.log -- \
	    $(check_clock_layers) --clock clk_core --def tests/cases/clock_layers_root_on_m5.def || missed=$$((missed + 1)); \
	$(expect) clock_unparsed --fail "can't parse point" --log $(OWN_CHECKS)/cases/clock_unparsed.log -- \
	    $(check_clock_layers) --clock clk_core --def tests/cases/clock_layers_unparsed.def || missed=$$((missed + 1)); \
	$(expect) clock_good --pass --log $(OWN_CHECKS)/cases/clock_good.log -- \
	    $(check_clock_layers) --clock clk_core --def tests/cases/clock_layers_good.def || missed=$$((missed + 1)); \
	echo "own check cases: $$missed missed"; [ $$missed = 0 ]

# the checks whose inputs exist, each run to the end
own-checks:
	@failed=0; skipped=""; \
	for check in check-scan:$(PLACED_NETLIST) check-reset-x:$(SYNTH_NETLIST) check-slvt:$(own_layout)/placed.def \
	    check-m7:$(FINAL_GDS) check-clock-layers:$(ROUTED_DEF); do \
	    target=$${check%%:*}; input=$${check#*:}; \
	    if [ ! -f $$input ]; then skipped="$$skipped $$target"; continue; fi; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "== $$target $$result $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$skipped" ] || echo "not run, no input:$$skipped"; \
	echo "own checks: $$failed failed"; [ $$failed = 0 ]

# the GDS cases of the M7 check, rewritten by their generator
m7-cases:
	$(or $(PYTHON_EXE),python3) tests/cases/make_m7_cases.py --lyt $(KIT_LAYER_MAP) --tracks $(KIT_TRACKS)
