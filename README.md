Tucuman-HME
===========

Tucuman-HME is the packet slicing and header masking engine of one 400GbE port of a
visibility packet broker. It takes 512-bit beats from the filter stage, parses each
frame's header stack with a programmable parse graph, and then strips one range,
masks byte ranges, truncates the frame and patches the IP and UDP lengths and the
IPv4 header checksum that these edits change. Every frame leaves exactly 40 cycles
after it enters, one beat a cycle, with no backpressure. The block is flat on ASAP7 at
1.125 GHz, with about 75,000 standard cells and 24 SRAM macros, and an APB4 port
programs its tables.

![Routed layout of the frozen design, signal layers M4 to M7](runs/first_signoff.png)

The RTL is frozen at commit 53ddf95 and the block has been taken through scan,
clock tree, routing and GDS. **It is not signed off.** The last whole sign-off run
(layout from commit 61c1ea4) passed every check but three: the router's checker finds
16 markers where stacked macros of a unit column abut, static IR drop is 20.7% against
3%, and the run's figures have no recorded row yet. These stand in signoff/pending and
runs/first_signoff.rst gives their causes. The late ECO (per-policy fill byte) exists
as an RTL patch and a plan (doc/eco.rst), and has not been laid out.

Targets
-------

Figures come from the whole sign-off run on the layout of commit 61c1ea4 (record in
runs/first_signoff.rst), unless the row names another source. SRAM-based timing and
power figures rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 25 ps uncertainty | 1.125 GHz | +36.9 ps slack (func, SS) | sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +4.6 ps (FF), +14.1 ps (SS) | sign-off slack |
| APB 200 MHz asynchronous, scan shift 200 MHz | met | shift setup +802 ps, hold +4.6 ps | sign-off slack |
| Port budgets: ingress 355 ps, egress 445 ps, APB 2.0 ns | as specified | met, port skew 12.3 ps | sign-off sdc, clocks |
| Insertion delay to every flop and macro clock pin | <= 350 ps | 324.7 ps worst, at a window bank's clock pin | scripts/clock_targets.tcl (runs/target_checks.rst) |
| Clock skew | <= 80 ps | 48.6 ps over flops and macro pins (sign-off: 32 ps over registers) | as above |
| SLVT share of cells | <= 25% | 6.9% | scripts/cell_share.tcl (runs/target_checks.rst) |
| Starting utilization | 52% | 51.9% (58.1% after routing) | flow floorplan, scripts/check_floorplan.tcl |
| Outline 1.6 to 1 | fixed at freeze | core 328.320 x 205.200 um | doc/plan.rst |
| Signal layers M1 to M7, power M8 and M9 | as specified | met | sign-off routing |
| Routing rules | no marker | 16 markers on M4 at macro seams | sign-off routing (open) |
| Static IR drop per rail | <= 3% | 18.3% VDD, 20.7% VSS | sign-off ir (open) |
| Fixed latency, first beat in to first beat out | <= 40 cycles, same for all | 40 cycles, spread 0 | bench, all twelve runs |
| Throughput at line rate within the envelope | 100% carried | 100% | bench workload |
| Full scan, eight chains | 8 chains | 8 chains of 2,153 or 2,154 flops, shift simulation passes | scripts/scan_shift (runs/target_checks.rst) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 75,501 | sign-off size |
| Coverage, mutants | 90%, 85% and 70% | 99.3% lines, 98.2% branches; 26 of 30, 16 of 20 | sign-off coverage, mutants |
| Power at the workload, TT | no limit | 178 mW, 144 mW of it assumed for the macros | sign-off power |

The cell count is half again the plan's estimate, mostly in the resolver's five-port
hand-off buffer and in inverters behind the library's QN-only flip-flops
(runs/first_netlist.rst).

Using the repository
--------------------

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
flow through placement repair (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the equivalence
proof of the placed netlist against the RTL, the early sign-off check on the placed
layout, and the project's floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS and runs the whole
sign-off and the project's own target checks. `make views` writes the hand-off views
of the frozen and the ECO level (GDS, LEF abstract, Liberty and SPEF per corner,
netlist, SDC per mode) under build/views/frozen and build/views/eco, and
`make views-check` reads them back into a parent (runs/views_readback.rst). The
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
| tb/ | self-checking top-level testbench (twelve runs) and the four-state check |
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
| eco/ | the fill-byte ECO: RTL patch, its make targets, register list and cell count |

Open items and known weaknesses
-------------------------------

- Not signed off: the router markers at the macro seams, static IR drop and the
  missing recorded figures stand in signoff/pending with their causes.
- The flow at the head of main differs from the layout of the table above: it puts
  every clock trunk net on M6 and M7 (commit 9a83778). Only the slack and electrical
  checks were run on that layout, and both pass (setup +31.2 ps, hold +0.9 ps), with
  insertion 343.0 ps and skew 64.4 ps by the own script, so the insertion margin is
  7 ps (runs/first_signoff.rst). No whole run has been made on it.
- `make signoff` has been run from the working build folder, not yet from a fresh
  clone end to end.
- The late ECO is planned in doc/eco.rst, and its patch eco/rtl.patch passes the
  model cross-check on fill vectors. `make eco-bench` fails the testbench's random run,
  whose policies carry random bits 63:56 that its reference outputs as zero, until the
  testbench takes the fill byte. The ECO has not been placed into the routed layout and
  has no sign-off configuration yet.
- The design has 75,501 cells against the plan's estimate of about 50,000.
- Bench items not checked exactly: which frames are
  dropped when all sixteen contexts are busy outside the envelope (only the counter
  totals are checked), a missed parse deadline (never provoked), the beat-1 holding
  register (not visible at the ports; traffic is aimed at it), counter reads under
  traffic (checked against bounds), and an APB access in the first cycle after a core
  release (PSLVERR or the right value are both accepted, as the specification allows).
- Four of the 30 general mutants and four of the 20 control mutants survive; both bars
  pass, and the survivors are listed in the sign-off run's mutants.csv.
- The CI equivalence proof takes the RTL's unknowns (default arms of wide
  multiplexers) as don't-care; sign-off's own rtl and equiv checks pass without that.
- Static IR drop and power use the assumed macro power of 2.0, 1.5 and 1.0 mW, and the
  SRAM timing views are typical-only, so those figures are estimates.
