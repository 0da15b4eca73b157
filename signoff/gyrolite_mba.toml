include = ["signoff/gyrolite_mba.limits.toml", "signoff/gyrolite_mba.sources.toml"]
design = "designs/gyrolite_mba.json"
patience = 4

related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3"]]

[[timing.port]]
name = ["tap_*", "flag_*", "cfg_*", "rpt_*", "tms", "tdi", "tdo"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# The chains hold still in the at-speed modes, where the SDC only bounds their heads
# from the ideal clock edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "the IEEE 1149.1 test reset clears the TAP asynchronously, and the tester releases it with tms high, so each cleared flop loads its cleared value again on the next tck edge"

[[crossing]]
scheme = "synchroniser"
from = ["tap_bist_select", "tap_bist_run"]
modes = ["func", "capture", "bist"]
reason = "BIST select and run from the TAP into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
modes = ["func", "capture", "bist"]
reason = "BIST done from the sequencer into tck"

[[crossing]]
scheme = "static"
from = ["u_slice_*.bist_fail", "bist_active"]
modes = ["func", "capture", "bist"]
reason = "fail bits and active are held once done is set, and the TAP captures BIST_STATUS only after done reads 1"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func", "capture", "bist"]
reason = "the slices' chains start at the top's scan inputs, which the tester holds still outside shift"

[files]
synth = "build/gyrolite_mba/synth.v"
odb = "build/gyrolite_mba/final.odb"
gds = "build/gyrolite_mba/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "gyrolite_tb"
files = ["tb/gyrolite_tb.sv"]
timescale = "1ns/1ps"

# one stuck cell a run, in every slice and at every macro position once
[extra_bench.plusargs]
bist_stuck_slice0_macro7 = "+test=bist_fault +regfile_stuck=u_slice_0.g_row[3].u_row.u_second.u_macro +regfile_stuck_word=127 +regfile_stuck_bit=63 +regfile_stuck_value=1 +bist_fail_slice=0 +bist_fail_macro=7"
bist_stuck_slice1_macro4 = "+test=bist_fault +regfile_stuck=u_slice_1.g_row[2].u_row.u_first.u_macro +regfile_stuck_word=36 +regfile_stuck_bit=22 +regfile_stuck_value=0 +bist_fail_slice=1 +bist_fail_macro=4"
bist_stuck_slice2_macro1 = "+test=bist_fault +regfile_stuck=u_slice_2.g_row[0].u_row.u_second.u_macro +regfile_stuck_word=73 +regfile_stuck_bit=45 +regfile_stuck_value=1 +bist_fail_slice=2 +bist_fail_macro=1"
bist_stuck_slice3_macro6 = "+test=bist_fault +regfile_stuck=u_slice_3.g_row[3].u_row.u_first.u_macro +regfile_stuck_word=110 +regfile_stuck_bit=4 +regfile_stuck_value=0 +bist_fail_slice=3 +bist_fail_macro=6"
bist_stuck_slice4_macro3 = "+test=bist_fault +regfile_stuck=u_slice_4.g_row[1].u_row.u_second.u_macro +regfile_stuck_word=19 +regfile_stuck_bit=27 +regfile_stuck_value=1 +bist_fail_slice=4 +bist_fail_macro=3"
bist_stuck_slice5_macro0 = "+test=bist_fault +regfile_stuck=u_slice_5.g_row[0].u_row.u_first.u_macro +regfile_stuck_word=56 +regfile_stuck_bit=50 +regfile_stuck_value=0 +bist_fail_slice=5 +bist_fail_macro=0"
bist_stuck_slice6_macro5 = "+test=bist_fault +regfile_stuck=u_slice_6.g_row[2].u_row.u_second.u_macro +regfile_stuck_word=93 +regfile_stuck_bit=9 +regfile_stuck_value=1 +bist_fail_slice=6 +bist_fail_macro=5"
bist_stuck_slice7_macro2 = "+test=bist_fault +regfile_stuck=u_slice_7.g_row[1].u_row.u_first.u_macro +regfile_stuck_word=2 +regfile_stuck_bit=32 +regfile_stuck_value=0 +bist_fail_slice=7 +bist_fail_macro=2"

[[macro]]
name = "port_slice"
lef = "build/port_slice/views/port_slice.lef"
gds = "build/port_slice/final.gds"
lib = { slow = "build/port_slice/views/port_slice_SS.lib", typical = "build/port_slice/views/port_slice_TT.lib", fast = "build/port_slice/views/port_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gyrolite_mba/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gyrolite_mba/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gyrolite_mba/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gyrolite_mba/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
