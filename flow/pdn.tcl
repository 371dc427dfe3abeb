# Power grid

source [file join [file dirname [info script]] lib setup.tcl]
set start [clock seconds]

open_stage 2_2_scan
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its ring tied to the supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Keep wide TopMetal2 lines 5 um apart wherever they run side by side
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -spacing 24.0 \
  -offset 14.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -spacing 20.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Find the macros by their masters
set row_macros {}
set upright_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] in {R0 MX}} {
      lappend row_macros [$inst getName]
    } else {
      lappend upright_macros [$inst getName]
    }
  }
}

# Cross the macros' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name macro_rows -macro -instances $row_macros -grid_over_boundary
add_pdn_stripe -grid macro_rows -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid macro_rows -layers {Metal4 Metal5}
add_pdn_connect -grid macro_rows -layers {Metal5 TopMetal1}

# Lay Metal5 straps along the turned macro's supply pins, which alternate
# power and ground every 8.84 um in two banks of 16 pairs
define_pdn_grid -name macro_upright -macro -instances $upright_macros -grid_over_boundary
foreach offset {6.145 427.065} {
  add_pdn_stripe -grid macro_upright -layer Metal5 -width 4.42 -pitch 17.68 -spacing 4.42 \
    -offset $offset -number_of_straps 16 -starts_with POWER
}
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

pdngen

# Tie a north or south supply pad to its ring. pdngen ties only the side
# pads, because the kit's supply pins touch no pad edge on a vertical layer.
# The strap takes the top layer on which it reaches the pad's supply bar
# without crossing the other supply's bar.
proc tie_pad_to_ring {name} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set pad [find_instance $name]
  set pad_box [$pad getBBox]
  set iterm [$pad findITerm [lindex [split $name _] end]]
  set net [$iterm getNet]

  # Find the net's ring segment on this edge
  set north [expr {[$pad_box yMin] > [[$block getCoreArea] yMax]}]
  set ring NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"
          && [[$box getTechLayer] getName] eq "TopMetal2"} {
        if {$ring eq "NULL" || ($north == ([$box yMin] > [$ring yMin]))} {
          set ring $box
        }
      }
    }
  }
  set width [$ring getDY]

  # Choose the strap layer and find the bar's depth in the pad
  set pad_width [[$pad getMaster] getWidth]
  set strap_x0 [expr {($pad_width - $width) / 2}]
  set strap_x1 [expr {($pad_width + $width) / 2}]
  set layer NULL
  foreach candidate {TopMetal2 TopMetal1} {
    set bar_low -1
    set bar_high -1
    set bar_x0 0
    set bar_x1 $pad_width
    set others {}
    foreach mterm [[$pad getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $candidate
              || [$geometry xMax] <= $strap_x0 || [$geometry xMin] >= $strap_x1} {
            continue
          }
          if {[$mterm getName] eq [[$iterm getMTerm] getName]} {
            if {[$geometry yMax] > $bar_high} {
              set bar_low [$geometry yMin]
              set bar_high [$geometry yMax]
              set bar_x0 [$geometry xMin]
              set bar_x1 [$geometry xMax]
            }
          } else {
            lappend others [$geometry yMin]
          }
        }
      }
    }
    set blocked [expr {$bar_high < 0}]
    foreach other_low $others {
      if {$other_low >= $bar_high} {
        set blocked 1
      }
    }
    if {!$blocked} {
      set layer [$tech findLayer $candidate]
      break
    }
  }
  if {$layer eq "NULL"} {
    utl::error FLW 32 "No layer reaches the supply bar of $name."
  }

  # Find the strap's span from the ring into the pad's bar
  if {$north} {
    set y0 [$ring yMin]
    set y1 [expr {[$pad_box yMax] - $bar_low}]
  } else {
    set y0 [expr {[$pad_box yMin] + $bar_low}]
    set y1 [$ring yMax]
  }

  # Move the strap off the core's straps on its layer. The TopMetal1 straps
  # run on into the ring, and a strap over one of the other supply shorts the
  # two, while one over its own supply stacks two via arrays.
  set clearance [expr {[$layer getSpacing] + [$block getDbUnitsPerMicron] / 5}]
  set obstacles {}
  foreach supply [list [$block findNet VDD] [$block findNet VSS]] {
    foreach other [$supply getSWires] {
      foreach box [$other getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] ne "RING"
            && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend obstacles [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set step [expr {[$block getDbUnitsPerMicron] / 100}]
  set center [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set low_limit [expr {[$pad_box xMin] + $bar_x0}]
  set high_limit [expr {[$pad_box xMin] + $bar_x1}]
  set x0 {}
  for {set shift 0} {$shift <= $pad_width / 2 && $x0 eq {}} {incr shift $step} {
    foreach candidate [list [expr {$center - $width / 2 + $shift}] [expr {$center - $width / 2 - $shift}]] {
      if {$candidate < $low_limit || $candidate + $width > $high_limit} {
        continue
      }
      set free 1
      foreach obstacle $obstacles {
        lassign $obstacle left right
        if {$candidate < $right + $clearance && $candidate + $width > $left - $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        set x0 $candidate
        break
      }
    }
  }
  if {$x0 eq {}} {
    utl::error FLW 33 "No room for the strap of $name between the core's straps."
  }
  set center [expr {$x0 + $width / 2}]

  # Draw the strap
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE

  # Join a TopMetal1 strap to the ring with the via used at the ring's corners
  if {[$layer getName] ne "TopMetal2"} {
    foreach other [$net getSWires] {
      foreach box [$other getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"
            && [[$box getBlockVia] getBottomLayer] eq $layer
            && [$box getDX] == $width && [$box getDY] == $width} {
          set corner_via [$box getBlockVia]
        }
      }
    }
    odb::dbSBox_create $swire $corner_via $center [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
  }
  utl::info FLW 31 "Tied $name to the [$net getName] ring on [$layer getName]."
}

foreach inst [$block getInsts] {
  if {[regexp {^u_sup_[ns][0-9]+_v(dd|ss)$} [$inst getName]]} {
    tie_pad_to_ring [$inst getName]
  }
}

# Check that every supply pin reaches the grid
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
utl::info FLW 30 "Supply pins without a net: $unconnected"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
stage_done pdn $start
