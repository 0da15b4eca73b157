Fourth full pass
================

The third pass left the top's descriptor ports between hold and setup: the strip's edge
registers, held ahead of the spine for the ports' hold, moved further ahead once routed,
the top's skew reached 141 ps, and the ports missed setup by 40 ps. This pass balances
the strip with the spine, gives the ports' hold to delay cells sized for both corners,
and balances the trees again on global-route estimates. The slice is the third pass's
(signed off, S3), with its abstract written again with one supply pin a rail.

Tree and port delays
--------------------

Three versions of the tree were judged after the tree stage on the third pass's
stitched placement (commit ``048d06e`` and its trials), on placement estimates:

.. list-table::
   :header-rows: 1

   * - Port delay cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top skew SS / FF (ps)
   * - One or two RVT HB4xp67 a register (799 cells)
     - -47.5
     - -1.6
     - 72.4 / 44.3
   * - RVT HB4xp67 only where setup kept 40 ps (142 cells)
     - -20.9
     - -8.2
     - 72.6 / 44.3
   * - One SLVT HB4xp67, then SLVT BUFx2 (776 and 717 cells)
     - +2.9
     - -1.1
     - 72.4 / 44.2

An RVT HB4xp67 gives 38 ps at the fast corner for 0.102 um2, but its falling edge takes
112 ps at the slow one, so each picosecond of hold cost 2.9 ps of setup at ports that
need up to 70 ps of hold at the fast corner and have about 150 ps of setup after their
input buffer. The Liberty tables give, for the slow corner's worse edge over the fast
corner's better one, 2.0 for an RVT BUFx2 (the repair's own choice), 1.7 for an SLVT
BUFx2 and 2.1 for an SLVT HB4xp67. Without the strip's lead the tree's insertion came
down from about 640 to 560 ps at SS.

Global route
------------

Global route on that tree (commit ``048d06e``) read setup -52.5 ps and hold -57.0 ps
before repair, and the top's skew 111.9 ps at SS. The trees' mean arrivals on the two
estimates (``build/clock_work`` scratch script, not committed):

.. list-table:: Mean flop arrival at SS (ps)
   :header-rows: 1

   * - Tree
     - Placement estimate
     - Global route
   * - Spine (5,597 flops)
     - 559.6
     - 605.9
   * - Strip (1,376)
     - 554.7
     - 557.6
   * - Flag registers (72)
     - 534.4
     - 531.0

The spine alone moved, and since its flops set the ports' reference arrival, the
descriptor ports lost that much setup. Setup repair then swapped 749 of the 776 delay
cells for BUFx4 and upsized the hold buffers, which took back the ports' hold (-56.5 ps
after repair). The flag registers' two halves stood 30 ps apart, because their chain
ended at the strip's centre rather than at their own.

Fixes, each in the flow from the commit named:

* The port delay cells are kept from resizing once hold is repaired (``0f037e1``).
* The trees are balanced again on global-route estimates before any repair
  (``flow/gyrolite_mba/routed_balance.tcl``). Taking stages off the spine stopped the
  parasitics estimate (EST-0104), insert_buffer stopped in the legalizer (signal 8 in
  ``pointOffMacro``), and stages added a round at a time behind a moving target took the
  insertion up by 80 ps, so the stages are now made in the database in one step and the
  block is routed again.
* Each chain's last buffer stands at its own tree's centre, and the test access port's
  leaves take six flops (91 ps of clock slew at TT in the third pass's sign-off).
* The slice's abstract gives each rail one pin with a port for each band (``ae1911c``),
  so the top was placed again from its floorplan.

Second balance on global-route estimates
----------------------------------------

A second balance of the trees on global-route estimates was tried in three forms on
this pass's placement, all on the same tree (commits ``e962bf4`` to ``602c890``):

* taking delay stages off the spine and adding them on the early trees a round at a
  time: the parasitics estimate stopped in the second round (EST-0104) after a net was
  removed during an incremental route;
* adding stages with ``insert_buffer``: the resizer stopped in the legalizer (signal 8
  in ``pointOffMacro``);
* adding stages in the database, a round at a time behind the latest tree: 32 stages
  balanced the trees (skew 53.9 ps at SS), but the insertion rose by 80 ps, and repair
  then stopped with EST-0104; in one step followed by a fresh global route, the strip
  overshot (skew 97.4 ps against 80.4 ps before) and repair stopped the same way.

The stage was dropped (``1df4976``). With the flag tree's chain ending at its own centre
the spine moved less against the others on global route, and the setup gate of the
stage is at -50 ps, since the held delay cells leave repair there only the cells ahead
of them.

Stages
------

Top built in a checkout of its own at ``1df4976`` (flow unchanged since through the
stages below) with ``make THREADS=14 VIEW_STAGE=final -o build/port_slice/final.odb -o
build/port_slice/views.stamp gyrolite_mba-gds gyrolite_mba-views``, from synthesis
output of the third pass and the slice's views written again (same Liberty, netlist and
insertion, new abstract). Figures from the flow, setup at SS and hold at FF, estimates
before routing, extraction from the detailed route on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top skew SS / FF (ps)
     - Hold cells, share of cell area
   * - cts
     - +1.8
     - -1.1
     - 51.2 / 30.5
     - 2,632, 4.23%
   * - groute, before repair
     - -47.8
     - -35.6
     - 80.4 / 50.2
     -
   * - groute, after repair
     - -9.8
     - -36.7
     -
     - 2,632, 4.10%
   * - route (0 violations)
     - -9.4
     - -15.7
     - 79.4 / 46.0
     -
   * - eco_shift (shift mode)
     - +209.8
     - -25.6
     -
     - 2,959, 4.53%
   * - eco_func (0 violations)
     - -17.7
     - -1.3
     -
     - 3,322, 4.99%
   * - eco_setup (0 violations)
     - -5.2
     - -5.7
     -
     - 3,332, 5.00%

On extraction after detailed route the top's skew was 79.4 ps at SS, against 141.2 ps
in the third pass, and the insertion about 540 ps against 640 ps.

Sign-off
--------

The first sign-off of this top (``signoff run signoff/gyrolite_mba.toml -j 12`` at
``f5636af``) found the 1,475 port delay cells' supply pins on no net: ``global_connect``
passes over held cells, so ``grid`` failed and ``ir`` could not count their current. The
finish stage now releases them first (``56da7b9``), and only the finish stage and the
GDS were run again. The rest of that run is the same layout:

.. code-block:: none

    FAIL  grid    pins: 2950 supply pins are on no net of their kind: port_delay_06935/VDD, ...
    ERROR ir      the current of port_delay_06935, ... cannot be counted
    PASS  macros, routing, drc, lvs, placement, power, equiv, rtl, bench, gatesim, mutants, coverage
    OPEN  slack   setup/func/SS -21.1 ps, cfg_data[45] to u_config_decoder.is_drop_q, 128 endpoints
                  hold/func/FF -5.7 ps, u_slice_4/res_rec_data[58] to a merge FIFO, 461 endpoints
    OPEN  clocks  port_skew/func/SS 47.2 ps at edge_desc_q[39] (limit 42), slew/func/TT 86.5 ps at
                  u_jtag_tap.dr_shift_q[36] (limit 60)
    OPEN  electrical  slew/func/SS: 339 pins over, worst _27298_/A 0.566 ns

``signoff run signoff/gyrolite_mba.toml -j 15 --record`` on the top with the finish
stage's fix (configuration at ``a1c11dc``)::

    SIGNOFF OPEN gyrolite_mba (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
    PASS  grid, ir (5.82 mV, 0.92% at 656.3 mW), macros, routing (0 violations), drc, lvs
    PASS  mutants (all 28 of 30, control 18 of 20), coverage (99.2% lines, 94.7% branches)

The open items are those of the first run, unchanged, and ``runs/signoff.csv`` now holds
the top's row.

The project's own checks on the same databases (``make -k -j 2 VIEW_STAGE=final checks
checks-final``, with sign-off's netlists and SPEF for the flat checks):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Skew, core_clk / scan_clk_0 in shift
     - 75.5 ps PASS / 118.7 ps FAIL
   * - Flat skew, core_clk / scan_clk_0
     - 108.3 ps FAIL / 126.9 ps FAIL
   * - Flat timing, func at SS
     - setup -16.9 ps, hold -47.8 ps FAIL
   * - Flat timing, func at FF
     - setup +148.0 ps, hold -46.0 ps FAIL
   * - Flat timing, shift at SS / FF
     - hold -20.3 / -22.7 ps FAIL
   * - Hold cells
     - 5.00% (3,332 cells, 265.9 um2) PASS
   * - SLVT share
     - 5.1% PASS
   * - Chains
     - 242 flops in the longest of 160 PASS
   * - Channels
     - 9.94 um widest PASS
   * - Four-state RTL and netlist
     - PASS
   * - Shift simulation
     - 0 of 52,588 bits wrong in 160 chains PASS
   * - BIST simulation
     - PASS from random and from all ones
   * - Shift-mode IR at 1.25 times power, top / slice
     - 0.324% at 60.7 mW / 0.062% at 6.3 mW PASS

The shift IR check read the database before the finish stage's fix, on which the 1,475
port delay cells draw no current.

What is left, and why
---------------------

* Setup at the configuration input ``cfg_data`` (45% of the cycle outside) and hold from
  the slices' record outputs into the merge FIFOs remain after the last ECO round. Both
  are a few picoseconds, and another round on the final database is the next step.
* Flat hold is about 46 ps worse than the top alone reads, on the slices' outputs into
  the merge: the slice's timing view gives its clock-to-output from the mean insertion,
  while flat timing sees each output flop's own clock.
* The descriptor edge registers run up to 47 ps ahead of the mean at SS, against sign-off's
  42 ps, and the test access port's leaves still have 86.5 ps of clock slew at TT.
* The shift skew on ``scan_clk_0`` (118.7 ps) comes from the test access port's tree,
  balanced to the top's flops in shift before routing.
* Slew on 339 pins at SS, which the func round's repair does not reach.

The views were read back with ``make -k VIEW_STAGE=final views-read`` on these
databases (top before the finish stage's fix): every model and layout reading passes,
with the slice's model within 19.2 ps of its layout at SS, but the top's model reads
``rpt_last`` 203.6 ps later than its layout at SS (167.8 ps at TT, 149.0 ps at FF), which
is not yet explained.
