make signoff from a fresh clone
===============================

``make signoff`` was run in fresh clones of main with no build folder, as the
requirements ask of a sign-off. Each attempt exposed a fault of the flow or of the
way the run was made, which the next commit fixed.

============ ======================================================= ==========================
Commit       What happened                                           Fix
============ ======================================================= ==========================
e48a80c      The flow built the frozen level in 9 minutes. Sign-off  run ``--release`` apart
             refused ``--record`` together with ``--release``::       from ``--record``

                 SIGNOFF ERROR: CI and releases compare figures
                 with the record; write it in a run of your own
c1aebec      The flow built the frozen level in 7 minutes, but the   79a41d9: the rule depends
             rule went on to the ECO's sign-off with no ECO layout,  on the ``eco`` target
             since it named the ECO's files before ``eco/eco.mk``
             defines them. ``make eco`` was then run in the same
             clone (4 minutes), and gave a DEF equal to the one of
             the working build. Both sign-off runs were then
             killed by the kernel for lack of memory, because a
             partial sign-off run and that ECO build were going on
             beside them.
79a41d9      The same clone, updated to 79a41d9 (a Makefile change   (below)
             alone), found every stage up to date and ran both
             sign-off runs and the target checks, with nothing
             else running.
============ ======================================================= ==========================

The flow repeats exactly at a fixed thread count: the clone's synthesized netlist,
frozen DEF and ECO DEF have the same SHA-256 as those of the working build.
