Top grid at sign-off's power
============================

The second full pass left the top's static drop unmeasured. Two faults stood behind
that, and the grid had been sized for the wrong power.

* The routed top had three M9 straps under each pad where the floorplan asked for five,
  and sign-off stopped on the first feed point of a missing one::

      error drop/VDD: power.sources: ['M9', 34.64, 13.737] lies on no wire of VDD

* The grid was sized at 302 mW, from an input toggle rate of 0.2 and 2.0 mW for each
  register file. Sign-off's power of the same pass is 656.3 mW.

All drop figures below come from the flow's own solver (``analyze_power_grid``) on a
placed top at the new outline, 470.88 x 235.44 um, so they are estimates. The slice
views came from the slice's placed database at its new outline. Layer and cut
resistances are sign-off's (0.401 ohm a square on M7, M8 and M9), each slice draws
sign-off's 79.71 mW, and the top's own cells take their sign-off power by instance name
(11.9 mW as placed, before the clock tree and hold buffers). The limit is the top's
share, 2.1% (13.2 mV).

Missing M9 straps
-----------------

pdngen builds each ``add_pdn_stripe`` command as a component of its own and leaves out
a strap of a later component that comes within twice the layer's wide-wire spacing
(2 x 1.0 um) of a strap already placed, without a message. The five straps of a pad
came from five commands with 1.5 um between them, so the second and fourth were dropped.
In a small session a pair of straps 2.0 um apart lost its second strap, 2.04 um apart
kept both, and
five straps from one command with ``-number_of_straps 5`` all stood. The M9 straps now
come from a single command.

The floorplan now checks the built grid by query and stops when anything is missing:
every M9 and M8 strap across the straps that it joins, every M7 strap over each slice
with a cut at each M8 crossing, and M8 to M9 cuts on every strap under each pad. The
check takes about a second. With one M9 strap removed from a built grid it stops with::

    VDD M9 strap at x 35.520
    1 straps or via rows of the grid are missing

The feed points in ``signoff/gyrolite_mba.sources.toml`` are computed by ``make
power-sources`` from the bump map and the strap settings alone, so a strap missing from
the grid still shows up in sign-off as a point on no wire. On the grid built by the new
floorplan all 351 points lie on an M9 wire of their rail.

Power
-----

.. list-table:: Sign-off power of the second pass, ``func`` at SS, sustained run (mW)
   :header-rows: 1

   * - Part
     - Slice
     - Top
   * - Clock network
     - 3.64
     - 4.30
   * - Registers
     - 5.01
     - 9.38
   * - Logic
     - 2.69
     - 4.92
   * - Register files, Liberty (nearly all clock pins)
     - 52.37
     -
   * - Register files, 2.0 mW figure added
     - 16.00
     -
   * - Slices, at their own run
     -
     - 637.69
   * - Total
     - 79.71
     - 656.30
   * - Leakage, within the above
     - 1.27
     - 0.43

The register files' Liberty view charges 1.345 pJ on every edge of ``rclk`` and of
``wclk`` with no condition, 6.4 mW each at 1.19 GHz whether the macro is read, written
or idle, and sign-off adds the 2.0 mW figure on top. Together that is 86% of the slice
and 83% of the block. The sustained run reads a word on every cycle, but it writes at
most on every other cycle plus the clear sweep, so a write clock that stopped on idle
cycles would save up to a quarter of the Liberty part, about 13 mW a slice. It is an RTL change to the macro
wrapper and its clock branch, and it was not tried.

The flow's own analysis (``make LEVEL-ir``) now counts the register files as sign-off
does and takes the activity of the sustained run when sign-off's annotation is given in
``ACTIVITY``. On the slice's placed database it gives 75.4 mW against sign-off's
79.7 mW, since the clock tree is not built yet.

Attempts
--------

Before. The last grid, with all five M9 straps of each pad in place, drops 31.0 mV
(4.92%) on VDD and 29.1 mV (4.62%) on VSS. The worst points sit on the vertical axes of
slices 4 and 1. With M8 made ideal (on the floorplan, before placement) the drop fell
to 4.5 and 4.4 mV, so M8 carries
nearly all of it, and M8 is already at its maximum width and density.

1. Bumps alternating by position. The rails take the 50 um positions in a checkerboard,
   VDD at the centre, so every column holds pads of both rails, and current crosses at
   most 25 um of M8 to a column of its rail (34 um at the east and west ends). M9
   alternates VDD and VSS straps of 2.332 um at 6.664 um over the whole core (35% of
   the layer for each rail), which carry each rail along its column to the pads, two or
   three straps under each. The drop fell to 19.1 and 19.7 mV, still over the share,
   and the worst points stayed on the axes of the outer slices. M9 straps of 4.556 um at
   11.112 um (41% a rail) gained 2.0 mV more.
2. The slice's supply in bands. The analysis hands a hardened block its current at a
   single node for each supply pin, tied to the middle of each of the pin's shapes. The
   slice's M6 straps span its whole width, so all of a slice's 127 mA entered the top's
   grid on its vertical axis. A copy of the slice abstract with each rail as eight pins,
   one for each eighth of every M6 strap, spreads that current over eight lines, and
   each band holds one register file, which draws most of it. With the bump map of
   before, VDD fell to 13.5 mV (2.14%), but VSS stayed at 30.5 mV at the west and east
   bands of the outer slices, which have no VSS column beyond them.
3. Both. Checkerboard bumps, dense M9 and the slice in eight bands drop 6.1 mV (0.97%)
   on VDD and 8.3 mV (1.31%) on VSS. The worst VSS point is the west band of slice 1.
   With four bands in place of eight the same grid drops 7.6 and 10.3 mV.

.. list-table:: Top's drop (mV, estimate)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Before (columns, five M9 straps a pad)
     - 31.0 (4.92%)
     - 29.1 (4.62%)
   * - 1: checkerboard, dense M9
     - 19.1 (3.03%)
     - 19.7 (3.12%)
   * - 2: columns, slice in eight bands
     - 13.5 (2.14%)
     - 30.5 (4.85%)
   * - 3: checkerboard, dense M9, slice in eight bands
     - 6.1 (0.97%)
     - 8.3 (1.31%)

.. list-table:: Worst drop at each slice (mV, estimate)
   :header-rows: 1

   * - Grid and rail
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Before, VDD
     - 23.6
     - 21.4
     - 30.8
     - 27.6
     - 31.0
     - 27.7
     - 24.0
     - 21.7
   * - Before, VSS
     - 26.6
     - 29.1
     - 7.1
     - 7.8
     - 5.5
     - 6.2
     - 24.2
     - 26.5
   * - 3, VDD
     - 5.4
     - 4.8
     - 5.9
     - 5.5
     - 6.1
     - 5.6
     - 5.3
     - 4.7
   * - 3, VSS
     - 6.4
     - 8.3
     - 5.4
     - 6.0
     - 5.4
     - 5.9
     - 6.5
     - 8.1

Attempts 1 and 3 were built by the flow's floorplan and placement scripts (placement
setup WNS +2.9 ps at SS), attempt 3 against the banded copy of the slice abstract. The
flow's own analysis (``flow/ir.tcl``, with the sustained run's annotation) gives attempt
3 the following, with each slice at its own analysis' 75.4 mW and only 3.1 mW of the
top's cells annotated before the clock tree::

    VDD worst drop 5.73 mV, 0.909% of 0.63 V at 606.3 mW
    VSS worst drop 7.72 mV, 1.225% of 0.63 V at 606.3 mW

Attempt 2 and the variants rebuilt the grid on a placed database in a session of their
own. The top's M7 and the slice's own grid are unchanged. The slice's own analysis feeds
it over all of its M6 pin shapes, so the bands leave its drop as it was.

What is open
------------

* Attempt 3 needs the slice's abstract with eight pins a rail. The slice has not been
  built that way, and until it is the top stands at attempt 1's figure, over its share.
* Sign-off's ``ir`` check has not run on the new grid, since no routed top exists at the
  new outline. Nor have ``drc`` and ``lvs`` seen the dense M9 or the banded pins.
* The bands rest on the register files drawing most of the slice's current. The top's
  worse rail's figure with one band is 3.1%, with four 1.6% and with eight 1.3%.
* The flow's analysis of the placed slice reads 3.01 mV (0.48%) at 75.4 mW, where
  sign-off read 1.56 mV (0.25%) at 79.7 mW on the routed slice of the second pass. The
  slice's share is judged by sign-off.
* The 2.0 mW figure of the register files comes on top of their Liberty power in
  sign-off's settings, where the specification asks for 2.0 mW at full rate. At that
  figure alone the block would draw about 237 mW.
