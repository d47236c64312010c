Tucuman-HME interface specification
===================================

Tucuman-HME is the packet slicing and header masking engine of one 400GbE port of a
visibility packet broker. It sits between the filter stage, which tags every frame
with a policy number, and the egress MAC, which regenerates the FCS. Each frame is
parsed with a programmable parse graph, and its policy entry then decides which byte
ranges are masked, where the frame is truncated and which range is stripped. Lengths
and checksums that these edits make wrong are patched on the way out. Every frame
leaves exactly 40 core cycles after it enters, so the block never stalls and never
reorders.

This document states what is seen at the ports and registers, fully enough to verify
the block from. The parse scheme follows "Programmable semantic parsing approach for
mimic arbitration" (Journal on Communications, 2020), sections 3 and 4: a type key is
matched per layer, next-header and length pointers run along the frame, stacked labels
loop without a new match, and a leaf ends the parse.

Conventions
-----------

Byte 0 of a beat is ``data[7:0]`` and byte ``i`` is ``data[8i+7:8i]``. Byte ``n`` of a
frame is byte ``n mod 64`` of its beat ``n / 64``. Fields of more than one byte are
big-endian, so the 16-bit field at byte ``n`` is ``{byte n, byte n+1}``. Frames carry
their 4-byte FCS field, which the egress MAC overwrites. A frame of ``L`` bytes takes
``ceil(L / 64)`` beats. A cycle is one period of ``clk`` (888.9 ps). Edge ``n`` of a
frame is the ``n``-th rising edge of ``clk`` after the cycle in which its first beat is
on the ingress pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_sop``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``in_eop``
     - in
     - 1
     - clk
     - last beat of a frame
   * - ``in_empty``
     - in
     - 6
     - clk
     - unused bytes at the top of the last beat, read with ``in_eop``
   * - ``in_policy``
     - in
     - 9
     - clk
     - policy number, read with ``in_sop``
   * - ``in_data``
     - in
     - 512
     - clk
     - ingress beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - egress beat valid
   * - ``out_sop``
     - out
     - 1
     - clk
     - first beat of a frame
   * - ``out_eop``
     - out
     - 1
     - clk
     - last beat of a frame
   * - ``out_empty``
     - out
     - 6
     - clk
     - unused bytes at the top of the last beat
   * - ``out_data``
     - out
     - 512
     - clk
     - egress beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs, low until the chains are stitched

Ingress stream
--------------

A beat is taken in every cycle in which ``in_valid`` is high. There is no backpressure.
The filter stage sends the beats of a frame in consecutive cycles and never exceeds
400 Gb/s, counting 20 bytes of preamble and gap for each frame. ``in_policy`` is read
with the ``in_sop`` beat and ``in_empty`` with the ``in_eop`` beat. A frame can have
any length from one byte up. A frame of one beat has ``in_sop`` and ``in_eop`` on the
same beat.

Interface errors are handled as follows, and each adds one to ``INTERFACE_ERRORS``.

- A cycle with ``in_valid`` low inside a frame (a gap) ends the frame at the beat
  before the gap, as if that beat had carried ``in_eop`` with ``in_empty`` = 0. Every
  later beat is ignored up to and including the next beat with ``in_eop``, unless a
  beat with ``in_sop`` comes first, which starts a new frame.
- A beat with ``in_sop`` inside a frame ends the open frame at the previous beat in the
  same way, and starts the new frame.
- A beat outside a frame without ``in_sop`` is ignored. Each such beat counts once.

Beats ignored after a gap are not counted again. A frame cut by an error is then
processed like any other frame of its new length.

Egress stream
-------------

Every frame that is not dropped leaves on the egress port with its first beat in the
cycle 40 cycles after its first beat was on the ingress pins, and its other beats in
the cycles that follow, one a cycle. The latency is the same for every frame. A
dropped frame leaves no beat, and ``out_valid`` stays low in the cycles that it would
have used. In every cycle with ``out_valid`` low, ``out_sop``, ``out_eop``,
``out_empty`` and ``out_data`` are zero, and ``out_empty`` is zero on every beat
without ``out_eop``. The unused bytes at the top of a frame's last beat are zero, and a
frame left with no byte at all leaves no beat and counts neither as sent nor as
dropped.

The output frame is the input frame with the strip range removed, cut to the
truncation point, with masked bytes set to the ``FILL`` byte of its policy entry and
then with lengths and checksums patched. Its last four bytes are the FCS slot that the
MAC overwrites. They carry the processed bytes at those positions and are checked like
any other byte. Frames that become shorter than 64 bytes are sent as they are, and the
MAC pads them.

Throughput is one beat per cycle. Within the envelope below no frame is dropped:

- 64-byte frames at line rate, and frames of 69 bytes and more at line rate, each with
  up to five headers in its parse;
- frames of 128 bytes and more at line rate with up to eight headers;
- any mix of these at line rate.

Frames of 65 to 68 bytes take two beats and arrive faster than one beat a cycle at line
rate, so they are outside the envelope. Outside it, frames can be dropped for lack of a
parse context or a missed parse deadline, as the parse schedule decides for each frame,
and each such frame is counted.

Parse
-----

The parse walks the frame's headers from byte 0. Each header has a state number
(0 to 63) and an offset ``h`` from the start of the frame. The first header has state
0 and offset 0. For each header the state's entry is read, and the following rules
apply in order.

1. **Fields.** The step reads the length byte at ``h + LENGTH_OFFSET`` if
   ``LENGTH_MASK`` is not zero. Unless the entry is a leaf, it also reads the 16-bit
   key at ``h + KEY_OFFSET`` and, if ``LOOP_ENABLE`` is set, the 16-bit loop field at
   ``h + LOOP_OFFSET``. Every byte read must lie below 128 and below the frame length
   ``L`` (which counts the FCS field). Otherwise the parse is incomplete. A leaf with
   a fixed length reads nothing, so its header can start anywhere below 128.
2. **Record.** The header is recorded as (state, offset, kind). A parse keeps at most
   eight records. A ninth header makes the parse incomplete.
3. **Length.** The header length is
   ``LENGTH_BASE + (((byte >> LENGTH_SHIFT) & LENGTH_MASK) << LENGTH_SCALE)``.
4. **Leaf.** If ``LEAF`` is set, the parse ends here and the leaf end is
   ``h + header length``.
5. **Loop.** Otherwise, if ``LOOP_ENABLE`` is set and
   ``(loop field & LOOP_MASK) == (LOOP_VALUE & LOOP_MASK)``, the next header is at
   ``h + header length`` and has state ``LOOP_NEXT``, or the same state when
   ``LOOP_NEXT`` is 0.
6. **Match.** Otherwise the key is compared with the four candidates. Candidate ``i``
   hits if its ``VALID`` bit is set and ``(key & MASK_i) == (VALUE_i & MASK_i)``. The
   lowest-numbered hit gives the next state. With no hit the next state is
   ``DEFAULT_NEXT``. The next header is at ``h + header length``.

A parse also ends as incomplete when its last step has not been issued by its deadline
(see Parse schedule), which happens only outside the envelope. An incomplete parse drops
the frame and adds one to ``DROP_PARSE``.

The loop field works as a fifth candidate with its own field where a state needs one
more successor. The Ethernet state, for example, matches 802.1ad (0x88A8) with its loop
field and 802.1Q, IPv4, IPv6 and MPLS with its candidates.

A header that starts at byte 128 or later makes the parse incomplete. A leaf that reads
no length byte is complete even when it starts at or past the frame end.

A VLAN tag stack loops on one state whose loop field is the inner EtherType, and an
MPLS stack loops on the bottom-of-stack bit. Each pass through a loop is a header of
its own and takes a record, so the records of a stack carry the same state number with
rising offsets.

A frame whose first beat comes when 20 frames have already been taken in the 32 cycles
before it is dropped and adds one to ``DROP_NO_CONTEXT`` (frames dropped by this rule
are not counted among those taken), because the results of that many frames can be
waiting for the resolver at once. Frames of 64 bytes and more at line rate never meet
this limit. Every other frame needs one of sixteen parse contexts.

Parse schedule
~~~~~~~~~~~~~~

Cycle ``n`` of a frame lasts from its edge ``n`` to its edge ``n + 1``, so cycle 0 is
the cycle in which its first beat is on the ingress pins. The first header of a frame
is parsed at ingress. Every later header that the parse visits is a step: each
recorded header after the first, and the header whose fields lie outside the frame or
past byte 127 when the parse ends there with fewer than eight records, if it starts
below byte 128. A header that starts at byte 128 or later is not a step. A frame whose
parse ends at its first header has no step. The rules below decide, frame by frame,
which frames are dropped outside the envelope, and inside it they drop none.

The parse runs in four parse units of four contexts each. A frame not dropped by the
20-frame rule claims a context in its cycle 0, in the unit with the fewest busy
contexts (ties to the lowest unit number), and the context claimed by the frame one
cycle earlier counts as busy. The context is busy from edge 2 of the frame until the
edge at which it is released, and a context released at an edge can be claimed in the
cycle that begins there. A frame that finds every context busy is dropped and adds one
to ``DROP_NO_CONTEXT``. A frame with no step releases its context at edge 3.

Each unit performs one operation a cycle, the first of these that applies:

1. writing beat 0 of the frame that claimed one of its contexts in the cycle before;
2. writing the held beat, when a new beat 1 arrives;
3. writing the held beat, when the next step of its frame is waiting and needs it;
4. issuing a step;
5. writing the held beat;
6. writing the arriving beat 1.

Beat 1 of a frame of two or more beats arrives in cycle 2 of the frame, unless state
entry 0 is a leaf. If it is not written in that cycle it is held, one beat a unit, and
a held beat is discarded when its frame releases its context. A step needs beat 1 when
its header starts at byte 32 or later.

The first step of a frame is waiting from cycle 3. A step issued in cycle ``n`` of its
frame completes in cycle ``n + 2``. The context is then released at edge ``n + 3`` if
the step was the last or if ``n`` is 27 or more, and otherwise the next step is waiting
from cycle ``n + 3``. A waiting step can be issued up to cycle 29 of its frame, unless
it needs beat 1 while beat 1 is held. Among those that can, a step in cycle 29 of its
frame is issued first. Otherwise the step with the least ``3r - n`` is issued, where
``r`` is the number of records of its frame so far (one more than its steps issued)
and ``n`` the frame's cycle, and on a tie the older frame's step. A context still busy
in cycle 31 of its frame, with no step completing in that cycle, is released at
edge 32.

A frame whose context is released before its last step has been issued, at edge 32 or
after a step issued in cycle 27 or later, has an incomplete parse. It is dropped and
adds one to ``DROP_PARSE``. Frames of 65 to 68 bytes with eight records, one every two
cycles, miss the deadline this way, because each unit then takes a frame every eight
cycles and needs nine operations for it (two beat writes and seven steps).

State entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``KEY_OFFSET``
     - byte offset of the 16-bit key from the header start
   * - 9:5
     - ``LENGTH_OFFSET``
     - byte offset of the length byte
   * - 17:10
     - ``LENGTH_MASK``
     - mask applied after the shift
   * - 20:18
     - ``LENGTH_SHIFT``
     - right shift of the length byte
   * - 22:21
     - ``LENGTH_SCALE``
     - left shift of the masked value (x1, x2, x4, x8)
   * - 30:23
     - ``LENGTH_BASE``
     - fixed part of the header length in bytes
   * - 31
     - ``LOOP_ENABLE``
     - the state may repeat without a match
   * - 36:32
     - ``LOOP_OFFSET``
     - byte offset of the 16-bit loop field
   * - 52:37
     - ``LOOP_VALUE``
     - loop field value
   * - 68:53
     - ``LOOP_MASK``
     - loop field bits compared (1 = compared)
   * - 69 + 39i + 15 : 69 + 39i
     - ``VALUE_i``
     - candidate ``i`` (0 to 3) key value
   * - 69 + 39i + 31 : 69 + 39i + 16
     - ``MASK_i``
     - candidate ``i`` key bits compared
   * - 69 + 39i + 37 : 69 + 39i + 32
     - ``NEXT_i``
     - candidate ``i`` next state
   * - 69 + 39i + 38
     - ``VALID_i``
     - candidate ``i`` in use
   * - 230:225
     - ``DEFAULT_NEXT``
     - next state when no candidate hits
   * - 231
     - ``LEAF``
     - the parse ends at this header
   * - 233:232
     - ``KIND``
     - 0 other, 1 IPv4, 2 IPv6, 3 UDP, for the patch stage
   * - 239:234
     - ``LOOP_NEXT``
     - state after a loop match, 0 for the same state
   * - 255:240
     - reserved
     - stored and read back, no function

The candidates therefore occupy bits 107:69, 146:108, 185:147 and 224:186. Every
offset field reaches at most 32 bytes past the header start, which always lies inside
the two window rows that a step reads.

Policy and mask profiles
------------------------

The policy number of a frame selects one of 512 policy entries. The policy entry names
a mask profile, a strip range and a truncation point. Rules and the strip range name a
header by its state number and by which occurrence of that state they mean, the first
(lowest record) or the last (highest record). A rule or strip range whose state has no
record in the frame does nothing.

Policy entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``PROFILE``
     - mask profile number
   * - 6
     - ``MASK_ENABLE``
     - apply the profile's rules
   * - 7
     - ``STRIP_ENABLE``
     - apply the strip range
   * - 13:8
     - ``STRIP_STATE``
     - state of the header that the strip range follows
   * - 14
     - ``STRIP_LAST``
     - 0 first occurrence, 1 last occurrence
   * - 20:15
     - ``STRIP_START``
     - start relative to that header, two's complement (-32 to 31)
   * - 26:21
     - ``STRIP_LENGTH``
     - bytes removed (0 to 63)
   * - 28:27
     - ``TRUNCATE_MODE``
     - 0 none, 1 fixed, 2 after the leaf, 3 none
   * - 38:29
     - ``TRUNCATE_LENGTH``
     - truncation length in bytes
   * - 55:39
     - reserved
     - stored and read back, no function
   * - 63:56
     - ``FILL``
     - byte that masked bytes are output as, where no patch writes them

Mask profile
~~~~~~~~~~~~

A profile holds eight rules. Rule ``r`` occupies bits ``32r + 31 : 32r``.

.. list-table::
   :header-rows: 1

   * - Bits of the rule
     - Field
     - Meaning
   * - 5:0
     - ``STATE``
     - state of the header that the rule follows
   * - 6
     - ``LAST``
     - 0 first occurrence, 1 last occurrence
   * - 7
     - ``ENABLE``
     - rule in use
   * - 15:8
     - ``START``
     - first masked byte, relative to the header start
   * - 23:16
     - ``LENGTH``
     - masked bytes
   * - 31:24
     - reserved
     - stored and read back, no function

Frame processing
----------------

All positions below are byte positions in the input frame unless they are called
output positions.

Strip
~~~~~

With ``STRIP_ENABLE`` set and the named header recorded at offset ``h``, the strip
range is ``[a, a + n)`` with ``a = h + STRIP_START`` and ``n = STRIP_LENGTH``. It is
applied when ``n > 0``, ``a >= 0``, ``a + n <= min(L, 128)`` and ``a + n`` does not
exceed the offset of the frame's first record of kind IPv4, IPv6 or UDP. If ``n > 0``
and any of the other conditions fails, the range is not applied and
``STRIP_ERRORS`` counts one. A dropped frame counts no strip error. When the frame has no such record, the last condition holds. The strip is meant for
tags and labels in front of the IP
header (for example ``STRIP_START`` = -2 and ``STRIP_LENGTH`` = 4 on an 802.1Q tag
state removes the tag and keeps the inner EtherType in place).

An applied strip removes its ``n`` bytes, so the stripped frame has ``L - n`` bytes
and its byte ``j`` is input byte ``j`` below ``a`` and input byte ``j + n`` from
``a`` on. Below, ``n`` is 0 when no strip is applied.

Truncation
~~~~~~~~~~

The truncation point ``T`` counts output bytes including the 4-byte FCS slot. With
``TRUNCATE_MODE`` = 1, ``T = TRUNCATE_LENGTH``. With ``TRUNCATE_MODE`` = 2,
``T = leaf end - n + TRUNCATE_LENGTH``, so the frame keeps its parsed headers and
``TRUNCATE_LENGTH`` bytes after them. A value of ``T`` below 64 is taken as 64. The
frame is truncated when a mode is set and ``T < L - n``, and its output length is then
``T``. A truncated frame carries ``T - 4`` bytes of the original, and the patched
lengths end there. The length and checksum patches take a frame of more than 31 beats
(1,985 bytes or more) as truncated whenever a mode is set, because its length is not
known in time.

Mask
~~~~

With ``MASK_ENABLE`` set, each enabled rule of the profile whose header is recorded at
offset ``h`` masks input bytes ``[h + START, h + START + LENGTH)``. Masked bytes are
output as the ``FILL`` byte of the frame's policy entry, so a ``FILL`` of zero
clears them. A masked byte inside the strip range is removed with it. Masks apply
to every byte of the frame, not only to the first 128. Bytes that are not output,
past the truncation point or past the end of the frame in its last beat, are zero
whatever ``FILL`` holds.

``FILL`` is part of the ECO level of the design. The frozen level stores and reads
back bits 63:56 like the reserved bits and outputs masked bytes as zero. Everything
else in this specification holds for both levels.

Length and checksum patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of kind IPv4, IPv6 and UDP get patch slots in record order. IPv4 records after
the second one are passed over, and at most four slots are given, so a frame can have
two IPv4 headers and four patched headers in all (for example outer IPv4, UDP, inner
IPv4 and inner UDP of a VXLAN frame). A slot's header starts at output position
``p = h - n``, and its extent is ``IHL * 4`` bytes for IPv4 (``IHL`` from the low
nibble of its first input byte), 40 for IPv6 and 8 for UDP. A slot whose extent ends
past output byte 127, or an IPv4 slot with ``IHL`` below 5, is left unchanged, with
no length patch and no checksum rewrite.

For each other slot the old length is read from the input frame, before the mask: the
IPv4 total length at ``p + 2``, or the IPv6 payload length or UDP length at ``p + 4``.
The datagram ends at ``E = p + old`` (IPv4, UDP) or ``E = p + 40 + old`` (IPv6). When
the frame is truncated and ``E > T - 4``, the length field is written with
``T - 4 - p`` (IPv4, UDP) or ``T - 4 - p - 40`` (IPv6), unless that value is smaller
than the extent (IPv4, UDP) or negative (IPv6), in which case it is left unchanged.

A UDP slot whose length is written also has its checksum at ``p + 6`` cleared to zero
when the nearest record before it of kind IPv4 or IPv6 is IPv4 (a record that got no
slot counts here too). The UDP checksum behind
IPv6 is left unchanged.

Each IPv4 slot has its header checksum at ``p + 10`` rewritten: it is the ones'
complement of the ones' complement sum of the header's 16-bit words as they are output
(masked bytes as ``FILL``, and with the new total length), with the checksum field
taken as zero. The sum is formed with end-around carry, so it is zero only when every
summed word is zero. A header whose summed words are all 0xFFFF (every byte masked
with a ``FILL`` of 0xFF) sums to 0xFFFF and gets a checksum of 0x0000. The
sum covers the whole header even where the frame is cut inside it, and every header
byte that is not output (past the truncation point, or past the end of the stripped
frame) counts as zero, as the unused bytes of a last beat are output as zero. An old
length field that lies past the end of the stripped frame reads as zero. So a
masked address, a patched length or a wrong input checksum all give a correct output
checksum.

Patched fields are written after the mask, so a patch wins over a mask, and their old
values are taken from before the mask. A written length or a cleared UDP checksum
inside a mask range is therefore output as its patched value, not as ``FILL``, and
an IPv4 checksum that is rewritten is never filled. A field that no slot writes keeps
the mask and is output as ``FILL`` where it is masked. This holds for a length left
unchanged, for a UDP checksum that is not cleared, and for the length and checksum
fields of a slot that is left unchanged. If two slots write the same byte, the later slot
wins, and an IPv4 checksum counts only its own header's new total length, not what
other slots write inside its header. A well-formed parse graph never causes either.

Resets
------

Each reset is sampled by two flip-flops in its own clock domain, on both edges, so
assertion and release are both synchronous. Cycle ``c`` lasts from edge ``c`` to edge
``c + 1`` of the clock concerned.

Core reset
~~~~~~~~~~

Let edge ``A`` be the first rising edge of ``clk`` at which ``rst_n`` is sampled low.
The core is in reset from edge ``A + 2``: from that edge ``out_valid`` is low, every
frame in flight is discarded and the counters are zero. Let edge ``B`` be the first
rising edge at which ``rst_n`` is sampled high again. The core leaves reset at edge
``B + 2``. A beat on the ingress pins in cycle ``B + 1`` or later is taken, and the
first frame accepted is the first whose ``in_sop`` beat is on the pins in cycle
``B + 1`` or later. Beats on the pins between cycle ``A + 1`` and cycle ``B`` are
ignored and not counted. After the release no beat leaves the egress port except
those of accepted frames, at their fixed latency.

Table contents survive a core reset. A core reset alone leaves the APB side running.
Table commands and counter reads that arrive while the core is in reset, or that are
cut by a core reset, end with ``apb_pslverr``. The APB side learns of a core reset
through ``STATUS.CORE_READY``, which falls within four ``pclk`` cycles after the core
enters reset and rises within four ``pclk`` cycles after it leaves reset. When a core
access was cut by the reset or arrived during it, the rise comes within eight ``pclk``
cycles instead. Otherwise a core reset shorter than two ``pclk`` cycles may leave
``STATUS.CORE_READY`` high throughout. Core accesses end with ``apb_pslverr`` until it
has risen.

A state-table write that is cut can leave the four parse-unit copies unequal. Software
then writes the entry again, and frames parsed before that can take either version in
each unit. A cut policy or profile write leaves the old or the new entry. Of the core
accesses, only a read command that completes without ``apb_pslverr`` changes ``DATA0``
to ``DATA7``.

APB reset
~~~~~~~~~

Let edge ``A`` be the first rising edge of ``pclk`` at which ``presetn`` is sampled low
and ``B`` the first at which it is sampled high again. The APB side is in reset from
edge ``A + 2`` to edge ``B + 2``. During that time ``apb_pready`` is low, so no
transfer is accepted. A transfer still presented after the release is taken as a new
one, with the staging registers and ``COMMAND`` already zero, so the master (which
the same reset normally clears) must not hold a transfer through an APB reset. Traffic
is not affected, and ``STATUS.CORE_READY`` keeps showing the core's state. A
``COMMAND`` write whose setup phase meets an APB reset may run or not, and the entry
then holds the old or the new value. A table command that the core has already taken
completes there and its answer is dropped, and the first command after the release
waits until the core has finished it.

APB registers
-------------

The APB4 slave decodes ``apb_paddr[11:2]``. ``apb_pprot`` is ignored. ``apb_pstrb``
applies to the ``DATA`` registers and is ignored elsewhere. Registers marked local
answer without wait states. Accesses that need the core take wait states and end with
``apb_pslverr`` when the core is in reset. Any other address, and a write to a
read-only register, ends with ``apb_pslverr``, and ``apb_prdata`` is zero on every
error and on writes. ``pclk`` can stop between transfers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO, local
     - 0x484D4501
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO, local
     - 0 in a core reset
     - bit 0 ``CORE_READY``: the core is out of reset
   * - 0x008
     - ``COMMAND``
     - RW, core on write
     - 0
     - table command, see below
   * - 0x020 to 0x03C
     - ``DATA0`` to ``DATA7``
     - RW, local
     - 0
     - entry staging, ``DATAk`` holds entry bits ``32k + 31 : 32k``
   * - 0x040
     - ``RX_FRAMES``
     - RO, core
     - 0
     - frames started at ingress, every dropped one included
   * - 0x044
     - ``TX_FRAMES``
     - RO, core
     - 0
     - frames sent at egress
   * - 0x048
     - ``DROP_NO_CONTEXT``
     - RO, core
     - 0
     - frames dropped for lack of a parse context
   * - 0x04C
     - ``DROP_PARSE``
     - RO, core
     - 0
     - frames dropped for an incomplete parse
   * - 0x050
     - ``INTERFACE_ERRORS``
     - RO, core
     - 0
     - ingress gaps, early ``in_sop`` beats and stray beats
   * - 0x054
     - ``STRIP_ERRORS``
     - RO, core
     - 0
     - strip ranges that were not applied

The counters are 32 bits wide, wrap, and are cleared only by a core reset. Each event
is counted at one rising edge of ``clk``, given as an edge of the frame concerned (see
Conventions) or as an edge after the cycle in which the port activity is on the pins.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Counted at
   * - ``RX_FRAMES``
     - a frame's first beat taken at ingress
     - edge 3 of the frame
   * - ``TX_FRAMES``
     - a frame's first beat (``out_sop``) on the egress pins
     - edge 41 of the frame, which ends the cycle of that beat
   * - ``DROP_NO_CONTEXT``
     - a frame dropped by the 20-frame rule
     - edge 3 of the frame
   * - ``DROP_NO_CONTEXT``
     - a frame that found no free context
     - edge 35 of the frame
   * - ``DROP_PARSE``
     - a frame with an incomplete parse
     - edge 35 of the frame
   * - ``INTERFACE_ERRORS``
     - a gap, an early ``in_sop`` beat or a stray beat
     - third edge after the cycle of the gap or of the beat
   * - ``STRIP_ERRORS``
     - a strip range that was not applied
     - edge 36 of the frame

``TX_FRAMES`` counts a frame when its first beat leaves. A frame of more than one beat is
therefore counted before its last beat has left, a frame of 9,600 bytes 149 cycles
before.

Let ``P`` be the rising edge of ``pclk`` that ends the setup phase of a counter read,
and ``Q`` the rising edge at which the transfer completes. The value read counts every
event counted at or before the third rising edge of ``clk`` after ``P``, and no event
counted at a rising edge of ``clk`` in the last three ``pclk`` periods and one ``clk``
period before ``Q`` (17 edges at the nominal clocks). Events counted between these
edges may or may not be included. The window holds for every read, including one that
waits for an earlier core access to finish.

``COMMAND`` holds ``TABLE`` in bits 1:0 (0 state table, 1 policy, 2 mask profile),
``WRITE`` in bit 2 and ``INDEX`` in bits 17:8. Other bits read as zero. A write to
``COMMAND`` stores the value and runs the command before the transfer completes. A
write command copies ``DATA0`` to ``DATA7`` (a policy entry uses ``DATA0`` and
``DATA1``) into the entry. A read command loads the entry into ``DATA0`` to ``DATA7``,
and zero into the words that the entry does not have. ``TABLE`` = 3, or an ``INDEX``
beyond the table (64 state entries, 512 policy entries, 64 profiles), ends with
``apb_pslverr`` and changes no table and no ``DATA`` register. A read of ``COMMAND`` is
local and returns the last value written.

A state-table write updates the four parse-unit copies and the register copy of entry
0 that the ingress stage uses. Commands use only cycles in which the table's macro
serves no frame, so they never change a frame's timing. Frames whose first beat enters
after the command's transfer has completed use the new entry. A frame in flight during
the command can use the old or the new entry, and during a state-table write it can
use either one in each parse unit and at each of its steps, so the order between a
command and the frames in flight is free. A command completes within 200 cycles of
``clk`` under any traffic, plus the crossing into the core and back. A counter read
completes within the same bound.
