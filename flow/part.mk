# ---------------------------------------------------------------------------
# part.mk : l2pc_part partition from RTL to GDS and views
# ---------------------------------------------------------------------------
BUILD         ?= build
PART_FLOW     := flow/l2pc_part
PART_BUILD    := $(BUILD)/l2pc_part
PART_STAMPS   := $(PART_BUILD)/stamps
PART_RESULTS  := $(PART_BUILD)/results/asap7/l2pc_part/base
PART_VIEWS    ?= $(CURDIR)/$(PART_BUILD)/views
PART_TOP_FILE ?= rtl/l2pc_part.v
PART_CORES    := 7

# Stamps of the stages after placement
PART_LAYOUT_STAMPS = $(addprefix $(PART_STAMPS)/,cts.* tree_views.* grt.* route.* final.* abstract.*)

PART_VERILOG = $(shell tclsh flow/common/rtl_files.tcl $(PART_TOP_FILE) rtl)

# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so the
# full list is given on the command line.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# -j1: a parallel make (make -j2 in make handoff) would pass its job
# server down, and ORFS would then run a stage's targets side by side
# (do-5_3_fillcell beside do-5_2_route, commit 383b5f4).
PART_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(PART_BUILD) \
	PART_VERILOG="$(abspath $(PART_VERILOG))" \
	PART_VIEWS=$(PART_VIEWS) \
	NUM_CORES=$(PART_CORES) \
	DONT_USE_CELLS="$(PART_DONT_USE)"

# ---------------------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, never on file
# dates, since each checkout lays every file anew.
part_key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

# Synthesis keys on the barred cells rather than on this file, so that the
# stages after placement can change here without a new netlist.
PART_SYNTH_KEY     = $(call part_key,'synth $(PART_DONT_USE)',$(sort $(PART_VERILOG)) $(PART_FLOW)/config.mk $(PART_FLOW)/func.sdc flow/common/rtl_files.tcl)
PART_FLOORPLAN_KEY = $(call part_key,$(PART_SYNTH_KEY),$(addprefix $(PART_FLOW)/,outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl parasitics.tcl fastroute.tcl))
PART_PLACE_KEY     = $(call part_key,$(PART_FLOORPLAN_KEY),$(addprefix $(PART_FLOW)/,clock_keep.tcl scan_stitch.tcl feed_buffers.tcl drive_buffers.tcl place_finish.tcl))
PART_CTS_KEY       = $(call part_key,$(PART_PLACE_KEY),$(addprefix $(PART_FLOW)/,layout.mk report.tcl cts_prepare.tcl cts_finish.tcl shift.sdc) flow/common/scan_enable.tcl flow/common/stage_summary.tcl)
PART_GRT_KEY       = $(call part_key,$(PART_CTS_KEY),$(PART_FLOW)/grt_finish.tcl $(PART_FLOW)/forward_route.tcl)
PART_ROUTE_KEY     = $(call part_key,$(PART_GRT_KEY),/dev/null)
PART_ECO_KEY       = $(call part_key,$(PART_ROUTE_KEY) $(PART_ECO_MARGINS),flow/common/eco.tcl flow/common/route_eco.tcl flow/common/wire_type.tcl $(PART_FLOW)/func.sdc)
PART_FINAL_KEY     = $(call part_key,$(PART_ECO_KEY) $(PART_ECO2_MARGINS),$(PART_FLOW)/final_finish.tcl flow/common/net_names.tcl flow/common/eco.tcl)
PART_ABSTRACT_KEY  = $(call part_key,$(PART_FINAL_KEY),$(PART_FLOW)/abstract.tcl $(PART_FLOW)/forward_arc.py)
PART_PLACED_VIEWS_KEY = $(call part_key,$(PART_PLACE_KEY),$(PART_FLOW)/abstract.tcl $(PART_FLOW)/forward_arc.py)
PART_TREE_VIEWS_KEY   = $(call part_key,$(PART_CTS_KEY),$(PART_FLOW)/abstract.tcl $(PART_FLOW)/forward_arc.py)

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-eco part-final part-abstract part-placed-views part-tree-views part-check part-clean

part-synth:     ; @$(MAKE) --no-print-directory $(PART_STAMPS)/synth.$(PART_SYNTH_KEY)
part-floorplan: ; @$(MAKE) --no-print-directory $(PART_STAMPS)/floorplan.$(PART_FLOORPLAN_KEY)
part-place:     ; @$(MAKE) --no-print-directory $(PART_STAMPS)/place.$(PART_PLACE_KEY)
part-cts:       ; @$(MAKE) --no-print-directory $(PART_STAMPS)/cts.$(PART_CTS_KEY)
part-grt:       ; @$(MAKE) --no-print-directory $(PART_STAMPS)/grt.$(PART_GRT_KEY)
part-route:     ; @$(MAKE) --no-print-directory $(PART_STAMPS)/route.$(PART_ROUTE_KEY)
part-eco:       ; @$(MAKE) --no-print-directory $(PART_STAMPS)/eco.$(PART_ECO_KEY)
part-final:     ; @$(MAKE) --no-print-directory $(PART_STAMPS)/final.$(PART_FINAL_KEY)
part-abstract:  ; @$(MAKE) --no-print-directory $(PART_STAMPS)/abstract.$(PART_ABSTRACT_KEY)
part-placed-views: ; @$(MAKE) --no-print-directory $(PART_STAMPS)/placed_views.$(PART_PLACED_VIEWS_KEY)
part-tree-views:   ; @$(MAKE) --no-print-directory $(PART_STAMPS)/tree_views.$(PART_TREE_VIEWS_KEY)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
$(PART_STAMPS)/synth.%:
	rm -f $(PART_STAMPS)/*
	$(PART_ORFS) clean_synth
	$(PART_ORFS) synth
	mkdir -p $(PART_STAMPS) && touch $@

$(PART_STAMPS)/floorplan.%: $(PART_STAMPS)/synth.$(PART_SYNTH_KEY)
	rm -f $(PART_STAMPS)/floorplan.* $(PART_STAMPS)/place.* $(PART_LAYOUT_STAMPS)
	$(PART_ORFS) do-floorplan
	touch $@

$(PART_STAMPS)/place.%: $(PART_STAMPS)/floorplan.$(PART_FLOORPLAN_KEY)
	rm -f $(PART_STAMPS)/place.* $(PART_LAYOUT_STAMPS)
	$(PART_ORFS) do-place
	touch $@

$(PART_STAMPS)/cts.%: $(PART_STAMPS)/place.$(PART_PLACE_KEY)
	rm -f $(PART_LAYOUT_STAMPS)
	$(PART_ORFS) do-cts
	touch $@

# Overflow stops the global router. Detailed routing starts from part-grt's
# database, so judge overflow and slack there first.
$(PART_STAMPS)/grt.%: $(PART_STAMPS)/cts.$(PART_CTS_KEY)
	rm -f $(PART_STAMPS)/grt.* $(PART_STAMPS)/route.* $(PART_STAMPS)/final.* $(PART_STAMPS)/abstract.*
	$(PART_ORFS) do-5_1_grt
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PART_FLOW)/forward_route.tcl RUN_LOG_NAME_STEM=5_1_forward_route
	touch $@

$(PART_STAMPS)/route.%: $(PART_STAMPS)/grt.$(PART_GRT_KEY)
	rm -f $(PART_STAMPS)/route.* $(PART_STAMPS)/eco.* $(PART_STAMPS)/final.* $(PART_STAMPS)/abstract.*
	rm -f $(PART_RESULTS)/5_route_routed.odb
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# SLVT swaps on the routed database's failing setup paths, against
# extracted parasitics (flow/common/eco.tcl), then repair of slew,
# capacitance, setup and hold with new and resized cells, after which the
# block is routed again (flow/common/route_eco.tcl).
# Before, only the changed nets were routed again among the unchanged
# wires, in passes. The detailed router's first four iterations (0 to 3) run on every thread;
# from the fifth ('guides tiles' iterations) it ran on about one, 28 to 32
# minutes an iteration on the slow machine, and stayed at 8 violations. So
# each pass ends with iteration 4 (the router counts from 0, and the last
# iteration named is run), which took 32 violations to 14 before, and the
# nets in the violations left are routed again in the next pass
# (route_eco.tcl), up to four passes. That pass came back with the same
# violations on the same nets (run part_eco_lanes7); routing also every net
# within 0.5 um of them again, and taking the tree's non-default rule off
# the violations' nets, ended worse (63, then diverging; run
# part_eco_lanes8) and was reverted. Neither has reached zero. In both,
# the router's repair iterations had torn up kept clock-tree wires; the
# kept wires were then written FIXED for the router (flow/common/wire_type.tcl),
# so that only the new wires move. So run, the passes went from 4 to 3 to 2
# violations, all on one new net of the slew repair and its neighbours (run
# part_eco_fixed2), each pass costing about as much as a full route. The
# ECO now routes the whole block again from its global routes
# (ECO_DRT_MODE=full), as the route stage does, which has ended at zero
# violations in every run. The full route lost 3.5 ps of the repair's
# setup margin (run part_eco_full1), so the margin is 10 ps. Clock leaves
# with more than 50 ps of slew at SS get a clone of their buffer.
PART_ECO_MARGINS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
                   ECO_CLOCK_SLEW=50 ECO_DRT_MODE=full
# part_swaps LOG STEM, then for a round on the ECO's result its
# ECO_SOURCE and ECO_SWAPS settings
define part_swaps
	for phase in select apply; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(1)_$$phase \
	    ECO_PHASE=$$phase ECO_SDC=$(CURDIR)/$(PART_FLOW)/func.sdc ECO_ROUNDS=4 $(2) || exit 1; \
	done
endef
# part_route_eco LOG STEM, MARGINS
define part_route_eco
	rm -f $(PART_RESULTS)/5_route_eco_pass.txt $(PART_RESULTS)/5_route_eco_drt.odb $(PART_RESULTS)/5_route_eco_done.txt
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=$(1) \
	  ECO_SDC=$(CURDIR)/$(PART_FLOW)/func.sdc $(2)
	while [ -f $(PART_RESULTS)/5_route_eco_pass.txt ]; do \
	  pass=$$(cat $(PART_RESULTS)/5_route_eco_pass.txt); \
	  $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=$(1)_pass$$pass \
	    ECO_SDC=$(CURDIR)/$(PART_FLOW)/func.sdc $(2) ECO_RESUME=1 || exit 1; \
	  [ "$$(cat $(PART_RESULTS)/5_route_eco_pass.txt 2>/dev/null)" != "$$pass" ] || exit 1; \
	done
	@[ -f $(PART_RESULTS)/5_route_eco_done.txt ] || { echo "route_eco: $(1) wrote no database"; exit 1; }
endef
$(PART_STAMPS)/eco.%: $(PART_STAMPS)/route.$(PART_ROUTE_KEY)
	rm -f $(PART_STAMPS)/eco.* $(PART_STAMPS)/final.* $(PART_STAMPS)/abstract.*
	rm -f $(PART_RESULTS)/5_route_eco.odb
	$(call part_swaps,5_4_eco)
	$(call part_route_eco,5_5_route_eco,$(PART_ECO_MARGINS))
	touch $@

# The GDS is streamed by the flow from its own results folder, since the
# technology file finds the LEFs relative to the DEF.
# The ECO stage's full route gives every net, clock leaves included, a new
# wire, on which its repairs had not been timed: in run part_eco_leaves1 one
# long input net came out at 491 ps of slew (setup -94.8 ps) and two
# sibling leaves 52 ps apart (hold -8.1 ps). Its database (kept as
# 5_route_eco.odb) therefore gets threshold swaps against its own
# extraction, then a second round of repairs on those wires, and swaps
# once more on that result (kept as 5_route_eco2.odb) before the final
# report. The second round's setup repair keeps to sizing moves, since its
# buffer moves failed on the incomplete global routes of moved port
# buffers. It routes the whole block again, as the ECO stage does: among
# the kept wires (ECO_DRT_MODE=incremental) its route stayed at 226 to 297
# violations through its iterations, with or without a 1 um halo of open
# wires around the changed cells (run part_defects3), where in run
# part_defects2 it had routed 148 nets to zero.
PART_ECO2_MARGINS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
                    ECO_DRT_MODE=full ECO_SETUP_SIZING_ONLY=1
$(PART_STAMPS)/final.%: $(PART_STAMPS)/eco.$(PART_ECO_KEY)
	rm -f $(PART_STAMPS)/final.* $(PART_STAMPS)/abstract.*
	$(call part_swaps,5_6_eco,ECO_SOURCE=5_route_eco.odb ECO_SWAPS=5_eco_swaps_route.txt)
	$(call part_route_eco,5_7_route_eco2,$(PART_ECO2_MARGINS))
	cp $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route_eco2.odb
	$(call part_swaps,5_8_eco,ECO_SOURCE=5_route_eco2.odb ECO_SWAPS=5_eco_swaps_route2.txt)
	$(PART_ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/net_names.tcl
	$(PART_ORFS) do-gds
	touch $@

# One session for each corner, so that no view takes another's delays.
# $(1) is the source database (final or place), $(2) the views folder.
define part_views
	mkdir -p $(2)
	for corner in slow typical fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PART_FLOW)/abstract.tcl PART_VIEW_SOURCE=$(1) PART_VIEW_DIR=$(2) \
	    PART_VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$(1)_$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    || exit 1; \
	  python3 $(PART_FLOW)/forward_arc.py $(2)/l2pc_part_$$corner.lib || exit 1; \
	done
endef

$(PART_STAMPS)/abstract.%: $(PART_STAMPS)/final.$(PART_FINAL_KEY)
	rm -f $(PART_STAMPS)/abstract.*
	$(call part_views,final,$(PART_VIEWS))
	cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/l2pc_part.gds
	touch $@

# Views of the block with its clock tree, from which the top is built while
# the partition routes
$(PART_STAMPS)/tree_views.%: $(PART_STAMPS)/cts.$(PART_CTS_KEY)
	rm -f $(PART_STAMPS)/tree_views.*
	$(call part_views,tree,$(CURDIR)/$(PART_BUILD)/tree_views)
	touch $@

# Views of the placed block, for the top's synthesis and early checks in CI
$(PART_STAMPS)/placed_views.%: $(PART_STAMPS)/place.$(PART_PLACE_KEY)
	rm -f $(PART_STAMPS)/placed_views.*
	$(call part_views,place,$(CURDIR)/$(PART_BUILD)/placed_views)
	touch $@

# ---------------------------------------------------------------------------
# Checks and cleaning
# ---------------------------------------------------------------------------
part-check: part-place
	CHECK_ODB=$(PART_RESULTS)/3_place.odb CHECK_CONFIG=$(PART_FLOW)/config.mk \
	openroad -exit -no_splash -threads $(PART_CORES) scripts/check_floorplan.tcl

part-clean:
	rm -rf $(PART_BUILD)/results $(PART_BUILD)/logs $(PART_BUILD)/reports $(PART_BUILD)/objects \
		$(PART_STAMPS) $(PART_VIEWS)
