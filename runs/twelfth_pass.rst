Twelfth pass: the receiving leaves sized, and a last round read for each corner
===============================================================================

The eleventh pass left the top failing clock slew at TT on the strip leaf that took 23
far sinks (T19) and the flat timing check missing hold in shift at FF (K19). This pass
sized the leaves that take sinks in ``eco_wire`` (``7f5cddc``), signed off the build
(T20, which passed ``clocks`` and failed ``electrical`` and ``slack`` by small amounts),
found that the top's routed rounds read their parasitics at the slow corner only, and
added a last round, ``eco_drive`` (``5a4ff3e``), that reads them for each corner as
sign-off does. The build after it signed off (T21).

Runs: T20 is ``signoff run signoff/gyrolite_mba.toml --record`` on the main build at
``7f5cddc``, with nothing in ``signoff/pending``; K20 the project's own checks on it.
T21 is the same at ``5a4ff3e``, K21 the own checks on it. D4 compares the two builds at
both commits.

The receiving leaves
--------------------

``eco_wire`` (``7f5cddc``) steps each leaf that takes far sinks up the buffer ladder
until its size has grown with its sink count, and leaves the cells within 3 um of a
grown leaf (1 um above and below) free in the round's legalization, as the eleventh
pass's second trial did. Run from ``eco_slew``'s database (the same 53 sinks moved):

.. code-block:: text

    eco_wire: clock leaf strip_clock_tree_0_1_0_0_1_buffer from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for 54 sinks
    eco_wire: clock leaf strip_clock_tree_1_0_0_0_0_buffer from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for 67 sinks
    eco_wire: clock leaf strip_clock_tree_1_1_0_0_0_buffer from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for 51 sinks
    eco_wire: clock leaf spine_clock_tree_1_1_0_0_1_1_0_buffer from BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for 53 sinks
    eco_wire: clock leaf tap_clk_tree_1_0_1_1_buffer from BUFx4_ASAP7_75t_L to BUFx5_ASAP7_75t_L for 7 sinks
    eco_wire: clock leaf tap_clk_tree_1_1_0_0_buffer from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for 8 sinks
    eco_wire: 14 size steps on leaves that took sinks

The round took 57 minutes at 8 threads. Its route ended with 0 violations (26,442
after the first pass), at setup -5.5 ps and hold +1.4 ps in its own reading, and
``eco_vt`` ended at setup +1.0 ps and hold +8.1 ps, with the same three donor leaves
stepped to LVT as in the eleventh pass.

T20: clocks pass, slew and one hold path miss
---------------------------------------------

``signoff run signoff/gyrolite_mba.toml --record`` at ``7f5cddc``: SIGNOFF FAIL, 27
passed, ``electrical`` and ``slack`` failed::

    FAIL  electrical   17 of 25 items passed, 466 s
            fail slew/func/SS: 1 pins over; worst _27035_/A 0.3451 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst u_config_decoder.drop_count_q[5][31]$_SDFFCE_PN0P_/SE 0.3242 ns (at most 0.32), ...
    FAIL  slack        71 of 72 items passed, 467 s
            fail hold/shift/FF: -0.00017 ns (at least 0), u_descriptor_fanout.edge_desc_q[191]$_DFF_P_/QN to flag_share[9]$_DFF_PN0_/D; 1 of 15462 endpoints miss

(the same slew pins in every mode). ``clocks`` passed, 29 of 29 items, and so did
every other item: IR, DRC, LVS, routing, mutants (28 of 30, 19 of 20) and coverage.
Setup is +1.4 ps at SS (``edge_desc_q[385]``) and hold +6.7 ps at FF in func. Its row
in runs/signoff.csv was not kept.

K20 (the level checks, the final-netlist simulations, shift IR and the flat checks on
T20's sign-off netlists and SPEF with S7's): every check passes but flat timing in shift
at FF, which misses by 0.2 ps at the same ``flag_share[9]``. SLVT 8.9%, hold cells 7.18%
(4,628 cells, 418.56 of 5,830.83 um2), skew 67.2 ps on the top's own flops and 95.8 ps
flat, shift simulation 0 of 49,388 bits wrong, BIST simulation passes, flat setup
+6.4 ps and hold +22.5 ps at SS, hold +2.9 ps at FF in func, capture and bist.

The causes
~~~~~~~~~~

Read at SS on T20's database with sign-off's parasitics, ``_27035_/A`` is the only load
of ``net4395``, a BUFx3 SLVT at (188.1, 4.9) um driving an INVx1 at (154.0, 130.4) um
over 224 um of wire. ``eco_wire``'s route took it on M5 and M6, where the route before
had M7; on ``eco_slew``'s route it read 222.6 ps, so no round before sign-off saw it over
the limit.

The scan enable net ``net6828`` (a BUFx24 SLVT, 62 loads, 5.5 kohm of wire in all) reads
298.7 ps at its far SE pins in the flow and 324.2 ps in sign-off at FF. Its parasitics
are the same in sign-off's three SPEF files; the SE pin of SDFHx1 LVT takes 1.20 fF at
FF and 1.05 fF at SS, so the fast corner is the worse one. The flow's reading differed
because every routed round reads its SPEF once, with ``read_spef`` and no corner, and
that annotates the slow corner only: the fast corner's figures carry no wire. Read in a
scratch session on T20's final database with sign-off's SPEF, once and then with
``read_spef -corner`` for each corner, the fast corner's slew report was empty the first
time and listed sign-off's six pins at sign-off's values (324.2 ps) the second. The same
gap stood behind hold at FF: ``eco_vt`` read +8.1 ps in func where sign-off reads +6.7
ps, and no round after ``eco_si`` reads hold in shift away from the input ports' sinks.

``eco_drive``
-------------

A new last round (``5a4ff3e``) after ``eco_vt``, which reads the parasitics for each
corner. A net whose worst load is over 98% of the slew limit at either corner steps
its driver to SLVT, then its loads one flavour slower where that lowers their pin
capacitance and setup through them keeps eco_vt's 4 ps margin, and last its driver up
the size ladder in place while each step helps. Endpoints under a 2 ps hold floor in
func (read in the round's session) and in shift (read in a session of its own,
``flow/eco_drive_shift.tcl``) step one cell of their path to a slower flavour per pass,
where setup through it keeps 4 ps in func and 50 ps in shift. A resized driver is
legalized with the cells within 3 um of it free, and only the nets of cells that
changed size or place are routed again. The threshold swap procedures moved from
``eco_vt`` to ``flow/lib/vt.tcl``; ``eco_vt`` run again wrote the same database (MD5
``263b75b1``).

On T20's ``eco_vt`` database it read setup +1.3 ps and hold +6.7 ps at FF before any
change (sign-off's figure), and:

.. code-block:: text

    eco_drive: net4395 345.1 to 304.2 ps (BUFx3_ASAP7_75t_SL), driver BUFx4_ASAP7_75t_SL, driver BUFx4f_ASAP7_75t_SL, driver BUFx5_ASAP7_75t_SL
    eco_drive: net6828 324.2 to 313.9 ps (BUFx24_ASAP7_75t_SL), 60 loads one flavour slower
    eco_drive: 2 nets over 313.6 ps at either corner, 1 drivers resized, 0 left over the limit
    eco_drive: 1 threshold swaps for hold under 2.0 ps, 0 endpoints left
    eco_drive: 8 nets routed again
    eco_drive detailed route: 0 violations
    eco_drive: setup WNS 1.3 ps, TNS 0 ps at slow, hold WNS 6.7 ps at fast
    eco_drive: 0 pins over the slew limit at slow or fast after the round

The hold swap was the scan mux ``scan_mux_16`` (AO21x1, LVT to RVT) on the chain link
into ``flag_share[9]``; the 60 loads were ``drop_count_q`` registers of the
configuration decoder (SDFHx1, LVT to RVT); three neighbours of the resized BUFx5 moved
by up to 2.4 um. The round took 11.6 minutes at 8 threads, 6.5 of them in the detailed route.

D4: both builds again
---------------------

The second build (the clone of R1) was taken on at the same commits, 8 threads each.
At ``7f5cddc`` its ``eco_wire``, ``eco_vt`` and ``final`` databases are byte-equal to
the main build's (MD5 ``7ca851aa``, ``263b75b1``, ``777ba294``), and so are its GDS with
the date fields blanked. At ``5a4ff3e`` its ``eco_vt``, ``eco_drive`` and ``final``
databases are byte-equal too (``263b75b1``, ``815de133``, ``c12bab3d``), its
``eco_drive`` SPEF equal but for ``*DATE``, and its GDS equal with the dates blanked.
``eco_drive``'s incremental route repeats. At ``43ea742`` (below) the second build's
``eco_drive`` and ``final`` databases are again ``815de133`` and ``c12bab3d``, and its GDS
equal with the dates blanked.

T21: the top signs off at the repeatable flow
---------------------------------------------

``signoff run signoff/gyrolite_mba.toml --record`` at ``5a4ff3e``, with nothing in
``signoff/pending``::

    SIGNOFF PASS gyrolite_mba: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +1.4 ps at SS in func, capture and bist (``tap_desc[385]`` into its edge
register), hold +2.1 ps at FF in shift (``edge_desc_q[191]`` into ``flag_share[9]``,
-0.17 ps in T20) and +6.7 ps at FF in func; slew passes at every corner. IR reads 1.01%
(6.33 mV) on VDD and 0.94% (5.93 mV) on VSS at 658.1 mW. Cell area is 5,830.9 um2 and
the wire 549,715 um. DRC, LVS, routing, clocks, mutants (28 of 30, 19 of 20) and
coverage pass. Read at TT with sign-off's TT parasitics in a scratch session, the worst
clock pin is a merge FIFO entry at 58.9 ps (25 of 7,140 flop clock pins over 55 ps),
against 60. Its row replaced T17's in runs/signoff.csv.

K21, the own checks on T21: every one passes but flat timing in shift at FF.

* Four-state netlist: 0 unknown values in 351 samples. SLVT 8.9%. Hold cells 7.18% of
  cell area (4,628 cells, 418.56 of 5,830.86 um2). Chains: 232 flops in the longest of
  160. Channels 9.94 um. Skew 67.2 ps on the top's own flops on ``core_clk`` and on
  ``scan_clk_0``, 95.8 ps flat on both.
* Shift simulation: 0 of 49,388 bits wrong in 160 chains. BIST simulation: no failing
  macro from random and from all-ones contents. Shift IR 0.454% at 1.25 x 63.4 mW.
* Flat timing at SS: setup +6.3 ps and hold +22.5 ps in func, capture and bist; +150.8
  ps and +9.5 ps in shift. At FF hold +2.9 ps in func, capture and bist. In shift at FF
  one descriptor edge register misses: ``edge_desc_q[612]`` at -0.37 ps, from
  ``tap_desc[612]`` through five buffers and delay cells (the nearest a BUFx2 LVT, then
  an HB1xp67 SLVT and an HB3xp67 LVT).

``eco_vt`` had left that sink at -0.3 ps in its own flat reading, which carries no wire
at the fast corner. ``eco_drive`` (``c5413dc``) now makes the same reading on both
corners' parasitics (the shift session adds the ports' sinks and the flat offsets) and
steps a sink under 1.5 ps: its single-load buffers and delay cells one flavour slower,
then its capturing flop one flavour faster where its setup and the reading gain, then
its nearest delay cell one size along the delay ladder, each kept only while setup at SS
keeps 4 ps. On T21's ``eco_vt`` database it made 13 threshold steps and 3 delay size
steps, no flop step, and routed 14 nets again (0 violations); four sinks stay under the
floor in its reading, ``edge_desc_q[612]`` at -1.32 ps (-1.59 before) with 7.0 ps of
setup, ``edge_desc_q[34]`` at 0.95 ps, ``edge_desc_q[57]`` and ``[42]`` at 1.4 ps. Its
reading of ``edge_desc_q[612]`` lies 1.2 ps under the flat check's, so it is the
pessimistic side: the sink's hold in shift at FF, the top alone, reads 10.84 ps in that
session, and the flat offset of group 0's clock at FF reads -12.44 ps there, where the
flat check's figure (-0.37 ps) implies -11.2 ps (``eco_vt``, reading the fast corner
without wire, had -11.2 ps). The round asked for 3.1 ps where 0.4 ps would have done,
and of the steps that it tried only the delay size step kept the setup margin; the sink's window between the setup
margin and the hold floor is what binds.

T22: the port step, reverted
----------------------------

``signoff run signoff/gyrolite_mba.toml --record`` on the build with that step
(``c5413dc``, ``eco_drive`` MD5 ``e900b2f2``): SIGNOFF PASS, 29 checks, as T21.
K22, the own checks on it: the level checks and
simulations pass as on T21, and flat timing in shift at FF reads ``edge_desc_q[612]``
at -2.4 ps, worse than T21. On that path the size step (BUFx2 to HB1xp67, both LVT) added
0.2 ps of data delay and 0.2 ps of library hold time, and the sink's capture clock
arrived 2.0 ps later (388.65 against 386.64 ps). No cell of its clock path changed, and
none of the cells that the step changed moved, so the later clock came from the incremental route,
which also rewires nets beside the ones that lost their wires; this was not traced
further. The step was reverted (``43ea742``, which also corrects one comment), the
flow's scripts are again those of ``5a4ff3e`` but for that comment, and T22's
databases left the build folder. Its row in runs/signoff.csv was not kept.

The build at ``43ea742``
------------------------

``eco_vt``, ``eco_drive``, ``final`` and the GDS were made again at ``43ea742``. Their
databases (``eco_vt`` ``263b75b1``, ``eco_drive`` ``815de133``, ``final`` ``c12bab3d``) are
byte-equal to T21's, and so is the GDS with the dates blanked, so T21 and K21 stand for this commit, and
the hand-off views were written from it (V21).

T21R: ``signoff run signoff/gyrolite_mba.toml --release`` on these databases (at
``2c069f5``, its own output folder): SIGNOFF PASS, 30 checks, ``record`` compared with
T21's row (20 of 20 items) and ``levels`` with the slice's sign-off run in its folder. These are
sign-off's release bars on a build that did not start from an empty folder, so this is
not the release run.

Not run in this pass
--------------------

The release run; a build of the top with every routed
round reading the parasitics for each corner; the slice's own level checks (its
databases are those of K6, unchanged).
