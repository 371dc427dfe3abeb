# Timing ECO on the routed database

source [file join [file dirname [info script]] lib setup.tcl]
source [file join [file dirname [info script]] lib macro_pins.tcl]
set start [clock seconds]

set ::clock_tree_built 1
open_stage 5_route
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
set hold_margin 0.03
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
proc misses {} {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set_case_analysis 1 [get_ports test_mode]
  set test_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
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

# Note each cell's master and place, and each signal net's pins
proc cell_states {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return [list $cells $nets]
}

# Name the nets whose pins changed since a note, and those of the cells that
# are new, resized or moved. Repair moves such as unbuffering and pin swaps
# rewire nets without moving a cell, so the pins are compared too.
proc changed_nets {before} {
  lassign $before cells_before nets_before
  lassign [cell_states] cells_after nets_after
  set nets [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  return [list $cells $nets]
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

# Unroute every signal net and route again from the guides. Rerouting only
# the touched nets and those into the macros and pads (whose off-grid
# pin-access jogs the router reads back as diagonal wires, DRT-1010) left
# 422,510 router markers after the first pass in run r08, against 16,422 for
# a whole route, so the whole route stays. The touched nets are counted for
# the record.
proc route_again {touched} {
  set block [ord::get_db_block]
  set round_start [clock seconds]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 95 "[dict size $touched] nets touched; every signal net is routed again."

  # Route again
  set report [file join $::build_dir 5_eco_drc.rpt]
  file delete -force $report
  global_route -end_incremental -congestion_report_file [file join $::build_dir congestion_eco.rpt]
  detailed_route -output_drc $report -verbose 1
  utl::info FLW 97 [format "Route: %d router markers, %d s." \
    [router_markers $report] [expr {[clock seconds] - $round_start}]]

  # Repair the antennas that the new routes break
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $report -verbose 1
  }
  check_antennas -report_file [file join $::build_dir antenna_eco.rpt]
  utl::info FLW 98 [format "Routing round done in %d s, %d router markers." \
    [expr {[clock seconds] - $round_start}] [router_markers $report]]
}

extract_routes 5_route
report_slack
report_macro_pins
lassign [misses] setup_misses hold_misses test_misses slew_misses
set routed_liberty_misses [llength [liberty_misses]]

# Find the clk register pins that a soft-output register drives, directly or
# through buffers, which are scan inputs. The divider's branch brings clk_div2 to the clk
# registers' arrival, and the flow's repairs do not time clk_div2 paths, so
# sign-off found -0.013 ns of hold at the fast corner into stage_sos's scan
# input on the r08 build. Each such pin gets a delay cell.
set registers [dict create]
foreach cell [get_cells [all_registers]] {
  dict set registers [get_full_name $cell] 1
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

# Repair only where timing or a Liberty limit is missed. The flow's own 1.0 ns
# slew limit keeps the estimates of the earlier stages honest, and rerouting
# every net for it alone cost 9 setup endpoints (-0.07 ns) on the r08 build,
# which had met setup and hold before.
set out_clk_long [expr {$out_clk_master eq "sg13g2_dlygate4sd3_1"}]
if {$setup_misses + $hold_misses + $test_misses + $routed_liberty_misses + [llength $divided_loads] + $out_clk_long > 0} {
  # Hold the placed cells where they are
  set before [cell_states]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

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
  }

  # Legalize only the new and resized cells. A resized cell keeps its lock,
  # and would overlap its neighbours, so it is freed first.
  set cells_before [lindex $before 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Count the new, resized and moved cells
  lassign [changed_nets $before] changed_cells touched
  utl::info FLW 91 "$changed_cells cells new, resized or moved."

  route_again $touched

  # Write the database before extracting, which drops the router's patches
  save_stage 5_eco {Nets/Power Nets/Ground}
  extract_routes 5_eco
  report_slack
  lassign [misses] setup_misses hold_misses test_misses slew_misses
  utl::info FLW 92 "After the ECO: $setup_misses setup, $hold_misses hold and $test_misses test-mode hold endpoints miss, $slew_misses pins over their slew limit."

  # Buffer each pin that is still over its Liberty limit on the new wires.
  # The repair above reads global-route estimates, so a long wire round a
  # macro (a hold delay cell north of TRAIN driving a pin on its south edge)
  # can come out over the SRAM's 0.595 ns input slew or 64 fF output load.
  # A buffer beside the SRAM pin takes the wire off it.
  set liberty_misses [liberty_misses]
  if {[llength $liberty_misses] > 0} {
    utl::info FLW 93 "Over a Liberty limit after the ECO: [join $liberty_misses {, }]"
    set before [cell_states]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    global_route -start_incremental
    set index 0
    foreach name $liberty_misses {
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
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    route_again [lindex [changed_nets $before] 1]
    save_stage 5_eco {Nets/Power Nets/Ground}
    extract_routes 5_eco
    report_slack
    lassign [misses] setup_misses hold_misses test_misses slew_misses
    utl::info FLW 94 "After $index limit buffers: $setup_misses setup, $hold_misses hold and $test_misses test-mode hold endpoints miss, [llength [liberty_misses]] pins over a Liberty limit."
  }
} else {
  # Pass the routed database on as it was read, with the router's patches
  # that extraction dropped from this session
  # Date the copies now, since make compares them with the stage's stamp
  foreach suffix {odb png} {
    set copy [file join $build_dir 5_eco.$suffix]
    file copy -force [file join $build_dir 5_route.$suffix] $copy
    file mtime $copy [clock seconds]
  }
}

# Report
report_macro_pins
set report [file join $build_dir 5_eco.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
stage_done eco $start
