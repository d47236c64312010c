Tucuman-HME plan
================

Tucuman-HME is one flat block on ASAP7 with a single core clock of 1.125 GHz
(888.9 ps). It holds about 50,000 standard cells and 24 SRAM macros, and takes one
512-bit beat a cycle from the filter stage to the egress MAC at a fixed latency of 40
cycles. The behaviour at the ports is specified in the Tucuman-HME interface
specification, and the units and their cycle plan in the Tucuman-HME
micro-architecture.

Figures marked as estimates rest on the typical-only timing views of the SRAM macros
or on cell counts that precede synthesis. Measured figures are kept in runs/.

Line rate
---------

At 400 Gb/s the port carries 50 bytes a nanosecond, which is exactly 400/9 = 44.4 bytes
a cycle. A frame of ``L`` bytes occupies ``L + 20`` bytes of line time with its
preamble and gap, so it takes ``(L + 20) x 9 / 400`` cycles and ``ceil(L / 64)``
beats.

.. list-table::
   :header-rows: 1

   * - Frame (bytes)
     - Cycles a frame
     - Frames a cycle
     - Beats a frame
     - Beats a cycle
   * - 64
     - 1.89
     - 0.529
     - 1
     - 0.53
   * - 68
     - 1.98
     - 0.505
     - 2
     - 1.01
   * - 69
     - 2.00
     - 0.499
     - 2
     - 0.999
   * - 128
     - 3.33
     - 0.300
     - 2
     - 0.60

A 68-byte frame needs more than one beat a cycle, which the block cannot take. That
is why line rate is promised at 64 bytes and from 69 bytes up. The 64-byte case sets
the frame rate and the 69-byte case the beat rate.

Latency
-------

Edge ``n`` counts from the cycle in which a frame's first beat is on the ingress
pins, as in the Tucuman-HME micro-architecture, section Cycle plan. The latency is
the sum of the rows below and is the same for every frame.

.. list-table::
   :header-rows: 1

   * - Edges
     - Work
     - Cycles
   * - 1
     - ingress register
     - 1
   * - 2 to 3
     - root step on the registered beat and choice of context. Beat 0 is written at
       edge 2 and beat 1 at edge 3 or later from the holding register.
     - 2
   * - 4 to 24
     - header steps 2 to 8, issued at edges 4, 7, 10, 13, 16, 19 and 22. The eighth
       header's step writes its hand-off entry at edge 24.
     - 21
   * - 25 to 32
     - slip allowance. The last issue may move from edge 22 to edge 30, whose hand-off
       write at edge 32 is the latest allowed. The policy read (31) and profile read
       (32) fall inside this span.
     - 8
   * - 33
     - parse deadline, with the hand-off read and the FIFO read
     - 1
   * - 34 to 40
     - FIFO register, two-beat window, shift A, shift B and mask, checksum hold,
       patch, egress register
     - 7
   * - Total
     - first beat on the egress pins in the cycle after edge 40
     - 40

After the hand-off read the resolver has until edge 35 for the strip range, which the
shifter needs first, until edge 36 for the mask ranges and until edge 38 for the patch
values.

The slip allowance is the tightest figure of the plan. The reference model's schedule
run must show a worst slip of at most 6 cycles, two below the allowance, with no drop,
over uniform, periodic mixed (one 128-byte eight-header frame with four 64-byte or
69-byte five-header frames) and random envelope traffic of at least 100,000 frames.
The result is in runs/parse_schedule.rst.

Parse capacity
--------------

Scheduling
~~~~~~~~~~

At ``in_sop`` the dispatcher takes a free context in the unit with the fewest busy
contexts, and a tie goes to the lowest unit number. Each unit's window banks do one
operation a cycle, either a beat write or a step's two-row read. A frame's first step
is due at edge 4 and each later step three cycles after the previous issue. A step
that reads row 2 or 3 is ready only once the frame's beat 1 has been written. The slot
of each cycle goes by the first rule that applies:

1. A beat 0 is written in the cycle it arrives.
2. A beat 1 that arrives while the holding register is full makes the held beat
   write, and the arriving beat takes the register.
3. The held beat is written when its context's due step needs row 2 or 3.
4. The ready step with the least slack issues.
5. The held beat is written.
6. An arriving beat 1 is written.

A beat 1 that is not written when it arrives waits in the unit's 512-bit holding
register, and rule 2 keeps one frame's beat 1 from overwriting another's. A held beat
whose context has ended, at its leaf or as incomplete, is discarded, because writing
it would overwrite the window of the next frame in that context. The leaf step writes
its hand-off entry and frees its context two edges after it issues. Slack is the
parse deadline less three cycles for each step that the frame may still need, counted
as if every frame had eight headers. Steps are therefore ordered by ``in_sop`` plus
three cycles for each step already issued, older frame first on a tie.

Window banks
~~~~~~~~~~~~

The root step runs at ingress, so a frame of ``k`` headers needs ``k - 1`` steps in
its unit, and only the first two beats are written. Counting a beat write or a step as
one slot, and with frames spread evenly over four units, a unit's load is as follows.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cycles between a unit's frames
     - Writes
     - Steps
     - Load
   * - 64 bytes, five headers
     - 4 x 1.89 = 7.56
     - 1
     - 4
     - 5 / 7.56 = 0.66
   * - 69 bytes, five headers
     - 4 x 2.00 = 8.01
     - 2
     - 4
     - 6 / 8.01 = 0.75
   * - 128 bytes, eight headers
     - 4 x 3.33 = 13.32
     - 2
     - 7
     - 9 / 13.32 = 0.68

The block as a whole needs 4 / 1.89 = 2.1 steps a cycle at 64 bytes against four
available. The spare quarter of each unit's slots absorbs the bursts that mixed
traffic brings, and the schedule run measures what remains.

Contexts
~~~~~~~~

A context is busy from ``in_sop`` to its leaf. A five-header parse reaches its leaf
near edge 15 without slip, so with some slip a context is held for about 20 cycles.
At 64 bytes a new frame arrives every 1.89 cycles, which keeps 20 / 1.89 = 10.6, so
about 11, of the 16 contexts busy. An eight-header parse at 128 bytes holds its
context for up to 30 cycles with the worst allowed slip, which keeps 30 / 3.33 = 9
busy.

Hand-off buffer
~~~~~~~~~~~~~~~

An entry is written at the frame's leaf and read at edge 33. The earliest writes come
from the ingress port at edge 3 (a frame whose parse ends at its root step, or one
that found no context), so an entry lives for at most 30 cycles and a frame's tag for
31 (edge 2 to edge 33). At 64-byte line rate 31 / 1.89 = 16.4 frames start in that
time, so up to 17 entries are live at once. The peaks measured under envelope traffic
are in runs/parse_schedule.rst.

``HANDOFF_DEPTH`` is 20. Frame starts fall on whole cycles, so two starts can be up to
one cycle closer than the mean spacing, and a tag returns no sooner than
20 x 1.89 - 1 = 36.8, so 37, cycles after it was issued. The old entry has then been
read six cycles before. A depth of 17 would leave one cycle. This holds for frames of
at least 64 bytes that keep the line rate.

An entry holds the status (2 bits), the record count (4), eight records of state,
offset and kind (8 x 15) and the leaf end (12), which is 138 bits, and a written flag.
The 20 entries take about 2,780 flops, about 600 more than the size budget below
allows, so the resolver can come out near 6,100 cells.

Delay FIFO
----------

The FIFO is written in every cycle from the stream register, which holds a frame's
first beat from edge 2, and read at edge 33, so its delay is 33 - 2 = 31 cycles. The
write address is the cycle number modulo 64 and the read address is 31 behind it. The
two addresses never meet, and 33 of the 64 words are unused.

A word is 512 data bits and 64 sideband bits (valid, sop, eop, six bits of empty and
the five-bit tag, 14 in use and 50 spare), 576 bits in all. Nine ``fakeregfile_64x64``
two-port macros of 64 bits each hold exactly one word.

Timing
------

Header step
~~~~~~~~~~~

The header step is a loop of three stages that closes on the window and state-table
macros' address pins in every unit. The estimates below use the following figures at
SS, 0.63 V and 100 C:

- an LVT gate at about 15 to 25 ps, with both ends given in the table
- a macro clock-to-output of 218 ps in its typical-only view, 240 ps with the 10%
  derate that sign-off applies to such views
- a macro setup time of 50 ps, a flop clock-to-output of 50 ps and a flop setup of
  25 ps
- 5% OCV on every cell and wire delay of the data path, and 10 ps for the clock paths,
  whose launch and capture ends share the tree down to the unit's branch
- 25 ps of setup uncertainty, which leaves 888.9 - 25 = 863.9 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Gate levels
     - Estimate (ps)
     - Slack (ps)
   * - 1
     - macro clock-to-output (240), wire to the channel (30), key offset add (4
       levels), select decode and fan-out (3), 32:1 byte select (5), flop setup. The
       bank mux runs in parallel on a registered row bit.
     - 12
     - 495 to 621
     - 369 to 243
   * - 2
     - flop clock-to-output, length shift (3), mask (1), scale (2) and base add (5),
       local wire (20). The four ternary compares, first-hit priority and next-state
       mux (8 levels) run in parallel.
     - 11
     - 282 to 397
     - 582 to 467
   * - 3
     - flop clock-to-output, offset add and range check (5), row and bank address
       (2), grant mux (3), address drive (2), wire to the column's farthest macro
       (80), macro setup
     - 12
     - 386 to 512
     - 478 to 352

For example, stage 1 at 25 ps a gate is 240 + 1.05 x (30 + 12 x 25) + 25 + 10 = 621 ps.
All three stages are estimates, because two of them start or end at a macro pin. The
placed figures, reported by stage, are in the trial netlist record in runs/.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, because the filter
stage and the MAC share the clock spine at the same insertion delay. The ingress input
delay of 355 ps leaves 888.9 - 355 - 25 = 509 ps from the pin to the ingress register,
which is placed at the west edge. The egress output delay of 445 ps leaves 419 ps from
the egress register's clock pin to the east edge. The APB ports have 2.0 ns each way
of the 5.0 ns ``pclk`` period.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells are LVT by default. SLVT is used only on critical paths and in the clock tree,
and makes up at most 25% of the cells.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (cells)
   * - Parse units, 4 x 4,500, each with its 512-bit beat holding register
     - 18,000
   * - Data path, with about 4,600 flops in its 576-bit stages, shifter, mask,
       checksum and patch
     - 25,000
   * - Resolver, with a hand-off buffer of about 2,200 flops
     - 5,500
   * - Ingress, root step and dispatch
     - 2,500
   * - APB bridge and crossings
     - 1,500
   * - Total
     - 52,500

``NUM_PARSE_UNITS`` is the sizing parameter. It stays at 4 unless the first synthesis
runs well above 50,000 cells, and it never exceeds 4. Three units would save about
4,500 cells but raise the window-bank loads above to 0.88, 1.00 and 0.90, which leaves
no spare slot for 69-byte traffic, and the schedule run in runs/parse_schedule.rst
misses its gate with three units. The first synthesis's cell count is in runs/.

Floorplan
---------

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_64x256``
     - window banks 0 and 1 and state table of each unit, mask profile
     - 13
     - 33.25 x 46.80
     - 13 x 1,556.1 = 20,229.3
   * - ``fakeram_256x64``
     - policy entries 0 to 255 and 256 to 511
     - 2
     - 16.72 x 42.00
     - 2 x 702.2 = 1,404.5
   * - ``fakeregfile_64x64``
     - delay FIFO
     - 9
     - 8.36 x 28.00
     - 9 x 234.1 = 2,106.7
   * - Total
     -
     - 24
     -
     - 23,740.5

Outline
~~~~~~~

Utilization is counted as the placer and the sign-off figure count it, standard cells
(taps included) and macros over the core area. At the starting utilization of 52% and
an aspect ratio of 1.6 to 1, the outline follows from

::

   core area  A = (cell area + macro area) / 0.52
   die        W = 1.6 x H, with (W - 2mx) x (H - 2my) = A

where ``W`` and ``H`` are the die width and height and ``mx`` and ``my`` are the
core margins at the east and west and at the north and south edges. The estimate takes 52,500 cells at about 0.16 um2 each, or 8,500 um2. About
a quarter of them are scan flops of 0.36 um2 (``SDFHx1`` is 1.35 x 0.27 um) and the
rest average about 0.09 um2. The core is then (8,500 + 23,740) / 0.52 = 62,000 um2,
about 315 x 197 um, and the die is larger by the margins. These numbers are fixed
from the first synthesis at RTL freeze.

Arrangement
~~~~~~~~~~~

The kit's macros have all their pins on one vertical edge, on M4. Each parse unit's
three ``fakeram7_64x256`` macros form a column 3 x 46.8 = 140.4 um tall. The units
form two mirrored pairs (units 0 and 1, units 2 and 3) whose pin edges face a common
channel with the pair's logic. A channel holds two units' logic, about 9,000 cells or
1,440 um2, which is 10 um of solid cells over the column height and about 20 um at
half density.

The unit columns leave 197 - 140.4 = 56.6 um of core height, which is the south band.
FIFO columns of two macros (56 um) under the units would fill the band and leave no
room for keep-outs, the window-write bus or the APB bridge. The nine FIFO macros
therefore stand in the west region beside the ingress registers, in two columns of
five and four (140 um and 112 um tall) whose pin edges face the ingress and FIFO read
logic between them. The
profile and policy macros sit in the east half of the south band, beside the mask and
patch stages that they serve, with the resolver logic above them in the east region.
The profile macro is 46.8 um tall and leaves about 4.9 um above and below it in the
band.

::

                                              clk, rst_n
      +-------------+-------------------------+-------+-------------------------+-----------+
      | FIFO  ingr. | U0     U0+U1     U1     | clk   | U2     U2+U3     U3     | resolver  |
      | 5+4   regs, | 3 x    channel   3 x    | trunk | 3 x    channel   3 x    | logic     |
      | 64x64 root, | 64x256 >logic< 64x256   |       | 64x256 >logic< 64x256   |           |
      | cols  disp. |                         |       |                         |           |
      |       FIFO  | window-write bus  ------------------------------>         |           |
      |       read  +----------------------------------------------+------------+-----------+
      |             | FIFO register, window, shifter, mask,        | profile,   | patch,    |
   in |             | checksum  -------------------------->        | policy x 2 | egress    | out
      +-------------+----------------------------------------------+------------+-----------+
                                          APB bridge, scan

The ingress registers drive a 512-bit window-write bus east along the bottom of the
unit columns into both pair channels. The FIFO's 576-bit read data runs east through
the south band to the egress registers at the east edge, which is the longest and most
congested route of the block. Signals may cross macros on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
   * - ``clk``, ``rst_n``
     - north, middle
     - 2
   * - ingress stream
     - west
     - 530
   * - egress stream
     - east
     - 521
   * - APB, with ``pclk`` and ``presetn``
     - south
     - 90
   * - scan
     - south
     - 17

The ingress and egress buses are placed in the same bit order over the same span of
height, so that bit ``i`` of ``out_data`` is level with bit ``i`` of ``in_data``. At
one pin every fourth M4 track (0.192 um) the ingress group takes about 102 um of its
edge. It sits on the lower part of the west edge, next to the window-write bus and the
FIFO, and the egress group faces it on the east edge, level with the south band and
the lower part of the resolver region. The south edge holds 107 pins over 315 um.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Sinks
   * - ``clk``
     - north, middle
     - 888.9 ps
     - 5.0 ns, in phase with ``pclk``
     - every core flop and the 33 macro clock pins
   * - ``pclk``
     - south
     - 5.0 ns, asynchronous to ``clk``
     - 5.0 ns, in phase with ``clk``
     - APB bridge and its synchronizers

The macro clock pins are 13 + 2 + 9 x 2 = 33, because each two-port FIFO macro has a
read and a write clock. They hang on the same tree as the flops. Insertion delay must
be at most 350 ps and skew at most 80 ps at SS, to every flop and every macro clock
pin.

``clk`` is carried from its pin on a planned trunk with a non-default rule, south on
M7 through the channel between the two unit pairs and across on M6 to the pair
channels, the resolver, the west region and the south band. The tree builder then
drives the sinks of each region from the trunk. The longest route from the pin is
about half the width plus the height, 157 + 197 = 354 um. The measured insertion
delay and skew are in runs/.

Clock gates are instantiated only through ``hme_clock_gate`` and two-flop
synchronizers only through ``hme_sync_bit``. The APB crossing is the request and
acknowledge handshake of the micro-architecture. Its qualified data paths are bounded
to one ``clk`` period in both directions.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously. Each is sampled by an
``hme_reset_sync`` in its clock domain, on both edges, so assertion and release
both reach the logic at one clock edge. The cycle-exact behaviour is in the interface
specification, section Resets. No flop in the block has an asynchronous reset, since
the kit's scan flops have none, so the clock must run while a reset is asserted.

The synchronizer output is timed as an ordinary path of one cycle to every flop that
takes the reset. Only control state needs it (valid bits, contexts, pointers and
counters). Data registers and SRAM contents keep their values, which is why the FIFO
read side is held invalid until 31 writes have completed after a core reset.

Power
-----

The standard-cell rows have VDD and VSS rails on M1 and M2. Straps join the rails to a
mesh on M8 and M9, and grids over each macro connect its M4 power pins to the mesh.
Signals stay on M1 to M7, and M8 and M9 carry power only.

Static IR drop is judged at the workload's power with the macro power below added, and
must stay within 3% of the supply on each rail. The cell power comes from the workload
run and is in runs/.

.. list-table::
   :header-rows: 1

   * - Macro
     - Assumed power (mW)
     - Count
     - Total (mW)
   * - ``fakeram7_64x256``
     - 2.0
     - 13
     - 26.0
   * - ``fakeram_256x64``
     - 1.5
     - 2
     - 3.0
   * - ``fakeregfile_64x64``
     - 1.0
     - 9
     - 9.0
   * - Total
     -
     - 24
     - 38.0

The supplies are fed at a few points on the M9 mesh that stand for the chip's bumps,
not over every strap. Note that the technology LEF gives M8 and M9 no resistance. The
reported drop is therefore that of the rails, straps and vias below M8, the position
of the feed points does not change it, and the drop in the mesh itself is not checked.

Test
----

The block has full scan in eight balanced chains, stitched in placement order. Every
flop is an ``SDFH`` scan flop, and every clock gate is an ``ICG`` cell whose test
enable is driven by ``scan_en``, so gated flops shift. In mode ``shift`` both clocks
run at 5.0 ns in phase. Where a chain passes between ``pclk`` and ``clk`` flops, a
lockup latch that is transparent while the clock is low follows the last flop of the
first domain.

A chain may pass through a synchronizer from its first stage to its second, but never
ends on a first stage. The first stage must drive only the second, and a ``scan_out``
pin behind it would carry an unsynchronized sample out of the block.

``scan_in``, ``scan_out`` and ``scan_en`` are on the south edge, and ``scan_out`` is
tied low until the chains are stitched. The macros are not in the chains and the block
has no memory self-test. The project's own scan check is a shift simulation through
every chain. Chain lengths are in runs/.

RTL freeze
----------

The RTL is frozen at commit 53ddf95. The twelve bench runs, coverage (99.3% of lines,
98.2% of branches) and the mutant bars pass on it, the Python reference model agrees
with it on all 57 cross-check vectors, and its synthesized netlist passes every
gate-level run. From here on an RTL change needs a reason from a report, a review or a
failing test, stated in its commit message.

The outline follows from the frozen RTL's synthesis by the formula in Outline, with
11,225.9 um2 of standard cells and 23,740.5 um2 of macros at 52%. It is written into
the flow's settings as fixed numbers and joins the sign-off limits.

============ ===================== ============ ==========
Outline      Width x height (um)   Area (um2)   Aspect
============ ===================== ============ ==========
Core         328.320 x 205.200     67,371.3     1.6000
Die          335.232 x 209.520     70,238.8     1.6000
============ ===================== ============ ==========

The die adds a margin of 2.16 um at the north and south edges and 3.456 um at the
east and west edges. The starting utilization is 51.9%.

The outline was first frozen with a margin of 2.16 um on every side, which made the
core 1.6 to 1 but the die 332.640 x 209.520 um, or 1.588 to 1. The requirements fix
the outline, which is the die, at 1.6 to 1. The core and the placement inside it were
kept, and the east and west margins grew by 1.296 um (three sites) each, so the die
reaches 1.6 to 1 exactly while the utilization stays at 51.9%. The sign-off limits
hold the die's area (68,500 to 70,500 um2) and aspect (1.595 to 1.605) as goals, and
the floorplan check holds both.
Coverage has joined the CI sign-off run.
