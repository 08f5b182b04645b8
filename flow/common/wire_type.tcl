# ---------------------------------------------------------------------------
# wire_type.tcl : read a net's detailed wire as a list and write it again
#                 with another wire type (ROUTED or FIXED)
# ---------------------------------------------------------------------------
# The detailed router takes a net whose wire starts with a FIXED path as
# fixed: it never rips it up, and with any fixed net in the block its
# rip-up-all iterations route only the nets that have no wire. The ECO
# router (route_eco.tcl) marks the wires that it keeps FIXED before it
# routes, and ROUTED again after.
#
# wire_ops returns the wire's operations as a list, one element per
# operation of the decoder, with the wire type left out, so that two wires
# of the same shape compare equal whatever their type. wire_set_type
# decodes the wire, encodes the same operations again with the new type,
# decodes the result and stops with an error when the two lists differ.

# One decoder and one encoder serve every call: each begin starts afresh.
# (Deleting one from Tcl corrupts the heap of this build.)
proc wire_decoder {} {
  if {![info exists ::wire_type_decoder]} { set ::wire_type_decoder [odb::dbWireDecoder] }
  return $::wire_type_decoder
}
proc wire_encoder {} {
  if {![info exists ::wire_type_encoder]} { set ::wire_type_encoder [odb::dbWireEncoder] }
  return $::wire_type_encoder
}

proc wire_ops {wire} {
  set dec [wire_decoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: the layer, and the junction for the
        # last three; a RULE operation may follow
        set entry [list $op [[$dec getLayer] getName]]
        if {$op != 0} { lappend entry [$dec getJunctionValue] }
        lappend ops $entry
      }
      4 { lappend ops [list 4 {*}[$dec getPoint] [$dec getProperty]] }
      5 { lappend ops [list 5 {*}[$dec getPoint_ext] [$dec getProperty]] }
      6 { lappend ops [list 6 [[$dec getVia] getName]] }
      7 { lappend ops [list 7 [[$dec getTechVia] getName]] }
      8 {
        # The rectangle's four offsets: the RECT operation's datum and the
        # three OPERAND operations after it (the decoder's getRect returns
        # them through references, which Tcl cannot take)
        set at [$dec getJunctionId]
        if {([$wire getOpcode $at] & 31) != 14} { error "wire_ops: no RECT operation at $at of the wire of [[$wire getNet] getName]" }
        set rect [list 8 [$wire getData $at]]
        for {set i 1} {$i <= 3} {incr i} {
          if {([$wire getOpcode [expr {$at + $i}]] & 31) != 11} { error "wire_ops: RECT operation at $at of the wire of [[$wire getNet] getName] lacks its operands" }
          lappend rect [$wire getData [expr {$at + $i}]]
        }
        lappend ops $rect
      }
      9 { lappend ops [list 9 [[[$dec getITerm] getInst] getName] [[[$dec getITerm] getMTerm] getName]] }
      10 { lappend ops [list 10 [[$dec getBTerm] getName]] }
      11 { lappend ops [list 11 [[$dec getRule] getName]] }
      12 { break }
      default { error "wire_ops: operation $op of the wire of [[$wire getNet] getName] is not known here" }
    }
  }
  return $ops
}

# The wire type of each path of the wire, in order
proc wire_types {wire} {
  set dec [wire_decoder]
  $dec begin $wire
  set types {}
  while {1} {
    set op [$dec next]
    if {$op == 12} break
    if {$op <= 3} { lappend types [$dec getWireType] }
  }
  return $types
}

proc wire_set_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "wire_set_type: net [$net getName] has no wire" }
  set ops [wire_ops $wire]
  # Each path's rule: the RULE operation that follows its PATH, JUNCTION,
  # SHORT or VWIRE operation
  set dec [wire_decoder]
  $dec begin $wire
  set rules {}
  set layers {}
  set vias {}
  set iterms {}
  set bterms {}
  while {1} {
    set op [$dec next]
    if {$op == 12} break
    switch -- $op {
      0 - 1 - 2 - 3 { lappend layers [$dec getLayer]; lappend rules [expr {[$dec peek] == 11 ? "next" : "NULL"}] }
      6 { lappend vias [$dec getVia] }
      7 { lappend vias [$dec getTechVia] }
      9 { lappend iterms [$dec getITerm] }
      10 { lappend bterms [$dec getBTerm] }
      11 { lset rules end [$dec getRule] }
    }
  }

  set enc [wire_encoder]
  $enc begin $wire
  set path -1
  set via -1
  set iterm -1
  set bterm -1
  set from_junction 0
  foreach entry $ops {
    set op [lindex $entry 0]
    # The decoder gives the junction's own point after a JUNCTION
    # operation (not after SHORT or VWIRE); the encoder takes it from the
    # junction.
    if {$op == 11} continue
    if {$from_junction} {
      set from_junction 0
      if {$op == 4 || $op == 5} continue
      error "wire_set_type: a path of [$net getName] from a junction does not start at a point"
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        incr path
        set layer [lindex $layers $path]
        set rule [lindex $rules $path]
        set args [list $type]
        if {$rule ne "NULL"} { lappend args $rule }
        switch -- $op {
          0 { $enc newPath $layer {*}$args }
          1 { $enc newPath [lindex $entry 2] {*}$args }
          2 { $enc newPathShort [lindex $entry 2] $layer {*}$args }
          3 { $enc newPathVirtualWire [lindex $entry 2] $layer {*}$args }
        }
        if {$op == 1} { set from_junction 1 }
      }
      4 {
        lassign $entry - x y property
        if {$property != 0} { error "wire_set_type: a point of [$net getName] has property $property" }
        $enc addPoint $x $y
      }
      5 {
        lassign $entry - x y ext property
        if {$property != 0} { error "wire_set_type: a point of [$net getName] has property $property" }
        $enc addPoint $x $y $ext
      }
      6 { $enc addVia [lindex $vias [incr via]] }
      7 { $enc addTechVia [lindex $vias [incr via]] }
      8 { $enc addRect {*}[lrange $entry 1 4] }
      9 { $enc addITerm [lindex $iterms [incr iterm]] }
      10 { $enc addBTerm [lindex $bterms [incr bterm]] }
    }
  }
  $enc end

  wire_check_same $net $ops $type
  return $ops
}

# Stops with an error unless the net's wire now holds the operations ops and
# every path of it reads the wire type type.
proc wire_check_same {net ops type} {
  set after [wire_ops [$net getWire]]
  if {$after ne $ops} {
    error "wire_set_type: the wire of [$net getName] changed in shape when written as $type"
  }
  foreach written [wire_types [$net getWire]] {
    if {$written ne $type} { error "wire_set_type: a path of [$net getName] reads $written, not $type" }
  }
}

# The boxes of a wire on the named layers: one per segment, and one per
# point where a path starts, ends or changes layer by a via (a via counts on
# both of its layers). Coordinates in database units. A SHORT or VWIRE path
# (which the detailed router does not write) loses the piece from its
# junction to its first point.
proc wire_boxes {wire layers} {
  set dec [wire_decoder]
  $dec begin $wire
  set boxes {}
  set layer ""
  set have 0
  while {1} {
    set op [$dec next]
    switch -- $op {
      12 { break }
      0 - 1 - 2 - 3 {
        set layer [[$dec getLayer] getName]
        set have 0
      }
      4 - 5 {
        lassign [expr {$op == 4 ? [$dec getPoint] : [$dec getPoint_ext]}] x y
        if {$layer in $layers} {
          if {$have} {
            lappend boxes [list [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
          } else {
            lappend boxes [list $x $y $x $y]
          }
        }
        set px $x
        set py $y
        set have 1
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$dec getVia] : [$dec getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        if {$have && ($bottom in $layers || $top in $layers)} { lappend boxes [list $px $py $px $py] }
      }
    }
  }
  return $boxes
}
