# the 1.2 GHz speed grade: the released function, that is the frozen RTL with the fill-byte patch and the grade's own
# timing patches (grade/*.patch, in name order), synthesized and laid out afresh at a core period of 833.3 ps

GRADE := build/grade
GRADE_CONFIG := signoff/$(TOP)_1g2.toml
GRADE_SRC := $(GRADE)/src
GRADE_SYNTH := $(GRADE)/synth
GRADE_NETLIST := $(GRADE_SYNTH)/$(TOP).v
GRADE_FLOW := $(GRADE)/flow
GRADE_FINAL := $(GRADE_FLOW)/final
GRADE_FINAL_DEF := $(GRADE_FINAL)/$(TOP).def
GRADE_FINAL_NETLIST := $(GRADE_FINAL)/$(TOP).v
GRADE_FINAL_GDS := $(GRADE_FINAL)/$(TOP).gds
GRADE_PERIOD := constraints/period_1g2.sdc
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SETTINGS := flow/grade_1g2.tcl

# every layout step of the grade reads the period file ahead of each mode's constraints, and its own settings after
# the common ones
grade_env = FLOW_DIR=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_PERIOD_SDC=$(GRADE_PERIOD) \
  $(if $(wildcard $(GRADE_SETTINGS)),FLOW_LEVEL_SETTINGS=$(GRADE_SETTINGS))

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-stitch grade-route grade-final grade \
  grade-equivalence grade-equivalence-final grade-early grade-bench grade-check-floorplan grade-scan-shift \
  grade-check-clock grade-check-cells grade-check-hold grade-check-pins grade-check-targets grade-signoff

# a patch that needs fuzz or leaves a reject stops the build
$(GRADE)/sources.key: FORCE
	@scripts/content_key $@ eco/rtl.patch eco/tb.patch $(GRADE_PATCHES) $(sort $(wildcard rtl/* macros/* tb/*.sv))

$(GRADE_SRC)/patched: $(GRADE)/sources.key
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl macros tb $(GRADE_SRC)/
	for patch in eco/rtl.patch eco/tb.patch $(GRADE_PATCHES); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) -i $(abspath $$patch) \
	    > $(GRADE)/patch.log 2>&1 || { cat $(GRADE)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

grade-sources: $(GRADE_SRC)/patched

# synthesis at the grade's period
$(GRADE_SYNTH)/inputs.key: $(GRADE)/sources.key FORCE
	@scripts/content_key $@ tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE)/sources.key

$(GRADE_NETLIST): $(GRADE_SYNTH)/inputs.key | $(GRADE_SRC)/patched
	$(call synthesize,$(GRADE_SYNTH),$(GRADE_PERIOD)$(comma)constraints/func.sdc,$(GRADE_SRC)/rtl/*.sv) \
	  > $(GRADE_SYNTH)/synth.log 2>&1 || { tail -20 $(GRADE_SYNTH)/synth.log; exit 1; }

grade-synth: $(GRADE_NETLIST)

# layout stages, with the frozen level's scripts
# $(call grade_stage_rules,STAGE,SCRIPT,PREVIOUS KEY,PREVIOUS OUTPUT)
define grade_stage_rules
$(GRADE_FLOW)/$(1).key: $(3) FORCE
	@scripts/content_key $$@ flow/settings.tcl $(wildcard $(GRADE_SETTINGS)) flow/scan_swap.tcl flow/$(2).tcl tools/tools.mk \
	  $(SDC_FILES) $(HOOKS) $(3)

$(GRADE_FLOW)/$(1).odb: $(GRADE_FLOW)/$(1).key | $(4)
	$(grade_env) $$(call layout_stage,flow/$(2).tcl,$(GRADE_FLOW)/$(1).log)
endef
# stages in flow order, each as stage:script
grade_stages := 1_floorplan:floorplan 2_scan:scan 3_grid:grid 4_place:place 5_repair:repair 6_stitch:stitch \
  7_cts:cts 7_restitch:restitch 7_shift:shift_hold 8_route:route 8_fix:fix
grade_key := $(GRADE_SYNTH)/inputs.key
grade_output := $(GRADE_NETLIST)
$(foreach stage,$(grade_stages),\
  $(eval $(call grade_stage_rules,$(firstword $(subst :, ,$(stage))),$(lastword $(subst :, ,$(stage))),$(grade_key),$(grade_output))) \
  $(eval grade_key := $(GRADE_FLOW)/$(firstword $(subst :, ,$(stage))).key) \
  $(eval grade_output := $(GRADE_FLOW)/$(firstword $(subst :, ,$(stage))).odb))

$(GRADE_FLOW)/5_repair.def: $(GRADE_FLOW)/5_repair.odb
$(GRADE_FLOW)/6_stitch.def $(GRADE_FLOW)/6_stitch.v: $(GRADE_FLOW)/6_stitch.odb
$(GRADE_FLOW)/7_restitch.chains: $(GRADE_FLOW)/7_restitch.odb

$(GRADE_FLOW)/9_final.key: $(GRADE_FLOW)/8_fix.key FORCE
	@scripts/content_key $@ flow/settings.tcl $(wildcard $(GRADE_SETTINGS)) flow/final.tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $<

$(GRADE_FINAL_DEF): $(GRADE_FLOW)/9_final.key | $(GRADE_FLOW)/8_fix.odb
	$(grade_env) $(call layout_stage,flow/final.tcl,$(GRADE_FLOW)/9_final.log)

$(GRADE_FINAL_NETLIST) $(GRADE_FINAL)/$(TOP).odb $(GRADE_FINAL)/$(TOP).spef: $(GRADE_FINAL_DEF)

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def=$(GRADE_FINAL_DEF) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(ALL_LEFS)" -rd cells="$(CELL_GDS)" > $(GRADE_FLOW)/9_stream.log 2>&1 \
	  || { tail -20 $(GRADE_FLOW)/9_stream.log; exit 1; }

grade-floorplan: $(GRADE_FLOW)/1_floorplan.odb
grade-place: $(GRADE_FLOW)/5_repair.odb
grade-stitch: $(GRADE_FLOW)/6_stitch.odb
grade-route: $(GRADE_FLOW)/8_route.odb
grade-final: $(GRADE_FINAL_DEF)
grade: $(GRADE_FINAL_GDS) $(GRADE_FINAL_NETLIST)

# checks that CI runs: the testbench on the grade's sources, the stitched netlist's proof and the early check
grade-bench: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench

grade-equivalence: $(GRADE_FLOW)/6_stitch.v
	HINTS=$(GRADE_SYNTH)/stages $(call prove_equal,$(GRADE)/equivalence,$(GRADE_FLOW)/6_stitch.v,$(GRADE_SRC)/rtl/*.sv)

grade-early: $(GRADE_FLOW)/6_stitch.def
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/6_stitch.def

# utilization at the start, then the placed design against the floorplan and scan targets
grade-check-floorplan: $(GRADE_FLOW)/6_stitch.def
	CHECK_PHASE=start FLOORPLAN_DEF=$(GRADE_FLOW)/1_floorplan.def $(call layout_script,scripts/check_floorplan.tcl)
	PLACED_DEF=$(GRADE_FLOW)/6_stitch.def $(call layout_script,scripts/check_floorplan.tcl)

# the project's own target checks on the grade's final layout
grade-equivalence-final: $(GRADE_FINAL_NETLIST)
	HINTS=$(GRADE_SYNTH)/stages $(call prove_equal,$(GRADE)/equivalence_final,$(GRADE_FINAL_NETLIST),$(GRADE_SRC)/rtl/*.sv)

grade-scan-shift: $(GRADE_FINAL_NETLIST) $(GRADE_FLOW)/7_restitch.chains
	scripts/scan_shift "$(scan_sim)" $(GRADE_FINAL_NETLIST) $(GRADE_FLOW)/7_restitch.chains build/scan/grade

GRADE_SPEF ?= $(GRADE_FINAL)/$(TOP).spef
grade-check-clock: $(GRADE_FINAL)/$(TOP).spef
	CLOCK_DB=$(GRADE_FINAL)/$(TOP).odb CLOCK_SPEF=$(GRADE_SPEF) FLOW_PERIOD_SDC=$(GRADE_PERIOD) \
	  $(call layout_script,scripts/clock_targets.tcl) > $(GRADE_FLOW)/check_clock.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read\|^generated\|^  ' $(GRADE_FLOW)/check_clock.log; exit $$status

grade-check-cells: $(GRADE_FINAL)/$(TOP).odb
	CELLS_DB=$(GRADE_FINAL)/$(TOP).odb $(call layout_script,scripts/cell_share.tcl)

# hold buffers by class, without limits at this level
grade-check-hold: $(GRADE_FINAL)/$(TOP).odb
	HOLD_DB=$(GRADE_FINAL)/$(TOP).odb $(call layout_script,scripts/hold_buffers.tcl) \
	  > $(GRADE_FLOW)/check_hold.log 2>&1; status=$$?; grep -v '^\[\|^read\|^generated' $(GRADE_FLOW)/check_hold.log; exit $$status

grade-check-pins: $(GRADE_FINAL_DEF)
	python3 scripts/compare_pins.py $(RELEASE_PINS) $(GRADE_FINAL_DEF)

grade-check-targets: grade-scan-shift grade-check-clock grade-check-cells grade-check-hold grade-check-pins \
  grade-check-floorplan grade-equivalence-final

# the grade's sign-off run, then its target checks on sign-off's SS extraction
grade-signoff: $(GRADE_FINAL_GDS) $(GRADE_FINAL_NETLIST)
	status=0; signoff run $(GRADE_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k grade-check-targets GRADE_SPEF=build/signoff/$(TOP)_1g2/parasitics/SS.spef || status=1; exit $$status
