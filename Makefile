include tools/tools.mk
include tb/bench.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
comma := ,

TOP := tucuman_hme
CONFIG := signoff/$(TOP).toml
ECO_CONFIG := signoff/$(TOP)_eco.toml
FLOW := build/flow
SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
HOOKS := $(wildcard tools/hooks/*.tcl)
PLACED_DEF := $(FLOW)/5_repair.def
STITCHED_DEF := $(FLOW)/6_stitch.def
STITCHED_NETLIST := $(FLOW)/6_stitch.v
PLACED_NETLIST := $(FLOW)/5_repair.v
FINAL := $(FLOW)/final
FINAL_DEF := $(FINAL)/$(TOP).def
FINAL_NETLIST := $(FINAL)/$(TOP).v
FINAL_GDS := $(FINAL)/$(TOP).gds
CHAINS := $(FLOW)/7_restitch.chains
VIEWS := build/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export FLOW_NETLIST := $(NETLIST)
export FLOW_DIR := $(FLOW)

.PHONY: all synth floorplan place check-floorplan check-floorplan-faults equivalence equivalence-final early bench mutants ci signoff pictures clean FORCE \
  stitch cts restitch route fix final gds views scan-shift scan-shift-faults check-clock check-clock-faults check-cells check-cells-faults \
  check-targets layout-picture views-check views-check-faults check-pins check-pins-faults check-clock-target-faults \
  check-hold check-hold-faults

all: place

# Each stage reruns only when the content of its inputs changes. A key file holds the hash of those inputs and of
# the previous stage's key, and is rewritten only when the hash moves, so a restored build folder is reused.

$(SYNTH_DIR)/inputs.key: FORCE
	@scripts/content_key $@ tools/synth.tcl tools/tools.mk $(SDC_FILES) $(RTL_FILES)

$(NETLIST): $(SYNTH_DIR)/inputs.key
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(NETLIST)

# $(call stage_rules,STAGE,SCRIPT,PREVIOUS KEY,PREVIOUS OUTPUT)
define stage_rules
$(FLOW)/$(1).key: $(3) FORCE
	@scripts/content_key $$@ flow/settings.tcl flow/scan_swap.tcl flow/$(2).tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $(3)

$(FLOW)/$(1).odb: $(FLOW)/$(1).key | $(4)
	$$(call layout_stage,flow/$(2).tcl,$(FLOW)/$(1).log)
endef
$(eval $(call stage_rules,1_floorplan,floorplan,$(SYNTH_DIR)/inputs.key,$(NETLIST)))
$(eval $(call stage_rules,2_scan,scan,$(FLOW)/1_floorplan.key,$(FLOW)/1_floorplan.odb))
$(eval $(call stage_rules,3_grid,grid,$(FLOW)/2_scan.key,$(FLOW)/2_scan.odb))
$(eval $(call stage_rules,4_place,place,$(FLOW)/3_grid.key,$(FLOW)/3_grid.odb))
$(eval $(call stage_rules,5_repair,repair,$(FLOW)/4_place.key,$(FLOW)/4_place.odb))
$(eval $(call stage_rules,6_stitch,stitch,$(FLOW)/5_repair.key,$(FLOW)/5_repair.odb))
$(eval $(call stage_rules,7_cts,cts,$(FLOW)/6_stitch.key,$(FLOW)/6_stitch.odb))
$(eval $(call stage_rules,7_restitch,restitch,$(FLOW)/7_cts.key,$(FLOW)/7_cts.odb))
$(eval $(call stage_rules,7_shift,shift_hold,$(FLOW)/7_restitch.key,$(FLOW)/7_restitch.odb))
$(eval $(call stage_rules,8_route,route,$(FLOW)/7_shift.key,$(FLOW)/7_shift.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW)/5_repair.odb
$(STITCHED_DEF) $(STITCHED_NETLIST): $(FLOW)/6_stitch.odb
$(CHAINS): $(FLOW)/7_restitch.odb

$(eval $(call stage_rules,8_fix,fix,$(FLOW)/8_route.key,$(FLOW)/8_route.odb))

# hand-off database, DEF, netlist and the flow's own extraction
$(FLOW)/9_final.key: $(FLOW)/8_fix.key FORCE
	@scripts/content_key $@ flow/settings.tcl flow/final.tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $<

$(FINAL_DEF): $(FLOW)/9_final.key | $(FLOW)/8_fix.odb
	$(call layout_stage,flow/final.tcl,$(FLOW)/9_final.log)

$(FINAL_NETLIST): $(FINAL_DEF)

# the kit's cell layouts merged into the routed DEF; the fakeram macros have none
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
ALL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x64.lef fakeregfile_64x64.lef)

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(ALL_LEFS)" -rd cells="$(CELL_GDS)" > $(FLOW)/9_stream.log 2>&1 || { tail -20 $(FLOW)/9_stream.log; exit 1; }

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/5_repair.odb
stitch: $(FLOW)/6_stitch.odb
cts: $(FLOW)/7_cts.odb
restitch: $(FLOW)/7_restitch.odb
route: $(FLOW)/8_route.odb
fix: $(FLOW)/8_fix.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# own checks of the floorplan, pins, macros, chains and layers
check-floorplan: $(STITCHED_DEF)
	CHECK_PHASE=start FLOORPLAN_DEF=$(FLOW)/1_floorplan.def $(call layout_script,scripts/check_floorplan.tcl)
	PLACED_DEF=$(STITCHED_DEF) $(call layout_script,scripts/check_floorplan.tcl)

# the same check on a floorplan with known faults, which must fail
check-floorplan-faults: $(FLOW)/5_repair.odb
	! PLACED_DEF=$(PLACED_DEF) FLOORPLAN_FAULTS=tests/cases/floorplan_faults.tcl $(call layout_script,scripts/check_floorplan.tcl)

# the flow's last netlist against the RTL
equivalence: $(STITCHED_NETLIST)
	$(call prove_equal,$(FLOW)/equivalence,$(STITCHED_NETLIST),$(RTL_FILES))

# constraints and taps on the placed layout
early: $(STITCHED_DEF)
	signoff run $(CONFIG) --early $(STITCHED_DEF)

bench:
	signoff run $(CONFIG) --only lock,design,bench

# coverage joins from RTL freeze on
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram_256x64.lef fakeregfile_64x64.lef)

pictures: $(FLOW)/5_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/1_floorplan.def PICTURE_PNG=$(FLOW)/1_floorplan.png \
	  openroad -no_init -exit scripts/picture.tcl > $(FLOW)/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW)/5_repair.png \
	  openroad -no_init -exit scripts/picture.tcl >> $(FLOW)/pictures.log 2>&1
	python3 scripts/congestion_map.py $(PLACED_DEF) $(FLOW)/5_repair_congestion.png $(MACRO_LEFS)

# README picture of the routed layout: cells by region, macros and the M8/M9 grid
layout-picture: $(FINAL_DEF)
	python3 scripts/layout_picture.py $(FINAL_DEF) runs/layout.png $(ALL_LEFS)

# everything CI runs, one tool run at a time
ci:
	$(MAKE) -j1 -k mutants eco-bench-signoff stitch check-floorplan equivalence early grade-bench grade-stitch \
	  grade-check-floorplan grade-equivalence grade-early

# the ECO level's testbench on the patched copy, as sign-off runs it
eco-bench-signoff: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench

# shift through every chain of the final netlist, and once through a chain broken on purpose
scan-shift: $(FINAL_NETLIST) $(CHAINS)
	scripts/scan_shift "$(scan_sim)" $(FINAL_NETLIST) $(CHAINS) build/scan/final

scan-shift-faults: $(FINAL_NETLIST) $(CHAINS)
	mkdir -p build/scan
	python3 tests/cases/scan_broken_chain.py $(FINAL_NETLIST) $(CHAINS) build/scan/broken_chain.v
	! scripts/scan_shift "$(scan_sim)" build/scan/broken_chain.v $(CHAINS) build/scan/broken

# the whole sign-off run, then the project's own target checks, which run even if sign-off fails
# The three levels are built first, the frozen one, the ECO on its routed database and the 1.2 GHz grade, and then
# signed off one after the other, each followed by the project's own target checks, whose clock check reads
# sign-off's SS extraction. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS) $(FINAL_NETLIST) eco grade
	status=0; signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-targets SPEF=build/signoff/$(TOP)/parasitics/SS.spef || status=1; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-check-targets ECO_SPEF=build/signoff/$(TOP)_eco/parasitics/SS.spef || status=1; \
	$(MAKE) -k grade-signoff || status=1; exit $$status

check-targets: scan-shift check-clock check-cells check-hold check-pins equivalence-final

# the final netlist against the RTL, from reset at the ports, beside sign-off's rtl check
equivalence-final: $(FINAL_NETLIST)
	$(call prove_equal,$(FLOW)/equivalence_final,$(FINAL_NETLIST),$(RTL_FILES))

# insertion delay and skew at SS on extracted parasitics, the flow's own unless SPEF names sign-off's
SPEF ?= $(FINAL)/$(TOP).spef
$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef: $(FINAL_DEF)

check-clock: $(FINAL)/$(TOP).spef
	CLOCK_DB=$(FINAL)/$(TOP).odb CLOCK_SPEF=$(SPEF) $(call layout_script,scripts/clock_targets.tcl) > $(FLOW)/check_clock.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read\|^generated\|^  ' $(FLOW)/check_clock.log; exit $$status

check-clock-faults: $(FINAL)/$(TOP).spef
	! CLOCK_DB=$(FINAL)/$(TOP).odb CLOCK_SPEF=$(SPEF) CLOCK_FAULTS=tests/cases/clock_late_macro.tcl \
	  $(call layout_script,scripts/clock_targets.tcl)

# a pin that meets the limits and misses the targets, which must fail too
check-clock-target-faults: $(FINAL)/$(TOP).spef
	! CLOCK_DB=$(FINAL)/$(TOP).odb CLOCK_SPEF=$(SPEF) CLOCK_FAULTS=tests/cases/clock_target_macro.tcl \
	  $(call layout_script,scripts/clock_targets.tcl)

# SLVT share and utilization of the final layout
check-cells: $(FINAL)/$(TOP).odb
	CELLS_DB=$(FINAL)/$(TOP).odb $(call layout_script,scripts/cell_share.tcl)

check-cells-faults: $(FINAL)/$(TOP).odb
	! CELLS_DB=$(FINAL)/$(TOP).odb CELLS_FAULTS=tests/cases/cell_share_slvt.tcl $(call layout_script,scripts/cell_share.tcl)

# hold buffers of the final layout against the release's targets: half of release 1.0's 16,764, which
# scripts/hold_buffers.tcl counts on the final layouts of commit a907c63 at both levels, and 1,000 on scan links
HOLD_LIMITS := HOLD_TOTAL_LIMIT=8382 HOLD_SCAN_LIMIT=1000

check-hold: $(FINAL)/$(TOP).odb
	HOLD_DB=$(FINAL)/$(TOP).odb $(HOLD_LIMITS) $(call layout_script,scripts/hold_buffers.tcl) \
	  > $(FLOW)/check_hold.log 2>&1; status=$$?; grep -v '^\[\|^read\|^generated' $(FLOW)/check_hold.log; exit $$status

check-hold-faults: $(FINAL)/$(TOP).odb
	! HOLD_DB=$(FINAL)/$(TOP).odb HOLD_FAULTS=tests/cases/hold_scan_links.tcl $(HOLD_LIMITS) \
	  $(call layout_script,scripts/hold_buffers.tcl)

# pins of the final layout against release 1.0's list, and against two faulty copies of that list
RELEASE_PINS := tests/cases/release_1_0_pins.txt

check-pins: $(FINAL_DEF)
	python3 scripts/compare_pins.py $(RELEASE_PINS) $(FINAL_DEF)

check-pins-faults: $(FINAL_DEF)
	python3 tests/cases/pin_list_faults.py $(RELEASE_PINS) $(FLOW)/pins_moved.txt $(FLOW)/pins_swapped.txt
	! python3 scripts/compare_pins.py $(FLOW)/pins_moved.txt $(FINAL_DEF)
	! python3 scripts/compare_pins.py $(FLOW)/pins_swapped.txt $(FINAL_DEF)

clean:
	rm -rf $(FLOW)

FORCE:

include eco/eco.mk
include grade/grade.mk

# hand-off views of the frozen level, the ECO level and the 1.2 GHz grade, under build/views/frozen, eco and grade
# The kit has one set of extraction rules, so the flow's extraction serves both corners and is written under both
# corner names. The timing models come from constraints without the ports' driving cells, which the model writer
# would count into every arc.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
MODEL_SDC := $(VIEWS)/model_constraints
view_files = $(addprefix $(VIEWS)/$(1)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%_arrival.txt) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

$(MODEL_SDC)/func.sdc: $(SDC_FILES)
	mkdir -p $(MODEL_SDC)
	for file in $(SDC_FILES); do grep -v '^set_driving_cell' $$file > $(MODEL_SDC)/$$(basename $$file); done

# $(call view_rules,LEVEL,FINAL FOLDER,PERIOD SETTING)
define view_rules
$(VIEWS)/$(1)/$(TOP).gds: $(2)/$(TOP).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP).v: $(2)/$(TOP).v
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP)_%.spef: $(2)/$(TOP).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP).lef: $(2)/$(TOP).odb flow/views_abstract.tcl
	mkdir -p $$(@D)/log
	VIEW_DB=$(2)/$(TOP).odb VIEW_DIR=$$(@D) $$(call layout_stage,flow/views_abstract.tcl,$$(@D)/log/lef.log)

$(VIEWS)/$(1)/$(TOP)_%.lib $(VIEWS)/$(1)/$(TOP)_%_arrival.txt: $(2)/$(TOP).odb $(2)/$(TOP).spef $(MODEL_SDC)/func.sdc flow/views.tcl
	mkdir -p $$(@D)/log
	$(3) VIEW_CORNER=$$* VIEW_DB=$(2)/$(TOP).odb VIEW_SPEF=$(2)/$(TOP).spef VIEW_SDC=$(MODEL_SDC)/func.sdc VIEW_DIR=$$(@D) \
	  $$(call layout_stage,flow/views.tcl,$$(@D)/log/$$*.log)

$(VIEWS)/$(1)/$(TOP)_%.sdc: $(2)/$(TOP).odb $(2)/$(TOP).spef constraints/%.sdc constraints/ports.sdc flow/views_sdc.tcl
	mkdir -p $$(@D)/log
	$(3) VIEW_MODE=$$* VIEW_DB=$(2)/$(TOP).odb VIEW_SPEF=$(2)/$(TOP).spef VIEW_DIR=$$(@D) \
	  $$(call layout_stage,flow/views_sdc.tcl,$$(@D)/log/$$*.log)
endef
$(eval $(call view_rules,frozen,$(FINAL)))
$(eval $(call view_rules,eco,$(ECO_FINAL)))
$(eval $(call view_rules,grade,$(GRADE_FINAL),FLOW_PERIOD_SDC=$(GRADE_PERIOD)))

views: $(call view_files,frozen) $(call view_files,eco) $(call view_files,grade)

# each level's views read back into a parent: the abstract in a floorplan, the timing models at both corners
# $(call read_back,LEVEL,DEF,PERIOD SETTING)
read_back = VIEWS_DIR=$(VIEWS)/$(1) VIEWS_DEF=$(2) $(call layout_script,scripts/views_floorplan.tcl) \
    > $(VIEWS)/$(1)-floorplan.log 2>&1 || status=1; \
  grep '^views' $(VIEWS)/$(1)-floorplan.log; \
  for corner in $(VIEW_CORNERS); do \
    $(3) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_CORNER=$$corner $(call layout_script,scripts/views_timing.tcl) \
      > $(VIEWS)/$(1)-$$corner.log 2>&1 || status=1; \
    grep '^views' $(VIEWS)/$(1)-$$corner.log; \
  done

views-check:
	@mkdir -p $(VIEWS)
	@status=0; $(call read_back,frozen,$(FINAL_DEF)); $(call read_back,eco,$(ECO_FINAL_DEF)); \
	  $(call read_back,grade,$(GRADE_FINAL_DEF),FLOW_PERIOD_SDC=$(GRADE_PERIOD)); exit $$status

# the read-back of the frozen views on two planted faults, each of which must fail: one pin taken out of the
# abstract, and the spine's arrival at the fast corner moved 400 ps later
# $(call fault_copy,NAME)
fault_copy = rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1) && \
  for file in $(call view_files,frozen); do ln -s $(abspath $$file) $(VIEWS)/$(1)/; done

views-check-faults:
	$(call fault_copy,missing_pin)
	rm $(VIEWS)/missing_pin/$(TOP).lef
	sed '/^  PIN in_sop$$/,/^  END in_sop$$/d' $(VIEWS)/frozen/$(TOP).lef > $(VIEWS)/missing_pin/$(TOP).lef
	! VIEWS_DIR=$(VIEWS)/missing_pin VIEWS_DEF=$(FINAL_DEF) $(call layout_script,scripts/views_floorplan.tcl) \
	  > $(VIEWS)/missing_pin.log 2>&1; status=$$?; grep '^views' $(VIEWS)/missing_pin.log; exit $$status
	$(call fault_copy,late_spine)
	rm $(VIEWS)/late_spine/$(TOP)_fast_arrival.txt
	awk '{ print $$1, $$2 + 400 }' $(VIEWS)/frozen/$(TOP)_fast_arrival.txt > $(VIEWS)/late_spine/$(TOP)_fast_arrival.txt
	! VIEWS_DIR=$(VIEWS)/late_spine VIEWS_CORNER=fast $(call layout_script,scripts/views_timing.tcl) \
	  > $(VIEWS)/late_spine.log 2>&1; status=$$?; grep '^views' $(VIEWS)/late_spine.log; exit $$status
