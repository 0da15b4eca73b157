Runs
====

One row for each run that reached a stage worth recording. Setup is at SS with 5% OCV
and the SDC's uncertainty, hold at FF. Before the clock tree, clocks are ideal and
parasitics are placement estimates, and the register files have a typical-only timing
view, so these figures are estimates. Overflow and DRC count are empty until routing.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 9 8 6 11 10

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synthesis, first
     - port_slice
     - synthesis
     -
     -
     -
     -
     -
     - 2,584
     - 19,331
   * - place, global placement
     - port_slice
     - placement
     - -36.9
     - -2,326
     - -9.8
     -
     -
     -
     -
   * - place, timing repair
     - port_slice
     - placement
     - +0.7
     - 0
     - -0.3
     -
     -
     - 3,058
     - 21,181
   * - place, timing repair
     - gyrolite_mba
     - placement
     - -917.3
     - -917
     - -0.4
     -
     -
     - 4,626
     - 30,224
   * - same database, new SDC
     - gyrolite_mba
     - placement
     - +2.7
     - 0
     - -0.35
     -
     -
     - 4,626
     - 30,224
   * - place, shared bump array
     - gyrolite_mba
     - placement
     - +27.1
     - 0
     - -0.3
     -
     -
     - 4,618
     - 30,168
   * - route, first
     - port_slice
     - detailed route
     - -0.8
     - -1
     - +3.1
     - 0
     - 0
     - 3,213
     - 22,226
   * - ECO rounds
     - port_slice
     - final
     - +5.8
     - 0
     - +4.4
     - 0
     - 0
     - 3,216
     - 22,267
   * - sign-off, every mode
     - port_slice
     - sign-off
     - +5.76
     - 0
     - +5.71
     -
     - 0
     - 3,216
     -
   * - clock tree, repaired
     - gyrolite_mba
     - clock tree
     - -26.3
     - -1,148
     - +0.3
     -
     -
     - 5,164
     - 35,357
   * - global route, repaired
     - gyrolite_mba
     - global route
     - -13.7
     - -92
     - -1.2
     - 0
     -
     - 5,395
     - 36,964
   * - route, first
     - gyrolite_mba
     - detailed route
     - -11.5
     - -23
     - -7.7
     - 0
     - 0
     - 5,395
     - 36,964
   * - ECO rounds, rerouted
     - gyrolite_mba
     - final
     - -53.3
     - -7,689
     - -7.2
     - 0
     - 0
     - 5,460
     - 37,844
   * - sign-off, every mode
     - gyrolite_mba
     - sign-off
     - -70.7
     - -20,110
     - -9.3
     -
     - 0
     - 5,460
     -
   * - second pass, clock tree, repaired
     - port_slice
     - clock tree
     - +0.9
     - 0
     - +4.9
     -
     -
     - 3,203
     - 22,152
   * - second pass, global route, repaired
     - port_slice
     - global route
     - +19.0
     - 0
     - +5.0
     - 0
     -
     - 3,212
     - 22,236
   * - second pass, ECO along kept guides
     - port_slice
     - final
     - +19.7
     - 0
     - +4.7
     - 0
     - 0
     - 3,217
     - 22,297
   * - second pass, sign-off, every mode
     - port_slice
     - sign-off
     - +19.7
     - 0
     - +5.3
     -
     - 0
     - 3,217
     -
   * - second pass, clock tree, repaired
     - gyrolite_mba
     - clock tree
     - -20.1
     - -1,139
     - -8.0
     -
     -
     - 5,090
     - 35,099
   * - second pass, global route, repaired
     - gyrolite_mba
     - global route
     - +7.7
     - 0
     - +1.1
     - 0
     -
     - 5,320
     - 36,549
   * - second pass, detailed route, extracted
     - gyrolite_mba
     - detailed route
     - -42.3
     - -639
     - -8.4
     - 0
     - 0
     -
     -
   * - second pass, ECO along kept guides
     - gyrolite_mba
     - final
     - -116.3
     - -11,680
     - -0.7
     - 0
     - 0
     - 5,414
     - 37,787
   * - second pass, sign-off, every mode
     - gyrolite_mba
     - sign-off
     - -117.1
     - -12,150
     - -88.9
     -
     - 0
     - 5,414
     - 37,787
   * - third pass, placement
     - port_slice
     - placement
     - +1.4
     - 0
     - -0.3
     -
     -
     - 3,024
     - 20,873
   * - third pass, eco_setup, final
     - port_slice
     - final
     - +20.0
     - 0
     - +10.1
     -
     - 0
     - 3,196
     - 22,143
   * - third pass, sign-off, every mode
     - port_slice
     - sign-off
     - +20.0
     - 0
     - +9.2
     -
     - 0
     - 3,196
     - 22,143
   * - third pass, placement
     - gyrolite_mba
     - placement
     - +7.2
     - 0
     - -0.3
     -
     -
     - 4,669
     - 30,356
   * - third pass, clock tree, no hold margin
     - gyrolite_mba
     - clock tree
     - -9.0
     - -82
     - -1.1
     -
     -
     - 5,037
     - 33,730
   * - third pass, global route and repair
     - gyrolite_mba
     - global route
     - -12.8
     - -1,462
     - -54.4
     - 0
     -
     - 5,237
     - 34,318
   * - third pass, sign-off (timing, layout, decks)
     - gyrolite_mba
     - sign-off
     - +1.1
     -
     - -20.5 (SS)
     -
     - 1 (router)
     - 5,569
     - 36,033
   * - fourth pass, clock tree
     - gyrolite_mba
     - tree
     - +1.8
     - 0
     - -1.1
     -
     -
     - 5,070
     - 33,865
   * - fourth pass, global route and repair
     - gyrolite_mba
     - global route
     - -9.8
     - -10
     - -36.7
     - 0
     -
     - 5,240
     - 34,461
   * - fourth pass, detailed route
     - gyrolite_mba
     - route
     - -9.4
     - -22
     - -15.7
     -
     - 0
     -
     -
   * - fourth pass, setup ECO round
     - gyrolite_mba
     - ECO
     - -5.2
     - -7
     - -5.7
     -
     - 0
     -
     -
   * - fourth pass, sign-off
     - gyrolite_mba
     - sign-off
     - -21.1
     -
     - -5.7
     -
     - 0
     - 5,315
     - 35,483
   * - fifth pass, rebuilt, sign-off
     - port_slice
     - sign-off
     - +11.4
     -
     - +7.9
     -
     - 0
     - 3,195
     - 22,126
   * - fifth pass, eco_close, sign-off
     - gyrolite_mba
     - sign-off
     - -22.8
     -
     - -3.0
     -
     - 0
     - 5,601
     - 36,089
   * - sixth pass, rebuilt, sign-off
     - port_slice
     - sign-off
     - +11.4
     -
     - +7.9
     -
     - 0
     - 3,195
     - 22,126
   * - sixth pass, eco_last, flow report
     - gyrolite_mba
     - routing
     - -23.7
     - -101
     - +2.8
     -
     - 0
     -
     -
   * - sixth pass, eco_last, sign-off
     - gyrolite_mba
     - sign-off
     - -23.5
     -
     - -2.5
     -
     - 0
     - 5,623
     - 36,300
   * - seventh pass, first eco_trim, sign-off (T8)
     - gyrolite_mba
     - sign-off
     - +2.5
     -
     - -0.07
     -
     - 0
     - 5,643
     -
   * - seventh pass, eco_trim, flow report
     - gyrolite_mba
     - routing
     - +1.9
     - 0
     - +4.8
     -
     - 0
     -
     -
   * - seventh pass, eco_vt, sign-off (T9)
     - gyrolite_mba
     - sign-off
     - +4.3
     -
     - +1.8
     -
     - 0
     - 5,722
     -
   * - seventh pass, eco_slew, sign-off (T10)
     - gyrolite_mba
     - sign-off
     - +0.8
     -
     - +2.5
     -
     - 0
     -
     -
   * - eighth pass, first build, sign-off (T11)
     - gyrolite_mba
     - sign-off
     - +1.5
     -
     - +1.7
     -
     - 0
     - 5,843
     -
   * - eighth pass, second build, eco_vt, flow report
     - gyrolite_mba
     - routing
     - -0.9
     - -2
     - +3.1
     -
     - 0
     -
     -
   * - eighth pass, second build, sign-off stopped after slack (T12)
     - gyrolite_mba
     - sign-off
     - -0.7
     -
     -
     -
     -
     -
     -
   * - eighth pass, third build, eco_vt, flow report
     - gyrolite_mba
     - routing
     - -0.2
     - -0
     - +2.3
     -
     - 0
     -
     -
   * - eighth pass, third build, sign-off (T13)
     - gyrolite_mba
     - sign-off
     - +0.1
     -
     - +3.7
     -
     - 0
     - 5,865
     -
   * - eighth pass, eco_wire on the third build, flow report
     - gyrolite_mba
     - routing
     - -1.2
     - -1
     - +3.1
     -
     - 0
     -
     -
   * - eighth pass, eco_wire build, eco_vt, flow report
     - gyrolite_mba
     - routing
     - +0.6
     - 0
     - +3.1
     -
     - 0
     -
     -
   * - eighth pass, eco_wire build, sign-off (T14)
     - gyrolite_mba
     - sign-off
     - +0.8
     -
     - +4.5
     -
     - 0
     - 5,865
     - 26,446
   * - ninth pass, eco_wire with the port step and the leaves, flow report
     - gyrolite_mba
     - routing
     - -0.2
     - 0
     - -1.6
     -
     - 0
     -
     -
   * - ninth pass, eco_vt with flop swaps for hold, flow report
     - gyrolite_mba
     - routing
     - +0.3
     - 0
     - +7.3
     -
     - 0
     -
     -
   * - ninth pass, sign-off (T15)
     - gyrolite_mba
     - sign-off
     - +0.6
     -
     - +4.7
     -
     - 0
     - 5,865
     - 26,446
   * - ninth pass, second build (R1), eco_vt, flow report
     - gyrolite_mba
     - routing
     - +0.3
     - 0
     - +8.0
     -
     - 0
     -
     -
   * - tenth pass, eco_wire with the far-sink move, flow report
     - gyrolite_mba
     - routing
     - -1.8
     - -3
     - +0.3
     -
     - 0
     -
     -
   * - tenth pass, eco_vt as in the ninth pass, flow report
     - gyrolite_mba
     - routing
     - -0.6
     - -1
     - +8.2
     -
     - 0
     -
     -
   * - tenth pass, sign-off (T16), stopped after slack
     - gyrolite_mba
     - sign-off
     - -0.9
     - -1
     -
     -
     -
     -
     -
   * - tenth pass, eco_vt with the capturing flop step, flow report
     - gyrolite_mba
     - routing
     - +2.4
     - 0
     - +8.2
     -
     - 0
     -
     -
   * - tenth pass, sign-off (T17)
     - gyrolite_mba
     - sign-off
     - +2.1
     -
     - +4.0
     -
     - 0
     - 5,865
     - 26,446
   * - tenth pass, second build (R2), eco_vt, flow report
     - gyrolite_mba
     - routing
     - -3.7
     - -5
     - +5.2
     -
     - 0
     -
     -
   * - tenth pass, second build, sign-off (R2), stopped before DRC
     - gyrolite_mba
     - sign-off
     - -3.5
     - -4
     -
     -
     -
     -
     -
   * - eleventh pass, main build at the repeatable flow, eco_vt, flow report
     - gyrolite_mba
     - routing
     - +1.6
     - 0
     - +7.0
     -
     - 0
     -
     -
   * - eleventh pass, sign-off (T18), clocks failed
     - gyrolite_mba
     - sign-off
     - +1.5
     -
     - +4.9
     -
     - 0
     - 5,830
     - 26,446
   * - eleventh pass, far core_clk sinks moved, eco_vt with leaf steps, flow report
     - gyrolite_mba
     - routing
     - +1.3
     - 0
     - +8.1
     -
     - 0
     -
     -
   * - eleventh pass, sign-off (T19), clocks failed
     - gyrolite_mba
     - sign-off
     - +0.8
     -
     - +0.7
     -
     - 0
     - 5,830
     - 26,446
   * - twelfth pass, receiving leaves sized, eco_vt, flow report
     - gyrolite_mba
     - routing
     - +1.0
     - 0
     - +8.1
     -
     - 0
     -
     -
   * - twelfth pass, sign-off (T20), electrical and slack failed
     - gyrolite_mba
     - sign-off
     - +1.4
     -
     - -0.2
     -
     - 0
     - 5,831
     -
   * - twelfth pass, eco_drive, flow report (both corners' parasitics)
     - gyrolite_mba
     - routing
     - +1.3
     - 0
     - +6.7
     -
     - 0
     -
     -
   * - twelfth pass, sign-off (T21), SIGNOFF PASS
     - gyrolite_mba
     - sign-off
     - +1.4
     -
     - +2.1
     -
     - 0
     - 5,831
     -
   * - thirteenth pass, slice from an empty build folder, sign-off (S10), SIGNOFF PASS
     - port_slice
     - sign-off
     - +11.4
     -
     - +7.9
     -
     - 0
     - 3,195
     -
   * - thirteenth pass, repaired RTL, port buffers beside the slices, global route
     - gyrolite_mba
     - global route
     - +0.4
     - 0
     - -61.4
     - 0
     -
     -
     -
   * - thirteenth pass, the same, detailed route (stopped: spine tree late, 115.1 ps)
     - gyrolite_mba
     - routing
     - -38.8
     - -403
     - -42.0
     - 0
     - 0
     -
     -
   * - thirteenth pass, port nets over the slices kept from repair, global route
     - gyrolite_mba
     - global route
     - +6.9
     - 0
     - -18.2
     - 0
     -
     - 5,279
     - 35,446
   * - thirteenth pass, the same, detailed route (T23)
     - gyrolite_mba
     - routing
     - -12.0
     - -73
     - -31.0
     - 0
     - 0
     -
     -
   * - thirteenth pass, the same, eco_setup, flow report (T23)
     - gyrolite_mba
     - routing
     - -32.3
     - -147
     - -1.0
     -
     - 0
     -
     -
   * - fourteenth pass, slice, sign-off (S11), SIGNOFF PASS
     - port_slice
     - sign-off
     - +11.4
     - 
     - +7.9
     - 
     - 0
     - 3,195
     - 
   * - fourteenth pass, eco_close, flow report (T24)
     - gyrolite_mba
     - routing
     - -36.2
     - -3,554
     - -7.4
     - 
     - 0
     - 
     - 
   * - fourteenth pass, eco_last, flow report (T24)
     - gyrolite_mba
     - routing
     - -45.4
     - -2,858
     - +3.9
     - 
     - 0
     - 
     - 
   * - fourteenth pass, eco_trim, flow report (T24)
     - gyrolite_mba
     - routing
     - -33.9
     - -55
     - +3.2
     - 
     - 0
     - 
     - 
   * - fourteenth pass, eco_slew, flow report (T24)
     - gyrolite_mba
     - routing
     - -15.6
     - -36
     - +5.6
     - 
     - 0
     - 
     - 
   * - fourteenth pass, eco_wire, detour step, flow report (T24)
     - gyrolite_mba
     - routing
     - -30.7
     - -92
     - +1.2
     - 
     - 0
     - 
     - 
   * - fourteenth pass, eco_vt, flow report (T24)
     - gyrolite_mba
     - routing
     - -3.2
     - -4
     - +7.8
     - 
     - 0
     - 
     - 
   * - fifteenth pass, eco_drive, every wire from the guides, flow report (T25)
     - gyrolite_mba
     - routing
     - -0.6
     - -1
     - +6.1
     - 
     - 0
     - 
     - 
   * - fifteenth pass, sign-off of T25 (TS25), SIGNOFF FAIL (slack, clocks)
     - gyrolite_mba
     - sign-off
     - -1.1
     - -1
     - +2.4
     - 
     - 0
     - 5,886
     - 
   * - fifteenth pass, eco_drive, clock leaves split, flow report (T27)
     - gyrolite_mba
     - routing
     - +2.2
     - 0
     - -2.8
     - 
     - 0
     - 
     - 
   * - fifteenth pass, eco_hold, flow report (T28)
     - gyrolite_mba
     - routing
     - +2.2
     - 0
     - +5.2
     - 
     - 0
     - 
     - 
   * - fifteenth pass, sign-off of T28 (TS28), SIGNOFF FAIL (routing, drc, lvs, electrical)
     - gyrolite_mba
     - sign-off
     - +2.2
     - 0
     - +5.2
     - 
     - 38,769
     - 5,887
     - 
   * - sixteenth pass, eco_drive, slew target 310 ps and split driver, flow report (T29)
     - gyrolite_mba
     - routing
     - +2.8
     - 0
     - -1.4
     - 
     - 0
     - 
     - 
   * - sixteenth pass, sign-off of T29 (TS29), SIGNOFF FAIL (clocks)
     - gyrolite_mba
     - sign-off
     - +2.9
     - 0
     - +1.6
     - 
     - 0
     - 5,887
     - 
   * - sixteenth pass, eco_leaf and eco_hold, flow report (T30)
     - gyrolite_mba
     - routing
     - +2.9
     - 0
     - +6.5
     - 
     - 0
     - 
     - 
   * - sixteenth pass, sign-off of T30 (TS30), SIGNOFF PASS
     - gyrolite_mba
     - sign-off
     - +3.4
     - 0
     - +5.1
     - 
     - 0
     - 5,887
     - 

Records
-------

.. toctree::
   :maxdepth: 1

   slice_threshold_voltage
   first_floorplan_ir
   top_bist_status_path
   mutants_first_pass
   mutants_bist_fault
   slice_first_full_pass
   top_grid_ir
   top_first_full_pass
   second_full_pass
   clock_alignment
   top_ir_attempts
   mutants_third_pass
   third_full_pass
   fourth_full_pass
   fifth_full_pass
   sixth_full_pass
   seventh_pass
   eighth_pass
   ninth_pass
   tenth_pass
   eleventh_pass
   twelfth_pass
   thirteenth_pass
   fourteenth_pass
   fifteenth_pass
   sixteenth_pass
