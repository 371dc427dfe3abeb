# Floorplan and scan targets

source [file join [file dirname [info script]] lib setup.tcl]

set placed_odb [env_or CHECK_ODB [file join $build_dir 3_place.odb]]
set floorplan_odb [env_or CHECK_FLOORPLAN_ODB [file join $build_dir 2_1_floorplan.odb]]
set passed 0
set failed 0
set listed_misses 0

# Read the misses that signoff/pending lists for this check, under keys
# floorplan-NAME with the check's name in dashes
set pending_file signoff/pending
set pending_keys {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan-\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}
set missed_keys {}

proc check {name ok detail} {
  set key floorplan-[string map {" " -} $name]
  if {$ok} {
    incr ::passed
    puts "pass: $name ($detail)"
  } elseif {$key in $::pending_keys} {
    incr ::listed_misses
    lappend ::missed_keys $key
    puts "MISS: $name ($detail), listed in $::pending_file as $key"
  } else {
    incr ::failed
    puts "FAIL: $name ($detail)"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Give the share of a database's core that its macros and cells take, in percent
proc core_utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
  odb::dbDatabase_destroy $db
  return $utilization
}

# Starting utilization on the synthesized netlist, as the outline was sized at the freeze
set utilization [core_utilization $floorplan_odb]
check "starting utilization" [expr {$utilization >= 51.0 && $utilization <= 53.0}] \
  [format "%.1f%% of the core, target 52%% within a point" $utilization]

# Report the utilization once the scan flops are in, which the target does not cover
set scan_odb [file join [file dirname $floorplan_odb] 2_2_scan.odb]
if {[file exists $scan_odb]} {
  puts [format "info: utilization with the scan flops %.1f%%" [core_utilization $scan_odb]]
} else {
  puts "info: no scan database at $scan_odb, so the utilization with the scan flops is not reported"
}

# The placed design
read_db $placed_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# The outline as the specification's floorplan section states it
set stated_die {0.0 0.0 3306.0 2000.0}
set stated_core {390.24 442.26 2916.00 1561.14}
foreach {name box stated} [list die $die $stated_die core $core $stated_core] {
  set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set equal 1
  foreach value $found target $stated {
    if {abs($value - $target) > 0.001} {
      set equal 0
    }
  }
  check "stated $name outline" $equal "[format {%.2f %.2f %.2f %.2f} {*}$found] um, stated [format {%.2f %.2f %.2f %.2f} {*}$stated] um"
}

# Core rows fill a rectangle
set rows_low [$core yMax]
set rows_high [$core yMin]
set rows_outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_low [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    incr rows_outside
  }
}
check "rectangular core" [expr {$rows_low == [$core yMin] && $rows_high == [$core yMax] && $rows_outside == 0}] \
  [format "rows span %.2f to %.2f um in y, %d outside" [microns $rows_low] [microns $rows_high] $rows_outside]

# Every cell placed and legal
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check "all instances placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check "supply pins connected" [expr {$open_supplies == 0}] "$open_supplies open"

# Pad order, north to south on the sides and west to east on the edges
set pinout {
  west {u_sup_w0_vdd u_pad_adc_data_11 u_pad_adc_data_10 u_pad_adc_data_9 u_pad_adc_data_8
    u_pad_adc_data_7 u_pad_adc_data_6 u_pad_adc_clk u_pad_adc_ovr u_pad_adc_data_5
    u_pad_adc_data_4 u_pad_adc_data_3 u_pad_adc_data_2 u_pad_adc_data_1 u_pad_adc_data_0
    u_sup_w15_vss}
  east {u_sup_e0_iovdd u_sup_e1_iovss u_pad_out_data_7 u_pad_out_data_6 u_pad_out_data_5
    u_pad_out_data_4 u_pad_out_valid u_pad_out_clk u_pad_out_sos u_pad_out_data_3
    u_pad_out_data_2 u_pad_out_data_1 u_pad_out_data_0 u_sup_e13_iovdd u_sup_e14_iovss
    u_sup_e15_vss}
  south {u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_en u_pad_test_mode
    u_pad_rst_n u_pad_clk u_sup_s7_vdd u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
    u_pad_spi_miso u_pad_irq u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2}
  north {u_sup_n0_vdd u_sup_n1_vss u_sup_n2_iovdd u_sup_n3_iovss u_sup_n4_vdd u_sup_n5_vss
    u_sup_n6_iovdd u_sup_n7_iovss u_sup_n8_vdd u_sup_n9_vss u_sup_n10_iovdd u_sup_n11_iovss
    u_sup_n12_vdd u_sup_n13_vss u_sup_n14_iovdd u_sup_n15_iovss}
}

# Name each pad by its own instance or by the wrapper around it
proc pad_name {inst} {
  return [regsub {[./]u_cell$} [$inst getName] {}]
}

proc side_of {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set width [$die dx]
  set height [$die dy]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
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

set found [dict create west {} east {} south {} north {}]
set pad_types {INPUT OUTPUT INOUT POWER}
set corners 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_Corner"} {
    incr corners
  }
  if {[$master isPad] && [string map {PAD_ ""} [$master getType]] in $pad_types} {
    set box [$inst getBBox]
    set side [side_of $inst]
    set key [expr {$side in {west east} ? -[$box yMin] : [$box xMin]}]
    dict lappend found $side [list [pad_name $inst] $key]
  }
}
check "pad ring corners" [expr {$corners == 4}] "$corners corner cells"
dict for {side expected} $pinout {
  set order [lmap pad [lsort -integer -index 1 [dict get $found $side]] {lindex $pad 0}]
  set expected [list {*}$expected]
  check "$side pads in order" [expr {$order eq $expected}] \
    [expr {$order eq $expected ? "[llength $order] pads" : "found [join $order { }]"}]
}

# Supply pad names give their side and position
set misnamed {}
dict for {side pads} $found {
  set order [lmap pad [lsort -integer -index 1 $pads] {lindex $pad 0}]
  set position 0
  foreach name $order {
    if {[regexp {^u_sup_([nesw])([0-9]+)_} $name -> letter index]} {
      if {$letter ne [string index $side 0] || $index != $position} {
        lappend misnamed $name
      }
    }
    incr position
  }
}
check "supply pads at their named places" [expr {[llength $misnamed] == 0}] \
  [expr {[llength $misnamed] ? "misplaced: $misnamed" : "24 supply pads"}]

# Bond pads over every pad
set bond_pads 0
foreach inst [$block getInsts] {
  if {[string match bondpad_* [[$inst getMaster] getName]]} {
    incr bond_pads
  }
}
check "bond pads" [expr {$bond_pads == 64}] "$bond_pads of 64"

# Macro rows, orientation and the side their pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    dict incr sums west [expr {[$pin xMin] == [$box xMin]}]
    dict incr sums east [expr {[$pin xMax] == [$box xMax]}]
    dict incr sums south [expr {[$pin yMin] == [$box yMin]}]
    dict incr sums north [expr {[$pin yMax] == [$box yMax]}]
  }
  set best west
  dict for {side count} $sums {
    if {$count > [dict get $sums $best]} {
      set best $side
    }
  }
  return $best
}

set macros {
  u_core.u_tree.u_l3.u_ram.u_macro     north R0 south
  u_core.u_tree.u_l5.u_ram.u_macro     north R0 south
  u_core.u_eq.u_tape.u_macro           north R0 south
  u_core.u_tree.u_l4.u_ram.u_macro     south MX north
  u_core.u_eq.u_hist.u_macro           south MX north
  u_core.u_eq.u_tapo.u_macro           south MX north
  u_core.u_fmt.u_outbuf.u_macro        east  R90 east
}
set row_boxes [dict create north {} south {}]
foreach {name row orientation facing} $macros {
  set inst [lookup_instance $name]
  if {$inst eq "NULL"} {
    check "$name present" 0 "not in the design"
    continue
  }
  set box [$inst getBBox]
  set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : $row eq "south" ? [$box yMin] == [$core yMin] : 1}]
  set side [pin_side $inst]
  check "$name" [expr {[$inst getOrient] eq $orientation && $side eq $facing && $flush
    && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getOrient], pins face $side, [expr {$flush ? "flush" : "not flush"}] with the core edge"
  if {$row in {north south}} {
    dict lappend row_boxes $row [list $name [$box xMin] [$box xMax]]
  }
}

# Rows run L3, L5, TAPE and L4, HIST, TAPO west to east, with the clock channel and gaps
foreach row {north south} names {{u_l3 u_l5 u_tape} {u_l4 u_hist u_tapo}} {
  set sorted [lsort -integer -index 1 [dict get $row_boxes $row]]
  set order {}
  foreach macro $sorted {
    regexp {u_(l3|l4|l5|hist|tape|tapo)[./]} [lindex $macro 0] -> unit
    lappend order u_$unit
  }
  check "$row row order" [expr {$order eq $names}] "$order"
  set gaps {}
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    lappend gaps [microns [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 2]}]]
  }
  set narrow 0
  foreach gap $gaps {
    if {$gap < 40.0} {
      incr narrow
    }
  }
  check "$row row gaps of 40 um or more" [expr {[llength $gaps] == 2 && $narrow == 0}] \
    [join [lmap gap $gaps {format %.1f $gap}] ", "]
  if {$row eq "south" && [llength $gaps] == 2} {
    set channel [lindex $gaps 0]
    check "clock channel between L4 and HIST" [expr {$channel >= 90.0 && $channel <= 110.0}] \
      [format "%.1f um" $channel]
  }
}

# OUTBUF east of both rows' ends
set outbuf [lookup_instance u_core.u_fmt.u_outbuf.u_macro]
if {$outbuf ne "NULL"} {
  set row_end 0
  foreach row {north south} {
    foreach macro [dict get $row_boxes $row] {
      set row_end [expr {max($row_end, [lindex $macro 2])}]
    }
  }
  check "OUTBUF east of the rows" [expr {[[$outbuf getBBox] xMin] - $row_end >= 40000}] \
    [format "%.1f um beyond the rows" [microns [expr {[[$outbuf getBBox] xMin] - $row_end}]]]
}

# Clock, reset and SPI pads face the channel
set clock_pad [lookup_instance u_pad_clk.u_cell]
if {[llength [dict get $row_boxes south]] == 3 && $clock_pad ne "NULL"} {
  set sorted [lsort -integer -index 1 [dict get $row_boxes south]]
  set channel_x0 [lindex $sorted 0 2]
  set channel_x1 [lindex $sorted 1 1]
  set pad_box [$clock_pad getBBox]
  set pad_center [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  check "clk pad opposite the channel" [expr {$pad_center > $channel_x0 && $pad_center < $channel_x1}] \
    [format "pad at %.1f um, channel %.1f to %.1f um" [microns $pad_center] [microns $channel_x0] [microns $channel_x1]]
}

# Keep-outs: no cell in a macro's halo, and a density cap in each gap of a row
set halo 10.0
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo * 1000 + 1 && [$box xMin] < [$macro xMax] + $halo * 1000 - 1
        && [$box yMax] > [$macro yMin] - $halo * 1000 + 1 && [$box yMin] < [$macro yMax] + $halo * 1000 - 1} {
      incr intruders
      break
    }
  }
}
check "macro halos of $halo um" [expr {$intruders == 0}] "$intruders cells inside"

set capped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50} {
    incr capped
  }
}
check "density caps in the row gaps" [expr {$capped == 4}] "$capped partial blockages"

# Scan chains from the scan_in pads to the scan_out pads
proc pad_iterm {name pin} {
  set inst [lookup_instance $name.u_cell]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin]
}

# Tell whether a net reaches another through repair buffers
proc reaches {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq $target} {
        return 1
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return 0
}

# Find the flop whose scan input a net reaches, through repair buffers
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 3} {incr chain} {
  set iterm [pad_iterm u_pad_scan_in_$chain p2c]
  set end [pad_iterm u_pad_scan_out_$chain c2p]
  if {$iterm eq "NULL" || $end eq "NULL" || [$iterm getNet] eq "NULL"} {
    check "chain $chain" 0 "scan pads missing"
    continue
  }
  set net [$iterm getNet]
  set length 0
  set first ""
  set last ""
  set reached 0
  while {$length <= $scan_flops} {
    if {[reaches $net [$end getNet]]} {
      set reached 1
      break
    }
    set next [next_scan_flop $net]
    if {$next eq "NULL"} {
      break
    }
    if {$first eq ""} {
      set first $next
    }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set stage1_end [expr {$first ne "" && ([regexp {[./]stage1(\$|$)} [$first getName]]
    || [regexp {[./]stage1(\$|$)} [$last getName]])}]
  check "chain $chain" [expr {$reached && $length > 0 && !$stage1_end}] \
    "$length flops[expr {$reached ? "" : ", does not reach scan_out\[$chain\]"}][expr {$stage1_end ? ", ends on a synchronizer first stage" : ""}]"
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == 3} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check "chains balanced" [expr {$spread <= 1}] "lengths [join $lengths {, }]"
}
check "every scan flop on a chain" [expr {$chained == $scan_flops && $scan_flops > 0}] \
  "$chained of $scan_flops"

# Routing layers of the flow and the grid
proc layer_number {name} {
  return [[[[ord::get_db_block] getTech] findLayer $name] getRoutingLevel]
}
set layer_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $low] < [layer_number Metal1] || [layer_number $high] > [layer_number TopMetal2]} {
    set layer_ok 0
  }
}
check "signal and clock layers within Metal1 to TopMetal2" $layer_ok "$signal_layers, clock $clock_layers"

set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] in {STRIPE RING}} {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $strap_layers} {
            lappend strap_layers $layer
          }
        }
      }
    }
  }
}
set grid_layers [lsort $strap_layers]
check "grid on Metal5, TopMetal1 and TopMetal2" [expr {$grid_layers eq [lsort {Metal5 TopMetal1 TopMetal2}]}] \
  [join $grid_layers ", "]

# Macros obstruct Metal1 to Metal4 and nothing above
set obstruction_ok 1
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
    if {[lsort $layers] ne [lsort {Metal1 Metal2 Metal3 Metal4}]} {
      set obstruction_ok 0
    }
  }
}
check "SRAMs block Metal1 to Metal4" $obstruction_ok [join $masters ", "]

# TopMetal2 lines wider than 5 um keep 5 um from a neighbour they run beside for over 50 um
set all_boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend all_boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set spacing_errors 0
set count [llength $all_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $all_boxes $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $all_boxes $j] net_b bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= 5000 && min($bx1 - $bx0, $by1 - $by0) <= 5000} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_y >= 0 && $gap_x < 0 && $gap_y < 5000 && -$gap_x > 50000} {
      incr spacing_errors
    } elseif {$gap_x >= 0 && $gap_y < 0 && $gap_x < 5000 && -$gap_y > 50000} {
      incr spacing_errors
    }
  }
}
check "TopMetal2 wide-line spacing" [expr {$spacing_errors == 0}] \
  "$spacing_errors pairs closer than 5 um over $count lines"

# Pad list against the placed ring
set pad_list_file [env_or CHECK_PAD_LIST [file normalize [file join [file dirname [info script]] .. doc pad_list.rst]]]
set listed {}
set list_error ""
if {[catch {open $pad_list_file r} channel]} {
  set list_error "cannot read $pad_list_file"
} else {
  set lines [split [read $channel] "\n"]
  close $channel
  set borders [lsearch -all -regexp $lines {^ *=+( +=+)+ *$}]
  if {[llength $borders] != 3} {
    set list_error "[llength $borders] table borders in $pad_list_file, expected 3"
  } else {
    # Cut each line at the columns of the border
    set spans [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]
    set columns [llength $spans]
    set rows {}
    for {set index [expr {[lindex $borders 0] + 1}]} {$index < [lindex $borders 2]} {incr index} {
      set line [lindex $lines $index]
      if {$index == [lindex $borders 1] || [string trim $line] eq ""} {
        continue
      }
      set fields {}
      for {set column 0} {$column < $columns} {incr column} {
        set start [lindex $spans $column 0]
        set end [expr {$column == $columns - 1 ? "end" : [lindex $spans [expr {$column + 1}] 0] - 1}]
        lappend fields [string trim [string range $line $start $end]]
      }
      lappend rows $fields
    }
    set header {Side Position Instance Cell {Signal or supply} Direction {Drive or domain} {Bond pad x (um)} {Bond pad y (um)}}
    if {[lindex $rows 0] ne $header} {
      set list_error "header reads [lindex $rows 0]"
    } else {
      set listed [lrange $rows 1 end]
    }
  }
}

# Read the same fields from the ring, in ring order
set ring [dict create west {} east {} south {} north {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    set box [$inst getBBox]
    set side [side_of $inst]
    dict lappend ring $side [list [expr {$side in {west east} ? -[$box yMin] : [$box xMin]}] $inst]
  }
}
set placed {}
foreach side {west east south north} {
  set position 0
  foreach entry [lsort -integer -index 0 [dict get $ring $side]] {
    set inst [lindex $entry 1]
    incr position
    set signal "no bond pad"
    set centre {}
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond ne "NULL" && [$bond findITerm pad] ne "NULL" && [[$bond findITerm pad] getNet] ne "NULL"} {
      set net [[$bond findITerm pad] getNet]
      set ports [$net getBTerms]
      set signal [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : [$net getName]}]
      set bond_box [$bond getBBox]
      set centre [list [microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]] \
        [microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]]
    }
    lappend placed [list $side $position [$inst getName] [[$inst getMaster] getName] $signal $centre]
  }
}

# Compare row by row: side, position, instance, cell, signal and bond pad centre
set differences {}
for {set index 0} {$index < max([llength $listed], [llength $placed])} {incr index} {
  set row [lindex $listed $index]
  set pad [lindex $placed $index]
  set equal [expr {[lrange $row 0 4] eq [lrange $pad 0 4]}]
  if {$equal} {
    foreach value [lrange $row 7 8] target [lindex $pad 5] {
      if {![string is double -strict $value] || ![string is double -strict $target] || abs($value - $target) > 0.005} {
        set equal 0
      }
    }
  }
  if {!$equal} {
    lappend differences "row [expr {$index + 1}] lists {[lrange $row 0 4]} at ([join [lrange $row 7 8] {, }]),\
      ring has {[lrange $pad 0 4]} at ([join [lmap value [lindex $pad 5] {format %.2f $value}] {, }])"
  }
}
if {$list_error ne ""} {
  check "pad list" 0 $list_error
} else {
  check "pad list matches the ring" [expr {[llength $differences] == 0}] \
    [expr {[llength $differences] ? "[llength $differences] of [llength $placed] rows differ: [join [lrange $differences 0 2] {; }]" \
      : "[llength $listed] rows of $pad_list_file"}]
}

# A listed miss that no longer fails must leave the list
foreach key $pending_keys {
  if {$key ni $missed_keys} {
    check "pending row $key still fails" 0 "nothing fails under it, so remove it from $pending_file"
  }
}

puts "$passed passed, $listed_misses listed misses, $failed failed"
if {$failed > 0} {
  exit 1
}
