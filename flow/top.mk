# ---------------------------------------------------------------------------
# top.mk : l2pc_top from synthesis to GDS
# ---------------------------------------------------------------------------
# Each stage reruns when the hash of its inputs changes, whatever the file
# dates say. The floorplan hashes the synthesized netlist rather than the
# RTL, so an edit inside the partition's own files, which the top reads as
# a black box, costs a synthesis run and nothing after it.

TOP_FLOW   := flow/l2pc_top
TOP_BUILD  := build/l2pc_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CORES  ?= 7

# ---------------------------------------------------------------------------
# Sources and partition views
# ---------------------------------------------------------------------------
# The top is built from the views of the partition's clock tree stage (make
# part-tree-views), so that both levels route at the same time. Their LEF is
# the routed partition's (abstract.tcl), and the GDS and sign-off take the
# routed partition's views (make part-abstract). CI, which stops at
# placement, uses those of the placed partition.
TOP_VERILOG    ?= $(wildcard rtl/*.v)
TOP_PART_VIEWS ?= $(if $(wildcard build/l2pc_part/tree_views/l2pc_part.lef),build/l2pc_part/tree_views,build/l2pc_part/placed_views)
TOP_PART_GDS   ?= build/l2pc_part/views/l2pc_part.gds
TOP_VIEWS      := $(TOP_PART_VIEWS)/l2pc_part.lef $(TOP_PART_VIEWS)/l2pc_part_slow.lib

# The platform sets DONT_USE_CELLS itself, so it must come from the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# -j1: a parallel make would pass its job server down, and ORFS would then
# run a stage's targets side by side (see PART_ORFS in part.mk).
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)) \
  NUM_CORES=$(TOP_CORES) \
  TOP_VERILOG="$(abspath $(TOP_VERILOG))" \
  TOP_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
  TOP_PART_GDS=$(abspath $(TOP_PART_GDS)) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_RESULTS := $(TOP_BUILD)/results/asap7/l2pc_top/base

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
TOP_SYNTH_INPUTS     := $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TOP_VERILOG) $(TOP_VIEWS)
TOP_FLOORPLAN_INPUTS := $(addprefix $(TOP_FLOW)/,config.mk floorplan.tcl pins.tcl bumps.tcl pdn.tcl fastroute.tcl) \
                        $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_VIEWS)
TOP_PLACE_INPUTS     := $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl) flow/l2pc_part/scan_swap.tcl \
                        flow/l2pc_part/place_finish.tcl flow/l2pc_part/parasitics.tcl
TOP_CTS_INPUTS       := $(addprefix $(TOP_FLOW)/,cts_prepare.tcl cts_finish.tcl report.tcl shift.sdc) flow/common/scan_enable.tcl flow/common/stage_summary.tcl \
                        $(TOP_PART_VIEWS)/l2pc_part_latency.txt
TOP_GRT_INPUTS       := $(TOP_FLOW)/grt_finish.tcl $(TOP_FLOW)/spine_route.tcl
TOP_ECO_INPUTS       := flow/common/eco.tcl flow/common/net_names.tcl flow/common/route_eco.tcl flow/common/wire_type.tcl $(TOP_FLOW)/func.sdc \
                        $(addprefix build/l2pc_part/views/l2pc_part_,slow.lib fast.lib)
TOP_FINAL_INPUTS     := $(addprefix $(TOP_FLOW)/,final_finish.tcl supply_rc.tcl) flow/common/net_names.tcl

# top_stage NAME, INPUT FILES, PREVIOUS STAMP, RESULT, ORFS TARGETS[, SETTINGS]
# SETTINGS, the stage's own variables on the ORFS command line, join its
# hash; a stage without them hashes as before.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { echo "$(TOP_DONT_USE) $(TOP_PART_VIEWS) $(TOP_CORES)"; $(if $(6),echo "$(6)";) \
	            cat $(3) 2>/dev/null; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top-$(1): up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(TOP_ORFS) $(5) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-clean top-bumps

top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),,$(TOP_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),,$(TOP_RESULTS)/2_floorplan.odb,do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan,$(TOP_RESULTS)/3_place.odb,do-place)

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place,$(TOP_RESULTS)/4_cts.odb,do-cts)

# Judge overflow and slack here before detailed routing. The clock spines'
# wires are then routed again on M6 and M7 in a session of their own
# (spine_route.tcl), as the partition's lanes are on M5 and M6.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_STAMPS)/cts,$(TOP_RESULTS)/5_1_grt.odb,do-5_1_grt \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/spine_route.tcl) RUN_LOG_NAME_STEM=5_1_spine_route)

# The router's database is kept beside 5_route.odb, which the ECO rewrites.
top-route: top-grt
	$(call top_stage,route,/dev/null,$(TOP_STAMPS)/grt,$(TOP_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  && cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb)

# SLVT swaps on the routed top's failing setup paths, against extracted
# parasitics and the routed partition's own views, as sign-off times them
# (flow/common/eco.tcl); then repair of slew, capacitance, setup and hold
# with new and resized cells, and the whole top routed again from its global
# routes (flow/common/route_eco.tcl, ECO_DRT_MODE=full), as the partition's
# ECO does. Routing only the changed nets had found no access point on
# scan-enable pins beside the new cells (DRT-1231) and, with those nets
# routed again, stopped at 906 violations (runs/l2pc_route_s7.rst); the full
# route, tried on the routed top of run top_route_spine2, ended at zero
# (runs/l2pc_clock_lanes.rst, section 9). The routed result, kept as
# 5_route_eco.odb, gets a last round of threshold swaps, since the full
# route costs a few ps of setup.
TOP_ECO_MARGINS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_DRT_MODE=full
TOP_ECO_ARGS = ECO_SDC=$(abspath $(TOP_FLOW)/func.sdc) TOP_PART_VIEWS=$(abspath build/l2pc_part/views)
top-eco: top-route part-abstract
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/route,$(TOP_RESULTS)/5_eco_swaps.txt, \
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) $(TOP_ECO_ARGS) RUN_LOG_NAME_STEM=5_4_eco_select ECO_PHASE=select ECO_ROUNDS=4 \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) $(TOP_ECO_ARGS) RUN_LOG_NAME_STEM=5_4_eco_apply ECO_PHASE=apply \
	  && rm -f $(TOP_RESULTS)/5_route_eco_done.txt \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/route_eco.tcl) $(TOP_ECO_ARGS) $(TOP_ECO_MARGINS) RUN_LOG_NAME_STEM=5_5_route_eco \
	  && test -f $(TOP_RESULTS)/5_route_eco_done.txt \
	  && rm -f $(TOP_RESULTS)/5_route_eco.odb \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) $(TOP_ECO_ARGS) RUN_LOG_NAME_STEM=5_6_eco_select ECO_PHASE=select ECO_ROUNDS=4 \
	    ECO_SOURCE=5_route_eco.odb ECO_SWAPS=5_eco_swaps_route.txt \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) $(TOP_ECO_ARGS) RUN_LOG_NAME_STEM=5_6_eco_apply ECO_PHASE=apply \
	    ECO_SOURCE=5_route_eco.odb ECO_SWAPS=5_eco_swaps_route.txt, \
	  $(TOP_ECO_MARGINS))

top-final: top-eco part-abstract
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/eco,$(TOP_RESULTS)/6_final.gds,do-finish do-gds)

# Clock arrival at each partition pin on the final database and the
# partition's final views, with its delay chain and the slack of its slice
# inputs (flow/l2pc_top/partition_clocks.tcl); a report that writes nothing
.PHONY: top-partition-clocks
top-partition-clocks:
	set -o pipefail; $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/partition_clocks.tcl) \
	  TOP_PART_VIEWS=$(abspath build/l2pc_part/views) RUN_LOG_NAME_STEM=partition_clocks \
	  | grep '^partition_clocks:'

# A trial of more delay stages in the partitions' clock chains on the final
# top, timed as an estimate (flow/l2pc_top/clock_trim_trial.tcl); it writes
# nothing and is no stage of the flow
.PHONY: top-clock-trim-trial
top-clock-trim-trial:
	set -o pipefail; $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/clock_trim_trial.tcl) \
	  TOP_PART_VIEWS=$(abspath build/l2pc_part/views) RUN_LOG_NAME_STEM=clock_trim_trial \
	  | grep -A40 '^clock_trim_trial:'

# The outline is the one the last top-floorplan derived. BUMP_FORMAT=toml
# prints the sign-off feed points instead of the map.
BUMP_FORMAT ?=
top-bumps:
	@tclsh $(TOP_FLOW)/bump_map.tcl $$(cat $(TOP_RESULTS)/2_floorplan_outline.txt) $(BUMP_FORMAT)

top-clean:
	rm -rf $(TOP_STAMPS) $(addprefix $(TOP_BUILD)/,logs objects reports results)
