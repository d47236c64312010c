include tools/tools.mk
include tb/bench.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := tucuman_hme
CONFIG := signoff/$(TOP).toml
FLOW := build/flow
SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
HOOKS := $(wildcard tools/hooks/*.tcl)
PLACED_DEF := $(FLOW)/5_repair.def
PLACED_NETLIST := $(FLOW)/5_repair.v

export FLOW_NETLIST := $(NETLIST)
export FLOW_DIR := $(FLOW)

.PHONY: all synth floorplan place check-floorplan check-floorplan-faults eqcheck early bench mutants ci signoff pictures clean FORCE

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
	@scripts/content_key $$@ flow/settings.tcl flow/$(2).tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $(3)

$(FLOW)/$(1).odb: $(FLOW)/$(1).key | $(4)
	$$(call layout_stage,flow/$(2).tcl,$(FLOW)/$(1).log)
endef
$(eval $(call stage_rules,1_floorplan,floorplan,$(SYNTH_DIR)/inputs.key,$(NETLIST)))
$(eval $(call stage_rules,2_scan,scan,$(FLOW)/1_floorplan.key,$(FLOW)/1_floorplan.odb))
$(eval $(call stage_rules,3_grid,grid,$(FLOW)/2_scan.key,$(FLOW)/2_scan.odb))
$(eval $(call stage_rules,4_place,place,$(FLOW)/3_grid.key,$(FLOW)/3_grid.odb))
$(eval $(call stage_rules,5_repair,repair,$(FLOW)/4_place.key,$(FLOW)/4_place.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW)/5_repair.odb

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/5_repair.odb

# own checks of the floorplan, pins, macros, chains and layers
check-floorplan: $(FLOW)/5_repair.odb
	CHECK_PHASE=start FLOORPLAN_DEF=$(FLOW)/1_floorplan.def $(call layout_script,scripts/check_floorplan.tcl)
	PLACED_DEF=$(PLACED_DEF) $(call layout_script,scripts/check_floorplan.tcl)

# the same check on a floorplan with known faults, which must fail
check-floorplan-faults: $(FLOW)/5_repair.odb
	! PLACED_DEF=$(PLACED_DEF) FLOORPLAN_FAULTS=tests/cases/floorplan_faults.tcl $(call layout_script,scripts/check_floorplan.tcl)

# the flow's last netlist against the RTL
eqcheck: $(PLACED_NETLIST)
	$(call prove_equal,$(FLOW)/eqcheck,$(PLACED_NETLIST),$(RTL_FILES))

# constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram_256x64.lef fakeregfile_64x64.lef)

pictures: $(FLOW)/5_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/1_floorplan.def PICTURE_PNG=$(FLOW)/1_floorplan.png \
	  openroad -no_init -exit scripts/picture.tcl > $(FLOW)/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW)/5_repair.png \
	  openroad -no_init -exit scripts/picture.tcl >> $(FLOW)/pictures.log 2>&1
	python3 scripts/congestion_map.py $(PLACED_DEF) $(FLOW)/5_repair_congestion.png $(MACRO_LEFS)

# everything CI runs, one tool run at a time
ci:
	$(MAKE) -j1 -k mutants place check-floorplan eqcheck early

signoff: place
	signoff run $(CONFIG)

clean:
	rm -rf $(FLOW)

FORCE:
