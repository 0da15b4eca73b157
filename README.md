# Gyrolite-MBA

Gyrolite-MBA finds the flows behind microbursts on one 3.2 Tb/s egress pipe of a
51.2 Tb/s switch. It taps every enqueue and dequeue of the pipe's eight 400GbE ports,
keeps a time-sliced count-min sketch of bytes per flow for each queue, and flags each
dequeued packet whose flow holds more than a set share of its queue, 12 cycles after the
dequeue. Flagged packets are also reported as 128-bit culprit records. The block is
hardened in ASAP7 at 1.190 GHz (840 ps) as a top level, `gyrolite_mba`, with eight copies
of a hardened port slice, `port_slice`, and 64 register-file macros.

![Top level after the clock tree in the third pass, cells by unit](runs/pictures/gyrolite_mba_cts.png)

The design is **not signed off**. The slice signs off at its locked outline (SIGNOFF
PASS, 28 checks [S3]). The top has not yet been through a full sign-off at
its new outline: its last complete pass is the second, whose misses stand in
`signoff/pending`, and the third pass's top reached the stages given below.

## RTL freeze

The RTL is frozen as of commit `9a57307`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message. One change
has followed: the report channel's ready is registered behind a one-beat skid register
(commit `c1b4f31`), because `rpt_ready` reached 640 endpoints combinationally (setup
-117.1 ps at SS [S2]; its worst setup on the synthesized netlist went from 100.7 to 198.2 ps, ideal clocks, at `c1b4f31`).

## Targets and results

Each figure names its run in brackets. Paths that touch a register file are estimates,
because the register file has only a typical timing view, and so are the power and IR
figures.

| Run | What ran | Commit |
|---|---|---|
| S3 | `signoff run signoff/port_slice.toml --record` (SIGNOFF PASS), on the third pass's slice | configuration at `fe6b457`; slice built with the flow of `fe4ebd0` through the func ECO round and of `a9ce8e1` for its setup round and views |
| K3 | `make check-*-port_slice` on that slice's final database | `100ae6e` (utilization at `97b2b1e`) |
| M3 | `signoff run signoff/gyrolite_mba.toml --only lock,design,bench,mutants,coverage` | `c1b4f31` |
| T3 | the third pass's top, the flow's own reports on extraction (run record of the third full pass); `checks/skew.tcl` on its routed database | placement and tree at `100ae6e`, global route onward at `96c3b07`; skew at `910f095` |
| I3 | the flow's drop solver at sign-off's resistances and 656 mW on the placed top (run record of the top grid at sign-off's power) | `ce172d0` |
| S2 | the second full pass: `signoff run` of the top in all four modes and the own checks (run record of the second full pass) | top built at `a66d517`, slice at `3941034` |

| Target | Limit | port_slice | gyrolite_mba |
|---|---|---|---|
| Throughput per port | at least 595 Mpps | 595.24 Mpps [S3] | 595.24 Mpps [M3] |
| Flag latency | at most 14 cycles | 12 [S3] | 12 [M3] |
| Setup at SS, worst mode | 0 | +20.0 ps [S3] | -117.1 ps func, capture and bist; -111.5 ps shift; -272.3 ps at `tdo` in shift [S2]. Third pass after the func ECO round: -40.1 ps func, at the descriptor ports; +234.2 ps shift after the shift round [T3] |
| Hold, worst corner and mode | 0 | +9.2 ps (FF) [S3] | +0.3 ps func (FF), -88.9 ps shift (SS) [S2]. Third pass: -19.4 ps func (FF), -21.3 ps shift [T3] |
| SLVT share | at most 25% | 6.3% [K3] | 7.2% [S2] |
| Static IR drop at 1.0 times power | 0.3% slice, 2.1% top | 0.27% (1.70 mV) at 79.7 mW [S3] | not measured by sign-off: its feed points lay on M9 straps that the routed grid lacked [S2]; 0.97% VDD, 1.31% VSS on the third pass's grid, estimate [I3] |
| Skew on core_clk, and on each stagger group in shift | at most 100 ps | 19.2 ps, 19.2 ps [K3] | 104.2 ps, 173.7 ps on the top's own flops; 172.7 ps, 242.3 ps flat [S2]. Third pass routed: 141.2 ps, 150.3 ps on the top's own flops [T3] |
| Hold buffers | under 8% of cell area | 1.37% [K3] | 8.64% [S2]; 6.90% after the third pass's func ECO round [T3] |
| Scan chain length | at most 256 flops | 219, on 16 chains [K3] | 226, on 160 chains through the block [S2] |
| Cells after routing | estimate 22,000 and 15,000 | 22,143 [S3] | 37,787 [S2] |
| Outline | locked die area | 106.272 x 102.33 um, 10,874.8 um2 (locked 10,760 to 10,875), 52.7% utilization [K3] | 470.88 x 235.44 um [T3] (476.28 x 238.14 um [S2]) |
| Static IR drop in shift at 1.25 times power | 0.3% slice, 2.1% top | 0.057% at 6.2 mW [S2] | 1.045% at 62.0 mW, feed points off the routed straps counted as fed [S2] |
| DRC, LVS, routing | clean | pass [S3] | pass, DRC on 231 of 1,152 windows [S2]; third pass routed with 0 router violations [T3] |
| Shift simulation of the final netlists | passes | (at the top) | 0 of 47,534 bits wrong in 160 chains [S2] |
| BIST simulation of the final netlists | passes | (at the top) | passes from random and all ones [S2] |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 [S3] | 28 of 30, 18 of 20 [M3] |
| Coverage, lines and branches | 90% | 100%, 100% [S3] | 99.2%, 94.7% [M3] |

`ROWS` is 4, which gives the 64 macros. The top is larger than its first estimate of
15,000 cells, mostly because of the eight four-record FIFOs of the merge (4,096 flops),
so its planned size is corrected to about 28,000 cells before repair in the floorplan
note.

### Closed in the third pass

* The slice at its locked outline: SIGNOFF PASS [S3], and every own check of the slice passes [K3]
  (four-state RTL and netlist, SLVT, hold-buffer area, chains, outline and utilization,
  skew in func and shift).
* The report channel's `rpt_ready` no longer reaches the merge (RTL change above, with
  bench cases for ready toggling, a 290-cycle stall with exact drop counts, a read under
  the stall and ready in the first cycle after each reset).
* The cross-group functional paths in shift are timed at the groups' own edges, and the
  `tdo` flop no longer ends its chain: shift setup +234.2 ps [T3], against -111.5 ps and -272.3 ps at `tdo` [S2].
* The M9 straps that pdngen left out without a message, the grid check by query, and
  feed points generated from the bump map alone.
* The clock plan's cause: the slice's views carried a driving cell on `clk`, a latency arc
  of 216 ps against 174 ps flat at SS (run record of the clock alignment, on the second
  pass's databases at `1f88f40`).

### Open

* The top has no sign-off run at its new outline: the third pass's top [T3] was in its
  last setup ECO round at the end of this session. Its figures in the table are the
  flow's own, and `signoff/pending` gives them beside the second pass's sign-off
  figures [S2].
* The top's skew over all its flops, 141.2 ps [T3], exceeds 100 ps by the lead of the
  strip's edge registers (about 95 ps ahead of the spine's mean at SS), which the
  descriptor ports' hold needs at an insertion of about 640 ps at SS. A shorter
  insertion is the next step.
* The top's IR drop at sign-off's power, 0.97% and 1.31% [I3], rests on the slice's
  abstract with eight supply pins a rail, whose Liberty, DEF and GDS keep one (design
  review row D4), and on the flow's solver only.
* The descriptor ports' hold and setup share a window of about 140 ps at SS (design
  review row D3): they take two to four hold buffers a bit, and setup there is -40.1 ps
  after the func ECO round [T3].
* Three mutant survivors at the top [M3], none visible at the ports (run record of the
  third mutant pass); the March test's polarity is unchecked by the bench.
* The project's check cases for the skew script fail on their own constraints (the
  constraint reader rejects the cases' unconstrained data pins), so that script is not
  shown failing on a bad input (`make checks-cases` at `97b2b1e`, 10 of 12 cases as
  expected; `check_cases_skew` in `signoff/pending`).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (see below) |
| `make port_slice-place`, `make gyrolite_mba-place` | Synthesis, floorplan and placement of a level |
| `make LEVEL-gds` | Scan stitching, clock tree, routing, the ECO rounds, fill and GDS |
| `make VIEW_STAGE=final LEVEL-views` | Hand-off views from the routed level: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, SDC for each mode, the mean clock insertion for each corner |
| `make views` | Both levels' views, then `views-read`, which places each block from its views in a test design and compares their port timing with the routed level's |
| `make pictures` | The placement of each level by RTL unit into `runs/pictures/` (`PICTURE_STAGE=cts` for the database after the tree) |
| `make LEVEL-ir` | IR drop of the placed level from its bumps or pins |
| `make power-sources` | The top's bump points for sign-off, `signoff/gyrolite_mba.sources.toml` |
| `make signoff` | Every level to GDS and views, then `signoff run` of each level and the project's own checks |
| `make checks`, `make checks-final` | The project's own sign-off scripts on the final databases |
| `make model-check` | The reference model's unit tests and the freshness of the generated cases |

`make test` runs, in this order: the model's unit tests; `signoff run --only
lock,design,bench,mutants,coverage` at both levels; the slice's flow through placement and the
top's synthesis; the floorplan and scan check on the placed slice and on broken copies of
it; and `signoff run --early` on the placed slice and on the top's netlist. It closes with
a count of passed and failed steps.

The tools it needs are Yosys with `read_slang` (0.69+post), OpenROAD (26Q2) with
OpenSTA (3.1.0), Verilator (5.046), Icarus Verilog (13.0), KLayout (0.30.8) and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), as installed on the build machine, and
the sign-off command `signoff` (1.6d), which judges every level and is the project's
sign-off: only its SIGNOFF PASS signs a level off. Python
3.11 with pytest runs the model's tests. `.ci/run` installs pytest and checks that the rest
is present.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/`, `common/` wrappers, `gyrolite_pkg.sv` |
| `tb/` | The top-level testbench and the register-file model |
| `model/` | The reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for `func`, `shift`, `capture` and `bist` at both levels |
| `flow/` | Synthesis, floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `checks/` | The project's own sign-off scripts, for what `signoff` does not measure |
| `signoff/` | Sign-off configurations, the locked limits, the bump points and the pending list |
| `doc/` | Specification, interface, floorplan and clocking, design review, integration |
| `runs/` | The run table, run records, sign-off figures and layout pictures |
| `tests/` | Generated cases, the model's tests, the floorplan check and the CI script |
