# Routed wires held through a detailed route (sourced by top_drop_eco.tcl)
#
# trunk_wires_nets traces the clk_dsp trunk from the clk_dsp port through
# buffers to the sixteen tile clock pins, as the trunk ECO does
# (top_clk_eco.py), and checks that the traced nets are those that carry the
# trunk's rule. trunk_wires_hold keeps a copy of each named net's wire and
# writes the wire again with every path FIXED, which the detailed router reads
# as a net that it must not rip up. trunk_wires_release, after the route,
# fails unless each wire is still the FIXED one, then puts the kept copy back,
# so that each held net leaves the route as it came in, code for code. The
# search engine's ECO holds so every net that it does not route again, the
# trunk's among them.

proc trunk_wires_fail {message} {
  error "trunk wires: $message"
}

proc trunk_wires_is_buffer {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  set others 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {incr others}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && $others == 0}]
}

# Whether the net leads to a tile clock pin; appends the nets that do to the
# caller's list and the tile pins to its pin list
proc trunk_wires_reach {net found_name pins_name seen_name} {
  upvar 1 $found_name found $pins_name pins $seen_name seen
  if {[dict exists $seen [$net getName]]} {
    trunk_wires_fail "net [$net getName] is reached twice"
  }
  dict set seen [$net getName] 1
  set leads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[[$iterm getMTerm] getName] eq "clk_dsp"} {
        lappend pins [$inst getName]/clk_dsp
        set leads 1
      }
      continue
    }
    if {![trunk_wires_is_buffer $master]} continue
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {[llength $outputs] == 1 && [trunk_wires_reach [lindex $outputs 0] found pins seen]} {
      set leads 1
    }
  }
  if {$leads} {
    lappend found $net
  }
  return $leads
}

proc trunk_wires_nets {block rule_name} {
  set port [$block findBTerm clk_dsp]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    trunk_wires_fail "no clk_dsp port net"
  }
  set found {}
  set pins {}
  set seen {}
  trunk_wires_reach [$port getNet] found pins seen
  if {[llength $pins] != 16 || [llength [lsort -unique $pins]] != 16} {
    trunk_wires_fail "the trunk reaches [llength $pins] tile clock pins, not 16"
  }
  set traced [lsort [lmap net $found {$net getName}]]
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
      lappend ruled [$net getName]
    }
  }
  if {[lsort $ruled] ne $traced} {
    trunk_wires_fail "the traced trunk nets ($traced) are not those with rule $rule_name ([lsort $ruled])"
  }
  foreach name $traced {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      trunk_wires_fail "trunk net $name has no wire"
    }
  }
  return $traced
}

# The wire as a list of items, each its code and values; with types 0 the
# paths' wire types are left out
proc trunk_wires_decode {wire {types 1}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set item [list [dict get {0 PATH 1 JUNCTION 2 SHORT 3 VWIRE} $op] [[$decoder getLayer] getName]]
      if {$types} {
        lappend item [$decoder getWireType]
      }
      if {$op != $odb::dbWireDecoder_PATH} {
        lappend item [$decoder getJunctionValue]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set item [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set item [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set item [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set item [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The four offsets follow the code at the decoder's position
      set at [$decoder getJunctionId]
      set item [list RECT [$wire getData $at] [$wire getData [expr {$at + 1}]] [$wire getData [expr {$at + 2}]] \
        [$wire getData [expr {$at + 3}]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      set item [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      set item [list BTERM [[$decoder getBTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set item [list RULE [[[$decoder getRule] getNonDefaultRule] getName]]
    } else {
      trunk_wires_fail "unknown wire code $op"
    }
    lappend items $item
  }
  return $items
}

# Writes the net's wire again from its items with every path of the given
# type; a junction's value is the new id of the point that it names
proc trunk_wires_encode {block net items type} {
  set tech [[$block getDataBase] getTech]
  set rule [$net getNonDefaultRule]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $items $i]
    set code [lindex $item 0]
    if {$code in {PATH JUNCTION SHORT VWIRE}} {
      set layer [$tech findLayer [lindex $item 1]]
      set path_rule NULL
      if {[lindex $items [expr {$i + 1}] 0] eq "RULE"} {
        incr i
        if {$rule ne "NULL"} {
          set path_rule [$rule getLayerRule $layer]
        }
        if {$path_rule eq "NULL"} {
          trunk_wires_fail "[$net getName] has no rule on [lindex $item 1]"
        }
      }
      if {$code ne "PATH"} {
        set junction [lindex $item end]
        if {![dict exists $ids $junction]} {
          trunk_wires_fail "[$net getName]: junction $junction names no point"
        }
        set junction [dict get $ids $junction]
      }
      switch $code {
        PATH {
          if {$path_rule eq "NULL"} {$encoder newPath $layer $type} else {$encoder newPath $layer $type $path_rule}
        }
        JUNCTION {
          if {$path_rule eq "NULL"} {$encoder newPath $junction $type} else {$encoder newPath $junction $type $path_rule}
        }
        SHORT {
          if {$path_rule eq "NULL"} {
            $encoder newPathShort $junction $layer $type
          } else {
            $encoder newPathShort $junction $layer $type $path_rule
          }
        }
        VWIRE {
          if {$path_rule eq "NULL"} {
            $encoder newPathVirtualWire $junction $layer $type
          } else {
            $encoder newPathVirtualWire $junction $layer $type $path_rule
          }
        }
      }
    } else {
      switch $code {
        POINT {
          dict set ids [lindex $item 3] [$encoder addPoint [lindex $item 1] [lindex $item 2]]
        }
        POINT_EXT {
          dict set ids [lindex $item 4] [$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]]
        }
        TECH_VIA {
          dict set ids [lindex $item 2] [$encoder addTechVia [$tech findVia [lindex $item 1]]]
        }
        VIA {
          dict set ids [lindex $item 2] [$encoder addVia [$block findVia [lindex $item 1]]]
        }
        RECT {
          $encoder addRect {*}[lrange $item 1 4]
        }
        ITERM {
          $encoder addITerm [[$block findInst [lindex $item 1]] findITerm [lindex $item 2]]
        }
        BTERM {
          $encoder addBTerm [$block findBTerm [lindex $item 1]]
        }
        RULE {
          trunk_wires_fail "[$net getName]: a rule that follows no path"
        }
      }
    }
  }
  $encoder end
}

# The items with the junction ids and wire types left out, for comparing two
# encodings of one wire
proc trunk_wires_shape {items} {
  set result {}
  foreach item $items {
    switch [lindex $item 0] {
      PATH - JUNCTION - SHORT - VWIRE {lappend result [lrange $item 0 1]}
      POINT - TECH_VIA - VIA {lappend result [lrange $item 0 end-1]}
      POINT_EXT {lappend result [lrange $item 0 end-1]}
      default {lappend result $item}
    }
  }
  return $result
}

# Keeps a copy of each named net's wire and writes it again with FIXED paths.
# Returns the state that trunk_wires_release takes.
proc trunk_wires_hold {block names} {
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set original [trunk_wires_decode $wire]
    set copy [odb::dbWire_create $block]
    $copy append $wire
    if {[trunk_wires_decode $copy] ne $original} {
      trunk_wires_fail "the copy of $name's wire differs from it"
    }
    trunk_wires_encode $block $net $original FIXED
    set fixed [trunk_wires_decode [$net getWire]]
    if {[trunk_wires_shape $fixed] ne [trunk_wires_shape $original]} {
      trunk_wires_fail "the FIXED wire of $name differs from its wire in shape"
    }
    foreach item $fixed {
      if {[lindex $item 0] in {PATH JUNCTION SHORT VWIRE} && [lindex $item 2] ne "FIXED"} {
        trunk_wires_fail "a path of $name's wire is [lindex $item 2], not FIXED"
      }
    }
    dict set held $name [list $copy $original $fixed]
  }
  return $held
}

# After the route: each held wire must be the FIXED one, code for code; the
# kept copy then takes its place
proc trunk_wires_release {block held} {
  set changed {}
  dict for {name entry} $held {
    lassign $entry copy original fixed
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      trunk_wires_fail "held net $name or its wire is gone"
    }
    if {[trunk_wires_decode [$net getWire]] ne $fixed} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    trunk_wires_fail "the route changed [llength $changed] held nets: [lrange $changed 0 19]"
  }
  dict for {name entry} $held {
    lassign $entry copy original fixed
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    if {[trunk_wires_decode $wire] ne $original} {
      trunk_wires_fail "held net $name did not get its wire back"
    }
  }
}
