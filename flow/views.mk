# HAND-OFF VIEWS
# What chip integration receives from each level, all from its final database: GDS,
# abstract, a timing model at each corner, the scan-inserted netlist, parasitics at
# each corner and the constraints of each mode. The view rules take their stage from
# VIEW_STAGE, so each level is made by a make of its own with VIEW_STAGE=final, the
# slice first, since the top is built against its views.
VIEW_MODES := func shift capture bist
VIEW_CORNERS := slow typical fast

mode_views = $(foreach mode,$(VIEW_MODES),build/$(1)/views/$(1)_$(mode).sdc)

.PHONY: views views-read
views:
	$(MAKE) VIEW_STAGE=final port_slice-views
	$(MAKE) VIEW_STAGE=final gyrolite_mba-views
	$(MAKE) VIEW_STAGE=final views-read

define handoff_rules
$(1)-views: $$(if $$(filter final,$$($(1)_VIEW_STAGE)),\
	build/$(1)/views/$(1).gds $$(call mode_views,$(1)))

build/$(1)/views/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Each mode is a session of its own, since a mode's constraints cannot be unloaded. The
# mode sessions follow the corner sessions, which share the folder.
build/$(1)/mode_views.stamp: FORCE | build/$(1)/final.odb
	@STAMP_SETTINGS="$$(TOOL_VERSIONS)" flow/lib/stamp.sh $$@ \
		build/$(1)/final.odb $$($(1)_SDC_SOURCES) $$($(1)_BLOCK_VIEWS) flow/views.tcl \
		flow/lib/clock_tree.tcl $$($(1)_LIB)

$$(call mode_views,$(1)) &: build/$(1)/mode_views.stamp | $$(call level_views,$(1))
	@mkdir -p build/$(1)/views build/$(1)/logs
	for mode in $(VIEW_MODES); do \
		$$($(1)_ENV) MODE=$$$$mode STAGE=final $$(call TIMED,build/$(1)/logs/views_$$$$mode) \
			$$(OPENROAD) flow/views.tcl > build/$(1)/logs/views_$$$$mode.log || exit 1; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# READING THE VIEWS
# At each corner the abstract and the timing model are read as the top reads the slice,
# with the block placed in a test design of its own, and the port timing they give is
# set beside that of the routed level with its extraction. Like the other checks, these
# read the files by name and start no flow, and a missing file fails them.
define views_read_rules
views-read: views-read-$(1)-$(2)

.PHONY: views-read-$(1)-$(2)
views-read-$(1)-$(2):
	checks/run.sh views_model_$(2).$(1) 1800 build/$(1)/views_read/model_$(2).log \
		env $$($(1)_ENV) CORNER=$(2) SOURCE=model WORK=build/$(1)/views_read \
		$$(OPENROAD) checks/views_read.tcl
	checks/run.sh views_layout_$(2).$(1) 1800 build/$(1)/views_read/layout_$(2).log \
		env $$($(1)_ENV) CORNER=$(2) SOURCE=layout WORK=build/$(1)/views_read \
		$$(OPENROAD) checks/views_read.tcl
endef

$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call views_read_rules,$(level),$(corner)))))
