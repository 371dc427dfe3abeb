# SRAM pin nets

# Give a point just outside the macro edge that a pin lies on, in microns
proc pin_side_point {iterm offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set gaps [list \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $offset * $dbu}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $offset * $dbu}]] \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $offset * $dbu}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $offset * $dbu}] $y]]
  lassign [lindex [lsort -real -index 0 $gaps] 0] gap x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Distance from a cell to a pin, in microns
proc pin_distance {inst iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
}

# Move the cells that serve one SRAM pin alone next to that pin, antenna
# diodes aside. Kind "drivers" takes the buffers, delay cells and tie cells
# that drive an input pin, kind "ties" the tie cells alone, and kind
# "captures" the flops that take an output pin. Cells within reach stay.
proc pull_to_macro_pins {kind reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set cells {}
      set pins [llength [lsearch -all -inline -not -regexp \
        [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}] {^sg13g2_antennanp}]]
      if {$kind in {drivers ties} && [$iterm isInputSignal]} {
        set pattern [expr {$kind eq "ties" ? {^sg13g2_tie} : {^sg13g2_(buf|dlygate|tie)}}]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $pins == 2
            && [regexp $pattern [[[$driver getInst] getMaster] getName]]} {
          lappend cells [$driver getInst]
        }
      } elseif {$kind eq "captures" && [$iterm isOutputSignal] && $pins == 2} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
          }
        }
      }
      foreach inst $cells {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [pin_distance $inst $iterm] <= $reach} {
          continue
        }
        lassign [pin_side_point $iterm 4.0] x y
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {int($x * $dbu - $width / 2)}] [expr {int($y * $dbu)}]
        incr moved
      }
    }
  }
  utl::info FLW 30 "$moved cells moved next to the SRAM pins that they alone serve ($kind)."
  return $moved
}

# Read the SRAM pins' slew and load limits from the slow corner's Liberty,
# keyed by master and pin name without its index
proc macro_pin_limits {} {
  set limits [dict create]
  foreach file [dict get $::corner_libs slow] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\ycell\s*\(\s*"?(RM_IHPSG13_\w+)} $text -> master]} {
      continue
    }
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([A-Za-z_]+)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*(max_transition|max_capacitance)\s*:\s*"?([0-9.]+)} $line -> kind value]} {
        dict set limits $master $pin $kind $value
      }
    }
  }
  return $limits
}

# Report, per SRAM, the worst slew at its inputs and the worst load on its
# outputs against each pin's Liberty limit, on the parasitics that are read
proc report_macro_pins {} {
  set limits [macro_pin_limits]
  set block [ord::get_db_block]
  foreach macro [$block getInsts] {
    set master [[$macro getMaster] getName]
    if {![[$macro getMaster] isBlock] || ![dict exists $limits $master]} {
      continue
    }
    set worst_slew {0 0 1 none}
    set worst_load {0 0 1 none}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      regsub {\[.*} $name {} base
      set pin [get_pins "[get_full_name [get_cells [$macro getName]]]/$name"]
      if {[$iterm isInputSignal] && [dict exists $limits $master $base max_transition]} {
        set limit [dict get $limits $master $base max_transition]
        set value [get_property $pin slew_max]
        if {$value / $limit > [lindex $worst_slew 0]} {
          set worst_slew [list [expr {$value / $limit}] $value $limit $name]
        }
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1
                && [dict exists $limits $master $base max_capacitance]} {
        set limit [dict get $limits $master $base max_capacitance]
        sta::redirect_string_begin
        report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> value]} {
          utl::error FLW 32 "No capacitance reported for [$net getName]."
        }
        if {$value / $limit > [lindex $worst_load 0]} {
          set worst_load [list [expr {$value / $limit}] $value $limit $name]
        }
      }
    }
    utl::info FLW 31 [format "%s: input slew %.3f ns of %.3f ns at %s, output load %.1f fF of %.1f fF at %s" \
      [$macro getName] [lindex $worst_slew 1] [lindex $worst_slew 2] [lindex $worst_slew 3] \
      [expr {1000 * [lindex $worst_load 1]}] [expr {1000 * [lindex $worst_load 2]}] [lindex $worst_load 3]]
  }
}
