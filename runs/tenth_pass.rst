Tenth pass: the test access port's clock leaf and a capturing flop for setup
============================================================================

The ninth pass left one row in ``signoff/pending``: a second build of the top (R1)
read 61.6 ps of clock slew at TT at ``u_jtag_tap.dr_shift_q[36]``, against the 60 ps
limit, and the main build (T15) read 58.4 ps at the same pin. This pass changed the
top's last rounds ``eco_wire`` and ``eco_vt`` only. The slice and every stage of the top
up to ``eco_slew`` are unchanged in both builds.

Runs: T16 and T17 are ``signoff run signoff/gyrolite_mba.toml`` on the main build after
each change below (T17 with ``--record``), K17 the project's own checks on the T17
databases and V17 the T17 views read back. R2 is the second build (the clone of R1)
taken on from ``eco_wire`` with the same changes, and its sign-off; S9 is the sign-off
of that clone's slice, which R1 lacked.

What was read
-------------

Every clock leaf whose worst sink read over 50 ps at SS was listed from ``eco_slew``'s
database of both builds, with each sink's distance to its own leaf and to the nearest
sibling leaf under the same parent. Two TAP leaves stand out in both:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Far sink
     - Slew at SS, main / second build (ps)
     - To its leaf (um)
     - To the sibling (um)
   * - ``tap_clk_tree_1_0_1_0_buffer``
     - ``dr_shift_q[36]``
     - 63.6 / 67.0
     - 86.6
     - 9.3
   * - ``tap_clk_tree_1_1_0_1_buffer``
     - ``dr_shift_q[40]``
     - 57.3 / 64.1
     - 70.6
     - 10.3
   * - ``tap_clk_tree_1_1_0_1_buffer``
     - ``dr_shift_q[50]``
     - 56.7 / 63.5
     - 65.4
     - 2.0

The leaf of ``dr_shift_q[36]`` drives five TAP flops within 23 um of it and this one
far to the east, next to its sibling. No size or flavour of the leaf removes the
wire's delay. The strip's leaves also have sinks 50 to 60 um away (17 port registers
of ``core_clk`` at 63 to 65 ps at SS), but they read 56.7 ps at most at TT in
sign-off, and their capture clock sets the descriptor ports' window, so they were
left alone.

The changes
-----------

* ``eco_wire`` (``flow/eco_wire.tcl``, commit ``81f5013``): before its leaf swap, a sink
  of ``tck`` over 55 ps at SS that lies more than twice as far from its own leaf as from
  a sibling leaf, and at least 30 um farther, moves to that sibling once the
  incremental global route has begun. Its clock path above the leaves is unchanged.
  The leaf swap then reads each leaf without the sinks that leave it. On both builds
  the rule moves the three sinks above, and the leaves read 18 to 35 ps at SS on
  placement estimates afterwards.
* ``eco_vt`` (``flow/eco_vt.tcl``, commit ``a04174e``): a capturing flop steps to a
  faster flavour for setup once no cell of its path has one left, and keeps the step
  only where hold through its outputs and at its own pins keeps the 8 ps floor or gets
  no worse. T16 showed the need (below).

T16 and T17: the main build
---------------------------

``eco_wire`` ran from T15's ``eco_slew`` database at 8 threads in 38 min. It moved the
three sinks, made 30 leaves SLVT (32 in T15, the two TAP leaves no longer among them),
and stepped the port paths exactly as in T15 (87 delay cells slower, 5 added, 34
faster). The route ended with 0 violations and no slew pin. The round read setup
-1.8 ps at SS and hold +0.3 ps at FF.

T16, with ``eco_vt`` as in the ninth pass (setup -0.6 ps, hold +8.2 ps in its
reading), was stopped once ``slack`` had failed and before DRC ended, so it has no
record:

* ``clocks`` passes in every mode. ``dr_shift_q[36]`` reads 19.5 ps of clock slew at
  TT (58.4 ps in T15), and the worst clock pin is now a strip port register,
  ``slice_desc_data[572]``, at 56.7 ps.
* ``slack`` fails setup at SS in func, capture and bist by 0.9 ps, ``tap_desc[371]``
  into its edge register. The port path (two hold buffers, the input buffer and three
  port delay cells) is SLVT throughout, so ``eco_vt`` had no cell left to swap. In the
  round's own session the edge register in SLVT gains 3.0 ps of setup at this pin, and
  its hold there improves by 0.3 ps.

With the capturing flop step, ``eco_vt`` made 5 swaps for setup (one of them
``edge_desc_q[371]``; 6 swaps taken back for hold) and ended at setup +2.4 ps and
hold +8.2 ps in 3 min.

T17 (``signoff run signoff/gyrolite_mba.toml --record``; its row is in runs/signoff.csv):
SIGNOFF PASS, 29 checks, not applicable: frozen, antenna, rebuilt, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T16
     - T17
   * - Setup at SS, func, capture and bist (ps)
     - +0.6 (``tap_desc[372]``)
     - -0.9 (``tap_desc[371]``)
     - +2.1 (``tap_desc[371]``)
   * - Setup at SS, shift (ps)
     - +168.3
     -
     - +167.4
   * - Hold at FF, func (ps)
     - +5.1
     -
     - +5.5
   * - Hold at FF, shift (ps)
     - +4.7
     -
     - +4.0
   * - Clock slew at TT, worst pin (ps)
     - 58.4 (``dr_shift_q[36]``)
     - 56.7 (``slice_desc_data[572]``)
     - 56.7 (``slice_desc_data[572]``)
   * - Clock slew at TT, ``dr_shift_q[36]`` (ps)
     - 58.4
     - 19.5
     - not read
   * - Port skew at SS, ``core_clk`` (ps)
     - 22.3
     -
     - 21.9

The worst hold in shift at FF is now ``edge_desc_q[371]``, the flop that ``eco_vt`` made
SLVT, into ``flag_share[25]`` at +4.0 ps. Slew passes (worst 0.3031 ns at SS), and so do
IR (VDD 0.97%, 6.10 mV; VSS 0.92%, 5.79 mV; at 658.3 mW), DRC on 231 of 1,152 windows,
LVS and routing. Cell area is 5,865.2 um2 and 26,446 cells, mutants 28 of 30 and 19 of
20, coverage 99.2% of lines and 94.7% of branches.

K17, the project's own checks on the T17 databases (``make -k`` of the level checks,
``check-shift-sim``, ``check-bist-sim``, ``check-shift-ir-gyrolite_mba``,
``check-flat-timing`` and ``check-flat-skew``, with the slice's databases of S6): every
one passes.

* Four-state netlist: 0 unknown values in 351 samples. SLVT 8.3% (3,129 cells). Hold
  cells 7.59% of cell area (4,536 cells, 445.1 of 5,865.2 um2). Chains: 232 flops in
  the longest of 160. Channels 9.94 um. Skew on the top's own flops 48.2 ps on
  ``core_clk`` and 50.9 ps on ``scan_clk_0``, flat 75.4 ps on both.
* Shift simulation: 0 of 49,388 bits wrong in 160 chains. BIST simulation: no failing
  macro from random and from all-ones contents. Shift IR 0.474% at 1.25 x 63.8 mW.
* Flat timing passes every mode at both corners: at SS setup +8.7 ps (+108.7 ps in
  shift) and hold +20.4 ps (+6.9 ps in shift); at FF hold +1.5 ps in func, capture and
  bist and +2.3 ps in shift (+1.0 and +0.7 ps in K15).

V17: the T17 views read back at SS, TT and FF. The block's largest difference from
the layout is ``rpt_last`` against ``core_clk``, +211.1 ps at SS, +159.9 ps at TT and
+130.7 ps at FF. The integration note's model and clock tables are now written from
these reports by ``make integration-tables``.

T17R: ``signoff run signoff/gyrolite_mba.toml --release`` on the T17 databases, into a
folder of its own beside the slice's release run of S8: SIGNOFF PASS, 30 checks, its
``record`` item compared with T17's row and ``levels`` judged. These are sign-off's
release bars on the main build, not the release run.

R2: the second build
--------------------

The clone of R1 was brought to ``81f5013`` and then ``a04174e``. make redid ``eco_wire``
and the stages after it and kept every stage before. ``eco_wire`` (7 threads, 53 min)
moved the same three sinks, made 24 leaves SLVT, stepped 106 port delay cells
slower, added 15 and stepped 36 faster, and its route ended with 0 violations. It
read setup -6.9 ps and hold +2.9 ps. ``eco_vt`` made 32 swaps for setup (7 of them
capturing flops) and ended at setup -3.7 ps and hold +5.2 ps. The worst endpoint is
``tap_desc[171]`` into its edge register. Its port path is SLVT throughout, with an
HB4xp67 and an HB3xp67 among its delay cells. ``eco_wire``'s port step had read that sink
at -4.4 ps of setup with 6.2 ps of hold (flat), and one step faster took it to -3.1 ps
and to the 6 ps floor. The edge register in SLVT would read -1.0 ps, with hold into
the next chain flop at 7.1 ps, under the floor. So the window between setup and hold
at this descriptor port is closed on this build by the route, and no flavour change
opens it.

``signoff run signoff/gyrolite_mba.toml`` in the clone at ``3319083``, without a record,
was stopped once ``clocks`` had passed, before DRC and mutants ended, so it gave no
verdict. Of the items that ended, ``slack`` alone fails. Setup misses by 3.5 ps at SS in func, capture and bist at
``tap_desc[171]`` (2 endpoints, 4.5 ps in all). ``clocks`` passes: the worst clock pin is
a descriptor edge register at 55.5 ps at TT, and ``dr_shift_q[36]``, ``[40]`` and
``[50]`` read 20.1, 19.9 and 19.8 ps (61.6 ps at ``[36]`` in R1). IR, LVS, routing,
electrical and the rest that ended pass. With the slice run of S9 in the folder,
``power`` counts each slice at the 79.71 mW of its own run, as in T17.

The window at these ports is narrow on every build, and not only from the route. On
the T17 database, in the flow's own session, ``tap_desc[371]``'s budget counts from a
reference register clocked at 561.9 ps (late) at SS and 294.7 ps (early) at FF, and its
edge register at 486.1 ps (early) and 345.4 ps (late). Without the 5% derating the edge
register is about 23 ps earlier than the reference at SS and about 19 ps later at FF,
so the two clock paths scale differently between the corners, and that costs the port
about 42 ps of window on top of the derating. The strip's leaves against the
registers' mean, at both corners, are the place to look next.

S9: ``signoff run signoff/port_slice.toml`` in the clone, on its slice built from an
empty build folder in the eighth pass: SIGNOFF PASS, 29 checks, setup +11.4 ps and
hold +7.9 ps; its ``record`` item passes against S5's row.

D2: the clock tree stage made to repeat
---------------------------------------

The ninth pass found that the top's ``cts`` stage does not give the same database twice
(D1). A scratch copy of the stage that writes a DEF after each step was run twice from
the main build's ``stitch.odb`` at 4 threads. The DEFs after the tree and its
legalization, after setup repair, after hold repair and after the last legalization
are equal, and after ``optimize_mirroring`` they differ in the orientation of two
cells (``clock_delay_22_buffer6949`` S against FS, ``edge_desc_q[745]`` FS against S),
so that step alone does not repeat. Mirroring gained 1.2% of HPWL in the stage's log.
From commit ``64b60f9`` the top leaves it out (``flow/gyrolite_mba/clock.tcl`` sets
``mirror_after_repair`` to 0), and the slice keeps it: the slice's ``cts`` stage run
with the new script gives a ``cts.odb`` byte-equal to its build's. Two runs of the
top's new stage from the same ``stitch.odb`` at 8 threads, the main build's make and a
scratch copy, wrote byte-equal ``cts.odb`` files (MD5 ``367ef84b``).

Both builds were then taken on from ``cts`` at ``beec0fb``, each at 8 threads, the main
build about 20 minutes ahead. Their databases are byte-equal at every stage that both
had finished by the time of this record:

.. list-table::
   :header-rows: 1

   * - Stage
     - Main build (min)
     - Both builds equal
   * - ``cts``
     - 3.4
     - yes
   * - ``groute``
     - 14.2
     - yes
   * - ``route``
     - 19.9
     - yes
   * - ``eco_shift``
     - 1.2
     - yes
   * - ``eco_func``
     - 22.5
     - yes
   * - ``eco_setup``
     - 22.6
     - yes
   * - ``eco_close``
     - 36.5
     - yes
   * - ``eco_si``
     - 1.3
     - yes

So the top's flow, at a pinned thread count, repeats from ``stitch`` through ``eco_si``,
and a clean build at this flow should give the main build's databases. The stages from
``eco_last`` on were still running at the end of this pass. T17's databases come from
``a04174e``'s flow with mirroring, and no build at ``64b60f9`` or later has reached the
GDS or been signed off.

After this record's runs, R2's setup miss was entered in ``signoff/pending`` as
``gyrolite_mba:slack`` with its figure, since a clean build does not yet hold it. T17
ran with the list empty.

Not run in this pass
--------------------

The release run; DRC and mutants of R2, and the own
checks and views on R2; the slice's own level checks (its databases are those of K6,
unchanged); a window at the descriptor ports that holds on a second route; a build of
the top through the GDS without mirroring, and its sign-off.
