# Trunk route

# The detailed router takes one layer range for every net, so routed with the
# block it joins nearby trunk pins on Metal2 and Metal3 (332 of 1,912 trunk
# nets in run R27). As PRE_DETAIL_ROUTE_TCL, this script routes the trunk nets
# alone first, with the range set to Metal4-Metal5, so that each Metal1 pin is
# reached by a via stack inside its cell. That route runs in an openroad
# session of its own on the global route database, since a second
# detailed_route in one session took 23 times as long (run R28). Its diodes
# and trunk wires are then copied into the route stage's block, and the wires
# are marked FIXED, so that the block's route goes around them. Copied as
# ROUTED, they were routed again by the block's route (run R30). Every later
# route of the stage runs in a session of its own (flow/route_round.tcl),
# because with FIXED wires a second detailed_route in one session left clock
# nets without wires (run R29).

namespace eval trunk_route {}

# Return the nets under the trunk rule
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

# Stop unless the last trunk route left no router marker
proc trunk_route::markers {report} {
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
# One check a net, since the other nets have no wires here. The checker's two
# summary lines a net are silenced meanwhile.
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

# Route the trunk alone, in this session
# The other nets lose their guides here, so that the router leaves them
# unrouted. (Marked special as well, they stopped the router with "out of
# memory" after its route.) This database is written for the copy only.
proc trunk_route::route {in_file out_file report} {
  read_db $in_file
  set block [ord::get_db_block]
  set trunk [trunk_route::nets $block]
  if {[llength $trunk] == 0} {
    utl::error FLW 947 "trunk route: no net carries the trunk rule"
  }
  set hidden 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {($rule ne "NULL" && [$rule getName] eq "trunk") || [$net isSpecial] ||
        [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 948 "trunk route: [$net getName] is routed before the trunk"
    }
    $net clearGuides
    incr hidden
  }
  puts "trunk route: [llength $trunk] trunk nets; guides of $hidden other nets set aside"

  # Route on Metal4 and Metal5
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[info exists ::env(OR_SEED)]} {
    lappend args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$args
  trunk_route::markers $report
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 951 "trunk route: [$net getName] has no wire"
    }
  }

  # Repair antennas here
  # The block's route cannot add a diode to a fixed net, so the trunk's
  # antenna violations are repaired in this route, in up to
  # MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
  set rounds 0
  set antenna_nets [trunk_route::antenna_nets $trunk]
  while {[llength $antenna_nets] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr rounds
    puts "trunk route: antenna round $rounds on [llength $antenna_nets] nets: [join [lmap net $antenna_nets {$net getName}] {, }]"
    repair_antennas
    detailed_route {*}$args
    trunk_route::markers $report
    set antenna_nets [trunk_route::antenna_nets $trunk]
  }
  if {[llength $antenna_nets]} {
    utl::error FLW 952 "trunk route: [llength $antenna_nets] trunk nets break the antenna rule after $rounds rounds"
  }
  write_db $out_file
  puts "trunk route: [llength $trunk] trunk nets routed clean in $rounds antenna rounds, written to $out_file"
}

# Return the shapes of a wire as sorted text
proc trunk_route::shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Copy a net's wire from another database, as FIXED
# The wire is decoded op by op and encoded into the net with the layers, vias,
# rules and terminals of this block, found by name. Patch offsets come from
# the wire's own data (opcode 14, four offsets after it), since the decoder
# gives none in Tcl.
proc trunk_route::copy_wire {source net} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  set patches {}
  for {set index 0} {$index < [$source length]} {incr index} {
    if {([$source getOpcode $index] & 31) == 14} {
      lappend patches [lmap step {0 1 2 3} {$source getData [expr {$index + $step}]}]
    }
  }

  # Decode the source wire with this block's objects
  set ops {}
  set patch 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$tech findLayer [[$decoder getLayer] getName]]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$tech findLayer [[$decoder getLayer] getName]]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$tech findLayer [[$decoder getLayer] getName]]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
        lappend ops [list rule [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block [$decoder getVia]]
        }
        lappend ops [list via [$decoder getJunctionId] $via]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [$tech findVia [[$decoder getTechVia] getName]]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[lindex $patches $patch]]
        incr patch
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        lappend ops [list iterm [$inst findITerm [[$iterm getMTerm] getName]]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$block findBTerm [[$decoder getBTerm] getName]]]
      } default {
        utl::error FLW 941 "trunk route: [$net getName]: wire op $opcode is not handled"
      }
  }
  if {$patch != [llength $patches]} {
    utl::error FLW 942 "trunk route: [$net getName]: $patch patches decoded, [llength $patches] in the wire data"
  }
  foreach op $ops {
    if {"NULL" in $op} {
      utl::error FLW 943 "trunk route: [$net getName]: no counterpart in this block for a wire op ([lindex $op 0])"
    }
  }

  # Encode as FIXED; a path takes the rule that the decoder gives right after it
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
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
        utl::error FLW 944 "trunk route: [$net getName]: a rule without its path"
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

  # Compare the shapes and the wire types
  set wire [$net getWire]
  if {[trunk_route::shapes $wire] ne [trunk_route::shapes $source]} {
    utl::error FLW 945 "trunk route: [$net getName]: the copied wire differs from the routed one"
  }
  trunk_route::add_width_patches $wire
  set paths 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      incr paths
      if {[$decoder getWireType] ne "FIXED"} {
        utl::error FLW 946 "trunk route: [$net getName]: a path is [$decoder getWireType] after the copy"
      }
    }
  }
  return $paths
}

# Add a patch over each wire segment that has the trunk rule's width
# The detailed router reads a saved wire at its layer's default width and
# ignores the rule (0.20 um for 0.40 um), so in the route sessions after the
# copy it put wires of other nets 0.18 um from trunk wires, under the 0.21 um
# spacing of Metal4 and Metal5 (11 places in run R31). It reads patches at
# their full size. Each patch covers exactly the segment's own shape, so the
# layout does not change.
proc trunk_route::add_width_patches {wire} {
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set rule [$path cget -rule]
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$rule ne "NULL" && ![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach box $boxes {
    lassign $box layer x_min y_min x_max y_max
    $encoder newPath $layer FIXED
    $encoder addPoint $x_min $y_min
    $encoder addRect 0 0 [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]
  }
  $encoder end
  return [llength $boxes]
}

# Return the patches of a wire as layer and box
# Patch offsets come from the wire's own data, as in trunk_route::copy_wire.
proc trunk_route::patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] x_low y_low x_high y_high
      lappend patches [list $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    utl::error FLW 967 "trunk route: [[$wire getNet] getName]: [llength $patches] patches decoded, [llength $offsets] in the wire data"
  }
  return $patches
}

# Keep the block's route at the rule's spacing from the trunk
# The router keeps the neighbours of a FIXED wire at the LEF's spacing (0.21 um
# on Metal4 and Metal5), not at the rule's 0.42 um, which left 19 shapes of
# other nets too close in run R32. Each trunk wire at the rule's width, each
# patch and each landing of a via between Metal4 and Metal5 therefore gets an
# obstruction on its layer, grown by the difference on every side. The pin
# access stacks get none, so every pin stays reachable. The last round of the
# stage (flow/route_round.tcl, round unblock) removes them again.
proc trunk_route::add_spacing_obstructions {block} {
  set tech [[ord::get_db] getTech]
  set rule [$block findNonDefaultRule trunk]
  if {[llength [$block getObstructions]]} {
    utl::error FLW 963 "trunk route: the block holds [llength [$block getObstructions]] obstructions before the trunk's"
  }
  set grow {}
  set widths {}
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    dict set grow $name [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    dict set widths $name [$layer_rule getWidth]
    if {[dict get $grow $name] <= 0} {
      utl::error FLW 964 "trunk route: the trunk rule asks for no more than the LEF's spacing on $name"
    }
  }
  set die [$block getDieArea]
  set count 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [trunk_route::nets $block] {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {![dict exists $grow [[$via getBottomLayer] getName]] || ![dict exists $grow [[$via getTopLayer] getName]]} {
            continue
          }
          set point [$path_shape cget -point]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $grow [$layer getName]]} {
              lappend boxes [list $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                               [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        } else {
          set layer [$shape getTechLayer]
          if {[dict exists $grow [$layer getName]] &&
              min([$shape getDX], [$shape getDY]) >= [dict get $widths [$layer getName]]} {
            lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach patch [trunk_route::patches [$net getWire]] {
      if {[dict exists $grow [[lindex $patch 0] getName]]} {
        lappend boxes $patch
      }
    }
    foreach box [lsort -unique $boxes] {
      lassign $box layer x_min y_min x_max y_max
      set d [dict get $grow [$layer getName]]
      odb::dbObstruction_create $block $layer \
        [expr {max([$die xMin], $x_min - $d)}] [expr {max([$die yMin], $y_min - $d)}] \
        [expr {min([$die xMax], $x_max + $d)}] [expr {min([$die yMax], $y_max + $d)}]
      incr count
    }
  }
  odb::dbIntProperty_create $block trunk_spacing_obstructions $count
  puts [format "trunk route: %d spacing obstructions on Metal4 and Metal5, %.2f / %.2f um beyond the trunk shapes" \
    $count [expr {[dict get $grow Metal4] / double([$tech getDbUnitsPerMicron])}] \
    [expr {[dict get $grow Metal5] / double([$tech getDbUnitsPerMicron])}]]
  return $count
}

# Copy the diodes and trunk wires of the trunk route into this block
proc trunk_route::copy {routed_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_file
  set routed [[$routed_db getChip] getBlock]

  # Add the diodes of the antenna rounds
  set added 0
  foreach routed_inst [$routed getInsts] {
    if {[$block findInst [$routed_inst getName]] ne "NULL"} {
      continue
    }
    set master [$db findMaster [[$routed_inst getMaster] getName]]
    set inst [odb::dbInst_create $block $master [$routed_inst getName]]
    $inst setOrient [$routed_inst getOrient]
    $inst setLocation {*}[$routed_inst getLocation]
    $inst setPlacementStatus [$routed_inst getPlacementStatus]
    foreach routed_iterm [$routed_inst getITerms] {
      set routed_net [$routed_iterm getNet]
      if {$routed_net ne "NULL"} {
        [$inst findITerm [[$routed_iterm getMTerm] getName]] connect [$block findNet [$routed_net getName]]
      }
    }
    incr added
  }
  if {[llength [$block getInsts]] != [llength [$routed getInsts]]} {
    utl::error FLW 955 "trunk route: [llength [$block getInsts]] instances here, [llength [$routed getInsts]] in the trunk route"
  }

  # Copy the trunk wires
  set trunk [trunk_route::nets $block]
  set paths 0
  foreach net $trunk {
    set routed_net [$routed findNet [$net getName]]
    if {[$routed_net getWire] eq "NULL"} {
      utl::error FLW 956 "trunk route: [$net getName] has no wire in the trunk route"
    }
    if {[llength [$routed_net getITerms]] != [llength [$net getITerms]]} {
      utl::error FLW 957 "trunk route: [$net getName] has another pin count in the trunk route"
    }
    incr paths [trunk_route::copy_wire [$routed_net getWire] $net]
  }
  odb::dbDatabase_destroy $routed_db
  puts "trunk route: $added diodes and [llength $trunk] trunk wires ($paths paths) copied, FIXED"
}

# Route the trunk in a session of its own, then copy it here
if {[info exists ::env(TRUNK_ROUTE_IN)]} {
  trunk_route::route $::env(TRUNK_ROUTE_IN) $::env(TRUNK_ROUTE_OUT) $::env(TRUNK_ROUTE_REPORT)
} else {
  set routed_file $::env(RESULTS_DIR)/5_2_trunk.odb
  set log_file $::env(LOG_DIR)/5_2_trunk.log
  puts "trunk route: routing the trunk of 5_1_grt.odb in a session of its own, log $log_file"
  if {[catch {exec env TRUNK_ROUTE_IN=$::env(RESULTS_DIR)/5_1_grt.odb TRUNK_ROUTE_OUT=$routed_file \
                TRUNK_ROUTE_REPORT=$::env(REPORTS_DIR)/5_route_trunk_drc.rpt \
                openroad -exit -no_init -threads $::env(NUM_CORES) [info script] >& $log_file} message]} {
    utl::error FLW 958 "trunk route: the trunk route failed, see $log_file: $message"
  }
  trunk_route::copy $routed_file
  trunk_route::add_spacing_obstructions [ord::get_db_block]
}
