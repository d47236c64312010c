Counter reads under traffic and drops outside the envelope
==========================================================

The testbench's ``+test=tables_traffic`` failed on the frozen RTL with ``+seed=4`` and
``+seed=9``, with ``TX_FRAMES`` read one frame above the frames that had left
(runs/eco_bench_frozen.rst). The interface specification now gives the clk edge at
which each counter counts its event and the window of events that a read returns
(section APB registers), and the parse schedule that decides which frames are dropped
outside the envelope (section Parse schedule). The testbench checks both from that text.

Cause
-----

The RTL counts a frame in ``TX_FRAMES`` at the edge that ends the cycle of its first
egress beat (edge 41), not when its last beat leaves. The testbench checks a frame
longer than the latency only once its input has ended, so such a frame's first egress
beat entered the testbench's event list after the read had been checked. With seed 4
the read of cycles 4563 to 4588 returned 201 against a bound of 186 to 200. The
testbench now keeps each read with its window and checks it after the traffic has
drained, and the same read returns 201 in a window of 201 to 201.

The RTL's counting edges, read from hme_ingress, hme_resolver, hme_datapath and
hme_core_registers, are edge 3 of a frame for ``RX_FRAMES`` and for a frame dropped by
the 20-frame rule, edge 35 for the other drops, edge 36 for ``STRIP_ERRORS``, edge 41
for ``TX_FRAMES``, and the third edge after the cycle of the error for
``INTERFACE_ERRORS``. A read samples the counters at the third clk edge after the
``pclk`` edge that raises the request, which is the edge that ends the setup phase when
no earlier handshake is still closing, and its answer takes at least three ``pclk``
periods and one clk period to reach the port.

Seeds 1 to 20
-------------

Command, at commit e47ee59 (whose testbench is that of 9725e27), after
``make build/bench/sim``::

  for s in $(seq 1 20); do build/bench/sim +test=tables_traffic +seed=$s +period_ns=0.8889; done

======================= ==================== ===================================
Testbench               Seeds passed         Failed
======================= ==================== ===================================
before (2311da1)        18 of 20 (1 to 9)    4 and 9, per runs/eco_bench_frozen.rst
after (9725e27)         20 of 20
======================= ==================== ===================================

Seeds 10 to 20 were not run on the earlier testbench. The listed run is now
``+test=tables_traffic +seed=4`` at both levels. It reads ``RX_FRAMES``,
``TX_FRAMES`` and ``STRIP_ERRORS`` under traffic, and each read window spans two or
three clk edges, for example::

  traffic under table commands, read in cycles 4563 to 4588: counter 1 value 201 window 201 to 201 (edges 4569, 4571)

Two faults were planted in a scratch copy of the testbench (not committed), with
``TX_FRAMES`` counted one edge early and one edge late. The early edge failed 5 of the
20 seeds, for example ``counter 1 reads 340, expected 341 to 341``. The late edge
failed none, so a read window this narrow catches a one-edge shift only when an event
falls on its edges, and the check of the later bound is weaker than that of the first.

Drops outside the envelope
--------------------------

The testbench holds a cycle model of the parse schedule as the specification gives
it. Frames sent outside the envelope are checked frame by frame against it: a frame
that the model drops must leave no beat, and one that it keeps must leave its expected
bytes. The drop counters are then checked exactly, and are read under the bursts in
the windows above. The ``errors`` run (frozen level, ``+test=errors``; ECO level,
``+test=errors,fill_apb``) gave:

=================================== ====== ============ ============ ==========
Phase                               Frames Missed       No context   Level
                                           deadline
=================================== ====== ============ ============ ==========
no free context (64 bytes, 8 rec.)  48     0            17           both
twenty frames in 32 cycles          48     0            13           both
68 bytes, 8 records, back to back   80     32           0            both
65 bytes, 8 records, back to back   80     32           0            both
64 to 68 bytes, 5 to 8 records      160    5            3            frozen
64 to 68 bytes, 5 to 8 records      160    7            8            ECO
=================================== ====== ============ ============ ==========

The last phase draws other frames at the ECO level, whose run name seeds it
differently. Of its context drops, the schedule model gave 2 (frozen) and 4 (ECO),
and the 20-frame rule the others.

``DROP_PARSE`` had never been provoked before. The model and the RTL agreed on every
frame of both levels. Frames of 68 bytes with five to seven records, one every two
cycles, missed no deadline in a trial run.

Both levels
-----------

At commit e47ee59, ``make bench-runs`` (frozen) and ``make eco-bench`` passed all
twelve listed runs, in 6.4 s and 6.2 s together. ``signoff run
signoff/tucuman_hme.toml --only lock,design,bench`` passed lock, design and bench
(16 of 16 items), and so did the same run of signoff/tucuman_hme_eco.toml. The random
run and the other listed runs were not rerun with other seeds.
