Clock margin on the 1.6 to 1 outline
====================================

The layout with the clock trunk on M6 and M7 (commit 9a83778) read 343.0 ps of
insertion delay and 64.4 ps of skew at SS, against limits of 350 ps and 80 ps.
The fill-byte ECO adds 56 flops and their clock wires, so the margin of 7 ps
was too thin. The runs below were made on the new outline (commit bf2c9c0 on),
each from the same stitched placement, and measured with
``scripts/clock_targets.tcl`` at SS over all flops and the 33 macro clock pins.

Where the time goes
-------------------

The latest sink is the clock pin of window bank 1 in unit 0, as before. Its
clock path on the flow's extraction, with the early derate of the capture path::

     4.1  893.0 ^ clk (in)
    16.4  909.4 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
    22.0  931.4 ^ clock_trunk_root/Y (BUFx16f_ASAP7_75t_SL)
    28.2  959.7 ^ clkbuf_0_clock_trunk/Y (BUFx12f_ASAP7_75t_SL)
    30.0  989.6 ^ clock_branch_west/Y (BUFx16f_ASAP7_75t_SL)
    ...   five levels of the tree below the branch
    34.7 1118.0 ^ clkbuf_6_7__f_clock_west/Y (BUFx6f_ASAP7_75t_SL)
    53.0 1171.0 ^ clock_macro_buffer_30/Y (BUFx8_ASAP7_75t_SL)

Two findings came out of the path and the router's log:

* The tree builder puts a root buffer of its own (``clkbuf_0_clk``) at the
  clock port. It stands next to the trunk's root buffer at the north end of the
  clock channel and adds a stage of 16 ps and its wire to every sink.
* The trunk's non-default rule asks for twice the width on M6 and M7, which
  the layers' width tables (0.032, 0.16, 0.288 um and up) do not have. The
  router writes these wires at the least width and without the extra spacing
  (DRT-9973, 290 um of wire), so the trunk does not get the wide wires that the
  rule was meant to give. The same holds on M4 and M5.

Trials
------

All figures are from the flow's own extraction unless marked.

=============================================== ============== =========
Run                                             Insertion (ps) Skew (ps)
=============================================== ============== =========
trunk on M6 and M7, as it stood                 326.9          63.6
macro clock buffers BUFx16f in place of BUFx8   328.0          67.4
trunk on M4 and M5, BUFx16f macro buffers       332.1          65.6
builder's root buffer taken out (9821514)       313.1          63.9
same layout, sign-off's SS extraction           314.9          63.3
trunk rule 0.16 um wide on M6 and M7            314.8          62.7
=============================================== ============== =========

A stronger macro clock buffer loaded the leaf-level net more and gained
nothing, and the trunk on M4 and M5 was 5 ps later than on M6 and M7 on this
outline, so the difference of the earlier runs did not come from the layers.
Taking the builder's root buffer out, so that the clock port drives the
trunk's root directly, gained 14 ps. A rule of a width that the table has
(0.16 um) was honoured by the router but moved insertion by under 2 ps, so
the wire width of the trunk is not what sets the insertion delay, and the rule
was left as it is.

The flow now takes the builder's root buffer out in the clock tree stage. On
sign-off's extraction the layout reads 314.9 ps and 63.3 ps, a margin of 35 ps
and 17 ps.

On the new power grid
---------------------

The grid that brought static IR drop within 3% (runs/power_grid.rst) put M8 straps of
2.0 um at a 6.0 um pitch over the whole core and M7 straps at 10.8 um. On that layout
(commit 1909f3f) the insertion delay rose to 341.4 ps and the skew to 73.3 ps on the
flow's extraction. The latest sink is window bank 0 of unit 1. The stages below the
branch buffers took the same time as before, about 180 ps, while the trunk from the
port to the branch output took 117.6 ps against 100.7 ps. The builder's buffer on the
trunk now drives 36.0 fF where it drove 18.3 fF, and the west branch 38.6 fF where it
drove 27.3 fF, because the trunk's wires on M6 and M7 lie under the dense M8 mesh and
beside the denser M7 straps.

=============================================== ============== =========
Run on the new grid                             Insertion (ps) Skew (ps)
=============================================== ============== =========
trunk on M6 and M7 (the flow)                   341.4          73.3
trunk on M4 and M5                              344.5          64.1
own centre buffer (BUFx24) and BUFx24 branches  357.9          66.8
ECO layout on the flow's trunk                  341.4          73.1
=============================================== ============== =========

Moving the trunk down to M4 and M5 gained nothing, and a centre buffer of the trunk's
own added a stage, since the builder still buffered the net from the root to it. The
flow keeps the trunk on M6 and M7. The frozen layout and the ECO layout both meet
350 ps and 80 ps, with a margin of 8.6 ps on insertion, which is thinner than the
35 ps of the first grid. This margin is listed among the known weaknesses.
