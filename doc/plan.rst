Tucuman-HME plan
================

Tucuman-HME is one flat block on ASAP7 with a single core clock of 1.125 GHz
(888.9 ps). It holds about 50,000 standard cells and 24 SRAM macros, and takes one
512-bit beat a cycle from the filter stage to the egress MAC at a fixed latency of 40
cycles. The behaviour at the ports is specified in the Tucuman-HME interface
specification, and the units and their cycle plan in the Tucuman-HME
micro-architecture. A speed grade of the same block for a core clock of 1.2 GHz is
planned in section Speed grade.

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

The standard-cell rows have VDD and VSS rails on M1 and M2. Straps on M5, M6 and M7
carry their current up to a mesh on M8 and M9, which the chip's bumps feed from above,
and grids over the macros join each macro's M4 supply bars to the same straps. Signals
stay on M1 to M7, and M8 and M9 carry power only. On the core's strap layers the VDD
and VSS straps alternate at even spacing, and each pitch below is that of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - core
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - core
   * - M9
     - vertical
     - 2.0
     - 6.0
     - core, block pins
   * - M5
     - vertical
     - 0.12
     - 2.16
     - over the 64x256 and 256x64 macros
   * - M5, M6, M7
     - vertical, horizontal, vertical
     - 0.216, 0.288, 0.544
     - 2.16, 2.7, 2.16
     - over the delay FIFO macros

Static IR drop is judged at the workload's power at the typical corner (0.7 V) and
must stay within 3% of the supply, 21 mV, on each rail. Sign-off adds the assumed
macro power below to the power that each macro's own timing view gives on the
workload, and it judges the drop with its own layer resistances.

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

The supplies are fed from a bump array of 43.2 um pitch, centered on the die, with VDD
and VSS bumps alternating in both directions. Each net has 20 bumps, one for every
3,732 um2. Each bump feeds the mesh over its 16 um pad, at every crossing of its own
net's M8 and M9 straps under it (``[power]`` of the sign-off configuration). The
analysis below first fed each bump at a single point, the crossing nearest its site.

Current
~~~~~~~

The current by region below comes from the placed layout of this grid (placement
repair stage), with the activity of the testbench's workload run (2,800 frames in
12,390 cycles) at the typical corner and with estimated wires. The workload ran on the
netlist of the previous placement, so 2.4% of this layout's pins had no activity of
their own and took a propagated one. The clock tree is not built at that stage. The
sign-off power check of this layout, routed, counted 178.0 mW, so the tree and the
extracted wires add about 5%.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Power (mW)
     - Current (mA)
     - Density (uA/um2)
   * - each ``fakeregfile_64x64``
     - 234
     - 6.37 + 1.0
     - 10.5
     - 45.0
   * - each ``fakeram_256x64``
     - 702
     - 3.16 + 1.5
     - 6.7
     - 9.5
   * - each ``fakeram7_64x256``
     - 1,556
     - 3.21 + 2.0
     - 7.4
     - 4.8
   * - cells of the ingress channel
     - 2,263
     - 2.67
     - 3.8
     - 1.7
   * - all other cells
     - 41,368
     - 23.70
     - 33.9
     - 0.8
   * - block
     - 67,371
     - 169.8
     - 242.5
     - 3.6

The delay FIFO macros dominate. Their view gives 6.4 mW each, most of it the clock
power of their two ports, so the nine of them draw 95 mA, 39% of the block's current,
from 3% of the core. Together with the channel between them they draw about 100 mA
from the west 5,100 um2, five times the block's mean density. The densest cells, in a
10.8 um square of that channel, reach 3.5 uA/um2. Clock gates are the one exception at
placement, since each still drives its whole gated tree.

Resistance
~~~~~~~~~~

The kit gives each layer's resistance per micron at its minimum width, and each via's
per cut (the platform's setRC.tcl). The flow takes M8 and M9 from the extraction
rules, since the kit gives them none. Sign-off takes 10 ohm/um for both, 19% more than
the rules on M8 and 12% more on M9, and every figure here uses sign-off's value.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit (ohm/um)
     - Sheet (ohm/sq)
     - Strap (ohm/um)
   * - M1, M2 rails (0.018 um)
     - 70.4, 46.2
     - 1.27, 0.83
     - 27.9 in parallel
   * - M5 (0.12 um, 0.216 um)
     - 19.3
     - 0.46
     - 3.86, 2.14
   * - M6 (0.288 um)
     - 11.9
     - 0.38
     - 1.32
   * - M7 (0.544 um)
     - 12.5
     - 0.40
     - 0.74
   * - M8, M9 (2.0 um)
     - 8.4, 8.9 (sign-off 10)
     - 0.40
     - 0.20

Cuts of V1 to V3 have 17.2 ohm, of V4 and V5 11.8 ohm, of V6 and V7 8.2 ohm and of V8
6.3 ohm. Per crossing, as the analysis models the arrays, the stack from an M2 rail
to an M5 strap has 21 ohm (V2, V3 and V4 at 6.3, 9.1 and 6.0), V5 under a 0.288 um M6
strap has 0.76 ohm for two bars, V6 about 0.3 ohm and V7 and V8 under 0.05 ohm.

Drop budget
~~~~~~~~~~~

A strap of width ``w`` at pitch ``p`` that the layer above taps every ``L`` carries
the current of a ``p x L`` tile, and between two taps it drops at most
``J p L^2 R / (8 w)``, where ``J`` is the current density and ``R`` the sheet
resistance. A strap end of length ``c`` beyond its last tap drops
``J p c^2 R / (2 w)``. A via level drops its tile's current times its resistance per
crossing. The table gives these terms at the two densest loads, with the grid above.

.. list-table::
   :header-rows: 1

   * - Level
     - Delay FIFO macro, 45 uA/um2 (mV)
     - Channel cells, 3.5 uA/um2 (mV)
     - Budget (mV)
   * - rails and V1, 5.4 um between M5 straps
     -
     - 0.2 (0.8 at a rail end)
     - 1.0
   * - V2 to V4, or V4 onto the macro bars
     - 0.2
     - 0.2
     - 0.5
   * - M5
     - 0.2
     - 1.1
     - 1.5
   * - V5
     - 0.1
     - 0.2
     - 0.3
   * - M6
     - 0.1
     - 0.7
     - 1.0
   * - V6
     - 0.1
     - 0.1
     - 0.3
   * - M7, tapped every 6.0 um by M8
     - 0.3
     - 0.1
     - 0.5
   * - V7, V8
     - 0.1
     - 0.1
     - 0.2
   * - M8 and M9 mesh
     -
     -
     - 12.0
   * - Total
     -
     -
     - 17.3

Below M8 the grid holds each load to about 3 mV, which leaves 12 mV of the 21 mV to
the mesh with 3.7 mV of margin. In the mesh the current of each bump spreads from a
single point. M8 and M9 are therefore as wide (2.0 um, the limit) and as close (1.0 um
spacing, the limit for wide straps) as the rules allow, which gives each net a third
of each layer and 1.2 ohm/sq in each direction. With M8 at 6.0 um, an M7 strap carries
its current for 3 um at most, so M7 needs no more than a 10.8 um pitch, where it takes
about an eighth of the layer's tracks. The delay FIFO macros would overload the core
straps. Their own grid puts M5, M6 and M7 straps over them close enough that no strap
carries their current more than about 1.4 um, and its M7 straps, half of the layer
over the macros, also add to the mesh where it is most loaded.

The spreading from a bump of current ``I`` out to radius ``r`` is about
``I R_m ln(r / r_0) / (2 pi)`` for a mesh of ``R_m`` ohm/sq and a feed of radius
``r_0``. The west 5,100 um2 are fed mostly by the four nearest bumps of each net, at
about 25 mA each. With ``R_m`` of 1.2 ohm/sq, a feed of 1 um and 40 um to the farthest
FIFO macro, that gives about 18 mV, more than the mesh's share. The drop is therefore
set by the single feed point of each bump, and the north-west FIFO macro, 45 um and
51 um from the nearest VSS bumps, is the worst place of the placed block.

The ingress and FIFO write registers fill the channel between the FIFO columns, over
the densest supply current. Global placement caps the cell density there at 30%, so
that registers which need not face the FIFO pins move out. Of the 1,024 ingress data
registers, 114 went below the east FIFO column and 150 toward the window banks of
units 0 and 1, which they write. The channel's registers fell from 1,143 to 777 and
its cell power from 4.0 to 2.7 mW. A cap of 20% gained 0.02 points of drop and cost
27 ps of setup slack.

Measured drop
~~~~~~~~~~~~~

Each grid was judged at placement with OpenROAD's static analysis (analyze_power_grid)
on the current above, with sign-off's resistances and with a single source at each
bump point of the configuration. The layout of this grid was then routed, and the
sign-off power and IR checks alone were run on it. The drop rests on the macros' own
views and the assumed macro power, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layout
     - VDD
     - VSS
   * - previous grid (M7 at 21.6 um, M8 and M9 of 1.6 um at 43.2 um)
     - previous placement
     - 19.4%
     - 19.6%
   * - M8 and M9 of 1.6 um at 5.4 um, the rest as before
     - previous placement
     - 8.1%
     - 7.7%
   * - as above, with M5 at 5.4 um and a delay FIFO grid of M6 at 5.4 um and M7 at
       4.32 um
     - previous placement
     - 4.3%
     - 4.8%
   * - this grid
     - previous placement
     - 3.0%
     - 3.4%
   * - this grid, with the channel cap
     - placement repair stage
     - 2.95%
     - 3.34%
   * - this grid, with the channel cap, sign-off checks
     - routed, 178.0 mW
     - 3.13% (21.9 mV)
     - 3.56% (24.9 mV)

Sign-off finds its worst points on the clock buffers of the delay FIFO macros, on the
east side of the ingress channel (x 26.8 um, y 172.8 um for VSS). With a source on
every M9 crossing the placed layout drops 1.1% at most, and 1.5% on VDD at a clock
gate, so about 16 mV of the worst drop lies in the mesh, against its budget of 12 mV.
With each bump fed over a 16 um pad instead of at one point the drop is 1.8% and 2.0%.
Neither a core M7 pitch of 5.4 um (2.86% and 3.21%) nor the bump array moved 9 um west
over the FIFO column (2.71% and 3.17%) brings VSS under 3%.

With one point a bump both rails miss 3% at sign-off. What limits the drop then is
the spreading of each bump's current from a single point through M8 and M9, which are
already at their widest and closest, around the 100 mA that the delay FIFO draws from
the west edge. A real bump does not feed the mesh at a point. Its pad, about 16 um
across at this pitch, meets every strap of its net under it, so the configuration now
feeds each bump at every crossing of its net's M8 and M9 straps within its pad, 9
points a bump and 180 a net (``scripts/bump_points.py``). On the routed layout of
commit 1909f3f the sign-off checks then read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 2.05% (14.3 mV)
     - ``clock_macro_buffer_10`` at x 27.1 um, y 142.3 um
   * - VSS
     - 2.25% (15.7 mV)
     - ``clock_macro_buffer_5`` at x 26.8 um, y 112.3 um

Both lie in the ingress channel beside the delay FIFO, at 178.3 mW. The deck's spacing
checks of the 2.0 um M8 and M9 straps are part of sign-off's drc check, which the
whole runs in runs/ record.

Test
----

The block has full scan in eight balanced chains, stitched in placement order and
ordered again by clock leaf once the clock tree stands, so that most links join flops
of one leaf. Every flop is an ``SDFH`` scan flop, and every clock gate, those of the
RTL and those that synthesis infers on enable registers, is an ``ICG`` cell whose test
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

Speed grade
-----------

The speed grade ``tucuman_hme_1g2`` is a third level of the block, for a board whose
clock spine runs at 1.2 GHz. It carries the released function, which is the frozen RTL
with the fill-byte patch, and it is synthesized and laid out afresh at a core period
of 833.3 ps rather than made as an ECO on a routed database. Its testbench is that of
the ECO level, the locked testbench with the fill-byte testbench patch. The grade adds
no change of its own to the frozen and the ECO level.

Drop-in terms
~~~~~~~~~~~~~

The grade drops into the place of the 1.125 GHz levels. It keeps their outline of
335.232 x 209.520 um, the pins of release 1.0's pin list with their order and
positions, the 24 macros, the modes ``func`` and ``shift``, the eight scan chains and
the fixed latency of 40 cycles. Its sign-off limits hold the die width and height
themselves, not only the die's area and aspect, so a smaller layout cannot pass. The
pin comparison against release 1.0's pin list runs on the grade's final DEF.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 833.3 ps
     - 5.0 ns, in phase with ``pclk``
   * - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 5.0 ns, in phase with ``clk``

The rest of the timing setup is that of the 1.125 GHz levels. Setup uncertainty is
25 ps and hold uncertainty 8 ps, every cell and wire delay of the data path takes 5%
OCV, and the SRAM macros' typical-only views take the 10% derate that sign-off applies
to them. The crossings between ``clk`` and ``pclk`` and the paths from ``rst_n`` and
``presetn`` are bounded by one core period, 833.3 ps, in both modes.

The clock tree has the same limits of 350 ps of insertion delay and 80 ps of skew at
SS, to every flop and macro clock pin. The project holds the grade to its own targets
of 320 ps and 55 ps, as it held release 1.1.

Port budgets
~~~~~~~~~~~~

The port budgets stay as they are in picoseconds, because the filter stage and the
MAC keep their own. The ingress input delay of 355 ps leaves the core
833.3 - 355 = 478.3 ps to capture the ingress data, and the egress output delay of
445 ps leaves 833.3 - 445 = 388.3 ps from the egress registers' clock pin to the
pins. Both are 55.6 ps less than at 1.125 GHz. With the 25 ps of setup uncertainty
taken off, as section Ports counts them, 453.3 ps and 363.3 ps remain, against 509 ps
and 419 ps at 1.125 GHz. The APB ports keep 2.0 ns each way of the 5.0 ns ``pclk``
period.

Timing at 833.3 ps
~~~~~~~~~~~~~~~~~~

Every setup check on ``clk`` loses 55.6 ps of the cycle. In the release 1.1 run
(Releases, section Release 1.1) the worst setup slack in mode ``func`` at SS was
+51.6 ps on the frozen level, into the parse loop's key select
(``gen_unit[1]...select_key``), and +37.8 ps on the ECO level, into the patch stage
(``u_datapath.patch[4]``). Of the 863.9 ps left after the uncertainty those paths
take 812.3 ps and 826.1 ps. At 833.3 ps 808.3 ps are left, so they miss by 4.0 ps and
17.8 ps. The egress ports keep about +139 ps, since the parent read +194.5 ps of
egress setup at SS on the views of release 1.1 (Hand-off views read back into a
parent, section Views of release 1.1).

The parse loop thus needs 4.0 ps, the patch stage 17.8 ps and the egress ports
nothing. Every endpoint with less than +55.6 ps of setup slack at release 1.1 is
counted as failing at 1.2 GHz, wherever it lies. The baseline timing of release 1.1's
layouts at 833.3 ps lists them (the speed grade's run record, section Baseline), and
synthesis and layout at the grade's period start from that list.

Cells are LVT by default, and SLVT makes up at most 25% of the cells, as at
1.125 GHz.

Floorplan and power
~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the grade's cells must fit the core of the 1.125 GHz levels.
The starting utilization is 52%, and the floorplan check allows it 1 point either way.
The grade's cells may therefore grow by about 5% over those of the 1.125 GHz ECO
level, and no more. Signals stay on M1 to M7, and M8 and M9 carry power only.

Static IR drop must stay within 3% of the supply on each rail, as at 1.125 GHz. The
macro power that sign-off assumes is that of section Power scaled by the clock, by
1.2 / 1.125, and rounded up.

.. list-table::
   :header-rows: 1

   * - Macro
     - At 1.125 GHz (mW)
     - Scaled (mW)
     - Assumed (mW)
     - Count
     - Total (mW)
   * - ``fakeram7_64x256``
     - 2.0
     - 2.133
     - 2.14
     - 13
     - 27.82
   * - ``fakeram_256x64``
     - 1.5
     - 1.600
     - 1.60
     - 2
     - 3.20
   * - ``fakeregfile_64x64``
     - 1.0
     - 1.067
     - 1.07
     - 9
     - 9.63
   * - Total
     -
     -
     -
     - 24
     - 40.65

Constraints
~~~~~~~~~~~

The core period is one variable of the constraints. The mode files set it to
888.9 ps unless a level's period file has set it first, and the clock ``clk``, the
bounds of the crossings and the bounds of the resets all take it. The grade's period
file sets 833.3 ps and is read ahead of each mode's constraints wherever the grade is
timed, in synthesis, in every layout step, in the views and in the grade's sign-off
modes. The 1.125 GHz levels read the same files with the same effect as before, so
one set of constraints serves all three levels.

RTL changes
~~~~~~~~~~~

The grade starts from the released function unchanged. The RTL is changed for timing
only when a path report of the grade asks for it, and then as a patch of the grade's
own, applied after the fill-byte patch to the grade's copy of the sources. The frozen
RTL, the fill-byte patch and both released levels stay as they are. A change applied
to every level instead would break the fill-byte patch, which applies without fuzz,
and reopen both signed-off levels. No such patch exists yet.
