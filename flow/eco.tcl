# Timing ECO on the routed database

#
# The stage runs in rounds, one OpenROAD session each (flow/stages.mk runs
# them). Extraction rewrites the routed wires in memory: on the r10 routed
# database the wires written after extract_parasitics held 435,569 entries
# against 2,257,669 before it, and none of the router's 115,344 patches. An
# incremental route after extraction started from 422,510 router markers on
# the r08 build. So no session routes after it has extracted.
#  - Round 0 extracts the routed database, times it, and makes the edits.
#    It writes them, as the cells and nets that differ from the routed
#    database, to eco_round1.tcl, or passes the routed database on unchanged.
#  - Round N (1 or 2) reads the database as written, unextracted, applies
#    eco_roundN.tcl, destroys the wires of the nets that it touched, routes
#    them again incrementally and writes 5_eco. Then it extracts and times
#    the result; round 1 writes eco_round2.tcl if a pin is still over a
#    Liberty limit.

source [file join [file dirname [info script]] lib setup.tcl]
source [file join [file dirname [info script]] lib macro_pins.tcl]
set round_start [clock seconds]
set start [env_or ECO_START $round_start]
set round [env_or ECO_ROUND 0]
if {$round ni {0 1 2}} {
  utl::error FLW 104 "ECO round $round is not 0, 1 or 2."
}
set next_edits [file join $build_dir eco_round[expr {$round + 1}].tcl]
file delete -force $next_edits

set ::clock_tree_built 1
open_stage [expr {$round < 2 ? "5_route" : "5_eco"}]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time both corners on wires extracted as sign-off extracts them: the kit's
# rules, the technology LEF's cut resistances in place of the flow's
# estimates, and capacitance 12% up at the slow corner and down at the fast
set rcx_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set cut_resistances {}
set is_cut 0
set lef [open $tech_lef]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set is_cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set is_cut 1
  } elseif {$is_cut && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    dict set cut_resistances $layer $ohms
  }
}
close $lef
define_process_corner -ext_model_index 0 X
proc extract_routes {name} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  set text [read [open $spef]]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file join $::build_dir ${name}_$corner.spef]
    set channel [open $scaled w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $scaled
  }
}

# Count the failing endpoints, in the functional and the test modes, and the
# pins over their slew limit. The output pads' PAD pins are left out, since
# their Liberty limit lies below the board load that they are rated for.
set setup_margin 0.05
set hold_margin 0.04
# Hold below this floor on the extracted wires is repaired to the margin
# above, in the functional and the test modes. The route stage repairs hold
# on global-route estimates with 0.12 ns of margin, yet in run r10 sign-off
# read 7.6 ps at the fast corner at L3's B_DIN[4], and this stage's
# extraction 0.01 ns.
set hold_floor 0.03
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ![regexp {^\s*u_pad_\S+/pad\s} $line]} {
      incr count
    }
  }
  return $count
}
proc misses {{hold_limit 0}} {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 100000 -endpoint_path_count 1]]
  set_case_analysis 1 [get_ports test_mode]
  set test_hold [llength [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 100000 -endpoint_path_count 1]]
  set_case_analysis 0 [get_ports test_mode]
  return [list $setup $hold $test_hold [slew_misses]]
}

# List the pins over their Liberty slew or capacitance limit alone, leaving
# out the flow's own 1.0 ns slew limit and the pads
proc liberty_misses {} {
  set_max_transition 100 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_transition $::max_slew [current_design]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> name] && ![regexp {^(u_pad_|IO_BOND_)} $name]} {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Place of a cell pin, in microns
proc pin_location {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc report_slack {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Note each cell's master, place, orientation, status and dont-touch flag,
# and each signal net's type, dont-touch flag, cell pins and ports
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]
}
proc net_state {net} {
  list [$net getSigType] [$net isDoNotTouch] \
    [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] \
    [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc cell_states {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_state $net]
    }
  }
  return [list $cells $nets]
}

# Write the edits since a note as the cells and nets that differ from it.
# A cell's status is written as it is once the round's locks are lifted.
proc write_edits {before path} {
  lassign $before cells_before nets_before
  lassign [cell_states] cells_after nets_after
  set channel [open $path w]
  puts $channel "# ECO edits from round $::round of flow/eco.tcl, applied by the next round; generated, do not edit"
  set counts [dict create cells 0 removed_cells 0 nets 0 removed_nets 0]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      puts $channel [list eco_cell $name {*}$state]
      dict incr counts cells
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      puts $channel [list eco_remove_cell $name]
      dict incr counts removed_cells
    }
  }
  dict for {name state} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
      puts $channel [list eco_net $name {*}$state]
      dict incr counts nets
    }
  }
  dict for {name state} $nets_before {
    if {![dict exists $nets_after $name]} {
      puts $channel [list eco_remove_net $name]
      dict incr counts removed_nets
    }
  }
  close $channel
  utl::info FLW 105 "Edits written to $path: [dict get $counts cells] cells new or changed,\
    [dict get $counts removed_cells] removed, [dict get $counts nets] nets new or changed,\
    [dict get $counts removed_nets] removed."
}

# Connect or disconnect a cell pin, lifting the dont-touch flags of its cell
# and nets for the change, which the database otherwise refuses
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set flags [lmap object [list $inst {*}$nets] {$object isDoNotTouch}]
  foreach object [list $inst {*}$nets] {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object [list $inst {*}$nets] flag $flags {
    $object setDoNotTouch $flag
  }
}

# Apply the edits of a file to the database as read, and return the names of
# the nets whose wires they invalidate: the nets listed, and every net on a
# cell that is new, resized or moved.
proc apply_edits {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::edit_cells [dict create]
  set ::edit_nets [dict create]
  set ::removed_cells {}
  set ::removed_nets {}
  proc ::eco_cell {name args} {dict set ::edit_cells $name $args}
  proc ::eco_net {name args} {dict set ::edit_nets $name $args}
  proc ::eco_remove_cell {name} {lappend ::removed_cells $name}
  proc ::eco_remove_net {name} {lappend ::removed_nets $name}
  source $path

  # New nets first, so that cells and pins can join them
  dict for {name state} $::edit_nets {
    if {[$block findNet $name] eq "NULL"} {
      odb::dbNet_create $block $name
    }
  }

  # New, resized and moved cells
  set touched [dict create]
  dict for {name state} $::edit_cells {
    lassign $state master_name location orient status dont_touch
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 106 "ECO edit: no master $master_name for $name."
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        $inst setDoNotTouch 0
        if {![$inst swapMaster $master]} {
          utl::error FLW 107 "ECO edit: $name cannot take $master_name."
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }

  # Take every listed net's pins off it that it no longer has, then join the
  # pins that it gains
  dict for {name state} $::edit_nets {
    set net [$block findNet $name]
    dict set touched $name 1
    set wanted [dict create]
    foreach pin [lindex $state 2] {
      dict set wanted $pin 1
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $wanted [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
        rewire $iterm NULL
      }
    }
  }
  dict for {name state} $::edit_nets {
    set net [$block findNet $name]
    foreach pin [lindex $state 2] {
      lassign $pin inst_name mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 108 "ECO edit: net $name names a missing cell $inst_name."
      }
      set iterm [$inst findITerm $mterm]
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq $name} {
        continue
      }
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      rewire $iterm $net
    }
  }

  # Removed cells and nets
  foreach name $::removed_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
        rewire $iterm NULL
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach name $::removed_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      utl::error FLW 109 "ECO edit: removed net $name still has pins."
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }

  # Supply pins of the new cells, then the type and flags of the listed nets
  # and cells
  global_connect
  dict for {name state} $::edit_nets {
    set net [$block findNet $name]
    $net setSigType [lindex $state 0]
    $net setDoNotTouch [lindex $state 1]
  }
  dict for {name state} $::edit_cells {
    [$block findInst $name] setDoNotTouch [lindex $state 4]
  }

  # Every listed cell and net must now be as the edit session left it
  set mismatches 0
  dict for {name state} $::edit_cells {
    if {[cell_state [$block findInst $name]] ne $state} {
      utl::warn FLW 110 "ECO edit: cell $name is [cell_state [$block findInst $name]], not $state."
      incr mismatches
    }
  }
  dict for {name state} $::edit_nets {
    if {[net_state [$block findNet $name]] ne $state} {
      utl::warn FLW 111 "ECO edit: net $name is [net_state [$block findNet $name]], not $state."
      incr mismatches
    }
  }
  if {$mismatches > 0} {
    utl::error FLW 112 "ECO edit: $mismatches cells or nets differ from the edit session."
  }
  utl::info FLW 113 "Applied $path: [dict size $::edit_cells] cells, [dict size $::edit_nets] nets,\
    [llength $::removed_cells] cells and [llength $::removed_nets] nets removed."

  # The nets of the listed cells, found again after the edits
  dict for {name state} $::edit_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

# Count the markers in a router report
proc router_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Route the touched nets again: destroy their wires, route them globally in
# the incremental session that the caller opened before the edits, then in
# detail. The detailed router keeps every other net's wires.
proc route_again {touched} {
  set block [ord::get_db_block]
  set round_start [clock seconds]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 95 "[llength $touched] nets touched, $destroyed of them with wires destroyed; the other nets keep theirs."

  set report [file join $::build_dir 5_eco_drc.rpt]
  file delete -force $report
  global_route -end_incremental -congestion_report_file [file join $::build_dir congestion_eco.rpt]
  detailed_route -output_drc $report -verbose 1
  utl::info FLW 97 [format "Route: %d router markers, %d s." \
    [router_markers $report] [expr {[clock seconds] - $round_start}]]

  # Repair the antennas that the new routes break
  for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $report -verbose 1
  }
  check_antennas -report_file [file join $::build_dir antenna_eco.rpt]
  utl::info FLW 98 [format "Routing round done in %d s, %d router markers." \
    [expr {[clock seconds] - $round_start}] [router_markers $report]]
}

# Hold every placed cell, so that legalizing moves only new and resized ones
# Hold every placed cell, so that legalizing moves only new and resized
# ones; a cell that was locked before keeps its lock afterwards
proc lock_placed {} {
  set ::eco_locked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set ::eco_locked [$inst getName] 1
    }
  }
}
proc unlock_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The state of every cell and signal net, one sorted line each. The edit
# session writes it beside its edits, and the routing round compares the
# database with it after applying them, so that an edit that the file
# lost, or a change outside the listed cells and nets, stops the round.
proc design_state {} {
  lassign [cell_states] cells nets
  set lines {}
  dict for {name state} $cells {
    lappend lines [list cell $name {*}$state]
  }
  dict for {name state} $nets {
    lappend lines [list net $name {*}$state]
  }
  return [lsort $lines]
}
proc write_design_state {path} {
  set channel [open $path w]
  puts -nonewline $channel [join [design_state] "\n"]
  close $channel
}
proc check_design_state {path} {
  if {![file exists $path]} {
    utl::error FLW 117 "ECO edit: no design state in $path."
  }
  set channel [open $path]
  set wanted [split [read $channel] "\n"]
  close $channel
  set found [design_state]
  if {$wanted eq $found} {
    utl::info FLW 118 "Design state after the edits equals the edit session's: [llength $found] cells and nets."
    return
  }
  set only_wanted [dict create]
  foreach line $wanted {
    dict set only_wanted $line 1
  }
  set only_found {}
  foreach line $found {
    if {[dict exists $only_wanted $line]} {
      dict unset only_wanted $line
    } else {
      lappend only_found $line
    }
  }
  foreach line [lrange [dict keys $only_wanted] 0 4] {
    utl::warn FLW 119 "ECO edit: the edit session had: $line"
  }
  foreach line [lrange $only_found 0 4] {
    utl::warn FLW 119 "ECO edit: the database has: $line"
  }
  utl::error FLW 117 "ECO edit: [dict size $only_wanted] lines of the design state differ from the edit session's ($path)."
}

# List the gate pins whose cumulative antenna ratio on some layer exceeds
# the given share of its limit, from check_antennas' report of every net.
# OpenROAD's checker credits a driver whose diffusion joins only through a
# higher metal and leaves out some via area, so in run r35 it read 199.5
# and 177.1 of 200 on two nets that the stricter copy of the kit's deck
# marked at 200.7 and 213.0. A diode beside each such pin holds both.
# Clock nets are left out, so that no diode loads the balanced tree.
proc antenna_near_pins {share} {
  global build_dir
  set report [file join $build_dir eco_antenna.rpt]
  check_antennas -verbose -report_file $report
  set found [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (\S+)} $line - net]} {
      set clock [expr {[[ord::get_db_block] findNet $net] ne "NULL"
        && [[[ord::get_db_block] findNet $net] getSigType] eq "CLOCK"}]
      continue
    }
    if {[regexp {^Pin: +(\S+)} $line - pin]} {
      set ratio ""
      continue
    }
    if {[regexp {^Cumulative area ratio: +([0-9.]+)} $line - value]} {
      set ratio $value
      continue
    }
    if {$ratio ne "" && [regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)} $line - limit]} {
      if {!$clock && $limit > 0 && $ratio > $share * $limit} {
        dict set found $pin $net
      }
      set ratio ""
    }
  }
  close $file
  file delete $report
  return $found
}

# Time the extracted wires, and pass the database on or make the edits
proc round_zero {} {
  global block setup_margin hold_margin hold_floor build_dir next_edits

  # Read the antenna ratios before extraction rewrites the wires
  set antenna_pins [antenna_near_pins 0.8]
  utl::info FLW 135 "[dict size $antenna_pins] gate pins over 80% of an antenna limit."
  extract_routes 5_route
  report_slack
  report_macro_pins
  lassign [misses] setup_misses hold_misses test_misses slew_misses
  lassign [misses $hold_floor] - hold_near test_near
  set routed_liberty_misses [llength [liberty_misses]]

  # Find the clk register pins that a soft-output register drives, directly or
  # through buffers, which are scan inputs. The divider's branch brings clk_div2 to the clk
  # registers' arrival, and the flow's repairs do not time clk_div2 paths, so
  # sign-off found -0.013 ns of hold at the fast corner into stage_sos's scan
  # input on the r08 build. Each such pin gets a delay cell.
  set ::registers [dict create]
  foreach cell [get_cells [all_registers]] {
    dict set ::registers [get_full_name $cell] 1
  }
  set divided_registers [lmap cell [get_cells [all_registers -clock clk_div2]] {get_full_name $cell}]
  proc register_loads {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $::registers [get_full_name $cell]]} {
        lappend found [get_full_name $pin]
      } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend found {*}[register_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      }
    }
    return $found
  }
  set divided_loads {}
  foreach name $divided_registers {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [register_loads [get_nets -of_objects $outputs]] {
      if {[get_full_name [get_cells -of_objects [get_pins $pin]]] ni $divided_registers} {
        lappend divided_loads $pin
      }
    }
  }
  utl::info FLW 99 "[llength $divided_loads] clk register pins driven by the soft-output registers: [join $divided_loads {, }]"

  # Find the clock stage's delay cell ahead of the out_clk pad
  set out_clk_net [get_nets -of_objects [get_pins u_pad_out_clk.u_cell/c2p]]
  set out_clk_driver [get_pins -of_objects $out_clk_net -filter "direction == output"]
  set out_clk_cell [$block findInst [get_full_name [get_cells -of_objects $out_clk_driver]]]
  set out_clk_master [[$out_clk_cell getMaster] getName]
  if {$out_clk_master ni {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}} {
    utl::error FLW 102 "The out_clk pad is driven by [$out_clk_cell getName] ($out_clk_master), not by the clock stage's delay cell."
  }
  utl::info FLW 90 "Routed: $setup_misses setup, $hold_misses hold and $test_misses test-mode hold endpoints miss, $slew_misses pins over their slew limit, $routed_liberty_misses over a Liberty limit."
  utl::info FLW 116 "Routed: $hold_near hold and $test_near test-mode hold endpoints under $hold_floor ns."

  # Repair only where timing or a Liberty limit is missed. The flow's own 1.0 ns
  # slew limit keeps the estimates of the earlier stages honest, and rerouting
  # every net for it alone cost 9 setup endpoints (-0.07 ns) on the r08 build,
  # which had met setup and hold before.
  set out_clk_long [expr {$out_clk_master eq "sg13g2_dlygate4sd3_1"}]
  if {$setup_misses + $hold_near + $test_near + $routed_liberty_misses + [llength $divided_loads] + $out_clk_long
      + [dict size $antenna_pins] == 0} {
    # Pass the routed database on as it was read
    # Date the copies now, since make compares them with the stage's stamp
    foreach suffix {odb png} {
      set copy [file join $build_dir 5_eco.$suffix]
      file copy -force [file join $build_dir 5_route.$suffix] $copy
      file mtime $copy [clock seconds]
    }
    return
  }

  set before [cell_states]
  lock_placed
  global_route -start_incremental

  # Put a diode beside each gate pin found near an antenna limit
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  dict for {pin net_name} $antenna_pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    rewire [$diode findITerm A] [$block findNet $net_name]
    incr index
  }

  # Delay the scan inputs found above
  foreach name $divided_loads {
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    set_dont_touch [insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name ${plain}_delay -net_name ${plain}_delayed]
  }

  # Shorten the delay cell ahead of the out_clk pad. With the divider's
  # buffers of the clock stage, the sg13g2_dlygate4sd3_1 there put out_clk at
  # the pad's core input 3.527 ns after the clk pad at the slow corner in run
  # r09, over the 3.5 ns insertion target. sg13g2_dlygate4sd2_1 gives
  # 3.208 ns on the same parasitics, and the host's setup on the soft outputs
  # goes from +0.604 ns to +0.310 ns, while their hold only grows.
  if {$out_clk_long} {
    $out_clk_cell setDoNotTouch 0
    $out_clk_cell swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
    $out_clk_cell setDoNotTouch 1
    utl::info FLW 103 "[$out_clk_cell getName] ahead of the out_clk pad is now sg13g2_dlygate4sd2_1."
  }

  # Repair on the extracted wires, where anything is missed
  if {$setup_misses + $hold_misses + $test_misses + $routed_liberty_misses > 0} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_case_analysis 1 [get_ports test_mode]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_case_analysis 0 [get_ports test_mode]
  } elseif {$hold_near + $test_near > 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_case_analysis 1 [get_ports test_mode]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_case_analysis 0 [get_ports test_mode]
  }

  # Legalize only the new and resized cells. A resized cell keeps its lock,
  # and would overlap its neighbours, so it is freed first.
  set cells_before [lindex $before 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_locked $name]
        && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  unlock_placed
  write_edits $before $next_edits
  write_design_state [file rootname $next_edits].state
}

# Buffer each pin that is still over its Liberty limit on the new wires.
# The repair reads global-route estimates, so a long wire round a macro (a
# hold delay cell north of TRAIN driving a pin on its south edge) can come
# out over the SRAM's 0.595 ns input slew or 64 fF output load. A buffer
# beside the SRAM pin takes the wire off it.
proc limit_buffers {names} {
  global block next_edits
  utl::info FLW 93 "Over a Liberty limit after the ECO: [join $names {, }]"
  set before [cell_states]
  lock_placed
  set index 0
  foreach name $names {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [pin_location $name] x y
    if {[get_property $pin direction] eq "output"} {
      set loads [get_pins -of_objects $net -filter "direction==input"]
    } else {
      set loads $pin
    }
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 -buffer_name limit_buffer_$index \
      -net_name limit_net_$index -location [list $x $y]
    incr index
  }
  global_connect
  detailed_placement
  unlock_placed
  write_edits $before $next_edits
  write_design_state [file rootname $next_edits].state
}

# Apply the edits of the round before, route the touched nets, write the
# database, and time it on extracted wires
proc edit_round {} {
  global round build_dir
  set edits [file join $build_dir eco_round$round.tcl]
  if {![file exists $edits]} {
    utl::error FLW 114 "ECO round $round has no edits in $edits."
  }
  global_route -start_incremental
  set touched [apply_edits $edits]
  check_design_state [file rootname $edits].state
  route_again $touched
  set near [dict size [antenna_near_pins 0.8]]
  utl::info FLW 136 "After the routing round: [check_antennas] antenna violations, $near gate pins over 80% of a limit."

  # Write the database before extracting, which rewrites the wires
  save_stage 5_eco {Nets/Power Nets/Ground}
  extract_routes 5_eco
  report_slack
  lassign [misses] setup_misses hold_misses test_misses slew_misses
  set liberty_misses [liberty_misses]
  utl::info FLW 92 "After ECO round $round: $setup_misses setup, $hold_misses hold and $test_misses test-mode hold endpoints miss, $slew_misses pins over their slew limit, [llength $liberty_misses] over a Liberty limit."
  if {$round == 1 && [llength $liberty_misses] > 0} {
    limit_buffers $liberty_misses
  }
}

if {$round == 0} {
  round_zero
} else {
  edit_round
}
if {[file exists $next_edits]} {
  utl::info FLW 115 "ECO round $round done after [expr {[clock seconds] - $round_start}] s; round [expr {$round + 1}] applies $next_edits."
  exit
}

# Report
report_macro_pins
set report [file join $build_dir 5_eco.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
stage_done eco $start
