# the fill-byte ECO: the frozen RTL with eco/rtl.patch applied, and its synthesis

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_VECTORS := tests/cases/model_vectors_fill.txt

.PHONY: eco-sources eco-synth eco-equivalence eco-equivalence-final eco-bench eco-frozen-bench eco-cross-check eco-cells eco-registers

$(ECO)/sources.key: FORCE
	@scripts/content_key $@ eco/rtl.patch eco/tb.patch $(sort $(wildcard rtl/* macros/* tb/*.sv))

# a patch that needs fuzz or leaves a reject stops the build
$(ECO_SRC)/patched: $(ECO)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros tb $(ECO_SRC)/
	for patch in eco/rtl.patch eco/tb.patch; do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch) \
	    > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_SRC)/patched

$(ECO_SYNTH)/inputs.key: $(ECO)/sources.key FORCE
	@scripts/content_key $@ tools/synth.tcl tools/tools.mk $(SDC_FILES) $(ECO)/sources.key

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.key | $(ECO_SRC)/patched
	$(call synthesize,$(ECO_SYNTH),constraints/func.sdc,$(ECO_SRC)/rtl/*.sv) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# the synthesized copy against the patched RTL, on the same terms as the frozen netlist's proof
eco-equivalence: $(ECO_NETLIST)
	HINTS=$(ECO_SYNTH)/stages $(call prove_equal,$(ECO)/equivalence,$(ECO_NETLIST),$(ECO_SRC)/rtl/*.sv)

# the ECO's final netlist against the patched RTL
eco-equivalence-final: $(ECO_FINAL_NETLIST)
	HINTS=$(ECO_SYNTH)/stages $(call prove_equal,$(ECO)/equivalence_final,$(ECO_FINAL_NETLIST),$(ECO_SRC)/rtl/*.sv)

# the ECO testbench on the patched copy, with the runs that eco/design.json lists
eco-bench: $(ECO_SRC)/patched
	$(MAKE) bench-runs BENCH_DIR=$(ECO)/bench BENCH_CONFIG=eco/design.json \
	  BENCH_FILES="$$(echo $(addprefix $(ECO_SRC)/,$(BENCH_FILES)))" \
	  BENCH_DESIGN="$$(echo $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/macros/*.sv)"

# the frozen testbench on the patched copy, whose random run fails where policies carry a fill byte
eco-frozen-bench: $(ECO_SRC)/patched
	$(MAKE) bench-runs BENCH_DIR=$(ECO)/frozen_bench BENCH_DESIGN="$$(echo $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/macros/*.sv)"

eco-cross-check: $(ECO_SRC)/patched
	python3 model/cross_check.py --design $(ECO_SRC) --vectors $(ECO_VECTORS) --build $(ECO)/crosscheck --threads 4

# registers by name and cells by module, against the frozen netlist
eco-cells: $(NETLIST) $(ECO_NETLIST)
	python3 eco/cell_counts.py $(NETLIST) $(ECO_NETLIST)

# registers whose next-state function the patch changes, and those it adds, as eco/registers.txt lists them
eco-registers: $(NETLIST) $(ECO_NETLIST)
	tools/eco_registers.sh $(ECO)/registers $(NETLIST) $(ECO_NETLIST) $(ECO)/registers.txt
	diff -u eco/registers.txt $(ECO)/registers.txt

# the ECO on the frozen routed layout
# The changed netlist takes the frozen chains, and the layout update places, repairs and routes its changes on the
# frozen fix stage's database. The ECO's fix stage, hand-off files and GDS follow the frozen flow's scripts.
ECO_FLOW := $(ECO)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_FINAL_DEF := $(ECO_FINAL)/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL)/$(TOP).v
ECO_FINAL_GDS := $(ECO_FINAL)/$(TOP).gds
ECO_CHAINS := $(ECO_FLOW)/eco.chains

$(ECO_FLOW)/target.key: $(FLOW)/8_fix.key $(ECO_SYNTH)/inputs.key FORCE
	@mkdir -p $(ECO_FLOW)
	@scripts/content_key $@ flow/settings.tcl flow/scan_swap.tcl flow/eco_chains.tcl flow/eco_netlist.tcl tools/tools.mk $(filter-out FORCE,$^)

$(ECO_FLOW)/target.v $(ECO_CHAINS): $(ECO_FLOW)/target.key | $(FLOW)/8_fix.odb $(ECO_NETLIST)
	FROZEN_DB=$(FLOW)/8_fix.odb CHAINS_OUT=$(ECO_FLOW)/frozen_chains.txt \
	  $(call layout_stage,flow/eco_chains.tcl,$(ECO_FLOW)/eco_chains.log)
	ECO_SYNTH=$(ECO_NETLIST) CHAINS_IN=$(ECO_FLOW)/frozen_chains.txt CHAINS_REPORT=$(ECO_CHAINS) \
	  TARGET_OUT=$(ECO_FLOW)/target.v $(call layout_stage,flow/eco_netlist.tcl,$(ECO_FLOW)/eco_netlist.log)

$(ECO_FLOW)/8_fix.key: $(ECO_FLOW)/target.key FORCE
	@scripts/content_key $@ flow/settings.tcl flow/eco.tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $<

$(ECO_FLOW)/8_fix.odb: $(ECO_FLOW)/8_fix.key | $(ECO_FLOW)/target.v
	FLOW_DIR=$(ECO_FLOW) FROZEN_DB=$(FLOW)/8_fix.odb ECO_TARGET=$(ECO_FLOW)/target.v \
	  $(call layout_stage,flow/eco.tcl,$(ECO_FLOW)/8_eco.log)

$(ECO_FLOW)/9_final.key: $(ECO_FLOW)/8_fix.key FORCE
	@scripts/content_key $@ flow/settings.tcl flow/final.tcl tools/tools.mk $(SDC_FILES) $(HOOKS) $<

$(ECO_FINAL_DEF): $(ECO_FLOW)/9_final.key | $(ECO_FLOW)/8_fix.odb
	FLOW_DIR=$(ECO_FLOW) $(call layout_stage,flow/final.tcl,$(ECO_FLOW)/9_final.log)

$(ECO_FINAL_NETLIST) $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).spef: $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def=$(ECO_FINAL_DEF) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(ALL_LEFS)" -rd cells="$(CELL_GDS)" > $(ECO_FLOW)/9_stream.log 2>&1 || { tail -20 $(ECO_FLOW)/9_stream.log; exit 1; }

.PHONY: eco eco-target eco-scan-shift eco-check-clock eco-check-cells eco-check-floorplan eco-compare-pins \
  eco-compare-pins-fault eco-check-pins eco-check-hold eco-check-targets

eco-target: $(ECO_FLOW)/target.v
eco: $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)

# the project's own target checks on the ECO database
eco-scan-shift: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	scripts/scan_shift "$(scan_sim)" $(ECO_FINAL_NETLIST) $(ECO_CHAINS) build/scan/eco

ECO_SPEF ?= $(ECO_FINAL)/$(TOP).spef
eco-check-clock: $(ECO_FINAL)/$(TOP).spef
	CLOCK_DB=$(ECO_FINAL)/$(TOP).odb CLOCK_SPEF=$(ECO_SPEF) $(call layout_script,scripts/clock_targets.tcl) \
	  > $(ECO_FLOW)/check_clock.log 2>&1; status=$$?; grep -v '^\[\|^read\|^generated\|^  ' $(ECO_FLOW)/check_clock.log; exit $$status

eco-check-cells: $(ECO_FINAL)/$(TOP).odb
	CELLS_DB=$(ECO_FINAL)/$(TOP).odb $(call layout_script,scripts/cell_share.tcl)

eco-check-floorplan: $(ECO_FINAL_DEF)
	PLACED_DEF=$(ECO_FINAL_DEF) $(call layout_script,scripts/check_floorplan.tcl)

# pins of the two levels, exactly, and once with a pin moved on purpose
eco-compare-pins: $(FINAL_DEF) $(ECO_FINAL_DEF)
	python3 scripts/compare_pins.py $(FINAL_DEF) $(ECO_FINAL_DEF)

eco-compare-pins-fault: $(FINAL_DEF) $(ECO_FINAL_DEF)
	python3 tests/cases/pin_moved.py $(ECO_FINAL_DEF) $(ECO_FLOW)/pin_moved.def
	! python3 scripts/compare_pins.py $(FINAL_DEF) $(ECO_FLOW)/pin_moved.def

eco-check-hold: $(ECO_FINAL)/$(TOP).odb
	HOLD_DB=$(ECO_FINAL)/$(TOP).odb $(HOLD_LIMITS) $(call layout_script,scripts/hold_buffers.tcl) \
	  > $(ECO_FLOW)/check_hold.log 2>&1; status=$$?; grep -v '^\[\|^read\|^generated' $(ECO_FLOW)/check_hold.log; exit $$status

# pins of the ECO against release 1.0's list
eco-check-pins: $(ECO_FINAL_DEF)
	python3 scripts/compare_pins.py $(RELEASE_PINS) $(ECO_FINAL_DEF)

eco-check-targets: eco-scan-shift eco-check-clock eco-check-cells eco-check-hold eco-check-floorplan eco-compare-pins \
  eco-check-pins eco-equivalence-final
