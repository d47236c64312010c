Tucuman-HME
===========

Tucuman-HME is the packet slicing and header masking engine of one 400GbE port of a
visibility packet broker. It takes 512-bit beats from the filter stage, parses each
frame's header stack with a programmable parse graph, and then strips one range,
masks byte ranges, truncates the frame and patches the IP and UDP lengths and the
IPv4 header checksum that these edits change. Every frame leaves exactly 40 cycles
after it enters, one beat a cycle, with no backpressure. The block is flat on ASAP7 at
1.125 GHz, with about 87,000 to 91,000 standard cells after layout and 24 SRAM macros, and an
APB4 port programs its tables. After sign-off of the frozen design, a late ECO made
masked bytes take a per-policy fill byte (policy-entry bits 63:56) instead of zero. A
speed grade for a 1.2 GHz clock, `tucuman_hme_1g2`, carries that released function in
the same outline and pins, synthesized and laid out afresh at a core period of 833.3 ps.

![Routed frozen layout: cells coloured by region, SRAM macros, and the M8 and M9 supply mesh as lines](runs/layout.png)

The picture is the routed frozen layout of release 1.2.1, commit 4016905 (`make
layout-picture`): the delay FIFO's register files in two columns at the west edge with
the ingress channel between them, the four parse units' macro columns, the datapath in
the north-east, the resolver, parse step logic and APB side in the south band, and the
profile and policy macros at the south-east. The 1.2 GHz grade's layout, in the same
regions, is runs/layout_grade.png.

Status
------

**Release 1.2.1 (table commands under one-beat frames).** In releases 1.0 to 1.2 a
write of state entry 0 waited for a cycle with no frame start, so it never completed
while a frame started in every cycle (one-beat frames of up to 24 bytes, within the
line rate). The ingress stage now holds the write off only in the cycle of an accepted
start, and the testbench checks every table write under such traffic against the
command bound (runs/command_bound.rst). All three levels were laid out afresh from the
changed RTL, with a fix stage that reads the port budgets again on its extraction and
repairs the scan enable tree's slew, after the first build's frozen level had failed
sign-off's hold by 1.3 ps and its slew limit on that tree (runs/release.rst,
Release 1.2.1).

`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 4016905, with an empty
build folder, gave `SIGNOFF PASS tucuman_hme` (27 checks passed), `SIGNOFF PASS
tucuman_hme_eco` (28) and `SIGNOFF PASS tucuman_hme_1g2` (27), and the project's
target checks passed after each. It took 120 minutes, with CI, views and DRC draws
beside it. The clone did not lie beside the locked files, so its `lock` check was not
applicable; `signoff lock` passes in the working tree. `signoff run --release` then gave
SIGNOFF PASS on each configuration, with 29, 30 and 29 checks passed, `lock` and the
record among them (runs/release.rst, Release 1.2.1).
signoff/pending is empty. Release 1.1's setup target of +25 ps is missed by 0.5 ps at
both 1.125 GHz levels (+24.5 ps), as the open items say; the limit is met.

Release 1.2.1 is the layouts of commit 4016905, with the documents of the commit that
lands this text; the commits between them change documents alone. It is rebuilt with
`git checkout 4016905` and `make signoff` in a clean clone. Take the ECO level (or the
frozen one, without the fill byte) for a core clock of up to 1.125 GHz and the grade
for 1.2 GHz (doc/integration.rst, Levels). The earlier releases below carry the held
write of state entry 0.

**Release 1.2 (1.2 GHz speed grade)** is the layouts of commit 4e70067. Its
`make signoff` and `signoff run --release` gave SIGNOFF PASS at all three levels; its
1.125 GHz levels were release 1.1's layouts, and its grade was laid out at 833.3 ps with
release 1.1's flow (runs/release.rst, Release 1.2; runs/speed_grade.rst).

**Release 1.1 (clock tree and hold recovery)** is the layouts of commit 9c95692, with
release 1.0's RTL, outline and pins and a new clock tree, scan chain order and hold
repair (runs/recovery.rst). Its `make signoff` and `signoff run --release` gave SIGNOFF
PASS at both levels (runs/release.rst, Release 1.1).

**Release 1.0** is the layouts of commit a907c63 (runs/release.rst, Release 1.0), which
gave `SIGNOFF PASS` at both levels in `make signoff` and `signoff run --release`.

Each earlier release is rebuilt with `git checkout` of its commit and `make signoff` in
a clean clone, and its figures are in runs/release.rst.

Targets
-------

Each figure names its run. SRAM-based timing and power figures rest on the macros'
typical-only views and are estimates. The figures are those of release 1.2.1's
`make signoff` run (runs/release.rst, Release 1.2.1); those of earlier releases are in
runs/release.rst.

| Target | Limit | Frozen | ECO | 1.2 GHz grade | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 25 ps uncertainty | 1.125 GHz, grade 1.2 GHz | +24.5 ps | +24.5 ps | +23.0 ps at 1.2 GHz | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +7.0 ps | +7.4 ps | +7.2 ps | sign-off slack, both modes |
| Insertion delay to every flop and macro clock pin, SS | <= 350 ps | 318.4 ps | 319.4 ps | 301.8 ps | scripts/clock_targets.tcl on sign-off's SS extraction |
| Skew over the same pins | <= 80 ps | 45.6 ps | 46.6 ps | 40.7 ps | as above |
| SLVT share of cells | <= 25% | 13.2% | 13.3% | 9.3% | scripts/cell_share.tcl |
| Starting utilization | 52% | 51.7% by the flow (55.9% routed) | outline unchanged, 56.1% routed | 52.0% by the flow, 52.4% by the floorplan check (56.6% routed) | flow floorplan, scripts/check_floorplan.tcl, scripts/cell_share.tcl |
| Outline 1.6 to 1 | 68,500 to 70,500 um2, 1.595 to 1.605; grade 335.232 x 209.520 um | 335.232 x 209.520 um, 70,238 um2, 1.6000 | unchanged | 335.232 x 209.520 um | sign-off goals and frozen |
| Pins | | 1,162 equal to release 1.0's | 1,162 equal to release 1.0's and to the frozen level's | 1,162 equal to release 1.0's | scripts/compare_pins.py |
| Static IR drop per rail | <= 3%, grade with macro power scaled to 1.2 GHz | 2.17% VDD, 2.11% VSS | 2.16% VDD, 2.08% VSS | 1.92% VDD, 2.47% VSS | sign-off ir |
| Routing rules, opens and shorts, whole die | none | 0 | 0 | 0 | sign-off routing; the router's own check after detailed routing |
| DRC with the kit's deck | no class beyond a stock block's | 0 markers in 143 of 714 windows; 0 in 226 over two draws | 0 in 143; 0 in 225 over two draws | 0 in 143; 0 in 228 over two draws | sign-off drc (a sample) and runs/release.rst |
| LVS | every pin and port on its net | pass | pass | pass | sign-off lvs (the kit has no LVS deck, so the GDS's metal is traced to the cells' pins) |
| Fixed latency, first beat in to first beat out | <= 40 cycles, same for all | 40, spread 0 | 40, spread 0 | 40, spread 0 | bench, all twelve runs of each level |
| Throughput within the envelope | 100% carried | 100% | 100% | 100% | bench workload |
| Table command under any traffic | 200 clk cycles plus the crossing | at most 40 cycles in `tables_traffic`, seeds 1 to 20 | at most 28 cycles, seed 4 | at most 36 cycles, seed 4 | bench, runs/command_bound.rst |
| Full scan, eight chains | 8 chains | 2,153 or 2,154 flops, shift passes | chain 7 of 2,209, shift passes | 8 chains of 2,160 or 2,161 flops, shift passes | scripts/scan_shift |
| ECO changed standard cells | <= 3% | | 1,389 (1,295 added, 78 removed, 14 resized, 2 moved), 1.59% | | sign-off frozen, placement and goal |
| Power at the workload, TT | no limit | 175.2 mW, of it 143.9 mW macros | 175.5 mW, of it 143.9 mW macros | 187.7 mW, of it 153.3 mW macros | sign-off power |

Changed standard cells are cells added, removed, resized and moved, against the frozen
layout's 87,446 standard cells, with fill, decap and tap cells and macros counted on
neither side (doc/eco.rst, Layout). The macro power of the table includes the 38.0 mW
that the limits assume (2.0, 1.5 and 1.0 mW a macro), which sign-off adds to each
instance's own power from the kit's SRAM views (runs/closure_frozen.rst).

Release 1.1 set targets of its own against release 1.0's layouts, on sign-off's SS
extraction at both 1.125 GHz levels, and they still stand. The area and power targets
are goals of the two sign-off configurations, and the clock and hold-buffer targets are
target checks of `make signoff`. The setup target is not checked by either, and it is
missed.

| Release 1.1 target | Target | 1.2.1 frozen | 1.2.1 ECO | 1.0 frozen | 1.0 ECO |
|---|---|---|---|---|---|
| Insertion delay | <= 320 ps | 318.4 ps | 319.4 ps | 344.5 ps | 344.5 ps |
| Skew | <= 55 ps | 45.6 ps | 46.6 ps | 73.6 ps | 73.5 ps |
| Hold buffers | <= 8,382, half of release 1.0's | 5,409 | 5,421 | 16,764 | 16,764 |
| of them on scan links | <= 1,000 | 177 | 179 | 6,195 | 6,195 |
| Standard-cell area | 5% below release 1.0's | 13,648.4 um2, -7.5% | 13,787.8 um2, -7.4% | 14,747.1 um2 | 14,886.2 um2 |
| Standard-cell power (total less macros, same workload) | 5% below release 1.0's | 31.34 mW, -9.0% | 31.65 mW, -8.9% | 34.44 mW | 34.74 mW |
| Setup, func, SS | >= +25 ps | +24.5 ps, missed | +24.5 ps, missed | +40.9 ps | +31.0 ps |
| Hold, both modes and all corners | >= +5 ps | +7.0 ps | +7.4 ps | +6.1 ps | +5.8 ps |
| ECO changed cells | <= 3% | | 1.59% | | 1.36% |
| Latency, spread | 40 cycles, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 |
| Outline, pins, pin order, pin positions | equal to release 1.0's | equal | equal | | |
| Sign-off | SIGNOFF PASS | pass | pass | pass | pass |

The hold buffers are counted by `scripts/hold_buffers.tcl` on each final database, and
release 1.0's figures of this table are from the measurements of runs/recovery.rst
(Baseline). Release 1.0's standard-cell power is the power check's total less the
macros' share in its partial runs there. Release 1.1's layouts had +51.6 ps (frozen)
and +37.8 ps (ECO) of setup.

The 1.2 GHz grade has targets of its own beyond its limits, each a target check of
`make signoff` on sign-off's SS extraction, and reports its area, power and hold
buffers against the 1.125 GHz ECO level, which has the same function.

| 1.2 GHz grade target | Target | Grade | Run |
|---|---|---|---|
| Insertion delay, every flop and macro clock pin, SS | <= 350 ps, project 320 ps | 301.8 ps | scripts/clock_targets.tcl |
| Skew over the same pins | <= 80 ps, project 55 ps | 40.7 ps | as above |
| SLVT share of cells | <= 25% | 9.3% | scripts/cell_share.tcl |
| Scan | eight chains, shift passes | 8 chains of 2,160 or 2,161 flops, shift passes | scripts/scan_shift |
| Hold, both modes and all corners | >= +5 ps | +7.2 ps | sign-off goal `hold_slack_ns` |
| Equivalence of the final netlist | equal to the RTL with the fill-byte change | equal | `make grade-equivalence-final` |
| Pins, pin order and positions | equal to release 1.0's list | 1,162 equal to release 1.0's | scripts/compare_pins.py |
| Starting utilization in the fixed outline | 52%, within 1 point | 52.4% | scripts/check_floorplan.tcl |
| Setup, func, SS | reported | +23.0 ps | sign-off slack |
| Hold buffers (scan, functional, ports) | reported | 6,524 (109, 6,283, 132); ECO level 5,421 | scripts/hold_buffers.tcl |
| Standard-cell area | reported | 14,118.4 um2; ECO level 13,787.8 um2 | sign-off placement |
| Standard-cell power at the workload | reported | 34.38 mW; ECO level 31.65 mW | sign-off power, total less macros |

The workload's traffic is paced in cycles, so at 1.2 GHz it offers 6.7% more than at
1.125 GHz, and the standard-cell power rises with it. The worst setup paths by class of
release 1.2's grade are in runs/speed_grade.rst.

Using the repository
--------------------

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
ECO level's bench through sign-off, the flow through scan stitching (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the stitched netlist against the RTL,
the early sign-off check on the stitched layout, and the project's floorplan check.
For the 1.2 GHz grade it runs the bench through sign-off and the same flow, proof,
floorplan check and early check. It
took 8.9 minutes through `.ci/run` on a clean clone of commit a907c63, 7.4 minutes
on one of 85a35b0 (release 1.1's flow, beside two DRC draws) and 15.6 minutes on one of
4e70067 (with the grade, beside the build of release 1.2 and two DRC draws), and 11.3
minutes on one of 8867ceb with nothing beside it. It took 14.7 and 14.1 minutes on clean
clones of cfedbd7 and 4016905 (release 1.2.1's layouts, each beside a `make signoff`
in another clone). Each run ended with exit status 0 and an empty HOME.

`make signoff` rebuilds the three levels from a clean checkout to GDS, the frozen
design, the ECO made on its routed database (`make eco`) and the 1.2 GHz grade (`make
grade`), and runs the whole sign-off of each (signoff/tucuman_hme.toml,
signoff/tucuman_hme_eco.toml, signoff/tucuman_hme_1g2.toml) with the project's own
target checks after it: scan shift, insertion delay and skew, SLVT share and
utilization, hold buffers, the pin comparison and the proof of the final netlist
against the RTL, and for the ECO and the grade also the floorplan check.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make views` writes the hand-off
views of each level (GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per
mode) under build/views/frozen, build/views/eco and build/views/grade, and `make
views-check` reads them back into a parent (runs/views_readback.rst). The integration
notes, with the level to take for each core clock, are in doc/integration.rst.

The grade's constraints are the 1.125 GHz levels' files: constraints/period_1g2.sdc
sets the core period, one variable of the constraints, to 833.3 ps ahead of each
mode's own file, and the levels without it keep 888.9 ps.

The project needs the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a design off), the ASAP7 platform of the open flow
(`$FLOW_HOME/platforms/asap7`), OpenROAD for pictures, Verilator, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names with their
versions and steps.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `tucuman_hme` |
| macros/ | behavioural models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench (twelve runs, some of several tests) and the four-state check; eco/tb.patch gives the ECO's |
| tb/unit/ | unit-level benches of the parse side, the data path and the APB crossing |
| model/ | Python reference model, parse-scheduling cycle model and test vectors |
| doc/ | specification: interface, micro-architecture, plan, floorplan, design review; ECO and integration notes |
| constraints/ | SDC by mode (`func`, `shift`), and the 1.2 GHz grade's period |
| flow/ | one Tcl script per layout stage, and the stage settings |
| scripts/ | the project's own checks and pictures |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and the records of runs that decided something |
| tests/cases/ | test inputs the project writes, with their generators |
| eco/ | the fill-byte ECO: RTL and testbench patches, its make targets, bench list, register list and cell count |
| grade/ | the 1.2 GHz grade: its make targets and design description |

Open items and known weaknesses
-------------------------------

- Setup at release 1.2.1 is +24.5 ps at both 1.125 GHz levels, 0.5 ps short of release
  1.1's target of +25 ps (the limit is 0), and +23.0 ps on the grade. The fix stage aims at
  25 ps on the flow's own extraction and ended at +26.3 ps on the frozen level, and
  sign-off reads 1.8 ps less on the worst path, from a parse unit's state-table macro
  to the step's field select, whose macro timing is an estimate from the typical-only
  view. A larger aim would need another layout run and sign-off of all three levels,
  which did not fit this release.
- Hold at release 1.2.1 is +7.0 ps (frozen), +7.4 ps (ECO) and +7.2 ps (grade) at FF,
  against the +5 ps target. The fix stage repairs hold on the flow's own extraction
  with 10 ps in hand and ended at +10.0 ps on each level. The gap was measured endpoint
  by endpoint only on the layout of commit 257f7bc, where the flow's extraction read up
  to 4.3 ps better than sign-off's at SRAM data inputs (`scripts/hold_endpoints.tcl`,
  runs/recovery.rst, Hold margin of the routed stage). The fix stage now reads the port
  budgets again on its extraction, since their reference register chosen before
  extraction differed from sign-off's by 8.2 ps at FF (runs/release.rst, Release 1.2.1).
- The layout tool's timer gives the nets behind a constant no slew. The fix stage
  repairs the scan enable tree with `scan_en` free, the only port that the modes hold
  by case analysis, and sign-off's electrical check covers every net in both modes.
- The flow's timer times the inputs of a gate that carry one signal as switching
  together, and sign-off's timer one at a time. On release 1.1's ECO layout at 833.3 ps
  the flow's timer read up to 14.9 ps less setup slack than sign-off's at single
  endpoints, and 0.7 ps less at the worst (runs/speed_grade.rst, Baseline). The flow
  thus repairs some paths that sign-off would pass, at some cost in area.
- The port hold margin depends on the parent's drivers. Sign-off, with a
  `BUFx4_ASAP7_75t_L` at every input, reads at least +7.0 ps at the registers, but the
  views' own analysis of release 1.2.1 (no driving cell, as the timing models are
  written) reads +4.2 ps of ingress hold at FF on the frozen level and +4.8 ps on the
  grade (runs/views_readback.rst). A parent that drives the inputs faster than that
  cell has less than +5 ps.
- Release 1.0's layouts keep their thin clock margin: insertion delay 344.5 ps, 5.5 ps
  under the limit, and 6,195 hold buffers on scan links of 16,764 (runs/clock_margin.rst,
  runs/hold_buffers.rst, runs/recovery.rst). A parent that takes release 1.0 has those
  margins; release 1.2.1 has 318.4 ps and 177 of 5,409 on the frozen level.
- The branch delays that the clock stage adds ahead of the middle and east branch
  buffers (one and two `BUFx12f`) make up for the routing of the west branch in this
  floorplan; a changed floorplan needs them measured again.
- 3,208 functional hold buffers of release 1.1's frozen layout pad register-to-SRAM
  paths, since the SRAM views ask 50 ps of hold at every input, and 798 pad paths
  between gated registers that only mode `shift` needs (runs/recovery.rst, Functional
  hold buffers).
- `TX_FRAMES` counts a frame at the edge that ends the cycle of its first egress beat
  (edge 41 of the frame), so a frame of more than one beat is counted before its last
  beat has left, a 9,600-byte frame 149 cycles early. The interface specification
  (APB registers) states this, and the RTL was not changed (runs/counter_reads.rst).
- Counter reads under traffic are checked against windows of two or three clk edges
  from the specification. A `TX_FRAMES` edge planted one cycle early failed 5 of 20
  seeds of the traffic run, and one planted a cycle late failed none, so the later
  bound is checked weakly. `INTERFACE_ERRORS` is never read under traffic
  (runs/counter_reads.rst).
- Drops outside the envelope are checked frame by frame against the testbench's cycle
  model of the parse schedule (interface specification, Parse schedule), and 32 of 80
  back-to-back eight-record frames of 65 or 68 bytes miss the parse deadline. The model
  assumes that no table changes during a burst of drops, and the beat-1 holding
  register, which decides some drops, is not visible at the ports.
- An APB access in the first cycle after a core release may see PSLVERR or the right
  value, as the specification allows, and the testbench accepts both.
- One of the 30 general mutants survives at each level, and none of the 20 control
  mutants (29 of 30 and 20 of 20 at both levels, runs/mutants.rst). It inverts the
  clock of one record register's clock gate in a parse unit. That register then loads
  the same value half a cycle early, and no read of it falls in that half cycle, so no
  input at the ports can expose it. The logic behind it is the record gates of
  `hme_parse_unit` (`hme_clock_gate`).
- Sign-off's rtl check proves the final netlists equal to the RTL point by point except
  for the next states of 119 of the frozen level's 17,229 registers and 112 of the ECO's
  17,285 at release 1.2.1 (119 of 57,131 and 112 of 57,299 compare points, register bits
  such as `u_datapath.masked_sum[10]`), which it checks over 64 random runs of 20,000
  cycles. The project's own proof (`make equivalence-final`, `make
  eco-equivalence-final`) shows each final netlist equal to its RTL at the ports from
  reset, with registers not paired and the RTL's unknowns taken as any value, so it
  covers what those registers do at the outputs. The points themselves are not proved
  one by one and stay listed here as not proved.
- DRC: sign-off's routing check and the router's own check after detailed routing
  cover the whole die. The kit's DRC deck runs on a sample of the die's 714 windows,
  143 in a run. Release 1.2.1's layouts were checked with the draw of the `make signoff`
  run and one more draw a level (seed 2), which found no marker and covered 226, 225 and
  228 windows of the frozen, ECO and grade layouts, so 488, 489 and 486 windows were not
  checked with the deck (runs/release.rst, Release 1.2.1). Earlier releases had five to
  seven draws a level and covered 321 to 378 windows; their draws overlapped far more
  than even draws would, and the cause was not found. More draws on release 1.2.1 did
  not fit the time set for landing.
- The ECO joins the fill byte to the data at two points, the fine register and the
  mask stage. Joining it at the mask stage alone would need a correction of the
  checksum sums by the fill byte times the count of masked header lanes, which was not
  tried since the two-point form fits the budget (runs/eco_budget.rst).
- The design has 73,345 synthesized cells at release 1.2.1 (74,692 at the ECO level and
  75,819 in the 1.2 GHz grade) against the plan's estimate of about 50,000, mostly in the
  resolver's five-port hand-off buffer and in inverters behind the library's QN-only
  flip-flops (runs/first_netlist.rst).
- Sign-off leaves out glitch power (its activity has no cell delays), extracts the
  slow and fast corners with one set of RC rules, searches clock-domain crossings in
  mode `func` only, and lists the lockup latches' crossing without verifying it
  (doc/integration.rst, Estimates).
- Static IR drop and power rest on the assumed macro power and the macros'
  typical-only views, and the drop assumes 16 um bumps at a 43.2 um pitch over the
  block (doc/integration.rst), so those figures are estimates. With one feed point a
  bump, three grids missed 3% (best 3.13% and 3.56%, runs/power_grid.rst).
- The CI equivalence proof takes the RTL's unknowns (default arms of wide
  multiplexers) as don't-care; sign-off's own rtl and equiv checks pass without that.
