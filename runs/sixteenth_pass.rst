Sixteenth pass: the slew pins, the reg_wdata repeater and one clock leaf's route
===============================================================================

The build folder of the fifteenth pass was still on the machine, so the top's build
went on from ``eco_vt``'s database and the slice was not built again. This record gives
the changes to the top's last rounds that TS28 and K28 asked for, and the runs on the
result.

Runs: T29 is the top's build from ``eco_drive`` to the GDS, 14 threads (``make
VIEW_STAGE=final gyrolite_mba-gds`` with the slice's databases held), ``eco_drive`` at
``a6084f0`` and ``eco_hold`` at ``5428b23``. TS29 is ``signoff run
signoff/gyrolite_mba.toml -j 10 --record`` on T29, and K29 the project's own checks on
T29, the flat checks and the top's shift IR drop on TS29's and S11's netlists and SPEF
among them. T30 is the same build taken on from ``eco_drive``'s database by the new
round ``eco_leaf`` at ``74b5aa2``, then ``eco_hold``, the finish and the GDS; TS30 and
K30 are its sign-off and checks, and V30 its views read back.

``eco_drive``: the slew target and the split driver
---------------------------------------------------

TS28 read two input pins of the OR gates that gather slice 0's BIST fail bits at 323.1
and 320.2 ps at SS against 320. ``eco_drive`` had read their nets, ``net4226`` and
``net4229``, at 317.0 and 313.1 ps before its route of every wire, under its target of
319 ps, so their BUFx2 drivers kept their size; the route added 6.1 and 7.1 ps. The
target had sat 1 ps under the limit since a size step in the spine had left 85 routing
violations on the fourteenth pass, when the round routed only the changed nets; the
round now routes every wire from the guides, and ``210f1e6`` and ``a6084f0`` set the
target 10 ps under the limit (a first try at 7 ps, stopped in its route, kept
``net4229``'s BUFx2 at 312.8 ps).

K28 read setup at -8.6 ps at SS in flat timing at ``u_slice_6/reg_wdata_q[6]``:
``eco_drive`` had moved the last repeater of ``reg_wdata[6]`` (a BUFx16f at x = 362.6 um
driving slices 2 to 7 at x = 172.8, 289.0 and 405.2 um, 322.5 ps at SS) to its loads'
median, 116 um from slices 6 and 7. The repeater before it stands at x = 258.6 um. A
net over the limit with its driver at the last size now splits the driver instead: a
copy on the same input net takes the loads that lie nearer the input net's driver than
the driver itself, at their median (``210f1e6``). Here the copy took the four pins of
slices 2 to 5 to (230.9, 121.8) um, and slices 6 and 7 kept their 43 um wire.

T29 (``eco_drive`` at ``a6084f0``, 44 minutes):

.. code-block:: none

    eco_drive: net4229 313.1 to 273.8 ps (BUFx2_ASAP7_75t_SL), 2 loads one flavour slower, driver BUFx3_ASAP7_75t_SL
    eco_drive: net4226 317.0 to 276.7 ps (BUFx2_ASAP7_75t_SL), 2 loads one flavour slower, driver BUFx3_ASAP7_75t_SL
    eco_drive: wire_net_213632 328.0 to 322.5 ps (BUFx12f_ASAP7_75t_SL), driver BUFx16f_ASAP7_75t_SL
    eco_drive: 3 nets over 310.0 ps at either corner, 3 drivers resized, 1 left over the limit
    eco_drive: driver wire_repeater_213634 of wire_net_213632 split, 4 of 6 loads to wire_repeater_213634_split at (230.9, 121.8) um, farthest load 210 to 69 um
    eco_drive: 4 clock leaves over 54.0 ps at typical, 0 made SLVT, 4 split
    eco_drive: 55 threshold swaps for setup under 4.0 ps after the route, 0 cells undone for hold in shift
    eco_drive: 0 pins over the slew limit at slow or fast after the round

The route of every wire ended with 0 violations; the flow read setup +2.8 ps at SS and
hold -1.4 ps at FF after it. ``eco_hold`` first stopped on ODB-0368: the swap list
held a port path's delay cell, which is dont_touch; ``5428b23`` lifts the mark for the
swap, as ``eco_drive``'s own swap does. It then made 14 swaps (setup +2.8 ps, hold
+5.5 ps in func), and left two shift paths at FF under its 5 ps floor,
``edge_desc_q[329]`` at 1.54 ps and ``[330]`` at 3.52 ps.

Sign-off of T29
---------------

TS29 passed 28 checks and failed one (SIGNOFF FAIL). ``routing``, ``drc`` and ``lvs``
passed, so the database written before the extraction (``5b30612``) kept the router's
patches; ``electrical`` passed, so the slew target held the OR gates' pins; ``slack``
passed 72 of 72 items, setup +2.9 ps at SS at ``edge_desc_q[432]``'s port path, hold
+1.6 ps at FF at ``edge_desc_q[329]``'s; power 658.37 mW, cell area 5,887.4 um2.

.. code-block:: none

    FAIL  clocks       25 of 29 items passed, 1115 s
            fail slew/func/TT: 66.468 ps (at most 60), u_descriptor_fanout.edge_desc_q[342]$_DFF_P_/CLK; 22 of 7156 pins over

Every one of the 22 pins hangs from one leaf, ``strip_clock_tree_0_1_1_1_0``, a BUFx8
LVT at (184.9, 4.6) um with 46 descriptor registers within 6 um of it at the die's
south edge. Read at TT with the typical libraries alone, as ``eco_drive``'s clock
session reads, in a session of its own: the leaf's output was 38.8 ps and its worst pin
66.5 ps on ``eco_drive``'s database and parasitics, and the worst pin 37.4 ps on
``eco_vt``'s, so ``eco_drive``'s reading before its route did not list it. Summed from
the net's entries in each SPEF, the total resistance was about the same on both routes
(3,618 and 3,770 ohm), but the path from the driver to the farthest sink was 436 ohm on
``eco_vt``'s route and 1,368 ohm on ``eco_drive``'s: the new route strings the sinks one
after another. A route of every wire moves a leaf's worst pin by far more than the
5 ps that the fifteenth pass saw.

The project's own checks on T29 [K29] passed but for the flat ones: four-state (0 unknowns), SLVT 7.2%,
hold cells 7.22% (4,712), chains 230 flops, channels 9.94 um, skew over the top's own
flops 52.2 ps in func and 66.8 ps in shift, shift simulation (0 of 48,733 bits wrong)
and BIST simulation. On TS29's and S11's netlists and SPEF [K29]:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS
     - pass in every mode: setup +8.3 ps func and bist, +9.5 ps capture, +22.6 ps shift; hold +8.3 ps
   * - Flat timing at FF
     - fail: hold -2.8 ps in func, capture and bist, -4.9 ps in shift, both at ``edge_desc_q[329]``
   * - Flat skew over every sink (SS)
     - fail: 120.8 ps on ``core_clk``, 135.3 ps on ``scan_clk_0`` (70.5 and 85.0 ps over flops alone)
   * - Shift IR drop of the top
     - pass: 0.537% at 1.25 times 63.8 mW

The split took the flat setup miss on ``reg_wdata[6]`` away. The flat hold miss sits on
the same leaf as the clock slew: its late far sinks capture ``tap_desc[329]`` late.

``eco_leaf``
------------

In a trial session outside the flow, a route of that net alone on ``eco_hold``'s
database, every other wire kept, ended in 17 minutes at 4 threads with 0 violations,
and its worst pin read 48.4 ps at TT. The
router's run on one changed net had stopped on DRT-1231 in every earlier round that
tried it; here it did not. ``74b5aa2`` makes this a round, ``eco_leaf``, between
``eco_drive`` and ``eco_hold``: it applies ``eco_drive``'s setup swaps, reads every
register's clock pin at TT in ``eco_drive``'s clock session, routes the nets of the
leaves with a pin over 58 ps again from their guides, writes its database before the
extraction and reads the pins again.

T30 (``eco_leaf`` at ``74b5aa2``, 10 minutes at 14 threads):

.. code-block:: none

    eco_leaf: 55 threshold swaps of eco_drive for setup applied
    eco_leaf: net strip_clock_tree_0_1_1_1_0 of leaf strip_clock_tree_0_1_1_1_0_buffer routed again, 47 pins
    eco_leaf detailed route: 0 violations
    eco_leaf: 1 leaves routed again, 0 clock pins over 58.0 ps after
    eco_leaf: setup WNS 2.9 ps, TNS 0 ps at slow, hold WNS -1.4 ps at fast

``eco_hold`` then made 6 swaps and left no path under its 5 ps floor (setup +2.9 ps at
SS, hold +6.5 ps at FF in func, in the flow's reading). The re-routed leaf took the
far edge registers' capture clock earlier, which lifted ``edge_desc_q[329]``'s hold in
shift.

Sign-off of T30
---------------

TS30 passed all 29 checks (SIGNOFF PASS), with the record's figures written to
runs/signoff.csv: setup +3.4 ps at SS at ``tap_desc[432]``'s edge register (+82.4 ps in
shift), hold +5.1 ps at FF at ``tap_desc[581]``'s (+8.3 ps at SS), the worst register
clock pin 54.0 ps at TT, static IR drop 0.95% on VDD and 0.91% on VSS, power
658.37 mW, cell area 5,887.4 um2.

The project's own checks on T30 [K30]: four-state (0 unknowns), SLVT 7.2%, hold cells
7.22% (4,712), chains 230 flops, channels 9.94 um, skew over the top's own flops 52.2 ps
in func and 66.8 ps in shift, shift simulation (0 of 48,733 bits wrong) and BIST
simulation pass. The BIST simulation's first build stopped on an internal compiler
error (a bus error in cc1plus while it compiled the slice's model, with the sign-off
run beside it) and passed when run again alone. On TS30's and S11's netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS
     - pass in every mode: setup +8.2 ps func and bist, +9.5 ps capture, +22.6 ps shift; hold +8.3 ps
   * - Flat timing at FF
     - func, capture and bist pass (hold +0.8 ps); shift fails hold, -1.53 ps at ``edge_desc_q[581]``
   * - Flat skew over every sink (SS)
     - fail: 120.8 ps on ``core_clk``, 135.3 ps on ``scan_clk_0`` (70.5 and 85.0 ps over flops alone)
   * - Shift IR drop of the top
     - pass: 0.537% at 1.25 times 63.8 mW

The flat hold miss at ``edge_desc_q[581]`` has the same capture clock as sign-off's
reading (395.2 ps at FF in shift), and a launch 6.6 ps earlier: the port's input delay
counts from the clock latency of the budget's reference register, which is 334.5 ps in
the top's sign-off and 327.9 ps in the flat session, where the slices' registers are
loaded too. Sign-off reads the path at +5.1 ps.

A trial for that miss, not kept (T31): ``c10afad`` gave ``eco_hold`` a floor of 7.5 ps in
shift, for the 6.6 ps offset, and ran it on T30's ``eco_leaf`` database. It made 68
threshold swaps and left 18 shift paths at FF under 7.5 ps in its reading, among them
``edge_desc_q[517]`` at 5.19 ps, unchanged, since no cell of its path could step slower
within the setup margins; flat timing would still have missed there. ``17cf6a9``
reverts it, T30's databases were put back, and the trial was not signed off.

Not done in this pass
---------------------

* The flat skew over every sink still misses 100 ps; closing it needs a new layout of
  both levels.
* The flat hold miss at ``edge_desc_q[581]`` has no fix.
* The release run, from an empty build folder, was not made.
