Parse schedule run
==================

The parse units keep the scheduling rules of the Tucuman-HME plan unchanged. The run
below meets the plan's gate (worst slip at most 6 cycles, no drop, on every traffic
set with four units), so no rule was changed. The cycle model had to fix the points
that the plan leaves open, and the parse unit's RTL must follow them:

- A step needs beat 1 when its frame has a second beat and the step's header starts
  at byte 32 or later, because it then reads row 2 or 3. It can issue at the edge
  after the beat 1 write.
- At each edge a unit's banks serve the first of the following that is present:

  1. a beat 0 write
  2. the held beat, when a new beat 1 arrives for the same unit (the new beat then
     takes the holding register)
  3. the held beat, when its own context has a due step that needs it
  4. the due step of least slack
  5. the held beat
  6. the arriving beat 1

  A beat 1 that arrives while a step takes the slot goes into the holding register.
- Slack assumes that every context may still need all seven steps. Due steps are
  therefore ordered by the cycle of ``in_sop`` plus three for each step already
  issued, and ties go to the older frame.
- A held beat whose context has ended (leaf or incomplete) is discarded, not
  written. Writing it would overwrite the window of the next frame that takes the
  context.
- The leaf step writes its hand-off entry and frees its context two edges after it
  issues, so the latest write is at edge 32. A context freed at an edge can be taken
  by a frame whose first beat is on the pins in the cycle that follows that edge.
- Dispatch ties between units with equally few busy contexts go to the lowest unit
  number.

Command
-------

The Makefile runs the model on one core::

    python3 model/schedule.py --packets 100000

It prints one line per set and unit count and exits with status 1 when any set misses
the gate with four units. The full run takes about 65 seconds. Frame starts follow the
line rate exactly: each frame starts at the earliest cycle that keeps the bytes sent
before it, counting 20 bytes of preamble and gap per frame, within 400/9 bytes a
cycle.

Traffic
-------

Every set has 100,000 frames and uses header stacks built from Ethernet (14 bytes),
802.1Q tags (4), MPLS labels (4), IPv4 (20), IPv6 (40), UDP (8), TCP (20) and VXLAN (8),
chosen at random among the stacks of the required depth whose headers end before the
FCS. Seeds are fixed, so the run repeats exactly.

.. list-table::
   :header-rows: 1

   * - Set
     - Frames
   * - uniform-64
     - 64 bytes, five headers
   * - uniform-69
     - 69 bytes, five headers
   * - uniform-128
     - 128 bytes, eight headers
   * - periodic-64
     - one 128-byte eight-header frame, then four 64-byte five-header frames
   * - periodic-69
     - one 128-byte eight-header frame, then four 69-byte five-header frames
   * - random-envelope
     - 30% 64 bytes, 30% 69 to 127 bytes (both up to five headers), 25% 128 to 256
       bytes and 15% 257 to 1518 bytes (both up to eight headers). Half the frames
       carry the deepest stack allowed.
   * - random-short
     - 40% 64 bytes and 30% 69 to 127 bytes with five headers, 30% 128 to 160 bytes
       with eight headers
   * - random-half
     - 50% 69 bytes with five headers, 50% 128 bytes with eight headers, in random
       order

Results
-------

Slip is the number of cycles by which a step issues after its edge in a parse without
slip (4, 7, 10 and so on), so it accumulates over a frame's steps. Wait is the largest
single delay of a step past the edge at which it became due. Last is the latest edge
at which a frame's last step issued (30 is the limit). Drops count frames that found
no free context and frames refused because 20 frames had started in the 32 cycles
before them (the interface specification's hand-off limit). Busy is the peak of busy
contexts in each unit, and load is the share of cycles in which a unit's banks did a
write or a step.

Four parse units:

.. list-table::
   :header-rows: 1

   * - Set
     - Slip
     - Wait
     - Last
     - Drops
     - Incomplete
     - Busy per unit
     - Busy in all
     - Hand-off peak
     - Load per unit
   * - uniform-64
     - 3
     - 2
     - 16
     - 0
     - 0
     - 3 3 2 2
     - 10
     - 10
     - 0.83 0.62 0.60 0.60
   * - uniform-69
     - 3
     - 3
     - 16
     - 0
     - 0
     - 3 2 2 2
     - 9
     - 9
     - 0.75 0.75 0.75 0.75
   * - uniform-128
     - 1
     - 1
     - 23
     - 0
     - 0
     - 2 2 2 2
     - 8
     - 3
     - 0.68 0.68 0.68 0.68
   * - periodic-64
     - 3
     - 2
     - 24
     - 0
     - 0
     - 3 3 2 2
     - 10
     - 9
     - 0.77 0.64 0.62 0.63
   * - periodic-69
     - 4
     - 3
     - 26
     - 0
     - 0
     - 3 3 2 2
     - 10
     - 9
     - 0.85 0.70 0.70 0.67
   * - random-envelope
     - 3
     - 2
     - 25
     - 0
     - 0
     - 3 3 2 2
     - 10
     - 12
     - 0.36 0.28 0.22 0.17
   * - random-short
     - 5
     - 3
     - 27
     - 0
     - 0
     - 3 3 3 2
     - 11
     - 10
     - 0.70 0.64 0.59 0.51
   * - random-half
     - 6
     - 3
     - 28
     - 0
     - 0
     - 3 3 3 2
     - 11
     - 9
     - 0.80 0.71 0.67 0.62

The gate is met, with no margin left on random-half. Its worst frames are 128-byte
eight-header frames sent to unit 0 right behind two other frames, because dispatch
ties always favour unit 0. The loads show the same bias. Averaged over the units,
the loads of the uniform sets agree with the plan's window-bank table (0.66, 0.75 and
0.68). Busy contexts peak at 11 of 16 and the hand-off buffer at 12 of its 20
entries.

Three parse units:

.. list-table::
   :header-rows: 1

   * - Set
     - Slip
     - Wait
     - Last
     - Drops
     - Incomplete
     - Verdict
   * - uniform-64
     - 4
     - 3
     - 17
     - 0
     - 0
     - pass
   * - uniform-69
     - 12
     - 7
     - 25
     - 12
     - 0
     - fail
   * - uniform-128
     - 5
     - 3
     - 27
     - 0
     - 0
     - pass
   * - periodic-64
     - 9
     - 8
     - 30
     - 0
     - 16
     - fail
   * - periodic-69
     - 14
     - 8
     - 30
     - 0
     - 585
     - fail
   * - random-envelope
     - 5
     - 3
     - 27
     - 0
     - 0
     - pass
   * - random-short
     - 8
     - 6
     - 30
     - 0
     - 0
     - fail
   * - random-half
     - 13
     - 8
     - 30
     - 9
     - 443
     - fail

With three units the 69-byte sets load each unit to 1.00 and the gate fails on five of
the eight sets, with drops on three. ``NUM_PARSE_UNITS`` = 3 does not keep the
envelope under these rules.

Dispatch ties
-------------

``--tie-break rotate`` gives a tie to the first unit after the one chosen last. It was
run on the same sets and is not adopted, because the gate holds without it. It
balances the loads to within 0.01 and restores some margin.

.. list-table::
   :header-rows: 1

   * - Set
     - Slip, 4 units, lowest
     - Slip, 4 units, rotate
     - 3 units, lowest
     - 3 units, rotate
   * - uniform-64
     - 3
     - 1
     - pass
     - pass
   * - uniform-69
     - 3
     - 1
     - fail
     - pass
   * - uniform-128
     - 1
     - 1
     - pass
     - pass
   * - periodic-64
     - 3
     - 2
     - fail
     - pass
   * - periodic-69
     - 4
     - 2
     - fail
     - pass
   * - random-envelope
     - 3
     - 3
     - pass
     - pass
   * - random-short
     - 5
     - 4
     - fail
     - fail
   * - random-half
     - 6
     - 5
     - fail
     - fail

Failing input
-------------

Traffic outside the envelope makes the gate fail. 64-byte frames with eight headers
(Ethernet, six MPLS labels and IPv4) at line rate need 1.06 bank operations a cycle in
each unit::

    python3 model/schedule.py --packets 100000 --set beyond-64-eight

    beyond-64-eight      4   100000    11     8    30  5577  6332 4 4 4 4      16       4  0.99 0.99 0.99 0.98  FAIL
    gate missed with 4 units: beyond-64-eight

The command exits with status 1.

Not covered
-----------

The model schedules by header offsets alone. It does not read a state table, so the
rule that every byte a step reads lies below the frame length is not applied, and the
stacks are chosen to satisfy it. APB table accesses take only idle bank cycles and
were not modelled. Interface errors and resets were not modelled.
