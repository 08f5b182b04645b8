# ---------------------------------------------------------------------------
# wire_type_test.tcl : flow/common/wire_type.tcl on a wire drawn here
# ---------------------------------------------------------------------------
# Draws one net's wire in an empty block on the kit's technology (paths,
# a via, a junction, a short, a virtual wire, a patch rectangle, an extended
# end and a path with a non-default rule), writes it FIXED
# and ROUTED again, and checks that each operation came back unchanged. Then
# it feeds the comparison a wire that was changed on purpose and a list that
# names the wrong type, and passes only when both stop with their errors.
# Run: openroad -no_init -exit tests/cases/wire_type/wire_type_test.tcl
# with TECH_LEF set to the kit's technology LEF.
source [file join [file dirname [file normalize [info script]]] ../../../flow/common/wire_type.tcl]

set db [ord::get_db]
read_lef $::env(TECH_LEF)
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_type_test]
set net [odb::dbNet_create $block n1]
set wire [odb::dbWire_create $net]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set via [$tech findVia VIA23]
# A non-default rule on M2, as the clock tree's root nets carry
set ndr [odb::dbTechNonDefaultRule_create $block double_m2]
set rule [odb::dbTechLayerRule_create $ndr $m2]
$rule setWidth 36
$rule setSpacing 36

set enc [wire_encoder]
$enc begin $wire
$enc newPath $m2 ROUTED
$enc addPoint 1000 1000
$enc addPoint 3000 1000
set junction [$enc addTechVia $via]
$enc addPoint 3000 4000
$enc newPath $junction ROUTED
$enc addPoint 3000 1000 0
$enc addPoint 3000 500 18
$enc newPathShort $junction $m2 ROUTED
$enc addPoint 2000 4000
$enc newPathVirtualWire $junction $m3 ROUTED
$enc addPoint 3000 6000
$enc newPath $m2 ROUTED
$enc addPoint 5000 1000
$enc addRect -20 -9 20 9
$enc newPath $m2 ROUTED $rule
$enc addPoint 7000 1000
$enc addPoint 9000 1000
$enc end

set ops [wire_ops $wire]
puts "wire_type_test: [llength $ops] operations: $ops"
foreach op {0 1 2 3 4 5 7 8 11} {
  if {[lsearch -index 0 $ops $op] < 0} { error "wire_type_test: the drawn wire has no operation $op" }
}
if {[lsort -unique [wire_types $wire]] ne "ROUTED"} { error "wire_type_test: the drawn wire is not ROUTED" }
wire_set_type $net FIXED
if {[lsort -unique [wire_types $wire]] ne "FIXED"} { error "wire_type_test: the wire did not become FIXED" }
if {[wire_ops $wire] ne $ops} { error "wire_type_test: the FIXED wire differs" }
wire_set_type $net ROUTED
if {[wire_ops $wire] ne $ops} { error "wire_type_test: the wire written ROUTED again differs" }
puts "wire_type_test: the wire came back the same as FIXED and as ROUTED"

set boxes [wire_boxes $wire {M2}]
puts "wire_type_test: M2 boxes $boxes"
if {[lsearch -exact $boxes {1000 1000 3000 1000}] < 0 || [lsearch -exact $boxes {3000 1000 5000 1000}] >= 0} {
  error "wire_type_test: wire_boxes gave $boxes"
}
# The via counts on M3 too, and the M3 segment from it
set boxes [dict get [wire_layer_boxes $wire] M3]
puts "wire_type_test: M3 boxes $boxes"
if {[lsearch -exact $boxes {3000 1000 3000 1000}] < 0 || [lsearch -exact $boxes {3000 1000 3000 4000}] < 0} {
  error "wire_type_test: wire_layer_boxes gave $boxes on M3"
}

# Bad inputs: a shape changed after the operations were read, and a type
# that the wire does not carry
set bad 0
$enc begin $wire
$enc newPath $m2 ROUTED
$enc addPoint 1000 1000
$enc addPoint 3100 1000
$enc end
if {[catch {wire_check_same $net $ops ROUTED} message]} {
  puts "wire_type_test: changed wire refused: $message"
  if {[string match "*changed in shape*" $message]} { incr bad }
}
set ops [wire_ops $wire]
if {[catch {wire_check_same $net $ops FIXED} message]} {
  puts "wire_type_test: wrong type refused: $message"
  if {[string match "*reads ROUTED, not FIXED*" $message]} { incr bad }
}
if {$bad != 2} { error "wire_type_test: $bad of 2 bad inputs refused" }
puts "wire_type_test: PASS"
