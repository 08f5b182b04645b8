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
# decodes the wire once, encodes the same operations again with the new
# type, decodes the result once more and stops with an error when the two
# lists differ or a path reads another type.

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

# wire_decode returns three lists from one pass of the decoder: the
# operations as wire_ops gives them, the object of each operation that names
# one (layer, via, term or rule; empty otherwise), and the wire type of each
# path.
proc wire_decode {wire} {
  set dec [wire_decoder]
  $dec begin $wire
  set ops {}
  set objects {}
  set types {}
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: the layer, and the junction for the
        # last three; a RULE operation may follow
        set layer [$dec getLayer]
        set entry [list $op [$layer getName]]
        if {$op != 0} { lappend entry [$dec getJunctionValue] }
        lappend ops $entry
        lappend objects $layer
        lappend types [$dec getWireType]
      }
      4 { lappend ops [list 4 {*}[$dec getPoint] [$dec getProperty]]; lappend objects {} }
      5 { lappend ops [list 5 {*}[$dec getPoint_ext] [$dec getProperty]]; lappend objects {} }
      6 { set via [$dec getVia]; lappend ops [list 6 [$via getName]]; lappend objects $via }
      7 { set via [$dec getTechVia]; lappend ops [list 7 [$via getName]]; lappend objects $via }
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
        lappend objects {}
      }
      9 {
        set iterm [$dec getITerm]
        lappend ops [list 9 [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        lappend objects $iterm
      }
      10 { set bterm [$dec getBTerm]; lappend ops [list 10 [$bterm getName]]; lappend objects $bterm }
      11 {
        # The rule by its non-default rule's name and its layer
        set rule [$dec getRule]
        lappend ops [list 11 [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        lappend objects $rule
      }
      12 { break }
      default { error "wire_ops: operation $op of the wire of [[$wire getNet] getName] is not known here" }
    }
  }
  return [list $ops $objects $types]
}

proc wire_ops {wire} { lindex [wire_decode $wire] 0 }

# The wire type of each path of the wire, in order
proc wire_types {wire} { lindex [wire_decode $wire] 2 }

proc wire_set_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "wire_set_type: net [$net getName] has no wire" }
  lassign [wire_decode $wire] ops objects

  set enc [wire_encoder]
  $enc begin $wire
  set from_junction 0
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set entry [lindex $ops $i]
    set object [lindex $objects $i]
    set op [lindex $entry 0]
    # A RULE operation is written with the path that it follows.
    if {$op == 11} continue
    # The decoder gives the junction's own point after a JUNCTION
    # operation (not after SHORT or VWIRE); the encoder takes it from the
    # junction.
    if {$from_junction} {
      set from_junction 0
      if {$op == 4 || $op == 5} continue
      error "wire_set_type: a path of [$net getName] from a junction does not start at a point"
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        set args [list $type]
        if {$i + 1 < $count && [lindex $ops [expr {$i + 1}] 0] == 11} { lappend args [lindex $objects [expr {$i + 1}]] }
        switch -- $op {
          0 { $enc newPath $object {*}$args }
          1 { $enc newPath [lindex $entry 2] {*}$args }
          2 { $enc newPathShort [lindex $entry 2] $object {*}$args }
          3 { $enc newPathVirtualWire [lindex $entry 2] $object {*}$args }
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
      6 { $enc addVia $object }
      7 { $enc addTechVia $object }
      8 { $enc addRect {*}[lrange $entry 1 4] }
      9 { $enc addITerm $object }
      10 { $enc addBTerm $object }
    }
  }
  $enc end

  wire_check_same $net $ops $type
  return $ops
}

# Stops with an error unless the net's wire now holds the operations ops and
# every path of it reads the wire type type.
proc wire_check_same {net ops type} {
  lassign [wire_decode [$net getWire]] after - types
  if {$after ne $ops} {
    error "wire_set_type: the wire of [$net getName] changed in shape when written as $type"
  }
  foreach written $types {
    if {$written ne $type} { error "wire_set_type: a path of [$net getName] reads $written, not $type" }
  }
}

# The boxes of a wire by layer name, as a dict: one box per segment, and one
# per point where a path starts, ends or changes layer by a via (a via
# counts on both of its layers). Coordinates in database units. A SHORT or
# VWIRE path (which the detailed router does not write) loses the piece
# from its junction to its first point.
proc wire_layer_boxes {wire} {
  set dec [wire_decoder]
  $dec begin $wire
  set boxes [dict create]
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
        if {$have} {
          dict lappend boxes $layer [list [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
        } else {
          dict lappend boxes $layer [list $x $y $x $y]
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
        if {$have} {
          dict lappend boxes $bottom [list $px $py $px $py]
          dict lappend boxes $top [list $px $py $px $py]
        }
      }
    }
  }
  return $boxes
}

# The boxes of a wire on the named layers, as one list
proc wire_boxes {wire layers} {
  set boxes {}
  dict for {layer list} [wire_layer_boxes $wire] {
    if {$layer in $layers} { lappend boxes {*}$list }
  }
  return $boxes
}
