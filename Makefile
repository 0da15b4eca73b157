SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := port_slice gyrolite_mba
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# THREADS
# The detailed router's result depends on the thread count, so each level is built at
# a count of its own: the slice at 8 and the top at 14. THREADS on the command line
# sets both.
THREADS ?= 8
TOP_THREADS := 14
build/gyrolite_mba/%: private THREADS = $(TOP_THREADS)
TIMED = /usr/bin/time -f "%e s, %M kB" -o $(1).time

# Source and constraint lists come from each level's design file. A stage that reads
# the constraints also hashes every file that they source.
design_list = $(shell python3 -c 'import glob, json; \
	d = json.load(open("designs/$(1).json")); \
	print(" ".join(f for p in d$(2) for f in sorted(glob.glob(p)) or [p]))')

TOOL_VERSIONS := $(shell yosys -V; openroad -version)

.PHONY: all FORCE
all: $(foreach level,$(LEVELS),$(level)-place)

# STAGES
# Each stage output depends on a stamp that holds the hashes of its inputs and
# settings. The stamp is checked on every run and rewritten only on a change.
define level_rules
$(1)_RTL := $$(call design_list,$(1),["files"])
$(1)_SDC ?= $$(call design_list,$(1),["flow"]["sdc"])
$(1)_SDC_SOURCES := $$(sort $$($(1)_SDC) $$(wildcard constraints/*.sdc constraints/$(1)/*.sdc)) \
	/opt/signoff/sdc.tcl
$(1)_ENV = LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$$(THREADS) SDC_FILES="$$($(1)_SDC)"
$(1)_SETUP := flow/lib/platform.tcl flow/$(1)/setup.tcl
$(1)_LIB := $$($(1)_SETUP) flow/lib/load.tcl flow/lib/reports.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-ir
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-place: build/$(1)/place.odb
$(1)-ir: build/$(1)/ir.rpt

build/$(1)/synth.stamp: FORCE
	@STAMP_SETTINGS="$$(TOOL_VERSIONS)" flow/lib/stamp.sh $$@ \
		$$($(1)_RTL) flow/synth.tcl flow/lib/abc_delay.script $$($(1)_SETUP)

build/$(1)/synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)/logs
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $$(call TIMED,build/$(1)/logs/synth) \
		yosys -c flow/synth.tcl > build/$(1)/logs/synth.log

build/$(1)/floorplan.stamp: FORCE | build/$(1)/synth.v $$($(1)_BLOCK_VIEWS)
	@STAMP_SETTINGS="$$(TOOL_VERSIONS)" flow/lib/stamp.sh $$@ \
		build/$(1)/synth.v $$($(1)_BLOCK_VIEWS) flow/floorplan.tcl flow/lib/scan.tcl \
		flow/lib/pins.tcl flow/lib/bumps.tcl flow/$(1)/floorplan.tcl $$($(1)_LIB)

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$($(1)_ENV) $$(call TIMED,build/$(1)/logs/floorplan) \
		$$(OPENROAD) flow/floorplan.tcl > build/$(1)/logs/floorplan.log

build/$(1)/place.stamp: FORCE | build/$(1)/floorplan.odb
	@STAMP_SETTINGS="$$(TOOL_VERSIONS) $$($(1)_SDC)" flow/lib/stamp.sh $$@ \
		build/$(1)/floorplan.odb $$($(1)_SDC_SOURCES) $$($(1)_BLOCK_VIEWS) flow/place.tcl \
		$$($(1)_LIB)

build/$(1)/place.odb: build/$(1)/place.stamp
	$$($(1)_ENV) $$(call TIMED,build/$(1)/logs/place) \
		$$(OPENROAD) flow/place.tcl > build/$(1)/logs/place.log

build/$(1)/ir.stamp: FORCE | build/$(1)/place.odb $$($(1)_BLOCK_IR)
	@STAMP_SETTINGS="$$(TOOL_VERSIONS) $$($(1)_SDC)" flow/lib/stamp.sh $$@ \
		build/$(1)/place.odb $$($(1)_BLOCK_IR) $$($(1)_SDC_SOURCES) flow/ir.tcl flow/lib/bumps.tcl \
		$$($(1)_LIB)

build/$(1)/ir.rpt: build/$(1)/ir.stamp
	$$($(1)_ENV) $$(call TIMED,build/$(1)/logs/ir) \
		$$(OPENROAD) flow/ir.tcl > build/$(1)/logs/ir.log
endef

# VIEWS
# Abstract and timing model for each corner, one corner a session, and from the
# routed database also the netlist, parasitics and constraints. The slice's views
# come from placement unless VIEW_STAGE=final, so that continuous integration can
# read the top against the slice without routing it. The top reads the slice as a
# hardened block, by these views.
VIEW_STAGE ?= place
port_slice_VIEW_STAGE = $(VIEW_STAGE)
gyrolite_mba_VIEW_STAGE = final
level_views = build/$(1)/views/$(1).lef $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib) \
	$(if $(filter final,$($(1)_VIEW_STAGE)),build/$(1)/views/$(1).v build/$(1)/views/$(1).sdc \
	$(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).spef build/$(1)/views/$(1)_$(corner).insertion))

SLICE_VIEWS := build/port_slice/views/port_slice.lef \
	$(foreach corner,SS TT FF,build/port_slice/views/port_slice_$(corner).lib)
gyrolite_mba_BLOCK_VIEWS := $(SLICE_VIEWS)
gyrolite_mba_BLOCK_IR := build/port_slice/ir.rpt

define view_rules
.PHONY: $(1)-views
$(1)-views: $$(call level_views,$(1))

build/$(1)/views.stamp: FORCE | build/$(1)/$$($(1)_VIEW_STAGE).odb
	@STAMP_SETTINGS="$$(TOOL_VERSIONS) $$($(1)_SDC)" flow/lib/stamp.sh $$@ \
		build/$(1)/$$($(1)_VIEW_STAGE).odb $$($(1)_SDC_SOURCES) $$($(1)_BLOCK_VIEWS) flow/views.tcl \
		flow/lib/clock_tree.tcl flow/lib/supply_bands.tcl $$($(1)_LIB)

$$(call level_views,$(1)) &: build/$(1)/views.stamp
	@mkdir -p build/$(1)/views
	for corner in slow typical fast; do \
		$$($(1)_ENV) CORNER=$$$$corner STAGE=$$($(1)_VIEW_STAGE) \
			$$(call TIMED,build/$(1)/logs/views_$$$$corner) \
			$$(OPENROAD) flow/views.tcl > build/$(1)/logs/views_$$$$corner.log || exit 1; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

include flow/backend.mk
include flow/views.mk

# CONTINUOUS INTEGRATION
# The slice through placement and the top's netlist, then the floorplan and scan check
# on the placed slice and on broken copies of it.
.PHONY: ci-place floorplan-check floorplan-check-bad
ci-place: port_slice-place port_slice-views gyrolite_mba-synth

floorplan-check: build/port_slice/place.odb
	DATABASE=$< $(OPENROAD) tests/floorplan/check_floorplan.tcl

floorplan-check-bad: build/port_slice/place.odb
	THREADS=$(THREADS) tests/floorplan/bad_cases.sh $< build/port_slice/check

FORCE:

# PICTURES
# The placement of each level by RTL unit, committed under runs/pictures with this
# target as its generator. PICTURE_STAGE picks the database, final by default.
PICTURE_STAGE ?= final
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),build/$(level)/$(PICTURE_STAGE).odb)
	for level in $(LEVELS); do \
		DB=build/$$level/$(PICTURE_STAGE).odb DEF=build/$$level/picture.def \
			$(OPENROAD) flow/write_def.tcl > build/$$level/logs/picture.log || exit 1; \
	done
	python3 flow/picture.py build/port_slice/picture.def runs/pictures/port_slice_$(PICTURE_STAGE).png \
		--width 500 --rtl $(port_slice_RTL)
	python3 flow/picture.py build/gyrolite_mba/picture.def runs/pictures/gyrolite_mba_$(PICTURE_STAGE).png \
		--width 800 --lef build/port_slice/views/port_slice.lef --rtl $(gyrolite_mba_RTL)

# POWER SOURCES
# Sign-off feeds the top at points on the M9 straps under its bumps. They follow from
# the bump map and the straps, and are committed, because sign-off reads them from
# signoff/.
.PHONY: power-sources
power-sources: signoff/gyrolite_mba.sources.toml

signoff/gyrolite_mba.sources.toml: flow/power_sources.tcl flow/lib/bumps.tcl flow/gyrolite_mba/setup.tcl
	tclsh flow/power_sources.tcl $@

# SIGN-OFF
# Every level to GDS and its views, then the sign-off command and the project's own
# checks on the final databases. A failing step does not stop the others, and the
# target fails at the end if any did. RELEASE=1 applies the release bars to each level
# that has no row in signoff/pending; a level with a listed miss runs without them
# and records SIGNOFF OPEN.
SIGNOFF_LEVELS := $(LEVELS)
RELEASE ?= 0

.PHONY: signoff
signoff:
	$(MAKE) VIEW_STAGE=final port_slice-gds port_slice-views
	$(MAKE) VIEW_STAGE=final gyrolite_mba-gds gyrolite_mba-views
	mkdir -p build/signoff
	failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
		flags=; \
		if [ "$(RELEASE)" = 1 ] && ! grep -q "^$$level:" signoff/pending; then flags=--release; fi; \
		signoff run signoff/$$level.toml $$flags --out build/signoff/$$level | tee build/signoff/$$level.txt; \
		grep -q '^SIGNOFF PASS' build/signoff/$$level.txt || failed=1; \
	done; \
	$(MAKE) -k VIEW_STAGE=final checks checks-final views-read || failed=1; \
	exit $$failed

# INTEGRATION NOTE
# The view tables of doc/integration.rst, from the reports of views-read at every
# corner of both levels; VIEWS_RUN and SLICE_VIEWS_RUN name the runs in the tables'
# titles.
SLICE_VIEWS_RUN ?= $(VIEWS_RUN)
.PHONY: integration-tables
integration-tables:
	python3 flow/integration_tables.py --run $(VIEWS_RUN) --slice-run $(SLICE_VIEWS_RUN)

# TESTS
.PHONY: test model-check
test:
	tests/ci.sh

model-check:
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests/model

include checks/checks.mk
