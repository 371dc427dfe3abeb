# Pad list from the final database

source [file join [file dirname [info script]] lib setup.tcl]
set odb_file [env_or PAD_LIST_ODB [file join $build_dir 6_final.odb]]
set out_file [env_or PAD_LIST_OUT [file normalize [file join [file dirname [info script]] .. doc pad_list.rst]]]
set run [env_or PAD_LIST_RUN ""]

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the side of the die nearest to a pad
proc side_of {box die} {
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [list west $x east [expr {[$die dx] - $x}] south $y north [expr {[$die dy] - $y}]]
  set side west
  set nearest $x
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

# Collect the signal and supply pads by side
set sides [dict create west {} east {} south {} north {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set side [side_of $box $die]
  set key [expr {$side in {west east} ? -[$box yMin] : [$box xMin]}]
  dict lappend sides $side [list $key $inst]
}

# Describe each pad from its cell, its bond pad and the port on the bond pad's net
set rows {}
foreach side {west east south north} {
  set position 0
  foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    incr position
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      utl::error FLW 130 "Pad [$inst getName] has no bond pad."
    }
    set bond_term [$bond findITerm pad]
    if {$bond_term eq "NULL" || [$bond_term getNet] eq "NULL"} {
      utl::error FLW 131 "The bond pad of [$inst getName] is on no net."
    }
    set net [$bond_term getNet]
    set ports [$net getBTerms]
    set signal [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : [$net getName]}]
    set cell [$master getName]

    # Take the direction from the cell class, a supply's domain from the pin that its net joins
    switch [$master getType] {
      PAD_INPUT {
        set direction input
        set drive ""
      }
      PAD_INOUT {
        set direction inout
        set drive ""
      }
      PAD_OUTPUT {
        set direction output
        set drive [expr {[regexp {([0-9]+)mA$} $cell -> milliamps] ? "$milliamps mA" : ""}]
      }
      PAD_POWER {
        set direction [string tolower [$net getSigType]]
        set drive ""
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $net} {
            set drive [expr {[string match io* [[$iterm getMTerm] getName]] ? "I/O" : "core"}]
          }
        }
      }
    }

    set bond_box [$bond getBBox]
    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]
    lappend rows [list $side $position [$inst getName] $cell $signal $direction $drive \
      [format %.2f $x] [format %.2f $y]]
  }
  puts "pad list: $side side, $position pads"
}
if {[llength $rows] != 64} {
  utl::error FLW 132 "Found [llength $rows] pads, the ring has 64."
}

# Size the columns to their widest entry
set header {Side Position Instance Cell {Signal or supply} Direction {Drive or domain} {Bond pad x (um)} {Bond pad y (um)}}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set border [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values widths} {
  return [string trimright [join [lmap value $values width $widths {format %-*s $width $value}] "  "]]
}

# Write the document
set source [expr {$run eq "" ? $odb_file : "[file tail $odb_file] of run $run"}]
set channel [open $out_file w]
puts $channel "Gaura-WPMR pad list"
puts $channel "==================="
puts $channel ""
puts $channel "Written by flow/pad_list.tcl (make pad-list) from $source."
puts $channel ""
puts $channel "Positions count from 1 at the north end of the west and east sides and"
puts $channel "at the west end of the south and north sides. Bond pad centres are in"
puts $channel "microns from the lower left corner of the die."
puts $channel ""
puts $channel ".. table:: Pads in ring order"
puts $channel ""
puts $channel "   $border"
puts $channel "   [table_line $header $widths]"
puts $channel "   $border"
foreach row $rows {
  puts $channel "   [table_line $row $widths]"
}
puts $channel "   $border"
close $channel
puts "pad list: [llength $rows] pads written to $out_file"
