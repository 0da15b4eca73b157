Fifth full pass: a clean rebuild and the top's last round
=========================================================

Both levels were built again from committed files into an empty build folder on a new
machine, and the top took a new last round on its routed database, ``eco_close``
(``flow/eco_close.tcl``), before the finish. This record gives the rebuild, the two
causes found on the way, each form of the new round with its sign-off, and what is
left.

Rebuild
-------

``make THREADS=14 VIEW_STAGE=final port_slice-gds port_slice-views`` at ``a9cb466``,
then the top with the same command for ``gyrolite_mba``. The slice took about 25
minutes to its views, the top about 80 minutes to ``eco_setup``.

The slice came out close to the third pass's but not equal (wire length 146,500 um
against 143,180 um recorded), so sign-off's ``record`` check failed on the first run.
``signoff run signoff/port_slice.toml -j 2 --record`` at ``a9cb466`` then gave SIGNOFF
PASS with 28 checks, setup +11.4 ps and hold +7.9 ps, and wrote the slice's row in
``runs/signoff.csv`` (commit ``9b8b2ec``, run S5 in the README).

The top's stages to ``eco_setup`` (flow reports, setup at SS and hold at FF, estimates
before routing and extraction from the detailed route on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top skew SS / FF (ps)
     - Hold cells, share of cell area
   * - cts
     - -2.9
     - -0.2
     - 62.8 / 41.0
     - 3,249, 5.07%
   * - groute, after repair
     - -26.6
     - -27.6
     - 76.0 / 51.2
     - 3,249, 6.66%
   * - route (0 violations)
     - -50.7
     - -18.5
     - 88.0 / 51.7
     -
   * - eco_shift (shift mode)
     - +159.8
     - -25.0
     -
     - 3,484, 6.95%
   * - eco_func (0 violations)
     - -25.6
     - -1.2
     -
     - 3,585, 7.09%
   * - eco_setup (0 violations)
     - -42.8
     - -2.1
     -
     - 3,600, 7.14%

The rebuilt top has more hold cells than the fourth pass's (5.00% at ``eco_setup``),
which was built from the third pass's synthesis output and an earlier set of slice
views. ``eco_setup`` made setup worse, from -25.6 to -42.8 ps, on the descriptor edge
registers.

Two causes found
----------------

**The port budgets' reference register.** The budgets of the top's ports count from the
register nearest the flops' mean arrival, which the constraints pick when they are
read. ``flow/eco.tcl`` reads them before its extraction, so the flow's reference sat at
529.7 ps at SS against sign-off's 548.9 ps (fourth pass's database), and the west
inputs' setup read 19 ps better in the flow than at sign-off. The new round reads the
constraints again after each extraction and after its clock changes. ``flow/eco.tcl``
is left as it is, since a change there restamps both levels.

**Parasitics of the nets that cross into a slice.** OpenSTA keys parasitics by the
driver's net, so in the flat check a net that crosses into a slice copy got only one
side's SPEF: the slice's clock port lost about 10 ps of insertion (``u_slice_4``'s first
clock buffer 14.6 ps flat against 24.3 ps in the slice alone) and the slices' outputs
lost the top's wire. Flat hold on ``u_slice_4/res_rec_data[58]`` into the merge read
-28.7 ps against -5.7 ps for the top alone. ``checks/spef_stitch.py`` now joins each such
net at the slice's pins and ``checks/flat_timing.tcl`` reads the result last
(commit ``a9cb466``). On the hand-written flat case the hold miss reads 24.4 ps, against
34 ps unstitched.

The last round, first form (S5a)
--------------------------------

On the extracted ``eco_setup`` database at SS the strip's leaves arrived from 501 to
546 ps, the flag tree's from 480 to 489 ps, the spine's from about 530 to 565 ps, and
the test access port's leaves from 519 to 608 ps, the two latest with up to 99 ps of
clock slew. The round's first form, run before it was committed, had the clock, slew,
setup and hold steps of commit ``429394a`` without the steps added below:

* sizes each leaf of the flow's own trees until its worst sink has 55 ps of slew at SS
  (184 leaves, 152 size steps);
* gives a leaf delay stages (BUFx4, 26 ps at SS and 14 ps at FF) where its sinks lead
  the top flops' mean by more than half a stage at both corners (37 stages on 29
  leaves of the core clock against 532.5 / 276.4 ps, 5 stages on 5 leaves of the test
  access port against its own mean);
* sizes the driver of every net whose slowest load is over 85% of the slew limit
  (2,577 size steps, 21 port buffers, 173 nets left at the largest size);
* repairs setup and hold in func with ``scan_en`` free, and routes again from the
  guides.

Taking hold buffers off paths that miss setup stopped the stage inside the incremental
route (GRT-0703), so that step was dropped. The flow read setup -13.6 ps and hold
-7.9 ps after the route. ``signoff run signoff/gyrolite_mba.toml -j 12`` on that database
and its finish:

.. code-block:: none

    PASS  clocks (clock skew 55.9 ps, port skew 34.9 ps, clock slew 59.0 ps at TT)
    PASS  ir (0.97%, 6.11 mV at 657.7 mW), grid, drc, lvs, routing, mutants, coverage
    OPEN  slack       setup/func/SS -31.6 ps, tap_desc[354] to edge_desc_q[354], 11 endpoints
                      hold/func/FF -5.7 ps, u_slice_3/res_rec_data[42] to a merge FIFO, 193 endpoints
                      hold/shift/SS -9.7 ps, FF -8.5 ps, scan_in to merge FIFO scan inputs, 112 endpoints at FF
    OPEN  electrical  slew/func/SS 95 pins over, worst 0.492 ns at _26821_/A
    FAIL  record      cell area and wire length differ from the fourth pass's row

The clock items of the fourth pass (port skew 47.2 ps, clock slew 86.5 ps) are closed,
and the slew misses fell from 339 to 95 pins. The flow had read -13.6 ps of setup where
sign-off read -31.6 ps: the delay stages had moved the reference register by about 12 ps
after the constraints were read. The 95 slew pins are single loads at the end of 105 to
124 um wires, mostly vertical in the channels between slices, behind drivers already at
BUFx16f: the wire sets the slew there.

The last round, second form
---------------------------

Added to the round (commit ``429394a``):

* the constraints read again after the delay stages;
* a repeater (BUFx12f) halfway along each net left over at the largest size, moved out
  of the slices (173 repeaters);
* on a register that misses setup, an HB4xp67 port delay cell becomes an SLVT BUFx2
  where the path keeps 15 ps of hold at FF (4 cells);
* hold repaired to 5 ps, the gap between the flow's reading (-2.3 ps) and sign-off's
  (-5.7 ps) on the slices' record outputs into the merge, within 7.8% of cell area.

A shift round after it (``flow/eco_hold.tcl``, hold repair with the shift constraints)
was tried and dropped: it reached 7.76% of cell area in hold cells with 402 buffers and
still read -15.7 ps in shift at FF, and it put delay on the configuration ports'
functional paths, which shift times between the staggered clocks: func setup fell to
-86.3 ps at ``u_config_decoder.is_drop_q`` on its final database.

Sign-off of the second form (T5)
--------------------------------

The finish took ``eco_close`` again (commit ``38725e9``). The flow read setup -22.8 ps
and hold -2.7 ps after the round's route, 3,832 hold cells (7.28% of cell area), and the
top's skew 58.9 ps at SS. ``signoff run signoff/gyrolite_mba.toml -j 12 --record`` at
``38725e9``:

.. code-block:: none

    SIGNOFF OPEN gyrolite_mba (not signed off): 27 passed; open: slack, electrical
    PASS  clocks (clock skew 69.1 ps, clock slew 58.6 ps at TT), ir (0.97%, 6.09 mV at
          657.8 mW), grid, drc, lvs, routing (0 violations), mutants (28 of 30, control
          19 of 20), coverage (99.2% lines, 94.7% branches)
    OPEN  slack       setup/func/SS -22.8 ps, u_slice_3/bist_fail[7] to u_jtag_tap.bist_control_next[1], 3 endpoints
                      hold/func/FF -3.0 ps, tap_desc[19] to edge_desc_q[19], 8 endpoints
                      hold/shift/SS -7.2 ps, FF -12.2 ps, 151 endpoints at FF
    OPEN  electrical  slew/func/SS 47 pins over, worst 0.514 ns at _27242_/A

The BIST status path had +0.07 ps in the first form and -22.8 ps after the second form's
route, through a chain of OR4 cells from the slices' ``bist_fail`` outputs. The edge
registers' setup misses are closed. The repeaters halved the slew misses but left the
far half of the longest wires over the limit.

The project's own checks on these databases (``make -k VIEW_STAGE=final`` with the
level checks and ``checks-final``, at ``38725e9``; the flat checks on sign-off's netlists
and SPEF with 2,466 boundary nets of the eight slices stitched):

.. list-table::
   :header-rows: 1

   * - Check
     - port_slice
     - gyrolite_mba
   * - Skew, core_clk / stagger group in shift
     - 20.6 / 20.6 ps PASS
     - 58.9 / 60.4 ps PASS
   * - Flat skew, core_clk / scan_clk_0
     -
     - 74.6 / 76.0 ps PASS
   * - Flat timing, func at SS / FF
     -
     - setup -5.0, hold -1.4 ps / hold -9.9 ps FAIL
   * - Flat timing, shift at SS / FF
     -
     - hold -21.7 / -18.2 ps FAIL
   * - Hold cells
     - 1.37% PASS
     - 7.28% (3,832 cells) PASS
   * - SLVT share
     - 4.9% PASS
     - 10.2% PASS
   * - Chains
     - 219 flops in the longest of 16 PASS
     - 232 flops in the longest of 160 PASS
   * - Utilization / channels
     - 52.7% at the locked outline PASS
     - 9.94 um widest PASS
   * - Four-state RTL and netlist
     - PASS
     - PASS
   * - Shift simulation
     -
     - 0 of 49,388 bits wrong in 160 chains PASS
   * - BIST simulation
     -
     - PASS from random and from all ones
   * - Shift-mode IR at 1.25 times power
     - 0.062% at 6.3 mW PASS
     - 0.479% at 63.9 mW PASS

What is left, and why
---------------------

* The BIST status path: setup repair in the round ran before its route, which moved
  this path by 23 ps. A sizing-only setup round after the route is the next step; one
  was started on the shift round's database and stopped when that round was dropped, so
  it gave no figures and is not in the flow.
* Hold in shift at the scan inputs and the edge registers: the delay stages made the
  strip's and flag tree's flops later, and the func round's hold repair does not time
  the scan ports. A shift-mode repair that is held to the scan paths (the SI pins) is
  needed, since a full shift-mode repair delays functional paths.
* Slew on 47 pins at the end of the longest channel wires: these need a second repeater
  or a route on a thicker layer.
* The views were not read back on this pass (``views-read``).
