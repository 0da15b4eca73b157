Eleventh pass: the top at the repeatable flow, and the strip's far clock sinks
==============================================================================

The tenth pass made the top's clock tree stage repeat (``64b60f9``) and took both builds
of the top on from ``cts`` at that flow, equal stage by stage through ``eco_si``. This
pass finished both builds through the GDS and signed off the main build (T18), which
failed clock slew at one strip leaf. ``eco_wire`` and ``eco_vt`` were changed for it, and
the second sign-off (T19) fails clock slew on the leaf that took that leaf's sinks.

Runs: T18 is ``signoff run signoff/gyrolite_mba.toml --record`` on the main build at
the flow of ``64b60f9`` (sign-off at ``8f598cc``, with nothing in ``signoff/pending``).
D3 compares the two builds from ``eco_last`` to the GDS. T19 is the sign-off of the
main build after the changes of ``f41da52`` and ``67de80f``, and K19 the project's own
checks on it.

D3: the top repeats through the GDS
-----------------------------------

The main build and the second build (the clone of R1) were taken on at the same
commit and 8 threads each, side by side. Their databases are byte-equal at every
stage after ``eco_si`` as well. Their GDS files differ in 462 bytes, all in the time
stamps of the library and cell records; read record by record with the date fields of
those records blanked, they are equal, and so are the two slices' GDS files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Main build (min)
     - Second build (min)
     - Database MD5, both builds
   * - ``eco_last``
     - 38.9
     - 37.2
     - ``8e047825``
   * - ``eco_trim``
     - 35.7
     - 37.7
     - ``1e42a920``
   * - ``eco_scan``
     - 0.9
     - 0.9
     - ``36cb40e9``
   * - ``eco_slew``
     - 59.7
     - 68.2
     - ``ec4a0f35``
   * - ``eco_wire``
     - 74.7
     - 73.5
     - ``cd4e9382``
   * - ``eco_vt``
     - 3.8
     - 3.7
     - ``d0f1bd8b``
   * - ``final``
     - 1.3
     - 1.3
     - ``f056fea3``

After the changes below, ``eco_wire`` at ``f41da52`` and ``eco_vt`` and ``final`` at
``67de80f`` came out byte-equal on both builds as well (MD5 ``77d2eb17``, ``a0f7f602``,
``0f9c8003``), and their GDS files equal with the dates blanked.

The SPEF files of each round differ only in their ``*DATE`` line. The two builds'
slices were built apart (the main build's in the sixth pass, the second build's from
an empty build folder in the eighth). Their routed databases are not byte-equal, but
their final DEF (header aside), their GDS (time stamps aside), their SPEF (date aside)
and every view that the top reads (LEF, Liberty at SS, TT and FF, netlist, insertion
delays, constraints) are equal. The second build's stages from ``synth`` to ``stitch``
were built from an empty build folder at ``be740ca``, and make has kept them since,
because no input of theirs changed, and they equal the main build's. So a clean
build at this flow should give the main build's databases, and the main build's sign-off
should stand for one. That is reasoning from these comparisons: no build from an empty
folder was run at this flow.

The top's stages from ``cts`` to the GDS took 5.6 hours on the main build (3.4 to
74.7 minutes a stage, 8 threads, beside the second build).

T18: the main build at the repeatable flow
------------------------------------------

``eco_wire`` moved the same three TAP sinks as in the tenth pass, made 26 leaves
SLVT, repaired two nets over 320 ps and stepped 9 port delay cells slower and 29
faster. Its route ended with 0 violations and it read setup -4.6 ps and hold +5.4 ps.
``eco_vt`` ended at setup +1.6 ps and hold +7.0 ps, with 30 port sinks under its
3 ps floor of flat hold.

T18 (``signoff run signoff/gyrolite_mba.toml --record``): SIGNOFF FAIL, 28 passed,
``clocks`` failed::

    FAIL  clocks       25 of 29 items passed, 1781 s
            fail slew/func/TT: 64.278 ps (at most 60), u_descriptor_fanout.edge_desc_q[373]$_DFF_P_/CLK; 15 of 7141 pins over

Every other item passes. Setup is +1.5 ps at SS in func, capture and bist
(``tap_desc[382]`` into its edge register) and hold +4.9 ps at FF in shift
(``edge_desc_q[189]`` into ``flag_share[8]``) and +5.3 ps in func. Port skew at SS is
26.5 ps on ``core_clk``. IR reads 0.97% (6.09 mV) on VDD and 0.94% on VSS at 658.1 mW.
Cell area is 5,830.5 um2, with 26,446 logic cells. DRC (231 of 1,152 windows), LVS,
routing, mutants (28 of 30, 19 of 20) and coverage (99.2%, 94.7%) pass. The run wrote
its figures over T17's row in runs/signoff.csv; that change was not kept, since T18
failed, and T17's row stays the reference.

The 15 pins are strip registers on one leaf. Read at TT and SS on T18's sign-off
netlist and parasitics, ``strip_clock_tree_1_0_0_0_1_buffer`` (BUFx16f SLVT at
(223.2, 4.7) um, 44 sinks) drives a cluster of 22 descriptor edge and fanout registers
(``edge_desc_q[370]`` to ``[383]`` and the matching ``slice_desc_data``) 27 to 33 um west
of it, 4 to 9 um from its sibling ``strip_clock_tree_1_0_0_0_0_buffer`` (BUFx8 LVT at
(190.2, 4.2) um, 44 sinks, 51 ps at SS):

.. list-table::
   :header-rows: 1

   * - Reading
     - Far sinks of the leaf
     - The sibling's own sinks
   * - Clock slew at TT (ps)
     - 55.5 to 64.3
     - under 50
   * - Clock slew at SS (ps)
     - 59.1 to 67.9
     - 51.0 to 51.3
   * - Late arrival at SS (ps)
     - 554.7 to 558.7
     - 561.0 to 562.7
   * - Late arrival at FF (ps)
     - 353.7 to 358.0
     - 348.9 to 350.8

In T17, whose tree was built with mirroring, the strip's worst pin read 56.7 ps, on
another leaf. This leaf is the largest SLVT buffer already. ``eco_wire``'s far-sink rule would have moved these sinks but for two
limits that the tenth pass set: it took only ``tck``'s sinks, because the strip's
capture clock sets the descriptor ports' window, and it asked for 30 um of gain, where
these have 20 to 27 um.

The changes
-----------

``eco_wire`` (``f41da52``): the far-sink rule takes ``core_clk`` sinks too, at 15 um of
gain, with the same ratio of 2. On T18 the far sinks arrive 3 ps earlier at SS and
8 ps later at FF than the sibling's sinks, so on the sibling their setup gains at SS
and their hold at FF, and the move widens the descriptor port window rather than
closing it. The port trim in the same round reads the moved pins at the sibling's
output until the route, and ``eco_vt`` then retimes on the routed parasitics.

Run again from ``eco_slew``'s database (75 min at 8 threads), the round moved 53
sinks, all from a leaf with slew over 55 ps at SS:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Sinks
   * - ``strip_clock_tree_1_0_0_0_1_buffer``
     - ``strip_clock_tree_1_0_0_0_0_buffer``
     - 23 (``edge_desc_q`` and ``slice_desc_data`` [370] to [383])
   * - ``strip_clock_tree_0_1_0_0_0_buffer``
     - ``strip_clock_tree_0_1_0_0_1_buffer``
     - 10
   * - ``spine_clock_tree_1_1_0_0_1_1_1_buffer``
     - ``spine_clock_tree_1_1_0_0_1_1_0_buffer``
     - 10 (merge FIFO entries of column 2)
   * - ``strip_clock_tree_1_1_0_0_1_buffer``
     - ``strip_clock_tree_1_1_0_0_0_buffer``
     - 7 (``edge_desc_q`` and ``slice_desc_data`` [572] to [575])
   * - two TAP leaves
     - their siblings
     - 3 (``dr_shift_q[36]``, ``[40]``, ``[50]``, as before)

The route ended with 0 violations, setup -9.0 ps and hold +2.1 ps. ``eco_vt`` made 15
leaves SLVT for slew and ended at setup -2.6 ps at ``edge_desc_q[385]``, a register that
stayed on the strip leaf that gave 23 sinks away: with less load its clock came
earlier, and its port path and the flop were SLVT already. (The second build's
``eco_wire`` database at this commit is byte-equal to the main build's, MD5
``77d2eb17``.)

``eco_vt`` (``67de80f``): a flop still under the setup margin steps its clock leaf one
flavour slower, kept where the leaf's slew stays under 55 ps at SS, the worst setup
over the leaf's flops (at their pins and through their outputs) gets better, and their
worst hold keeps the 8 ps floor or gets no worse. It stepped the three leaves that
had given sinks away from SLVT to LVT:

.. code-block:: text

    eco_vt: clock leaf strip_clock_tree_1_0_0_0_1_buffer to L, setup over its flops -2.6 to 1.2 ps, hold 10.5 to 10.8 ps
    eco_vt: clock leaf strip_clock_tree_1_1_0_0_1_buffer to L, setup over its flops -0.3 to 4.7 ps, hold 10.3 to 10.2 ps
    eco_vt: clock leaf strip_clock_tree_0_1_0_0_0_buffer to L, setup over its flops 2.4 to 6.3 ps, hold 7.8 to 9.1 ps
    eco_vt: setup WNS 1.3 ps, TNS 0 ps at slow, hold WNS 8.1 ps at fast

Only ``eco_vt``, ``final`` and the GDS were made again for this change.

T19: the main build after both changes
---------------------------------------

``signoff run signoff/gyrolite_mba.toml --record`` at ``67de80f``, with nothing in
``signoff/pending``: SIGNOFF FAIL, ``clocks`` failed again, now on the leaf that took
the 23 sinks::

    FAIL  clocks       25 of 29 items passed, 1387 s
            fail slew/func/TT: 61.742 ps (at most 60), u_descriptor_fanout.edge_desc_q[363]$_DFF_P_/CLK; 12 of 7141 pins over

``slack`` passes, at the margins the round left: setup +0.8 ps at SS in func, capture
and bist (``tap_desc[385]`` into its edge register, on the leaf that ``eco_vt`` stepped
to LVT), hold +0.7 ps at FF in shift (``edge_desc_q[191]`` into ``flag_share[9]``) and
+6.0 ps in func.
Every other item passes: IR 0.97% (6.10 mV) on VDD and 0.94% on VSS at 658.1 mW, DRC
on 231 of 1,152 windows, LVS, routing, slew, mutants (28 of 30, 19 of 20) and coverage.
Cell area is 5,830.5 um2 with 26,446 logic cells. Its row in runs/signoff.csv was not
kept either.

K19, the project's own checks on the T19 databases (``make -k`` of the level checks,
``check-shift-sim``, ``check-bist-sim``, ``check-shift-ir-gyrolite_mba``,
``check-flat-timing`` and ``check-flat-skew``): every one passes but one of the flat
timing sessions.

* Four-state netlist: 0 unknown values in 351 samples. SLVT 8.4% (3,157 cells). Hold
  cells 7.18% of cell area (4,628 cells, 418.56 of 5,830.45 um2). Chains: 232 flops in
  the longest of 160. Channels 9.94 um. Skew on the top's own flops 65.3 ps on
  ``core_clk`` and on ``scan_clk_0`` (48.2 and 50.9 ps in K17), flat 95.4 ps on both
  (75.4 ps in K17).
* Shift simulation: 0 of 49,388 bits wrong in 160 chains. BIST simulation: no failing
  macro from random and from all-ones contents. Shift IR 0.452% at 1.25 x 63.4 mW.
* Flat timing: at SS setup +7.7 ps (+138.5 ps in shift) and hold +17.8 ps (+8.1 ps in
  shift); at FF hold +1.5 ps in func, capture and bist. In shift at FF, three
  descriptor edge registers miss hold: ``edge_desc_q[371]`` at -1.5 ps,
  ``edge_desc_q[380]`` at -0.2 ps and ``edge_valid_q[6]`` at -0.1 ps.

Both misses come from the same move. The sibling that took 23 sinks,
``strip_clock_tree_1_0_0_0_0_buffer``, went from 44 to 67 sinks with its BUFx8 size
kept: ``eco_vt`` gave it the SLVT flavour, which was not enough for the clock slew
limit at TT, and its own registers' clock came later at FF, which took the flat hold
of ``edge_desc_q[371]`` (a sink that stayed) under zero; ``eco_vt`` read that sink at
-4.7 ps flat with 4.9 ps of setup, so no slower step of its port path kept the setup
margin. The flat skew rose by 20 ps for the same reason.

A leaf that takes sinks in ``eco_wire`` must be sized for them before the route. One
trial was made after T19 with an uncommitted copy of ``eco_wire`` that stepped each
receiving leaf up the BUF ladder until its size had grown with its sink count (the
strip leaf and the spine's receiving leaf to BUFx16f, the other two strip leaves to
BUFx10, the two TAP leaves to BUFx5 and BUFx6f). It stopped in the round's
legalization, before the route::

    [WARNING DPL-0005] Overlap check failed (2).
     spine_clock_tree_1_1_0_0_1_1_0_buffer (BUFx16f_ASAP7_75t_L) overlaps _40395_ (NOR2x1_ASAP7_75t_R)
     strip_clock_tree_1_0_0_0_0_buffer (BUFx16f_ASAP7_75t_L) overlaps slice_desc_data\[368\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The round locks every cell that it did not change, so a leaf that grows by more than
the free sites beside it has nowhere to go. A second trial left every cell within
3 um of a grown leaf (and one micron above and below) free in the legalization, which
then passed (21 um of displacement in all, 2.8 um at most, HPWL unchanged). Its
detailed route read 26,442 violations after the first pass and 4,641 after the
second, and was stopped there for want of time, 17 minutes in, so its route and
timing are unknown. Neither trial was kept, and the build folder's databases are
T19's. Each trial needs ``eco_wire`` and a sign-off, about two hours.

Not run in this pass
--------------------

The release run; the reading of views on T18 or T19 (T18's views were written and not
read, and the integration note's tables stay those of T17, V17); a sign-off of the second build at this flow
(its databases are byte-equal to the main build's through the GDS); the slice's own
level checks (its databases are those of K6, unchanged).
