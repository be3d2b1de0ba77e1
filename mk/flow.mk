# Physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
GLOBAL_ROUTE ?= 1
GRADE_DIR := $(CURDIR)/build/grade
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# Cells that mapping and repair may not use. The platform's own list is
# replaced on the command line, because its config overwrites the variable.
# DFFHQx4 has no scan twin, and RVT is read only for the clock gate, the
# port driver and the ECO's threshold swaps on the top. The floorplan swaps every flop for an SDFH, which repair may
# then size, so only the falling-edge SDFL stays barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# RTL file lists come from the design descriptions, as absolute paths
rtl_files = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL ?= $(if $(wildcard designs/cre_slice.json),$(call rtl_files,designs/cre_slice.json))
TOP_RTL ?= $(if $(wildcard designs/cre_top.json),$(call rtl_files,designs/cre_top.json))

# Lowest clock trunk layer of a level, from the grade
trunk_bottom = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clock_trunk"][sys.argv[2]][0])' $(GRADE_DIR)/grade.json $(1))

# ORFS on one level: $(1) level, $(2) RTL files, $(3) targets
orfs = $(if $(strip $(2)),,$(error No RTL for $(1): write designs/$(1).json or set the file list on the command line)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  PROJECT_ROOT=$(CURDIR) GRADE_DIR=$(GRADE_DIR) NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)' 'RTL_FILES=$(2)' \
  MIN_CLK_ROUTING_LAYER=$(call trunk_bottom,$(1)) $(3)

SLICE_RESULTS := build/cre_slice/results/asap7/cre_slice/base
TOP_RESULTS := build/cre_top/results/asap7/cre_top/base
SLICE_VIEWS := build/cre_slice/views

.PHONY: grade grade-test
.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-route slice-final slice-eco slice-check slice-views
.PHONY: top-synth top-floorplan top-bumps top-place top-cts top-route top-final top-eco top-check slice-report top-report pictures
.PHONY: cells check-floorplan check-floorplan-test check-constraints-test flow-ci early-inputs

# Grade
grade: $(GRADE_DIR)/grade.json

$(GRADE_DIR)/grade.json: scripts/grade.py flow/grade.toml
	python3 scripts/grade.py --kit $(KIT_DIR) --settings flow/grade.toml --out $(GRADE_DIR)

grade-test:
	bash tests/grade/run.sh

# Rail slice
slice-synth: grade
	$(call orfs,cre_slice,$(SLICE_RTL),synth)

slice-floorplan: slice-synth
	$(call orfs,cre_slice,$(SLICE_RTL),floorplan)

slice-gp: slice-floorplan
	$(call orfs,cre_slice,$(SLICE_RTL),3_3_place_gp)

slice-place: slice-floorplan
	$(call orfs,cre_slice,$(SLICE_RTL),place)

slice-cts: slice-place
	$(call orfs,cre_slice,$(SLICE_RTL),cts)

slice-route: slice-cts
	$(call orfs,cre_slice,$(SLICE_RTL),route)

slice-final: slice-route
	$(call orfs,cre_slice,$(SLICE_RTL),finish)

# Mend the misses that extraction shows after routing, on 5_route.odb into
# 6_1_fill.odb, route again the clock trunk nets that run below the trunk
# layers, swap thresholds on the paths whose hold the new routing left
# short, then write the final report and GDS again from it. The graded
# views come first, because make expands the whole recipe, and with it the
# trunk layer, before its first line runs. In a clean checkout the ECO
# otherwise started with no clock layers (GRT-0062).
eco_stage = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco) && \
  $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_trunk_route.tcl RUN_LOG_NAME_STEM=6_0_trunk) && \
  $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_hold.tcl RUN_LOG_NAME_STEM=6_0_vt_hold) && \
  $(call orfs,$(1),$(2),do-6_report do-gds)

slice-eco: $(SLICE_RESULTS)/eco.done
$(SLICE_RESULTS)/eco.done: $(wildcard $(SLICE_RESULTS)/5_route.odb) flow/common/eco_route.tcl flow/common/eco_slew.tcl flow/common/eco_trunk_route.tcl flow/common/clock_routing.tcl flow/common/eco_vt_hold.tcl | $(GRADE_DIR)/grade.json
	$(MAKE) --no-print-directory slice-final
	$(call eco_stage,cre_slice,$(SLICE_RTL))
	touch $@

# Hold the placed slice to its constraints, macros and grid. The CI run
# checks after global placement, where cells are not yet legal.
SLICE_CHECK_DB ?= $(SLICE_RESULTS)/3_place.odb
slice-check:
	$(call check_level,cre_slice,$(SLICE_CHECK_DB),$(if $(findstring 3_place.odb,$(SLICE_CHECK_DB)),legal,global))

# Abstract and timing views of the finished slice, one OpenROAD run per corner.
# SLICE_VIEW_DB=$(SLICE_RESULTS)/3_place.odb gives early views of the placed slice.
SLICE_VIEW_DB ?= $(SLICE_RESULTS)/6_final.odb
slice-views: $(if $(findstring 6_final,$(SLICE_VIEW_DB)),slice-eco,slice-place)
	mkdir -p $(SLICE_VIEWS)
	@echo "views: cre_slice from $(SLICE_VIEW_DB)"
	for corner in SS TT FF; do \
	  $(call flow_session,cre_slice,$(SLICE_VIEW_DB)) VIEW_CORNER=$$corner \
	    VIEW_DIR=$(SLICE_VIEWS) openroad -exit -no_init -threads $(NUM_CORES) \
	    flow/common/views.tcl > $(SLICE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	  tail -3 $(SLICE_VIEWS)/views_$$corner.log; \
	done

# Engine top. Its netlist keeps the slice a black box, so the database
# link waits for the slice views.
top-synth: grade
	$(call orfs,cre_top,$(TOP_RTL),$(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v)

top-floorplan: top-synth slice-views
	$(call orfs,cre_top,$(TOP_RTL),floorplan)

top-place: top-floorplan
	$(call orfs,cre_top,$(TOP_RTL),place)

top-cts: top-place
	$(call orfs,cre_top,$(TOP_RTL),cts)

top-route: top-cts
	$(call orfs,cre_top,$(TOP_RTL),route)

top-final: top-route
	$(call orfs,cre_top,$(TOP_RTL),finish)

top-eco: $(TOP_RESULTS)/eco.done
$(TOP_RESULTS)/eco.done: $(wildcard $(TOP_RESULTS)/5_route.odb) flow/common/eco_route.tcl flow/common/eco_slew.tcl flow/common/eco_trunk_route.tcl flow/common/clock_routing.tcl flow/common/eco_vt_hold.tcl | $(GRADE_DIR)/grade.json
	$(MAKE) --no-print-directory top-final
	$(call eco_stage,cre_top,$(TOP_RTL))
	touch $@

# Supply bump map of the top, fed to the IR-drop check. It is committed, and
# written again from each floorplan so that its points stay on the M9 straps.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	python3 scripts/bump_map.py --odb $(TOP_RESULTS)/2_floorplan.odb --out signoff/cre_top.bumps.toml

TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
top-check:
	$(call check_level,cre_top,$(TOP_CHECK_DB),legal,LEVEL_LIBS=$(CURDIR)/$(SLICE_VIEWS)/cre_slice_SS.lib)

# Timing at SS and FF, utilization and global route congestion of a placed level
slice-report:
	$(call flow_session,cre_slice,$(SLICE_RESULTS)/3_place.odb) REPORT_DIR=build/cre_slice/report_place \
	  LEVEL_SETUP=flow/cre_slice/setup.tcl GLOBAL_ROUTE=$(GLOBAL_ROUTE) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  MIN_CLK_ROUTING_LAYER=$(call trunk_bottom,cre_slice) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/common/report_place.tcl

top-report:
	$(call flow_session,cre_top,$(TOP_RESULTS)/3_place.odb) REPORT_DIR=build/cre_top/report_place \
	  LEVEL_SETUP=flow/cre_top/setup.tcl LEVEL_VIEWS=$(CURDIR)/$(SLICE_VIEWS) GLOBAL_ROUTE=$(GLOBAL_ROUTE) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=$(call trunk_bottom,cre_top) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/common/report_place.tcl

# Layout pictures of the finished levels. Cells show only at about 0.12 um
# a pixel, so the top's picture is drawn at that scale and then reduced.
pictures:
	$(call flow_session,cre_slice,$(SLICE_RESULTS)/6_final.odb) PICTURE=runs/cre_slice-final.png \
	  PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	mkdir -p build/flow_scratch
	$(call flow_session,cre_top,$(TOP_RESULTS)/6_final.odb) PICTURE=build/flow_scratch/cre_top-final-full.png \
	  PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	convert build/flow_scratch/cre_top-final-full.png -resize 2000x runs/cre_top-final.png

# Cells per level and module
cells:
	python3 scripts/cell_table.py $(wildcard $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v)

# Floorplan targets of the placed slice
check-floorplan:
	CHECK_DB=$(SLICE_CHECK_DB) CHECK_LEVEL=cre_slice \
	  CHECK_PLACEMENT=$(if $(findstring 3_place.odb,$(SLICE_CHECK_DB)),legal,global) \
	  openroad -python -exit -no_init scripts/check_floorplan.py

# Show the floorplan check refusing a staging macro turned away from its channel
check-floorplan-test:
	mkdir -p build/flow_scratch
	CHECK_SOURCE_DB=$(SLICE_CHECK_DB) CHECK_DB=build/flow_scratch/floorplan_bad_orientation.odb \
	  openroad -python -exit -no_init tests/cases/floorplan_bad_orientation.py
	if CHECK_DB=build/flow_scratch/floorplan_bad_orientation.odb CHECK_LEVEL=cre_slice \
	  openroad -python -exit -no_init scripts/check_floorplan.py; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; \
	else echo "check_floorplan refused the bad floorplan, as it must"; fi

# Show the level checks refusing a constraint that matches nothing and ports left untimed
check-constraints-test:
	for case in unmatched unconstrained; do \
	  if $(call flow_session,cre_slice,$(SLICE_CHECK_DB)) PLACEMENT=global MODE=func \
	    SDC=tests/cases/constraints_bad_$$case.sdc openroad -exit -no_init -threads $(NUM_CORES) \
	    flow/common/check_stage.tcl > build/flow_scratch/constraints_bad_$$case.log 2>&1; then \
	    echo "the level checks accepted constraints_bad_$$case"; exit 1; \
	  else grep "check FAIL" build/flow_scratch/constraints_bad_$$case.log | cut -c1-160; \
	    echo "the level checks refused constraints_bad_$$case, as they must"; fi; \
	done

# CI: the slice through global placement with its checks, and the inputs of
# the early sign-off run on both levels
flow-ci: grade-test
	$(MAKE) --no-print-directory slice-gp
	$(MAKE) --no-print-directory slice-check SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan-test SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-constraints-test SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory early-inputs

early-inputs: slice-gp top-synth
	mkdir -p build/cre_slice/early build/cre_top/early
	cp $(SLICE_RESULTS)/3_3_place_gp.odb build/cre_slice/early/cre_slice.odb
	cp $(TOP_RESULTS)/1_2_yosys.v build/cre_top/early/cre_top.v
	@echo "early inputs: build/cre_slice/early/cre_slice.odb build/cre_top/early/cre_top.v"

# Environment of a standalone OpenROAD run on a level: $(1) level, $(2) database
flow_session = env PROJECT_ROOT=$(CURDIR) GRADE_DIR=$(GRADE_DIR) LEVEL=$(1) DB=$(2) \
  PLATFORM_DIR=$(KIT_DIR) LIB_DIR=$(GRADE_DIR)/lib

# Constraint, macro and grid checks of a level: $(1) level, $(2) database,
# $(3) placement state, $(4) further views
check_level = for mode in func shift; do \
  $(call flow_session,$(1),$(2)) PLACEMENT=$(3) MODE=$$mode $(4) \
    openroad -exit -no_init -threads $(NUM_CORES) flow/common/check_stage.tcl || exit 1; \
  done
