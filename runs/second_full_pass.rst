Second full pass of both levels
===============================

Both levels were built again from an empty build folder, the slice with ``make
VIEW_STAGE=final port_slice-gds port_slice-views`` and then the top with ``make
VIEW_STAGE=final gyrolite_mba-gds gyrolite_mba-views``, eight threads each, and each went
through a full ``signoff run`` in all four modes. The slice signs off. The top's misses
stand in ``signoff/pending``.

Slice grid
----------

In the first pass the slice missed its IR share only. It dropped 0.39% (2.46 mV) at the
79.7 mW of its sustained run, against a share of 0.3%, and the drop was worst at the
register files' supply terminals.

The M5 straps that pick up the register files' M4 supply bars stood 2.16 um apart, twice
the pitch over the standard cells. They now stand 1.08 um apart, as over the core. The
flow's own analysis at placement did not show the difference (1.37 and 1.35 mV on VDD),
so we judged it by sign-off alone::

    PASS  ir  drop/VDD: 0.24746 % (at most 0.3), 1.56 mV at g_row[1].u_row.u_first.u_macro (31.72, 85.92)
    PASS  ir  drop/VSS: 0.23127 % (at most 0.3), 1.46 mV at g_row[1].u_row.u_first.u_macro (31.72, 85.536)
    SIGNOFF PASS port_slice: 27 passed

ECO along the kept guides
-------------------------

The ``func`` ECO round used to remove every signal wire and route the block from a new
global route. At the top that route came out 42 ps worse in setup than the first, with
21 ps more skew. The repair now runs inside an incremental global route, so that only
the nets it changes get new guides, and the detailed route follows the guides that the
first route left. On the slice:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Detailed route violations
   * - New global route (first pass)
     - -0.8
     - +3.1
     - 0
   * - Kept guides (this pass, ``final`` stage)
     - +19.7
     - +4.7
     - 0

Top: test mode, test access port and reset
------------------------------------------

* ``test_mode`` reached 17 loads across the die from its port with 2.17 ns of slew. The
  flow held it by case analysis, so ``repair_design`` left it alone. Scan stitching now
  frees it for repair, as it does ``scan_en``.
* The ``tdo`` flop, the one flop on the falling edge of ``tck``, took its clock from the
  mux output ahead of the inverter that starts the TAP's tree, a whole insertion early
  (370 ps of port skew in shift). It now hangs behind an inverter of its own on the
  nearest leaf of that tree.
* The TAP's 95 flops spread over 221 um of the spine. Leaves of 50 um clusters missed the
  60 ps clock slew limit at TT on their wires, so clusters are now at most 25 um across.
* In ``capture`` the setup misses started at ``rst_n``, which ``test_mode`` passes to the
  synchronous resets. The tester holds ``rst_n`` high through capture, so the capture
  constraints hold it by case analysis, with that reason.
* The scan inputs that pass through the top to the slices' scan inputs, and ``tdo`` to
  ``scan_out[19]``, were unlisted crossings in the at-speed modes. They hold still
  outside shift and are now listed as static crossings with that reason.

Gate-level BIST and shift simulations
-------------------------------------

The two failures of the first pass that had no cause now have one. Neither was a fault
of the netlist.

* Sign-off's BIST run failed on the final netlist alone (``tdo is 1 outside Shift-IR
  and Shift-DR``). Stitching puts the ``tdo`` flop last on chain 19, so after the
  testbench's scan shift the TAP's flops hold shift data until ``trst_n``, where the
  testbench assumed Run-Test/Idle. The testbench now marks ``tdo`` as visible once
  ``scan_en`` rises.
* Chains 5 and 8 shifted wrong from the bit after their length on. Their four reset
  synchronizer flops take ``rst_n`` on their asynchronous clear, which ``test_mode``
  does not hold, and the check toggled ``rst_n`` with the other functional inputs. The
  shift protocol holds ``rst_n`` high, as the shift constraints do, and the check now
  follows it.

Top: hold repair and the ECO rounds
-----------------------------------

The top's tree met timing nearly as well as before, and global route repaired it to
+7.7 ps of setup and +1.1 ps of hold, but hold repair on routed estimates took most of
the stage's two hours (7,123 s), since every buffer sends the global router back over
its nets. The extracted route then read 50 ps worse in setup than those estimates, and
the ``shift`` round found hold misses of 70 ps in the TAP's data register and at the
merge FIFOs' scan inputs, with little of the hold budget left::

    groute_repair: setup WNS 7.7 ps, TNS 0 ps at slow, hold WNS 1.1 ps at fast
    groute_repair: 5010 hold buffers, 373.6 um2, 7.02% of cell area
    route: setup WNS -42.3 ps, TNS -639 ps at slow, hold WNS -8.4 ps at fast
    eco_shift_before: setup WNS -291.3 ps, TNS -2761 ps at slow, hold WNS -70.4 ps at fast
    hold repair stopped at its budget of 714 buffers
    eco_shift: 6147 hold buffers, 456.5 um2, 8.45% of cell area
    eco_func_before: setup WNS -115.5 ps, TNS -5714 ps at slow, hold WNS -24.5 ps at fast

The hold budget is counted in BUFx2 cells, and the repair placed larger delay cells, so
the area passed the 8% limit although the count stayed within it. The shift round's
buffers cost the functional mode 73 ps of setup.

The setup miss in shift is now at ``tdo``. Its flop launches on the falling edge, half
a period of ``scan_clk`` (2.0 ns) before the capture edge, and the north edge's budget
takes 1.6 ns of that. Hung from the TAP's tree, the flop now sees the full insertion
delay (about 450 ps), where before it took its clock 370 ps early. The fix of the port
skew therefore turned into this setup miss, and the flop's edge in shift is the next
design question.

Top results
-----------

From ``signoff run signoff/gyrolite_mba.toml`` on the second pass's layout::

    fail setup/func/SS: -0.11706 ns (at least 0), rpt_ready to u_report_serializer.beat_data_q[17]$_SDFFE_PN0P_/D; 640 of 15458 endpoints miss
    fail output_setup/shift/SS: -0.27228 ns (at least 0), tdo$_DFF_NN0_/QN to tdo; 2 of 300 endpoints miss
    fail hold/shift/SS: -0.088895 ns (at least 0), scan_in[19] to u_jtag_tap.dr_shift_q[32]$_DFFE_PP_/SI; 1 of 14362 endpoints miss
    fail slew/func/TT: 139.84 ps (at most 60), u_jtag_tap.u_state.q[3]$_DFF_PN0_/CLK; 94 of 7074 pins over
    fail slew/func/SS: 202 pins over; worst _26973_/A 0.5166 ns (at most 0.32)
    error drop/VDD: power.sources: ['M9', 34.64, 13.737] lies on no wire of VDD
    SIGNOFF FAIL gyrolite_mba (not signed off): 22 passed; failed: gatesim, levels; open: crossings, ir, slack, clocks, electrical, record

DRC, LVS, routing, equivalence, the bench, coverage, mutants, power and the SDC checks
passed. ``levels`` and ``crossings`` failed only on pending rows that no longer covered
a miss, and the rows were removed. ``gatesim`` failed on the testbench check above, and
after the testbench fix ``signoff run --only bench,gatesim`` passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup, func at SS
     - -70.7 ps
     - -117.1 ps
   * - Setup, shift at SS
     - -98.6 ps
     - -111.5 ps, and -272.3 ps at ``tdo``
   * - Setup, capture at SS
     - -373.7 ps
     - -117.1 ps
   * - Hold, func at FF
     - -9.3 ps
     - +0.3 ps
   * - Hold, shift at SS
     - -20.3 ps
     - -88.9 ps
   * - Signal slew, pins over at SS
     - 210 (``test_mode``, 2.17 ns)
     - 202 (descriptor fanout, 0.52 ns)
   * - Clock slew at TT, pins over
     - 22
     - 94
   * - Unlisted crossings
     - 129
     - 0
   * - Gate-level BIST run
     - fail
     - pass (after the testbench fix)
   * - Shift simulation
     - 2 of 160 chains wrong
     - 0 of 47,534 bits wrong
   * - Hold buffers
     - 7.80%
     - 8.64%
   * - core_clk skew, top's flops
     - 113.7 ps
     - 104.2 ps

The own checks on the final netlists (``make checks checks-final``):

* ``check-shift-sim``: pass, 0 of 47,534 bits wrong in 160 chains.
* ``check-bist-sim``: pass from random and from all ones.
* ``check-fourstate-rtl``, ``check-fourstate-netlist`` at both levels: pass.
* ``check-slvt``: 3.5% slice, 7.2% top. ``check-chains``: 219 and 226 flops at most.
* ``check-hold-buffers``: 1.00% slice, 8.64% top (fail).
* ``check-skew-func``, ``check-skew-shift``: 42.9 ps at the slice; 104.2 ps and
  173.7 ps at the top (fail).
* ``check-flat-timing``: fail in every mode, func setup -64.9 ps and hold -48.7 ps at SS,
  shift setup -314.3 ps and hold -123.7 ps at SS.
* ``check-flat-skew``: fail, 172.7 ps on ``core_clk`` and 242.3 ps on ``scan_clk_0``.
* ``check-utilization-channels``: 51.4% at the slice, channels 9.94 um at the top.

What was not run or not met
---------------------------

* The top's IR drop was not measured. The floorplan asks for five M9 straps under each
  bump, and the routed grid has three: pdngen leaves out the two at 3.5 um from the
  pad's centre without a message. Sign-off's feed points follow the floorplan's
  straps, so those on the missing straps lie on no wire. Sign-off's power is also
  656.3 mW, against the 302 mW estimate that sized the grid.
* The 25 um bound on the leaf clusters did not reach the TAP's tree, which the tree
  builder does not cluster (its 95 sinks go straight into an H-tree of 10-sink leaves
  over 132 um). The strip's leaves of 30 flops over up to 168 um now miss the clock
  slew limit as well. The bound goes back out in the next pass, and those leaves need
  repeaters of their own.
* The signal slew misses are on placement buffers that each drive one inverter up to
  124 um away on the descriptor fanout. The ECO rounds repair timing and hold only.
* The shift hold misses start at ``scan_in[19]`` with no input delay, into the TAP's
  flops, which now see the full tree insertion.
* ``check-shift-ir`` passes at both levels: 0.057% at the slice at 1.25 times 6.2 mW,
  and 1.045% at the top at 1.25 times 62.0 mW. The flow's solver accepted the feed
  points that lie off the routed M9 straps, where sign-off stops, so the top's figure
  counts them as fed.
