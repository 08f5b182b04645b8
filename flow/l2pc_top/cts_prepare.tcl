# ---------------------------------------------------------------------------
# cts_prepare.tcl : partition clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would balance the clock pins of P3 and P4, and the clock
# lane inputs through which the outer partitions are clocked, against the
# top's registers, though a partition tree and up to three lanes lie behind
# each. All eight wait outside the tree until cts_finish.tcl drives them
# from the root.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

set ::top_partition_clocks {}
foreach name {u_part3 u_part4} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "cts_prepare: no partition $name" }
  foreach pin_name {core_clk thru_clk_in[0] thru_clk_in[1] thru_clk_in[2]} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} { error "cts_prepare: $name has no pin $pin_name" }
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts_prepare: $name/$pin_name has no net" }
    if {[$net getName] ne [$port_net getName]} { error "cts_prepare: $name/$pin_name is on [$net getName], not on core_clk" }
    dict set ::top_partition_clocks $name/$pin_name [$net getName]
    $pin disconnect
  }
}
puts "Clock pins off the tree: [dict keys $::top_partition_clocks]"
