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
FINAL_NETLIST ?= $(own_final)/final.v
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
check_padding = $(PYTHON) scripts/check_padding.py --rules $(own_rules) $(addprefix --lef ,$(CELL_LEFS))
expect = $(PYTHON) tests/cases/expect.py

.PHONY: check-scan check-reset-x check-slvt check-m7 check-clock-layers check-skew check-padding check-utilization check-own-cases own-checks m7-cases

# scan shift through every chain of the final netlist
check-scan:
	$(check_scan) --netlist $(FINAL_NETLIST) --out $(OWN_CHECKS)/scan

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

# clock arrival at every sink, one corner to a session because corners mix when several are loaded
SKEW_CORNERS = SS TT FF
CORE_SKEW_LIMIT_PS = 80
corner_libs_SS = $(SLOW_LIBS)
corner_libs_TT = $(subst _SS_,_TT_,$(strip $(slow_libs))) $(MACRO_LIBS)
corner_libs_FF = $(FAST_LIBS)
skew_dir = $(OWN_CHECKS)/skew
check_skew = $(PYTHON) scripts/check_skew.py --limit clk_core=$(CORE_SKEW_LIMIT_PS) --clock clk_reg

# a session that fails leaves no arrival list, which the check then reports
clock_arrivals = rm -f $(skew_dir)/$(1).arrivals; start=$$(date +%s); \
    CORNER=$(1) CORNER_LIBS="$(corner_libs_$(1))" ARRIVALS=$(skew_dir)/$(1).arrivals FINAL_DIR=$(own_final) THREADS=$(CHECK_THREADS) \
        $(check_pin) $(ROUTER) -exit -no_init flow/clock_arrivals.tcl > $(skew_dir)/$(1).log 2>&1 \
        || { tail -20 $(skew_dir)/$(1).log; rm -f $(skew_dir)/$(1).arrivals; }; \
    echo "$(1) arrivals in $$(( $$(date +%s) - start )) s"

check-skew:
	@mkdir -p $(skew_dir)
	@$(foreach corner,$(SKEW_CORNERS),$(call clock_arrivals,$(corner));)
	$(check_skew) $(foreach corner,$(SKEW_CORNERS),--arrivals $(corner)=$(skew_dir)/$(corner).arrivals) --summary $(skew_dir)/summary.txt

# utilization over the L-shaped core, which sign-off counts over the bounding box
check-utilization:
	$(check_floorplan) --settings flow/global_place.tcl --def $(ROUTED_DEF) --utilization 44 55

# only physical cells in the padding of the padded cells
check-padding:
	$(check_padding) --def $(ROUTED_DEF)

# spare-cell array of the release 1.3 base, placed and final, each with its list of spares
SPARES_DEF ?= $(own_layout)/placed.def
SPARES_FINAL_DEF ?= $(ROUTED_DEF)
SPARE_RULE ?= scripts/spare_array.toml
SPARES_OUT ?= $(OWN_CHECKS)/spares
check_spares = $(PYTHON) scripts/check_spares.py --rule $(SPARE_RULE) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

.PHONY: check-spares check-spares-final check-spares-cases

check-spares:
	$(check_pin) $(check_spares) --def $(SPARES_DEF) --csv $(SPARES_OUT)/placed_spares.csv

# the hand-off list of the spares, free or used, for a metal-only ECO
check-spares-final:
	$(check_pin) $(check_spares) --def $(SPARES_FINAL_DEF) --csv $(SPARES_OUT)/spares.csv

# faults planted in a copy of the placed array must each be caught, and spares put to use must show as used
check-spares-cases:
	$(check_pin) $(PYTHON) tests/cases/plant_spare_faults.py --def $(SPARES_DEF) --out $(SPARES_OUT)/cases
	$(check_pin) $(PYTHON) tests/cases/run_spare_cases.py --cases $(SPARES_OUT)/cases/cases.json -- $(check_spares)

# arrival lists of a skew case, named for SS, TT and FF in turn
skew_case = --arrivals SS=tests/cases/skew_$(1)_SS.arrivals --arrivals TT=tests/cases/skew_$(2)_TT.arrivals \
    $(if $(3),--arrivals FF=tests/cases/skew_$(3)_FF.arrivals)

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
	rm -f $(OWN_CHECKS)/cases/skew_absent_FF.arrivals; \
	$(expect) skew_over_limit --fail "skew above its limit: clk_core 128.6 ps at FF" --log $(OWN_CHECKS)/cases/skew_over_limit.log -- \
	    $(check_skew) $(call skew_case,good,good,over_limit) || missed=$$((missed + 1)); \
	$(expect) skew_unparsed --fail "can't parse 'sink clk_core register INF" --log $(OWN_CHECKS)/cases/skew_unparsed.log -- \
	    $(check_skew) $(call skew_case,good,unparsed,good) || missed=$$((missed + 1)); \
	$(expect) skew_missing_corner --fail "no arrival file for corner FF" --log $(OWN_CHECKS)/cases/skew_missing_corner.log -- \
	    $(check_skew) $(call skew_case,good,good) --arrivals FF=$(OWN_CHECKS)/cases/skew_absent_FF.arrivals || missed=$$((missed + 1)); \
	$(expect) skew_good --pass --log $(OWN_CHECKS)/cases/skew_good.log -- \
	    $(check_skew) $(call skew_case,good,good,good) || missed=$$((missed + 1)); \
	$(expect) padding_logic_abutting --fail "u_nand_0 (NAND2xp5_ASAP7_75t_R) in its right padding" \
	    --log $(OWN_CHECKS)/cases/padding_logic_abutting.log -- \
	    $(check_padding) --def tests/cases/padding_logic_abutting.def || missed=$$((missed + 1)); \
	$(expect) padding_unparsed --fail "can't parse the placement of u_pad_0" --log $(OWN_CHECKS)/cases/padding_unparsed.log -- \
	    $(check_padding) --def tests/cases/padding_unparsed.def || missed=$$((missed + 1)); \
	$(expect) padding_filler_beside --pass --log $(OWN_CHECKS)/cases/padding_filler_beside.log -- \
	    $(check_padding) --def tests/cases/padding_filler_beside.def || missed=$$((missed + 1)); \
	echo "own check cases: $$missed missed"; [ $$missed = 0 ]

# the checks whose inputs exist, each run to the end
own-checks:
	@failed=0; \
	for check in check-scan:$(FINAL_NETLIST) check-reset-x:$(SYNTH_NETLIST) check-slvt:$(own_layout)/placed.def \
	    check-m7:$(FINAL_GDS) check-clock-layers:$(ROUTED_DEF) check-skew:$(own_final)/final.odb check-padding:$(ROUTED_DEF) \
	    check-utilization:$(ROUTED_DEF); do \
	    target=$${check%%:*}; input=$${check#*:}; \
	    if [ ! -f $$input ]; then echo "== $$target FAIL, no input $$input"; failed=$$((failed + 1)); continue; fi; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "== $$target $$result $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "own checks: $$failed failed"; [ $$failed = 0 ]

# the GDS cases of the M7 check, rewritten by their generator
m7-cases:
	$(or $(PYTHON_EXE),python3) tests/cases/make_m7_cases.py --lyt $(KIT_LAYER_MAP) --tracks $(KIT_TRACKS)
