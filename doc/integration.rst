Integration
===========

``gyrolite_mba`` is one hardened block for each egress pipe of the switch. It holds
eight copies of the hardened partition ``port_slice`` and the top's own logic, runs on
``core_clk`` at 1.190 GHz (840 ps), and has its supply bumps directly above it. This note
gives what chip integration needs to place, power, clock and test the block from its
views alone. The ports, formats and registers are in the interface note, and the
behaviour behind them in the specification.

The figures come from the sixth full pass, on the outlines of 106.272 x 102.33 um for the
slice and 470.88 x 235.44 um for the block. Their runs are named in brackets, as in the
table of runs in Gyrolite-MBA, Targets and results. S6 is the slice's sign-off, on the
slice rebuilt from an empty build folder. T6 is the top's sign-off, K6 the project's own
checks and V6 the reading of the sixth pass's views, all three at commit ``f200e4b``. K7
is the project's own checks on the top's final database of commit ``16c6bc9``, which
differs from T6's only in the flavour of 26 clock leaf buffers.
Figures that the sixth pass did not measure again are the second full pass's and are
marked as such (run record of the second full pass, commit ``1f88f40``, on outlines of
108.0 x 103.68 um and 476.28 x 238.14 um).

The sixteenth pass signed the block off at the current RTL (T30, SIGNOFF PASS on TS30,
commit ``74b5aa2``), with the slice's databases of the thirteenth pass (S11, SIGNOFF
PASS, commit ``85e9006``). Every project check passes on its databases but the flat
ones [K30]: flat timing misses hold by 1.53 ps at FF in shift at one descriptor edge
register, which the block's own sign-off reads at +5.1 ps, and the flat skew misses as
given below. The model-against-layout and clock tables below are written from the T30
views and the slice's views by ``make integration-tables`` [V30]. Figures that the
sixteenth pass changed elsewhere in this note: power 658.37 mW at 1.0 times, and static
IR drop 0.95% on VDD (5.98 mV) and 0.91% on VSS (5.75 mV) [TS30]; shift power 63.8 mW
and its drop 0.537% at 1.25 times [K30]; the longest chain 230 flops [K30]. Figures
that rest on the register file's typical-only model are estimates, as listed at the
end.

Skew is given over every clock sink, the register files' clock pins included. Within
the slice it is 71.5 ps at SS in func and in shift, of which the register files' early
branch makes 51 ps (20.6 ps over flops alone) [KS10]. Across the block it misses the
100 ps target: 120.8 ps on ``core_clk`` and 135.3 ps on ``scan_clk_0`` in shift at SS,
from a slice's register file to the top's latest flop (70.5 and 85.0 ps over flops
alone) [K30, on TS30's and S11's sign-off netlists and SPEF, commit ``74b5aa2``].

Views
-----

``make views`` writes the views of both levels into ``build/LEVEL/views/``, all from the
final database of each level, slice first, and then reads them back (see Model against
layout). ``make VIEW_STAGE=final LEVEL-views`` makes one level. The views are built from
the committed files and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - The block's GDS contains the slice's. The PDK's register file has no layout, so
       each of the 64 macros is an empty cell that the chip must fill with the real
       macro.
   * - Abstract
     - ``LEVEL.lef``
     - Pins, supply pins and blockages.
   * - Timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Functional mode only, one corner each.
   * - Netlist
     - ``LEVEL.v``
     - Scan-inserted, as routed, without fill and tap cells. The block's netlist
       instantiates ``port_slice``, whose netlist is the slice's own ``port_slice.v``.
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - The PDK has one extraction model, so the three files hold the same extraction.
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_bist.sdc``
     - The sign-off constraints of each mode, written out by the timer with every
       budget, reference register and case value resolved, so that they need no other
       file.
   * - Model constraints
     - ``LEVEL.sdc``
     - The functional constraints that the timing models were written from, without
       driving cells.
   * - Clock insertion
     - ``LEVEL_SS.insertion``, ``LEVEL_TT.insertion``, ``LEVEL_FF.insertion``
     - Mean clock arrival at the flops, late and early, in ps from an ideal edge at the
       clock pin.

Timing models
~~~~~~~~~~~~~

The models are written by OpenSTA from the final database and its own extraction, with
one corner loaded in each session, from the functional constraints. Each has setup and
hold arcs at every input against the clock pin, clock-to-output tables indexed by load,
and the earliest and latest clock insertion as latency arcs of each clock pin.

* The constraints give every input a BUFx4 driving cell. It is left out while the models
  are written, because the chip drives the pins with its own cells. A driving cell left
  in counts its own delay into every arc, and in the second pass's own slice model it
  added 27 to 30 ps to the insertion and to every clock-to-output arc at SS. The pins are
  driven with an ideal edge instead.
* The models carry no OCV derating. A chip that derates them as sign-off does (5% early
  and late) derates their delay arcs, but not their setup and hold arcs or their
  insertion. The model then reads optimistic at the boundary by about 5% of the block's
  own clock and data paths.
* The shift, capture and BIST modes have no model. In those modes the block is timed
  from its netlist, parasitics and mode constraints.

Model against layout
~~~~~~~~~~~~~~~~~~~~

``make views-read`` reads each level's abstract and model at each corner as the top reads
the slice. A test design places the block as a macro, drives every input from a BUFx4,
loads every output with 10 fF, and times the port groups in the functional mode with
sign-off's 5% derating. A second session times the same ports on the routed level with
its own extraction, in the same surroundings, and gives the model's figures less the
layout's. Port delays are zero, so a setup or hold figure is the requirement at the pin
against the clock edge at its port, and a clock-to-output figure is the arrival at the
pin. The model is optimistic where its setup or hold requirement is smaller (a negative
difference), where its latest clock-to-output is earlier (negative) or where its
earliest clock-to-output is later (positive). The scan ends, the test controls and the
top's resets are not compared.

.. table slice_model, written by flow/integration_tables.py

.. list-table:: Slice model less routed slice (ps), range over the port groups [V30]
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Input setup
     - -13.4 to -11.6
     - -11.8 to -10.5
     - -10.5 to -9.5
   * - Input hold
     - -19.2 to -16.4
     - -10.9 to -9.0
     - -6.9 to -5.5
   * - Latest clock-to-output
     - -9.8 to -9.3
     - -3.8 to -3.3
     - -1.2 to -0.7
   * - Earliest clock-to-output
     - +4.1 to +12.2
     - +5.3 to +10.3
     - +5.5 to +9.1
   * - Insertion, late and early
     - -18.1, +0.5
     - -9.9, +3.3
     - -6.1, +4.3

.. end of table slice_model

.. table block_model, written by flow/integration_tables.py

.. list-table:: Block model less routed block (ps), range over the port groups [V30]
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Input setup
     - -43.3 to -33.3
     - -33.4 to -25.0
     - -27.1 to -19.7
   * - Input hold
     - -35.4 to -33.7
     - -27.0 to -22.1
     - -21.2 to -16.8
   * - Latest clock-to-output
     - -7.9 to -1.8
     - -5.5 to -0.1
     - -4.3 to +0.7
   * - Earliest clock-to-output, south and TAP
     - +17.8 to +19.5
     - +12.0 to +14.8
     - +8.6 to +11.6
   * - Earliest clock-to-output, west
     - +58.8 to +216.7
     - +41.0 to +169.7
     - +30.4 to +142.6
   * - ``core_clk`` insertion, late and early
     - -32.1, -102.4
     - -23.5, -78.7
     - -18.8, -65.4
   * - ``tck`` insertion, late and early
     - -30.6, +21.4
     - -19.2, +18.3
     - -14.2, +15.4

.. end of table block_model

We read these as follows.

* Most of the setup and hold difference is the derating that the model's check arcs do
  not carry. It grows with the block's internal insertion, 132.9 to 224.0 ps in the slice
  [V6] and 384.8 to 564.3 ps at the top at SS [V30], so the block's figures are larger
  than the slice's.
* The clock pin is modelled with an ideal edge, while in use a buffer gives it a slower
  one, so the first stage of the block's tree runs later than the model says. This is
  most of the slice's clock-to-output and insertion difference.
* At the top the model's earliest clock-to-output at the west edge is up to 216.7 ps
  later than the layout's, and its early ``core_clk`` insertion is 102.4 ps earlier
  [V30]. In the second pass the layout's earliest sink was the register file branch in
  slice 0, 303 ps to the slice's clock pin and 111 ps beyond it at SS, and the model's
  early latency arc matched the first part only.

At FF, where hold matters most, the slice's model is at most 6.9 ps optimistic in hold
[V6].
The block's model is too optimistic for sign-off at the chip's boundary. The chip should
time setup and hold at the block's ports from the netlist, the parasitics and
``gyrolite_mba_func.sdc``, and use the model for planning, or add the differences above
as margin.

Outline and blockages
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline, second pass (um)
     - Outline, sixth pass (um)
     - Signal layers
     - Pins
     - Supply
   * - ``gyrolite_mba``
     - 476.28 x 238.14
     - 470.88 x 235.44 [T6]
     - M1 to M7
     - M4 (west), M5 (south, north)
     - M9 straps under the bumps
   * - ``port_slice``
     - 108.0 x 103.68
     - 106.272 x 102.33 [S6]
     - M1 to M6
     - M5 (south edge as drawn)
     - M6 straps

The chip sees only ``gyrolite_mba``. The slice's line is given because the block's netlist
and GDS contain it.

* The block's abstract blocks M1 to M9 over the whole outline (up to x = 469.8 um of
  470.88 um [V6], leaving a strip at the east edge that holds no shapes). The chip must
  route nothing over the block and nothing in that strip.
* M8 and M9 carry the block's own power grid, and the bumps land on its M9 straps. The
  chip must put no wiring of its own over the block on any layer.
* Every pin reaches the outline and is 0.024 x 0.4 um [V6]. The chip reaches the west
  pins on M4 and the south and north pins on M5 from outside the outline.
* The abstract lists the supply pins on every layer that carries them. The chip connects
  supply at the bumps only.
* The slice's abstract gives each rail one pin, ``VDD`` and ``VSS`` as in its Liberty,
  DEF and GDS, with eight ports, one band of its width for each register-file column,
  so that a drop analysis that feeds a block's current in at the middle of a port's
  shapes spreads the slice's current over its width. The block's own abstract has one
  pin a rail.

Pin map
-------

Positions are pin centres along the edge from the block's origin, as the sixth pass's
abstract gives them [V6].

South edge, M5, one pin every 0.192 um, west to east. Each port's 106 pins stand in the
traffic manager's order: ``tap_valid[p]``, ``tap_desc[96p]`` to ``tap_desc[96p+95]``,
``flag_valid[p]``, ``flag_culprit[p]``, ``flag_share[7p]`` to ``flag_share[7p+6]``. The two
ports of a column sit under that column's slices.

.. list-table::
   :header-rows: 1

   * - Port
     - Column
     - From x (um)
     - To x (um)
   * - 0
     - 0
     - 40.572
     - 60.732
   * - 1
     - 0
     - 60.924
     - 81.084
   * - 2
     - 1
     - 156.780
     - 176.940
   * - 3
     - 1
     - 177.132
     - 197.292
   * - 4
     - 2
     - 272.988
     - 293.148
   * - 5
     - 2
     - 293.340
     - 313.500
   * - 6
     - 3
     - 389.196
     - 409.356
   * - 7
     - 3
     - 409.548
     - 429.708
   * - ``core_clk``, ``rst_n``
     - centre
     - 234.972
     - 235.164

West edge, M4, one pin every 0.144 um, south to north, centred on the spine from y =
112.236 to 131.244 um: ``cfg_valid``, ``cfg_ready``, ``cfg_data[0]`` to ``cfg_data[63]``,
``rpt_valid``, ``rpt_ready``, ``rpt_data[0]`` to ``rpt_data[63]``, ``rpt_last``.

North edge, M5, one pin every 0.192 um, west to east. Scan ends come in pairs,
``scan_in[b]`` then ``scan_out[b]``.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, in order
     - From x (um)
     - To x (um)
   * - Column 0
     - scan pairs 32 to 63 (slices 0 and 1)
     - 54.780
     - 66.876
   * - Column 1
     - scan pairs 64 to 95 (slices 2 and 3)
     - 170.988
     - 183.084
   * - Centre
     - scan pairs 0 to 15, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_clk[0]`` to ``scan_clk[3]``, scan pairs 16 to 31
     - 228.252
     - 242.460
   * - Column 2
     - scan pairs 96 to 127 (slices 4 and 5)
     - 287.196
     - 299.292
   * - Column 3
     - scan pairs 128 to 159 (slices 6 and 7)
     - 403.404
     - 415.500

Clocks
------

.. table clocks, written by flow/integration_tables.py

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Period
     - Modes
     - Insertion SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``core_clk``
     - 840 ps
     - func, capture, bist
     - 384.8 to 564.3
     - 297.8 to 428.0
     - 245.3 to 351.1
   * - ``tck``
     - ``tck``
     - 40 ns
     - func, capture, bist
     - 464.7 to 566.4
     - 337.9 to 417.4
     - 265.2 to 332.9
   * - ``scan_clk[0]``
     - ``scan_clk_0``
     - 4 ns, rising at 0 ns
     - shift
     - 479.3 to 688.8
     - 359.7 to 503.1
     - 291.5 to 402.1
   * - ``scan_clk[1]``
     - ``scan_clk_1``
     - 4 ns, rising at 1 ns
     - shift
     - 403.4 to 512.8
     - 302.7 to 384.5
     - 244.4 to 309.8
   * - ``scan_clk[2]``
     - ``scan_clk_2``
     - 4 ns, rising at 2 ns
     - shift
     - 387.8 to 494.8
     - 288.4 to 367.9
     - 231.0 to 294.4
   * - ``scan_clk[3]``
     - ``scan_clk_3``
     - 4 ns, rising at 3 ns
     - shift
     - 409.2 to 518.9
     - 314.3 to 397.2
     - 258.4 to 325.6

.. end of table clocks

Insertion runs from the pin, with a BUFx4 driving it as at sign-off, to every register
and register file clock pin, the slices' own trees included, with 5% derating (``make
views-read``, routed block [V30]). The shift clocks are timed with ``test_mode`` and
``scan_en`` at 1.

* The shift clocks are 250 MHz, high for 2 ns, and each group's edges come 1 ns after
  the group before, to spread the shift current. The tester must keep that stagger.
* Group 0 clocks the top's own flops and slices 0 and 1, and in shift also the test
  access port. Group *g* from 1 to 3 clocks slices 2\ *g* and 2\ *g* + 1.
* ``core_clk``, ``tck`` and the shift clocks are asynchronous to one another. The chip
  must hold every clock low while ``scan_en`` changes.
* Uncertainty at sign-off is 25 ps for setup and 8 ps for hold on ``core_clk``, and 120
  ps and 8 ps on ``tck`` and the shift clocks.

Port budgets
------------

The budgets are the external delays of the mode constraints. They count from the mean
clock arrival of the block's registers, not from the clock pin, because each constraint
takes as its reference the register whose arrival lies nearest the mean at the slow and
fast corners. An input budget of 546 ps means that the chip's data may reach the pin up to
546 ps after the clock edge as the block's registers see it, and the block uses the rest
of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 12 12 14

   * - Ports
     - Edge
     - Modes
     - Input (max)
     - Output (max)
     - Against
   * - ``tap_valid``, ``tap_desc``, ``flag_*``
     - south
     - func, capture, bist
     - 546 ps (65%)
     - 546 ps (65%)
     - ``core_clk``
   * - ``cfg_*``, ``rpt_*``
     - west
     - func, capture, bist
     - 378 ps (45%)
     - 378 ps (45%)
     - ``core_clk``
   * - ``tms``, ``tdi``, ``tdo``
     - north
     - func, capture, bist
     - 16 ns
     - 16 ns
     - ``tck``
   * - ``scan_in``, ``scan_out``
     - north
     - shift
     - 1.6 ns
     - 1.6 ns
     - the group's shift clock
   * - ``tap_*``, ``flag_*``, ``cfg_*``, ``rpt_*``, ``tms``, ``tdi``
     - all
     - shift
     - 1.6 ns
     - 1.6 ns
     - ``scan_clk_0``
   * - ``tdo``
     - north
     - shift
     -
     - 1.6 ns
     - falling edge of ``scan_clk_0``

Every minimum delay is 0. The constraints put a BUFx4 driving cell on every input and 10 fF
on every output in every mode.

* The south edge gives the chip 65% of the cycle. The traffic manager launches the
  descriptors from its last stage across the pipe, and the egress marking stage needs
  the flag early, so both directions take the larger share outside.
* The configuration and report channels on the west edge give the chip 45%.
* On the north edge the tester has 1.6 ns of the 4 ns shift period and 16 ns of the 40 ns
  ``tck`` period.
* In the at-speed modes the chains hold still. The scan inputs take an arrival at the
  ideal clock edge and are bounded to one ``core_clk`` period, and their hold is not
  checked.
* ``rst_n`` and ``trst_n`` are bounded to one ``core_clk`` period without clock latency,
  and their release has no hold check, since both are asynchronous to every clock.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - How it is entered
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``tck``
     - Release ``rst_n``, configure, then write ``CONTROL.enable``. The initial clear
       runs before the first descriptor is taken.
   * - ``shift``
     - 1
     - 1
     - ``scan_clk[3:0]``
     - With every clock low and ``rst_n`` held high, set ``test_mode`` and then
       ``scan_en``.
   * - ``capture``
     - 1
     - 0
     - ``core_clk``, TAP on ``tck``
     - From shift, with every clock low, drop ``scan_en``. ``rst_n`` stays high.
   * - ``bist``
     - 0
     - 0
     - ``core_clk``, ``tck``
     - With the engine disabled, set ``select`` in the TAP's ``BIST_CTRL`` (see Memory
       BIST).

In shift and capture, ``test_mode`` passes ``rst_n`` straight to the resets and holds off
the asynchronous clears of the TAP and of the flag edge registers, so the tester owns
those flops. In shift every slice holds its macros' read and write enables off. After
scan test both resets must be applied before functional use.

Scan
----

Every flop is on a chain, and no chain leaves its stagger group. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Chains by stagger group, second pass
   :header-rows: 1

   * - Group
     - Clock
     - Chains
     - Flops per chain
   * - 0
     - ``scan_clk[0]``
     - 0 to 31 (top), 32 to 63 (slices 0 and 1)
     - 225 or 226 at the top, 96 on chain 19, and 218 or 219 in the slices
   * - 1
     - ``scan_clk[1]``
     - 64 to 95 (slices 2 and 3)
     - 218 or 219
   * - 2
     - ``scan_clk[2]``
     - 96 to 127 (slices 4 and 5)
     - 218 or 219
   * - 3
     - ``scan_clk[3]``
     - 128 to 159 (slices 6 and 7)
     - 218 or 219

The 160 chains hold 35,108 flops, and the longest has 230 (``make check-chains-LEVEL``)
[K30]. The table above is still the second pass's.
Every flop passes its bit on from QN, so a chain with an odd number of flops returns its
data inverted. In the second pass that is every chain of 225 and 219 flops.

.. list-table:: Chains with a falling-edge flop
   :header-rows: 1

   * - Chain
     - Group
     - Flops
     - Falling-edge flop
     - Last flop
     - Shifts
   * - 19 (the TAP's flops)
     - 0
     - 96
     - the ``tdo`` flop, second in the chain
     - a rising-edge flop of the TAP
     - 95

The ``tdo`` flop, on the falling edge of ``tck``, is the only falling-edge flop. It stands
second in its chain, behind one rising-edge flop, so it takes its bit half a period after
the first flop and the chain shifts one cycle fewer than it has flops. No other chain has
a falling-edge flop.

Shift protocol:

#. Hold ``rst_n`` high. ``trst_n`` has no effect while ``test_mode`` is 1.
#. With every clock low, set ``test_mode`` and ``scan_en`` to 1.
#. Shift at 250 MHz on the four staggered clocks. Each ``scan_in`` may change up to 1.6 ns
   after the rising edge of its group's clock, and each ``scan_out`` is valid from 2.4 ns
   after that edge until the next. The functional inputs may move or stay, and change
   nothing.
#. With every clock low, set ``scan_en`` to 0 and give the capture pulses on
   ``core_clk``. Then set ``scan_en`` back to 1 for the next shift.
#. After the last unload apply ``rst_n`` and ``trst_n`` together.

A pattern takes as many shifts as its longest chain has flops, 230 [K30], at 4 ns a
shift, with the unload of one pattern overlapping the load of the next. No
ATPG patterns exist yet. The shift simulation of the final netlists shifts random data
through every chain with the staggered clocks and random functional inputs, and in the
sixteenth pass it read 0 of 48,733 bits wrong in 524 shifts (``make check-shift-sim``)
[K30].

Memory BIST
-----------

The test access port follows IEEE 1149.1 with a 4-bit instruction register. Registers
shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1B7A1DEB``. Selected in Test-Logic-Reset.
   * - ``BIST_CTRL``
     - ``1000``
     - 2 bits: bit 0 ``select``, bit 1 ``run``. Captures its own value. Loads on the
       rising edge of ``tck`` that leaves Update-DR, not on the falling edge in Update-DR
       as IEEE 1149.1 has it. Cleared in Test-Logic-Reset.
   * - ``BIST_STATUS``
     - ``1001``
     - 67 bits, read only: bit 0 ``done``, bit 1 ``fail`` (any macro), bit 2
       ``active``, bits 66:3 one fail bit for each macro.
   * - ``BYPASS``
     - ``1111`` and every unused code
     - 1 bit, captures 0.

Sequence:

#. Reset the TAP with ``trst_n`` (or five ``tck`` cycles with ``tms`` high) and go to
   Run-Test/Idle. Either way Test-Logic-Reset clears ``BIST_CTRL``. The engine must be
   disabled, as it is after ``rst_n``.
#. Load ``BIST_CTRL`` and shift in ``01`` (``select``). The core accepts it within a few
   ``core_clk`` cycles, and ``BIST_STATUS.active`` and ``STATUS.bist_active`` read 1.
   Enable writes are now refused.
#. Shift in ``11`` (``run``). The pass starts when ``run`` has crossed into ``core_clk``.
#. Stay in Run-Test/Idle so that the Capture-DR of the next step comes at least 32
   ``tck`` cycles after the rising edge that loaded ``run``. Then load ``BIST_STATUS`` and
   shift out 67 bits. ``done`` at 1 with ``fail`` at 0 is a pass.
#. Shift ``01`` and then ``00`` into ``BIST_CTRL``, or reset the TAP as in step 1. The
   core releases the macros within 8 ``core_clk`` cycles, and the next enable's initial
   clear removes the test patterns.

The March C- pass makes 1,280 operations, one a cycle on all 64 macros at once. With 4
idle cycles before each of its six elements, 16 after the last read and one cycle at
each end, it lasts 1,322 ``core_clk`` cycles, and ``run`` takes 3 more to reach the
sequencer: 1,325 cycles, or 1.113 us at 840 ps. ``done`` then passes a two-flop
synchronizer on ``tck``, so it reads 1 from 30 ``tck`` cycles after ``run`` is loaded, and
step 4 keeps two cycles in hand for the synchronizer and the phase of the two clocks.
Steps 1 to 4 take 126 ``tck`` cycles in all (5.04 us at 25 MHz), and step 5 another 24.
At a slower ``core_clk`` the wait of step 4 grows with it. These counts follow from the
sequencer, the synchronizers and the TAP's states. ``make check-bist-sim`` runs the
sequence on the final netlists and read ``done`` in its second poll, 3,420 ns after
``run``, in the second pass. In the sixth pass it passed from random and from all-ones
memory contents [K7].

Bit 3 + 8\ *s* + *m* of ``BIST_STATUS`` is macro *m* of slice *s*. Macro 2\ *r* is the
first of sketch row *r* (time slices 0 to 3) and 2\ *r* + 1 its second (4 to 7), that is
``u_slice_s.g_row[r].u_row.u_first.u_macro`` and ``...u_second.u_macro``. Slice *s* stands
in column *s* / 2 (rounded down, west to east), in the south row for even *s* and in the
north row for odd *s*. In every slice the four rows' macro pairs stand west to east in
row order, the first macro of a pair west of the second.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 30

   * - Reset
     - What it resets alone
     - Ports while asserted
     - First transfer after release
   * - ``rst_n``
     - The core and every slice: registers to their reset values, engine disabled,
       timebase 0, FIFOs empty, drop counters 0, BIST sequencer idle, fail bits 0. The
       TAP is not reset.
     - ``cfg_ready``, ``rpt_valid`` and ``flag_valid`` are 0 from the fall of ``rst_n``,
       without a clock edge. Descriptors and configuration beats are ignored.
     - ``cfg_ready`` is 1 again within 8 cycles, and the first beat it takes is served
       normally. Descriptors are taken once an enable's initial clear has ended, within
       160 cycles of the accepted enable write. ``rpt_ready`` may be high at any time.
   * - ``trst_n``
     - The TAP only: Test-Logic-Reset, ``IDCODE`` selected, ``BIST_CTRL`` cleared, so
       ``select`` and ``run`` fall, a running BIST pass stops and the core releases the
       macros within 8 ``core_clk`` cycles. Five ``tck`` cycles with ``tms`` high reach
       Test-Logic-Reset and clear ``BIST_CTRL`` in the same way.
     - ``tdo`` is 0. The core's ports carry on, unless BIST held the macros.
     - The first ``tck`` edge is a normal TAP step.

``rst_n`` is asserted asynchronously and released through a synchronizer in the top.
``trst_n`` clears the TAP with or without ``tck``. Each may be asserted alone and in
mid-traffic, and the testbench covers both (``+test=reset_core``, ``+test=reset_tap``)
and ``rst_n`` in test mode (``+test=reset_capture``), where ``flag_valid`` falls at the
first clock edge with ``rst_n`` low rather than at once.

Power
-----

The block has one supply, VDD, at 0.63 V at the slow corner, and one ground, VSS.

Bump map
~~~~~~~~

The bumps stand on one array at a 50 um pitch, symmetric about the die centre at
(235.44, 117.72) um, with 16 um pads. The rails alternate by position, VDD at the centre,
so every column and every row holds both rails.

.. list-table::
   :header-rows: 1

   * - Rail
     - Positions, from the die centre (um)
     - Bumps
   * - VDD
     - x and y on the 50 um array with an even sum of column and row index
     - 23
   * - VSS
     - the same array with an odd sum
     - 22

The columns stand at -200 to +200 um and the rows at -100 to +100 um from the centre.
M9 carries VDD and VSS in alternating straps of 2.332 um on a 6.664 um pitch over the
whole core, and each pad lies over two or three straps of its rail, on which sign-off's
351 feed points stand (``signoff/gyrolite_mba.sources.toml``, from ``make
power-sources``). In the second pass the rails took alternate columns and the routed
grid lacked two of the five M9 straps under each pad; the figures below that are the
second pass's come from that grid.

Current
~~~~~~~

.. list-table:: Power and current (estimates)
   :header-rows: 1
   :widths: 10 22 18 18 18 14

   * - Mode
     - Workload
     - Block, 1.0 times
     - Block, 1.25 times
     - Slice, 1.0 and 1.25 times
     - Run
   * - ``func``
     - all ports at minimum frames with slice clears (``+test=sustained``)
     - 658.4 mW, 1.045 A [TS30]
     - 823.0 mW, 1.306 A [TS30]
     - 79.7 mW, 126.5 mA and 158.2 mA [S6]
     - ``signoff run``
   * - ``shift``
     - full chains of random data
     - 63.8 mW, 101.3 mA [K30]
     - 79.8 mW, 126.6 mA [K30]
     - 6.3 mW, 10.0 mA and 12.5 mA [K7]
     - ``make check-shift-ir-LEVEL``
   * - ``capture``
     -
     - not measured
     - not measured
     - not measured
     -
   * - ``bist``
     -
     - not measured
     - not measured
     - not measured
     -

Currents are the power at 0.63 V, at the slow corner. In ``func`` the slices draw 637.7 of
the 658.4 mW (eight times the 79.71 mW of the slice's own run) [TS30]. BIST works all 64 macros at once, and at the 2.0 mW per macro that the
IR analysis takes for full rate the macros alone would draw 128 mW (203 mA).

IR drop
~~~~~~~

The static drop may reach 3% at 1.25 times the worst power of each mode, which is 2.4%
at the power itself. The two levels' drops add, and the 2.4% is shared as 2.1% at the top
and 0.3% in the slice (13.2 mV and 1.9 mV at 0.63 V).

.. list-table:: Static drop (estimates)
   :header-rows: 1
   :widths: 16 14 35 35

   * - Level
     - Share
     - ``func``, 1.0 times (``signoff run``)
     - ``shift``, 1.25 times (``make check-shift-ir-LEVEL``)
   * - Slice
     - 0.3%
     - 0.27% VDD (1.70 mV), 0.25% VSS (1.6 mV) at 79.7 mW [S6]
     - 0.062%, the worse rail, at 1.25 x 6.3 mW [K7]
   * - Block, slices at their own power
     - 2.1%
     - 0.95% VDD (5.98 mV), 0.91% VSS (5.75 mV) at 658.4 mW [TS30]
     - 0.537%, the worse rail, at 1.25 x 63.8 mW [K30]

The analysis holds each bump at its rail's voltage, at points on the M9 straps of its
rail under the pad, three heights on each strap, 183 points for VDD and 168 for VSS in all
[TS30]. The chip's package, bumps and
anything above M9 therefore take none of the block's 3%, and the chip must keep their
drop within its own budget. Every bump of the map must be present and connected.

Estimates
---------

The PDK's register file has a timing view at the typical corner only, which is read at
every corner with 10% derating each way, and no layout. These rest on it and are
estimates:

* every path that starts or ends at a register file, all inside the slice (the increment
  loop, the read data and the BIST compare), and with them the slice's setup and hold at
  SS and FF
* the register files' input hold of 50 ps at every corner, which sets the clock lead of
  their branch in each slice
* the power of the 64 macros, and so every power, current and IR figure above
* the layout, DRC and LVS of the macros, which the GDS holds as empty cells

The slice's port arcs do not pass through a register file, since every slice input is
registered before use and every output comes from a flop.
