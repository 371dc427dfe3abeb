# Clock gate lead over its registers

source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set spef $::env(LEAD_SPEF)
read_libraries [list slow]
read_db $::env(LEAD_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
puts "gates: slow corner, func mode, parasitics [file tail $spef]"
set block [ord::get_db_block]

# Follow a gated clock through buffers and delay cells to its sink pins
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_below $next]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Read the latest rising arrival from clk at a pin
proc clk_arrival {name} {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_pins $name]
  set text [sta::redirect_string_end]
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} [string trim $line] -> early late]} {
      return $late
    }
  }
  utl::error FLW 138 "No rising clk arrival at $name."
}

# Compare each gate's clock pin with the mean of its registers
set leads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate [$inst getName]
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    utl::error FLW 139 "Clock gate $gate drives no register."
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [clk_arrival $sink]}]
  }
  set lead [expr {$total / [llength $sinks] - [clk_arrival $gate/CLK]}]
  lappend leads $lead
  puts [format "gate %-50s %3d registers, lead %.3f ns" $gate [llength $sinks] $lead]
}

set leads [lsort -real $leads]
set count [llength $leads]
if {$count == 0} {
  utl::error FLW 140 "No clock gate in the layout."
}
puts [format "gates: %d, lead %.3f to %.3f ns, median %.3f ns" $count [lindex $leads 0] [lindex $leads end] \
  [lindex $leads [expr {$count / 2}]]]
