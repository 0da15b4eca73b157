Thirteenth pass: three RTL repairs, skew over every sink, and port wires over the slices
========================================================================================

Three faults of the top's RTL were repaired, each with a bench test that fails before
the repair, and the skew checks were made to count the register files' clock pins.
The build folder was empty at the start of the pass, so the slice was built again from
its RTL and signed off again, and the top was built from synthesis at the new RTL. The
top's build did not reach the GDS in this pass, so the top is not signed off at the
current RTL.

Runs: B1 is the bench on the RTL before and after the repairs (Verilator, the sign-off
flags). F1 is ``signoff run signoff/gyrolite_mba.toml --only lock,design,bench,mutants,coverage``
at ``f055bd2``. S10 is ``signoff run signoff/port_slice.toml`` on the slice built at
``53ee9da`` from an empty folder, and KS10 the slice's own checks on it. T23 is the
top's build at ``1cd6f96``, after three attempts at other ``stitch`` versions, as far as
it went.

RTL repairs
-----------

Each test runs at the end of an existing bench run, because the design check allows
twelve runs, and can also be selected alone.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - RTL of ``53ee9da``
     - Repaired RTL
   * - ``merge_share`` (``backpressure``)
     - fails: ports 0 and 7 busy, records 500 and 1,500 in 4,000 cycles
     - passes: 1,000 / 1,000; ports 0, 2, 4: 667 / 666 / 667; ports 1, 5, 6: 667 / 667 / 666
   * - ``reset_pulse`` (``reset_core``)
     - fails: a record from before a 100 ps ``rst_n`` pulse leaves 6 cycles after it
     - passes, also with ``core_clk`` stopped
   * - ``tap_tms_reset`` (``reset_tap``)
     - fails: ``STATUS.bist_active`` still 1 14 cycles after Test-Logic-Reset by ``tms``
     - passes

* Merge (``328c148``). Each column had a fixed weight of ``PORTS / 2 - 1 - COLUMN``
  upstream grants per own grant, whether or not the ports behind it had records. Each
  column now passes west, from a register, the count of its own non-empty FIFOs plus
  the count it receives. A balance register adds the own count on a contested
  upstream grant and takes the east count (at least 1) on a contested own grant, and
  the column grants upstream while the balance is not positive.
* Resets (``460b8ea``). A slice is reset at the third and fourth edges after a short
  ``rst_n`` pulse, through ``slice_rst_n_q`` and its own ``reset_n_q``, while
  ``core_rst_n`` holds only the first two, so a record that a slice's output register
  took at the second edge entered a merge FIFO that had left reset. The merge and the
  slices' bits of ``STATUS`` now take ``report_rst_n``, four edges from an asynchronous
  assertion.
* TAP (``f055bd2``). ``bist_control_next`` is 00 whenever the controller's next state
  is Test-Logic-Reset. A first version cleared ``BIST_CTRL`` one ``tck`` edge after
  Test-Logic-Reset was entered, about 48 ``core_clk`` cycles late, and
  ``tap_tms_reset`` failed on it.

F1 at ``f055bd2``: ``lock``, ``design``, ``bench`` (20 of 20), ``coverage`` (lines 99.2%,
branches 94.8%) and ``mutants`` (all 28 of 30, control 19 of 20, as at T21) pass.

Skew over every clock sink
--------------------------

``checks/skew.tcl`` dropped every block master, and ``all_registers`` gives only a
register file's ``rclk``, never its ``wclk``. The flat check skipped the register-file
master. Both now take both clock pins of every register file (``7ed5712``). On the
slice's final database and SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Slice, SS
     - Flops alone
     - Every sink
   * - func (``core_clk``)
     - 20.6 ps
     - 71.5 ps
   * - shift (``scan_clk``)
     - 20.6 ps
     - 71.5 ps

The earliest sink is ``g_row[1].u_row.u_first.u_macro/rclk`` at 152.5 ps and the latest
a flop at 224.0 ps (KS10). The flat check was run only on its cases and on a stand-in
of four slice copies (69.6 ps), because the top at this RTL had no final database. Over flops
alone the flat window read 95.8 ps on the previous layout (K21), and the register
files lead their slice's flops by about 51 ps, so the window over every sink is
expected to miss the 100 ps limit when it is measured.

The slice again
---------------

The slice was built at 8 threads from an empty build folder (synthesis to views in 61
minutes). S10: SIGNOFF PASS, 29 checks, setup +11.4 ps and hold +7.9 ps, the record
compared with the slice's row (19 of 19). KS10: four-state 0 unknowns, SLVT 4.9%, hold
cells 1.37%, chains 219 on 16, outline 52.7%, skew 71.5 ps over every sink.

D5: the slice's stages from ``stitch`` were built again at ``cf60686`` in a fresh clone
from the main build's placement, at 8 threads, beside the top's build at 14 (the
machine's load was about 21). ``stitch`` and ``cts`` are byte-equal to S10's, so the
change to ``stitch`` leaves the slice as it was. From ``groute`` on the databases differ
in their bytes (``final`` 5d9635d3 against 02a0a1e7), but the final DEF (header aside),
the SPEF (date aside) and every view the top reads (LEF, Liberty at SS, TT and FF,
netlist, insertion) are equal. At the same thread count the top's builds had been
byte-equal at every stage (D2 to D4), so the global route's repair may not repeat
under load; this was not tested further. The clone's slice was copied into the main
build, so that its stamps match the current flow.

The top's build at the new RTL
------------------------------

The top now builds at 14 threads and the slice at 8 (``94a4530``). Synthesis, floorplan
(2.2 min), placement (7.5 min) and the clock tree passed. ``groute`` stopped in
``repair_design``::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire10637
    [INFO DPL-0035]  wire10635
    [ERROR DPL-0036] Detailed placement failed.

Both were BUFx16f repeaters that ``repair_design`` put at the pins of ``scan_in[79]``
and ``scan_in[78]`` on the north edge, over slice 3, which reaches the core's top edge.
Those ports feed slice 2's chains through a placement repeater in the spine, about 120
um away, and the legalizer can move a cell only about 27 um. Three changes to
``stitch`` followed:

* ``62b2b64``: the top chains' own scan input buffers go beside the slice under their
  pin. The same failure followed on the slice chains' ports (``wire10653``,
  ``wire10655``), which have no top buffer.
* ``8940084``: every signal port over a slice gets its end cell beside the slice. A
  strict comparison against the clamped core edge left only the side towards the
  spine, so the buffers still stood straight below the pins, and the moved output
  buffers drove the whole wire (``scan_out[39]`` at -152.7 ps against its 840 ps
  bound before repair).
* ``1663252`` and ``cf60686``: the side test fixed, and a second buffer at the foot of
  the side, at the spine, so the long wire runs straight down the channel. Stitch then
  placed 32 scan input buffers, 128 input port buffers and 139 output buffers, with 279
  foot buffers, and legalized every cell.

``groute`` then passed its gate: before repair setup -73.5 ps, hold -61.4 ps, and the
``core_clk`` flops from 522.8 to 630.1 ps at SS (107.3 ps; 47.8 ps at ``cts`` on
placement estimates), after repair setup +0.4 ps with hold -61.4 ps left to the ECO
rounds. After ``route`` the flops spread from 539.7 to 654.8 ps (115.1 ps), with 3,439 of
7,060 after 600 ps, among them the merge FIFOs of columns 1 and 2 and descriptor
registers: the whole spine's tree was late, not one leaf. The 279 foot buffers and the
moved port cells stood at the channels' mouths, where the spine's tree and the
descriptor fanout run, so this layout was stopped in ``eco_func`` and kept aside.

* ``1cd6f96``: ``stitch`` is back as it was at ``53ee9da``, and the nets of the 279
  signal ports whose pin stands over a hardened block are marked do-not-touch at its
  end, so that ``repair_design`` and ``repair_timing`` leave the wire from the pin
  alone through ``eco_last``. ``eco_trim`` frees them for the rounds that place
  repeaters off the slices. The slice's ``stitch`` database is byte-equal.

With it ``groute`` reads as the first attempt did before its repair (setup -19.2 ps,
hold -18.2 ps, ``core_clk`` flops 522.7 to 595.3 ps, 72.6 ps) and passes its gate after
repair with setup +6.9 ps and hold -18.2 ps.

.. list-table::
   :header-rows: 1

   * - ``stitch`` at
     - ``groute`` before repair: setup, hold (ps)
     - ``core_clk`` flops at SS (ps)
     - Outcome
   * - ``53ee9da``
     - -19.2, -18.2
     - 522.7 to 595.3 (72.6)
     - DPL-0036 in ``repair_design``
   * - ``62b2b64``
     - -21.4, -17.4
     - 526.5 to 591.8 (65.3)
     - DPL-0036 in ``repair_design``
   * - ``8940084``
     - -152.7, -19.7
     - 526.7 to 608.8 (82.0)
     - stopped by hand (port cells below the pins)
   * - ``cf60686``
     - -73.5, -61.4
     - 522.8 to 630.1 (107.3)
     - passed, tree late after ``route``; stopped
   * - ``1cd6f96``
     - -19.2, -18.2
     - 522.7 to 595.3 (72.6)
     - passed (+6.9, -18.2 after repair); reached ``eco_setup``

After ``route`` this layout reads setup -12.0 ps and hold -31.0 ps, with the ``core_clk``
flops from 538.8 to 621.5 ps at SS (82.8 ps) and 0 routing violations. Its picture is
runs/pictures/gyrolite_mba_route.png (``PICTURE_STAGE=route``).

The rounds shared with the slice followed, each with 0 routing violations:
``eco_func`` setup -53.1 ps and hold -2.1 ps on its extraction (3,763 hold buffers,
5.57% of cell area), ``eco_setup`` setup -32.3 ps (TNS -147 ps) and hold -1.0 ps.
``eco_close`` then stopped in its slew step::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'wire780/A'

The step gives an input port whose wire reads over 85% of the limit a buffer beside
its pin, and ``insert_buffer`` refuses a net marked do-not-touch. The step now frees
such a net first (``bef5eba``). Run again, ``eco_close`` passed its slew step (3,065
size steps, 10 port buffers, 248 repeaters) and was in its detailed route when the
pass ended and stopped it, at 43 violations after the router's first passes; its
database was not written. Stage times at 14 threads: floorplan 2.2 min,
placement 7.5, ``stitch`` 4.7, ``cts`` 3.9, ``groute`` 7.7, ``route`` 27.7, ``eco_shift``
2.1, ``eco_func`` 27.2, ``eco_setup`` 29.3.

Not done in this pass
---------------------

* The top did not reach the GDS, so there is no sign-off of the top, no own check of
  it and no final-netlist simulation at the current RTL.
* The flat skew over every sink was not measured on a real top.
