# release 1.1 link restart: synthesis of the patched copy and the layout ECO on release 1.0's final database
restart_synth = $(RESTART_BUILD)/synth
restart_layout = $(RESTART_BUILD)/layout
restart_final = $(RESTART_BUILD)/final
release_build = build/$(DESIGN_TOP)

# the patch is read off by the router's own netlist update, and the repair takes options of the router's own
ECO_NETLIST_SCRIPT = tools/eco_netlist.tcl
ECO_REPAIR_HOOK = tools/eco_repair_hook.tcl

# the copy is synthesized by the project's own synthesis rule, which keeps its content stamp
ifneq ($(BUILD),$(RESTART_BUILD))
$(restart_synth)/synth.v: $(RESTART_BUILD)/design.json FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(RESTART_BUILD) RTL_FILES="$$(cat $(RESTART_BUILD)/rtl_files.txt)"

$(RESTART_BUILD)/rules/rules.json: FORCE
	@$(MAKE) --no-print-directory rules BUILD=$(RESTART_BUILD)

define run_restart
	@mkdir -p $(restart_layout)
	BUILD_DIR=$(restart_layout) FINAL_DIR=$(restart_final) RELEASE_DB=$(release_build)/final/final.odb \
	    PATCH_EDITS=$(restart_layout)/patch_edits.tcl RELEASE_NETLIST=$(release_build)/synth/synth.v \
	    RESTART_NETLIST=$(restart_synth)/synth.v PATCHED_NETLIST=$(restart_layout)/patched.v ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	    $(layout_command) $(1) > $(restart_layout)/$(2).log 2>&1 || (tail -30 $(restart_layout)/$(2).log && false)
	@! $(call unmatched_constraints,$(restart_layout)/$(2).log)
endef

# the release's synthesized netlist with the signals of the copy's, under the release's names
$(restart_layout)/netlist.stamp: $(restart_synth)/synth.v FORCE
	@$(stamp) $@ $(ECO_NETLIST_SCRIPT) $(release_build)/synth/synth.v $(restart_synth)/synth.v "=$(SLOW_LIBS)"
$(restart_layout)/patched.v: $(restart_layout)/netlist.stamp
	$(call run_restart,$(ECO_NETLIST_SCRIPT),netlist)

# the patch as edits of the routed database
$(restart_layout)/patch.stamp: $(restart_layout)/patched.v FORCE
	@$(stamp) $@ scripts/eco_patch.py $(release_build)/synth/synth.v $(restart_layout)/patched.v $(release_build)/final/final.v
$(restart_layout)/patch_edits.tcl: $(restart_layout)/patch.stamp
	$(PYTHON) scripts/eco_patch.py --release $(release_build)/synth/synth.v --patched $(restart_layout)/patched.v \
	    --layout $(release_build)/final/final.v --out $@.tmp --summary $(restart_layout)/patch.txt
	mv $@.tmp $@

# new cells placed, clocked, scanned and routed, then repaired, then filled
$(restart_layout)/routed.stamp: $(restart_layout)/patch_edits.tcl FORCE
	@$(stamp) $@ $(backend_common) flow/link_restart/insert.tcl $(release_build)/final/final.odb $(restart_layout)/patch_edits.tcl
$(restart_layout)/eco.stamp: $(restart_layout)/routed.odb FORCE
	@$(stamp) $@ $(backend_common) flow/link_restart/repair.tcl $(ECO_REPAIR_HOOK) $(restart_layout)/routed.odb
$(restart_final)/final.stamp: $(restart_layout)/eco.odb FORCE
	@$(stamp) $@ $(backend_common) flow/finish.tcl $(restart_layout)/eco.odb

$(restart_layout)/routed.odb: $(restart_layout)/routed.stamp
	$(call run_restart,flow/link_restart/insert.tcl,insert)
$(restart_layout)/eco.odb: $(restart_layout)/eco.stamp
	$(call run_restart,flow/link_restart/repair.tcl,repair)
$(restart_final)/final.odb: $(restart_final)/final.stamp
	$(call run_restart,flow/finish.tcl,final)

$(restart_final)/gds.stamp: $(restart_final)/final.odb FORCE
	@$(stamp) $@ scripts/gds_merge.py $(restart_final)/final.def $(KIT_LAYERS) $(CELL_GDS)
$(restart_final)/final.gds: $(restart_final)/gds.stamp
	$(GDS_MERGE) --def $(restart_final)/final.def --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --top $(DESIGN_TOP) --out $@.tmp > $(restart_final)/gds.log 2>&1 \
	    || (tail -20 $(restart_final)/gds.log && false)
	mv $@.tmp $@
	@tail -3 $(restart_final)/gds.log

endif

restart-synth: $(restart_synth)/synth.v
restart-patch: $(restart_layout)/patch_edits.tcl
restart-insert: $(restart_layout)/routed.odb
restart-repair: $(restart_layout)/eco.odb
restart-final: $(restart_final)/final.odb $(RESTART_BUILD)/rules/rules.json
restart-gds: $(restart_final)/final.gds $(RESTART_BUILD)/rules/rules.json

.PHONY: restart-synth restart-patch restart-insert restart-repair restart-final restart-gds

# the project's own checks and the hand-off views on the ECO's build, whose RTL is the patched copy
# the views take the final files as they stand, since the release's stage rules do not make them for this build
restart-own-checks: $(restart_final)/final.gds $(RESTART_BUILD)/rules/rules.json
	$(MAKE) --no-print-directory own-checks BUILD=$(RESTART_BUILD) OWN_CHECKS=$(RESTART_BUILD)/own_checks \
	    RTL_FILES="$$(cat $(RESTART_BUILD)/rtl_files.txt)"

restart-views: $(restart_final)/final.gds $(RESTART_BUILD)/rules/rules.json
	$(MAKE) --no-print-directory views BUILD=$(RESTART_BUILD) -o $(restart_final)/final.odb -o $(restart_final)/final.gds

.PHONY: restart-own-checks restart-views

# the sign-off configuration's [frozen] exceptions, from the insertion stage's records of this build
restart_frozen = $(PYTHON) scripts/frozen_except.py --edits $(restart_layout)/patch_edits.tcl \
    --cells $(restart_layout)/insert_cells.txt --config signoff/$(RESTART_TOP).toml

restart-frozen: $(restart_layout)/routed.odb
	$(restart_frozen)

# one whole sign-off of the ECO's layout, then the project's own checks and the views on it
restart-signoff-full: $(restart_final)/final.gds
	$(restart_frozen) --check
	signoff run signoff/$(RESTART_TOP).toml -D build=$(RESTART_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(dir $(RESTART_BUILD))signoff_restart_full

restart-signoff: $(restart_final)/final.gds
	@status=0; $(MAKE) --no-print-directory restart-signoff-full || status=1; \
	$(MAKE) --no-print-directory restart-own-checks || status=1; \
	$(MAKE) --no-print-directory restart-views || status=1; exit $$status

.PHONY: restart-frozen restart-signoff-full restart-signoff
