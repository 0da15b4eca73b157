Mutants: third pass, the top's survivors
========================================

The top's mutant draw at the current RTL leaves three survivors. The run was
``signoff run signoff/gyrolite_mba.toml --only lock,design,bench,mutants -j 4``, and it
drew the same mutants as the previous one::

    survivor 5 (all): rtl/top/bist_sequencer.sv:133: u_bist_sequencer.bist_data inverted
    survivor 29 (all): rtl/slice/sketch_row.sv:245: u_slice_4.g_row[0].u_row.bist_read stuck at 1 in 'if (bist_active) begin', in the logic of u_slice_4.g_row[1].u_row.read_enable
    survivor 94 (control): rtl/slice/sketch_row.sv:287: '|write_lanes[7:4]' stuck at 1 in 'write_request && (|write_lanes[7:4])', in the logic of u_slice_5.g_row[3].u_row.u_second.write_enable

The record Mutants: first pass and better tests gives these three one line each as out of
reach at the ports. We worked each one through the RTL, the specification and the
interface note, cycle by cycle, to find an input sequence that shows it at the flags, the
report stream, the configuration replies or ``BIST_STATUS``. None exists within the
interface note, so the bench is unchanged. The reasons follow.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Survivor
     - Change behind the ports
     - Why no port shows it
   * - 5
     - The March C- pass runs on the complemented backgrounds (w1, r1 w0, r0 w1, r1 w0,
       r0 w1, r1). The collar takes its expected data from the same broadcast bit, so
       writes and compares change together.
     - See the notes on survivor 5 below.
   * - 29
     - While the collar holds the macros, one row reads in every cycle, also in write
       and idle cycles.
     - A read in a write cycle meets the write to its own address and returns an unknown
       word. It reaches the row read register a cycle after the compare of the preceding
       read has sampled that register, and a compare only follows a read operation.
       Reads in idle cycles return the stored word. After the pass, the slice ignores
       descriptors until the initial clear ends, every descriptor then reads its own
       word, and flags and records are 0 when idle.
   * - 94
     - The row's second register file is write-enabled with an all-zero mask whenever
       only time slices 0 to 3 are written (enqueues in time slices 0 to 2, adopted clears
       and sweep writes in time slices 7 and 0 to 2). The stored words do not change.
     - The only effect is an unknown word from a read of that word on the same edge.
       The sweep never writes an address on the edge a descriptor reads it. A descriptor
       write meets the read of the descriptor two behind, and the write window then
       supplies the whole word, both register files included. BIST and initial-clear
       writes use every lane and are unchanged.

Survivor 5 was checked against each thing a pass can show:

* The fail bits at ``done`` match. With the fault-free model every compare passes either
  way. With one stuck cell, the only fault the model can hold, each version reads every
  word expecting 0 and expecting 1 at least twice, so the same macro fails.
* ``done`` does not depend on the data, so it rises in the same cycle.
* The macros are left all ones instead of all zeros. The slices ignore descriptors until
  the next enable, and its initial clear writes every word with a full mask. The ``bist``
  run already sends traffic after a pass cut short.
* The TAP captures the fail bits without waiting for ``done``, and a stuck cell's fail bit
  rises one element earlier or later with the mutation. In ``bist_stuck_slice0_macro7``
  (word 127, bit 63 stuck at 1) the first capture, 520 ns after ``run`` rose, reads
  ``BIST_STATUS`` = ``0x406`` on the RTL and ``0x004`` with the mutation. The capture after
  ``done`` reads ``0x407`` for both. The interface note makes the fail bits valid only once
  ``done`` reads 1, and the crossing into ``tck`` is static only from then, so the bench
  must not judge the earlier capture.

Outside the sign-off runs we built the bench on copies of the RTL with each of the three
changes made in every instance, not just the drawn one. The twelve bench runs and the
eight stuck-cell runs all passed for each change, at five simulator seeds and with zero,
all-ones and random initial state. We repeated survivors 29 and 94 once with a copy of
the register-file model that returns all ones in place of the unknown word and counts
those reads. All twenty runs passed again:

.. list-table::
   :header-rows: 1

   * - Run
     - Same-edge reads, RTL
     - Survivor 29, every instance
     - Survivor 94, every instance
   * - ``bist``
     - 64
     - 111,552
     - 108
   * - ``collide``
     - 39,710
     - 39,710
     - 71,393
   * - ``sustained``
     - 21,123
     - 21,123
     - 38,533
   * - ``rows``
     - 26,504
     - 26,504
     - 34,675

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - gyrolite_mba
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - port_slice
     - 30 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20

By the design's own bench alone the top's control figure is 18 of 20 (90%), since
``check_read`` of ``u_slice_7`` is caught only by ``bist_stuck_slice7_macro2``. The
slice's control figure by its own bench is 16 of 20. Its three survivors (the sweep
pointer reset to 0x84, a stage-5 valid held at 0, descriptor writes not blocked during
BIST) are the ones the first pass lists. Bench passed on both levels.

Notes:

* The bench cannot see the data polarity of the March elements. A sequencer that starts
  with w1 passes every run. A data-retention fault would show it: by the element order a
  0 at word 0 is held for about 510 operations between the third and fourth elements,
  while no 1 is held for more than about 255 operations and a gap. Such a model needs a
  run of its own, and the bench already has its twelve runs, so this was not added.
* The model copies and the instrumented builds were kept out of the repository.
* Coverage and gate-level simulation were not run in this pass.
