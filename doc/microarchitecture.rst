Tucuman-HME micro-architecture
==============================

The block is one flat design in one core clock domain (``clk``) with a small APB
domain (``pclk``). This document fixes the units, the signals between them and the
cycles at which they meet. The behaviour at the ports is in the interface
specification, and the sizes and budgets behind these choices are derived in the plan.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_core_reset``
     - ``hme_reset_sync``
     - clk
     - core reset synchronizer
   * - ``u_apb_reset``
     - ``hme_reset_sync``
     - pclk
     - APB reset synchronizer
   * - ``u_apb_bridge``
     - ``hme_apb_bridge``
     - pclk
     - APB4 slave, local registers, request side of the crossing
   * - ``u_core_registers``
     - ``hme_core_registers``
     - clk
     - acknowledge side of the crossing, table commands, counters
   * - ``u_ingress``
     - ``hme_ingress``
     - clk
     - ingress register, framing checks, root step, dispatch, FIFO stream
   * - ``gen_unit[k].u_parse_unit``
     - ``hme_parse_unit``
     - clk
     - parse unit ``k`` (0 to 3): four contexts, ``u_window_bank_0``,
       ``u_window_bank_1`` and ``u_state_table``
   * - ``u_resolver``
     - ``hme_resolver``
     - clk
     - hand-off buffer, ``u_policy_0``, ``u_policy_1``, ``u_profile``, ranges
   * - ``u_datapath``
     - ``hme_datapath``
     - clk
     - ``u_delay_fifo`` (``gen_slice[j].u_regfile``, j = 0 to 8), window,
       shifter, mask, checksum, patch, egress register

``NUM_PARSE_UNITS`` (default 4, 3 allowed) sets the number of parse units. Macros
are only instantiated through ``hme_sram_64x256``, ``hme_sram_256x64`` and
``hme_regfile_64x64``, whose kit instance is always ``u_macro``. Clock gates are
``hme_clock_gate`` and two-flop synchronizers ``hme_sync_bit``. Policy entries 0 to
255 are in ``u_policy_0`` and 256 to 511 in ``u_policy_1``.

Internal resets are active high and synchronous. ``core_reset`` comes from
``u_core_reset`` and ``apb_reset`` from ``u_apb_reset``. Both are asserted from the
second clock edge at which the raw reset is sampled low, so the logic behind them
takes its reset values at the edge after that.

Cycle plan
----------

Edge numbers count from the cycle in which a frame's first beat is on the ingress
pins (edge 1 registers it).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - ingress register takes the beat
   * - 2 to 3
     - root step on the registered beat, context chosen, beat 0 written
   * - 2
     - FIFO stream register holds the beat (stream cycle ``t + 2``)
   * - 4 to 30
     - header steps issued (at most seven), a step due three edges after the last
   * - 32
     - latest edge at which the hand-off entry is written
   * - 31
     - policy read
   * - 32
     - profile read
   * - 33
     - hand-off read, FIFO read
   * - 34 to 40
     - FIFO register, two-beat window, shift A, shift B and mask, checksum hold,
       patch, egress register
   * - 40
     - first beat on the egress pins in the cycle after edge 40

Signals between units
---------------------

FIFO stream
~~~~~~~~~~~

``u_ingress`` drives one beat a cycle to ``u_datapath`` and ``u_resolver``. The beat
that was on the ingress pins in cycle ``t`` is presented in cycle ``t + 2`` from a
register. Framing errors are already applied: a cut frame ends with ``stream_eop`` on
its last kept beat with ``stream_empty`` = 0, and ignored beats have ``stream_valid``
low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stream_valid``
     - 1
     - beat present
   * - ``stream_sop``
     - 1
     - first beat of an accepted frame
   * - ``stream_eop``
     - 1
     - last beat
   * - ``stream_empty``
     - 6
     - unused bytes of the last beat, zero on other beats
   * - ``stream_tag``
     - 5
     - frame tag, on every beat of the frame
   * - ``stream_policy``
     - 9
     - policy number, on the first beat
   * - ``stream_data``
     - 512
     - the beat

The tag counts accepted frames and wraps at ``HANDOFF_DEPTH`` = 20, so no two frames
less than 20 frames apart share one. A frame takes at least 1.89 cycles at line rate,
so a tag is reused no sooner than 37 cycles later, after its hand-off read at edge 33.
Shorter frames or early ``in_sop`` beats could start faster, so ``u_ingress`` counts
the frames taken in the last 32 cycles and drops a new frame when that count has
reached ``HANDOFF_DEPTH``. Such a frame takes no tag, sends no beat on the FIFO stream
and pulses ``count_drop_rate``, which ``u_core_registers`` adds to ``DROP_NO_CONTEXT``
together with the resolver's ``count_drop_no_context`` (both can fire in one cycle).

Hand-off writes
~~~~~~~~~~~~~~~

Every accepted frame writes its hand-off entry exactly once, at an edge no later than
its edge 32, through one of five write ports: port ``k`` (0 to 3) from parse unit ``k``
and port 4 from ``u_ingress`` (a frame without a context, or one whose parse ended at
its root step). Several ports can write in one cycle, always with different tags.
All signals are packed arrays indexed ``[port]`` and ``[record]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``handoff_valid``
     - ``[4:0]``
     - write on this port
   * - ``handoff_tag``
     - ``[4:0][4:0]``
     - frame tag
   * - ``handoff_status``
     - ``[4:0][1:0]``
     - 0 leaf reached, 1 incomplete, 2 no context
   * - ``handoff_count``
     - ``[4:0][3:0]``
     - records, 1 to 8
   * - ``handoff_state``
     - ``[4:0][7:0][5:0]``
     - state of record ``r``
   * - ``handoff_offset``
     - ``[4:0][7:0][6:0]``
     - offset of record ``r`` in the frame
   * - ``handoff_kind``
     - ``[4:0][7:0][1:0]``
     - kind of record ``r``
   * - ``handoff_leaf_end``
     - ``[4:0][11:0]``
     - leaf offset plus leaf header length

Records beyond ``handoff_count`` are don't-care. With status 1 or 2 only the tag and
status matter. An entry not written by edge 32 is read as incomplete.

Table port
~~~~~~~~~~

``u_core_registers`` runs one table command at a time. It holds ``table_request``
high with the command until the unit that owns the table pulses its done signal, and
lowers it in the next cycle. It checks ``TABLE`` and ``INDEX`` itself, so the units
see only valid commands.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``table_request``
     - 1
     - to units
     - command pending
   * - ``table_select``
     - 2
     - to units
     - 0 state table (``u_ingress`` and parse units), 1 policy, 2 profile
       (``u_resolver``)
   * - ``table_write``
     - 1
     - to units
     - write, else read
   * - ``table_index``
     - 9
     - to units
     - entry number
   * - ``table_write_data``
     - 256
     - to units
     - entry, policy in bits 63:0
   * - ``state_table_done``
     - 1
     - from ``u_ingress``
     - state command finished (all four copies and the root copy written, or the read
       data valid)
   * - ``state_table_read_data``
     - 256
     - from ``u_ingress``
     - entry read from parse unit 0's copy, valid with done
   * - ``resolver_table_done``
     - 1
     - from ``u_resolver``
     - policy or profile command finished
   * - ``resolver_table_read_data``
     - 256
     - from ``u_resolver``
     - entry read, policy in bits 63:0, upper bits zero

``u_ingress`` forwards state-table commands to the parse units and collects their done
pulses, so the parse units connect to it and not to ``u_core_registers``.

Counter increments
~~~~~~~~~~~~~~~~~~

One-cycle pulses into ``u_core_registers``, at most one of each kind a cycle:
``count_rx_frame`` and ``count_interface_error`` from ``u_ingress``;
``count_tx_frame``, ``count_drop_no_context``, ``count_drop_parse`` and
``count_strip_error`` from ``u_resolver`` or ``u_datapath``.

APB crossing
~~~~~~~~~~~~

The crossing is a four-phase handshake. The bridge sets the request fields, then
raises ``core_request``. The core side synchronizes it, runs the command or reads the
counter, sets the response fields and raises ``core_acknowledge``. The bridge
synchronizes the acknowledge, takes the response and lowers the request, and the core
side lowers the acknowledge in turn. The request and response fields are stable
whenever the synchronized level that qualifies them is high, so they cross as
qualified data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``core_request``
     - 1
     - pclk to clk
     - request level
   * - ``request_counter``
     - 1
     - pclk to clk
     - counter read, else table command
   * - ``request_command``
     - 18
     - pclk to clk
     - ``COMMAND`` value, or the counter number in bits 2:0
   * - ``request_data``
     - 256
     - pclk to clk
     - ``DATA0`` to ``DATA7``
   * - ``core_acknowledge``
     - 1
     - clk to pclk
     - acknowledge level
   * - ``response_error``
     - 1
     - clk to pclk
     - command failed
   * - ``response_data``
     - 256
     - clk to pclk
     - entry read, or the counter in bits 31:0
   * - ``core_ready``
     - 1
     - clk to pclk
     - the core is out of reset

While the core is in reset ``core_acknowledge`` and ``core_ready`` are low, and the
bridge ends a waiting core access with ``apb_pslverr`` as soon as its synchronized
``core_ready`` is low.

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous. Every signal between them is either a level
that enters an ``hme_sync_bit`` or a field that is held while such a level qualifies
it, and each raw reset enters its own ``hme_reset_sync``. Paths from one clock to the
other are bounded by one core period (888.9 ps) and have no hold check.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Reason
   * - ``rst_n``
     - port
     - ``u_core_reset.first_stage``
     - reset
     - both edges of the core reset are sampled in ``clk``
   * - ``presetn``
     - port
     - ``u_apb_reset.first_stage``
     - reset
     - both edges of the APB reset are sampled in ``pclk``
   * - ``core_request``
     - ``u_apb_bridge.core_request``
     - ``u_core_registers.u_request_sync.first_stage``
     - synchroniser
     - request level of the handshake
   * - ``request_counter``, ``request_command``, ``request_data``
     - ``u_apb_bridge``: ``request_counter``, ``counter_number``,
       ``command_table``, ``command_write``, ``command_index``, ``data_words``
     - ``u_core_registers``: ``counter_read``, ``command_code``,
       ``command_index``, ``entry_data``
     - qualified
     - taken in the first cycle in which the synchronized request is high and the
       core side is idle and ready
   * - ``core_acknowledge``
     - ``u_core_registers.core_acknowledge``
     - ``u_apb_bridge.u_acknowledge_sync.first_stage``
     - synchroniser
     - acknowledge level of the handshake
   * - ``core_ready``
     - ``u_core_registers.core_ready``
     - ``u_apb_bridge.u_ready_sync.first_stage``
     - synchroniser
     - ends core accesses while the core is in reset, and is read as
       ``STATUS.CORE_READY``
   * - ``response_error``, ``response_data``
     - ``u_core_registers``: ``response_error``, ``entry_data``
     - ``u_apb_bridge``: ``apb_pslverr``, ``apb_prdata``, ``data_words``
     - qualified
     - taken when the synchronized acknowledge is high while a transfer waits for it

``request_command`` is a multiplexer of bridge registers selected by
``request_counter``, and ``response_data`` is the core side's ``entry_data`` register,
which also drives ``table_write_data``.

The request fields are written at or before the edge that raises ``core_request``. The
core side takes them at least two ``clk`` edges later, so the one-period bound covers
them. They then stay unchanged until the request falls, with one exception. An APB
reset clears ``COMMAND`` and the staging registers, and local writes resume after it,
while a request that the core has already taken can still be high. The earliest such
change comes one ``pclk`` period (5 ns) after the request rose, and the core side has
taken the fields within four ``clk`` cycles (3.6 ns) of the rise, so it never sees the
change.

The response fields are written at the edge that raises ``core_acknowledge``. They
change only when the core side takes the next request, which the bridge raises only
after it has seen the acknowledge fall.

Two rules keep the handshake whole across resets. The APB reset does not lower
``core_request``, so a command that the core side has taken completes, its
acknowledge is consumed and its answer dropped. The bridge raises a request only while
its own request and its synchronized acknowledge are both low, so the first command
after the release waits for the old one. The bridge lowers ``core_request`` whenever
its synchronized ``core_ready`` is low, which also settles the request after power-up.
After a core reset ``core_ready`` rises only once the core side has seen the request
low, so a command cut by a core reset of any length ends with ``apb_pslverr`` and never
runs twice.

The synchronized ``core_ready`` follows ``core_ready`` by two or three ``pclk``
cycles, and core accesses in that time still end with ``apb_pslverr``. Software waits
for ``STATUS.CORE_READY`` after a core reset, and the interface specification, section
Resets, bounds that wait. A transfer that an APB reset held waiting is taken again
after the release like a new one, so a ``COMMAND`` write held that way runs again
with the cleared staging registers.

Ingress to parse units
----------------------

``u_ingress`` claims contexts, writes the first two beats of each frame and hands the
root step's result to the unit that holds the frame. It also forwards state-table
commands to every unit copy. Signals that concern one unit are packed arrays indexed
``[unit]`` over ``NUM_PARSE_UNITS``, so the top connects element ``k`` to
``gen_unit[k].u_parse_unit`` in its generate loop. The other signals go to every unit.
Both modules also take ``test_enable`` for their clock gates.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``window_write``
     - ``[NUM_PARSE_UNITS-1:0]``
     - to units
     - a beat for this unit's window banks
   * - ``window_beat``
     - 1
     - to units
     - 0 for beat 0, which also claims the context, 1 for beat 1
   * - ``window_context``
     - 2
     - to units
     - context of the beat
   * - ``window_data``
     - 512
     - to units
     - the beat, from the ingress register
   * - ``claim_tag``
     - 5
     - to units
     - frame tag, with beat 0
   * - ``root_valid``
     - ``[NUM_PARSE_UNITS-1:0]``
     - to units
     - root step result for this unit
   * - ``root_context``
     - 2
     - to units
     - context of the result
   * - ``root_continue``
     - 1
     - to units
     - the parse goes on, else the context is freed
   * - ``root_state``
     - 6
     - to units
     - state of the second header
   * - ``root_offset``
     - 7
     - to units
     - offset of the second header
   * - ``root_kind``
     - 2
     - to units
     - ``KIND`` of the root record
   * - ``root_limit``
     - 8
     - to units
     - frame length, or 128 for longer frames, for the range checks
   * - ``context_busy``
     - ``[NUM_PARSE_UNITS-1:0][3:0]``
     - from units
     - contexts in use
   * - ``unit_table_request``
     - ``[NUM_PARSE_UNITS-1:0]``
     - to units
     - state-table command pending in this unit
   * - ``unit_table_write``
     - 1
     - to units
     - write, else read
   * - ``unit_table_index``
     - 6
     - to units
     - entry number
   * - ``unit_table_write_data``
     - 256
     - to units
     - entry
   * - ``unit_table_done``
     - ``[NUM_PARSE_UNITS-1:0]``
     - from units
     - command finished in this unit
   * - ``unit_table_read_data``
     - ``[NUM_PARSE_UNITS-1:0][255:0]``
     - from units
     - entry read, valid with done

Beat 0 of a frame is on ``window_data`` in cycle 1 and is written at edge 2, and beat 1
follows in cycle 2. The claim is decided one cycle early from the pins and from the
busy bits of the cycle before, so ``window_write``, ``window_beat`` and
``window_context`` are decoded from registers. A context freed at an edge can be claimed by a
frame whose first beat is on the pins in the cycle after that edge. The root result is
valid in cycle 2, the context takes it at edge 3, and its first step is due at edge 4.
A frame whose parse ends at its root step still claims a context, which
``root_continue`` low frees at edge 3, and its beat 1 is not written when entry 0 is a
leaf.

Port 4 writes a frame's hand-off entry at its edge 4. A unit writes it two edges after
the issue of the step that ends the parse, or at edge 32 with status incomplete for a
context that has not finished by then.

``unit_table_request`` stays high until the unit's done pulse has been seen, and a
read goes to unit 0 alone. A unit runs the command in the first cycle in which its
state table serves no step and pulses ``unit_table_done`` in the next cycle, when a
read's data is on ``unit_table_read_data``. ``u_ingress`` writes its copy of entry 0
in a cycle in which no accepted frame starts its root step and raises
``state_table_done`` once every copy is written, or passes unit 0's done and data on
for a read. The root step of a frame that the 20-frame rule drops is discarded, so the
copy can change under it.

Traffic within the line rate delays a command by a few tens of cycles at most. The
20-frame rule leaves a cycle without an accepted start in every 21. A unit's state
table serves no step in the cycle of each beat 0 that the unit writes, and a context
steps for at most 32 cycles after its claim, so a unit without a new claim runs out of
steps. The policy and profile macros each serve one cycle for each accepted frame, so
at most 20 in 32.
