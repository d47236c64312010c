Tucuman-HME integration notes
=============================

Tucuman-HME is a flat hard block on ASAP7, one for each 400GbE port of the
broker, placed between the filter stage and the egress MAC. It runs on the
core clock ``clk`` at 1.125 GHz and on the APB clock ``pclk`` at 200 MHz, holds
about 87,000 to 91,000 placed cells (release 1.2.1) and 24 SRAM macros,
and uses M1 to M7 for signals and M8 and M9 for power. It is handed over at two
levels at 1.125 GHz, the frozen design and the fill-byte ECO made on its routed
database (``doc/eco.rst``), and as a speed grade for a core clock of 1.2 GHz,
``tucuman_hme_1g2``, which carries the ECO level's function (section Levels). All
three have the same outline, pins, supply straps and port budgets in picoseconds.
The README gives the state of release 1.2.1, whose three levels are signed off, and
lists what is open. In releases 1.0 to 1.2 a write of state entry 0 is held for as
long as a frame starts in every cycle (one-beat frames of up to 24 bytes), so a parent
that takes one of them must not write that entry under such traffic. Release 1.2.1
lays out all three levels afresh with that corrected.

The behaviour at the ports is specified in the Tucuman-HME interface
specification. The figures below come from the final databases of both
levels, as ``make views`` and ``make views-check`` read them, unless a row names
another run.

Levels
------

The level to take follows from the parent's core clock.

================ ============================ =============================== ======================
Core clock       Level                        Masked bytes                    Views
================ ============================ =============================== ======================
up to 1.125 GHz  ECO level, the released      the policy entry's ``FILL``     ``build/views/eco``
                 function                     byte
up to 1.125 GHz  frozen level                 zero                            ``build/views/frozen``
1.2 GHz          speed grade                  the policy entry's ``FILL``     ``build/views/grade``
                 ``tucuman_hme_1g2``          byte
================ ============================ =============================== ======================

``make views`` writes the views of all three levels. The speed grade carries the
released function, synthesized and laid out afresh for 1.2 GHz. The three levels
share the outline, the pins with their order and positions, and the 24 SRAM
macros, so any of them drops into the same place.

The grade's constraints are the same files as those of the 1.125 GHz levels, with
the grade's period file read first, which sets the core period to 833.3 ps. The
port budgets are the same in picoseconds, and the bound of the resets and of the
``clk`` and ``pclk`` crossings is one core period, 833.3 ps at the grade.

Outline
-------

================= ================================================
Die               335.232 x 209.520 um, origin at the lower left
Core              328.320 x 205.200 um, 3.456 um from the east and
                  west edges and 2.16 um from the north and south
Orientation       R0 as the abstract gives it, ``CLASS BLOCK``
Layers            signals on M1 to M7, supply straps on M8 and M9
Obstructions      M1 to M9 over the whole die, apart from the pins
================= ================================================

The abstract blocks every routing layer over the whole die, so a parent
routes around the block and meets it only at the pins.

Pins
----

=============================== ====== ======= ===== ==============================================
Ports                           Count  Edge    Layer Place
=============================== ====== ======= ===== ==============================================
``clk``                         1      north   M5    x 167.628 um, the middle of the die
``rst_n``                       1      north   M5    x 169.548 um
``in_*``                        530    west    M6    from y 206.352 um down, 0.256 um apart:
                                                     ``in_data[0]`` to ``[511]``, ``in_valid``,
                                                     ``in_sop``, ``in_eop``, ``in_empty[0]`` to
                                                     ``[5]``, ``in_policy[0]`` to ``[8]``
``out_*``                       521    east    M6    each at the height of its ingress twin, from
                                                     ``out_data[0]`` at y 206.352 um to
                                                     ``out_empty[5]`` at y 73.232 um
``pclk``, ``presetn``,          90     south   M5    x 10.092 to 110.412 um
``apb_*``
``scan_en``, ``scan_in``,       17     south   M5    x 115.884 to 220.908 um
``scan_out``
``VDD``, ``VSS``                2      over    M9    54 and 55 straps, see Supply
=============================== ====== ======= ===== ==============================================

Bit ``i`` of ``out_data`` stands level with bit ``i`` of ``in_data``, so the
filter stage and the MAC can face the block with their buses in the same
order. The stream pins are 0.070 x 0.032 um and the edge pins on M5 are
0.024 x 0.084 um, each at the die edge. Along the south edge the pin placer
set the order, and the abstract gives every position. The two levels'
abstracts are identical, file for file, and the ECO's sign-off configuration
keeps its ports, pins, pin order and outline to those of the frozen level.

Supply
------

The supply pins are the M9 straps of the block's mesh. They run north to south
over the whole core and are 2.0 um wide, with VDD and VSS alternating at 3.0 um.
The M8 straps below them run east to west and are no pins.

======= ==================================== ====================================
Net     M9 straps, x of the centre (pins)    M8 straps, y of the centre
======= ==================================== ====================================
VDD     7.806 + 6.0 k um, k = 0 to 53        6.51 + 6.0 j um, j = 0 to 33
VSS     4.806 + 6.0 k um, k = 0 to 54        3.51 + 6.0 j um, j = 0 to 33
======= ==================================== ====================================

``flow/grid.tcl`` builds the grid, and doc/plan.rst (Power) derives it.

Static drop is judged against chip bumps that stand over the block, at a 43.2 um
pitch centred on the die, with VDD and VSS alternating in both directions, 20 bumps a
net. Each bump is taken as a pad of 16 um that meets every crossing of its net's M8
and M9 straps under it, so the sign-off configuration's ``[power]`` table holds 9
points a bump and 180 a net, which ``scripts/bump_points.py`` writes from the
layout's straps. The bump sites are listed in that script.

The whole sign-off runs in runs/ give the drop of each level. On the layouts of
release 1.2.1 (commit 4016905) it is 2.17% (15.2 mV) on VDD and 2.11% (14.7 mV) on VSS
on the frozen level and 2.16% (15.1 mV) and 2.08% (14.5 mV) on the ECO level, against
3% a rail. On the grade's layout, with the macro power scaled to 1.2 GHz (2.14, 1.60
and 1.07 mW a macro), it is 1.92% (13.5 mV) on VDD and 2.47% (17.3 mV) on VSS (runs/release.rst, Release
1.2.1). The figures are estimates, because the sign-off power
check adds the assumed macro power of 2.0 mW for each 64x256, 1.5 mW for each 256x64
and 1.0 mW for each 64x64 macro to what the macros' typical-only views give on the
workload (105.6 mW in all, runs/closure_frozen.rst). The block's limit counts its own
drop from ideal bumps, so the drop in the chip's bumps and top metal adds to it and
must be budgeted at the chip. A chip with bumps at another pitch or place must repeat
the analysis.

Clocks
------

``clk`` comes from the spine at the middle of the north edge and drives the
block's own tree, whose root stands right below the pin and whose trunk runs
south to three branch buffers at the die's mid-height. The SRAM clock pins are
sinks of that tree. ``pclk`` enters on the south edge and clocks only
the APB bridge and its synchronizers. The two clocks are asynchronous in
mode ``func``. In mode ``shift`` both run at 5.0 ns in phase from the tester.

=============================================== ================ ================ ================ ================================
Figure                                          Frozen           ECO              Grade            Run
=============================================== ================ ================ ================ ================================
Insertion delay, worst flop or macro clock      318.4 ps         319.4 ps         301.8 ps         ``scripts/clock_targets.tcl``
pin, at SS                                                                                         on sign-off's extraction,
                                                                                                   release 1.2.1
                                                                                                   (``runs/release.rst``)
Skew over the same pins                         45.6 ps          46.6 ps          40.7 ps          same
Mean register arrival of ``clk``, SS and FF     268.6, 181.8 ps  268.9, 181.9 ps  255.0, 172.4 ps  ``make views``
Mean register arrival of ``pclk``, SS and FF    253.4, 152.2 ps  253.4, 152.2 ps  240.4, 143.1 ps  ``make views``
=============================================== ================ ================ ================ ================================

The limits are 350 ps of insertion delay and 80 ps of skew (the requirements,
section 3), and release 1.1 held itself to 320 ps and 55 ps. ``make signoff`` runs the
script on sign-off's SS extraction at every level. The mean register arrivals in the
table were measured by ``make views`` on the layouts of release 1.2.1, commit 4016905
(runs/views_readback.rst). Those of release 1.1 (commit 9c95692) were 260.0 and
178.1 ps for ``clk`` and 236.0 and 142.0 ps for ``pclk`` at SS and FF on the frozen
level, so a parent that moves from release 1.1 to 1.2.1 sees ``clk`` 8.6 ps and
``pclk`` 17.4 ps later at SS. Release 1.0 (commit a907c63) had 344.5 ps of insertion
delay and 73.6 ps (frozen) and 73.5 ps (ECO) of skew.

The mean register arrivals are measured on the flow's extraction with no
driving cell at the clock ports, as the timing models are written, and they
leave out the macro clock pins. The filter stage, the MAC and the block share
one spine (the requirements, section 3), and the port budgets assume that the
registers of the filter stage and the MAC are clocked at the block's mean
register arrival, counted from the edge at the block's ``clk`` pin.

Port budgets
------------

Every delay counts from the mean clock arrival at the block's registers of
the clock named. Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving every input
and 5 fF on every output, with 25 ps of setup and 8 ps of hold uncertainty
and 5% OCV.

================================ ====== ============== =========== ================================
Ports                            Clock  Max (ps)       Min (ps)    Mode
================================ ====== ============== =========== ================================
``in_*`` (input)                 clk    355            0           func and shift
``out_*`` (output)               clk    445            0           func and shift
``apb_*`` inputs                 pclk   2000           0           func and shift
``apb_*`` outputs                pclk   2000           0           func and shift
``scan_in`` (input)              clk    2000           0           shift
``scan_out`` (output)            clk    2000           0           shift
``rst_n``, ``presetn``           own    888.9, a bound no check    func and shift
                                        (grade 833.3)
================================ ====== ============== =========== ================================

The resets are asynchronous inputs that enter two-flop synchronizers, so one
core period bounds them and they have no hold check. In mode ``func``
``scan_en`` is held at 0, and paths from ``scan_in`` and to ``scan_out`` are
not timed.

Read back into a parent at these budgets, the timing models of the three levels of
release 1.2.1 meet every port group at SS and FF, and the least slack is 15.6 ps of
ingress hold at FF on the frozen level (``make views-check``,
``runs/views_readback.rst``). The block's own analysis counts from one reference
register with its derated arrival and with no driving cell at the ports, and reads
4.2 ps of ingress hold at FF on the frozen level, 13.0 ps on the ECO level and 4.8 ps
on the grade. Sign-off, with a ``BUFx4_ASAP7_75t_L`` at every input, reads at least
7.0 ps of hold at the block's registers. A parent that drives the block's inputs faster
than that cell has less.

Resets
------

================ ====== ================ ==================================================
Reset            Clock  Synchronizer     Resets
================ ====== ================ ==================================================
``rst_n``        clk    ``u_core_reset`` the core: ingress, parse units, resolver, data path,
                                         counters and the core side of the APB crossing
``presetn``      pclk   ``u_apb_reset``  the APB bridge and its local registers
================ ====== ================ ==================================================

Both resets are active low and may be asserted asynchronously. Each is
sampled by two flops in its own domain, on both edges, so its assertion and
release take effect two edges after the first edge that sees them (the
interface specification, section Resets). No flop of the block has an
asynchronous reset, so a clock must run while its reset is asserted, and a
reset must be low at one rising edge of its clock at least.

The two resets are independent, and either can be asserted or released
alone. At power-up both are asserted with both clocks running, and they can
then be released in either order. Software then waits for ``STATUS.CORE_READY``,
because core accesses end with ``apb_pslverr`` until it has risen. No reset
clears the SRAM tables, so the state table, the policies and the mask profiles
are written over APB after power-up before the filter stage sends frames that
use them. The interface specification, section Resets, gives how soon
``STATUS.CORE_READY`` rises and which beats are taken around a core reset.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` high selects shift in every scan flop and opens every clock gate
through its test enable. Shift runs at 5.0 ns on ``clk`` and ``pclk`` together,
in phase (mode ``shift``). The scan flops (``SDFHx1``) have only an inverted
output, so a chain with an odd number of flops gives its pattern back
inverted.

====== ============ ============ ============ ============
Chain  Frozen flops Output       ECO flops    Output
====== ============ ============ ============ ============
0      2,154        true         2,154        true
1      2,153        inverted     2,153        inverted
2      2,154        true         2,154        true
3      2,153        inverted     2,153        inverted
4      2,154        true         2,154        true
5      2,153        inverted     2,153        inverted
6      2,154        true         2,154        true
7      2,153        inverted     2,209        inverted
All    17,228                    17,284
====== ============ ============ ============ ============

The figures are those of release 1.2.1 (commit 4016905), which are release 1.1's:
the chain report of the stage that orders the chains again by clock leaf after the tree
(``build/flow/7_restitch.chains``) and that of the ECO's netlist step
(``build/eco/flow/eco.chains``). In release 1.0 (commit a907c63) the chains were
ordered by placement before the tree (``build/flow/6_stitch.chains``); chains 0, 2, 4
and 6 had 2,153 flops and gave their pattern back inverted, the others 2,154 and true,
and the ECO's chain 7 had 2,210. Chain 0 takes the 316 ``pclk`` flops as one run
between two lockup latches, ``scan_lockup_core`` and ``scan_lockup_apb``, so both of its
ports meet ``clk`` flops as the other chains' do. The ECO keeps every frozen chain and
puts its 56 new flops at the end of chain 7, ahead of ``scan_out[7]``, from
``u_datapath.coarse_fill[0]`` to ``u_resolver.select_fill[7]``
(``flow/eco_netlist.tcl``). ``make scan-shift`` and ``make eco-scan-shift``
simulate a shift through every chain of each level's final netlist, and both passed
in the ``make signoff`` runs of every release (runs/release.rst).

Views
-----

``make views`` writes the views of the frozen level to ``build/views/frozen``,
those of the ECO level to ``build/views/eco`` and those of the speed grade to
``build/views/grade``. ``make views-check`` reads each back into a parent, the
grade's with its own core period.

=================================== =============================================== =====================
File                                Contents                                        Covers
=================================== =============================================== =====================
``tucuman_hme.gds``                 layout with the kit's cell layouts merged in;
                                    the SRAM macros, which have none, stay empty
``tucuman_hme.lef``                 abstract: size, pins, obstructions
``tucuman_hme.v``                   netlist, with scan, lockup latches and the
                                    clock tree
``tucuman_hme_slow.lib``            timing model                                    SS, 0.63 V, 100 C,
                                                                                    mode ``func``
``tucuman_hme_fast.lib``            timing model                                    FF, 0.77 V, 0 C,
                                                                                    mode ``func``
``tucuman_hme_slow_arrival.txt``,   mean register arrival of ``clk`` and ``pclk``   SS, FF
``tucuman_hme_fast_arrival.txt``    in ps
``tucuman_hme_slow.spef``,          parasitics of the flow's extraction             SS, FF
``tucuman_hme_fast.spef``
``tucuman_hme_func.sdc``,           the block's constraints of each mode            both corners
``tucuman_hme_shift.sdc``
=================================== =============================================== =====================

The kit has one set of extraction rules, so the flow's extraction serves both
corners, and the two SPEF files of a level are the same file under both
corner names. The SRAM macros have timing views at the typical corner only,
so every SS or FF figure with a macro on its path rests on them, with a 10%
derate.

Each corner's model is written in a session of its own, from the mode
``func`` constraints without their driving cells, which the model writer
would count into every arc. A parent that times the block on its models does
three things, as ``tests/cases/views_parent.sdc`` does:

* it propagates ``clk`` and ``pclk``, since with ideal clocks the timing tool
  takes the block's insertion delay back out of every arc;
* it derates the model's cell delays by 0.95 early and 1.05 late, since the
  model writer keeps the block's 5% OCV in the setup and hold checks but
  leaves it out of the clock-to-output arcs;
* it clocks the neighbours' ends of the ports at the block's mean register
  arrival, from the arrival file of the corner.

The models have no arcs for ``scan_in``, ``scan_en`` and the APB inputs that
the block does not read (``apb_penable``, ``apb_paddr[1:0]`` and
``apb_pprot``). Mode ``shift`` has no model, and a parent times it flat, on the
netlist, the SPEF and the ``shift`` constraints. The mode SDC files name
registers inside the block as the reference pins of the budgets, so they
apply to the netlist view and not to the model.

Estimates
---------

The following figures are estimates, because they rest on the typical-only
timing views of the SRAM macros or on the assumed macro power:

* every setup and hold figure of a path that starts or ends at a macro, and
  so the block's worst internal slack at SS and FF;
* the static drop and the power at the workload, of which the macros are
  assumed to draw 2.0, 1.5 and 1.0 mW each by type.

The port budgets, the timing models' port arcs and the clock figures above
do not pass through a macro and are not estimates on that account.

The sign-off run also leaves the following out, as its notes say:

* the power is computed from an activity without cell delays, so glitch
  power is not counted;
* the slow and the fast corner are extracted with one set of RC rules, so
  the wire spread between corners is not in the timing figures;
* the clock-domain crossings are searched in mode ``func`` only, not in mode
  ``shift``, and the lockup latches' crossing between the ``clk`` and
  ``pclk`` chains is listed by its scheme but not verified.
