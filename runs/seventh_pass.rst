Seventh pass: the port paths, the slices' outputs and the long wires
====================================================================

The sixth pass left the top with three misses at sign-off (T7) and one in the flat
timing check (K7): setup on the descriptor edge registers, shift hold on a few of their
D pins, slew on 39 pins, and flat hold on the same registers and on the merge's FIFOs.
This pass read the sixth pass's databases for their causes, added one routed round,
``eco_trim``, between ``eco_last`` and ``eco_vt``, and mended the repeater chains of
``eco_last``. This record gives what was read, the round, and the two sign-offs.

What the sixth pass's databases showed
--------------------------------------

**Edge registers.** From sign-off's tables of T7, per D pin of the 808 edge registers:
the 13 that missed setup at SS (worst -26.4 ps) had 30 to 44 ps of hold at FF in func
and 20 to 34 ps in shift, and the 7 that missed hold at FF in shift (worst -1.7 ps) had
55 to 61 ps of setup at SS. Hold in shift read 9.8 ps below hold in func on every one of
them, since the two modes differ only in the reference register's arrival and the clock
source. So the window was open on every register: the paths that missed setup carried
more delay than hold needed, and those that missed hold less. At SS, ``edge_desc_q[370]``
captured 70 ps before the register that the south budget counts from, and its path held
an HB4xp67 (65 ps at SS) and three BUFx2 (25 ps each), all SLVT.

**Flat reading.** The flat timing check read the same paths 12.9 ps worse for hold at
FF in func and 18.5 ps worse at SS in shift than sign-off of the top alone, and 21.3 ps
better for setup at SS: read flat, the budget's reference register is the one nearest
the mean arrival of every register of the block, the slices' among them, and the
slices' registers sit earlier than the top's. The merge FIFOs' D pins from the slices'
record outputs read 4.3 ps worse flat than alone (0.01 ps at FF at sign-off). The
slice's views, read back, give every output's earliest arrival 5.5 to 9.1 ps later
than its layout does at FF, which is of the same size.

**Slew.** The 39 pins over the limit were the far ends of one-load wires of 105 to
200 um, routed on M2 and M3 along the channels, the strip and the die's north edge. Two
kinds of driver: BUFx2 and BUFx3 that ``eco_last``'s ``repair_design`` put on nets that
had no parasitics in its session, and the input buffers of north-edge ports, whose
repeater stood up to 203 um away. The second kind had a cause in the code:
``insert_buffer`` appends a number to the buffer name that it is given, so looking the
new buffer up by that name found nothing, and every net after the first repeater got
no more. Each net so kept only the repeater nearest its loads.

The new round
-------------

``flow/eco_trim.tcl`` reads ``eco_last``'s extracted parasitics, which are exact for
every net, and does three things before one detailed route:

* **Port paths.** A session of its own (``flow/eco_trim_shift.tcl``) reads hold in shift
  at both corners on every pin that a functional input port reaches through buffers.
  Each such pin's shift offset is its func hold less its shift hold at each corner. The
  flat offset is the flat mean arrival (the slices' registers at their clock pin's
  arrival plus the mean insertion of their views) less the reference register's arrival:
  -37.4 / -16.8 ps in func and -23.5 / -8.9 ps in shift (SS / FF). A pin's hold is the
  least of func and shift, alone and flat, at both corners, the flat terms read with
  4 ps back (the sixth pass's check sat 0.5 to 5.0 ps above the offset). Each delay cell
  that drives only the next one on a path then tries every size of the ladder BUFx2,
  HB1xp67 to HB4xp67 in every flavour, and keeps the one that takes setup at SS over 10
  ps with hold over 6 ps, or the other way round. A pin short of hold with no delay cell
  to step takes a BUFx2 ahead of it where setup has 30 ps.
* **Hold from the slices' outputs.** Paths that start at a slice's output are repaired
  for hold to 10 ps at FF, every other endpoint held out in the session.
* **Slew.** Each net whose far load is over 90% of the limit takes repeaters (BUFx12f)
  at equal steps of at most 60 um along the path of its global route, off the slices
  (a point within a gcell of a slice's edge moves across it). Where the route runs over
  a slice or along the die's edge and a place has no room, the repeaters go along the
  vertical channel nearest the driver, the spine, and the channel nearest the load.

``eco_vt``'s hold floor went from 4 to 8 ps, to cover the flat reading of the paths from
the slices. It found no cell to slow: those paths run through cells already RVT.

First run of the round (T8)
---------------------------

The first version of ``eco_trim`` (commit ``2bb5ef4``), which still looked its repeaters
up by name and had no hold step, ran on the sixth pass's ``eco_last`` database, built
with the flow of ``16c6bc9`` (later commits add procedures to ``flow/lib/close.tcl`` and
change comments only), with 12 threads. It stepped 39 delay cells faster and 521 slower
and added 12, left 9 port pins short of a margin in the flow (none of them below 0), and
put in the first repeater of each of 81 nets. The flow read setup +2.0 ps at SS and hold
+2.3 ps at FF after the route, with 8 pins over the slew limit. ``eco_vt`` gave 21 clock
leaves the SLVT flavour and made 8 setup swaps. ``signoff run signoff/gyrolite_mba.toml
-j 12 --record`` at ``2bb5ef4``:

.. code-block:: none

    SIGNOFF OPEN gyrolite_mba (not signed off): 27 passed; open: slack, electrical
    PASS  clocks      port skew 24.2 ps (core_clk, SS), clock slew 57.0 ps at TT
    PASS  ir (0.97%, 6.09 mV at 657.9 mW), grid, drc (231 of 1,152 windows), lvs, routing,
          mutants (28 of 30, control 19 of 20), coverage (99.2% lines, 94.7% branches)
    OPEN  slack       setup +2.5 ps at SS (tap_desc[373] to edge_desc_q[373])
                      hold/func/FF -0.067 ps, u_slice_2/res_rec_data[5] to a merge FIFO, 1 endpoint
                      shift hold +5.0 ps at SS, +2.5 ps at FF; shift setup +165.7 ps
    OPEN  electrical  slew/func/SS 8 pins over, worst 0.444 ns at trim_repeater_92's input

Setup went from -26.4 ps (T7) to +2.5 ps, shift hold at FF from -1.7 to +2.5 ps, and the
slew misses from 39 pins to 8. Each of the 8 is the input of the one repeater that its
net kept, up to 203 um from the driver, which the naming fault above explains.

The repeater chains and the hold step
-------------------------------------

Commit ``e496be7`` finds each new repeater as the driver of the load that it took, in
``eco_trim`` and in ``eco_last``, so that every net gets its whole chain, and gave
``eco_trim`` its hold step. A trial of that version on the same ``eco_last`` database
(4 threads, not signed off) left 1 pin over the slew limit after its route, against 8,
and 405 endpoints from the slices under its 10 ps hold margin after repair; padding all
of those would have taken the hold cells over 8% of the cell area. Commit ``1e8e12f``
set the margin to 8 ps, put a delay cell ahead of each pin that repair leaves short,
within 7.9% of the cell area, and gave ``eco_vt`` a step that makes the driver of each
net over 95% of the slew limit SLVT.

Rebuild from the clock round (T9)
---------------------------------

The stamps of the clock round and the rounds after it had changed with
``flow/lib/close.tcl``, so ``make THREADS=8`` built the top again from ``eco_close``
with the flow of ``1e8e12f``, the slice's views unchanged (flow reports, setup at SS and
hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Time (s)
   * - eco_close (0 violations)
     - -27.9
     - -1.0
     - 1,980
   * - eco_si (shift view, SS)
     -
     - +13.9
     - 99
   * - eco_last (1 violation)
     - -30.7
     - +2.5
     - 2,606
   * - eco_trim (0 violations)
     - +1.9
     - +4.8
     - 2,335
   * - eco_vt
     - +4.1
     - +4.7
     - 100

``eco_trim`` read flat offsets of -37.8 / -17.1 ps in func and -23.6 / -9.0 ps in shift,
stepped 48 delay cells faster and 445 slower, added 12, and left 4 port pins short of a
margin in the flow, none below 0. It repaired the 422 endpoints from the slices under
8 ps with 191 cells (no pin needed a delay cell after that), and gave 69 nets 167
repeaters, all along their global route. Its route cleared ``eco_last``'s one violation.
4 pins were over the slew limit after it; ``eco_vt`` made 8 drivers and 27 clock leaves
SLVT. Hold cells came to 7.29% of the cell area (4,148).

``signoff run signoff/gyrolite_mba.toml -j 12 --record`` at ``1e8e12f``:

.. code-block:: none

    slack       every item passes: setup +4.3 ps at SS (edge_desc_q[184]), hold +1.8 ps
                at FF (a merge FIFO from a slice's record output), shift hold +6.7 ps at SS and +3.2 ps
                at FF, shift setup +173.6 ps; FAIL only because signoff/pending still
                listed the row
    electrical  slew/func/SS 3 pins over, worst 0.410 ns at slew_last_repeater_45's input

The rest of T9: clocks pass (port skew 24.2 ps on ``core_clk`` at SS, clock slew
59.6 ps at TT against 60), IR 0.97% (6.14 mV at 658.0 mW), DRC on 231 of 1,152 windows,
LVS and routing pass, mutants 28 of 30 and control 19 of 20, coverage 99.2% of lines and
94.7% of branches. Cell area 5,722 um2.

Own checks (K9)
---------------

``make -k -j 2 VIEW_STAGE=final`` level checks on the T9 databases, and
``check-flat-timing`` and ``check-flat-skew`` on T9's netlists and SPEF with the slice's
of S6, at ``1e8e12f``:

.. list-table::
   :header-rows: 1

   * - Check
     - gyrolite_mba
   * - Four-state, RTL and final netlist
     - 0 unknown values in 351 samples PASS
   * - SLVT share
     - 9.4% PASS
   * - Hold cells
     - 7.29% (4,148 cells) PASS
   * - Chains
     - 232 flops in the longest of 160 PASS
   * - Channels
     - 9.94 um widest PASS
   * - Skew, core_clk / scan_clk_0 in shift
     - 51.2 / 51.8 ps PASS
   * - Flat skew, core_clk
     - 78.1 ps PASS
   * - Flat timing, func and capture at FF
     - hold -2.4 ps FAIL (merge FIFOs from the slices' record outputs)
   * - Flat timing, shift at FF
     - hold -1.4 ps FAIL (merge FIFOs, one edge register)
   * - Flat timing, func and bist at SS
     - setup -1.0 ps FAIL (the output ``rpt_data[48]``; sign-off of the top alone read it
       at +22.8 ps in T8 and +19.8 ps in T10, and T9's tables were not kept); capture +6.0 ps, shift +114.0 ps, hold +15.4 / +4.1 ps PASS

Against K7, flat hold went from -4.8 to -2.4 ps in func and from -10.1 to -1.4 ps at FF
in shift. The margin of ``eco_trim``'s hold step (8 ps in its own session) is what the
flat reading and the two tools' gap (about 3 ps) take up on the merge's FIFOs; a
margin of about 12 ps would be the next step. The west outputs' budgets count from the
same reference, so flat, with the reference 37.8 ps earlier at SS, the output
``rpt_data[48]`` reads some 20 to 24 ps tighter than alone.

A last slew round (eco_slew)
----------------------------

``flow/eco_slew.tcl`` repeats ``eco_trim``'s slew step after ``eco_vt``, on its exact
parasitics, with the procedures now shared in ``flow/lib/slew.tcl``. On the T9 database
18 nets were over 90% of the limit, and took 45 repeaters, all along their global
route. Routing only the nets of the 95 cells that it added or moved, every other wire
kept, failed twice: the router stopped on a merge FIFO flop's SE pin without access
point next to a moved cell (DRT-1231), and with that net's wires destroyed as well it
ran to the end with 343 violations that no iteration removed, shorts of a new
repeater's net on M4 against wires held in place. The round now routes every signal
wire from the guides, as ``eco_trim`` does (commit ``8c2b392``, 14 threads): 0
violations, setup +0.8 ps at SS and hold +4.5 ps at FF in the flow (+4.1 and +4.7 ps
before), 1 pin over the slew limit.

``signoff run signoff/gyrolite_mba.toml -j 14 --record`` at ``8c2b392`` (T10):

.. code-block:: none

    slack       PASS, 72 of 72: setup +0.8 ps at SS (tap_desc[356] to edge_desc_q[356]),
                hold +2.5 ps at FF (a merge FIFO from a slice's record output), shift hold
                +4.6 ps at SS and +2.8 ps at FF, shift setup +169.5 ps
    electrical  OPEN: slew/func/SS 1 pin over, 0.328 ns at _27276_/A;
                port_buffers: core_clk meets logic with no buffer or pad between

The second ``electrical`` item, ``port_buffers``, failed in T7 and T8 as well (the clock
mux at ``core_clk`` is an AO21 that the port drives directly). It stood under the
``gyrolite_mba:electrical`` pending row without being named there; the row now names it.
The full route of ``eco_slew`` cost 3.5 ps of setup at SS on the edge registers, against
the 10 ps margin that ``eco_trim`` had set on them in its own session.

The verdict was SIGNOFF OPEN, 28 passed, with only ``electrical`` open. The rest of T10:
clocks pass (port skew 22.4 ps on ``core_clk`` at SS, clock slew 58.8 ps at TT), IR
0.97% (6.14 mV at 658.0 mW), DRC on 231 of 1,152 windows, LVS and routing pass, mutants
28 of 30 and control 19 of 20, coverage 99.2% of lines and 94.7% of branches, cell area
5,734 um2. The picture ``runs/pictures/gyrolite_mba_final.png`` is of this database.

Not run on the T10 database: the own flat checks, the shift and BIST simulations of the
final netlist and the views' read-back (K9 and V7 are the last of each). Next: the
merge FIFOs' hold from the slices (flat), a buffer between ``core_clk`` and its clock
mux, the last slew pin, and then the release run from an empty build folder.
