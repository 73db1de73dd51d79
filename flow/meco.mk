# release 1.3 ECO: the GIVEN_UP correction wired from the base's spare cells, metal layers only
meco_layout = $(MECO_BUILD)/layout
meco_patch = $(MECO_BUILD)/patch
meco_final = $(MECO_BUILD)/final
spares_final = $(SPARES_BUILD)/final

# the corrected copy synthesized with the grade's settings, for equivalence
meco_make = $(MAKE) --no-print-directory BUILD=$(MECO_BUILD) RTL_FILES="$$(cat $(MECO_BUILD)/rtl_files.txt)" \
    FUNC_SDC=$(GRADE_SDC) GRID_EXTRA=$(SPARES_GRID)

# the ECO's final files, made by its own stages, as the release stages' rules see them
meco_made = -o $(MECO_BUILD)/final/final.odb -o $(MECO_BUILD)/final/final.gds

meco-synth: meco-src
	$(meco_make) synth

# the patch alone, in the base's terms, on the spare types
PATCH_TOP = given_up_patch
PATCH_RTL = flow/meco/given_up_patch.sv
PATCH_SDC = constraints/meco_patch.sdc
PATCH_CELLS = INVx1 INVx2 NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 MAJx2 BUFx2 BUFx4
PATCH_LIBS = $(foreach library,$(slow_libs),$(if $(findstring _RVT_SS_,$(library)),$(library)))
PATCH_DIR = $(meco_patch)

$(meco_patch)/patch.stamp: FORCE
	@mkdir -p $(meco_patch)
	@$(stamp) $@ $(PATCH_RTL) $(PATCH_SDC) tools/patch_synth.tcl "=$(PATCH_CELLS) $(PATCH_LIBS)"
$(meco_patch)/patch.v: $(meco_patch)/patch.stamp
	$(patch_synth_command) > $(meco_patch)/synth.log 2>&1 || (tail -20 $(meco_patch)/synth.log && false)
	@$(call synth_summary,$(meco_patch)/synth.log)

# the cut at the base's registers, and the binding onto free spares near them
# The link ends' registers feed the patch through a spare buffer beside each, and the subtraction behind
# given_next, the only late input, is kept short.
MECO_BUFFERED = slot_return_n restart_in_n ready_in_n state_n
MECO_CRITICAL = given_next given_fixed
$(meco_patch)/bind.stamp: $(meco_patch)/patch.v FORCE
	@$(stamp) $@ scripts/meco_cut.py scripts/meco_bind.py $(GRADE_BUILD)/synth/synth.v $(meco_patch)/patch.v \
	    $(spares_final)/final.def "=$(MECO_BUFFERED) $(MECO_CRITICAL)"
$(meco_patch)/edit.tcl: $(meco_patch)/bind.stamp
	$(PYTHON) scripts/meco_cut.py --netlist $(GRADE_BUILD)/synth/synth.v --out $(meco_patch)/cut.txt
	$(PYTHON) scripts/meco_bind.py --def $(spares_final)/final.def --patch $(meco_patch)/patch.v --cut $(meco_patch)/cut.txt \
	    $(addprefix --buffer ,$(MECO_BUFFERED)) --critical $(MECO_CRITICAL) --out $(meco_patch) > $(meco_patch)/bind.log || (cat $(meco_patch)/bind.log && false)
	@cat $(meco_patch)/bind.log

meco-patch: $(meco_patch)/patch.v
meco-bind: $(meco_patch)/edit.tcl

# the edits on the base's final database: no cell added, moved or resized
meco_env = BUILD_DIR=$(meco_layout) RULES_TCL=$(SPARES_BUILD)/rules/rules.tcl FUNC_SDC=$(GRADE_SDC)

$(meco_layout)/patched.stamp: $(meco_patch)/edit.tcl FORCE
	@mkdir -p $(meco_layout)
	@$(stamp) $@ flow/setup.tcl flow/meco_edit.tcl $(meco_patch)/edit.tcl $(spares_final)/final.odb
$(meco_layout)/patched.def: $(meco_layout)/patched.stamp
	$(meco_env) MECO_BASE_ODB=$(spares_final)/final.odb MECO_EDIT=$(meco_patch)/edit.tcl \
	    $(layout_command) flow/meco_edit.tcl > $(meco_layout)/edit.log 2>&1 || (tail -20 $(meco_layout)/edit.log && false)

meco-edit: $(meco_layout)/patched.def

.PHONY: meco-synth meco-patch meco-bind meco-edit

# the changed nets routed with every other net's wiring held, spliced into the patched DEF
meco_held = $(MAKE) --no-print-directory MECO_PATCHED_DEF=$(meco_layout)/patched.def \
    MECO_CHANGED_NETS=$(meco_patch)/changed_nets.txt MECO_ROUTE_DIR=$(meco_layout)/route MECO_BASE_DEF=$(spares_final)/final.def \
    MECO_RULES_TCL=$(SPARES_BUILD)/rules/rules.tcl FUNC_SDC=$(GRADE_SDC)

meco-route: meco-edit
	$(meco_held) held-splice

# the ECO's final DEF, database, netlist and GDS
# Their rules are named apart from the release stages' own, since make runs the level's checks and views with
# BUILD set to the ECO's folder, and there those stages' rules would rebuild the layout from synthesis.
$(meco_layout)/final.stamp: FORCE
	@mkdir -p $(meco_final)
	@$(stamp) $@ flow/setup.tcl flow/meco_final.tcl $(meco_layout)/route/final.def
$(meco_layout)/final.done: $(meco_layout)/final.stamp
	cp $(meco_layout)/route/final.def $(meco_final)/final.def
	$(meco_env) FINAL_DIR=$(meco_final) MECO_FINAL_DEF=$(meco_final)/final.def \
	    $(layout_command) flow/meco_final.tcl > $(meco_layout)/final.log 2>&1 || (tail -20 $(meco_layout)/final.log && false)
	touch $@

meco-final: meco-route
	$(MAKE) --no-print-directory $(meco_layout)/final.done

meco-gds: meco-final
	$(meco_held) held-gds
	cp $(meco_layout)/route/final.gds $(meco_final)/final.gds

# the ECO's own checks of its wiring: every untouched net as in the base, the router's checks about the
# changed nets, and the planted faults of both
meco-check-wiring: meco-gds
	@status=0; $(meco_held) held-check-wiring || status=1; \
	$(meco_held) held-check-route-case || status=1; \
	$(meco_held) held-check-scratch-case || status=1; exit $$status

meco-wiring-cases: meco-gds
	$(meco_held) held-wiring-cases

# worst paths through the patch at the slow and fast corners, one corner to a session
meco_paths = $(meco_layout)/patch_paths
meco-paths: meco-final
	@for corner in SS FF; do \
	    CORNER=$$corner CORNER_LIBS="$$(if [ $$corner = SS ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	    FINAL_DIR=$(meco_final) FUNC_SDC=$(GRADE_SDC) MECO_PATHS=$(meco_paths) MECO_BINDING=$(meco_patch)/binding.csv \
	    $(layout_command) flow/meco_paths.tcl > $(meco_paths)_$$corner.log 2>&1 || { tail -20 $(meco_paths)_$$corner.log; exit 1; }; \
	    grep -A8 "Endpoint" $(meco_paths)_$$corner.log | head -20; \
	done

.PHONY: meco-route meco-final meco-gds meco-check-wiring meco-wiring-cases meco-paths

# equivalence of the ECO's netlist with the corrected copy's RTL, with the base's synthesis hints
meco-equivalence: meco-final
	$(meco_make) equivalence SYNTH_DIR=$(GRADE_BUILD)/synth EQUIVALENCE_NETLIST=$(meco_final)/final.v

# the project's own checks on the ECO's layout, whose placement and chains are the base's, and its views
meco_checks = $(meco_make) $(meco_made) SYNTH_NETLIST=$(MECO_BUILD)/synth/synth.v PLACED_NETLIST=$(meco_final)/final.v \
    own_layout=$(SPARES_BUILD)/layout OWN_CHECKS=$(MECO_BUILD)/own_checks

meco-own-checks: meco-gds meco-synth
	@$(meco_make) rules > /dev/null
	@status=0; $(meco_checks) own-checks || status=1; \
	$(meco_checks) check-spares-final && echo "== check-spares-final pass" || { echo "== check-spares-final FAIL"; status=1; }; \
	$(MAKE) --no-print-directory meco-check-wiring && echo "== meco-check-wiring pass" \
	    || { echo "== meco-check-wiring FAIL"; status=1; }; exit $$status

meco-views: meco-gds
	$(meco_make) $(meco_made) views

meco-signoff-full: meco-gds meco-synth
	signoff run signoff/$(MECO_TOP).toml -D build=$(MECO_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(dir $(MECO_BUILD))signoff_1g_meco_full

meco-signoff: meco-gds meco-synth
	@status=0; $(MAKE) --no-print-directory meco-signoff-full || status=1; \
	$(MAKE) --no-print-directory meco-own-checks || status=1; \
	$(MAKE) --no-print-directory meco-views || status=1; exit $$status

.PHONY: meco-equivalence meco-own-checks meco-views meco-signoff-full meco-signoff

# the spare array over the outline, used spares marked, from the array check's list of the ECO's layout
meco-picture: meco-gds
	$(meco_checks) check-spares-final
	$(or $(PYTHON_EXE),python3) scripts/spares_picture.py --def $(meco_final)/final.def --spares $(MECO_BUILD)/own_checks/spares/spares.csv \
	    $(addprefix --lef ,$(MACRO_LEFS)) --out $(meco_final)/spares.png

.PHONY: meco-picture
