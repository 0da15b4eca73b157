# Gyrolite-MBA

Gyrolite-MBA finds the flows behind microbursts on one 3.2 Tb/s egress pipe of a
51.2 Tb/s switch. It taps every enqueue and dequeue of the pipe's eight 400GbE ports,
keeps a time-sliced count-min sketch of bytes per flow for each queue, and flags each
dequeued packet whose flow holds more than a set share of its queue, 12 cycles after the
dequeue. Flagged packets are also reported as 128-bit culprit records. The block is
hardened in ASAP7 at 1.190 GHz (840 ps) as a top level, `gyrolite_mba`, with eight copies
of a hardened port slice, `port_slice`, and 64 register-file macros.

![Top level after routing in the fourth pass, cells by unit](runs/pictures/gyrolite_mba_final.png)

The design is **not signed off**. The slice signs off at its locked outline (SIGNOFF
PASS, 28 checks [S3]). The top's fourth pass, at its locked outline, passes every
sign-off check but `slack`, `clocks` and `electrical` [S4], whose misses stand in
`signoff/pending` with those of the project's own flat timing and skew checks [K4].

## RTL freeze

The RTL is frozen as of commit `9a57307`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message. One change
has followed: the report channel's ready is registered behind a one-beat skid register
(commit `c1b4f31`), because `rpt_ready` reached 640 endpoints combinationally (setup
-117.1 ps at SS in the second full pass's sign-off, top built at `a66d517`; its worst setup on the synthesized netlist went from 100.7 to 198.2 ps, ideal clocks, at `c1b4f31`).

## Targets and results

Each figure names its run in brackets. Paths that touch a register file are estimates,
because the register file has only a typical timing view, and so are the power and IR
figures.

| Run | What ran | Commit |
|---|---|---|
| S3 | `signoff run signoff/port_slice.toml --record` (SIGNOFF PASS), on the third pass's slice | configuration at `fe6b457`; slice built with the flow of `fe4ebd0` through the func ECO round and of `a9ce8e1` for its setup round and views |
| K3 | `make check-*-port_slice` on that slice's final database | `100ae6e` (utilization at `97b2b1e`) |
| M3 | `signoff run signoff/gyrolite_mba.toml --only lock,design,bench,mutants,coverage` | `c1b4f31` |
| S4 | `signoff run signoff/gyrolite_mba.toml --record` on the fourth pass's top (run record of the fourth full pass) | top built with the flow of `1df4976`, its finish stage and GDS at `56da7b9`; configuration at ``a1c11dc`` |
| K4 | `make -k VIEW_STAGE=final checks checks-final` on the fourth pass's databases, with the flat checks on sign-off's netlists and SPEF | `f5636af`, on the top's database before the finish stage's supply fix |
| P3 | `signoff run signoff/gyrolite_mba.toml --only layout,decks,timing` on the third pass's top (run record of the third full pass) | `96c3b07` |
| V4 | `make -k VIEW_STAGE=final views-read` on the fourth pass's views of both levels | `f5636af` |

| Target | Limit | port_slice | gyrolite_mba |
|---|---|---|---|
| Throughput per port | at least 595 Mpps | 595.24 Mpps [S3] | 595.24 Mpps [S4] |
| Flag latency | at most 14 cycles | 12 [S3] | 12 [S4] |
| Setup at SS, worst mode | 0 | +20.0 ps [S3] | -21.1 ps func, capture and bist (`cfg_data` into the config decoder, 128 endpoints); +140.0 ps shift [S4] |
| Hold, worst corner and mode | 0 | +9.2 ps (FF) [S3] | -5.7 ps func (FF, the slices' record outputs into the merge FIFOs), -5.2 ps shift (FF) [S4] |
| Flat timing, every mode at SS and FF | passes | (at the top) | setup -16.9 ps, hold -47.8 ps func at SS; shift hold -22.7 ps at FF [K4] |
| SLVT share | at most 25% | 6.3% [K3] | 5.1% [K4] |
| Static IR drop at 1.0 times power | 0.3% slice, 2.1% top | 0.27% (1.70 mV) at 79.7 mW [S3] | 0.92% (5.82 mV) at 656.3 mW [S4] |
| Skew on core_clk, and on each stagger group in shift | at most 100 ps | 19.2 ps, 19.2 ps [K3] | 75.5 ps, 118.7 ps on the top's own flops; 108.3 ps, 126.9 ps flat [K4] |
| Hold buffers | under 8% of cell area | 1.37% [K3] | 5.00% (3,332 cells) [K4] |
| Scan chain length | at most 256 flops | 219, on 16 chains [K3] | 242, on 160 chains through the block [K4] |
| Cells after routing | estimate 22,000 and 15,000 | 22,143 [S3] | 35,483 [S4] |
| Outline | locked die area | 106.272 x 102.33 um, 10,874.8 um2 (locked 10,760 to 10,875), 52.7% utilization [K3] | 470.88 x 235.44 um, 110,864 um2 (locked 109,750 to 110,865) [S4] |
| Static IR drop in shift at 1.25 times power | 0.3% slice, 2.1% top | 0.062% at 6.3 mW [K4] | 0.324% at 60.7 mW [K4] |
| DRC, LVS, routing | clean | pass [S3] | pass, DRC on 231 of 1,152 windows [S4] |
| Shift simulation of the final netlists | passes | (at the top) | 0 of 52,588 bits wrong in 160 chains [K4] |
| BIST simulation of the final netlists | passes | (at the top) | passes from random and all ones [K4] |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 [S3] | 28 of 30, 18 of 20 [S4] |
| Coverage, lines and branches | 90% | 100%, 100% [S3] | 99.2%, 94.7% [S4] |

`ROWS` is 4, which gives the 64 macros. The top is larger than its first estimate of
15,000 cells, mostly because of the eight four-record FIFOs of the merge (4,096 flops),
so its planned size is corrected to about 28,000 cells before repair in the floorplan
note.

### Closed in the third and fourth passes

* The slice at its locked outline: SIGNOFF PASS [S3], and every own check of the slice passes [K3].
* The report channel's `rpt_ready` no longer reaches the merge (RTL change above, with
  bench cases for ready toggling, a 290-cycle stall with exact drop counts, a read under
  the stall and ready in the first cycle after each reset).
* The top's grid: M9 from one command with every strap checked by query, bumps
  alternating by position, and the slice's abstract with one supply pin a rail and a port
  for each of eight bands. Sign-off's `grid`, `ir`, `drc` and `lvs` pass [S4].
* The top's tree: the strip balanced with the spine and the descriptor ports' hold in
  SLVT delay cells. The top's skew on `core_clk` is 75.5 ps [K4], against 141.2 ps in the
  third pass (`checks/skew.tcl` on its routed database at `910f095`);
  hold cells are 5.00% of cell area [K4], against 8.47% in the third pass (its flow's
  report at `96c3b07`). The flops' clock arrival after detailed route is 502.6 to
  581.9 ps at SS (fourth pass flow report at `1df4976`), against 532.7 to 673.8 ps in the
  third (`96c3b07`).
* The shift-mode paths, the `tdo` flop, and the shift and BIST simulations, four-state,
  chains, SLVT and shift IR on the final netlists [K4].

### Open

* Setup of -21.1 ps at `cfg_data` and hold of -5.7 ps (FF) from the slices' record outputs
  into the merge FIFOs, left by the last ECO round [S4]. Another round on the final
  database is the next step.
* Flat timing and flat skew [K4]: func hold -47.8 ps at SS and -46.0 ps at FF, func
  setup -16.9 ps at SS, shift hold -22.7 ps at FF; skew 108.3 ps on `core_clk` and
  126.9 ps on `scan_clk_0`. Flat hold reads about 46 ps worse than the top alone [S4] on
  the slices' outputs. The cause is not yet traced; the slice's timing view, which counts
  its outputs from the mean insertion, is the first suspect.
* Sign-off's `clocks`: the descriptor edge registers up to 47.2 ps from the mean at SS
  (42 ps allowed) and 86.5 ps of clock slew at TT at the test access port's leaves
  (60 ps allowed) [S4]; the skew of `scan_clk_0` in shift, 118.7 ps [K4].
* Sign-off's `electrical`: 339 pins over the 0.32 ns slew limit at SS, worst 0.566 ns [S4].
* The mutant survivors at the top [S4] (run record of the third mutant pass); the March
  test's polarity is unchecked by the bench. The pad via test of the floorplan's grid
  check still passes with one via left under a pad (design review row D6).
* The views read back on the fourth pass's databases pass [V4], but the top's timing
  model reads `rpt_last` 203.6 ps later than its layout at SS [V4], which is not yet
  explained. The release waits for the top's closure.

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
