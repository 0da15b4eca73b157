#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import chain_length
import gate_sim
from netlist import netlist_of

HISTORY = 1024                          # shifts that the testbench keeps for each chain


def verdict(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


# Every ASAP7 flop output named QN is the inverse of the captured bit.
def inversions(design, bit):
    """Inverting stages between scan_in and a scan_out bit whose chain traced clean."""
    path = ()
    count = 0
    while True:
        source = design.driver(path, bit)
        if source[0] != "cell":
            return count
        _, path, _, pin, cell = source
        base = chain_length.base_name(cell["type"])
        connections = cell["connections"]
        kind = design.storage.get(base)
        if kind == "ff":
            count += pin.startswith("QN")
            bit = connections["SI" if "SI" in connections else "D"][0]
        elif kind == "latch":
            bit = connections["D"][0]
        else:
            function = design.functions[base][pin]
            inputs = design.inputs_of(path, cell)
            followed = chain_length.evaluate(function, inputs)[1][0]
            count += chain_length.evaluate(function, {**inputs, followed: 0})[0] == 1
            bit = connections[followed][0]


# Yosys names a flop after its cell type, whose first polarity letter is the clock's.
FALLING = re.compile(r"\$_[A-Z]*DFF[A-Z]*_N")


def shift_cycles(flops):
    """Shifts from scan_in to scan_out. A falling-edge flop ahead of a rising-edge one
    passes its bit on within the same cycle, so only a last one counts."""
    return sum(1 for position, name in enumerate(flops)
               if not FALLING.search(name) or position == len(flops) - 1)


def chain_table(modules, level, functions, storage):
    """Length, inversion and stagger group of each chain, and the faults that stop the trace."""
    design = chain_length.Design(modules, level, functions, storage)
    chains = []
    faults = []
    scan_out = modules[level]["ports"].get("scan_out", {"bits": []})["bits"]
    if not scan_out:
        faults.append("no scan_out port")
    for index, bit in enumerate(scan_out):
        flops, fault = design.trace(bit, index)
        if fault:
            faults.append(f"scan_out[{index}] {fault}")
        elif not flops:
            faults.append(f"scan_out[{index}] comes straight from scan_in[{index}]")
        elif len(flops) >= HISTORY:
            faults.append(f"scan_out[{index}] has {len(flops)} flops, more than the testbench keeps")
        else:
            group = chain_length.port_group(index) if level == "gyrolite_mba" else 0
            chains.append((shift_cycles(flops), inversions(design, bit) % 2, group))
    return chains, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["gyrolite_mba", "port_slice"], required=True)
    parser.add_argument("--work", default="build/checks/shift_sim")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--saif", help="activity file of the run, for the shift-mode IR drop")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("netlists", nargs="+", help="final netlists or databases of the level and of its blocks")
    args = parser.parse_args()

    name = f"shift_sim.{args.level}"
    work = Path(args.work) / args.level
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.netlists if not Path(path).is_file()]
    if missing:
        verdict(name, False, f"missing {' '.join(missing)}")

    # CHAIN TRACE
    try:
        netlists = [netlist_of(path, work) for path in args.netlists]
        modules = chain_length.read_design(netlists, args.level, work)
    except subprocess.SubprocessError as error:
        verdict(name, False, f"{Path(error.cmd[0]).name} could not read the netlists, see {work}")
    sys.setrecursionlimit(100000)
    chains, faults = chain_table(modules, args.level, *chain_length.read_cells())
    if faults:
        print("\n".join(faults))
        verdict(name, False, f"{len(faults)} chains cannot be traced, so their expected output is unknown")
    table = work / "chains.hex"
    table.write_text("".join(f"{group:02x}{inverted:02x}{length:04x}\n" for length, inverted, group in chains))
    longest = max(length for length, _, _ in chains)
    shifts = 2 * longest + 64

    # BUILD AND RUN
    # Optimizing the traced model's C++ would take over an hour, so it is built without, and
    # it still shifts in seconds. Parameters stay out of the trace, since the package would
    # stand beside the testbench as a second top scope, which the SAIF reader refuses.
    options = ["--trace-saif", "--no-trace-params", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"] if args.saif else []
    if args.level == "port_slice":
        options.append("-GSLICE=1")
    try:
        sources = ["rtl/gyrolite_pkg.sv", gate_sim.REGFILE_MODEL, *gate_sim.netlist_sources(netlists, work),
                   "checks/shift_sim_tb.sv"]
        binary = gate_sim.verilate("shift_sim_tb", sources, work, args.threads, args.timeout, options)
        plusargs = [f"+table={table}", f"+shifts={shifts}", f"+verilator+seed+{args.seed}",
                    "+verilator+rand+reset+2"]
        if args.saif:
            plusargs.append(f"+saif={args.saif}")
        output = gate_sim.run([str(binary), *plusargs], work / "sim.log", args.timeout)
    except gate_sim.SimulationError as error:
        verdict(name, False, str(error))

    # VERDICT
    for line in output.splitlines():
        if line.startswith("WRONG"):
            print(line)
    summary = re.search(r"^SHIFTSIM (\d+) shifts, (\d+) bits checked, (\d+) wrong in (\d+) chains$", output, re.M)
    if not summary:
        verdict(name, False, f"simulation ended without its summary, see {work}/sim.log")
    checked, wrong, bad_chains = int(summary[2]), int(summary[3]), int(summary[4])
    figure = (f"{wrong} of {checked} bits wrong in {bad_chains} of {len(chains)} chains "
              f"({shifts} shifts, longest chain {longest} flops)")

    # The activity run only records toggles for the IR drop. A wrong bit does not change
    # how often the chains toggle, and the shift check judges the data.
    if args.saif:
        saif = Path(args.saif)
        recorded = checked > 0 and saif.is_file() and saif.stat().st_size > 0
        verdict(f"shift_activity.{args.level}", recorded, f"{args.saif} from a run with {figure}")
    verdict(name, checked > 0 and wrong == 0, figure)


if __name__ == "__main__":
    main()
