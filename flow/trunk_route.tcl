# Route the clock trunk first, on Metal4 and Metal5 only

# Sourced as PRE_DETAIL_ROUTE_TCL, after the global route is loaded and before
# the detailed route of the block.
#
# Cause (runs R24 to R27): the clock layer range of set_routing_layers binds the
# global route only. The detailed router takes one layer range for every net,
# so it joins nearby trunk pins on Metal2 and Metal3 inside the pin gcells
# (7.2 um), and joins abutting delay cells on Metal3: 332 of 1,912 trunk nets
# of run R27 had such pieces, up to 36 um beyond the pin's instance.
#
# Here the trunk nets (the nets under the trunk rule) are routed alone, with
# the signal range set to Metal4-Metal5: the router then reaches each Metal1
# pin by a via stack inside the pin's cell, and runs the whole net on Metal4
# and Metal5 at the rule's width and spacing. The other nets are hidden from
# that route (marked special, their guides set aside) and given back unchanged
# afterwards. The trunk wires are then marked FIXED, so that the detailed route
# of the block routes around them and never rips them up.
#
# The stage stops with an error if the trunk route leaves a violation, an
# antenna violation or an open trunk net, if a guide or a wire does not come
# back as it was, or if the trunk is empty.

namespace eval trunk_route {}

# Return the trunk nets: the nets that carry the trunk rule
proc trunk_route::nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# Re-encode a routed wire with the FIXED wire type
# The wire is decoded op by op and encoded again with the same points, vias,
# patches, terminals and rules. Patch offsets are read from the wire's own data
# (opcode 14, four offsets after it), since the decoder gives none in Tcl.
# Afterwards the data words must be equal and the opcodes equal but for the
# wire type of each path.
proc trunk_route::fix_wire {net} {
  set wire [$net getWire]
  set size [$wire length]
  set old_ops {}
  set old_data {}
  set patches {}
  for {set index 0} {$index < $size} {incr index} {
    lappend old_ops [$wire getOpcode $index]
    lappend old_data [$wire getData $index]
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }

  # Decode into a list first: the encoder overwrites the same wire
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[lindex $patches $patch]]
        incr patch
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } default {
        utl::error FLW 941 "trunk route: [$net getName]: wire op $opcode is not handled"
      }
  }
  if {$patch != [llength $patches]} {
    utl::error FLW 942 "trunk route: [$net getName]: $patch patches decoded, [llength $patches] in the wire data"
  }

  # Encode again; a path op takes the rule that the decoder gives right after it
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    set rule {}
    if {[lindex $op 0] in {path junction short vwire} && [lindex $next 0] eq "rule"} {
      set rule [list [lindex $next 1]]
      incr index
    }
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [lindex $op 1] FIXED {*}$rule
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $op 1]] FIXED {*}$rule
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $op 1]] [lindex $op 2] FIXED {*}$rule
      }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $op 1]] [lindex $op 2] FIXED {*}$rule
      }
      rule {
        utl::error FLW 943 "trunk route: [$net getName]: a rule without its path"
      }
      point {
        dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]]
      }
      point_ext {
        dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]]
      }
      via {
        dict set junctions [lindex $op 1] [$encoder addVia [lindex $op 2]]
      }
      tech_via {
        dict set junctions [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [lindex $op 1]
      }
      bterm {
        $encoder addBTerm [lindex $op 1]
      }
    }
  }
  $encoder end

  # Compare with the wire before
  set wire [$net getWire]
  if {[$wire length] != $size} {
    utl::error FLW 944 "trunk route: [$net getName]: the wire changed length ($size -> [$wire length] words)"
  }
  set changed 0
  for {set index 0} {$index < $size} {incr index} {
    set before [lindex $old_ops $index]
    set after [$wire getOpcode $index]
    if {[$wire getData $index] != [lindex $old_data $index] || ($before & 31) != ($after & 31)} {
      utl::error FLW 945 "trunk route: [$net getName]: word $index changed"
    }
    if {$before != $after} {
      incr changed
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      incr paths
      if {[$decoder getWireType] ne "FIXED"} {
        utl::error FLW 946 "trunk route: [$net getName]: a path is [$decoder getWireType] after re-encoding"
      }
    }
  }
  return $paths
}

# Stop unless the last trunk route left no router marker
proc trunk_route::markers {} {
  set report $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 949 "trunk route: the router wrote no marker report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    utl::error FLW 954 "trunk route: the marker report is not empty but holds no marker line"
  }
  if {$markers} {
    utl::error FLW 950 "trunk route: $markers router markers remain on the trunk"
  }
}

# Return the trunk nets that break the antenna rule
# (One check a net: the other nets have no wires yet. The checker's two
# summary lines a net are silenced meanwhile.)
proc trunk_route::antenna_nets {trunk} {
  set failing {}
  suppress_message ANT 1
  suppress_message ANT 2
  foreach net $trunk {
    if {[check_antennas -net [$net getName]]} {
      lappend failing $net
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  return $failing
}

proc trunk_route::run {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set trunk [trunk_route::nets $block]
  if {[llength $trunk] == 0} {
    utl::error FLW 947 "trunk route: no net carries the trunk rule"
  }

  # Hide the other nets: set their guides aside
  set hidden {}
  set guides {}
  set guide_count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {($rule ne "NULL" && [$rule getName] eq "trunk") || [$net isSpecial] ||
        [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 948 "trunk route: [$net getName] is routed before the trunk"
    }
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    incr guide_count [llength $kept]
    lappend guides $kept
    lappend hidden $net
    $net clearGuides
  }
  puts "trunk route: [llength $trunk] trunk nets; [llength $hidden] other nets and $guide_count guides set aside"

  # Route the trunk alone on Metal4 and Metal5
  set min_layer [$block getMinRoutingLayer]
  set max_layer [$block getMaxRoutingLayer]
  set clock_min [$block getMinLayerForClock]
  set clock_max [$block getMaxLayerForClock]
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  set args [list -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt -verbose 1 \
              -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[info exists ::env(OR_SEED)]} {
    lappend args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$args

  # The trunk must come out clean: the block's route cannot move it later
  trunk_route::markers
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 951 "trunk route: [$net getName] has no wire"
    }
  }

  # Repair antennas on the trunk as the block's route does: diodes beside the
  # gates, routed by the same trunk route, up to MAX_REPAIR_ANTENNAS_ITER_DRT
  # rounds. With every pin reached by a via stack, a long Metal4 run from a
  # gate meets the gate's diode only on Metal5.
  set rounds 0
  set antenna_nets [trunk_route::antenna_nets $trunk]
  while {[llength $antenna_nets] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr rounds
    puts "trunk route: antenna round $rounds on [llength $antenna_nets] nets: [join [lmap net $antenna_nets {$net getName}] {, }]"
    repair_antennas
    detailed_route {*}$args
    trunk_route::markers
    set antenna_nets [trunk_route::antenna_nets $trunk]
  }
  if {[llength $antenna_nets]} {
    utl::error FLW 952 "trunk route: [llength $antenna_nets] trunk nets break the antenna rule after $rounds rounds"
  }

  # Mark the trunk wires FIXED
  set paths 0
  foreach net $trunk {
    incr paths [trunk_route::fix_wire $net]
  }

  # Give the other nets back, with their guides as they were
  set restored 0
  foreach net $hidden kept $guides {
    foreach guide $kept {
      lassign $guide layer via_layer x_low y_low x_high y_high congested jumper to_term
      set box [odb::Rect]
      $box init $x_low $y_low $x_high $y_high
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
      incr restored
    }
  }
  if {$restored != $guide_count} {
    utl::error FLW 953 "trunk route: $restored of $guide_count guides given back"
  }
  set_routing_layers -signal [[$tech findRoutingLayer $min_layer] getName]-[[$tech findRoutingLayer $max_layer] getName] \
    -clock [[$tech findRoutingLayer $clock_min] getName]-[[$tech findRoutingLayer $clock_max] getName]
  puts "trunk route: [llength $trunk] trunk nets routed clean and fixed ($paths paths); [llength $hidden] nets and $restored guides given back"
}

trunk_route::run
