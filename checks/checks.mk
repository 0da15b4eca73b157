# PROJECT CHECKS
# Each check prints one CHECK line and fails when its target is missed or its input
# is missing. CHECK_STAGE picks the database, for example CHECK_STAGE=place.
CHECK_LEVELS := port_slice gyrolite_mba
CHECK_STAGE ?= final
CHECK_THREADS := 2
CHECK_LOGS := build/checks/logs
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
check_run = checks/run.sh $(1) $(2) $(CHECK_LOGS)/$(1).log

# The top holds the slices as blocks, so its netlist checks read the slice too.
port_slice_CHECK_DB = build/port_slice/$(CHECK_STAGE).odb
gyrolite_mba_CHECK_DB = build/gyrolite_mba/$(CHECK_STAGE).odb
port_slice_CHECK_NETLISTS = $(port_slice_CHECK_DB)
gyrolite_mba_CHECK_NETLISTS = $(gyrolite_mba_CHECK_DB) $(port_slice_CHECK_DB)

# Parasitics for skew: the final database's extraction, else the placement estimate.
port_slice_SKEW_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),build/port_slice/final.spef)
gyrolite_mba_SKEW_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),build/gyrolite_mba/final.spef)

skew_run = $(call check_run,skew_$(2).$(1),1800) env LEVEL=$(1) MODE=$(2) DATABASE=$($(1)_CHECK_DB) \
	OUT_DIR=build/checks/skew THREADS=$(CHECK_THREADS) SDC_FILES=constraints/$(1)/$(2).sdc \
	$(if $($(1)_SKEW_SPEF),SPEF=$($(1)_SKEW_SPEF)) $(CHECK_OPENROAD) checks/skew.tcl

define level_checks
$(1)_CHECKS := $(foreach check,fourstate-rtl fourstate-netlist slvt hold-buffers chains \
	utilization-channels skew-func skew-shift,check-$(check)-$(1))
.PHONY: $$($(1)_CHECKS)

check-fourstate-rtl-$(1):
	$$(call check_run,fourstate_rtl.$(1),600) python3 checks/fourstate.py --level $(1)

check-fourstate-netlist-$(1):
	$$(call check_run,fourstate_netlist.$(1),1800) \
		python3 checks/fourstate.py --level $(1) --netlist $$($(1)_CHECK_NETLISTS)

check-slvt-$(1):
	$$(call check_run,slvt_share.$(1),600) env LEVEL=$(1) DATABASE=$$($(1)_CHECK_DB) \
		$$(CHECK_OPENROAD) checks/slvt_share.tcl

check-hold-buffers-$(1):
	$$(call check_run,hold_buffer_area.$(1),600) env LEVEL=$(1) DATABASE=$$($(1)_CHECK_DB) \
		$$(CHECK_OPENROAD) checks/hold_buffer_area.tcl

check-chains-$(1):
	$$(call check_run,chain_length.$(1),1800) \
		python3 checks/chain_length.py --level $(1) $$($(1)_CHECK_NETLISTS)

check-utilization-channels-$(1):
	$$(call check_run,utilization_channels.$(1),600) env LEVEL=$(1) DATABASE=$$($(1)_CHECK_DB) \
		$$(CHECK_OPENROAD) checks/utilization_channels.tcl

check-skew-func-$(1):
	$$(call skew_run,$(1),func)

check-skew-shift-$(1):
	$$(call skew_run,$(1),shift)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

.PHONY: checks checks-cases
checks: $(foreach level,$(CHECK_LEVELS),$($(level)_CHECKS))

# Each check on its bad cases, which must fail, and on the good ones, which must pass.
checks-cases:
	THREADS=$(CHECK_THREADS) checks/cases.sh build/checks/cases

# FINAL NETLIST CHECKS
# Shift and BIST simulations of the whole block, flat timing across the hierarchy and
# the shift-mode IR drop. With CHECK_STAGE=place they preview the placed databases,
# whose chains are not stitched yet, with estimated parasitics and ideal clocks.
FINAL_NETLISTS = $(gyrolite_mba_CHECK_NETLISTS)
FINAL_WORK := build/checks
SLICE_COPIES := $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))
SHIFT_SAIF := $(FINAL_WORK)/shift_saif/shift.saif
SHIFT_SAIF_SCOPE := shift_sim_tb/top_level/dut
SHIFT_IR_DIR := $(FINAL_WORK)/shift_ir
FLAT_DIR := $(FINAL_WORK)/flat_timing
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast

# Sign-off's own copies of the routed layouts and their extracted SPEF carry the same
# names, so flat timing and the IR drop read those.
ifeq ($(CHECK_STAGE),final)
FLAT_PLACED := 0
flat_netlist = build/signoff/$(1)/layout/final.v
flat_spef = build/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
shift_ir_inputs = DATABASE=build/signoff/$(1)/layout/final.odb SPEF=build/signoff/$(1)/parasitics/SS.spef
else
FLAT_PLACED := 1
flat_netlist = $(FLAT_DIR)/$(CHECK_STAGE)/$(1).v
flat_spef = $(FLAT_DIR)/$(CHECK_STAGE)/$(1).spef
shift_ir_inputs = DATABASE=build/$(1)/$(CHECK_STAGE).odb
endif

.PHONY: checks-final check-shift-sim check-bist-sim check-flat-timing
checks-final: check-shift-sim check-bist-sim check-flat-timing check-flat-skew $(foreach level,$(CHECK_LEVELS),check-shift-ir-$(level))
checks: checks-final

check-shift-sim:
	$(call check_run,shift_sim.gyrolite_mba,1800) python3 checks/shift_sim.py --level gyrolite_mba \
		--work $(FINAL_WORK)/shift_sim --threads $(CHECK_THREADS) $(FINAL_NETLISTS)

check-bist-sim:
	$(call check_run,bist_sim.gyrolite_mba,3600) python3 checks/bist_sim.py \
		--work $(FINAL_WORK)/bist_sim --threads $(CHECK_THREADS) $(FINAL_NETLISTS)

# FLAT TIMING
# Each mode and corner is a session of its own.
$(FLAT_DIR)/$(CHECK_STAGE)/%.v $(FLAT_DIR)/$(CHECK_STAGE)/%.spef: build/%/$(CHECK_STAGE).odb
	@mkdir -p $(FLAT_DIR)/$(CHECK_STAGE)
	DATABASE=$< OUT_STEM=$(FLAT_DIR)/$(CHECK_STAGE)/$* $(CHECK_OPENROAD) checks/placed_parasitics.tcl \
		> $(FLAT_DIR)/$(CHECK_STAGE)/$*.log 2>&1 || { tail -3 $(FLAT_DIR)/$(CHECK_STAGE)/$*.log; false; }

# The nets that cross into a copy, joined at its pins, for each corner. Both checks read
# them after the top's and the slice's own SPEF.
flat_stitched = $(FLAT_DIR)/$(CHECK_STAGE)/stitched_$(1).spef

define flat_stitch
$(call flat_stitched,$(1)): checks/spef_stitch.py $(call flat_spef,gyrolite_mba,$(1)) $(call flat_spef,port_slice,$(1))
	@mkdir -p $$(dir $$@)
	python3 checks/spef_stitch.py --block-cell port_slice --top $(call flat_spef,gyrolite_mba,$(1)) \
		--block $(call flat_spef,port_slice,$(1)) --out $$@.part
	mv $$@.part $$@
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_stitch,$(corner))))

define flat_check
.PHONY: check-flat-timing-$(1)-$(2)
check-flat-timing: check-flat-timing-$(1)-$(2)
check-flat-timing-$(1)-$(2): $(call flat_stitched,$(2)) $(if $(filter 1,$(FLAT_PLACED)),$(foreach level,$(CHECK_LEVELS),\
	$(call flat_netlist,$(level)) $(call flat_spef,$(level),$(2))))
	$$(call check_run,flat_timing_$(1)_$(2).gyrolite_mba,1800) env MODE=$(1) CORNER=$(2) \
		TOP=gyrolite_mba BLOCK=port_slice PLACED=$(FLAT_PLACED) OUT_DIR=$(FLAT_DIR) \
		TOP_NETLIST=$(call flat_netlist,gyrolite_mba) BLOCK_NETLIST=$(call flat_netlist,port_slice) \
		TOP_SPEF=$(call flat_spef,gyrolite_mba,$(2)) BLOCK_SPEF=$(call flat_spef,port_slice,$(2)) \
		STITCHED_SPEF=$(call flat_stitched,$(2)) \
		SDC_FILES="constraints/gyrolite_mba/$(1).sdc constraints/port_slice/regfile.sdc" \
		sta -no_init -no_splash -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_check,$(mode),$(corner)))))

# FLAT SKEW
# core_clk across the whole block, and each stagger group's clock in shift.
define flat_skew_check
.PHONY: check-flat-skew-$(1)
check-flat-skew: check-flat-skew-$(1)
check-flat-skew-$(1): $(call flat_stitched,slow) $(if $(filter 1,$(FLAT_PLACED)),$(foreach level,$(CHECK_LEVELS),\
	$(call flat_netlist,$(level)) $(call flat_spef,$(level),slow)))
	$$(call check_run,flat_skew_$(1)_slow.gyrolite_mba,1800) env MODE=$(1) CORNER=slow FLAT_CHECK=skew \
		TOP=gyrolite_mba BLOCK=port_slice PLACED=$(FLAT_PLACED) OUT_DIR=$(FLAT_DIR) \
		TOP_NETLIST=$(call flat_netlist,gyrolite_mba) BLOCK_NETLIST=$(call flat_netlist,port_slice) \
		TOP_SPEF=$(call flat_spef,gyrolite_mba,slow) BLOCK_SPEF=$(call flat_spef,port_slice,slow) \
		STITCHED_SPEF=$(call flat_stitched,slow) \
		SDC_FILES="constraints/gyrolite_mba/$(1).sdc constraints/port_slice/regfile.sdc" \
		sta -no_init -no_splash -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl
endef

.PHONY: check-flat-skew
$(foreach mode,func shift,$(eval $(call flat_skew_check,$(mode))))

# SHIFT-MODE IR DROP
# Both levels take the activity of the shift run. Each slice copy's power comes first,
# since the slice is analyzed with the highest and the top draws them all.
shift_ir_env = env LEVEL=$(1) OUT_DIR=$(SHIFT_IR_DIR) THREADS=$(CHECK_THREADS) $(call shift_ir_inputs,$(1)) \
	SDC_FILES=constraints/$(1)/shift.sdc SAIF=$(SHIFT_SAIF) SAIF_SCOPE=$(SHIFT_SAIF_SCOPE) \
	POWER_FILE=$(SHIFT_IR_DIR)/copy_power.txt

# A second shift run records the activity. Its traced model takes twice as long to
# build, so the shift check itself runs without. The databases are read by name and are
# not prerequisites, so that a check never starts the flow, and the run is redone every
# time. A database that is missing is named by the run.
$(SHIFT_SAIF): FORCE
	@mkdir -p $(dir $@)
	python3 checks/shift_sim.py --level gyrolite_mba --work $(dir $@) --threads $(CHECK_THREADS) \
		--saif $@ $(FINAL_NETLISTS) > $(dir $@)shift.log 2>&1 || { tail -3 $(dir $@)shift.log; false; }

$(SHIFT_IR_DIR)/copy_power.txt: $(SHIFT_SAIF)
	@mkdir -p $(SHIFT_IR_DIR)
	$(call shift_ir_env,port_slice) SLICE_COPIES="$(SLICE_COPIES)" $(CHECK_OPENROAD) checks/shift_power.tcl \
		> $(SHIFT_IR_DIR)/copy_power.log 2>&1 || { tail -3 $(SHIFT_IR_DIR)/copy_power.log; false; }

define shift_ir_check
.PHONY: check-shift-ir-$(1)
check-shift-ir-$(1): $(SHIFT_IR_DIR)/copy_power.txt
	$$(call check_run,shift_ir.$(1),1800) $$(call shift_ir_env,$(1)) CONFIG=signoff/$(1).toml \
		$$(CHECK_OPENROAD) checks/shift_ir.tcl
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call shift_ir_check,$(level))))

# Each of these checks on its cases. The BIST and IR cases run on the block's own
# netlists, databases and shift activity, since their faults lie in a macro model and in
# the bumps.
.PHONY: checks-final-cases
checks-final-cases: $(SHIFT_IR_DIR)/copy_power.txt
	$(call shift_ir_env,gyrolite_mba) NETLISTS="$(FINAL_NETLISTS)" checks/final_cases.sh $(FINAL_WORK)/final_cases
