#!/bin/bash
# Usage: final_cases.sh WORK_DIR
# Runs the shift and BIST simulations, flat timing and the shift-mode IR drop on their
# cases in tests/cases/checks. A bad case must fail with the expected message, and a
# good one must pass. The BIST case reads the netlists or databases in NETLISTS. The IR
# cases take the top's shift settings from the environment (LEVEL, DATABASE, SDC_FILES,
# SAIF, SAIF_SCOPE, POWER_FILE), as checks.mk sets them.
set -uo pipefail
work=$1
cases=tests/cases/checks
threads=${THREADS:-2}
openroad="openroad -no_init -no_splash -exit -threads $threads"
mkdir -p "$work"
status=0

expect() {
    local result=$1
    local name=$2
    local message=$3
    shift 3
    local verdict
    verdict=$(checks/run.sh "$name" 1800 "$work/$name.log" "$@")
    if [[ "$verdict" != "CHECK "*" $result "* ]]; then
        echo "FAIL  $name: expected $result, got '$verdict'"
        status=1
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL  $name: no '$message' in $work/$name.log"
        status=1
    else
        echo "pass  $name: $verdict"
    fi
}

# SHIFT SIMULATION
shift_sim="python3 checks/shift_sim.py --level gyrolite_mba --threads $threads"
expect PASS shift_good "0 of [0-9]* bits wrong in 0 of 160 chains" \
    $shift_sim --work "$work/shift_good" $cases/shift_good.v $cases/shift_slice.v
expect FAIL shift_clear_in_test_mode "WRONG scan_out\[0\]" \
    $shift_sim --work "$work/shift_bad" $cases/shift_bad.v $cases/shift_slice.v
expect FAIL shift_missing_netlist "missing $work/none.v" \
    $shift_sim --work "$work/shift_missing" $work/none.v $cases/shift_slice.v

# FLAT TIMING
# A failed stitch leaves no stitched SPEF, which the first case then reports as missing.
stitched=$work/flat_stitched.spef
rm -f "$stitched"
python3 checks/spef_stitch.py --block-cell flat_block --top $cases/flat_top.spef \
    --block $cases/flat_block.spef --out "$stitched" > "$work/flat_stitch.log" 2>&1
flat="env MODE=case CORNER=fast TOP=flat_top BLOCK=flat_block OUT_DIR=$work/flat SDC_FILES=$cases/flat.sdc
    TOP_NETLIST=$cases/flat_top.v BLOCK_NETLIST=$cases/flat_block.v BLOCK_SPEF=$cases/flat_block.spef"
sta="sta -no_init -no_splash -exit -threads $threads checks/flat_timing.tcl"
expect FAIL flat_block_clock "hold -[0-9.]* ps" $flat TOP_SPEF=$cases/flat_top.spef \
    STITCHED_SPEF="$stitched" $sta
expect FAIL flat_missing_spef "missing $work/none.spef" $flat TOP_SPEF=$work/none.spef \
    STITCHED_SPEF="$stitched" $sta
expect FAIL flat_missing_stitched "missing $work/none_stitched.spef" $flat TOP_SPEF=$cases/flat_top.spef \
    STITCHED_SPEF=$work/none_stitched.spef $sta

# BIST SIMULATION
expect FAIL bist_stuck_bit "64 failing macros and [0-9]* failed expectations from all ones" \
    python3 checks/bist_sim.py --work "$work/bist_stuck_bit" --threads "$threads" \
    --regfile-model $cases/regfile_stuck_bit.sv ${NETLISTS:-}

# SHIFT-MODE IR DROP
expect FAIL shift_ir_one_bump "shift_ir.gyrolite_mba FAIL .*limit 2.1%" \
    env OUT_DIR="$work/shift_ir" CONFIG=$cases/shift_ir_one_bump.toml $openroad checks/shift_ir.tcl
expect FAIL shift_ir_no_bumps "no power.sources.VDD" \
    env OUT_DIR="$work/shift_ir" CONFIG=$cases/shift_ir_no_bumps.toml $openroad checks/shift_ir.tcl

exit $status
