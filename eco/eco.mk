# the fill-byte ECO: the frozen RTL with eco/rtl.patch applied, and its synthesis

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_VECTORS := tests/cases/model_vectors_fill.txt

.PHONY: eco-sources eco-synth eco-equivalence eco-bench eco-cross-check eco-cells eco-registers

$(ECO)/sources.key: FORCE
	@scripts/content_key $@ eco/rtl.patch $(sort $(wildcard rtl/* macros/*))

# a patch that needs fuzz or leaves a reject stops the build
$(ECO_SRC)/patched: $(ECO)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros $(ECO_SRC)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath eco/rtl.patch) \
	  > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "eco/rtl.patch does not apply to rtl/"; exit 1; }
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
	$(call prove_equal,$(ECO)/equivalence,$(ECO_NETLIST),$(ECO_SRC)/rtl/*.sv)

# the frozen testbench on the patched copy
eco-bench: $(ECO_SRC)/patched
	$(MAKE) bench-runs BENCH_DIR=$(ECO)/bench BENCH_DESIGN="$$(echo $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/macros/*.sv)"

eco-cross-check: $(ECO_SRC)/patched
	python3 model/cross_check.py --design $(ECO_SRC) --vectors $(ECO_VECTORS) --build $(ECO)/crosscheck --threads 4

# registers by name and cells by module, against the frozen netlist
eco-cells: $(NETLIST) $(ECO_NETLIST)
	python3 eco/cell_counts.py $(NETLIST) $(ECO_NETLIST)

# registers whose next-state function the patch changes, and those it adds, as eco/registers.txt lists them
eco-registers: $(NETLIST) $(ECO_NETLIST)
	tools/eco_registers.sh $(ECO)/registers $(NETLIST) $(ECO_NETLIST) $(ECO)/registers.txt
	diff -u eco/registers.txt $(ECO)/registers.txt
