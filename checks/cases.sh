#!/bin/bash
# Usage: cases.sh WORK_DIR
# Runs each check on its cases in tests/cases/checks. A bad case must fail with the
# expected message, and a good one must pass.
set -uo pipefail
work=$1
cases=tests/cases/checks
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-2}"
mkdir -p "$work"
status=0

expect() {
    local result=$1
    local name=$2
    local message=$3
    shift 3
    local verdict
    verdict=$(checks/run.sh "$name" 600 "$work/$name.log" "$@")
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

# The SPEF stitcher writes an input of flat timing and prints no verdict, so its cases
# are judged by exit status.
expect_status() {
    local result=$1
    local name=$2
    local message=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local code=$?
    if [[ ($result == PASS && $code -ne 0) || ($result == FAIL && $code -eq 0) ]]; then
        echo "FAIL  $name: expected $result, got exit status $code (log: $work/$name.log)"
        status=1
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL  $name: no '$message' in $work/$name.log"
        status=1
    else
        echo "pass  $name: exit status $code"
    fi
}

# FOUR-STATE SIMULATION
expect FAIL fourstate_unreset "UNKNOWN res_flag_valid" \
    python3 checks/fourstate.py --level port_slice --netlist $cases/slice_flag_unreset.v --work "$work/fourstate"

# SLVT SHARE
expect FAIL slvt_heavy "50.0% (2 SLVT" env LEVEL=case DATABASE=$cases/slvt_heavy.v $openroad checks/slvt_share.tcl

# HOLD BUFFERS
expect FAIL hold_heavy "(3 hold cells" env LEVEL=case DATABASE=$cases/hold_heavy.def \
    $openroad checks/hold_buffer_area.tcl

# SCAN CHAINS
chains="python3 checks/chain_length.py --level chain_case"
expect PASS chain_good "2 flops in the longest of 5 chains" \
    $chains --work "$work/chain_good" $cases/chain_good.v $cases/chain_slice.v
expect FAIL chain_bad "scan_out\[1\] crosses stagger groups" \
    $chains --work "$work/chain_bad" $cases/chain_bad.v $cases/chain_slice.v
expect FAIL chain_long "scan_out\[1\] has 2 flops" \
    $chains --limit 1 --work "$work/chain_long" $cases/chain_good.v $cases/chain_slice.v

# UTILIZATION AND CHANNELS
expect FAIL slice_overfull "utilization 60.0%" env LEVEL=port_slice DATABASE=$cases/slice_overfull.def \
    $openroad checks/utilization_channels.tcl
expect FAIL top_wide_channel "u_slice_2-u_slice_4 12.00 um" env LEVEL=gyrolite_mba \
    LEFS=$cases/port_slice_outline.lef DATABASE=$cases/top_wide_channel.def $openroad checks/utilization_channels.tcl

# SKEW
skew="env LEVEL=port_slice MODE=func OUT_DIR=$work/skew THREADS=${THREADS:-2} SDC_FILES=$cases/skew.sdc"
expect PASS skew_balanced "skew 0.0 ps" $skew DATABASE=$cases/skew_balanced.def $openroad checks/skew.tcl
expect FAIL skew_delay_chain "skew_func.port_slice FAIL [0-9.]* ps on core_clk" \
    $skew DATABASE=$cases/skew_delay_chain.def $openroad checks/skew.tcl
expect PASS skew_regfile_balanced "register file pins: 2, " \
    $skew DATABASE=$cases/skew_regfile_balanced.def $openroad checks/skew.tcl
expect FAIL skew_regfile_early "FAIL [0-9.]* ps on core_clk, from register file u_regfile/[rw]clk .*flops alone 0.0 ps" \
    $skew DATABASE=$cases/skew_regfile_early.def $openroad checks/skew.tcl
expect FAIL skew_foreign_spef "6 clock network drivers not covered" \
    $skew DATABASE=$cases/skew_regfile_balanced.def SPEF=$cases/flat_block.spef $openroad checks/skew.tcl
expect FAIL skew_missing_spef "missing $work/none.spef" \
    $skew DATABASE=$cases/skew_regfile_balanced.def SPEF=$work/none.spef $openroad checks/skew.tcl

# FLAT SKEW
# A failed stitch leaves no stitched SPEF, which the first case then reports as missing.
stitched=$work/flat_skew_stitched.spef
rm -f "$stitched"
python3 checks/spef_stitch.py --block-cell flat_skew_block --top $cases/flat_skew_top.spef \
    --block $cases/flat_skew_block.spef --out "$stitched" > "$work/flat_skew_stitch.log" 2>&1
flat_skew="env MODE=case CORNER=slow FLAT_CHECK=skew TOP=flat_skew_top BLOCK=flat_skew_block
    OUT_DIR=$work/flat_skew TOP_NETLIST=$cases/flat_skew_top.v BLOCK_NETLIST=$cases/flat_skew_block.v
    TOP_SPEF=$cases/flat_skew_top.spef BLOCK_SPEF=$cases/flat_skew_block.spef STITCHED_SPEF=$stitched"
sta="sta -no_init -no_splash -exit -threads ${THREADS:-2} checks/flat_timing.tcl"
expect FAIL flat_skew_regfile_early \
    "FAIL [0-9.]* ps on core_clk, from register file u_block_[01]/u_regfile/[rw]clk .*flops alone 0.0 ps" \
    $flat_skew SDC_FILES=$cases/flat_skew.sdc $sta
expect FAIL flat_skew_wrong_group "u_block_[01]/u_capture/CLK of stagger group 0 is on scan_clk_1" \
    $flat_skew SDC_FILES=$cases/flat_skew_shift.sdc $sta
expect FAIL flat_skew_regfile_off "register file clock pin u_block_1/u_regfile/wclk is on no checked clock" \
    $flat_skew SDC_FILES=$cases/flat_skew_regfile_off.sdc $sta

# SPEF STITCHING
stitch="python3 checks/spef_stitch.py --block-cell stitch_block --top $cases/stitch_top.spef"
expect_status PASS stitch_good "3 boundary nets of 1 stitch_block instance" \
    $stitch --block $cases/stitch_block.spef --out "$work/stitched.spef"
expect_status PASS stitch_good_nets "are identical" \
    diff -s $cases/stitch_expected.spef "$work/stitched.spef"
expect_status FAIL stitch_no_port "missing port nets (1): u_block_0:data_out" \
    $stitch --block $cases/stitch_block_no_port.spef --out "$work/stitched_no_port.spef"

# INPUTS THAT CANNOT BE READ
expect FAIL missing_database "missing $work/none.odb" env LEVEL=port_slice DATABASE=$work/none.odb \
    $openroad checks/hold_buffer_area.tcl
expect FAIL unreadable_database "no verdict" env LEVEL=case DATABASE=$cases/slvt_heavy.v \
    $openroad checks/hold_buffer_area.tcl

exit $status
