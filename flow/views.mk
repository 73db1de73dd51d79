# the makefile includes this after flow/backend.mk
views = $(BUILD)/views
views_run = $(views)/run
views_rules = $(BUILD)/rules/rules.json
VIEW_CORNERS = slow typical fast

# the SRAM views are typical only and serve every corner
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(subst _SS_,_TT_,$(strip $(slow_libs))) $(MACRO_LIBS)
view_libs_fast = $(FAST_LIBS)

view_sdc_func = constraints/views.sdc
view_sdc_shift = constraints/views_shift.sdc
VIEW_MODES = func shift

view_sessions = $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODES:%=$(corner)_%))
view_files = $(addprefix $(views)/$(DESIGN_TOP),.gds .lef .v .odb .def $(VIEW_MODES:%=_%.sdc) \
    $(view_sessions:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))

check_views = $(PYTHON) scripts/check_views.py --design $(DESIGN_TOP) --corners $(VIEW_CORNERS) --tech-lef $(TECH_LEF) \
    --settings flow/setup.tcl
mode_sdc_func = $(FUNC_SDC)
mode_sdc_shift = constraints/shift.sdc
view_modes = $(foreach mode,$(VIEW_MODES),$(mode)=$(mode_sdc_$(mode)))
view_kit = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(firstword $(view_libs_$(corner))))

# layout and netlist as the final stage wrote them, the netlist without fill and tap cells
$(views)/$(DESIGN_TOP).gds: $(final)/final.gds
	@mkdir -p $(views)
	cp $< $@
$(views)/$(DESIGN_TOP).v: $(final)/final.odb
	@mkdir -p $(views)
	cp $(final)/final.v $@

# abstract of the L-shaped block
$(views_run)/abstract.stamp: $(final)/final.odb FORCE
	@$(stamp) $@ flow/abstract.tcl scripts/abstract_outline.py flow/setup.tcl $(final)/final.odb $(final)/final.def $(views_rules)
$(views)/$(DESIGN_TOP).lef: $(views_run)/abstract.stamp
	VIEW_DIR=$(views_run) $(layout_command) flow/abstract.tcl > $(views_run)/abstract.log 2>&1 \
	    || (tail -20 $(views_run)/abstract.log && false)
	$(PYTHON) scripts/abstract_outline.py --abstract $(views_run)/abstract.lef --def $(final)/final.def --settings flow/setup.tcl \
	    --rules $(views_rules) --tech-lef $(TECH_LEF) --out $@

# routed database, for integration and later ECOs
$(views)/$(DESIGN_TOP).odb: $(final)/final.odb
	@mkdir -p $(views)
	cp $< $@
$(views)/$(DESIGN_TOP).def: $(final)/final.odb
	@mkdir -p $(views)
	cp $(final)/final.def $@

# timing model and constraints, one session for each corner and mode
define view_session
	@mkdir -p $(views_run)/$(1)_$(2)
	VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_LIBS="$(view_libs_$(1))" VIEW_SDC=$(view_sdc_$(2)) VIEW_SPEF=$(3) \
	    VIEW_DIR=$(views_run)/$(1)_$(2) $(layout_command) flow/views.tcl > $(views_run)/$(1)_$(2).log 2>&1 \
	    || (tail -30 $(views_run)/$(1)_$(2).log && false)
	@! $(call unmatched_constraints,$(views_run)/$(1)_$(2).log)
	mv $(views_run)/$(1)_$(2)/$(DESIGN_TOP).lib $(views)/$(DESIGN_TOP)_$(1)_$(2).lib
endef

# parasitics from the routed DEF, by the extractor that sign-off runs
# the kit has one set of RC rules, so every corner gets the same file
$(views_run)/extracted.stamp: $(final)/final.odb FORCE
	@$(stamp) $@ flow/extract.tcl $(final)/final.def
$(views_run)/extracted.spef: $(views_run)/extracted.stamp
	EXTRACT_DEF=$(final)/final.def EXTRACT_SPEF=$@ taskset -c $(CPU_SET) openroad -no_init -exit flow/extract.tcl \
	    > $(views_run)/extracted.log 2>&1 || (tail -20 $(views_run)/extracted.log && false)
	@test -s $@ || (echo "$@ was not written" && false)
view_parasitics = $(VIEW_CORNERS:%=$(views)/$(DESIGN_TOP)_%.spef)
$(view_parasitics): $(views_run)/extracted.spef
	cp $< $@

view_stamps = $(view_sessions:%=$(views_run)/%.stamp)
view_models = $(view_sessions:%=$(views)/$(DESIGN_TOP)_%.lib)
$(view_stamps): $(views_run)/%.stamp: $(views_run)/extracted.spef FORCE
	@$(stamp) $@ flow/views.tcl $(view_sdc_$(lastword $(subst _, ,$*))) $(mode_sdc_$(lastword $(subst _, ,$*))) \
	    $(final)/final.odb $< "=$(view_libs_$(firstword $(subst _, ,$*)))"
$(view_models): $(views)/$(DESIGN_TOP)_%.lib: $(views_run)/%.stamp
	$(call view_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(views_run)/extracted.spef)

# each mode's constraints as its slow session read them
$(VIEW_MODES:%=$(views)/$(DESIGN_TOP)_%.sdc): $(views)/$(DESIGN_TOP)_%.sdc: $(views)/$(DESIGN_TOP)_slow_%.lib
	cp $(views_run)/slow_$*/$(DESIGN_TOP).sdc $@

# every view, without the files of an older list, then a check of each against the netlist's ports and the modes
views: $(view_files)
	@for file in $(filter-out $(view_files),$(wildcard $(views)/*.*)); do echo "removing $$file, no longer a view"; rm $$file; done
	$(check_views) --modes $(view_modes) --corner-libraries $(view_kit) --views $(views) --def $(final)/final.def \
	    --rules $(views_rules)

# each broken view must be caught, and the good set must pass
check-views-cases:
	$(PYTHON) tests/cases/run_views_cases.py --out $(views_run)/cases -- $(check_views)

.PHONY: views check-views-cases
