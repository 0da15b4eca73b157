Floorplan and clocking
======================

The block is a 2:1 rectangle of 470.88 x 235.44 um. Eight copies of the hardened
``port_slice`` stand in two rows of four, and both rows face a horizontal spine that
holds the top's own logic. Column *k* (0 to 3, west to east) holds slice 2\ *k* in the
south row and slice 2\ *k* + 1 in the north row, so that the tap pins of ports 2\ *k*
and 2\ *k* + 1 lie under their own column. The figures below come from the first
synthesis of the full RTL and its placement. Figures that depend on the register file's
typical-only view are estimates.

Size
----

The sketch rows move the slice's size most. With ``ROWS`` = 4, which gives the 64
register files, the slice synthesizes to 19,731 cells, under the estimate of 22,000, and
three rows would take it further away, so ``ROWS`` stays at 4. The top synthesizes to
28,005 cells against an estimate of 15,000. The eight four-record FIFOs of the record
merge hold 4,096 of its 7,074 flops, and with their write and read multiplexers they make
up most of the difference, so we correct the top's planned size to about 28,000 cells.
The block then holds about 8 x 21,000 + 30,000 = 198,000 placed cells.

Slice
-----

Outline
~~~~~~~

We size the slice so that cells, taps and the eight register files fill 53% of the core
once the clock tree, hold buffers and later repair are in. The core is the die less
1.08 um on every side.

.. list-table:: Slice area
   :header-rows: 1
   :widths: 50 18 32

   * - Item
     - um2
     - Source
   * - Register files, 8 x 8.36 x 33.6 um
     - 2,247.2
     - LEF
   * - Cells after synthesis, 19,731
     - 2,643.8
     - synthesis
   * - Scan flops in place of plain ones, 3,494 x 0.0729 um2
     - 254.7
     - floorplan
   * - Placement repair and port buffers, 1,450 cells
     - 159.8
     - placement
   * - Taps and end caps
     - 56.0
     - floorplan
   * - **Placed**
     - **5,361.5**
     - **49.9% of the core**
   * - Clock tree, about 150 buffers
     - 30
     - estimate
   * - Shift hold buffers, one for three flops
     - 85
     - estimate
   * - Register file input hold, one buffer a pin (1,152)
     - 84
     - reserve
   * - Port hold buffers and repair after the tree and routing, 3% of cells
     - 105
     - estimate
   * - **Final**
     - **5,665**
     - **52.7% of the core**

The first outline, 108.0 x 103.68 um, was sized from that estimate. The outline was
fixed at RTL freeze from the routed slice of the second full pass (build at commit
3941034), whose cells and register files are measured, not estimated:

.. list-table:: Slice area at freeze
   :header-rows: 1
   :widths: 50 18 32

   * - Item
     - um2
     - Source
   * - Register files, 8 x 8.36 x 33.6 um
     - 2,247.2
     - LEF
   * - Cells, 22,297, with taps and end caps
     - 3,275.5
     - routed slice
   * - **Counted**
     - **5,522.7**
     - **51.4% of the first core**
   * - Core at 53%
     - 10,420
     - 5,522.7 / 0.53

On the 0.432 um column and 0.27 um row grids, with the 1.08 um core margins, the
smallest outline that holds that core is 106.272 x 102.33 um (246 columns by 379 rows),
with a core of 104.112 x 100.17 um (10,428.9 um2, 52.96%). The width stays a multiple
of 0.432 um, so the slice origin and its pins stay on the M5 and site grids wherever the
top places it.

Closure adds cells after the freeze, so the project's checks hold the outline and
report the utilization rather than judge it against 53%. From placement to routing the
tree, the hold buffers and repair added 161 um2 in the second pass, and the floorplan
check reserves that growth: the placed slice may fill at most 53.0 - 1.5 = 51.5% of the
core. The first placement at the new outline reads 51.1%.

The placed slice of the third full pass, cells coloured by unit (``make pictures``):

.. image:: ../runs/pictures/port_slice_final.png
   :width: 500

Macro band
~~~~~~~~~~

The register files form a band along the north edge, flush with the core's top. Their
pins are all on the west edge on M4, so each row's two macros face each other: the first
(time slices 0 to 3) is mirrored about y and the second (4 to 7) stands as drawn. The
row's read, increment and write logic sits in the channel between them and spills
below the band. The four pairs stand side by side, back to back, so no channel is
wasted on a pinless edge.

* Pair width 104.112 / 4 = 26.028 um, channel 26.028 - 2 x 8.36 = 9.308 um.
* Each channel carries the escape of 2 x 211 pins at 0.144 um pitch, 30.4 um of the
  33.6 um macro edge.
* A halo of 1.0 um around every macro is kept free of rows and cells, so that the M4
  pins stay reachable.
* Global placement sees each channel as a partial blockage of 55%. The detailed placer
  takes any blockage as full, so the flow removes them after global placement. The
  placed channels hold 21 to 24% of their rows, and the rest of each row's logic sits
  just below the band.

Pins
~~~~

All 347 pins are on the south edge, which faces the spine in the north row and, by the
mirror, in the south row too. They are on M5 at four tracks (0.192 um), with 2 um between
groups. The descriptor, timebase and threshold inputs lie west of the clock, the
results and the BIST collar east of it, and the scan ends sit at the two corners, where
the chains start and end.

.. list-table:: Slice pins, west to east
   :header-rows: 1

   * - Group
     - Pins
   * - ``scan_in``
     - 16
   * - ``desc_valid``, ``desc_data``
     - 97
   * - ``tb_time``, ``tb_shift``, ``tb_enable``
     - 37
   * - ``reg_valid``, ``reg_write``, ``reg_queue``, ``reg_wdata``
     - 12
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - ``reg_rdata``
     - 7
   * - ``res_*``
     - 137
   * - ``bist_*``
     - 21
   * - ``scan_out``
     - 16

The pins take 347 x 0.192 + 8 x 2 = 82.6 um of the 108 um edge.

Power grid
~~~~~~~~~~

The slice routes signals on M2 to M6 and has its supply pins on M6.

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, VDD and VSS 0.072 um apart
     - 0.12
     - 1.08
   * - M6
     - straps and block pins
     - 0.288
     - 4.32
   * - M5 over each macro
     - straps on the macro's M4 supply bars
     - 0.12
     - 1.08

The M6 straps cross the macro band, and the macro straps join both M4 and M6. The M5
pitch is set by the drop in the rails rather than in the straps: at 2.16 um the worst
drop was 2.75 mV (0.44%) under the hash logic, where the XOR trees toggle most, and at
1.44 um it was 1.77 mV (0.28%). At 1.08 um no rail runs more than 0.54 um to a via
stack, and the straps take about a quarter of the M5 tracks.

The straps over the macros first stood 2.16 um apart. At the sign-off power of the
sustained run (79.7 mW) the routed slice then dropped 0.39% (2.46 mV), worst at the
macros' supply terminals, and at 1.08 um it drops 0.25% (1.56 mV). The flow's own
analysis at placement did not show that difference, so the pitch was judged at
sign-off (run record of the second full pass).

Top level
---------

Outline
~~~~~~~

From south to north the core holds a strip of 8.1 um for the tap input and flag output
registers, the south row, the spine and the north row, which is flush with the core's
top edge, so that no row is left above it.

The outline follows from the slice's. Its height leaves the spine the 20.52 um that the
first floorplan had, and the width is twice the height.

* Height: 1.08 + 8.1 + 102.33 + 20.52 + 102.33 + 1.08 = 235.44 um (872 rows).
* Width: 2 x 235.44 = 470.88 um. The slices and channels take 4 x 106.272 + 3 x 9.936 =
  454.9 um of it, with about 8 um at each side.
* Slice origins are on a 0.432 um grid, so a slice pitch of 116.208 um leaves plain
  channels of 9.936 um between slices.
* The south row is mirrored about x, so the pins of both rows face the spine. The
  abstract of the slice blocks M1 to M6, and the top crosses the slices on M7.
* The clock muxes that drive the slices stand at the centre of the spine. The flow finds
  them as the drivers of the slices' ``clk`` pins.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Ports
     - Pins
     - Placement
   * - South
     - ``tap_valid``, ``tap_desc``, ``flag_*`` of each port, in port order
     - 848
     - M5, 0.192 um, 212 pins (40.7 um) centred under each column
   * - South
     - ``core_clk``, ``rst_n``
     - 2
     - M5, at the die centre
   * - West
     - ``cfg_*``, ``rpt_*``
     - 133
     - M4, 0.144 um, 18.9 um centred on the spine
   * - North
     - ``scan_in``, ``scan_out`` of each slice
     - 256
     - M5, 0.192 um, 64 pins above each column
   * - North
     - the top's own 32 chains, TAP, ``test_mode``, ``scan_en``, ``scan_clk``
     - 75
     - M5, 0.192 um, centred, with ``scan_clk`` in the middle

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The bumps stand on one array at a 50 um pitch, symmetric about the die centre, and the
two rails take its positions in a checkerboard, with VDD at the centre. On 470.88 x
235.44 um that gives nine columns of five bumps, 23 VDD and 22 VSS, with a 16 um pad
each. Every column holds pads of both rails, so the grid carries a rail at most 25 um
sideways to a column with its pads, and 34 um at the east and west ends.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails in the top's own rows
     - 0.018
     - 0.54
   * - M5, M6
     - straps in the top's own rows, as in the slice
     - 0.12, 0.288
     - 2.16, 4.32
   * - M7
     - straps in the strip, the spine and the channels
     - 0.544
     - 5.4
   * - M7 over the slices
     - VDD and VSS pairs 0.096 um apart, joined to the slices' M6 pins
     - 0.288
     - 1.08
   * - M8
     - straps, VDD and VSS 1.0 um apart
     - 2.0
     - 6.0
   * - M9
     - VDD and VSS straps alternating over the whole core, VDD on the die's axis
     - 2.332
     - 6.664

The sizes follow from the drop analysis below.

* M8 carries the current sideways above the slices, so it is as dense as the rules
  allow. 2.0 um is the widest M8 that the grid generator accepts (PDN-0107, from the
  LEF), and the deck wants 1.0 um beside any long M8 edge, so each rail gets a third of
  the layer.
* M9 carries each rail along its column to its pads. The straps stand 1.0 um apart, the
  deck's spacing beside a wide M9 edge, so each rail gets 35% of the layer, and every
  pad has two or three straps of its rail under it.
* All M9 straps come from one stripe command. The grid generator leaves out a strap of
  a later command that comes within twice the layer's spacing of one already placed,
  without a message, and that is how the second pass lost two of the five straps under
  each pad. The floorplan therefore checks the built grid and stops on anything
  missing: every M9 and M8 strap, every M7 strap over each slice with a cut at each M8
  crossing, and M8 to M9 cuts on every strap under each pad.
* The slices draw 638 of the 656 mW through their M6 pins, so the M7 straps over them
  are narrow pairs at a fine pitch. At 0.288 um the V6 cuts between a pin and a strap
  are bars as wide as the strap, each of which the LEF counts as eight cuts. That gives
  32 cuts at a crossing, against six square cuts under a 0.544 um strap. Each slice has
  a pair centred on its vertical axis.
* Over a slice the pairs leave room for about 360 of its 1,690 M7 tracks. 211 to 216 of
  the top's nets span each slice of the south row, and they cross it on M7.
* The drop analysis hands a hardened block its current at one node for each supply
  pin, tied to the middle of each of the pin's shapes. The slice's M6 straps span its
  width, so with one pin a rail a slice's whole current enters the top's grid on its
  vertical axis. The slice's abstract must therefore give each rail as eight pins
  (``VDD_0`` to ``VDD_7``, ``VSS_0`` to ``VSS_7``), each holding one eighth of every M6
  strap, and each eighth holds one register file. The top joins them to its rails by
  name.

The V6 and V8 cuts are spaced to 0.34 x 0.08 um and 0.114 um, wider than the grid
generator's default, because the deck's spacing rules for those cuts are stricter. M8
and M9 have no resistance in the platform, and the flow gives them sign-off's 0.401 ohm
a square (0.01 kohm/um at minimum width). The lower layers and the cuts have the same
values in the platform and in sign-off.

Sign-off takes each bump as points on the M9 straps of its rail under the pad, one at
the middle of each third of the pad's height on every strap. That is 183 points for VDD
and 168 for VSS. ``make power-sources`` writes them into
``signoff/gyrolite_mba.sources.toml`` from the bump map and the strap settings alone,
never from a built grid, so a strap missing from the grid shows up in sign-off as a
point on no wire. The top's sign-off configuration includes the file, and the flow's own
analysis feeds the grid at the same points. The file must be written again whenever the
bump map or the M9 straps change.

IR drop
-------

The static drop may reach 3% at 1.25 times the worst power, which is 2.4% at the power
itself. The two levels' drops add, and we split it as 2.1% at the top and 0.3% in the
slice, that is 13.2 mV and 1.9 mV at 0.63 V.

The grid is sized at sign-off's power of the sustained run at the slow corner, 79.7 mW
for each slice and 656.3 mW for the block. The register files take 68.4 mW of a
slice's power, since sign-off counts their Liberty power (6.4 mW each, on the clock pins
at every edge) with the 2.0 mW full-rate figure on top. The flow's own analysis counts
them the same way, takes the activity of the sustained run from sign-off's annotation
when it is given (``ACTIVITY``), and otherwise an input toggle rate of 0.2. The slice
is fed over its M6 pins, the top at sign-off's bump points, and each slice draws the
total of its own analysis. The register file has a typical-only view, so all figures
here are estimates.

.. list-table:: Static drop (estimate)
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Share
   * - Slice, flow, placed
     - 75.4 mW
     - 3.01 mV (0.48%)
     - 2.82 mV (0.45%)
     - 0.3%
   * - Slice, sign-off, routed (second pass)
     - 79.7 mW
     - 1.56 mV (0.25%)
     - 1.46 mV (0.23%)
     - 0.3%
   * - Top, slices included, at sign-off's power
     - 649.6 mW
     - 6.1 mV (0.97%)
     - 8.3 mV (1.31%)
     - 2.1%

The top's figure rests on the slice's abstract with eight pins a rail. With one pin a
rail the same grid drops 3.03% and 3.12%, over the share. The flow's analysis reads
about twice sign-off's drop in the slice, and the slice's share is judged by sign-off.
The attempts and their figures are in the run record of the top grid at sign-off's
power.

Clocks
------

``core_clk`` enters at the centre of the south edge, rises up the middle channel to the
spine and reaches the muxes there. ``scan_clk`` comes down from the centre of the north
edge. Each group mux drives the ``clk`` pins of its two slices, and group 0's mux also
clocks the top.

Top clock trees
~~~~~~~~~~~~~~~

The top's flops fall into three trees, and each slice is one sink whose own tree adds
the mean insertion delay that the slice's views measure at each corner.

* The spine tree takes the top's flops between the two rows of slices, from a strong
  buffer beside group 0's mux. The tree builder runs with obstruction awareness, so
  that its buffers avoid the slices.
* The edge strip under the south row holds the descriptor edge registers and the
  flag registers. Its clock runs down the middle channel through repeaters every 30 um
  to the strip's centre. The strip is a band 8 um tall and 470 um long, where the tree
  builder's leaves reached 168 um and missed the 60 ps clock slew limit, so the flow
  builds this tree itself: the sinks, in order of x, are halved until a group holds at
  most 48, with a buffer at the centre of each group. Every sink is then five stages
  below the strip's centre, and no leaf is longer than its group.
* The test access port's flops lie along the spine. They get a tree of the same kind,
  with groups of at most 12.
* Each group's two slices hang on a chain of repeaters from their mux, every 90 um
  along the spine, ending between the two clock pins, which face each other.

The trees are then balanced with delay stages at their heads. A stage is a BUFx4, about
26 ps at the slow corner and 14 ps at the fast one. Wire delay does not shrink at the
fast corner as cell delay does, so no single balance fits both corners: each corner
has its own target, the latest tree as built, and a stage goes in wherever the mean of
a tree's two lags, counted in stages, passes half a stage. The targets stay fixed, so
that a tree that passes one does not set off another round.

The strip is balanced with the spine like every other tree. Its edge registers capture
the descriptor ports, whose hold budget is counted from the top flops' mean arrival with
no delay outside. The hold check sets the capture's late arrival against the reference
flop's early one, 10% of the insertion apart, and adds the flop's hold time and the
8 ps uncertainty. After the tree that asks up to 70 ps at the fast corner, while setup
at the slow corner leaves those paths about 150 ps after the input buffer. A BUFx2 of
the repair's own choice (RVT) costs 2.0 ps of setup for each picosecond of hold, so
the ports take SLVT cells instead, which cost 1.7 ps: one HB4xp67 (28 ps for
0.102 um2) and then BUFx2 for the rest of each register's need, as far as setup keeps
20 ps. Timing repair adds RVT buffers only where these stop.

The strip was first held ahead of the spine to meet that hold with fewer buffers. The
lead grew from 57 to about 95 ps at the slow corner once routed, the top's skew reached
141 ps, and the setup check, which takes the lead at the slow corner, left the ports
40 ps short. Without the lead the insertion is also about 80 ps shorter, since the
strip's target had set every other tree's.

The strip's flops have scan chains of their own, since its tree is a separate branch
from the mux.

The test access port's tree is balanced in shift, where its flops take ``scan_clk[0]``
through a mux of their own and the top's flops take it through group 0's. The flow
times the two from that port with shift's case analysis and adds delay stages to the
port's tree until it meets the top's. Counted from each mux output, the port's flops
were 89 ps late at the head of chain 19 in the second pass.

Register file clock lead
~~~~~~~~~~~~~~~~~~~~~~~~

The register files' clock pins get their own early branch in each slice's tree. The
register file's hold time is 50 ps at every corner (typical-only view), and the lead
keeps its inputs out of hold trouble without a buffer on every pin.

* The lead is 60 ps at the slow corner, and the same branch gives about 27 ps at the
  fast corner.
* At the fast corner a flop that drives a register file input must then deliver its
  data 50 + 8 - 27 = 31 ps after its own clock edge. A scan flop's clock-to-output
  there is about 31 ps, so a pin driven straight from a flop would sit at the limit.
* In the placed slice the 1,152 register file inputs are all driven through logic, and
  the fastest has 50 ps of hold slack at the fast corner with the lead. The hold
  buffers reserved in the outline (one BUFx2 a pin, 84 um2) cover the skew of the real
  tree.
* The lead costs the register file inputs 60 ps of setup at the slow corner, where they
  must arrive by 840 - 60 - 25 - 50 = 705 ps. The increment loop's write path is
  timed with it.

Until the tree is built, placement sees the lead as a latency on the register files'
clock pins: 60 ps on the early arrival, which the setup check uses, and 27 ps on the
late arrival, which the hold check uses.

Flow
----

``make`` drives every stage, and each stage is redone when the content of its inputs or
settings changes. A stamp beside each output holds their hashes. The stages write
``build/LEVEL/``.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Output
     - Script
   * - ``LEVEL-synth``
     - ``synth.v``
     - ``flow/synth.tcl`` (Yosys)
   * - ``LEVEL-floorplan``
     - ``floorplan.odb``
     - ``flow/floorplan.tcl`` and ``flow/LEVEL/floorplan.tcl``
   * - ``LEVEL-place``
     - ``place.odb``
     - ``flow/place.tcl``
   * - ``LEVEL-stitch``
     - ``stitch.odb``
     - ``flow/stitch.tcl``: scan chains, port and scan-enable buffers, electrical
       repair; at the top the nets of signal ports whose pin stands over a slice are
       kept from repair until ``eco_trim`` (``eco_close`` frees one to which its slew
       step gives a buffer beside the pin), since a repeater at such a pin has no site
       within the legalizer's reach
   * - ``LEVEL-cts``
     - ``cts.odb``
     - ``flow/cts.tcl`` and ``flow/LEVEL/clock.tcl``
   * - ``LEVEL-groute``
     - ``groute.odb``
     - ``flow/groute.tcl``
   * - ``LEVEL-route``
     - ``route.odb``
     - ``flow/route.tcl``
   * - ``LEVEL-eco``
     - ``eco_shift.odb``, ``eco_func.odb``, ``eco_setup.odb``
     - ``flow/eco.tcl``
   * - ``build/gyrolite_mba/eco_close.odb`` (top only)
     - ``eco_close.odb``
     - ``flow/eco_close.tcl``: on its own extraction, with the constraints read again
       after it, the clock leaves sized for slew and given delay stages towards the top
       flops' mean, slow signal drivers sized up or given a repeater, port delay cells
       on setup misses made smaller where hold allows, then setup and hold repair and a
       detailed route
   * - ``build/gyrolite_mba/eco_si.odb`` (top only)
     - ``eco_si.odb``
     - ``flow/eco_si.tcl``: with the shift constraints, hold repair on the paths that end
       on a scan-only pin (a flop's SI, a slice's scan input, a scan output), every
       other endpoint left out; placed and globally routed, not detailed-routed
   * - ``build/gyrolite_mba/eco_last.odb`` (top only)
     - ``eco_last.odb``
     - ``flow/eco_last.tcl``: drivers sized up and repeaters every 35 um on the nets
       still over the slew limit, setup repair with the BIST status path bound 30 ps
       tighter than its constraint in this session, func hold repair with ``scan_en``
       free, and one detailed route for this round and the one before
   * - ``build/gyrolite_mba/eco_trim.odb`` (top only)
     - ``eco_trim.odb``
     - ``flow/eco_trim.tcl`` (with ``flow/eco_trim_shift.tcl`` for the shift mode's
       hold): the port nets over the slices freed for repair; the delay cells on each functional input port's path stepped in size and
       threshold voltage until setup at SS and hold at both corners, in func and shift,
       alone and as the flat reading counts them, keep their margins; repeaters at equal
       steps along the global route's path of each net whose far load is over 90% of
       the slew limit, or along the nearest channels where that path runs over a slice;
       one detailed route
   * - ``build/gyrolite_mba/eco_scan.odb`` (top only)
     - ``eco_scan.odb``
     - ``flow/eco_scan.tcl``: in shift, a delay cell ahead of each scan input's sink
       whose hold, read as flat timing reads it, is under 6 ps at either corner; placed
       and globally routed, not detailed-routed
   * - ``build/gyrolite_mba/eco_slew.odb`` (top only)
     - ``eco_slew.odb``
     - ``flow/eco_slew.tcl``, on ``eco_trim``'s parasitics: a BUFx16f at the ``core_clk``
       port ahead of the clock muxes; hold of the paths from the slices' outputs taken
       from 8 to 14 ps at FF; ``eco_trim``'s port trim again, to 14 ps of setup at SS;
       ``eco_trim``'s slew step once more, at 80% of the limit, with a buffer at the
       first place off the slices on each input port net over 100 um; and every signal
       wire routed again from the guides (a route of the changed nets alone stopped on
       pin access and then left shorts)
   * - ``build/gyrolite_mba/eco_wire.odb`` (top only)
     - ``eco_wire.odb``
     - ``flow/eco_wire.tcl``, on ``eco_slew``'s parasitics: far clock sinks moved to a
       nearer sibling leaf, and each leaf that takes sinks sized up with its sink count;
       a larger driver or repeaters on nets over the slew limit; the input ports' delay
       cells stepped for hold as flat timing reads it; and every signal wire routed
       again from the guides
   * - ``build/gyrolite_mba/eco_vt.odb`` (top only)
     - ``eco_vt.odb``
     - ``flow/eco_vt.tcl``: threshold swaps on the routed wires, with no wire changed,
       so that its parasitics stay exact: SLVT clock leaves and drivers of nets near the
       slew limit, faster flavours on setup misses at SS (the outputs to their flat
       budget) and slower ones on hold misses at FF, each kept only where the other
       side holds
   * - ``build/gyrolite_mba/eco_drive.odb`` (top only)
     - ``eco_drive.odb``
     - ``flow/eco_drive.tcl`` (with ``flow/eco_drive_shift.tcl`` for the shift mode's
       hold and ``flow/eco_drive_clock.tcl`` for the clock pins at TT), with the
       parasitics read for each corner as sign-off reads them: nets over 310 ps at SS
       or FF take an SLVT driver, loads one flavour slower where that lowers their pin
       capacitance, and a larger driver in place, and a net still over the limit at the
       last size splits its driver; hold paths under 2 ps in func and shift step one
       cell slower; a clock leaf with a pin over 54 ps at TT takes SLVT or splits; every
       signal wire is routed again from the guides, and threshold swaps for setup
       follow the route, listed for ``eco_leaf`` to apply
   * - ``build/gyrolite_mba/eco_leaf.odb`` (top only)
     - ``eco_leaf.odb``
     - ``flow/eco_leaf.tcl``: ``eco_drive``'s setup swaps applied; the nets of clock
       leaves with a pin over 58 ps at TT on ``eco_drive``'s route routed again alone
       from their guides, every other wire kept
   * - ``build/gyrolite_mba/eco_hold.odb`` (top only)
     - ``eco_hold.odb``
     - ``flow/eco_hold.tcl``: threshold swaps, which change no wire, on the paths under
       5 ps of hold at SS or FF in func and shift, with the parasitics read for each
       corner
   * - ``LEVEL-final``, ``LEVEL-gds``
     - ``final.odb``, ``final.def``, ``final.spef``, ``final.gds``
     - ``flow/finish.tcl``, then KLayout
   * - ``LEVEL-views``
     - ``views/LEVEL.lef``, ``LEVEL_{SS,TT,FF}.lib``, and from ``final`` also
       ``LEVEL.v``, ``LEVEL.sdc``, ``LEVEL_{SS,TT,FF}.spef``, ``LEVEL_{SS,TT,FF}.insertion``,
       ``LEVEL_{func,shift,capture,bist}.sdc`` and ``LEVEL.gds``
     - ``flow/views.tcl``, one corner or one mode a session
   * - ``views``, ``views-read``
     - both levels' views, read back against the routed levels
     - ``flow/views.mk``, ``checks/views_read.tcl``
   * - ``LEVEL-ir``
     - ``ir.rpt``
     - ``flow/ir.tcl``
   * - ``ci-place``, ``floorplan-check``, ``floorplan-check-bad``
     - the slice through placement and its floorplan check
     - ``tests/floorplan/``
   * - ``power-sources``
     - ``signoff/gyrolite_mba.sources.toml``
     - ``flow/power_sources.tcl``
   * - ``signoff``
     - both levels to GDS and views, ``signoff run`` of each, and the own checks
     - ``Makefile``, ``checks/``

Synthesis maps with LVT and RVT cells only and no full-adder cells, with a Kogge-Stone
carry map and a delay target of 840 ps. Placement repair may swap to SLVT, which keeps
SLVT far under the 25% limit. DFFHQx4 has no scan twin and is never used, and every
other plain flop is swapped for its ASAP7 scan twin (SDFH) before the floorplan. These
have only QN, like the plain ones, so the logic is unchanged and the chains will invert.
The flops with an asynchronous clear in the top (99 of them, for the reset synchronizers,
the test access port and the flag edge register) have no twin and keep their own scan
muxes.

Placement repairs setup at the slow corner with the fast corner loaded. Hold is
repaired once, after the clock tree, on placement estimates to a margin of 10 ps in the
slice and 15 ps at the top. Global routing repairs slew and setup only, since hold
repair on its estimates took the top two hours, every buffer sending the router back
over its nets.

The slice's views come from placement unless ``VIEW_STAGE=final`` is given, so that
continuous integration reads the top against the slice without routing it. The flow
times ``func`` only, with ``scan_en`` left free during repair so that the chains get
hold repair on the same tree. After detailed routing, two ECO rounds run in sessions of
their own mode on extracted parasitics: ``shift`` repairs hold, including the scan
ports, and ``func`` repairs slew, capacitance and fanout, then setup and hold. The
repair runs inside an incremental global route, and the detailed route follows the
kept guides of every net that it left alone.
