# Gyrolite-MBA

Gyrolite-MBA finds the flows behind microbursts on one 3.2 Tb/s egress pipe of a
51.2 Tb/s switch. It taps every enqueue and dequeue of the pipe's eight 400GbE ports,
keeps a time-sliced count-min sketch of bytes per flow for each queue, and flags each
dequeued packet whose flow holds more than a set share of its queue, 12 cycles after the
dequeue. Flagged packets are also reported as 128-bit culprit records. The block is
hardened in ASAP7 at 1.190 GHz (840 ps) as a top level, `gyrolite_mba`, with eight copies
of a hardened port slice, `port_slice`, and 64 register-file macros.

![Routed top level](runs/pictures/gyrolite_mba_final.png)

The design is **not signed off**. Both levels have been through two full passes, from
RTL to GDS and a full `signoff run` in all four modes. The slice signs off (SIGNOFF PASS
in the second pass). The top's misses are listed in `signoff/pending` and below.

## RTL freeze

The RTL is frozen as of commit `9a57307`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.

## Targets and results

Figures come from the runs named in the last column, all of the second full pass (run
record of the second full pass): the slice built at commit `3941034` and signed off at
`8a84f01`, the top built at commit `a66d517`. Paths that touch a register file
are estimates, because the register file has only a typical timing view, and so are the
power and IR figures.

| Target | Limit | port_slice | gyrolite_mba | Run |
|---|---|---|---|---|
| Throughput per port | at least 595 Mpps | 595.24 Mpps | (same bench) | bench `+test=sustained` |
| Flag latency | at most 14 cycles | 12 | (same bench) | bench, asserted on every dequeue |
| Setup at SS, worst mode | 0 | +19.7 ps (func, capture, bist) | -117.1 ps func, capture and bist; -111.5 ps shift, -272.3 ps at the tdo output in shift | `signoff run` |
| Hold, worst corner and mode | 0 | +5.3 ps (FF) | +0.3 ps func, capture and bist (FF); -88.9 ps shift (SS) | `signoff run` |
| SLVT share | at most 25% | 3.5% | 7.2% | `make check-slvt-LEVEL` |
| Static IR drop at 1.0 times power | 0.3% slice, 2.1% top | 0.25% VDD, 0.23% VSS at 79.7 mW | not measured: sign-off's feed points lie on M9 straps that the routed grid lacks; 7.56% and 8.06% in the first pass | `signoff run` |
| Skew on core_clk, and on each stagger group in shift | at most 100 ps | 42.9 ps, 42.9 ps | 104.2 ps, 173.7 ps (group 0) on the top's own flops; 172.7 ps, 242.3 ps flat | `make check-skew-func-LEVEL`, `make check-skew-shift-LEVEL`, `make check-flat-skew` |
| Hold buffers | under 8% of cell area | 1.00% | 8.64% | `make check-hold-buffers-LEVEL` |
| Scan chain length | at most 256 flops | 219, on 16 chains | 226, on 160 chains through the block | `make check-chains-LEVEL` |
| Cells after routing | estimate 22,000 and 15,000 | 22,297 | 37,787 | `make LEVEL-gds` |
| Utilization | 53% at the end | 51.4% | | `make check-utilization-channels-port_slice` |
| Outline | | 108.0 x 103.68 um | 476.28 x 238.14 um | `make LEVEL-floorplan` |
| Static IR drop in shift at 1.25 times power | 0.3% slice, 2.1% top | 0.057% at 6.2 mW | 1.045% at 62.0 mW (feed points off the routed straps counted as fed) | `make check-shift-ir-LEVEL` |
| DRC, LVS, routing | clean | pass | pass (DRC on 231 of 1,152 windows, as sign-off draws them) | `signoff run` |
| Shift simulation of the final netlists | passes | (at the top) | passes, 0 of 47,534 bits wrong in 160 chains | `make check-shift-sim` |
| BIST simulation of the final netlists | passes | (at the top) | passes from random and all ones, and sign-off's gate-level runs pass | `make check-bist-sim`, `signoff run --only bench,gatesim` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 99.2%, 94.6% | `signoff run --only coverage` |

`ROWS` is 4, which gives the 64 macros. The block holds 8 x 22,297 + 37,787 =
216,163 cells after routing. The top is larger than its first estimate of 15,000,
mostly because of the eight four-record FIFOs of the merge (4,096 flops), so its planned
size is corrected to about 28,000 cells before repair in the floorplan note.

Open items are listed in `signoff/pending` and in the run records. The top misses setup
in every mode, shift hold, clock slew and port skew, signal slew, its skew targets, flat
timing and the hold-buffer area. Its IR drop was not measured in the second pass,
because the routed grid has three of the five M9 straps under each bump that the
floorplan asks for and that sign-off's feed points assume. In the second pass's full
sign-off run the gate-level BIST run failed on a testbench check after the scan shift;
the testbench was corrected and `signoff run --only bench,gatesim` passes.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (see below) |
| `make port_slice-place`, `make gyrolite_mba-place` | Synthesis, floorplan and placement of a level |
| `make LEVEL-gds` | Scan stitching, clock tree, routing, the ECO rounds, fill and GDS |
| `make VIEW_STAGE=final LEVEL-views` | Hand-off views from the routed level: LEF, Liberty for each corner, netlist, SPEF for each corner, SDC |
| `make LEVEL-ir` | IR drop of the placed level from its bumps or pins |
| `make power-sources` | The top's bump points for sign-off, `signoff/gyrolite_mba.sources.toml` |
| `make signoff` | Every level to GDS and views, then `signoff run` of each level and the project's own checks |
| `make checks`, `make checks-final` | The project's own sign-off scripts on the final databases |
| `make model-check` | The reference model's unit tests and the freshness of the generated cases |

`make test` runs, in this order: the model's unit tests; `signoff run --only
lock,design,bench,mutants` at both levels; the slice's flow through placement and the
top's synthesis; the floorplan and scan check on the placed slice and on broken copies of
it; and `signoff run --early` on the placed slice and on the top's netlist. It closes with
a count of passed and failed steps.

The tools it needs are Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), as installed on
the build machine, and the sign-off command `signoff`, which judges every level. Python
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
