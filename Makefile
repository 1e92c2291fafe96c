# Fredericia-MTI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
# Threads of each flow run, pinned so that runs repeat exactly. The top's
# detailed route is the longest stage of the build, so the top takes eight.
NUM_CORES ?= 4
TOP_CORES ?= 8
PYTHON ?= python3
# Python with the klayout module, for the checks that read GDS
PYTHON_EXE ?= /opt/eda/bin/python3

# Tile flow, with its own ORFS work folder. Yosys would map every flop to
# DFFHQx4, which has no scan twin, so it is barred here: the platform
# overwrites DONT_USE_CELLS unless it comes from the command line. Synthesis
# also leaves out SLVT, which repair then uses only where a path needs it.
TILE_WORK := build/mti_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mti_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_VIEWS := $(TILE_WORK)/views
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL
TILE_ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/mti_tile/config.mk \
	WORK_HOME=$(ROOT)/$(TILE_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_SETTINGS := FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(TILE_DONT_USE) SYNTH=$(TILE_SYNTH_DONT_USE)

# Inputs of each stage group, whose content decides whether it runs again
TILE_RTL = $(shell $(PYTHON) flow/common/design_files.py designs/mti_tile.json)
TILE_COMMON = flow/mti_tile/config.mk designs/mti_tile.json flow/common/design_files.py
TILE_SDC = constraints/mti_tile.sdc constraints/mti_tile_common.sdc
TILE_INPUTS_synth = $(TILE_COMMON) $(TILE_RTL) $(TILE_SDC) flow/common/synth_report.tcl flow/common/vt_plan.tcl
TILE_INPUTS_floorplan = $(TILE_COMMON) flow/mti_tile/floorplan.mk flow/mti_tile/pins.tcl flow/mti_tile/pdn.tcl flow/mti_tile/post_floorplan.tcl flow/common/scan.tcl
TILE_INPUTS_place = $(TILE_COMMON) flow/mti_tile/place.mk flow/mti_tile/post_global_place.tcl flow/mti_tile/post_resize.tcl \
	flow/mti_tile/post_place.tcl flow/common/scan.tcl flow/common/vt_plan.tcl
TILE_INPUTS_cts = $(TILE_COMMON) flow/mti_tile/cts.mk $(TILE_SDC) flow/mti_tile/pre_cts.tcl flow/mti_tile/post_cts.tcl flow/common/scan.tcl flow/common/vt_plan.tcl
TILE_INPUTS_route = $(TILE_COMMON) flow/mti_tile/cts.mk
TILE_INPUTS_final = $(TILE_COMMON) flow/mti_tile/views.tcl constraints/mti_tile_views.sdc

.PHONY: all test signoff model vectors bench stack fp-test tile-test xcheck
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile tile-views top-place top top-synth-ci FORCE
FORCE:

all: tile top pair

# Content stamps: each is rewritten only when the hash of its inputs changes
$(TILE_STAMPS)/%.stamp: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(TILE_INPUTS_$*) -- "$(TILE_SETTINGS)"

# Tile stages
$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.stamp
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	$(TILE_ORFS) do-1_synth
	touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/synth.done $(TILE_STAMPS)/floorplan.stamp
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/floorplan.done $(TILE_STAMPS)/place.stamp
	$(TILE_ORFS) do-place
	touch $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/place.done $(TILE_STAMPS)/cts.stamp
	$(TILE_ORFS) do-cts
	touch $@

# Stop unless the detailed route leaves no violation
$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/cts.done $(TILE_STAMPS)/route.stamp
	$(TILE_ORFS) do-route
	$(PYTHON) flow/common/route_clean.py $(TILE_WORK)/reports/asap7/mti_tile/base/5_route_drc.rpt
	touch $@

# Write the views one corner to a session, since a session with several
# corners gives every view the slow clock-to-output
$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/route.done $(TILE_STAMPS)/final.stamp
	$(TILE_ORFS) do-finish do-gds
	for corner in slow typical fast; do \
	  $(TILE_ORFS) CORNERS=$$corner MTI_VIEWS=$(ROOT)/$(TILE_VIEWS) RUN_SCRIPT=$(ROOT)/flow/mti_tile/views.tcl run; \
	done
	touch $@

# The views that the top reads are committed in views/mti_tile, so that the
# top can be built beside the tile. This copies the views just built there;
# the tile's sign-off (its rebuilt check) fails while they differ.
TILE_VIEWS_COMMITTED := views/mti_tile
TILE_VIEW_FILES := mti_tile.lef mti_tile.lib mti_tile_slow.lib mti_tile_typical.lib mti_tile_fast.lib
.PHONY: tile-views-commit
tile-views-commit: $(TILE_STAMPS)/final.done
	for view in $(TILE_VIEW_FILES); do cp $(TILE_VIEWS)/$$view $(TILE_VIEWS_COMMITTED)/$$view; done

tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place: $(TILE_STAMPS)/place.done
tile-cts: $(TILE_STAMPS)/cts.done
tile-route: $(TILE_STAMPS)/route.done
tile tile-views: $(TILE_STAMPS)/final.done

# Top level, whose flow reads the tile's committed views from
# $(TILE_VIEWS_COMMITTED) and merges the tile's GDS, so that it needs the
# tile's build only at its final stage
TOP_WORK := build/mti
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_VIEWS := $(TOP_WORK)/views
TOP_ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/mti/config.mk \
	WORK_HOME=$(ROOT)/$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"
TOP_SETTINGS := $(TILE_SETTINGS) TOP_CORES=$(TOP_CORES)

# Inputs of each top stage group. config.mk includes backend.mk, which only
# the stages from the clock tree on read. CI's synthesis below takes
# TOP_COMMON as a whole.
TOP_CONFIG = flow/mti/config.mk
TOP_COMMON = $(TOP_CONFIG) $(wildcard flow/mti/*.tcl) $(wildcard rtl/*.sv) constraints/mti.sdc constraints/mti_common.sdc
TOP_SDC = constraints/mti.sdc constraints/mti_common.sdc
TOP_BACKEND = flow/mti/backend.mk flow/mti/clock_report.tcl flow/mti/clock_balance.tcl flow/mti/strays.tcl
TOP_ROUTE = flow/mti/route.mk flow/mti/pre_global_route.tcl flow/mti/global_route_clock.tcl flow/mti/post_global_route.tcl flow/mti/overflow_check.tcl
TOP_INPUTS_synth = $(TOP_CONFIG) $(TOP_SDC) $(wildcard rtl/*.sv) $(addprefix $(TILE_VIEWS_COMMITTED)/,$(TILE_VIEW_FILES))
TOP_INPUTS_floorplan = $(TOP_CONFIG) flow/mti/floorplan.tcl flow/mti/post_floorplan.tcl flow/mti/keepout.tcl \
	flow/mti/macro_place.tcl flow/mti/pdn.tcl flow/mti/post_pdn.tcl flow/mti/pins.tcl flow/common/scan.tcl
TOP_INPUTS_place = $(TOP_CONFIG) flow/mti/place.tcl flow/mti/post_global_place.tcl flow/mti/pre_resize.tcl flow/mti/post_resize.tcl \
	flow/mti/pre_detail_place.tcl flow/mti/strays.tcl \
	flow/common/scan.tcl flow/common/vt_plan.tcl
TOP_INPUTS_cts = $(TOP_CONFIG) $(TOP_SDC) $(TOP_BACKEND) flow/mti/pre_cts.tcl flow/mti/post_cts.tcl flow/common/vt_plan.tcl
TOP_INPUTS_route = $(TOP_CONFIG) $(TOP_BACKEND) $(TOP_ROUTE)
TOP_INPUTS_eco = $(TOP_CONFIG) $(TOP_BACKEND) $(TOP_ROUTE) $(TOP_SDC) flow/mti/eco.tcl flow/mti/eco_vt.tcl flow/mti/eco_swaps.tcl flow/mti/eco_apply.tcl \
	flow/mti/eco_route.tcl flow/mti/eco_buffers.tcl flow/common/vt_plan.tcl
TOP_INPUTS_final = $(TOP_CONFIG) $(TOP_BACKEND) $(TOP_ROUTE) flow/mti/pre_final_report.tcl flow/mti/post_final_report.tcl \
	flow/mti/views.tcl flow/mti/timing_view.py flow/mti/abstract_lef.py constraints/mti_views.sdc \
	$(TILE_VIEWS_COMMITTED)/mti_tile_typical.lib \
	$(TILE_RESULTS)/6_final.gds

$(TOP_STAMPS)/%.stamp: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(TOP_INPUTS_$*) -- "$(TOP_SETTINGS)"

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.stamp
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.stamp
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.stamp
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.stamp
	$(TOP_ORFS) do-cts
	touch $@

# Stop after the global route unless the clock, balanced and repaired on
# its parasitics, is within its budget at each corner (post_global_route.tcl
# has stopped it already on any overflow), and after the detailed route
# unless the router leaves no violation
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.stamp
	$(TOP_ORFS) do-grt
	$(PYTHON) flow/mti/clock_budget.py $(TOP_WORK)/logs/asap7/mti/base/5_1_grt.log
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PYTHON) flow/common/route_clean.py $(TOP_WORK)/reports/asap7/mti/base/5_route_drc.rpt
	touch $@

# Extract the routed database, then repair its last timing misses by
# threshold swaps in a session of its own, made on the routed database in a
# third; a fourth inserts buffers for what the swaps left and routes them
# incrementally, and the stage stops unless that route leaves no violation.
# The step reads the filled route and writes the flow's 5_route.odb again,
# so it can repeat.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/eco.stamp
	$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/mti/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/mti/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt run
	$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/mti/eco_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_apply run
	$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/mti/eco_route.tcl RUN_LOG_NAME_STEM=5_7_eco_route run
	$(PYTHON) flow/common/route_clean.py $(TOP_WORK)/reports/asap7/mti/base/5_7_eco_route_drc.rpt
	touch $@

# Write the views one corner to a session, as for the tile, each with a log
# of its own for the hand-off's manifest
$(TOP_STAMPS)/final.done: $(TILE_STAMPS)/final.done $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/final.stamp
	$(TOP_ORFS) do-finish do-gds
	for corner in slow typical fast; do \
	  $(TOP_ORFS) CORNERS=$$corner MTI_VIEWS=$(ROOT)/$(TOP_VIEWS) RUN_SCRIPT=$(ROOT)/flow/mti/views.tcl \
	    RUN_LOG_NAME_STEM=6_views_$$corner run; \
	done
	touch $@

# The final stage's inputs include the tile's GDS
$(TOP_STAMPS)/final.stamp: $(TILE_STAMPS)/final.done

.PHONY: top-cts top-grt top-route top-eco top-views
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top top-views: $(TOP_STAMPS)/final.done

# The macro's views for integrators, committed in views/mti from the build
# that is released. Unlike the tile's, no flow reads them.
TOP_VIEWS_COMMITTED := views/mti
TOP_VIEW_FILES := mti.lef mti_slow.lib mti_typical.lib mti_fast.lib
.PHONY: top-views-commit
top-views-commit: $(TOP_STAMPS)/final.done
	for view in $(TOP_VIEW_FILES); do cp $(TOP_VIEWS)/$$view $(TOP_VIEWS_COMMITTED)/$$view; done

# Hand-off of the macro: layout, abstract, views, netlists, parasitics,
# constraints and scan chains of the present build, with a manifest, then
# its check. It depends on no stage, so that it never starts the flow;
# instead the stamps of the checked-out inputs are written beside it and
# the manifest says at which stages the build differs from them.
HANDOFF := build/handoff/mti
HANDOFF_RUN ?=
TOP_STAGES := synth floorplan place cts route eco final
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(foreach stage,$(TOP_STAGES),$(PYTHON) flow/common/stamp.py $(HANDOFF)/stamps/$(stage).stamp $(TOP_INPUTS_$(stage)) -- "$(TOP_SETTINGS)" > /dev/null;)
	$(PYTHON) scripts/handoff --work $(TOP_WORK) --out $(HANDOFF) --run "$(HANDOFF_RUN)" --tile-netlist $(TILE_RESULTS)/6_final.v
	$(PYTHON_EXE) scripts/check_handoff $(HANDOFF)

# Top synthesis for CI's early sign-off, with the tiles as black boxes so
# that it needs no tile views
CI_TOP_WORK := build/ci/mti_synth
CI_SRAMS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
CI_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
$(CI_TOP_WORK)/stamps/synth.stamp: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(TOP_COMMON) flow/common/synth_blackbox.tcl -- "$(TOP_SETTINGS)"

$(CI_TOP_WORK)/stamps/synth.done: $(CI_TOP_WORK)/stamps/synth.stamp
	$(TOP_ORFS) WORK_HOME=$(ROOT)/$(CI_TOP_WORK) ADDITIONAL_LEFS="$(CI_SRAMS)" ADDITIONAL_LIBS="$(CI_SRAM_LIBS)" \
	  SYNTH_BLACKBOXES=mti_tile SYNTH_CANONICALIZE_TCL=$(ROOT)/flow/common/synth_blackbox.tcl \
	  MTI_BLACKBOX_MODULES=mti_tile do-yosys-canonicalize do-yosys
	touch $@

top-synth-ci: $(CI_TOP_WORK)/stamps/synth.done

# The pair of abutted macros, for the layout sign-off of the stack
include flow/mti_pair/pair.mk

$(PAIR_WORK)/stamps/pair.stamp: $(TOP_STAMPS)/final.done

# Checks that CI runs
test:
	$(PYTHON) scripts/run_tests ci

# Every level to GDS, then sign-off of each and the project's own scripts.
# The tile and the top build side by side (4 and 8 threads), whatever -j
# make was given, since only the top's final stage waits for the tile. The
# flow's own make runs each stage's steps one at a time (-j 1 above): given
# two jobs, it merged the top's GDS before the DEF that it reads was written
signoff:
	$(MAKE) --no-print-directory -j 2 tile top
	$(MAKE) --no-print-directory pair
	$(PYTHON) scripts/run_tests signoff

# Model, vectors and testbenches
model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	tb/run

stack:
	tb/run_stack

fp-test:
	tests/fp/run

tile-test:
	tests/tile/run

xcheck:
	scripts/xcheck
