Eighth pass: the port buffer, the last slew pins and flat timing
================================================================

The seventh pass left the top with one sign-off item open (T10): ``electrical``, with
one pin over the slew limit at SS and ``core_clk`` meeting its clock mux with no
buffer between, and the project's flat timing check failing on hold at FF and on one
output's setup at SS (K9). This pass changed only the top's last rounds, which run on
the routed database from ``eco_trim`` on; the slice (S6) and every stage up to
``eco_trim`` are unchanged. This record gives what was read, the rounds, and the runs.

Runs: T11, T13 and T14 are ``signoff run signoff/gyrolite_mba.toml --record`` at the
commits named below, and T12 the same without a record; K11 is ``make
check-flat-timing check-flat-skew`` on T11's sign-off netlists and SPEF with the
slice's of S6, and K14 the project's own checks on the T14 databases with the flat
checks on T14's and S7's sign-off outputs. S7 is ``signoff run
signoff/port_slice.toml`` on the slice's unchanged databases, and V14 the views of the
T14 database read back.

What was read
-------------

**Port buffer.** ``core_clk`` enters on the south edge at the middle channel and ran
121 um up it to an AO21 and an AND2 beside the spine, the clock muxes of the four
stagger groups after synthesis. ``tck`` also meets logic (the TAP's clock mux, an
AOI21) and passes sign-off's item, so the item reads ``core_clk`` alone.

**Slew pin of T10.** ``_27276_/A`` (0.328 ns at SS) is the input of an inverter 123 um
from the BUFx3 that drives it, a placement buffer. Before the last route its slew read
under the 90% threshold of the slew step, and the route moved it over the limit.

**Flat hold (K9 and K10).** K10 is the flat check on T10's netlists. Its func hold at FF
(-1.9 ps) is a slice's record output into a merge FIFO entry through one AO21: the
slice's flop is clocked at 267.4 ps and the FIFO's at 327.1 ps, so the path needs its
delay; ``eco_trim`` had taken it to 8 ps in its own reading. Its shift hold at FF
(-2.2 ps) is ``tap_desc[255]`` into its edge register, and its setup at SS (-2.6 ps) is
``rpt_data[48]``, from the report reset synchronizer's last stage through the output
gating (flat required time 950.0 ps, 22.4 ps tighter than sign-off of the top alone,
+19.8 ps in T10).

The rounds
----------

The top's last rounds now run ``eco_trim``, ``eco_scan``, ``eco_slew``, ``eco_vt``, then
the finish. ``eco_vt`` moved last, since it changes no wire, so its parasitics and its
slack are those that sign-off reads.

* ``eco_slew`` (``flow/eco_slew.tcl``): a BUFx16f at the ``core_clk`` port, 1 um inside
  the core's south edge, ahead of the muxes; it delays every register behind them
  alike. Hold of the paths from the slices' outputs taken from 8 to 14 ps at FF
  (``flow/lib/block_hold.tcl``; 966 endpoints, 376 cells). The slew step at 80% of the
  limit in place of 90%, and input port nets over 100 um from pin to farthest load
  given repeaters whatever their slew reads before the route. Then every signal wire
  routed again from the guides.
* ``eco_scan`` (``flow/eco_scan.tcl``, new, before ``eco_slew``): in shift, each scan
  input's sink whose hold, read as the flat check reads it, is under 6 ps at either
  corner takes a delay cell ahead of its pin. The flat offset is the flat mean arrival
  less the reference register's; groups 1 to 3 clock no register of the top's own, have
  no reference register, and count from the ideal edge alone and flat alike. 32 of the
  160 sinks are checked at this level (the slice's model checks no hold at its scan
  inputs), and 5 took a cell.
* ``eco_vt`` (``flow/eco_vt.tcl``): outputs taken to their flat budget (the setup margin
  plus the flat offset at SS), and the functional input ports' sinks stepped to slower
  flavours, one step at a time, until hold in func and shift, alone and flat, reaches
  3 ps at both corners while setup at SS keeps 4 ps. Shift hold at those sinks is read
  in a session of its own (``flow/eco_vt_shift.tcl``).

A fault found on the way: the reference registers of the port budgets are chosen by
the constraints each time they are read, and a session that reads them before and
after its parasitics keeps both choices. ``flat_offsets`` took whichever the array gave
first: in ``eco_vt`` the flat offset of ``core_clk`` read -39.1 ps at SS with both, and
-27.9 ps with only the choice on the parasitics; for ``scan_clk_0`` -37.8 ps against
-24.4 ps. ``eco_scan``, ``eco_vt`` and ``eco_vt_shift`` now keep only the second choice
and stop where a clock has more than one. ``eco_trim`` and ``eco_trim_shift`` still read
both (their offsets in the seventh pass, -37.8 / -17.1 ps and -23.6 / -9.0 ps, agree
with the flat check's readings), and are unchanged here so that their stage is not
built again.

T11: first build (commit ``cda44cb``)
-------------------------------------

The port buffer and the hold and slew steps of ``eco_slew``, and the output budget of
``eco_vt``. SIGNOFF OPEN, 28 passed, ``electrical`` open:

* ``port_buffers`` passes.
* Slew: 2 pins at SS, ``wire760/A`` 0.380 ns and ``wire750/A`` 0.322 ns, the first
  buffers of ``scan_in[138]`` and ``scan_in[36]``, about 160 um and 155 um (Manhattan)
  from their pins on the north edge and fed by the port alone. The slew step had passed over both, since
  their slew on ``eco_trim``'s parasitics was under the threshold, and it left port
  nets alone.
* Setup +1.5 ps at SS (``tap_desc[590]`` into its edge register), hold +4.3 ps at FF in
  func (a chain's SI), shift hold +1.7 ps at FF (``scan_in[20]`` into a chain head) and
  +4.0 ps at SS. Clocks, IR (0.97% VDD, 6.11 mV at 658.3 mW), DRC, LVS and routing pass;
  cell area 5,843 um2.

K11: flat setup passes at SS in every mode (+10.9 ps; -2.6 ps in K10), and flat skew is
77.4 ps on ``core_clk`` and on ``scan_clk_0``. Flat hold at FF in func reads -0.3 ps
(``edge_desc_q[229]``; -1.9 ps in K10, where the FIFOs were worst), and in shift -3.5 ps
at SS and -7.6 ps at FF, both at ``scan_in[20]``'s chain head, which sign-off of the top
alone reads at +1.7 ps. These gave ``eco_scan``, the port sink step of ``eco_vt`` and the
port nets of ``eco_slew``.

T12: second build (commit ``5c6f88c``)
--------------------------------------

With ``eco_scan``, the port sink step of ``eco_vt`` and repeaters on input port nets
over 100 um. ``eco_scan`` found 5 of the 32 checked scan input sinks under 6 ps flat
and gave each a delay cell; ``eco_slew`` took 33 input port nets besides the 203 over
the threshold; ``eco_vt`` made 321 slower swaps at the port sinks and left 26 under
3 ps (worst -2.3 ps in its flat reading), held by setup. ``eco_vt``'s own reading ended
at setup -0.9 ps at SS (``tap_desc[590]``, every cell of its path SLVT) and hold +3.1 ps
at FF.

The sign-off was stopped after its ``slack`` and ``electrical`` checks, since both
had failed, to free the machine; it wrote no record. Every check that ran before the
stop passed except those two:

* ``slack``: setup -0.7 ps at SS in func, capture and bist, ``tap_desc[590]`` into its
  edge register, 3 endpoints, 1.7 ps in all. The last route moved this port path by
  about 2 ps against T11 and by about 11 ps against ``eco_trim``'s reading.
* ``electrical``: one pin over the slew limit at SS, ``trim_repeater_18013124/A``
  0.330 ns. ``scan_in[35]``'s pin stands over slice 1; the repeaters that the round
  placed along the channels were chained from the loads back towards the port, and the
  port drove the one 155 um away, at the spine, which fed the others back up the west
  margin. ``port_buffers`` passes, as in T11.

After T12
---------

Two changes to ``eco_slew`` are committed, and their build was started but not
finished in this pass, so neither has a figure:

* Each long input port net takes one buffer first, at the first place off the slices
  along the channels from the pin, and the net that it drives is then repaired as any
  other.
* ``eco_trim``'s port trim (moved into ``flow/lib/port_trim.tcl`` for this round) runs
  again before the route, to setup faster only, with 14 ps of margin at SS while hold
  in func and shift, alone and flat with no credit back, keeps 6 ps.

That build ran ``eco_slew`` up to its route before the pass ended: the port trim made
20 chain cells faster and left 16 sinks under 14 ps of setup in its reading (flat
offsets -28.3 / -12.8 ps in func and -24.4 / -9.5 ps in shift), and the slew step put a
first buffer on 34 input port nets, with 436 repeaters in all (17 nets by a channel).

Not run in this pass: the own level checks and the final-netlist shift and BIST
simulations on a T11 or T12 database, views read-back (views were written from both
databases), the flat checks on T12, and the pictures. The flow's hold cell count
(``flow/lib/repair.tcl``) does not match pads named ``hold_N`` that stay BUFx2, while
the project's check does (``checks/hold_buffer_area.tcl``); the flow's figure of 7.59%
in T12's build can therefore read low by the area of such pads.

T13: third build (commit ``be740ca``)
-------------------------------------

The build of the two ``eco_slew`` changes above, from ``eco_scan`` on, and
``signoff run signoff/gyrolite_mba.toml --record`` on it (its row is in
runs/signoff.csv). ``eco_slew`` made 20 chain cells faster and left 16 port sinks
under 14 ps of setup, put 436 repeaters on 203 nets over 256 ps (34 at input ports'
entries), and ended with setup -0.3 ps and hold +3.0 ps in its own reading and one
pin over the slew limit at SS; ``eco_vt`` ended at setup -0.2 ps and hold +2.3 ps, with
40 port sinks left under 3 ps of flat hold, held by setup.

SIGNOFF FAIL, 27 passed, ``slack`` failed and ``electrical`` open:

* ``slack`` fails only on its pending row: every timing item passes, and sign-off asks
  for the row to go. Setup +0.1 ps at SS in func, capture and bist (``tap_desc[592]``
  into its edge register, through two hold buffers and four port delay cells, every
  one SLVT), +164.6 ps in shift; hold +3.7 ps at FF in every mode, +10.5 ps at SS in
  func and +7.1 ps at SS in shift.
* ``electrical``: one pin over the slew limit, ``output6282/A`` 0.3438 ns at SS and
  0.3234 ns at TT, in every mode. It is the output buffer of ``scan_out[33]``, whose
  pin stands over slice 1 on the north edge; the placer put its buffer in the west
  margin, 51 um from the pin, and ``wire11155`` (BUFx3, in the spine) drives it over
  203 um of route. On ``eco_trim``'s parasitics that wire read 234 ps at SS with a
  wire capacitance of 31.0 fF; after ``eco_slew``'s route of every wire from the guides
  it read 344 ps with 31.7 fF, so its resistance, not its length, moved, and the slew
  step before the route could not see it.
* Every other item passes: clocks (clock slew 59.3 ps at TT against 60, port skew
  25.5 ps at SS against 42), IR (VDD 0.97%, 6.10 mV; VSS 5.80 mV, at 658.3 mW), DRC on
  231 windows, LVS, routing, SDC, coverage (lines 99.2%, branches 94.7%) and mutants;
  cell area 5,864.9 um2.

After T13: the round ``eco_wire``
---------------------------------

A new round between ``eco_slew`` and ``eco_vt`` (``flow/eco_wire.tcl``) reads slew on
the extracted parasitics of ``eco_slew``'s route and takes each net over the limit at
SS. Its versions, each built from ``eco_slew``'s database of T13:

* Every net over 90% of the limit (6 nets, 13 repeaters 60 um apart), and only the
  changed nets routed again: the router stopped on a pin without access point
  (DRT-1231, the scan enable pin of a merge FIFO entry, a net the round had not
  touched), and with that net's wires removed too it ended with 77 violations. A route
  of every wire from the guides then stayed at 80 violations from its tenth to its
  twentieth iteration, and was stopped: shorts of the new repeaters' nets in the south
  and west margins and in the column channel between slices 2 and 4, where the slices
  leave 7 to 10 um.
* Only the nets over the limit (``net11153``), two repeaters 100 um apart at the
  emptiest place near their shares of the path, the changed nets routed alone: 13
  shorts on M6 along slice 1's lower edge, the same after both nets in them were routed
  again.
* A larger driver in place of repeaters: ``wire11155`` as BUFx16f reads 296 ps on the
  same parasitics (BUFx12f 297 ps, against 355 ps in this round's reading and 343.8 ps
  at sign-off). Routed alone, ``net11153`` left 16 shorts on M6 at 4 um steps under
  slice 1, unchanged after the seven nets named in them had lost their wires too (four
  routes). With the driver moved 8 um into the spine, 59 violations, 47 of them on
  ``net11153`` at 4 um steps along M4.

The committed round keeps the larger driver and routes every signal wire from the
guides, as ``eco_slew`` does. Routing the changed nets alone never came out clean on
this database.

T14: the build with ``eco_wire`` (flow ``09a06ea``)
---------------------------------------------------

``eco_wire`` on ``eco_slew``'s database of T13: ``net11153`` (203 um of route, 355 ps in
the round's reading) took ``wire11155`` from BUFx3 to BUFx16f (296 ps on the same
parasitics), and every signal wire was routed again from the guides, with 0 violations
after the route and 0 pins over the slew limit at SS; setup -1.2 ps and hold +3.1 ps in
its reading. ``eco_vt`` then made 29 clock leaves and 2 signal drivers SLVT for slew and
7 swaps for setup, took the outputs to 26.9 ps of setup at SS, made 508 slower swaps at
the port sinks for flat hold and left 39 under 3 ps, and ended at setup +0.6 ps and
hold +3.1 ps. Before its sign-off the top's ``slack`` and ``electrical`` rows left
``signoff/pending`` (commit ``ee76285``).

SIGNOFF PASS, 29 checks, not applicable: frozen, antenna, rebuilt, faults, record:

* Setup +0.8 ps at SS in func, capture and bist (``tap_desc[592]`` into its edge
  register), +177.1 ps in shift; +116.6 ps at FF. Hold +4.5 ps at FF in every mode (a
  chain's scan input), +15.2 ps at SS in func and +7.1 ps in shift.
* Slew: no pin over, worst 0.3024 ns at SS. Clock slew 59.9 ps at TT against 60, port
  skew 20.8 ps at SS on ``core_clk`` against 42.
* IR: VDD 0.97% (6.10 mV), VSS 0.92% (5.79 mV) at 658.3 mW.
* DRC on 231 of 1,152 windows, LVS, routing, SDC, constrained, exceptions pass; cell
  area 5,865.1 um2, 26,446 cells buffers and ties aside; mutants 28 of 30 and 19 of 20;
  coverage 99.2% of lines and 94.7% of branches.

S7: the slice's sign-off again, for the flat checks' inputs (its sign-off folder of S6
held no layout or SPEF any more): SIGNOFF PASS, 29 checks, every figure equal to the
record row.

K14, own checks on the T14 databases:

* Four-state netlist: 0 unknown values in 351 samples. SLVT 8.3% (3,124 of 37,652
  cells). Hold cells 7.58% of cell area (4,529 cells, 444.8 of 5,865.1 um2). Chains:
  232 flops in the longest of 160, 35,093 flops on chains. Channels: 9.94 um the
  widest. Skew on the top's own flops 47.2 ps on ``core_clk`` and 51.2 ps on
  ``scan_clk_0``.
* Shift simulation of the final netlists: 0 of 49,388 bits wrong in 160 chains.
  BIST simulation: no failing macro from random and from all-ones contents.
* Shift-mode IR drop on the final grid, full chains of random data at 1.25 times: top
  0.475% at 63.8 mW, slice 0.062% at 6.3 mW.
* Flat skew 77.3 ps on ``core_clk`` and on ``scan_clk_0``. Flat timing passes at SS in
  every mode (setup +11.4 ps, hold +15.2 ps; shift +119.2 / +7.1 ps). At FF one
  endpoint misses hold: ``cfg_data[12]`` into ``time_value[12]``, -0.24 ps in func,
  capture and bist and -2.07 ps in shift (+129.4 ps of setup). ``eco_vt`` read that
  sink at -2.3 ps flat in shift and could not step it: its hold buffers and OA21 are
  RVT already, and the port's input buffer is not among the cells it swaps. A delay
  cell needs a routed round.

V14: the views of the T14 database read back at each corner; the block's model places
and times 17 port groups and clocks, and its largest difference from the routed layout
is ``rpt_last`` against ``core_clk``, +203.1 ps at SS, +153.4 ps at TT and +124.8 ps at
FF.

Not run on the T14 databases: the slice's own level checks (its databases are those of
K6) and the release run.

A clean build (``make THREADS=12 VIEW_STAGE=final`` of both levels in a fresh clone at
``be740ca`` with an empty build folder) ran beside these runs and was stopped at the
top's ``eco_trim``, 5 h 13 min after it started, so that the pass could land. The
slice's final DEF came out equal to the signed-off slice's (same MD5). The top's did
not: its stage reports equal those of the T14 database through placement and the
clock tree, and differ from global routing on (setup after ``groute``'s repair
-30.5 ps against -18.8 ps, after ``route`` -45.2 against -48.1 ps, after ``eco_last``
-21.8 against -30.7 ps). The T14 database's stages up to ``eco_trim`` were built in
earlier passes; the cause of the difference was not looked for in this pass. A release
built from empty therefore gives a different top, which needs a sign-off of its own.
