# release 1.3 base: the grade's synthesized netlist laid out anew with the spare-cell array
SPARES_TOP = abacus_rtr_1g_spares
SPARES_BUILD ?= build/$(SPARES_TOP)
SPARES_GRID ?= $(GRADE_GRID)

# the grade's copy and netlist, the grade's constraints, and the array created in the stitch stage
spares_make = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) SYNTH_DIR=$(GRADE_BUILD)/synth \
    RTL_FILES="$$(cat $(GRADE_BUILD)/rtl_files.txt)" FUNC_SDC=$(GRADE_SDC) GRID_EXTRA=$(SPARES_GRID) SPARES_TCL=flow/spares.tcl

SPARES_STAGES = place paths paths-cts cts global-route route eco final gds picture picture-final
$(SPARES_STAGES:%=spares-%): grade-synth
	$(spares_make) $(@:spares-%=%)

.PHONY: $(SPARES_STAGES:%=spares-%)

# CI's checks of the placed base, the grade's utilization budget with the array in it
spares-check-floorplan: grade-synth
	$(spares_make) check-floorplan STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

spares-check-floorplan-cases: grade-synth
	$(spares_make) check-floorplan-cases STITCHED_UTILIZATION="$(GRADE_UTILIZATION)"

spares-equivalence: grade-synth
	$(spares_make) equivalence

# the array's own check on the placed base, and its planted faults
spares-check-spares: spares-place
	$(spares_make) check-spares check-spares-cases OWN_CHECKS=$(SPARES_BUILD)/own_checks

spares-early: spares-place
	signoff run signoff/$(SPARES_TOP).toml -j $(THREADS) --early $(SPARES_BUILD)/layout/placed.def --out $(SPARES_BUILD)/early

.PHONY: spares-check-floorplan spares-check-floorplan-cases spares-check-spares spares-equivalence spares-early

# the project's own checks and the hand-off views on the base's layout
spares-own-checks: grade-synth
	@status=0; $(spares_make) own-checks OWN_CHECKS=$(SPARES_BUILD)/own_checks SYNTH_NETLIST=$(GRADE_BUILD)/synth/synth.v || status=1; \
	$(spares_make) check-spares-final OWN_CHECKS=$(SPARES_BUILD)/own_checks && echo "== check-spares-final pass" \
	    || { echo "== check-spares-final FAIL"; status=1; }; exit $$status

spares-views: grade-synth
	$(spares_make) views

spares-signoff-full: spares-gds
	signoff run signoff/$(SPARES_TOP).toml -D build=$(SPARES_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(dir $(SPARES_BUILD))signoff_1g_spares_full

.PHONY: spares-own-checks spares-views spares-signoff-full

spares-signoff: spares-gds
	@status=0; $(MAKE) --no-print-directory spares-signoff-full || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory spares-views || status=1; exit $$status

# the release 1.3 chain: the base, then the metal-only ECO on its final database
release13-signoff:
	@status=0; echo "== release 1.3 base"; $(MAKE) --no-print-directory spares-signoff || status=1; \
	echo "== release 1.3 metal-only ECO"; $(MAKE) --no-print-directory meco-signoff || status=1; exit $$status

.PHONY: spares-signoff release13-signoff
