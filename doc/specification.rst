Specification
=============

Gyrolite-MBA finds the flows that cause microbursts on one 3.2 Tb/s egress pipe of a
51.2 Tb/s switch. It watches every enqueue and dequeue on the pipe's eight 400GbE ports,
keeps a time-sliced count-min sketch of bytes per flow for each queue, and flags each
dequeued packet whose flow holds at least a set share of the queue it waited in. Flagged
packets are also reported as culprit records on a stream to the control plane.

The block is ``gyrolite_mba``. It holds eight copies of the hardened partition
``port_slice`` (``u_slice_0`` to ``u_slice_7``), one for each port, and a top level with
the tap and flag registers, the timebase, the record merge, the configuration decoder,
memory BIST and the test access port. It runs on ``core_clk`` at 1.190 GHz (840 ps),
twice the minimum-frame packet rate of 400GbE, so each port delivers at most one enqueue
and one dequeue every two cycles. The ports, formats and registers are in the interface
note. The floorplan, clocking and power plan are in the floorplan note.

Sketch
------

Each slice keeps, for each of its port's eight queues, ``ROWS`` = 4 hashed rows of 16
buckets. Each bucket has eight 16-bit saturating counters, one for each time slice of a
ring of eight. Row *r* is one table of 128 words, addressed by ``{queue, bucket_r}``. A
word holds one bucket's eight counters, time slice *s* at bits ``16s+15:16s``. Time slices
0 to 3 live in the row's first macro and 4 to 7 in its second, so each word is split over
two 128 x 64 register files.

Hashes
~~~~~~

Bit *j* of ``bucket_r`` is the parity of the flow hash ANDed with mask M\ :sub:`r,j`:

.. list-table::
   :header-rows: 1

   * - Row
     - Bit 0
     - Bit 1
     - Bit 2
     - Bit 3
   * - 0
     - ``1E7EA419``
     - ``51C9BC70``
     - ``80A4DF5A``
     - ``F38B2FFC``
   * - 1
     - ``8306D03B``
     - ``A5AEC797``
     - ``DC28FF90``
     - ``F3F49249``
   * - 2
     - ``1A466884``
     - ``E255ACCB``
     - ``39292D22``
     - ``E5121482``
   * - 3
     - ``99DD251D``
     - ``9F199504``
     - ``8E7AA6E9``
     - ``6BAD6BE2``

Time
~~~~

The timebase ``now`` is a 32-bit count of ``core_clk`` cycles. After ``rst_n``, ``now``
is 0 in cycle *r* + 2, or in cycle *r* with ``test_mode`` at 1, where *r* is the first
cycle with ``rst_n`` at 1, and it counts up by one each cycle from there. It wraps, and is loaded only by a write of ``TIME`` while
the engine is disabled. Each descriptor is stamped with ``now`` of the cycle in which it
is on the tap. The period number of a time is ``time >> K``, and its time slice is
``(time >> K) mod 8``. K is 9 to 13, so a period is 512 to 8,192 cycles.

The current time slice *c* of a descriptor is the time slice of its own stamp.

Enqueue
~~~~~~~

An enqueue of length *L* to flow *f*, queue *q*, in time slice *c*, changes the word
``{q, bucket_r(f)}`` of every row *r*:

* counter *c* becomes ``min(65535, counter + L)``;
* counter ``(c+1) mod 8`` becomes 0.

The second step is part of the background clear (below). It is done by every enqueue, so a
word that is hit at full rate is still cleared.

Dequeue
~~~~~~~

A dequeue of flow *f* in queue *q* with enqueue timestamp *ts* and depth *D*, stamped
``now``, is scored as follows.

1. ``delta = (now - ts) mod 2^32``. The timestamp is ahead of ``now`` when ``delta`` is
   2\ :sup:`31` or more.
2. The span *n* is the number of time slices summed. A timestamp ahead gives *n* = 1.
   Otherwise ``p = ((now >> K) - (ts >> K)) mod 2^(32-K)`` and ``n = min(p + 1, 7)``.
3. For each row, the row sum is the sum of counters *c*, *c*-1, ..., *c*-*n*+1 (mod 8) of
   the word ``{q, bucket_r(f)}``. It needs 19 bits and does not saturate.
4. The estimate *E* is the minimum of the row sums.
5. The share is 0 if *D* is 0, 127 if *E* >= *D*, and ``floor(128 * E / D)`` otherwise.
6. The flow is a culprit when ``share >= THRESHOLD[p][q]``.

The span never reaches time slice *c*\ +1, which is being cleared. A dequeue does not
change the sketch.

Background clear
~~~~~~~~~~~~~~~~

During time slice *c*, every slice clears counter *c*\ +1 of every word of every row, so
that it is empty when it becomes current. This sweep writes 0 through the macros' write
mask on write-port cycles that no descriptor uses. Together with the clearing done by
enqueues, each counter that a dequeue sums holds exactly the enqueues of its own period.
In terms of the model, counter *s* of a word holds the saturated sum of the lengths of the
enqueues to that word whose period number is the most recent one congruent to *s* and not
after the current period.

Rules of the sweep, in a slice:

* It starts at address 0 in the cycle the descriptors at the slice input enter a new
  period, and steps through the 128 addresses of every row.
* It never writes an address on the edge that address is read, nor while a descriptor
  that has read the address has not yet written it back.
* A descriptor that reads the sweep's current address takes that clear over. It writes
  counter *c*\ +1 to 0 with its own write, even a dequeue, and the sweep moves on.
* A sweep write also clears that counter in any write-window entry of the address.

A port delivers at most one descriptor a cycle. Enqueues may come back to back, and
every result stays exact. At the specified rate of at most one enqueue every two cycles,
at least half of the write-port cycles of a period are free, which is 256 or more for the
128 words, so the sweep always finishes. If a sweep is still unfinished when its time slice
becomes current, the slice sets ``clear_overrun`` (``STATUS`` bits 15:8) and the sweep
starts again for the next time slice. This can happen only when enqueues arrive faster
than one every two cycles for most of a period, and the counters of that time slice are
then not guaranteed. The sweep that follows an initial clear has nothing to clear, so no
overrun is reported for the first time slice after an enable.

Initial clear
~~~~~~~~~~~~~

Enabling the engine (``CONTROL.enable`` from 0 to 1) clears all eight counters of every
word of every row, with 128 full-mask writes, and empties the write window. While this
runs, ``STATUS.clearing`` is 1, the slice ignores descriptors, and ``cfg_ready`` is 0. It
ends within 160 cycles of the write.

Read-modify-write loop
----------------------

Every descriptor reads its word in every row. Enqueues write the word back two edges
after the read. A read on the edge of a write to the same word returns an unknown word
from the macro, and a read one edge before the write returns the old word. The write
window covers both: it keeps the last two words written in each row, with their
addresses, as the writer computed them (all eight counters), and a read whose address
matches an entry takes the newest matching entry whole in place of the macro's data. The
window is emptied by the initial clear, and a sweep write clears its counter in a
matching entry. The result is that each descriptor sees the sketch exactly as the
arrival-order model above defines it.

Culprit records and the merge
-----------------------------

A culprit dequeue yields the 128-bit record of the interface note. Each port's record
goes into a FIFO of four records in its column of the spine, and the columns are chained
westward to the report serializer. Each column counts its own non-empty FIFOs, adds the
count that it receives from the column east of it and passes the sum west from a
register, so it knows, a few cycles late, how many ports east of it have records waiting.
When its own FIFOs and a record offered from the east compete, the column takes the two
sides in the ratio of those counts (the east count, at least 1 while a record is offered,
against its own non-empty FIFOs), and it takes its two ports in round robin. Under
sustained backpressure every busy port thus gets an equal share of the stream, whichever
ports are busy. A record that finds its FIFO full is dropped and counted in that port's
32-bit saturating ``DROP_COUNT``.

The serializer sends a record as two beats and a configuration reply as one beat, never
inside a record, with the reply first when both are waiting. Its output stage is a port
register that drives ``rpt_*`` and a skid register of one beat behind it. Whenever the
skid register is empty, the serializer issues the next beat (the second half of a record,
a reply, or the first half of the next record). The issued beat goes to the port register
if that register is empty or its beat is being taken, and to the skid register otherwise.
``rpt_ready`` arrives with 55% of the cycle left. It enables the port register, loads the
skid register's valid bit and tells the decoder that a reply was taken, and it reaches
nothing else, so its path is a fanout tree and one multiplexer. The merge's pops depend on
flops only. A column refills its output register only when it was empty at the start of
the cycle, which gives a record every two cycles, so at saturation the stream carries one
beat an edge.

A waiting reply can find the first beat of a record in the skid register, behind a
finished packet on the port. The reply then goes to the port ahead of that record, which
follows once the reply is taken, so the skid register never lets a record overtake a
waiting reply. A reply counts as taken only when its beat is taken at the port, and the
decoder accepts the next request only after that.

Flag latency
------------

The flag of a dequeue leaves exactly 12 cycles after the dequeue is on the tap, for every
port. The limit is 14, and the two spare cycles are kept for timing. The stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - tap edge register (top, south strip)
   * - 2
     - spine fanout register (top)
   * - 3
     - slice input register
   * - 4
     - macro read address, through the hash
   * - 5
     - read data
   * - 6
     - window merge and first adder level
   * - 7
     - row sums
   * - 8
     - minimum over rows
   * - 9
     - first radix-4 quotient digit, saturation compare
   * - 10
     - second radix-4 quotient digit
   * - 11
     - last three quotient bits, threshold compare, slice output register
   * - 12
     - flag edge register (top, south strip)

The flag goes from the slice output straight to the edge register, with no spine register
between. The divide is a restoring radix-4 divide of the estimate by the depth. It forms
1, 2 and 3 times the depth ahead of the estimate, and 5 and 7 times during the first
digit. Two radix-4 digits give the top four quotient bits, and the last three come from
one compare of eight times the remainder against all seven multiples at once, so that no
cycle holds two compare-and-select steps in series. The saturated case (*E* >= *D*) is
found by one compare of the estimate against the depth.

Configuration
-------------

Requests and replies are in the interface note. Global registers (``CONTROL``,
``PERIOD_SHIFT``, ``TIME``, ``STATUS``, ``DROP_COUNT``, ``ID``) are in the top. Thresholds
are in the slices, on a registered bus from the top. ``TIME`` and ``PERIOD_SHIFT`` change
only while the engine is disabled, because a change under a running sketch would make old
counters look current. Every enable runs the initial clear, so a disable and an enable
always start from an empty sketch.

Memory BIST
-----------

A March C- sequencer in the top runs on ``core_clk`` and drives all 64 macros at once
through a collar in each slice:

* up, write 0;
* up, read 0 then write 1;
* up, read 1 then write 0;
* down, read 0 then write 1;
* down, read 1 then write 0;
* down, read 0.

Each collar compares every read word with the expected background and keeps a sticky fail
bit for each macro. The test access port starts and reads the test, as the interface note
describes. ``select`` and ``run`` come from the ``tck`` domain through two-flop
synchronizers. The sequencer accepts ``select`` only while the engine is disabled, and the
decoder refuses an enable while BIST holds the macros, so the engine and the collar never
share a macro. The fail bits are held static once ``done`` is set, and the TAP reads them
only then.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in the
top, then registered into each slice. Flops use synchronous resets, since no ASAP7 scan
flop has an asynchronous one. The top's ``cfg_ready`` and ``rpt_valid`` are ANDed with the
asynchronously asserted reset, and the flag edge registers are cleared by it, so no
transfer completes on the first edge of a reset.

``trst_n`` clears the TAP's state, instruction and ``BIST_CTRL`` flops asynchronously, as
IEEE 1149.1 requires, with or without ``tck``. These are non-scan flops with an
asynchronous clear behind a scan mux, and ``test_mode`` holds the clear off during scan
test. With ``test_mode`` at 1, the reset synchronizers pass ``rst_n`` straight through,
and the asynchronous clears of the TAP and of the flag edge registers are held off, so
that the tester controls those flops. ``flag_valid`` then falls at the first clock edge
with ``rst_n`` low rather than at once, while ``cfg_ready`` and ``rpt_valid`` still fall at
once.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``tck``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk[3:0]``
   * - ``capture``
     - 1
     - 0
     - ``core_clk``, ``tck``
   * - ``bist``
     - 0
     - 0
     - ``core_clk``, ``tck``, with ``select`` accepted

Four clock-mux wrappers at the centre of the spine select ``core_clk`` or
``scan_clk[g]`` with ``test_mode & scan_en`` and drive the ``clk`` pins of the two slices
of stagger group *g*. Group 0's mux also clocks the top. A fifth mux gives the TAP
``scan_clk[0]`` in shift and ``tck`` otherwise. The tester holds every clock low while
``scan_en`` changes. Chains never leave their stagger group, so no shift path crosses
groups. While ``test_mode`` and ``scan_en`` are both 1, every slice holds the read and write
enables of its macros off, so that shift data never writes a macro. The TAP's flops load
their scan inputs in shift as well, so ``select`` and ``run`` fall and a BIST pass ends at a
shift window. Both resets are applied after scan test.

Edge cases
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Behaviour
   * - Counter overflow
     - The counter saturates at 65535. Later enqueues leave it there.
   * - Sum over seven saturated counters
     - 458,745 fits the 19-bit sum, which never saturates. The record's estimate field
       saturates to 65535.
   * - Span longer than seven time slices
     - Clamped to seven: the current slice and the six before it.
   * - Timestamp ahead of ``now``
     - Span 1, queuing delay 0.
   * - Timestamp wrap
     - All time arithmetic is modulo 2\ :sup:`32`, as in the dequeue steps above.
   * - Depth 0
     - Share 0. The flag is a culprit only if the threshold is 0.
   * - Estimate at or above depth
     - Share 127.
   * - K from 9 to 13
     - Other values are refused (reason 5).
   * - Queuing delay over 32767 cycles
     - The record's delay field saturates to 32767.
   * - ``clear_overrun``
     - Sticky until written 1. The sweep restarts for the next time slice.

Reference model
---------------

``model/gyrolite_model.py`` implements this specification at the level of descriptors and
register accesses, in arrival order. The testbench's expected flags and records are
computed from the same rules, and ``make model-check`` holds the two to common vectors in
``tests/cases/``. The model gives each request its reply at once, so the timing of the
report stream and the order of records and replies on it are checked by the testbench
alone, against the interface note.
