Whole sign-off run on the 1.6 to 1 outline
==========================================

A whole run of ``signoff run signoff/tucuman_hme.toml -j 8`` was made on the
frozen design's layout of commit 9821514: the die at 1.6 to 1, stacked macros
2.16 um apart, the delay cells free for hold repair, the tree builder's root buffer
taken out, and the fix stage in the flow. The power grid was still the one of the
first layout. It took 52 minutes and ended::

    SIGNOFF OPEN tucuman_hme (not signed off): 27 passed; open: ir, record

Every check but two passed. The router's checker found no marker, so the 16 markers
of the first layout at the seams of stacked macros are gone.

=================================== ==============================================
Item                                Result
=================================== ==============================================
setup, func, SS                     +51.8 ps, ``fine_sum_lanes[46]`` to
                                    ``masked_sum[38]``
hold, worst over modes and corners  +5.9 ps at FF, a scan link into
                                    ``fine_sum_lanes[23]``
shift setup, SS                     +804 ps
port skew at SS                     clk 22.2 ps (limit 44.4 ps), pclk 1.1 ps
clock slew, TT                      26.3 ps (limit 60 ps)
routing                             0 violations, 0 opens, 0 shorts
DRC                                 258 rules, no marker
goals                               die 70,238 um2, aspect 1.6000
coverage                            99.3% lines, 98.2% branches
mutants                             26 of 30 and 16 of 20
power                               177.1 mW
ir                                  not judged: the feed points lie off the straps
=================================== ==============================================

The ``ir`` check could not judge the drop, because the feed points of the
configuration were placed for the first outline and now lie 1.296 um west of the
M9 straps (``power.sources: ['M9', 15.56, 15.56] lies on no wire of VDD``). The grid
and the feed points were reworked next. ``record`` is open until a run is recorded.

Power by group
--------------

The power check's figures at the workload, at TT:

=============== ========
Group           mW
=============== ========
clock network   7.4
registers       15.1
combinational   11.1
macros          143.6
all             177.1
=============== ========

The macro figure is not the assumed power alone. The instance table
(``power/instances.tsv``) gives the macros 105.6 mW from their Liberty views (41.8 mW
for the thirteen 64x256 macros, 57.5 mW for the nine register files and 6.3 mW for
the two 256x64 macros), and the check adds the 38.0 mW that the locked limits assume
(2.0, 1.5 and 1.0 mW a macro) to each instance, as ``power.macro_mw`` is defined to
do. The earlier statement that 144 mW of the total was assumed macro power was
therefore wrong: 38.0 mW is assumed, 105.6 mW comes from the kit's typical-only SRAM
views, and both are estimates. The standard cells draw 33.5 mW.
