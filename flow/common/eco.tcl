# ---------------------------------------------------------------------------
# eco.tcl : threshold swaps on the routed database
# ---------------------------------------------------------------------------
# Reads the routed database as the router left it (ECO_SOURCE, by default
# 5_route_routed.odb, kept beside 5_route.odb and copied from it when
# missing) with extracted parasitics, and swaps the LVT cells of every
# failing setup path to their SLVT twins. The two flavours share footprint
# and pins, so no wire changes and only the GDS is new. Extraction drops the
# router's patches from the database, so the swaps are chosen in one session
# (ECO_PHASE select, written to ECO_SWAPS, by default 5_eco_swaps.txt) and
# applied to a fresh copy of the source database in a second (apply), which
# writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
set source_name [expr {[env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_route_routed.odb"}]
set routed $::env(RESULTS_DIR)/$source_name
if {![file exists $routed]} { file copy $::env(RESULTS_DIR)/5_route.odb $routed }
load_design $source_name 5_route.sdc

# A SPEF names a net's inner nodes NET:N and an instance's pins INST:PIN, so
# a net named as an instance loses its parasitics when the SPEF is read
# back. The nets are renamed apart first, in both phases alike.
source $eco_dir/net_names.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set swap_list $::env(RESULTS_DIR)/[expr {[env_var_exists_and_non_empty ECO_SWAPS] ? $::env(ECO_SWAPS) : "5_eco_swaps.txt"}]

# ===========================================================================
# Apply
# ===========================================================================
if {$::env(ECO_PHASE) eq "apply"} {
  set file [open $swap_list]
  set swaps [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
  close $file
  foreach line $swaps {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    $inst swapMaster [$db findMaster $master]
  }
  puts "ECO: [llength $swaps] cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ===========================================================================
# Select
# ===========================================================================
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }

proc eco_slack {} {
  list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]
}
lassign [eco_slack] setup hold
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup $hold]

set swapped {}
for {set round 0} {$round < $::env(ECO_ROUNDS) && $setup < 0} {incr round} {
  # Names first: the paths are stale once a cell changes
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      dict set names [get_full_name [$pin instance]] 1
    }
  }

  set round_swaps 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match SDF* $master] || [string match ICG* $master]} continue

    # Flops and the clock tree stay LVT
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set twin [$db findMaster [regsub {_L$} $master _SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend swapped [list [$inst getName] [$twin getName]]
    incr round_swaps
  }
  lassign [eco_slack] setup hold
  puts [format "ECO round %d: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round $round_swaps $setup $hold]
  if {!$round_swaps} break
}

set file [open $swap_list w]
foreach swap $swapped { puts $file $swap }
close $file
puts "ECO: [llength $swapped] cells chosen for SLVT"
