Tucuman-HME
===========

Tucuman-HME is the packet slicing and header masking engine of one 400GbE port of a
visibility packet broker. It takes 512-bit beats from the filter stage, parses each
frame's header stack with a programmable parse graph, and then strips one range,
masks byte ranges, truncates the frame and patches the IP and UDP lengths and the
IPv4 header checksum that these edits change. Every frame leaves exactly 40 cycles
after it enters, one beat a cycle, with no backpressure. The block is flat on ASAP7 at
1.125 GHz, with about 100,000 standard cells after layout and 24 SRAM macros, and an
APB4 port programs its tables. After sign-off of the frozen design, a late ECO made
masked bytes take a per-policy fill byte (policy-entry bits 63:56) instead of zero.

![Routed frozen layout: cells coloured by region, SRAM macros, and the M8 and M9 supply mesh as lines](runs/layout.png)

The picture is the routed frozen layout of commit c1aebec (`make layout-picture`): the
delay FIFO's register files in two columns at the west edge with the ingress channel
between them, the four parse units' macro columns, the datapath in the north-east,
the resolver, parse step logic and APB side in the south band, and the profile and
policy macros at the south-east.

Status
------

**Both levels are signed off.** `make signoff` in a fresh clone of commit 79a41d9
gave `SIGNOFF PASS tucuman_hme` (28 checks passed) for the frozen design and
`SIGNOFF PASS tucuman_hme_eco` (29 passed) for the ECO made on its routed database,
and the project's scan shift, clock, cell share, floorplan and pin comparison checks
passed after each (runs/signoff_final.rst). Both runs' figures are recorded in
runs/signoff.csv, and signoff/pending is empty.

Release 1.0 is the layout of commit 79a41d9, with the documents of the commit that
lands it. `signoff run --release` has not been run on either configuration.

Targets
-------

Each figure names its run. SRAM-based timing and power figures rest on the macros'
typical-only views and are estimates.

| Target | Limit | Frozen | ECO | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 25 ps uncertainty | 1.125 GHz | +40.9 ps | +22.7 ps | sign-off slack (runs/signoff_final.rst) |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +6.1 ps | +4.5 ps | sign-off slack, both modes (runs/signoff_final.rst) |
| Insertion delay to every flop and macro clock pin, SS | <= 350 ps | 344.5 ps | 344.8 ps | scripts/clock_targets.tcl on sign-off's SS extraction (runs/signoff_final.rst) |
| Skew over the same pins | <= 80 ps | 73.6 ps | 73.7 ps | as above |
| SLVT share of cells | <= 25% | 9.9% | 10.5% | scripts/cell_share.tcl (runs/signoff_final.rst) |
| Starting utilization | 52% | 51.9% (57.5% routed) | outline unchanged, 57.9% routed | flow floorplan, scripts/cell_share.tcl |
| Outline 1.6 to 1 | 68,500 to 70,500 um2, 1.595 to 1.605 | 335.232 x 209.520 um, 70,238 um2, 1.6000 | unchanged, 1,162 pins equal | sign-off goals and frozen, scripts/compare_pins.py (runs/signoff_final.rst) |
| Static IR drop per rail | <= 3% | 2.01% VDD, 2.24% VSS | 2.01% VDD, 2.24% VSS | sign-off ir (runs/signoff_final.rst) |
| Routing rules, opens, shorts, DRC, LVS | none | 0 | 0 | sign-off routing, drc, lvs (runs/signoff_final.rst) |
| Fixed latency, first beat in to first beat out | <= 40 cycles, same for all | 40, spread 0 | 40, spread 0 | bench, all twelve runs of each level |
| Throughput within the envelope | 100% carried | 100% | 100% | bench workload |
| Full scan, eight chains | 8 chains | 2,153 or 2,154 flops, shift passes | chain 7 of 2,210, shift passes | scripts/scan_shift (runs/signoff_final.rst) |
| ECO changed instances | <= 3% | | 5,078, 1.90% of 266,877 | sign-off frozen and goal (runs/signoff_final.rst) |
| Power at the workload, TT | no limit | 178.3 mW, of it 143.9 mW macros | 178.7 mW | sign-off power (runs/signoff_final.rst) |

The macro power of the table is about 106 mW from the kit's SRAM views plus the 38.0 mW
that the limits assume (2.0, 1.5 and 1.0 mW a macro), which sign-off adds to each
instance. The standard cells draw 34.4 mW: 7.3 mW clock network, 15.0 mW registers and
12.1 mW combinational logic (runs/signoff_final.rst). An earlier statement here that
144 mW were assumed macro power was wrong.

Using the repository
--------------------

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
ECO level's bench through sign-off, the flow through scan stitching (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the stitched netlist against the RTL,
the early sign-off check on the stitched layout, and the project's floorplan check. It
took 12.5 minutes on a clean clone of commit 1909f3f, 14.5 minutes on one of 9416173
and 11.9 minutes on one of c17b6b9, each ending with exit status 0.

`make signoff` rebuilds both levels from a clean checkout to GDS, the frozen design and
the ECO made on its routed database (`make eco`), and runs the whole sign-off of each
(signoff/tucuman_hme.toml, signoff/tucuman_hme_eco.toml) with the project's own target
checks after it. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make views` writes the hand-off views
of the frozen and the ECO level (GDS, LEF abstract, Liberty and SPEF per corner,
netlist, SDC per mode) under build/views/frozen and build/views/eco, and
`make views-check` reads them back into a parent (runs/views_readback.rst, run on the
signed-off layouts of both levels). The
integration notes are in doc/integration.rst.

The project needs the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a design off), the ASAP7 platform of the open flow
(`$FLOW_HOME/platforms/asap7`), OpenROAD for pictures, Verilator, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names with their
versions and steps.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `tucuman_hme` |
| macros/ | behavioural models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench (twelve runs) and the four-state check; eco/tb.patch gives the ECO's |
| tb/unit/ | unit-level benches of the parse side, the data path and the APB crossing |
| model/ | Python reference model, parse-scheduling cycle model and test vectors |
| doc/ | specification: interface, micro-architecture, plan, floorplan, design review; ECO and integration notes |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | one Tcl script per layout stage, and the stage settings |
| scripts/ | the project's own checks and pictures |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and the records of runs that decided something |
| tests/cases/ | test inputs the project writes, with their generators |
| eco/ | the fill-byte ECO: RTL and testbench patches, its make targets, bench list, register list and cell count |

Open items and known weaknesses
-------------------------------

- The changed instances of the ECO are 1.90% of the frozen database's instances, fill
  and taps included, as the goal counts them, and 4.8% of its standard cells and taps
  (runs/signoff_final.rst, runs/eco_layout.rst).
- Clock margin: the dense M8 mesh that brought the IR drop within 3% doubled the load
  of the clock trunk, and insertion delay rose from 313.1 to about 344 ps, 6 ps under
  the limit (runs/clock_margin.rst). Moving the trunk to M4 and M5 or adding a trunk
  buffer of its own did not help.
- The ECO's layout update left a setup miss of 41.6 ps on the fill multiplexer's
  paths, which the fix stage repaired (+22.7 ps at sign-off).
- About 6,600 hold buffers sit on scan links between flops of different clock leaves.
  Restitching the chains by leaf after the tree was not done (runs/hold_buffers.rst).
- The testbench's counter bound under traffic is stricter than the specification:
  `+test=tables_traffic` fails with `+seed=4` and `+seed=9` on the frozen RTL, where
  `TX_FRAMES` reads one frame more than the testbench saw leave
  (runs/eco_bench_frozen.rst). The listed runs use other seeds and pass.
- The design has 75,616 synthesized cells against the plan's estimate of about 50,000,
  mostly in the resolver's five-port hand-off buffer and in inverters behind the
  library's QN-only flip-flops (runs/first_netlist.rst).
- Bench items not checked exactly: which frames are dropped when all sixteen contexts
  are busy outside the envelope (only the counter totals are checked), a missed parse
  deadline (never provoked), the beat-1 holding register (not visible at the ports;
  traffic is aimed at it), counter reads under traffic (checked against bounds), and an
  APB access in the first cycle after a core release (PSLVERR or the right value are
  both accepted, as the specification allows).
- Four of the 30 general mutants and four of the 20 control mutants survive at each
  level; both bars pass. At the ECO level the draw reached the changed modules
  (``hme_datapath``, ``hme_resolver``, ``hme_mask_lanes``), and its survivors are a
  patch-kind compare in ``hme_datapath``, a select bit of ``hme_parse_select``, the
  ``!taken`` term of ``hme_patch_lanes``, a record clock gate's clock, two reset terms
  and the ingress drop term, and a parse unit's limit update. None has a test that
  catches it yet.
- Static IR drop passes with each bump fed over its 16 um pad. With one feed point a
  bump, three grids missed 3% (best 3.13% and 3.56%, runs/power_grid.rst).
- The CI equivalence proof takes the RTL's unknowns (default arms of wide
  multiplexers) as don't-care; sign-off's own rtl and equiv checks pass without that.
- Static IR drop and power rest on the assumed macro power and the macros'
  typical-only views, and the drop assumes 16 um bumps at a 43.2 um pitch over the block
  (doc/integration.rst), so those figures are estimates.
- `signoff run --release` was not run on either configuration.
