Interface
=========

This note gives everything that can be seen at the ports of ``gyrolite_mba`` and of its
partition ``port_slice``: port lists, formats, the register map and the timing of each
transfer. The behaviour behind the ports is in the specification. Wherever two requests
can meet on one address or resource, the outcome is stated here, or the order is said
to be free.

Conventions
-----------

* Cycle *n* is the ``core_clk`` period that follows rising edge *n*. A signal "in cycle
  *n*" is the value sampled at rising edge *n* + 1.
* All buses are little-endian. Port *p* (0 to 7) of a packed port bus occupies the slice
  ``[W*p + W-1 : W*p]`` of it.
* Every output listed as "0 when idle" is 0 in every cycle in which its valid is 0.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Functional clock, 1.190 GHz (840 ps).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released synchronously inside.
   * - ``tap_valid``
     - in
     - 8
     - One bit per port. The descriptor of port *p* is valid in this cycle.
   * - ``tap_desc``
     - in
     - 768
     - Eight 96-bit descriptors, port *p* at ``[96p+95:96p]``.
   * - ``flag_valid``
     - out
     - 8
     - Result of a dequeue of port *p*, one cycle wide, exactly 12 cycles after the
       dequeue was on ``tap_desc``.
   * - ``flag_culprit``
     - out
     - 8
     - The flow of that dequeue is a culprit. 0 when idle.
   * - ``flag_share``
     - out
     - 56
     - 7-bit share of port *p* at ``[7p+6:7p]``. 0 when idle.
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_data``
     - in, out, in
     - 1, 1, 64
     - Configuration request channel. A beat transfers when valid and ready are both 1
       at a rising edge.
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``, ``rpt_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - Report stream: culprit records and configuration replies. ``rpt_data`` and
       ``rpt_last`` are 0 when idle. Once ``rpt_valid`` is 1, the beat is held until it
       is taken. The outputs never depend on ``rpt_ready`` in the same cycle.
   * - ``scan_clk``
     - in
     - 4
     - Shift clock of each stagger group, 250 MHz, used only with ``test_mode`` and
       ``scan_en`` both 1.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls. Both 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_TOP``
     - Scan chain ends, see the chain map below.
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port. ``trst_n`` is active low and asynchronous.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``type``
     - 0 enqueue, 1 dequeue
   * - 3:1
     - ``queue``
     - Queue of the port, 0 to 7
   * - 35:4
     - ``flow``
     - 32-bit flow hash
   * - 43:36
     - ``length``
     - Packet length in 64-byte units
   * - 63:44
     - ``depth``
     - Queue depth at enqueue, in 64-byte units
   * - 95:64
     - ``timestamp``
     - Enqueue time in ``core_clk`` cycles of the block's timebase

The tap cannot stall. A descriptor is taken in every cycle in which its ``tap_valid`` bit
is 1. For an enqueue the ``depth`` and ``timestamp`` fields are not used.

Flags
-----

For a dequeue of port *p* that is accepted in cycle *t* (on ``tap_desc`` with its valid
bit, engine enabled and ready), ``flag_valid[p]`` is 1 in cycle *t* + 12 with the culprit
bit and the share of that dequeue. It is 0 in every other cycle. Enqueues and descriptors
that are not accepted give no flag.

Configuration channel
---------------------

A request is one 64-bit beat. Every request gives exactly one reply beat on the report
stream, with the tag copied from the request. Replies leave in request order.

.. list-table:: Request beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode: ``0x01`` write, ``0x02`` read
   * - 55:48
     - tag
   * - 47:32
     - register address
   * - 31:0
     - write data (ignored by a read)

.. list-table:: Reply beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - code: ``0x81`` write done, ``0x82`` read data, ``0xEE`` error
   * - 55:48
     - tag of the request
   * - 47:32
     - register address of the request
   * - 31:0
     - read data for ``0x82``, error reason for ``0xEE``, 0 for ``0x81``

.. list-table:: Error reasons
   :header-rows: 1

   * - Reason
     - Cause
   * - 1
     - Unknown opcode
   * - 2
     - Unknown register address
   * - 3
     - Write to a read-only register
   * - 4
     - Write of ``TIME`` or ``PERIOD_SHIFT`` while the engine is enabled
   * - 5
     - Value out of range (``PERIOD_SHIFT`` outside 9 to 13)
   * - 6
     - Enable refused while memory BIST holds the macros

A request that ends in an error changes nothing. ``cfg_ready`` is 1 only while no
request is in flight, no reset is asserted and no initial clear holds it. An initial clear
holds ``cfg_ready`` at 0 from the accepted enable write until the clear ends. A request
is in flight from the cycle in which it is accepted until its reply beat is taken at the
report port, with ``rpt_valid`` and ``rpt_ready`` both 1. A reply that is still held inside
the block does not count as taken. If the reply is taken in cycle *t*, ``cfg_ready`` is 1
in cycle *t* + 1 unless a reset or an initial clear holds it at 0. So with ``rpt_ready``
held at 0, the decoder accepts one request and then keeps ``cfg_ready`` at 0.

A write accepted in cycle *a* takes effect in cycle *a* + 2. A register read returns the
value of cycle *a* + 1. A request that breaks several rules gets the lowest error reason
that applies.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4D424131``
     - Identification.
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``enable``. A write of 1 while 0 starts the initial clear in every slice.
       A write of 1 while memory BIST holds the macros is refused (reason 6). Other
       bits read as 0.
   * - ``0x0002``
     - ``PERIOD_SHIFT``
     - RW
     - 9
     - K, 9 to 13. The time-slice period is 2\ :sup:`K` cycles. Writable only while
       disabled (reason 4). The whole 32-bit write data must be 9 to 13, and any other
       value, ``0x109`` for one, gives reason 5.
   * - ``0x0003``
     - ``TIME``
     - RW
     - 0
     - The timebase ``now``. Writable only while disabled (reason 4). A write accepted
       in cycle *a* makes ``now`` equal the written value in cycle *a* + 2, counting up
       by one each cycle from there. A read returns ``now`` of cycle *a* + 1.
   * - ``0x0004``
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``enabled``. Bit 1 ``clearing`` (some slice is in its initial clear). Bit 2
       ``bist_active`` (memory BIST holds the macros). Bits 15:8 ``clear_overrun`` of
       slice 0 to 7, sticky; a write of 1 to a bit clears it, and other bits ignore
       writes.
   * - ``0x0010`` + *p*
     - ``DROP_COUNT[p]``
     - RW
     - 0
     - Records of port *p* dropped because its FIFO was full, 32 bits, saturating at
       ``0xFFFFFFFF``. Any write clears it to 0.
   * - ``0x0100`` + 8\ *p* + *q*
     - ``THRESHOLD[p][q]``
     - RW
     - 64
     - 7-bit threshold of queue *q* of port *p*. Bits 31:7 read as 0.

A write of ``STATUS`` with a bit 15:8 set clears those bits even if an overrun is reported
in the same cycle. Writes of other read-only registers give reason 3.

Report stream
-------------

The stream carries two kinds of packet, which a receiver tells apart by ``rpt_last``:

* a culprit record, two beats: record bits 127:64 with ``rpt_last`` = 0, then bits 63:0
  with ``rpt_last`` = 1;
* a configuration reply, one beat with ``rpt_last`` = 1.

A reply never enters a record. The reply of a request accepted in cycle *a* is ready in
cycle *a* + 3, or in cycle *a* + 7 for a read of ``THRESHOLD``. If ``rpt_valid`` is 0 in
that cycle, the reply's beat is on ``rpt_data`` in the next cycle (*a* + 4, or *a* + 8).
Otherwise it is on ``rpt_data`` in the cycle after the packet that is on the port in the
ready cycle has been taken. So the only record that can leave before the reply is one that
has a beat on ``rpt_data`` in the cycle in which the reply becomes ready, and a record
whose first beat has not reached the port waits behind the reply.

Transfers
~~~~~~~~~

A beat is taken at exactly the rising edges at which ``rpt_valid`` and ``rpt_ready`` are
both 1. The receiver can drop ``rpt_ready`` in any cycle without losing a beat, and it
needs no room for beats in flight.

* A record's beats are ready from 8 cycles after its flag, and a reply's beat from the
  cycle after the reply is ready. While ``rpt_ready`` stays 1 and some beat is ready, one
  beat is taken at every edge.
* After a stall, the held beat is taken at the first edge with ``rpt_ready`` at 1, and the
  next beat, if the block has one, is on the port in the following cycle.
* During a stall, the block holds at most six records beyond the port FIFOs: one in each
  of the four merge columns and two at the report port.

Culprit record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:125
     - port
   * - 124:122
     - queue
   * - 121:115
     - share
   * - 114:99
     - estimate, saturated to ``0xFFFF``
   * - 98:79
     - depth from the descriptor
   * - 78:64
     - queuing delay ``now - timestamp``, saturated to ``0x7FFF``, 0 for a timestamp
       ahead of ``now``
   * - 63:32
     - flow hash
   * - 31:0
     - dequeue time, ``now`` in the cycle the dequeue was on ``tap_desc``

Every accepted dequeue whose flag is a culprit yields one record. Each port has a FIFO of
four records. A record that finds its port's FIFO full is dropped, and ``DROP_COUNT[p]``
counts it. The FIFO is full by its state at the start of the cycle, even if a record
leaves it in that cycle. Records of one port leave in the order of their dequeues. The
order between ports is free, but under sustained backpressure every busy port gets an
equal share of the stream, whichever ports are busy (one record in three when three ports
are busy). For each port, records that left plus records dropped equal the culprit flags
given.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` resets it
asynchronously, with or without ``tck``, to Test-Logic-Reset with ``IDCODE`` selected and
``BIST_CTRL`` cleared. Test-Logic-Reset reached with ``tms`` (five ``tck`` cycles with
``tms`` high) clears ``BIST_CTRL`` too, at the rising edge of ``tck`` that enters that state.
Either way the core then releases the macros within 8 ``core_clk`` cycles. ``rst_n`` does
not reset the TAP. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside the
Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1B7A1DEB``
   * - ``BIST_CTRL``
     - ``1000``
     - 2 bits: bit 0 ``select``, bit 1 ``run``. Captures its own value.
   * - ``BIST_STATUS``
     - ``1001``
     - 67 bits, read only: bit 0 ``done``, bit 1 ``fail`` (any macro), bit 2
       ``active``, bits 66:3 the fail bit of each macro, slice *s* macro *m* at bit
       3 + 8\ *s* + *m*
   * - ``BYPASS``
     - ``1111`` and every unused code
     - 1 bit, captures 0

Register bits are shifted in and out least significant bit first. ``BIST_CTRL`` is loaded,
and ``select`` and ``run`` change, on the rising edge of ``tck`` that leaves Update-DR.
This deviates from IEEE 1149.1, which updates on the falling edge of ``tck`` in Update-DR.

Memory BIST
~~~~~~~~~~~

``select`` is a level, and the core accepts it whenever it is 1 while the engine is
disabled. A ``select`` set while the engine is enabled is not accepted, and the engine
goes on undisturbed with ``active`` at 0. If ``select`` is still set when the engine is
disabled, it is accepted then. Once accepted, ``STATUS.bist_active`` and
``BIST_STATUS.active`` are 1, the slices ignore descriptors, and enable writes are refused
(reason 6).

A March C- pass over every macro starts when ``run`` is 1 while ``select`` is accepted,
once until ``run`` or ``select`` falls. So ``run`` alone does nothing, and because
``rst_n`` does not clear ``BIST_CTRL``, a ``select`` and ``run`` still set after ``rst_n``
start a new pass. ``done`` is 1 once the pass has ended and stays 1 until ``run`` or
``select`` falls. The fail bits are valid once ``done`` reads 1, and a new pass clears
them when it starts. When ``select`` falls, the core releases the macros within 8
``core_clk`` cycles. The sketch then holds test patterns until the next enable, whose
initial clear removes them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Ports while asserted
   * - ``rst_n``
     - The core and every slice: registers to their reset values, engine disabled,
       timebase 0, FIFOs empty, drop counters 0, BIST sequencer idle, fail bits 0.
       The TAP is unaffected.
     - ``cfg_ready``, ``rpt_valid`` and ``flag_valid`` are 0 from the cycle in which
       ``rst_n`` falls, without a clock edge. Descriptors and configuration beats are
       ignored.
   * - ``trst_n``
     - The TAP only. ``select`` and ``run`` fall, so a running BIST pass stops and the
       core releases the macros.
     - ``tdo`` is 0.

After ``rst_n`` rises, ``cfg_ready`` is 1 again within 8 cycles, and the first beat it
accepts is served normally. The engine stays disabled until it is enabled again. After
``trst_n`` rises, the TAP is in Test-Logic-Reset and the first ``tck`` edge is a normal
TAP step.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Enqueue, dequeue and background clear on one sketch word, in any order and at
       full rate
     - Every descriptor sees every earlier enqueue of its port, exactly as if they were
       applied one at a time in arrival order. A clear never loses an enqueue of the
       current time slice.
   * - A read of a sketch word on the edge of a write to it
     - Never reaches the result. The write window supplies the whole word.
   * - Two slices deliver records in one cycle
     - Both are kept, each in its own port FIFO.
   * - A configuration reply and a record are both ready
     - At a record boundary the reply goes first. A reply never splits a record.
   * - Backpressure on the report stream
     - Records queue in their port FIFOs, then are dropped and counted. Replies wait,
       and no new request is accepted until the reply beat is taken at the port.
   * - ``TIME`` or ``PERIOD_SHIFT`` written while enabled
     - Error reason 4. Nothing changes.
   * - ``enable`` written while BIST holds the macros, or in the cycle that BIST
       ``select`` is accepted
     - Error reason 6. The engine stays disabled.
   * - BIST ``select`` while enabled
     - Not accepted while the engine stays enabled. The engine is undisturbed.
   * - A descriptor on the tap in cycles *a* to *a* + 16 of an enable or disable write
       accepted in cycle *a*
     - Order free. The descriptor is either fully processed or ignored.
   * - Dequeues on the tap in cycles *a* - 16 to *a* + 16 of a ``THRESHOLD`` write
       accepted in cycle *a*
     - Order free. Each of them is compared with either the old or the new threshold.
   * - A record drop of port *p* and a write of ``DROP_COUNT[p]``
     - The drop of a dequeue on the tap in cycle *t* is counted in cycle *t* + 13. A
       write that takes effect in that cycle wins, so that drop is not counted.
   * - ``rst_n`` alone, in mid-traffic
     - See Resets. In-flight flags and records are lost. The TAP is undisturbed.
   * - ``trst_n`` alone, in mid-traffic
     - The TAP resets. Traffic, flags and the report stream are undisturbed, unless
       BIST held the macros.

Port slice
----------

All pins of ``port_slice`` are on the edge that faces the spine. Every input is registered
before use, and every output comes from a flop. ``rst_n`` is synchronous here: the top
registers it into each slice.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - The group clock: ``core_clk``, or ``scan_clk[g]`` in shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls.
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 96
     - The port's descriptor, two cycles after the tap.
   * - ``tb_time``
     - in
     - 32
     - ``now`` of the cycle in which that descriptor was on the tap.
   * - ``tb_shift``
     - in
     - 4
     - K.
   * - ``tb_enable``
     - in
     - 1
     - Engine enabled. A rise starts the initial clear.
   * - ``reg_valid``, ``reg_write``, ``reg_queue``, ``reg_wdata``
     - in
     - 1, 1, 3, 7
     - Threshold register access.
   * - ``reg_rdata``
     - out
     - 7
     - Threshold of the queue of the last ``reg_valid`` request, two cycles after it.
   * - ``res_flag_valid``, ``res_flag_culprit``, ``res_flag_share``
     - out
     - 1, 1, 7
     - The flag, in cycle 11 of its dequeue. Culprit and share are 0 when idle.
   * - ``res_rec_valid``, ``res_rec_data``
     - out
     - 1, 125
     - A culprit record, bits 124:0 (the port field is added by the top), in the same
       cycle as its flag. Data is 0 when idle.
   * - ``res_overrun``
     - out
     - 1
     - One-cycle pulse: a background clear was unfinished when its time slice became
       current.
   * - ``res_clearing``
     - out
     - 1
     - Initial clear in progress.
   * - ``bist_select``
     - in
     - 1
     - The collar owns the macros. Descriptors are ignored.
   * - ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``, ``bist_compare``
     - in
     - 1, 1, 7, 1, 1
     - One March operation on every macro: write the word of all ``bist_data`` bits, or
       read and, with ``bist_compare``, check against it.
   * - ``bist_clear``
     - in
     - 1
     - Clears the fail bits.
   * - ``bist_fail``
     - out
     - 8
     - Sticky fail bit of each macro: macro 2\ *r* is row *r*'s first, 2\ *r* + 1 its
       second.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_SLICE``
     - Scan chain ends.

Scan chains
-----------

Chains never leave their stagger group. Each slice has ``SCAN_CHAINS_SLICE`` chains of at
most 256 flops, and the top's own flops form ``SCAN_CHAINS_OWN`` more chains in group 0.
The top's ``scan_in`` and ``scan_out`` bits are assigned in this order: the top's own
chains first, then slice 0 to slice 7, each with ``SCAN_CHAINS_SLICE`` bits. The chain
counts are set in the package ``gyrolite_pkg``.
