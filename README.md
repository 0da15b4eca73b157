# Gyrolite-MBA

Gyrolite-MBA finds the flows behind microbursts on one 3.2 Tb/s egress pipe of a
51.2 Tb/s switch. It taps every enqueue and dequeue of the pipe's eight 400GbE ports,
keeps a time-sliced count-min sketch of bytes per flow for each queue, and flags each
dequeued packet whose flow holds at least a set share of its queue, 12 cycles after the
dequeue. Flagged packets are also reported as 128-bit culprit records. The block is
hardened in ASAP7 at 1.190 GHz (840 ps) as a top level, `gyrolite_mba`, with eight copies
of a hardened port slice, `port_slice`, and 64 register-file macros.

![Top level after routing in the sixteenth pass (T30), at the current RTL, cells by unit](runs/pictures/gyrolite_mba_final.png)

The top signs off at the current RTL: SIGNOFF PASS, 29 checks [TS30 at `74b5aa2`].
Three faults of its RTL were repaired in the thirteenth pass, each with a bench test
that failed before the repair [B1 at `4d557a2` and `f055bd2`]: the merge's column
weights follow the ports that have records waiting (`328c148`), the merge and the
slices' bits of `STATUS` take the four-stage report reset, so that no record from
before a short `rst_n` pulse leaves after it (`460b8ea`), and Test-Logic-Reset reached
with `tms` clears `BIST_CTRL` (`f055bd2`). The top's build ends in three rounds on the
routed database that read the parasitics for each corner, as sign-off does: `eco_drive`
(slew, hold and the clock leaves' slew at TT, every wire routed again from the guides,
threshold swaps for setup after the route), `eco_leaf` (a clock leaf that the route
took over the slew target at TT is routed again alone) and `eco_hold` (threshold swaps
for hold) (run records of the fifteenth and sixteenth passes). Every ECO round of both
levels is a stage of the build (`flow/backend.mk`), so the layout needs no ECO script or
metal patch outside it, and the tree holds none. Setup is +3.4 ps at SS,
hold +5.1 ps at FF, and the worst register clock pin reads 54.0 ps at TT against 60
[TS30 at `74b5aa2`]. The project's own checks pass, the shift and BIST simulations of
the final netlist included, but for the flat ones: flat timing misses hold by 1.5 ps at
FF in shift at one descriptor edge register, `edge_desc_q[581]`, and the flat skew
misses as given below [K30 at `74b5aa2`].
The slice's RTL did not change, and the slice signs off on its databases of the
thirteenth pass (SIGNOFF PASS, 28 checks [S11 at `85e9006`]; built from an empty folder [S10 at `94a4530`]).

The skew checks count every clock sink, the register files' clock pins included. The
slice's sinks span 71.5 ps at SS in func and in shift against 100 (20.6 ps over flops
alone) [KS10 at `7ed5712`]. The flat window over every sink of the block misses the limit:
120.8 ps on `core_clk` and 135.3 ps on `scan_clk_0` in shift at SS, against 100 (70.5
and 85.0 ps over flops alone) [K30 at `74b5aa2`]. The register files of the slices are the earliest sinks, about 51 ps ahead
of their slice's flops [KS10 at `7ed5712`] (see Open).

The top's flow repeated byte for byte at the same commits and thread count from `cts`
to the GDS [D2 at `beec0fb`, D3 at `67de80f`, D4 at `43ea742`]. The slice built again
from its placement at `cf60686` has the same final DEF (header aside), SPEF (date aside)
and views as the slice of S10, and byte-equal databases up to the clock tree; from
`groute` on its databases differ in their bytes [D5 at `cf60686`]. The top now builds at
14 threads and the slice at 8 (`94a4530`). There is no release: the release run,
one `make signoff RELEASE=1` from an empty build folder, has not been made (see Open).

## RTL freeze

The RTL is frozen as of commit `9a57307`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message. Four changes
have followed, all at the top:

| Commit | Change | Reason |
|---|---|---|
| `c1b4f31` | The report channel's ready is registered behind a one-beat skid register | `rpt_ready` reached 640 endpoints combinationally (setup -117.1 ps at SS in the second full pass's sign-off, top built at `a66d517`; its worst setup on the synthesized netlist went from 100.7 to 198.2 ps, ideal clocks, at `c1b4f31`) |
| `328c148` | The merge's column weights follow the busy ports east of each column | Failing test `merge_share`: ports 0 and 7 got 500 and 1,500 records in 4,000 cycles |
| `460b8ea` | The merge and the slices' bits of `STATUS` take the four-stage report reset | Failing test `reset_pulse`: a record from before a 100 ps `rst_n` pulse left 6 cycles after it |
| `f055bd2` | The edge that enters Test-Logic-Reset clears `BIST_CTRL` | Failing test `tap_tms_reset`: `STATUS.bist_active` stayed 1 after Test-Logic-Reset by `tms` |

## Targets and results

Each figure names its run and that run's commit in brackets; the run table below says
what each run was. Paths that touch a register file are estimates,
because the register file has only a typical timing view, and so are the power and IR
figures. The top's figures named T30, TS30 and K30 are of the current RTL and its signed-off
layout; those named T21 or K21 are of the RTL before the thirteenth pass's repairs.

| Run | What ran | Commit |
|---|---|---|
| T31 | Trial, not kept: `eco_hold` with a 7.5 ps hold floor in shift on T30's `eco_leaf` database, 14 threads, to the GDS (68 swaps, 18 shift paths left under the floor); reverted at `17cf6a9`, T30's databases put back, not signed off (run record of the sixteenth pass) | `c10afad` |
| T30 | T29's `eco_drive` database taken on by the new round `eco_leaf`, then `eco_hold`, the finish and the GDS, 14 threads (`make VIEW_STAGE=final gyrolite_mba-gds`, the slice's databases held) (run record of the sixteenth pass) | `74b5aa2` |
| TS30 | `signoff run signoff/gyrolite_mba.toml -j 10 --record` on T30 (SIGNOFF PASS, 29 checks); its row is in runs/signoff.csv | `74b5aa2` |
| K30 | Own checks on T30: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim` (its first build stopped on an internal compiler error, a bus error in cc1plus, and passed when run again), and `check-flat-timing`, `check-flat-skew` and `check-shift-ir-gyrolite_mba` on TS30's and S11's sign-off netlists and SPEF | `74b5aa2` |
| V30 | `make VIEW_STAGE=final gyrolite_mba-views`, `views-read` of both levels and `make integration-tables VIEWS_RUN=V30 SLICE_VIEWS_RUN=V30` on the views written from the T30 database and the slice's views of its thirteenth-pass databases | `74b5aa2` |
| TS29 | `signoff run signoff/gyrolite_mba.toml -j 10 --record` on T29 (SIGNOFF FAIL: `clocks`, 22 pins over 60 ps at TT up to 66.5 ps, all on one leaf; 28 passed); the row it wrote in runs/signoff.csv was not kept | `5428b23` |
| K29 | Own checks on T29, as K30 (all pass but the flat ones: flat timing at FF hold -2.8 ps in func, -4.9 ps in shift, at `edge_desc_q[329]`; flat skew 120.8 and 135.3 ps) | `5428b23` |
| T29 | `eco_drive` with the 310 ps slew target and the split driver from T24's `eco_vt` database, then `eco_hold`, the finish and the GDS, 14 threads (run record of the sixteenth pass) | `a6084f0`, `eco_hold` at `5428b23` |
| T28 | The new last round `eco_hold` on T27's `eco_drive` database, then the finish and the GDS, 5 threads (`make VIEW_STAGE=final gyrolite_mba-gds`, the slice's databases held) (run record of the fifteenth pass) | `3d89073` |
| TS28 | `signoff run signoff/gyrolite_mba.toml -j 9 --record` on T28 (SIGNOFF FAIL: `routing`, `drc`, `lvs` and `electrical`; 25 passed, `slack` and `clocks` among them; the row it wrote in runs/signoff.csv was not kept) | `3d89073` |
| K28 | Own checks on T28: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, and `check-flat-skew`, `check-flat-timing` and `check-shift-ir-gyrolite_mba` on TS28's and S11's sign-off netlists and SPEF | `3d89073` |
| T27 | `eco_drive` from T24's `eco_vt` database with the clock leaf splits and the setup swaps after the route, 14 threads, to the GDS; its sign-off was stopped for T28 (run record of the fifteenth pass) | `e00cdf9` |
| T26 | `eco_drive` as T27 with every leaf over the target split, stopped after its route (setup -14.6 ps in the flow's reading) | `c8643fa` |
| KF25 | `make check-flat-skew` on TS25's and S11's sign-off netlists and SPEF | `6c7f445` |
| K25 | Own checks on T25: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim` (all pass) | `6c7f445` |
| TS25 | `signoff run signoff/gyrolite_mba.toml -j 10 --record` on T25 (SIGNOFF FAIL: `slack`, setup -1.1 ps at `tap_desc[766]`, and `clocks`, 13 pins over 60 ps at TT up to 71.1 ps; 27 passed); the row it wrote in runs/signoff.csv was not kept | `6c7f445` |
| T25 | `eco_drive` from T24's `eco_vt` database, drivers legalized alone and every wire routed from the guides, 14 threads, to the GDS (run record of the fifteenth pass) | `6c7f445` |
| T24 | The top's build of T23 taken on from `eco_close` to `eco_vt`, 14 threads (`make VIEW_STAGE=final gyrolite_mba-gds`, the slice's databases held); `eco_wire` with the detour step at `b6f352c`; `eco_drive` stopped twice (DRT-1231 at `40bfdbf`, 85 violations at `3daed08`) and was started again at `390243e` (run record of the fourteenth pass) | `85e9006` to `390243e` |
| S11 | `signoff run signoff/port_slice.toml -j 4 --record` (SIGNOFF PASS, 28 checks, the record's 17 figures written, not compared) on the slice's databases of the thirteenth pass, whose stamps all match the current flow | `85e9006` |
| T23 | The top built at the current RTL from synthesis, 14 threads (`make VIEW_STAGE=final gyrolite_mba-gds`, the slice's databases held); `groute` stopped twice on repair buffers at north-edge pins over a slice (DPL-0036), a layout with port buffers beside the slices was stopped after `route` for its late spine tree, and with the port nets over the slices kept from repair it reached `eco_setup`, setup -32.3 ps and hold -1.0 ps in the flow's reading (run record of the thirteenth pass) | `1cd6f96` (stages before `stitch` at `f055bd2`) |
| D5 | The slice's stages from `stitch` built a second time in a fresh clone, 8 threads, from the main build's placement, beside the top's build; compared with S10's databases, then copied into the main build (run record of the thirteenth pass) | `cf60686` |
| KS10 | The slice's own checks on the S10 databases: `check-fourstate-netlist`, `check-slvt`, `check-hold-buffers`, `check-chains`, `check-utilization-channels`, `check-skew-func` and `check-skew-shift` (`-port_slice`), the skew over every clock sink | `7ed5712` |
| S10 | `signoff run signoff/port_slice.toml` (SIGNOFF PASS, 29 checks, the record compared with the slice's row) on the slice built from an empty build folder at 8 threads | `94a4530` (slice flow as at `53ee9da`) |
| F1 | `signoff run signoff/gyrolite_mba.toml --only lock,design,bench,mutants,coverage` at the repaired RTL (PARTIAL: the 5 groups run pass) | `f055bd2` |
| B1 | The bench built with Verilator (sign-off's flags) on the RTL of `53ee9da` and on the repaired RTL: the `backpressure`, `reset_core` and `reset_tap` runs and the three new tests alone fail on the first and pass on the second, the other runs pass on both | `4d557a2`, `f055bd2` |
| T21R | `signoff run signoff/gyrolite_mba.toml --release` on the T21 databases as rebuilt at `43ea742` (SIGNOFF PASS, 30 checks, `record` compared with T21's row, `levels` with the slice's sign-off run in its folder); sign-off's release bars on a build that did not start from an empty folder, so not the release run | `2c069f5` |
| V21 | `make VIEW_STAGE=final gyrolite_mba-views` and `views-read-gyrolite_mba-*` on the views written from the T21 database (rebuilt at `43ea742`, byte-equal to T21's) | `43ea742` |
| T22 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF PASS, 29 checks) on a build whose `eco_drive` also stepped the input ports' sinks for flat hold; its flat check (K22) read `edge_desc_q[612]` at -2.4 ps at FF in shift, so the step was reverted and the build not kept (run record of the twelfth pass) | `c5413dc` |
| K21 | Own checks on the T21 databases: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, `check-shift-ir-gyrolite_mba`, and `check-flat-timing` and `check-flat-skew` on T21's and S7's sign-off netlists and SPEF (flat timing fails in shift at FF, -0.37 ps) | `5a4ff3e` |
| T21 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF PASS, 29 checks) on the main build with the last round `eco_drive`; its row is in runs/signoff.csv (run record of the twelfth pass) | `5a4ff3e` |
| D4 | Both builds taken on at the same commits, 8 threads each, compared stage by stage from `eco_wire` to the GDS at `7f5cddc` and from `eco_vt` at `5a4ff3e` and `43ea742` (run record of the twelfth pass) | `7f5cddc`, `5a4ff3e`, `43ea742` |
| K20 | The same own checks on the T20 databases (flat timing fails in shift at FF, -0.17 ps at `flag_share[9]`) | `7f5cddc` |
| T20 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF FAIL: `electrical`, 7 slew pins up to 0.345 ns; `slack`, hold -0.17 ps at FF in shift; 27 passed, `clocks` among them) on the main build with the receiving leaves sized in `eco_wire`; its row was not kept (run record of the twelfth pass) | `7f5cddc` |
| T19 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF FAIL: `clocks`, 12 pins up to 61.7 ps at TT; 28 passed) on the main build at the repeatable flow, with `eco_wire` moving far `core_clk` sinks and `eco_vt` stepping donor leaves slower; the row it wrote in runs/signoff.csv was not kept (run record of the eleventh pass) | `67de80f` |
| K19 | Own checks on the T19 databases: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, `check-shift-ir-gyrolite_mba`, and `check-flat-timing` and `check-flat-skew` on T19's and S7's sign-off netlists and SPEF (flat timing fails in shift at FF, -1.5 ps) | `67de80f` |
| T18 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF FAIL: `clocks`, 15 pins up to 64.3 ps at TT; 28 passed) on the main build at the repeatable flow of `64b60f9`, built from `cts`; its row was not kept (run record of the eleventh pass) | flow of `64b60f9`, sign-off at `8f598cc` |
| D3 | Both builds taken on at the same commits, 8 threads each, compared stage by stage from `eco_last` to the GDS, at the flow of `64b60f9` and again from `eco_wire` at `f41da52` and `67de80f` (run record of the eleventh pass) | `fc48639` to `67de80f` |
| D2 | The top's `cts` stage without `optimize_mirroring`, run twice from the main build's `stitch.odb` (make and a scratch copy, 8 threads); a scratch copy writing a DEF after each step, run twice at 4 threads; and both builds taken on from `cts`, 8 threads each, compared stage by stage through `eco_si` (run record of the tenth pass) | `64b60f9`; the step DEFs at `6485a83`; the builds at `beec0fb` |
| T17 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF PASS, 29 checks) on the top built again from `eco_wire` with its far-sink move and `eco_vt`'s capturing flop step, from T15's `eco_slew` database; its row is in runs/signoff.csv (run record of the tenth pass) | `a04174e` |
| T17R | `signoff run signoff/gyrolite_mba.toml --release` on the T17 databases (SIGNOFF PASS, 30 checks, `record` compared with T17's row, `levels` with S8's slice run); sign-off's release bars on a build that did not start from an empty folder, so not the release run | `6485a83` |
| T16 | `signoff run signoff/gyrolite_mba.toml` on the same build before `eco_vt`'s capturing flop step; stopped once `slack` had failed (setup -0.9 ps), before DRC ended, so no record (run record of the tenth pass) | `81f5013` |
| K17 | Own checks on the T17 databases: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, `check-shift-ir-gyrolite_mba`, and `check-flat-timing` and `check-flat-skew` on T17's and S7's sign-off netlists and SPEF | `a04174e` |
| V17 | `make views-read-gyrolite_mba-*` on the views written from the T17 database | `a04174e` |
| R2 | `signoff run signoff/gyrolite_mba.toml` (no record; SIGNOFF FAIL on `slack`, stopped before DRC and mutants ended) on the second build: R1's clone taken on from `eco_wire` (run record of the tenth pass) | stages to `eco_slew` as R1, from `eco_wire` at `81f5013`, `eco_vt` on at `a04174e`; sign-off at `3319083` |
| S9 | `signoff run signoff/port_slice.toml` (SIGNOFF PASS, 29 checks) on the second build's slice, built from an empty build folder at `be740ca` | `81f5013` |
| T15 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF PASS, 29 checks) on the top built with `eco_wire`'s port step and clock leaves and `eco_vt`'s flop swaps, from T14's `eco_slew` database; its row is in runs/signoff.csv (run record of the ninth pass) | `534bf3a` |
| T15R | `signoff run signoff/gyrolite_mba.toml --release` on the T15 databases (SIGNOFF PASS, 30 checks, `record` compared with T15's row); sign-off's release bars on a build that did not start from an empty folder, so not the release run | `92febe3` |
| S8 | `signoff run signoff/port_slice.toml --release` on the slice's databases of S6 (SIGNOFF PASS, 29 checks, `record` compared with S5's row) | `92febe3` |
| K15 | Own checks on the T15 databases: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, `check-shift-ir-gyrolite_mba`, and `check-flat-timing` and `check-flat-skew` on T15's and S7's sign-off netlists and SPEF | `534bf3a` |
| V15 | `make views-read-gyrolite_mba-*` on the views written from the T15 database | `534bf3a` |
| R1 | `signoff run signoff/gyrolite_mba.toml` (no record; SIGNOFF FAIL: `clocks`, and `levels` and `record` for want of a slice run in its folder) on the second build: a fresh clone built from an empty build folder at `be740ca` up to the top's `eco_last`, and continued at `4711536`/`534bf3a` from `eco_trim` on (run record of the ninth pass) | stages to `eco_last` at `be740ca`, from `eco_trim` at `534bf3a` |
| D1 | The top's `cts` stage run four more times from the main build's `stitch.odb` at 12 threads, two of them with `optimize_mirroring` on one thread, and each database written as DEF and compared (run record of the ninth pass) | `efcb9ae` |
| T14 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF PASS, 29 checks) on the top built with the new round `eco_wire` after `eco_slew`; its row is in runs/signoff.csv (run record of the eighth pass) | flow of `09a06ea`, sign-off at `ee76285` |
| S7 | `signoff run signoff/port_slice.toml` (SIGNOFF PASS, 29 checks, its figures compared with the record row of S5) on the slice's databases of S6, for the flat checks' inputs | `ee76285` |
| V14 | `make views-read-gyrolite_mba-*` on the views written from the T14 database | `5307dc1` |
| K14 | Own checks on the T14 databases: `check-*-gyrolite_mba` (four-state, SLVT, hold cells, chains, channels, skew), `check-shift-sim`, `check-bist-sim`, `check-shift-ir-*` of both levels, and `check-flat-timing` and `check-flat-skew` on T14's and S7's sign-off netlists and SPEF | `5307dc1` |
| T13 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF FAIL: every timing item passes and `slack` asks for its pending row to go; `electrical` open with 1 slew pin) on the eighth pass's third build | `be740ca` |
| S6 | `signoff run signoff/port_slice.toml` (SIGNOFF PASS, 29 checks), on the slice rebuilt from an empty build folder in the sixth pass; figures equal to S5 (run record of the sixth full pass) | flow and configuration of `bcfcd49` |
| T12 | `signoff run signoff/gyrolite_mba.toml` on the eighth pass's second build (last rounds through `eco_scan` and `eco_vt`), stopped after `slack` (FAIL, setup -0.7 ps) and `electrical` (1 slew pin); no record written (run record of the eighth pass) | `5c6f88c` |
| T11 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF OPEN, 28 passed, `electrical` open with 2 slew pins) on the eighth pass's first build: `core_clk` port buffer, hold from the slices to 14 ps, `eco_vt` last; its row is in runs/signoff.csv | `cda44cb` |
| K11 | `make check-flat-timing check-flat-skew` on T11's netlists and SPEF with the slice's of S6 | `cda44cb` |
| K10 | The same on T10's | `f95931a` |
| T10 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF OPEN, 28 passed; every timing item passes, `electrical` open) on the T9 database taken on by the last round `eco_slew` | `8c2b392` |
| T9 | `signoff run signoff/gyrolite_mba.toml --record` on the seventh pass's top, built again from `eco_close` with the last rounds `eco_close`, `eco_si`, `eco_last`, `eco_trim` and `eco_vt` (every timing item passes; `electrical` open, 3 slew pins; the verdict reads FAIL only because `signoff/pending` still listed the slack row) | `1e8e12f` |
| K9 | Own level checks on the T9 databases (four-state, SLVT, hold cells, chains, channels, skew), and flat timing and skew on T9's netlists and SPEF with the slice's of S6 | `1e8e12f` |
| T8 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF OPEN, 27 passed) on the sixth pass's `eco_last` database taken on by the first `eco_trim` and `eco_vt` | `2bb5ef4` |
| T7 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF OPEN, 27 passed) on the sixth pass's top, last rounds `eco_close`, `eco_si`, `eco_last` and `eco_vt` | `16c6bc9` |
| T6 | The same on the sixth pass's top before `eco_vt` swapped 26 clock leaves (SIGNOFF FAIL, clock slew 60.02 ps at TT) | `f200e4b` |
| K7 | `make -k VIEW_STAGE=final` own checks of the top on the T7 databases (skew, hold cells, SLVT, channels, shift and BIST simulations, flat timing and skew on sign-off's netlists and SPEF, shift IR of both levels) | `16c6bc9` |
| K6 | Own level checks on the T6 databases (four-state, chains) and of the rebuilt slice | `f200e4b`; slice at `bcfcd49` |
| V6 | `make views-read` on the views of both levels, the top's from the T6 database | `f200e4b` |
| V7 | `make views-read-gyrolite_mba-*` on the views of the T7 database | `95c30ed` |
| S5 | `signoff run signoff/port_slice.toml --record` (SIGNOFF PASS), on the slice rebuilt from an empty build folder (run record of the fifth full pass) | `a9cb466`, flow and configuration |
| T5 | `signoff run signoff/gyrolite_mba.toml --record` (SIGNOFF OPEN, 27 passed) on the fifth pass's top, rebuilt from an empty build folder with the last round `eco_close` | flow at `429394a`, final input and configuration at `38725e9` |
| K5 | `make -k VIEW_STAGE=final` own checks of both levels (`check-*-LEVEL` and `checks-final`) on the fifth pass's databases, flat checks on sign-off's netlists and SPEF with the boundary nets stitched | `38725e9` |
| S4 | `signoff run signoff/gyrolite_mba.toml --record` on the fourth pass's top (run record of the fourth full pass) | top built with the flow of `1df4976`, its finish stage and GDS at `56da7b9`; configuration at ``a1c11dc`` |
| K4 | `make -k VIEW_STAGE=final checks checks-final` on the fourth pass's databases, with the flat checks on sign-off's netlists and SPEF | `f5636af`, on the top's database before the finish stage's supply fix |
| V4 | `make -k VIEW_STAGE=final views-read` on the fourth pass's views of both levels | `f5636af` |

| Target | Limit | port_slice | gyrolite_mba |
|---|---|---|---|
| Throughput per port | at least 595 Mpps | 595.24 Mpps [S7 at `ee76285`] | 595.24 Mpps [TS30 at `74b5aa2`] |
| Flag latency | at most 14 cycles | 12 [S7 at `ee76285`] | 12 [TS30 at `74b5aa2`] |
| Setup at SS, worst mode | 0 | +11.4 ps [S7 at `ee76285`] | +3.4 ps func, capture and bist (`tap_desc[432]` into its edge register), +82.4 ps shift [TS30 at `74b5aa2`] |
| Hold, worst corner and mode | 0 | +7.9 ps (FF) [S7 at `ee76285`] | +5.1 ps at FF (`tap_desc[581]` into its edge register), +8.3 ps at SS [TS30 at `74b5aa2`] |
| Flat timing, every mode at SS and FF | passes | (at the top) | fails hold at FF in shift, -1.53 ps at `edge_desc_q[581]`; every other mode and corner passes: setup at SS +8.2 ps func and bist, +9.5 ps capture, +22.6 ps shift, hold +8.3 ps at SS and +0.8 ps at FF in func, capture and bist [K30 at `74b5aa2`] |
| Slew at SS | 0.32 ns | passes [S7 at `ee76285`] | passes [TS30 at `74b5aa2`] |
| SLVT share | at most 25% | 4.9% [K6 at `bcfcd49`] | 7.2% [K30 at `74b5aa2`] |
| Static IR drop at 1.0 times power | 0.3% slice, 2.1% top | 0.27% (1.70 mV) at 79.7 mW [S6 at `bcfcd49`] | 0.95% VDD (5.98 mV), 0.91% VSS (5.75 mV) at 658.37 mW [TS30 at `74b5aa2`] |
| Skew on core_clk, and on each stagger group in shift, over every clock sink | at most 100 ps | 71.5 ps, 71.5 ps (20.6 ps over flops alone) [KS10 at `7ed5712`] | misses: 120.8 ps on core_clk and 135.3 ps on `scan_clk_0` flat over every sink (70.5 and 85.0 ps over flops alone) [K30 at `74b5aa2`], the slices' register files earliest; 52.2 ps and 66.8 ps on the top's own flops [K30 at `74b5aa2`] |
| Hold buffers | under 8% of cell area | 1.37% [K6 at `bcfcd49`] | 7.22% (4,712 cells, 425.04 of 5,887.45 um2) [K30 at `74b5aa2`] |
| Scan chain length | at most 256 flops | 219, on 16 chains [K6 at `bcfcd49`] | 230, on 160 chains through the block (35,108 flops) [K30 at `74b5aa2`] |
| Cells after routing | estimate 22,000 and 15,000 | 22,126 [S6 at `bcfcd49`] | 36,300 [T7 at `16c6bc9`] |
| Outline | locked die area | 106.272 x 102.33 um, 10,874.8 um2 (locked 10,760 to 10,875), 52.7% utilization [K6 at `bcfcd49`] | 470.88 x 235.44 um, 110,864 um2 (locked 109,750 to 110,865) [T21 at `5a4ff3e`] |
| Static IR drop in shift at 1.25 times power | 0.3% slice, 2.1% top | 0.062% at 1.25 x 6.3 mW [K14 at `5307dc1`] | 0.537% at 1.25 x 63.8 mW [K30 at `74b5aa2`] |
| DRC, LVS, routing | clean | pass [S7 at `ee76285`] | pass [TS30 at `74b5aa2`] |
| Shift simulation of the final netlists | passes | (at the top) | 0 of 48,733 bits wrong in 160 chains [K30 at `74b5aa2`] |
| BIST simulation of the final netlists | passes | (at the top) | passes from random and all ones [K30 at `74b5aa2`] |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 100% and 80% (three control survivors in `sketch_row`) [S10 at `94a4530`] | 93.3% and 95.0% (28 of 30, 19 of 20) [TS30 at `74b5aa2`] |
| Coverage, lines and branches | 90% | 100%, 100% [S10 at `94a4530`] | 99.2%, 94.8% [TS30 at `74b5aa2`] |

`ROWS` is 4, which gives the 64 macros. The top is larger than its first estimate of
15,000 cells, mostly because of the eight four-record FIFOs of the merge (4,096 flops),
so its planned size is corrected to about 28,000 cells before repair in the floorplan
note.

### Closed in the sixteenth pass

* Sign-off of the top at the current RTL: SIGNOFF PASS, 29 checks [TS30 at `74b5aa2`]. The
  `top_current_rtl` row left `signoff/pending`.
* Routing, DRC and LVS (38,769 routing violations, 2,998 corner spacings and 7 missing
  M2 shapes [TS28 at `3d89073`]): `eco_drive` keeps the database written before the
  extraction, which drops the router's patches (`5b30612`); all three pass [TS29 at
  `5428b23`, TS30 at `74b5aa2`].
* Slew at SS on the fail-bit OR gates (323.1 and 320.2 ps [TS28 at `3d89073`]):
  `eco_drive`'s slew target is 10 ps under the limit, for the 6.1 and 7.1 ps that the
  route of every wire added to those nets, and their BUFx2 drivers step to BUFx3
  [T29 at `a6084f0`]; `electrical` passes [TS30 at `74b5aa2`].
* Flat setup at SS on `reg_wdata[6]` (-8.6 ps [K28 at `3d89073`]): a driver still over
  the slew limit at its last size splits, a copy on the same input net taking the loads
  nearer the input net's driver, instead of moving to its loads' median; flat setup at
  SS passes in every mode, +8.2 ps in func [K30 at `74b5aa2`].
* Clock slew at TT after the route (22 pins up to 66.5 ps on one leaf [TS29 at
  `5428b23`]): the new round `eco_leaf` routes that leaf's net again alone, 0
  violations [T30 at `74b5aa2`]; `clocks` passes, worst pin 54.0 ps [TS30 at `74b5aa2`].

### Closed in the twelfth pass

* Sign-off of the top at the repeatable flow: SIGNOFF PASS, 29 checks [T21 at `5a4ff3e`]. The
  eleventh pass's `gyrolite_mba:clocks` row left `signoff/pending`.
* Clock slew at TT (61.7 ps [T19 at `67de80f`]): `eco_wire` steps a leaf that takes far sinks up
  the buffer ladder with its sink count and legalizes it with its neighbours free; the
  strip leaf that took 23 sinks is a BUFx16f, and `clocks` passes [T20 at `7f5cddc`, T21 at `5a4ff3e`].
* Slew at SS and FF after the last route (0.345 ns at SS on one 224 um wire, 0.324 ns at
  FF on a scan enable net's far loads [T20 at `7f5cddc`]) and hold in shift at FF (-0.17 ps at
  `flag_share[9]` [T20 at `7f5cddc`]): the new last round `eco_drive` reads the parasitics for each
  corner, steps drivers and loads in flavour and drivers in size, steps hold paths'
  cells slower in func and shift, and routes only the nets of a resized cell (8 nets, 0
  violations) [T21 at `5a4ff3e`]. The second build repeats it byte for byte [D4 at `43ea742`].

### Closed in the tenth pass

* Clock slew of the test access port's leaf (`gyrolite_mba:clocks`, which left
  `signoff/pending`): `tap_clk_tree_1_0_1_0_buffer` drove five TAP flops within 23 um
  and `dr_shift_q[36]` 87 um away, 9 um from its sibling leaf. `eco_wire` now moves such
  a sink of `tck` (over 55 ps at SS, more than twice as far from its leaf as from a
  sibling leaf and at least 30 um farther) to the sibling before its route. The pin
  reads 19.5 ps at TT [T17] (58.4 ps [T15]) and 20.1 ps on the second build [R2]
  (61.6 ps [R1]); the worst clock pin is now a strip port register at 56.7 ps [T17].
* Setup at a descriptor port whose path is SLVT throughout: `eco_vt` steps the
  capturing flop to a faster flavour once no cell of the path has one left, where
  hold through its outputs and at its pins keeps the 8 ps floor. `tap_desc[371]`
  into its edge register went from -0.9 ps [T16] to +2.1 ps [T17].

### Closed in the ninth pass

* Flat timing at FF [K15]: hold from -0.24 ps in func and -2.07 ps in shift at
  `cfg_data[12]` into `time_value[12]` [K14] to +1.0 ps and +0.7 ps at the worst
  endpoints. `eco_wire` now steps the input ports' delay cells slower, ahead of its
  route, where hold as the flat check reads it is under 6 ps and setup keeps 30 ps;
  that path's sink went from -2.3 to 9.8 ps in the round's reading (flow report of
  T15's build, commit `59eed16`). Its row
  left `signoff/pending`.
* Clock leaves and setup: a leaf made SLVT for clock slew in `eco_vt` moved its flops'
  clock earlier and took `tap_desc[592]`'s edge register to -1.8 ps (flow report of a
  build at `59eed16`, run record of the ninth pass); `eco_wire` now
  makes those leaves SLVT ahead of its port trim, which also steps port paths under
  14 ps of setup faster, and `eco_vt` chooses the budgets' reference registers again
  after its own leaf swaps. Hold on a chain path between two leaves (-1.6 ps in the
  flow's reading, `4711536`) closed with the launching flop made RVT by `eco_vt` [T15].

### Closed in the seventh pass

* Setup at SS from -26.4 ps [T7] to +4.3 ps [T9], and hold at FF in shift from -1.7 ps
  [T7] to +3.2 ps [T9]; every timing item passes in every mode and corner [T9, T10]: the new round `eco_trim` steps the delay cells
  on each functional input port's path in size and threshold voltage until setup and
  hold (func and shift, alone and as the flat check reads them) keep their margins.
* Slew misses at SS from 39 pins [T7] to 3 [T9] and 1 [T10]. `eco_last` kept only the first
  repeater of each chain, since `insert_buffer` renames the buffer it is given; both
  rounds now find the new buffer as the driver of its load, and `eco_trim` places
  repeaters along each net's global route, or along the channels where the route runs
  over a slice (run record of the seventh pass).
* Flat timing from func hold -4.8 ps and shift hold -12.3 ps [K7] to -2.4 ps and
  -1.4 ps [K9] (still open, below).

### Closed in the sixth pass

* The BIST status path passes at sign-off (-22.8 ps [T5]), and func hold passes at both
  corners (-3.0 ps at FF [T5], +0.01 ps [T7]).
* Hold in shift at SS passes (+3.2 ps [T7]), and at FF it went from 151 endpoints and
  -12.2 ps [T5] to 7 endpoints and -1.7 ps [T7], after `eco_si` repaired the chains'
  scan-only pins with the shift constraints.
* Slew misses at SS from 47 pins [T5] to 39 [T7], after `eco_last` ran
  `repair_design` ahead of its slew step and gave the slowest nets repeaters.
* Clock slew at TT 58.4 ps [T7], after `eco_vt` gave 26 clock leaves the SLVT flavour of
  their size on the routed wires; without it the last route left 60.02 ps on one flop
  [T6].
* Skew on the top's own flops from 58.9 ps [K5] to 47.7 ps [K7]; flat func hold at FF
  from -9.9 ps [K5] to -4.8 ps [K7].
* The views of both levels were read back [V6].

### Closed in the fifth pass

* Both levels rebuilt from committed files into an empty build folder; the slice signs
  off again [S5].
* Sign-off's `clocks` at the top [T5]: the last round `eco_close` sizes the clock
  leaves for slew and gives the early leaves delay stages towards the top flops' mean,
  which took the test access port's clock slew from 86.5 ps at TT [S4] to 58.6 ps [T5] and
  closed the descriptor edge registers' port skew (47.2 ps against 42 ps allowed [S4]).
* Skew [K5]: the top's own flops 58.9 ps on `core_clk` and 60.4 ps on `scan_clk_0` in
  shift (118.7 ps [K4]); flat 74.6 ps and 76.0 ps (108.3 ps and 126.9 ps [K4]).
* Flat timing now reads the nets that cross into a slice as one network, joined at the
  slice's pins (`checks/spef_stitch.py`); with each side's SPEF alone a boundary net had
  only its driver side's parasitics. Flat func hold went from -47.8 ps [K4] to -1.4 ps
  at SS [K5].
* Slew misses at SS from 339 pins [S4] to 47 [T5] (still open, below).
* Every own check of both levels other than flat timing passes [K5].

Earlier passes closed the slice at its outline, the report channel's registered ready,
the top's grid and IR drop, the strip's balance with the spine and the descriptor
ports' delay cells, the shift paths and `tdo`, and the final-netlist simulations (run
records of the third and fourth full passes).

### Closed in the eighth pass

* Sign-off of the top: SIGNOFF PASS, 29 checks [T14]. Sign-off's `port_buffers` item
  [T11]: `eco_slew` puts a BUFx16f at the `core_clk` port, ahead of the clock muxes.
  Setup at SS from -0.7 ps [T12] to +0.1 ps [T13] and +0.8 ps [T14], after `eco_slew`
  trims the port paths to 14 ps of setup before its route. Slew at SS from 2 pins [T11]
  and 1 [T12, T13] to none [T14]: input port nets over 100 um take a first buffer off the
  slices, and the new round `eco_wire` reads slew on `eco_slew`'s routed wires and gives
  the one net over the limit (0.344 ns at sign-off) a BUFx16f driver, then routes every
  wire again from the guides (run record of the eighth pass).
* Flat timing at SS in every mode [K14], and flat hold at FF from -0.3 ps func and
  -7.6 ps shift [K11] to -0.24 ps and -2.07 ps at one endpoint [K14].
* Own checks on the final databases [K14]: four-state, SLVT 8.3%, hold cells 7.58% of
  cell area, chains of at most 232 flops, channels, skew 47.2 / 51.2 ps on the top's
  own flops and 77.3 / 77.3 ps flat, and the final-netlist shift and BIST simulations.
  Views written from the T14 database and read back [V14].
* A fault in reading the flat offsets: a session that reads the constraints before and
  after its parasitics kept two reference registers for each clock and used either.
  The eighth pass's new rounds keep only the choice on the parasitics (run record of
  the eighth pass).

### Open

* Skew over every clock sink at the top (`flat_skew` in `signoff/pending`): 120.8 ps on
  `core_clk` and 135.3 ps on `scan_clk_0` flat at SS against 100 ps [K30 at `74b5aa2`],
  from a slice's register file to the top's latest flop; over flops alone 70.5 and
  85.0 ps [K30 at `74b5aa2`]. Meeting 100 ps needs the slices' register files closer to
  their flops in insertion (they lead by about 51 ps at SS [KS10 at `7ed5712`]) or the
  top's latest flops brought earlier, which is a new layout of both levels.
* Flat timing (`flat_timing` in `signoff/pending`) misses hold by 1.53 ps at FF in shift
  at `edge_desc_q[581]`, the edge register of the descriptor port `tap_desc[581]`
  [K30 at `74b5aa2`]. The top's sign-off, which times the slices by their Liberty views,
  reads the same path at +5.1 ps [TS30 at `74b5aa2`]. The capture clock is the same in
  both readings (395.2 ps); the launch differs, since the port's input delay counts from
  the clock latency of the budget's reference register, 334.5 ps in sign-off and
  327.9 ps in the flat session, which loads the slices' registers too [TS30 and K30 at
  `74b5aa2`]. Four more descriptor edge registers read within 0.25 ps of it [K30 at
  `74b5aa2`]. The port's window between setup and hold at SS and FF is a few
  picoseconds wide, and the layout signed off before missed the flat reading at one
  such register by 0.37 ps (`edge_desc_q[612]` [K21 at `5a4ff3e`]). A hold floor of
  7.5 ps in shift in `eco_hold` left `edge_desc_q[517]` at 5.19 ps in the flow's
  reading, with no cell of its path able to step slower within the setup margins
  [T31 at `c10afad`, reverted at `17cf6a9`]; no fix has been
  found that keeps the sign-off margins.
* The earlier routed rounds (`eco_close` to `eco_vt`, and the final report) still read
  their parasitics once, so their fast-corner figures carry no wire; `eco_drive` reads
  them for each corner and repairs what that leaves [T21 at `5a4ff3e`]. Moving every round to the
  per-corner reading changes every stage from `route` on and needs a full build of the
  top (about 6 hours at 8 threads [D3 at `67de80f`]), not made in this pass.
* No release. The release run (`make signoff RELEASE=1` from an empty build folder)
  was not made: the slice takes about an hour and a quarter (78 min of stage times
  [R1 at `be740ca`]), the top's stages from `cts` to the GDS about 5.8 hours at 8 threads [D3 at `67de80f`, twelfth pass] and those before `cts` about 10 minutes, and each level's sign-off 25 to
  50 minutes, more than a working session leaves. Sign-off's release bars pass on the
  T21 and S6 databases [T21R at `2c069f5`, S8 at `92febe3`], which is not the release run.
* A clean build is taken to equal the main build from the comparisons of D2, D3 and D4,
  not from a run: no build at the repeatable flow started from an empty folder.
* Thin margins at the current flow: setup +3.4 ps at SS and hold +5.1 ps at FF, both at
  descriptor ports, and the worst register clock pin 54.0 ps at TT against 60 [TS30 at
  `74b5aa2`]. Each route of every wire moves these by a few picoseconds, and a clock
  leaf's worst pin by up to 29 ps (37.4 to 66.5 ps at `strip_clock_tree_0_1_1_1_0`
  [T29 at `a6084f0`]), which is why `eco_leaf` reads the leaves after the route.
* The top's timing model reads the west outputs' earliest clock-to-output up to
  216.7 ps later than its layout at SS (`rpt_last`) [V30 at `74b5aa2`] (206.2 ps
  [V21 at `43ea742`]), not yet explained.
* The mutant survivors at the top [TS30 at `74b5aa2`] (28 of 30 and 19 of 20 caught; run record
  of the third mutant pass); the March test's polarity is unchecked by the bench. The
  pad via test of the floorplan's grid check still passes with one via left under a pad
  (design review row D6).
* The flow's hold cell count (`flow/lib/repair.tcl`) misses pads named `hold_N` that stay
  BUFx2; the project's check (`checks/hold_buffer_area.tcl`) counts them.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (see below) |
| `make port_slice-place`, `make gyrolite_mba-place` | Synthesis, floorplan and placement of a level |
| `make LEVEL-gds` | Scan stitching, clock tree, routing, the ECO rounds, fill and GDS |
| `make VIEW_STAGE=final LEVEL-views` | Hand-off views from the routed level: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, SDC for each mode, the mean clock insertion for each corner |
| `make views` | Both levels' views, then `views-read`, which places each block from its views in a test design and compares their port timing with the routed level's |
| `make integration-tables VIEWS_RUN=V21 SLICE_VIEWS_RUN=V6` | The model-against-layout and clock tables of `doc/integration.rst`, from the reports of `views-read`, with those run tags in their titles |
| `make pictures` | The placement of each level by RTL unit into `runs/pictures/` (`PICTURE_STAGE=cts` for the database after the tree) |
| `make LEVEL-ir` | IR drop of the placed level from its bumps or pins |
| `make power-sources` | The top's bump points for sign-off, `signoff/gyrolite_mba.sources.toml` |
| `make signoff` | Every level to GDS and views, then `signoff run` of each level and the project's own checks; `RELEASE=1` adds `--release` at each level with nothing in `signoff/pending` |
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
