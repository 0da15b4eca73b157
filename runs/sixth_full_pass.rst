Sixth full pass: three rounds after the clock round
===================================================

Both levels were built again from committed files into an empty build folder on a new
machine. The top then took three new rounds on its routed database after ``eco_close``:
``eco_si`` (hold of the chains in shift), ``eco_last`` (slew, setup and hold in func,
one route) and ``eco_vt`` (threshold swaps on the routed wires). This record gives the
rebuild, what the clock round's database showed, the new rounds, the sign-off and what
is left.

Rebuild
-------

``make THREADS=14 VIEW_STAGE=final port_slice-gds port_slice-views`` took the slice to
its views in about 40 minutes, and ``make THREADS=12`` took the top to ``eco_close`` in
about 115 minutes, the round itself included (it ran twice, see below). The slice came
out equal to the fifth pass's. ``signoff run signoff/port_slice.toml -j 2`` (S6, no
``--record``, since the row in ``runs/signoff.csv`` is unchanged):

.. code-block:: none

    SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup +11.4 ps (SS), hold +7.9 ps (FF, shift), IR 0.27% (1.70 mV at 79.7 mW)
    22,126 cells, wire 146,497 um, mutants 100%, control 85%, coverage 100% / 100%

The top's stages came out as in the fifth pass up to ``eco_close`` (flow reports, setup
at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells, share of cell area
   * - cts
     - -2.9
     - -0.2
     -
   * - route (0 violations)
     - -48.1
     - -10.3
     -
   * - eco_setup (0 violations)
     - -20.7
     - -0.5
     - 3,511, 6.85%
   * - eco_close (0 violations)
     - -27.9
     - -1.0
     - 3,698, 6.94%

The clock round's procedures for nets, sizes and free places were moved into
``flow/lib/close.tcl`` for the new rounds to share. Its stamp changed with them, so the
round ran a second time, and gave the same figures.

The clock round's database
--------------------------

Sessions on ``eco_close.odb`` with its own extraction gave three findings.

**Shift hold.** With the shift constraints, 216 endpoints had under 5 ps of hold at FF.
The worst were the scan inputs into the first flops of chains (-6.1 ps at
``chain_data[469]``'s SI, -5.5 ps into the merge FIFOs), then the descriptor edge
registers' D pins from ``tap_desc`` (167 endpoints, worst -2.3 ps), the flag registers
from the edge registers (-2.0 ps) and the BIST done synchronizer (-3.8 ps). In shift,
``scan_en`` selects SI, but the D pins are still timed. The reference of the shift
budgets is the mean arrival of all group 0 flops, the test access port's among them,
and it sits earlier than that of ``core_clk`` in func, so the same port path reads
tighter for hold in shift than in func.

**Slew.** The worst pin over the limit (445 ps at ``_27250_/A``) is driven by a BUFx3
123 um away. The round's ``repair_design`` had put that buffer on the wire after the
round's own slew step, on global-route estimates.

**Flow against sign-off.** Two suspected causes were ruled out. Setting the cut layers'
resistance as sign-off does before extraction left every slack unchanged to 0.1 ps, and
one corner loaded or two gave the same setup. Hold at FF does read up to 3 ps better
with both corners loaded (``+0.3`` against ``-2.9`` ps on the merge FIFOs' D pins), so
the flow's hold margins stay at 4 ps and more.

The new rounds
--------------

* ``eco_si`` reads the shift constraints and repairs hold only on paths that end on a
  scan-only pin (a flop's SI, a slice's scan input, a scan output), with an 8 ps margin.
  The other 465 endpoints under the margin are taken out of the repair. 146 buffers went
  in, and the round's own view went from -6.1 ps to +8.0 ps. 16 functional endpoints
  missed hold in shift before it (worst -2.5 ps at the BIST done synchronizer, 11 edge
  registers under 1.6 ps) and were left.
* ``eco_last`` runs ``repair_design`` first and the slew step after it: drivers sized
  up (493 steps) and BUFx12f repeaters every 35 um on the 69 nets still over 85% of the
  limit (233 repeaters). Setup repair follows with the BIST status path bound 30 ps
  tighter in the session, then func hold repair to 5 ps with ``scan_en`` free, and one
  detailed route for both rounds (0 violations).
* ``eco_vt`` found nothing to swap: the 11 edge registers' paths that miss setup are
  SLVT throughout, and the merge FIFO D pins under the 4 ps hold floor are reached
  through one AO21x1 that is already RVT.

.. list-table:: Flow reports of the new rounds
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells, share of cell area
   * - eco_si (shift view)
     - +175.2
     - +8.0
     - 3,844, 7.11%
   * - eco_last (0 violations)
     - -23.7
     - +2.8
     - 3,941, 7.19%
   * - eco_vt
     - -23.7
     - +2.8
     - 3,941, 7.19%

After ``eco_last`` the only setup misses in the flow are 11 descriptor edge registers
(worst -23.7 ps at ``edge_desc_q[362]``). On the clock round's database the capture
clock of ``edge_desc_q[370]``, early-derated at SS, sat 67 ps before the register that
the port budget counts from, and its path carried an HB4xp67 and three BUFx2 cells for
hold at FF.

Sign-off of ``eco_last`` (T6)
-----------------------------

``eco_vt`` left the database unchanged, and the finish took it. ``signoff run
signoff/gyrolite_mba.toml -j 12 --record`` at ``f200e4b``:

.. code-block:: none

    SIGNOFF FAIL gyrolite_mba (not signed off): 26 passed; failed: clocks; open: slack, electrical
    PASS  ir (0.97%, 6.11 mV at 657.8 mW), grid, drc (231 of 1,152 windows), lvs, routing,
          mutants (93.3%, control 95%), coverage (99.2% lines, 94.7% branches), crossings
    FAIL  clocks      slew/func/TT 60.024 ps (at most 60), slice_desc_data[179]$_DFF_P_/CLK, 1 of 7141 pins
    OPEN  slack       setup/func/SS -23.5 ps, tap_desc[362] to edge_desc_q[362], 11 endpoints
                      hold/shift/SS -2.5 ps, bist_done to u_jtag_tap.u_done_sync.meta_q, 1 endpoint
                      hold/shift/FF -1.4 ps, tap_desc[43] to edge_desc_q[43], 6 endpoints
    OPEN  electrical  slew/func/SS 39 pins over, worst 0.477 ns at output6313/A

Against the fifth pass's T5, the BIST status path passes (+16.9 ps at sign-off, as in
the flow's report), func hold passes at FF (+0.01 ps, from -3.0 ps), shift hold fell from
151 endpoints and -12.2 ps to 7 endpoints and -2.5 ps, and slew from 47 pins to 39. The
flow's setup on the edge registers (-23.7 ps) matched sign-off's (-23.5 ps) this time.
Clock skew was 55.4 ps and port skew 37.3 ps.

The slew misses that are left come from the repeaters' places. The first repeater on
``input5251``'s net stands 195 um from that buffer (0.43 ns at its input). The straight
line from driver to load crosses slices, and the round moves such points off the slices
without regard to the wire's path, so the repeaters do not split the wire evenly. The
other pins were not examined one by one.

Clock leaves after the last route (T7)
--------------------------------------

``eco_vt`` gained a step ahead of its swaps (commit ``16c6bc9``): a clock leaf whose
worst sink has over 55 ps of slew at SS, the clock round's sizing target, takes the
SLVT flavour of its size, which needs no new route. 26 leaves were swapped, and the
flow's setup on the edge registers went from -23.7 to -26.5 ps, since some of them sit
on those leaves and their capture edge came earlier. The finish, GDS and views were made
again from that database, and ``signoff run signoff/gyrolite_mba.toml -j 12 --record``
at ``16c6bc9``:

.. code-block:: none

    SIGNOFF OPEN gyrolite_mba (not signed off): 27 passed; open: slack, electrical
    PASS  clocks      (clock skew 48.2 ps, port skew 33.1 ps, clock slew 58.4 ps at TT)
    PASS  ir (0.97%, 6.11 mV at 657.9 mW), grid, drc (231 of 1,152 windows), lvs, routing,
          mutants (28 of 30, control 19 of 20), coverage (99.2% lines, 94.7% branches)
    OPEN  slack       setup/func/SS -26.4 ps, tap_desc[370] to edge_desc_q[370], 13 endpoints
                      hold/shift/FF -1.7 ps, tap_desc[43] to edge_desc_q[43], 7 endpoints
    OPEN  electrical  slew/func/SS 39 pins over, worst 0.477 ns at output6313/A

Func hold passes at both corners (+0.01 ps at FF, +20.3 ps at SS), shift hold at SS
(+3.2 ps), and shift setup has +176.5 ps.

.. list-table:: Sign-off of the top, fifth and sixth passes
   :header-rows: 1

   * - Item
     - T5
     - T6
     - T7
   * - Verdict
     - OPEN, 27 passed
     - FAIL, 26 passed (clocks)
     - OPEN, 27 passed
   * - Setup at SS, func
     - -22.8 ps, 3 endpoints
     - -23.5 ps, 11
     - -26.4 ps, 13
   * - Hold at FF, func
     - -3.0 ps, 8 endpoints
     - +0.01 ps
     - +0.01 ps
   * - Hold in shift, SS / FF
     - -7.2 / -12.2 ps, 151 endpoints at FF
     - -2.5 / -1.4 ps, 6 at FF
     - +3.2 / -1.7 ps, 7 at FF
   * - Slew pins over at SS
     - 47
     - 39
     - 39
   * - Clock slew at TT
     - 58.6 ps
     - 60.02 ps (FAIL)
     - 58.4 ps
   * - Hold cells
     - 7.28%
     - 7.19%
     - 7.19%

Own checks (K7)
---------------

``make -k VIEW_STAGE=final`` on the T7 databases at ``16c6bc9``, the flat checks on
sign-off's netlists and SPEF with the boundary nets stitched:

.. list-table::
   :header-rows: 1

   * - Check
     - gyrolite_mba
   * - Skew, core_clk / scan_clk_0 in shift
     - 47.7 / 48.0 ps PASS
   * - Flat skew, core_clk / scan_clk_0
     - 75.8 / 75.8 ps PASS
   * - Flat timing, func at SS / FF
     - setup -5.1 ps / hold -4.8 ps FAIL
   * - Flat timing, shift at SS / FF
     - hold -12.3 / -10.1 ps FAIL
   * - Hold cells
     - 7.19% (3,941 cells) PASS
   * - SLVT share
     - 10.0% PASS
   * - Channels
     - 9.94 um widest PASS
   * - Shift simulation
     - 0 of 49,388 bits wrong in 160 chains PASS
   * - BIST simulation
     - PASS from random and from all ones
   * - Shift-mode IR at 1.25 times power, top / slice
     - 0.479% at 63.7 mW / 0.062% at 6.3 mW PASS

The chains (232 flops in the longest of 160) and the four-state checks passed on the T6
databases (K6), which differ from T7's only by the 26 leaves' flavour. The slice's own
checks passed on its rebuilt database (skew 20.6 ps, hold cells 1.37%, SLVT 4.9%, chains
219, utilization 52.7%).

Views
-----

``make views-read`` on the views of the T6 database (V6): the slice's models are
within 19.2 ps of its layout at every corner (largest at ``desc_valid``'s hold). The
block's model reads ``rpt_last`` 212.1 ps later than its layout at SS (158.0 ps at TT,
127.5 ps at FF), as in the fourth pass (203.6 ps). This is still not explained. The
views of the T7 database, read back the same way at ``95c30ed`` (V7), passed with the
same largest differences.

What is left, and why
---------------------

* Setup on 13 descriptor edge registers: each path carries hold buffers and port delay
  cells, all SLVT, that hold at FF needs, and in shift their hold is already short by
  up to 1.7 ps. The window between the south edge's 546 ps input budget at SS and hold
  at FF does not close at the edge registers' present clock arrival. The next step is to
  read each register's hold and setup slack in both modes and, where the window is open,
  move its clock by a leaf stage instead of data delay.
* Hold in shift on 7 edge registers' D pins: only a functional delay repairs it, and
  that costs the setup above. ``eco_si`` leaves functional endpoints out.
* Slew on 39 pins: the repeaters need places on the wire's own path through the
  channels, and the threshold that picks the nets should cover the growth from estimate
  to route.
* Flat timing: func setup -5.1 ps at SS, hold -4.8 ps at FF, shift hold -12.3 ps at SS.
* The block model's ``rpt_last`` arc against its layout.
