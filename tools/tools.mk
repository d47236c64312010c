# the tool behind each step, which the flow scripts and the Makefile reach only through these variables

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(call synthesize,OUT_DIR,SDC,RTL FILES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# one layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = FLOW_HOOKS=tools/hooks $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# a script of OpenROAD commands on a saved layout: $(call layout_script,SCRIPT)
layout_script = $(PNR_TOOL) -exit $(1)

# four-state simulation with xcheck_tb as the top: $(four_state_sim) FILES...
four_state_sim = $(SIM_TOOL) sim --top xcheck_tb --threads 4

# equivalence of a flow netlist with the RTL: $(call prove_equal,WORK_DIR,NETLIST,RTL FILES)
prove_equal = tools/prove_equal.sh $(1) $(2) $(3)

# gate-level simulation of a netlist with the kit's cell models and no timing checks: $(scan_sim) FILES...
scan_sim = $(SIM_TOOL) sim --top scan_shift_tb -nospecify
