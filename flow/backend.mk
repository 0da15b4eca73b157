# BACK END
# Scan stitching, the clock tree and its repair, global and detailed routing, the
# ECO rounds on the routed database, fill and GDS, for each level after placement.
# Stages take the same stamps as the front end, so a stage is redone when the content
# of an input or a setting changes.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The register file has a LEF and a timing view but no layout.
STREAM_EMPTY := fakeregfile_128x64

BACKEND_LIB := flow/lib/objects.tcl flow/lib/clock_tree.tcl flow/lib/stage_reports.tcl flow/lib/repair.tcl
gyrolite_mba_STREAM_LEFS := build/port_slice/views/port_slice.lef
gyrolite_mba_STREAM_GDS := build/port_slice/final.gds
gyrolite_mba_BLOCK_CLOCK := $(foreach corner,SS FF,build/port_slice/views/port_slice_$(corner).insertion)

# The top takes its last rounds on the routed database before the finish: the clock
# round (eco_close), hold of the chains in shift (eco_si), slew, setup and hold in
# func with one route for both (eco_last), the port paths' delay cells in both modes
# and repeaters along the routed path of long wires (eco_trim), delay cells at the
# scan inputs' sinks for hold in shift as flat timing reads it (eco_scan), the core_clk port
# buffer, hold from the slices' outputs to a wider margin and the slew step once more,
# with every wire routed again (eco_slew), a larger driver or repeaters on the nets
# whose slew reads over the limit on that route and the input ports' delay cells
# stepped for hold as flat timing reads it, with every wire routed again (eco_wire), and
# threshold swaps, which change no wire, for setup, the flat budget of the outputs,
# slew and hold (eco_vt), and slew, hold and the clock leaves' slew at the typical
# corner once more with the parasitics read for each corner, as sign-off reads them,
# with every wire routed again and threshold swaps for setup after the route
# (eco_drive), the nets of clock leaves whose slew at the typical corner that route
# took over the target routed again alone (eco_leaf), and threshold swaps for hold on
# that route (eco_hold).
port_slice_FINAL_INPUT := eco_setup
gyrolite_mba_FINAL_INPUT := eco_hold
gyrolite_mba_LAST_ROUNDS := 1

# backend_stage LEVEL STAGE INPUT SCRIPTS [SETTINGS]
define backend_stage
build/$(1)/$(2).stamp: FORCE | build/$(1)/$(3).odb
	@STAMP_SETTINGS="$$(TOOL_VERSIONS) $$($(1)_SDC)$(if $(5), $(5))" flow/lib/stamp.sh $$@ \
		build/$(1)/$(3).odb $$($(1)_SDC_SOURCES) $$($(1)_BLOCK_VIEWS) $(4) $$(BACKEND_LIB) \
		$$($(1)_LIB)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	$$($(1)_ENV) $(5) $$(call TIMED,build/$(1)/logs/$(2)) \
		$$(OPENROAD) $(firstword $(4)) > build/$(1)/logs/$(2).log
endef

define backend_rules
.PHONY: $(1)-stitch $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-stitch: build/$(1)/stitch.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-groute: build/$(1)/groute.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco_setup.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds

$(call backend_stage,$(1),stitch,place,flow/stitch.tcl flow/lib/chains.tcl)
$(call backend_stage,$(1),cts,stitch,flow/cts.tcl flow/$(1)/clock.tcl $($(1)_BLOCK_CLOCK))
$(call backend_stage,$(1),groute,cts,flow/groute.tcl)
$(call backend_stage,$(1),route,groute,flow/route.tcl)
$(call backend_stage,$(1),eco_shift,route,flow/eco.tcl,ECO_MODE=shift)
$(call backend_stage,$(1),eco_func,eco_shift,flow/eco.tcl,ECO_MODE=func)
$(call backend_stage,$(1),eco_setup,eco_func,flow/eco.tcl,ECO_MODE=setup)
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_close,eco_setup,flow/eco_close.tcl flow/lib/close.tcl))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_si,eco_close,flow/eco_si.tcl flow/lib/close.tcl,SI_INPUT=eco_close))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_last,eco_si,flow/eco_last.tcl flow/lib/close.tcl,LAST_INPUT=eco_si))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_trim,eco_last,flow/eco_trim.tcl flow/eco_trim_shift.tcl flow/lib/close.tcl,TRIM_INPUT=eco_last))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_scan,eco_trim,flow/eco_scan.tcl flow/lib/close.tcl,SCAN_INPUT=eco_trim))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_slew,eco_scan,flow/eco_slew.tcl flow/lib/slew.tcl flow/lib/block_hold.tcl flow/lib/port_trim.tcl flow/eco_vt_shift.tcl flow/lib/close.tcl,SLEW_INPUT=eco_scan))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_wire,eco_slew,flow/eco_wire.tcl flow/lib/slew.tcl flow/lib/detour.tcl flow/lib/port_trim.tcl flow/eco_vt_shift.tcl flow/lib/close.tcl,WIRE_INPUT=eco_slew))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_vt,eco_wire,flow/eco_vt.tcl flow/eco_vt_shift.tcl flow/lib/vt.tcl flow/lib/close.tcl,VT_INPUT=eco_wire))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_drive,eco_vt,flow/eco_drive.tcl flow/eco_drive_shift.tcl flow/eco_drive_clock.tcl flow/lib/vt.tcl flow/lib/close.tcl,DRIVE_INPUT=eco_vt))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_leaf,eco_drive,flow/eco_leaf.tcl flow/eco_drive_clock.tcl flow/lib/vt.tcl flow/lib/close.tcl,LEAF_INPUT=eco_drive))
$(if $($(1)_LAST_ROUNDS),\
	$(call backend_stage,$(1),eco_hold,eco_leaf,flow/eco_hold.tcl flow/eco_drive_shift.tcl flow/lib/vt.tcl flow/lib/close.tcl,HOLD_INPUT=eco_leaf))
$(call backend_stage,$(1),final,$($(1)_FINAL_INPUT),flow/finish.tcl,FINAL_INPUT=$($(1)_FINAL_INPUT))

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written
# there, and the DEF is read by its real path.
build/$(1)/gds.stamp: FORCE | build/$(1)/final.odb $$($(1)_STREAM_GDS)
	@STAMP_SETTINGS="$$(TOOL_VERSIONS)" flow/lib/stamp.sh $$@ \
		build/$(1)/final.def $$(STREAM_LEFS) $$(STREAM_GDS) $$($(1)_STREAM_LEFS) $$($(1)_STREAM_GDS)

build/$(1)/final.gds: build/$(1)/gds.stamp
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7_DIR)/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --reference-dir build/$(1) \
		--lef-files $$(STREAM_LEFS) $$($(1)_STREAM_LEFS)
	GDS_ALLOW_EMPTY=$$(STREAM_EMPTY) $$(call TIMED,build/$(1)/logs/gds) \
		klayout -zz -rd design_name=$(1) -rd in_def=$$(realpath build/$(1))/final.def \
		-rd in_files="$$(STREAM_GDS) $$($(1)_STREAM_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=build/$(1)/klayout.lyt -rd out_file=build/$(1)/final.tmp.gds \
		-r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log
	! grep -q '^\[ERROR\]' build/$(1)/logs/gds.log
	mv build/$(1)/final.tmp.gds $$@
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
