First sign-off run of the routed layout
=======================================

The layout was taken from the RTL at 53ddf95 through scan stitching, the
clock tree, routing and the GDS merge, and the whole sign-off run was made on
it in both modes, together with the project's own target checks. The fixes
that followed were judged by partial runs (``--only``) of the checks that had
failed and by the own checks on each new layout, and a second whole run was
made on the layout with all of them.

Flow
----

=============================== ============ ============ ============
Figure                          Placement    Clock tree   Routed, own
                                repair                    extraction
=============================== ============ ============ ============
Setup WNS at SS (ps)            +44.1        +29.4        +24.6
Hold WNS, both corners (ps)     not repaired +5.5         +6.3
Hold buffers added              155          14,206       2,977
Global route overflow           0            not run      0
Router markers                  not run      not run      18
=============================== ============ ============ ============

Scan stitching put the 17,228 scan flops into eight chains of 2,153 or 2,154
flops, each climbing one vertical slice of the core and coming back down, so
that both ends face the south edge. The shift simulation passed on the
stitched and on the final netlist. Global routing ended without overflow, and
the router left 18 markers, all on M4 (see Routing below). Most hold buffers
sit on the QN to SI links of the chains, whose only delay is one short wire.

.. image:: first_signoff.png

The layout of the second run, with its M6 (horizontal) and M7 (vertical)
wiring. The unit columns stand in the north, the profile and policy macros in
the east of the south band.

Results
-------

================ ======== ======== ==========================================
Check            First    Second   Cause of a miss in the first run
                 run      run
================ ======== ======== ==========================================
lock, design,    PASS     PASS
size, placement,
grid, corners,
macros, lvs,
drc, sdc, goals
crossings        PASS     PASS     after the APB handshake entries were
                                   written
structure        FAIL     PASS     unread APB inputs, listed since (they have
                                   no function by the interface specification)
equiv, rtl       FAIL     PASS     13 macro clock pins hung on leaves of gated
                                   trees
gatesim          FAIL     PASS     final netlist: the same macro clocks;
                                   synthesized netlist: the RTL then in use
power            ERROR    PASS     the workload failed on the final netlist
ir               ERROR    FAIL     static drop, see below
slack            FAIL     PASS     mode shift hold, -148.0 ps on 277 endpoints
electrical       FAIL     PASS     51 ports met logic with no buffer
constrained      FAIL     PASS     scan_in[0] reached a pclk flop with no bound
routing          FAIL     FAIL     16 markers at the seams of stacked macros
clocks,          PASS     PASS
exceptions
bench, coverage, FAIL     PASS     bench runs failed on the RTL then in use
mutants
record           ERROR    ERROR    no row yet in runs/signoff.csv
================ ======== ======== ==========================================

The second run ended ``SIGNOFF FAIL tucuman_hme (not signed off): 26 passed;
failed: routing, ir, record``, with 178.1 mW of power on the workload.

Lines from the report::

    FAIL  equiv        5 of 6 items passed, 554 s
            fail macros: 13 of 4891 macro inputs differ from the synthesised netlist:
            u_datapath.u_delay_fifo.gen_slice[5].u_regfile.u_macro/rclk, ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.14799 ns (at least 0), u_apb_bridge.core_request$_DFFE_PP_/QN
            to u_core_registers.u_request_sync.first_stage$_DFF_P_/D; 277 of 38521 endpoints miss
    FAIL  constrained  18 of 19 items passed
            fail crossings/func: clk to pclk: no bound on the paths to u_apb_reset.first_stage$_DFF_P_/SI
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 12 ... VSS and _019725_ at 69.168 113.820 um and 9 more
            fail rules/Short/M4: 4 ... _019725_ and inst:gen_unit[0].u_parse_unit.u_state_table.u_macro

Diagnosis and fixes
-------------------

Macro clocks. The clock tree stage takes the 33 macro clock pins off the
clock before the tree is built and joins them to the tree after it. The first
version joined each pin to the nearest leaf of any tree, and 13 pins landed on
leaves behind clock gates, which changed the function. The pins now hang only
on nets that reach the clock port through buffers, each through a buffer of its
own fed one level above the leaves, so that the pin sees about the leaves'
arrival. Equivalence then passed, and the workload ran on the final netlist.

Shift hold. In mode ``shift`` both clocks come from the tester in phase. The
library's D hold check has no scan enable condition, so the handshake paths
between the two trees keep a hold check there, and the pclk tree reached its
registers about 200 ps before the core clock. A chain of nine buffers at the
pclk root now brings its mean arrival within 20 ps of the core clock's. The
partial run after that still showed 7 endpoints at -48 ps, on the scan inputs
and on the request synchronizer, which the flow never timed because it reads
the functional constraints alone. A stage between the clock tree and routing
now repairs hold against the shift constraints (667 buffers).

Scan ports on pclk flops. Chain 0 began with the pclk flops, so ``scan_in[0]``,
which is false-pathed in mode ``func``, fed a pclk flop and left a crossing
without a bound. The pclk flops now sit after the first clk flop of chain 0,
between two lockup latches, so every scan port meets a clk flop.

Port buffers. Sign-off asks for a buffer at each switching port. The stitch
stage now buffers every port.

Routing. The 16 markers lie at the four seams where two 64x256 macros of a
unit column abut. The lowest read-data pin (``rd_out[0]``) of the upper macro
is 0.048 um above the seam, and its wire is closer than the wide-metal spacing
to the blockage of the macro below. No routing setting can clear it. The
columns need a gap between stacked macros, a whole number of M4 tracks tall,
which is a change to the floorplan.

================================ ============ ============
Figure                           First run    Second run
================================ ============ ============
Setup WNS, func, SS (ps)         +34.6        +36.9
Hold WNS, func, FF (ps)          +5.8         +4.6
Hold WNS, shift, SS (ps)         -148.0       +14.1
Hold WNS, shift, FF (ps)         -107.9       +4.6
Macro inputs unlike the netlist  13           0
Ports without a buffer           51           0
Router markers                   16           16
Static drop, VDD                 not run      18.3%
Static drop, VSS                 not run      20.7%
Insertion delay, SS (ps)         333.3        325.3
Clock skew, SS (ps)              43.9         50.1
SLVT share of cells              7.1%         6.5%
Utilization                      57.6%        58.1%
================================ ============ ============

Insertion delay and skew are those of ``scripts/clock_targets.tcl`` on the
flow's own extraction, over every flop and macro clock pin.

Static IR drop
--------------

Once the workload ran on the final netlist, power came out at 178 mW and the
static drop at 18.8% on VDD (132 mV) and 20.9% on VSS (146 mV), against 3%
(18.3% and 20.7% in the second run).
The worst points lie in the ingress channel between the two delay FIFO
columns (x 26 um, y 164 um). That 17 um channel carries about 40 mA of the
255 mA total in 3.5% of the core, from the 512-bit ingress and FIFO write
registers and their clock buffers, and it is fed by one or two M5 straps at
the 10.8 um pitch. The east half of the die sits near 3%. The flow's own
analysis at a similar power gave 15.8% with the 20 bump points and still
12.6% with a source on every VDD crossing of M8 and M9, at the same clock
buffer (x 26.1 um, y 163.9 um). Most of the drop therefore lies below the
mesh, in the straps over that channel, and a finer bump pitch would recover
about 3 points of it. The drop is open.

Clock trunk layers
------------------

The second run's trunk buffers stood where they were planned, but the tree
builder had buffered the trunk between the root and the branch buffers, and
the non-default rule and the M6 and M7 layers were on the root's own net
alone. The long trunk wires ran on M4 and M5. The clock tree stage now gives
the rule and the layers to every net from the root down to the branch
buffers once the tree stands. On that layout the trunk's 378 um of wire lie on
M6 and M7 but for pin stubs, and a partial run (``slack``, ``electrical``)
passed both. The figures moved as follows.

================================ ============ ============
Figure                           Second run   Trunk on M6
                                              and M7
================================ ============ ============
Setup WNS, func, SS (ps)         +36.9        +31.2
Hold WNS, all modes (ps)         +4.6         +0.9
Insertion delay, SS (ps)         324.7        343.0
Clock skew, SS (ps)              48.6         64.4
Router markers (own count)       18           18
================================ ============ ============

The insertion delay rose by 18 ps and the skew by 16 ps. The window bank 1
macros of the unit columns, at the north edge, are now the latest sinks, 7 ps
inside the limit, and why the upper-layer trunk is later was not analysed. The
worst hold, 0.9 ps at FF in mode ``shift``, is on a chain link in the hand-off
buffer. This layout had no whole run.

Open and not checked
--------------------

The routing markers and the static drop stay open in ``signoff/pending``, and
both call for a change to the floorplan or the grid. The record check waits
for a whole run that passes and is recorded with ``--record``. Slack, power
and the drop rest on the typical-only SRAM views and the assumed macro power,
so they are estimates. The hand-off views were written from the second run's
layout but were not read back into a parent design.
