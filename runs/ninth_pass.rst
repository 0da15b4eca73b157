Ninth pass: flat hold at the configuration port, the clock leaves and a second build
====================================================================================

The eighth pass signed the top off (T14) and left one own check open: flat timing
missed hold at FF at one endpoint, ``cfg_data[12]`` into ``time_value[12]`` (-0.24 ps in
func, capture and bist, -2.07 ps in shift; K14). It also found that a clean build of
the top did not reproduce T14's stage reports from global routing on. This pass
changed only the top's last rounds ``eco_wire`` and ``eco_vt``; the slice (S6) and every
stage of the top up to ``eco_slew`` are unchanged. This record gives what was read, the
changes, and the runs.

Runs: T15 is ``signoff run signoff/gyrolite_mba.toml --record`` on the main build
after the changes below, K15 the project's own checks on the T15 databases, V15 the
T15 views read back. R1 is the second build (a fresh clone built from an empty build
folder at ``be740ca`` in the eighth pass, continued at this pass's head from
``eco_trim`` on) and its sign-off. D1 is the clock tree stage run again from the same
input, described below.

What was read
-------------

**The flat hold miss of K14.** In the flat check at FF the input budget of
``cfg_data[12]`` counts from a reference register clocked at 294.6 ps, and
``time_value[12]`` is clocked at 359.2 ps; the path (the port, two hold buffers, the
port's input buffer, one more hold buffer, an OA21 and a last hold buffer) had 374.5 ps
of arrival against 374.7 ps required. The top's own sign-off reads the same path
against a reference register among the top's flops alone, nearer the capture clock,
so it passed there. Every cell on the path was RVT but the input buffer, an LVT
BUFx2 that drives other sinks too, so ``eco_vt``, which steps threshold voltage only
and only on cells that drive the next cell of the path alone, could not gain the
2 ps; its own flat reading of the sink, ``_29142_/A1``, was -3.0 ps.

**D1: the clock tree stage is not repeatable.** The second build's database after
``stitch`` is identical to the main build's (same MD5), and after ``cts`` it is not.
Written as DEF, the two differ in the orientation of five cells (N against FN, S
against FS), three of them clock delay buffers, at the same places. The stage was then
run twice more from the main build's ``stitch.odb`` at 12 threads: each run differed
from the other and from both builds in one to five such flips, always among the same
six cells. With ``optimize_mirroring`` run on one thread (a scratch copy of the stage),
two more runs still differed in four flips. The placement and every other line of the
DEF agree. So the clock tree stage, through ``optimize_mirroring`` or an order that it
reads, gives a slightly different database from run to run with the same inputs and
the thread count pinned, and global routing and everything after it follow from that
difference. A clean build therefore gives a top of its own each time, which needs a
sign-off of its own; the flow was not changed for this in this pass.

The changes
-----------

* ``eco_wire`` (``flow/eco_wire.tcl``), ahead of its route of every wire from the
  guides: each functional input's sink whose hold, read as ``eco_vt`` reads it (func
  and shift, alone and flat, no credit back, at both corners), is under 6 ps steps its
  delay cells slower through ``eco_trim``'s ladder (BUFx2, HB1xp67 to HB4xp67, each
  flavour) while setup at SS keeps 30 ps, and takes a delay cell ahead of its pin where
  it has none to step. A first trial with 14 ps of setup kept stepped 580 sinks with
  less than 30 ps, the descriptor edge registers above all, whose window between the
  margins ``eco_trim`` and ``eco_slew`` set already and whose flat hold passed in K14;
  it was stopped before its route. With 30 ps the step takes the configuration paths
  (140 ps and more of setup).
* ``eco_vt`` (``flow/eco_vt.tcl``): after its clock leaf and slew swaps, the parasitics
  and constraints are read again, so that the port budgets' reference registers follow
  the leaves' new arrival before the swaps for setup and hold.
* ``eco_wire`` also swaps the clock leaves whose worst sink reads over 55 ps at SS to
  SLVT, as ``eco_vt`` does, before its port step, and steps port paths under 14 ps of
  setup faster with hold kept at 6 ps, as ``eco_slew`` does. On the first build with
  the hold step alone, ``eco_wire`` ended at setup +0.4 ps and hold +3.7 ps with 0
  violations after its route and no slew pin; ``eco_vt`` then made the strip's leaf
  ``strip_clock_tree_1_1_0_0_1_buffer`` SLVT (32 leaves in all), and the descriptor
  edge register of ``tap_desc[592]`` went from +2.9 to -1.8 ps of setup at SS (its
  capture clock earlier, its port path SLVT throughout: two hold buffers, the input
  buffer and four port delay cells, one an HB4xp67 of 61.6 ps). Reading the budgets
  again in ``eco_vt`` gave the same -1.8 ps, so the leaves moved into ``eco_wire``,
  ahead of the trim that can still resize the port delay cells before a route.
* ``eco_vt``, a second time: its hold step may now step the launching flop slower
  (LVT to RVT, the same layout), keeping the swap only where setup through the flop
  and at its own data pins keeps the 4 ps margin or gets no worse and hold at its own
  pins keeps the 8 ps floor or gets no worse. ``eco_wire``'s route of the build below
  left a chain path, ``edge_desc_q[357]`` into ``edge_desc_q[349]``'s scan input, at
  -1.6 ps at FF in the round's reading: the two flops hang on leaves 43 ps apart (the
  launching one among those made SLVT) and nothing stands between QN and SI.

T15: the build (flow ``534bf3a``)
---------------------------------

From ``eco_slew``'s database of T13/T14, unchanged: ``eco_wire`` made 32 clock leaves
SLVT, gave ``wire11155`` a BUFx16f in place of its BUFx3 as in T14 (``net11153``,
355 ps to 296 ps in the round's reading), stepped 87 port delay cells slower and added
5 (79 sinks left under 6 ps of hold, all with less than 30 ps of setup, the
descriptor edge registers), and 34 faster (61 sinks left under 14 ps of setup, where
every cell is the fastest step of the ladder already). The route of every wire ended
with 0 violations and no slew pin; the round's reading was setup -0.2 ps at SS and
hold -1.6 ps at FF. ``eco_vt`` made 9 more leaves and 2 signal drivers SLVT, made 12
swaps for setup and 388 slower swaps at the port sinks (11 left under 3 ps in its
flat reading), 26 flop swaps for hold, and ended at setup +0.3 ps and hold +7.3 ps.

SIGNOFF PASS, 29 checks, not applicable: frozen, antenna, rebuilt, faults, record
(``signoff run signoff/gyrolite_mba.toml --record``; its row is in runs/signoff.csv):

* Setup +0.6 ps at SS in func, capture and bist (``tap_desc[372]`` into its edge
  register), +168.3 ps in shift; +119.0 ps at FF. Hold +4.7 ps at FF in shift
  (``bist_done`` into the TAP's synchronizer), +5.1 ps at FF in func, capture and
  bist; at SS +22.7 ps in func and +8.4 ps in shift.
* Slew: no pin over, worst 0.3012 ns at SS. Clock slew 58.4 ps at TT against 60, port
  skew 22.3 ps at SS on ``core_clk`` against 42.
* IR: VDD 0.97% (6.10 mV), VSS 0.92% (5.79 mV) at 658.3 mW.
* DRC on 231 of 1,152 windows, LVS, routing, SDC, constrained, exceptions pass; cell
  area 5,865.2 um2, 26,446 cells buffers and ties aside; mutants 28 of 30 and 19 of 20
  (survivors as in T14); coverage 99.2% of lines and 94.7% of branches.

K15, own checks on the T15 databases (the slice's databases are those of S6, so its
level checks stand at K6 and its shift IR at K14):

* Four-state netlist: 0 unknown values in 351 samples. SLVT 8.5% (3,200 of 37,657
  cells). Hold cells 7.59% of cell area (4,536 cells, 445.1 of 5,865.2 um2). Chains:
  232 flops in the longest of 160, 35,093 flops on chains. Channels: 9.94 um the
  widest. Skew on the top's own flops 48.4 ps on ``core_clk`` and 51.1 ps on
  ``scan_clk_0``.
* Shift simulation of the final netlists: 0 of 49,388 bits wrong in 160 chains (528
  shifts). BIST simulation: no failing macro and no failed expectation from random
  and from all-ones contents.
* Shift-mode IR drop on the final grid, full chains of random data at 1.25 times: top
  0.474% at 63.8 mW (the slice's 0.062% [K14] stands, on the same slice databases).
* Flat skew 75.9 ps on ``core_clk`` and on ``scan_clk_0``. Flat timing passes in every
  mode at both corners: at SS setup +8.4 ps (+110.2 ps in shift) and hold +21.0 ps
  (+8.4 ps in shift); at FF setup +132.0 ps and hold +1.0 ps in func, capture and bist
  (``u_slice_2``'s record output ``res_rec_data[15]`` into a merge FIFO entry) and
  +0.7 ps in shift (``tap_desc[378]`` into its edge register). ``cfg_data[12]`` into
  ``time_value[12]`` is no longer the worst, and its row ``flat_timing`` left
  ``signoff/pending``.

V15: the views of the T15 database read back at each corner; the block's model places
and times 17 port groups and clocks, and its largest difference from the routed layout
is ``rpt_last`` against ``core_clk``, +207.2 ps at SS, +155.7 ps at TT and +126.2 ps at
FF. The mean ``core_clk`` insertion at the flops, late and early, is 550.60 / 480.78 ps
at SS, 421.09 / 368.73 ps at TT and 345.33 / 303.55 ps at FF.

R1: the second build
--------------------

A fresh clone at ``be740ca`` was built from an empty build folder in the eighth pass,
up to the top's ``eco_last`` (its slice's final DEF equals S6's). In this pass the
clone was brought to ``efcb9ae`` and built on from ``eco_trim``: the stage stamps of
every earlier stage were unchanged, so make kept them. ``eco_trim``, ``eco_scan`` and
``eco_slew`` ran at ``efcb9ae``, ``eco_wire`` at ``4711536`` and ``eco_vt``, the finish
and the GDS at ``534bf3a``, so the build is the flow of ``534bf3a`` from ``eco_wire`` on.
Stage times at 8 threads, beside the main build's runs: ``eco_trim`` 49 min, ``eco_scan``
1 min, ``eco_slew`` 75 min (its route took 20 iterations), ``eco_wire`` 49 min,
``eco_vt`` 4 min, finish and GDS under 2 min.

Flow readings: after ``eco_slew`` setup -5.9 ps and hold +1.1 ps with 2 slew pins;
``eco_wire`` made 26 leaves SLVT, gave one net a larger driver and another two
repeaters, stepped 106 port delay cells slower, added 15 and stepped 36 faster, and
after its route read setup -7.4 ps, hold +4.2 ps and no slew pin; ``eco_vt`` (10 more
leaves, 16 swaps for setup, 742 at the port sinks, 26 flop swaps for hold) ended at
setup +0.3 ps and hold +8.0 ps.

``signoff run signoff/gyrolite_mba.toml`` in the clone, without a record: SIGNOFF FAIL,
27 passed, ``clocks``, ``levels`` and ``record`` failed.

* ``clocks``: clock slew 61.6 ps at TT against 60 at ``u_jtag_tap.dr_shift_q[36]``, in
  every mode; port skew 20.5 ps at SS. The pin's leaf, ``tap_clk_tree_1_0_1_0_buffer``,
  is a BUFx16f in SLVT in both builds already, the largest and fastest that the
  rounds give; the same pin is the worst of T15 at 58.4 ps and read 59.9 ps in T14, so
  its slew follows the leaf net's route. Read from both final databases after the
  run: the leaf stands at (246.8, 121.0) um and drives six TAP flops, five of them
  within 23 um of it and ``dr_shift_q[36]`` at (326.6, 113.4) um, 80 um east, in
  both builds. That one far sink sets the slew; giving it a leaf of its own (or
  placing it with the other five) belongs in the clock round ``eco_close``, which this
  pass did not change.
* ``levels``: no slice sign-off had run in the clone's folder, so its slice GDS was
  judged by no run of its own. For the same reason ``power`` counted the top's own
  cells alone (20.7 mW against the 658.3 mW of the record, which fails ``record``), and
  the ``ir`` item's 0.39% was read at that power; neither figure stands.
* Every other item passes: setup +0.3 ps at SS (``tap_desc[171]`` into its edge
  register), hold +3.7 ps (shift at SS), +7.0 ps at FF in func and +4.2 ps in shift;
  no slew pin (worst 0.302 ns); DRC on 231 windows, LVS, routing; cell area
  5,871.3 um2.

So the flow closes timing and slew on a second global route, but not the clock slew of
the test access port's leaf. That miss stands in ``signoff/pending`` as
``gyrolite_mba:clocks``, with R1's figure; T15's database passes the item, so
under that list its sign-off would ask for the row to go, as T13's did for ``slack``
(not run).

Release bars on the signed-off databases
----------------------------------------

``signoff run --release`` on the T15 databases (T15R) and on the slice's of S6 (S8),
each into a folder of its own: SIGNOFF PASS at both, 30 checks at the top (``levels``
and ``record`` judged, the record compared with T15's row) and 29 at the slice (its
record compared with S5's row). These are sign-off's release bars on the main build,
whose stages were made over several passes; they are not the release run, which is
one ``make signoff RELEASE=1`` from an empty build folder and was not made.

Not run in this pass
--------------------

The release run; the slice's own level checks on its databases (they are those of
K6, unchanged); a sign-off of the slice in R1's folder, and so R1's ``levels``,
``power`` and ``ir``; the flat checks, own checks and views on R1; a change to the
clock round for the test access port's leaf; a repeatable clock tree stage (D1).
