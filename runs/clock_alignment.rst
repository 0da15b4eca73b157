Clock alignment across the hierarchy
====================================

The second full pass left the block with 172.7 ps of flat skew on ``core_clk``, flat
timing failing in every mode, and 6,248 hold buffers (8.64% of the top's cell area) for
a top whose own paths are short. We measured where the hold buffers sat and where every
group of flops is clocked before changing the tree.

Where the hold buffers sat
--------------------------

Each hold buffer of the second pass's final top was traced forward and back through
buffers to the cells it joins (a scratch odb script, not committed).

.. list-table:: Hold buffers of the second pass by path
   :header-rows: 1

   * - From
     - To
     - Buffers
     - um2
   * - ``tap_valid``, ``tap_desc`` ports
     - the strip's edge registers (D)
     - 4,269
     - 323.2
   * - slices' ``res_rec_data``
     - the merge FIFOs
     - 793
     - 57.8
   * - top flops
     - scan inputs of top flops (SI)
     - 523
     - 38.1
   * - west and TAP ports
     - top flops
     - 304
     - 22.3
   * - ``scan_in`` ports
     - top flops
     - 17
     - 1.2
   * - top flops
     - top flops (D) and the TAP
     - 341
     - 24.9
   * - slices' ``res_overrun``
     - top flop
     - 1
     - 0.1

Two thirds of the area sat on the 776 descriptor inputs, about five buffers a bit, and
most of the rest on the slices' record outputs.

Arrivals
--------

``make``'s flat timing inputs (sign-off's netlists and SPEF of both levels) were read
with ``checks/flat_timing.tcl`` in its arrivals report (``FLAT_CHECK=arrivals``), one
corner a session, in ``func``. Figures are the late arrival at each corner.

.. list-table:: Mean flop arrival, second pass, flat (ps)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - Top, merge columns (4,078 flops)
     - 597.0
     - 360.4
   * - Top, strip edge registers (808)
     - 575.1
     - 351.3
   * - Slices 0 and 1
     - 512.7
     - 318.3
   * - Slices 2 and 3
     - 536.9
     - 317.7
   * - Slices 4 and 5
     - 541.2
     - 321.5
   * - Slices 6 and 7
     - 521.2
     - 320.2

Every slice's flops ran 55 to 85 ps ahead of the top's spine at SS and about 40 ps at FF.
The slices' clock pins themselves arrived where the flow expected (339 to 368 ps at SS
flat, 342 to 362 ps on the tree's estimates), so the error lay inside the slice's timing
model. Its latency arc read 216 ps at SS, while the slice's flops sat 174 ps after its
clock pin in the flat analysis. The views were written from the slice's own
constraints, whose ``set_driving_cell`` BUFx4 on ``clk`` stayed in the model although
the view script set ``set_drive 0``, and the arc gives the latest flop, not the mean.
The tree had also been balanced on the mean of the slow and fast arrivals, which
matches neither corner.

The descriptor ports' hold counts from the top flops' mean arrival with no delay
outside. The check takes the strip flop's late arrival against the reference flop's
early one, 10% of the insertion apart at 5% derate, plus the flop's hold time and 8 ps
of uncertainty. The strip's planned lead of 25 ps (on the mean of the corners) came out
at 9 ps at FF, far short of that.

The test access port was balanced from its own mux output. In shift the scan clock
reaches its mux and group 0's by different wires, and the port's flops at the head of
chain 19 missed hold by 88.9 ps at SS from ``scan_in[19]``.

Fixes
-----

* The views are written from the constraints without their driving cells, and each
  corner's session writes the slice's mean flop insertion (181.6 ps late at SS and
  99.5 ps early at FF on the second pass's slice). The top balances against those.
* Each corner has its own balance target, and a tree's lag is counted in delay stages
  at each corner.
* The strip's lead is planned at 20 ps at SS and 30 ps at FF, and trimmed after the
  balance by stages at its own head. A lead of 60 ps at FF removed most of the
  descriptor ports' hold buffers in the trials below, but sign-off holds every register
  on a port path within 42 ps of the mean, and the strip's flops are a fifth of it.
* The strip and the test access port get trees built by the flow, in which every sink
  is the same number of stages from the root (the tree builder's leaves in the strip
  reached 168 um and missed the clock slew limit).
* The strip's flops get scan chains of their own.
* The test access port's tree is balanced in shift from the ``scan_clk[0]`` port.
* Hold is repaired once after the tree, at 10 ps in the slice and 8 ps at the top.

Trials
------

Each trial ran ``flow/cts.tcl`` (and ``flow/stitch.tcl`` for the last two) on the
second pass's placed top with the second pass's slice and its views written again by
the new view script. The figures are the flow's own, on placement estimates.

.. list-table:: Hold buffers after the tree
   :header-rows: 1

   * - Tree
     - Hold buffers
     - Share of cell area
   * - Second pass (margin 5 ps)
     - 4,101
     - 5.87%
   * - Slice insertion from the views, per-corner balance, margin 15 ps
     - 4,008
     - 5.65%
   * - Flow-built strip and TAP trees, strip chains apart, lead 44 ps at FF
     - 3,521
     - 5.00%
   * - Lead 60 ps at FF, margin 8 ps
     - 1,438
     - 2.10%

In the last trial 403 buffers remained on the descriptor ports, 309 on scan hops and
227 on the west ports, but its strip then stood about 70 ps from the mean at SS, past
sign-off's port-skew limit, so the full run takes a smaller lead and more buffers. The balance put the slices within 0.4 stages of the spine at
both corners. The trial's whole tree ran later than before (spine about 716 ps at SS),
because the strip's tree is the deepest and every other tree waits for its lead. Its
strip chain also hung from the mux ahead of the root buffer, which slowed the mux for
every tree by about 40 ps at SS, so that was taken back before the full run.

Not checked here: routed parasitics, flat timing and skew of the new tree, and the
clock slew at TT. The third full pass measures them.
