Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had
no part in it, and a second set of cases was worked through the plan later. Each finding
below is a case that failed on the plan as it stood. The fix is now part of the
specification, the interface note or the floorplan note, and the last column names the
bench run or flow run that covers it. Bench runs are the ``+test=NAME`` runs of the
top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read on the edge of a write to its word returns an unknown word. The window
       restored only the written counter, so sums, shares and flags came out unknown,
       and a following enqueue wrote unknown plus its length for seven periods. A clear
       write met a hot flow's dequeue read about once a period.
     - serious
     - The window keeps the whole word as the enqueue computed it, and a matching read
       takes it whole. The sweep never writes an address on the edge it is read or while
       a descriptor holds it between read and write.
     - Bench runs ``collide`` and ``rows`` (a probe that reads its word as the sweep
       reaches it, on every port and row), with the register-file model returning an
       unknown word on every collision.
   * - R2
     - The flag left in cycle 13 (spine and edge output registers both in stage 12),
       and a radix-2 divide needs four cycles at SS.
     - serious
     - No spine register on the flag path. Radix-4 divide against 1, 2 and 3 times the
       depth formed in cycles 4 to 8. Planned latency 12, limit 14.
     - Goal ``bench_flag_latency_cycles`` (at most 14) with the fixed latency asserted on
       every dequeue in every run. Placed timing of the divide stages at SS.
   * - R3
     - The top's IR share fails with one source point for each checkerboard bump.
     - serious
     - Bumps entered as their 16 um pad's footprint on the M9 straps under them, and a
       split of 2.1% top and 0.3% slice (2.4% at 1.0 times power). M8 and M9 sized from
       an IR run of the first floorplan. The bump array is as corrected by case S4.
     - IR run of the first floorplan at both levels, then the sign-off ``ir`` check and
       the shift-mode IR script.
   * - R4
     - With synchronous resets the TAP reset only on a ``tck`` edge. At power-up with
       ``tck`` stopped, the BIST control register kept its power-up value and the
       sequencer took the macros during traffic.
     - serious
     - The TAP's state, instruction and BIST control flops are cleared asynchronously by
       ``trst_n``. They are non-scan flops with an asynchronous clear behind a scan mux,
       with the clear held off by ``test_mode``.
     - Bench runs ``reset_tap`` (``trst_n`` alone with ``tck`` stopped, in mid-traffic, a
       TAP access on the first edge after release) and ``reset_capture`` (the same in test
       mode). Gate-level runs from all ones, not run yet.
   * - R5
     - A configuration beat could be accepted on the first edge of ``rst_n`` while the
       decoder's synchronous reset dropped it. A report beat and a flag could also leave
       on that edge.
     - serious
     - ``cfg_ready``, ``rpt_valid`` and ``flag_valid`` are gated at the ports by the
       asynchronously asserted reset.
     - Bench runs ``reset_core`` and ``reset_capture``.
   * - R6
     - Writing the time while enabled left stale time slices in the sums, with false
       flags for up to 57,344 cycles.
     - serious
     - ``TIME``, like ``PERIOD_SHIFT``, is writable only while the engine is disabled
       (error reason 4), and every enable runs the full clear.
     - Bench run ``config``.
   * - R7
     - BIST started during traffic corrupted flags and sketch. March data of all ones
       gave an estimate of 458,745.
     - serious
     - The BIST select is accepted only while disabled, slices ignore descriptors while
       it is set, and the next enable runs the full clear.
     - Bench run ``bist``, and the BIST simulation of the final netlist.
   * - R8
     - The 128-bit record could not hold its listed fields (145 to 148 bits).
     - minor
     - Estimate saturated to 16 bits, queuing delay to 15 bits, one 32-bit time.
     - Every field of every record is checked against the model in every bench run.
   * - R9
     - One FIFO per column starved a light port and could not take two records in one
       cycle.
     - minor
     - A FIFO for each port, round robin in the column. Each column counts the ports
       with records waiting east of it along the chain and takes the east and its own
       ports in the ratio of the busy ports on each side.
     - Bench runs ``backpressure`` (one heavy and one light port in a column, drop
       counters, the light port's share) and ``merge_share``.
   * - R10
     - The TAP had no clock in capture, so check_setup found unclocked registers.
     - minor
     - ``tck`` is defined in ``func``, ``capture`` and ``bist``.
     - Sign-off ``constrained`` check in ``capture`` at both levels (early run on every
       landing).
   * - R11
     - A 60 ps macro clock lead at SS shrinks to about 26 ps at FF, below the register
       file's 50 ps hold.
     - minor
     - Superseded by case S3. The lead is set from the skew limit, and the rest of the
       macro input hold is closed by buffers.
     - Sign-off of the routed slice, hold at FF in all four modes (+5.7 ps at worst)
       with a lead of 30.8 ps at FF, and the hold-buffer area script (0.95% of cell
       area), in the record of the slice's first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Full-rate traffic on one bucket reads that address on every edge with an enqueue
       always in flight, so a waiting sweep never wrote it, and counts of eight periods
       before came back.
     - serious
     - Every enqueue zeroes the next time slice's counter of its word, and a descriptor
       that reads the sweep's current address takes its clear over, so the sweep never
       waits on a busy address.
     - Bench runs ``collide`` (one bucket at full rate over many periods at K = 9) and
       ``rows`` (102 periods at K = 9 with every row isolated).
   * - S2
     - The write window returned a counter that the sweep had since cleared, after a quiet
       period or after a disable and enable.
     - serious
     - A sweep write clears its counter in any matching window entry, and the initial
       clear empties the window.
     - Bench runs ``collide`` and ``rows`` (window entries read after a quiet period in
       which the sweep cleared them, and four disable and enable rounds).
   * - S3
     - A macro clock lead of 45 ps at FF (about 100 ps at SS) used up the 100 ps skew
       limit once the spread of the registers was added.
     - serious
     - The lead is 60 ps at SS (about 27 ps at FF). The remaining macro input hold is
       closed by buffers, whose area is reserved in the slice outline.
     - Skew script on the routed slice (21.1 ps with extracted parasitics) and sign-off
       hold at FF in every mode, in the record of the slice's first full pass.
   * - S4
     - The IR plan put a full 50 um bump array on each rail, twice the bumps that one
       50 um array provides.
     - serious
     - One 50 um array shared by VDD and VSS in alternating positions, used as is in
       ``power.sources``. M8 and M9 are sized from that.
     - IR run of the flow on the shared array: 3.08% and 3.20% on the first grid, 2.02%
       and 1.99% on the resized grid (run record of the top's grid), then the sign-off
       ``ir`` check.
   * - S5
     - An enable written while BIST held the macros started the clear under the March
       test and left test patterns in the sketch once BIST ended.
     - serious
     - An enable is refused (reason 6) while BIST holds the macros.
     - Bench run ``bist``.

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Enqueues of one bucket on odd edges and dequeues of another bucket on even edges
       use every write-port cycle or read the sweep's address on every free one, so a
       sweep that waits at the dequeued address never finishes.
     - serious
     - The dequeue that reads the sweep's address takes the clear over with its own
       masked write, so the sweep moves on.
     - Bench run ``collide`` (enqueues and dequeues on two buckets at full rate).
   * - D2
     - At sign-off's 656 mW the top's grid dropped 31 mV (4.9%) against its 13.2 mV
       share. M8 took nearly all of it, because each rail's bump columns stood 100 um
       apart and each slice's current entered on its vertical axis. The grid generator
       had also left out two of the five M9 straps under each pad.
     - serious
     - Bumps alternate by position, so every column holds both rails, and M9 alternates
       the rails over the whole core from one stripe command. The floorplan stops on any
       missing strap or via row. The slice gives each rail as eight pins, one for each
       register file's eighth of its width.
     - Flow drop runs at sign-off's power and resistances, 0.97% and 1.31% (run record
       of the top grid at sign-off's power), the floorplan's grid check, then the
       sign-off ``ir`` check.
   * - D3
     - The top's delay stages scale alike at both corners, so the strip's planned lead of
       20 ps at SS and 30 ps at FF cannot both be built. On fixed targets the strip came
       out 38 to 58 ps ahead at SS, with its earliest flops 43 to 60 ps from the mean
       against sign-off's 42 ps port-skew limit, and 15 to 24 ps ahead at FF, where the
       descriptor ports then need about three hold buffers a bit.
     - serious
     - The strip's lead grew to about 95 ps at SS once routed in the third pass, so the
       strip is now balanced with the spine, and the descriptor ports take their hold in
       SLVT delay cells after the tree (fourth full pass).
     - The fourth full pass's tree report, sign-off's ``clocks`` check at the top, and the
       hold-buffer area script.
   * - D4
     - The slice's abstract gives each rail eight pins (``VDD_0`` to ``VDD_7``), while its
       Liberty, DEF and GDS have one ``VDD`` and one ``VSS``. A chip that reads the
       abstract with the GDS sees sixteen pins without labels, and no check compares
       supply pins.
     - moderate
     - Sign-off's ``macros`` check failed on it at the third pass's top. The abstract now
       gives each rail one pin with a port for each band, as its Liberty, DEF and GDS name
       it.
     - Sign-off's ``macros`` and ``ir`` checks passed on the third pass's top read with
       that abstract (0.36% drop, scratch tree, third full pass record).
   * - D5
     - A lead that helps the descriptor inputs' hold costs the 72 flag outputs in the
       strip the same amount at FF, where clock-to-output and path must reach about
       60 ps after the mean.
     - minor
     - The strip takes no lead since the fourth pass.
     - Sign-off's ``output_hold`` items and ``clocks`` port skew at the top.
   * - D6
     - Band edges of the slice's supply pins that fall under an M7 strap of the top turn
       552 of its 17,664 full-width V6 vias a rail into narrower ones with three cuts, and
       the grid check never looks at V6. The pad via test also passes with one via left
       on a strap under a pad.
     - minor
     - None in the grid. The deck found no violation and the drop was within its share on
       the third pass's top, so the narrower vias stand. The pad via test is unchanged and
       still passes with one via left on a strap.
     - Sign-off's ``ir`` and ``drc`` checks passed on the third pass's top (third full pass
       record). The pad via test stays open.
