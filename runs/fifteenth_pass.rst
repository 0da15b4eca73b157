Fifteenth pass: the top's last round, its sign-off and the clock leaves
=======================================================================

The build folder of the fourteenth pass was still on the machine, so the top's build
went on from ``eco_vt``'s database and the slice was not built again. This record gives
the changes to ``eco_drive`` that its route and the sign-off that followed asked for,
and the runs on the result.

Runs: T25 is the top's build from ``eco_drive`` to the GDS, 14 threads (``make
VIEW_STAGE=final gyrolite_mba-gds`` with the slice's databases held), at ``6c7f445``.
TS25 is ``signoff run signoff/gyrolite_mba.toml -j 10`` on T25, K25 the project's own
checks on T25, and KF25 the flat skew check on TS25's and S11's netlists and SPEF. T26
is ``eco_drive`` at ``c8643fa``, stopped after its route. T27 is ``eco_drive`` at
``e00cdf9``, and T28 the new round ``eco_hold`` on T27's ``eco_drive`` database at
``3d89073``, then the finish and the GDS. TS28 and K28 are the sign-off and own checks
of T28.

Routing ``eco_drive``
---------------------

The round from the fourteenth pass (``390243e``) took 75 minutes and ended as before:
DRT-1231 at ``slice_desc_data[417]/SE`` in the route of the changed nets, 85 violations
after the route of every wire from the guides, and the same 85 after each of the two
repair routes, which destroyed the 52 nets named in them. The violations lay on M4 at
y = 120 um between x = 95 and 165 um, in the spine between slices 0 and 2, and 21 of
them named ``net4226``, the net whose BUFx2 driver the round had sized up at 317.0 ps
(under the 320 ps limit, over the round's 313.6 ps target).

Legalizing the resized drivers alone, with every other cell locked, cut the nets given
new guides from 9 to 4, and the router still stopped on the same scan enable pin, on a
flop at the die's south edge 100 um from either driver. The stop does not come from
the round's cells: routing only the changed nets has stopped on DRT-1231 at a scan enable
pin on every round that tried it since the eighth pass.

``6c7f445`` routes every wire from the guides straight away, drops the repair routes,
and sets the slew target 1 ps under the limit (the round reads the parasitics as
sign-off does). Only ``reg_wdata[6]``'s repeater then changed (BUFx12f to BUFx16f,
moved to its loads' median), and the route ended with 0 violations in 40 minutes:
setup -0.6 ps at SS, hold +6.1 ps at FF, 0 slew pins over the limit in the flow's
reading [T25].

Sign-off of T25
---------------

TS25 failed two checks, and the other 27 passed (hold +2.4 ps at FF, power 658.3 mW):

.. code-block:: none

    FAIL  slack        69 of 72 items passed
            fail setup/func/SS: -0.001142 ns (at least 0), tap_desc[766] to u_descriptor_fanout.edge_desc_q[766]$_DFF_P_/D
    FAIL  clocks       25 of 29 items passed
            fail slew/func/TT: 71.051 ps (at most 60), slice_desc_data[524]$_DFF_P_/CLK; 13 of 7156 pins over

The port path of ``tap_desc[766]`` ends in two delay cells, an HB3xp67 LVT and a BUFx2
RVT, held there for the port's hold window; the route of every wire had moved it from
the margin to -1.1 ps. The 13 clock pins hang from three leaves, every one a BUFx16f
SLVT: ``spine_clock_tree_1_0_0_0_0_0_0`` in the channel between slices 2 and 4, whose
41 flops sit within 12 um of it and whose three descriptor flops sit 35 to 67 um south
(71.1 ps), and two leaves whose far sinks lie 30 to 35 um away (61.1 and 60.6 ps).
``eco_vt``'s leaf step can only make a leaf SLVT, and a BUFx24 in place of a leaf
read 1 ps better, since the slew is the wire's. The reading of the same leaves on
``eco_wire``'s route showed how much a route of every wire moves them:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Worst pin at TT, ``eco_wire``'s route (ps)
     - Worst pin at TT, T25 (ps)
   * - ``spine_clock_tree_1_0_0_0_0_0_0``
     - 70.1
     - 71.1
   * - ``strip_clock_tree_1_1_0_0_0``
     - 56.1
     - 61.1
   * - ``spine_clock_tree_0_0_0_1_0_0_1``
     - 60.4
     - 60.6
   * - ``spine_clock_tree_0_1_1_1_0_0_0``
     - 55.1
     - 55.5
   * - ``spine_clock_tree_1_0_0_0_0_1_1``
     - 53.9
     - 50.5

The flow's reading at TT on T25's parasitics agreed with sign-off's to 0.01 ps.

``3df17c3``, ``c8643fa`` and ``e00cdf9`` change ``eco_drive``:

* A session of its own (``flow/eco_drive_clock.tcl``) reads the slew at every
  register's clock pin at the typical corner. A leaf with a pin over 54 ps takes SLVT,
  or, if it is SLVT already, splits: a copy of it, driven from the same net, takes the
  pins over the target and stands at their median. 54 ps sits 6 ps under the bound,
  for the 5 ps that a route of every wire moved the strip leaf. The first version moved
  a leaf to its sinks' median instead, which never moved one, since 41 of 44 sinks sat
  beside it.
* A split moves its sinks' clock. In T26 the strip leaf's copy took seven descriptor
  edge registers 15 ps earlier at SS, and their port paths read -14.6 ps after the
  route, every cell SLVT. The copy now takes only sinks with 30 ps of setup at SS at
  their data pins and through their outputs, so the strip leaf gave 4 of its 10 pins
  over the target away and kept the six edge registers.
* After the route and the extraction, each endpoint under 4 ps of setup at SS takes
  faster flavours on its path where func hold at FF through the cell keeps 12 ps (the
  shift reading of ``tap_desc[766]``'s path is 6.7 ps under func at FF); shift is read
  again, and a swap on a path under the hold floor in shift is undone.

The last round
--------------

T27 split four leaves (3, 4, 7 and 13 sinks to their copies) and routed every wire
clean in 40 minutes. After the route 46 swaps took setup to +2.2 ps at SS, but hold read
-2.8 ps at FF in func on the scan link from ``slice_desc_data[570]`` into ``[575]`` and
-1.3 ps on a merge FIFO entry, since ``eco_drive``'s hold step runs before its splits
and route; 2 pins read over the slew limit. ``3d89073`` adds ``eco_hold``, the top's
last round: it reads ``eco_drive``'s extraction for each corner and steps cells of the
paths under 5 ps of hold one flavour slower, the launching flop included, where setup
keeps 4 ps in func and 50 ps in shift. The floor is 5 ps because TS25 read hold 3.7 ps
under ``eco_drive``'s reading. In T28 it made 15 swaps in 4 minutes: setup +2.2 ps at
SS, hold +5.2 ps at FF, in the flow's reading.

Sign-off of T28
---------------

TS28 passed 25 checks, among them ``slack`` (72 of 72 items, setup +2.2 ps at SS, hold
+5.2 ps at FF) and ``clocks`` (29 of 29: the splits took every register's clock pin under
60 ps at TT), and failed four (SIGNOFF FAIL):

.. code-block:: none

    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 2 pins over; worst _29706_/C 0.3231 ns (at most 0.32), _29705_/B 0.3202 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 368.214 2.043 um, ...
    FAIL  routing      5 of 23 items passed
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed
            fail rule/M2.S.6: 326 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 2672 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

``routing`` listed 38,769 violations, 33,140 of them min area and 5,610 corner spacing,
on M2 to M6, and ``drc`` 2,998 corner-to-corner spacings on M2 and M3 in the GDS.
``e00cdf9`` wrote ``eco_drive``'s database again after the extraction to
keep its setup swaps, and the extraction had dropped the router's patches; the 7 M2
shapes that the GDS lacks sit inside SDFHx1 flops, where patches go. T25 wrote its
database only before the extraction and passed all three checks. ``5b30612`` keeps that
database, writes the swaps to ``reports/eco_drive.setup_swaps.tsv`` and has ``eco_hold``
apply them; it has not been run.

The two slew pins are the inputs of the OR gates that the detour step moved east to the
TAP (``net4226`` and ``net4229``, slice 0's fail bits from BUFx2 drivers 150 um away).
``eco_drive`` read ``net4226`` at 317.0 ps before its route, under its 319 ps target,
and the route took it to 323.1 ps.

The project's own checks on T28 [K28]:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state, SLVT share, hold cells, chains, channels
     - pass: 0 unknowns, 7.2%, 7.22%, 230 flops, 9.94 um
   * - Skew over the top's own flops, func and shift
     - pass: 54.5 ps and 70.8 ps
   * - Shift and BIST simulations of the final netlist
     - pass: 0 of 48,733 bits wrong; 0 failing macros
   * - Flat skew over every sink, func and shift (SS)
     - fail: 121.7 ps and 136.7 ps (71.5 and 86.4 ps over flops alone); 124.0 and 133.5 ps on T25 [KF25]
   * - Flat timing at SS
     - fail in func, capture and bist: setup -8.6 ps at ``u_slice_6/reg_wdata_q[6]``; shift passes
   * - Flat timing at FF
     - func, capture and bist pass (hold +0.6 ps); shift fails hold, -0.61 ps at ``edge_desc_q[581]``

The flat setup miss is ``reg_wdata[6]`` through the repeater that ``eco_drive`` moved to
its loads' median for slew: the median sits at slices 4 and 5, 116 um from slices 6 and
7. The top's sign-off times the slices by their Liberty views and passed the path.

Not done in this pass
---------------------

* ``eco_drive`` and ``eco_hold`` at ``5b30612`` have not run, so no database of the top
  at the current RTL passes sign-off.
* The shift-mode IR drop of the top was not run on T28, and the views of T28 were
  written but not read back, so the integration note's tables stay those of T21.
* The slew pins on the fail-bit OR gates and the flat setup miss on ``reg_wdata[6]``
  have no fix yet.
