# Clock trees and timing repair

source [file join [file dirname [info script]] lib setup.tcl]
source [file join [file dirname [info script]] lib macro_pins.tcl]
set start [clock seconds]

open_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the SRAM clock pins off the core clock. The tree builder would give
# them a macro tree of their own, balanced only coarsely against the flops,
# so they are hung on the register tree once it is built.
set core_clock [[[pad_cell u_pad_clk] findITerm p2c] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 50 "[llength $sram_clock_pins] SRAM clock pins taken off the core clock."

# Lay the trunk from the clk pad north through the channel between L4 and
# HIST, then east to the core's centre, with a buffer every 150 um
set trunk_step 150.0
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [[[pad_cell u_pad_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set north_run [expr {$centre_y - $pad_y}]
set east_run [expr {$centre_x - $pad_x}]
set trunk_length [expr {abs($north_run) + abs($east_run)}]
set trunk_count [expr {int(ceil($trunk_length / ($trunk_step * $dbu)))}]
set trunk_master [$db findMaster sg13g2_buf_16]
set trunk_sinks [lsearch -all -inline -not -exact [$core_clock getITerms] \
  [[pad_cell u_pad_clk] findITerm p2c]]
set net $core_clock
for {set index 1} {$index <= $trunk_count} {incr index} {
  set run [expr {$trunk_length * $index / $trunk_count}]
  if {$run <= abs($north_run)} {
    set x $pad_x
    set y [expr {$pad_y + $run}]
  } else {
    set x [expr {$pad_x + ($east_run < 0 ? -1 : 1) * ($run - abs($north_run))}]
    set y $centre_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
foreach iterm $trunk_sinks {
  $iterm disconnect
  $iterm connect $net
}
set trunk_net $net
utl::info FLW 51 "Trunk of $trunk_count buffers over [format %.0f [expr {$trunk_length / $dbu}]] um."
global_connect

# Find the nets behind the trunk's clock gates and muxes, which get trees of their own
set clock_nets [list [$trunk_net getName]]
set test_clock_pins {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    lappend test_clock_pins [iterm_name $iterm]
  }
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend clock_nets [[$output getNet] getName]
      }
    }
  }
}

# Build the trees below the trunk. The kit's fanout limit of 8 binds clock
# nets too, so a leaf takes at most 8 sinks.
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
utl::info FLW 52 "Clock trees built after [expr {[clock seconds] - $start}] s."

# Split each clock net over the kit's fanout limit into groups of loads,
# west to east, each behind a buffer at its centre. The tree builder can
# leave a small tree's root with one load for each cluster.
set max_fanout 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]) / $dbu}]
    set buffer [insert_buffer -load_pins [lmap load $members {get_pins [lindex $load 0]}] \
      -buffer_cell sg13g2_buf_8 -buffer_name [$net getName]_split -net_name [$net getName]_split \
      -location [list $x $y]]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
  }
  utl::info FLW 63 "Clock net [$net getName] split from [llength $loads] loads into $groups groups."
}

# Clock the divider flop from the clk pad through a branch of its own. On a
# leaf of the register tree it sees clk at about 2.7 ns, and the registers on
# clk_div2 another 1.7 ns later, over the 3.5 ns insertion target. The
# branch runs north from the pad to the divider's row and then east, with a
# buffer every 250 um, as the trunk does through the channel.
set divider_buffer [find_instance u_core.u_clkrst.u_div2_buf.u_cell]
set divider_net [[$divider_buffer findITerm A] getNet]
set clock_side $divider_buffer
set divider [[$divider_net getFirstOutput] getInst]
while {[string match sg13g2_buf_* [[$divider getMaster] getName]]} {
  set clock_side $divider
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set divider_clock [$divider findITerm CLK]
set pad_net [[[pad_cell u_pad_clk] findITerm p2c] getNet]
lassign [$divider_clock getAvgXY] found divider_x divider_y
set north_run [expr {$divider_y - $pad_y}]
set east_run [expr {$divider_x - $pad_x}]
set branch_length [expr {abs($north_run) + abs($east_run)}]
set branch_count [expr {int(ceil($branch_length / (250.0 * $dbu)))}]
set net $pad_net
for {set index 1} {$index <= $branch_count} {incr index} {
  set run [expr {$branch_length * ($index - 0.5) / $branch_count}]
  if {$run <= abs($north_run)} {
    set x $pad_x
    set y [expr {$pad_y + ($north_run < 0 ? -1 : 1) * $run}]
  } else {
    set x [expr {$pad_x + ($east_run < 0 ? -1 : 1) * ($run - abs($north_run))}]
    set y $divider_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_divider_buffer_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_divider_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
$divider_clock disconnect
$divider_clock connect $net
utl::info FLW 65 "Divider [$divider getName] on a branch of $branch_count buffers over [format %.0f [expr {$branch_length / $dbu}]] um from the clk pad."

# Leave the divider's output to the clock buffer alone. Its count and scan
# loads get a buffer of their own, which shortens the flop's clock-to-output.
set divider_output [$divider findITerm Q]
set data_loads {}
foreach iterm [[$divider_output getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_side} {
    lappend data_loads [get_pins [iterm_name $iterm]]
  }
}
lassign [$divider getLocation] x y
if {[llength $data_loads] > 0} {
  insert_buffer -load_pins $data_loads -buffer_cell sg13g2_buf_2 -buffer_name divider_data \
    -net_name divider_data -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Legalize the clock buffers
global_connect
detailed_placement

# Time with the propagated clocks from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max

# Give a pin's latest rising arrival, or the mean over a list of pins
proc arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the register tree's nets
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf*clk_trunk* [[$driver getInst] getName]]} {
    lappend tree_nets $net
  }
}

# List the sinks below a net, through the tree's buffers and the buffers that
# split nets over the fanout limit
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]] || [string match *_split* [$inst getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Move a pin to the register tree net within reach whose driver's arrival
# lies closest to the target, skipping nets at the fanout limit
proc hang_on_tree {iterm target {reach 400.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_error 1e9
  foreach net $::tree_nets {
    if {$net eq [$iterm getNet] || [llength [$net getITerms]] > 8} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs([arrival [iterm_name $driver]] - $target) + 0.0002 * $distance}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 53 "No register tree net within $reach um of [iterm_name $iterm]."
  }
  $iterm disconnect
  $iterm connect $best
}

# Find the registers' clock pins of the core clock, ungated and behind each gate
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set ungated_pins {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[string match *clk_trunk* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend ungated_pins $pin
  }
}
set flop_mean [arrival $ungated_pins]
utl::info FLW 54 [format "Mean arrival at %d ungated flops %.3f ns at the slow corner." \
  [llength $ungated_pins] $flop_mean]

# Move each gate's clock input down the tree until its registers meet the
# ungated ones, since the tree builder clocks the gates early
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set gated_pins [lmap iterm [tree_sinks [[[$block findInst $gate_name] findITerm GCLK] getNet]] {
    iterm_name $iterm
  }]
  set offset [expr {[arrival $gated_pins] - [arrival $gate_name/CLK]}]
  hang_on_tree [[$block findInst $gate_name] findITerm CLK] [expr {$flop_mean - $offset}]
  utl::info FLW 56 [format "Gate %s: %d registers, %.3f ns behind its clock input" \
    $gate_name [llength $gated_pins] $offset]
}

# Move each test-mode clock mux's clk input down the tree in the same way,
# so that the ADC and SPI registers meet the others in the test modes. The
# offset below the mux is taken through its functional input. The soft-output
# mux stands at the east edge, where the tree within 400 um is too late for
# it, so the muxes look twice as far.
foreach pin $test_clock_pins {
  lassign [split $pin /] mux_name clock_input
  set mux [$block findInst $mux_name]
  set muxed_pins [lmap iterm [tree_sinks [[$mux findITerm X] getNet]] {iterm_name $iterm}]
  set functional_input [expr {$clock_input eq "A1" ? "A0" : "A1"}]
  set offset [expr {[arrival $muxed_pins] - [arrival $mux_name/$functional_input]}]
  hang_on_tree [$mux findITerm $clock_input] [expr {$flop_mean - $offset}] 800.0
  utl::info FLW 64 [format "Test clock mux %s: %d registers, %.3f ns behind its input" \
    $mux_name [llength $muxed_pins] $offset]
}

# Hang each SRAM clock pin about 0.3 ns ahead of the mean flop arrival, to
# give the read path time
set sram_lead 0.3
foreach iterm $sram_clock_pins {
  hang_on_tree $iterm [expr {$flop_mean - $sram_lead}]
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  utl::info FLW 55 [format "%s at %.3f ns" [iterm_name $iterm] [arrival [iterm_name $iterm]]]
}

# Bring the divider to 1.1 ns before the mean flop arrival, one buffer at a
# time. In scan shift its flop drives the out_clk port, so sign-off counts it
# among the port registers, whose clock may lie at most 1.2 ns from the mean;
# on the branch alone it came 1.49 ns early in run r08. Later still would
# take the clk_div2 registers, 1.34 ns behind it, towards the 3.5 ns target
# (3.36 ns with the divider at 2.02 ns in a trial of this stage).
set divider_name [get_full_name [get_cells -of_objects [get_pins [iterm_name $divider_clock]]]]
set divider_target [expr {$flop_mean - 1.1}]
for {set index 1} {$index <= 8 && [arrival $divider_name/CLK] < $divider_target} {incr index} {
  lassign [$divider getLocation] x y
  set buffer [insert_buffer -load_pins [get_pins $divider_name/CLK] -buffer_cell sg13g2_buf_2 \
    -buffer_name clk_divider_delay -net_name clk_divider_delayed \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
}
utl::info FLW 67 [format "Divider clock at %.3f ns after %d buffers, target %.3f ns" \
  [arrival $divider_name/CLK] [expr {$index - 1}] $divider_target]

# Delay the forwarded clock by one delay cell ahead of the out_clk pad. The
# soft outputs then gain about 0.9 ns of setup at the host for the same loss
# of hold, of which they have about 6 ns.
set out_clk_pin [get_pins u_pad_out_clk.u_cell/c2p]
set divider_buffer [find_instance u_core.u_clkrst.u_div2_buf.u_cell]
lassign [$divider_buffer getLocation] x y
set_dont_touch [insert_buffer -load_pins $out_clk_pin -buffer_cell sg13g2_dlygate4sd3_1 \
  -buffer_name out_clk_delay -net_name out_clk_delayed \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]

# Delay the data and scan inputs of the soft-output registers by three delay
# cells each. Their clock comes through the divider's branch, the inverter
# and the mux, and meets the clk registers that launch into them only within
# a few tenths of a nanosecond, so hold at the fast corner has no margin
# without the cells (1.4 ns with five cells, 2.5 ns of setup at the slow
# corner). The flow's own repairs leave these paths alone, because with two
# corners loaded their clock latency is wrong, and flow/soft_outputs.tcl
# times them. The cells are named without the register's brackets and dots,
# which the parasitics reader of the power analysis took for a net's name.
set soft_delay_cells 3
foreach register [get_cells [all_registers -clock clk_div2]] {
  set name [get_full_name $register]
  set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
  foreach pin {D SCD} {
    for {set index 1} {$index <= $soft_delay_cells} {incr index} {
      set_dont_touch [insert_buffer -load_pins [get_pins $name/$pin] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name ${plain}_${pin}_delay -net_name ${plain}_${pin}_delayed]
    }
  }
}

# Legalize the moved and added cells
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
utl::info FLW 57 "Tree balanced after [expr {[clock seconds] - $start}] s."

# Repair setup. The slow corner binds it.
repair_timing -setup -setup_margin 0.05
utl::info FLW 58 "Setup repaired after [expr {[clock seconds] - $start}] s."

# Sum the area of the standard cells
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Repair hold with a margin. The fast corner binds flop to flop, the slow
# corner the SRAMs' data inputs, whose hold reaches 1.03 ns on B_DIN.
set area_before [cell_area]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
set area_after [cell_area]
utl::info FLW 59 [format "Hold repair added %d cells, %.0f um2, %.2f%% of the cell area." \
  $hold_cells [expr {$area_after - $area_before}] \
  [expr {100 * ($area_after - $area_before) / $area_after}]]
utl::info FLW 60 "Hold repaired after [expr {[clock seconds] - $start}] s."

# Repair hold once more in the test modes, where the ADC, SPI and
# soft-output registers run on clk through their muxes
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
set_case_analysis 0 [get_ports test_mode]
set test_cells [expr {[llength [$block getInsts]] - $cells_before - $hold_cells}]
set area_after [cell_area]
utl::info FLW 62 [format "Hold repair in the test modes added %d cells; all hold cells take %.2f%% of the cell area." \
  $test_cells [expr {100 * ($area_after - $area_before) / $area_after}]]

# Put the hold delay cells of the SRAM inputs on the pin's side of the macro.
# The repair places them near the driver, which can leave a long wire round
# the macro to a pin on its far edge.
pull_to_macro_pins drivers 20.0
global_connect
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report [file join $build_dir 4_cts.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Report the core clock's arrivals at the slow corner
set core_flop_pins $ungated_pins
foreach gate $gates {
  set net [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
  lappend core_flop_pins {*}[lmap iterm [tree_sinks $net] {get_pins [iterm_name $iterm]}]
}
set flop_arrivals [lmap pin $core_flop_pins {get_property $pin arrival_max_rise}]
set sram_arrivals [lmap iterm $sram_clock_pins {arrival [iterm_name $iterm]}]
set all_arrivals [lsort -real [concat $flop_arrivals $sram_arrivals]]
utl::info FLW 61 [format "Core clock at the slow corner: flops %.3f to %.3f ns, mean %.3f, SRAMs %.3f to %.3f, skew %.3f ns" \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] [arrival $core_flop_pins] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
  [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]

# Report the divider and the registers behind it at the slow corner. They
# capture on the falling edge of clk_div2, half a clk_div2 period after its
# rise, so that much is taken off their arrival.
set divided_arrivals [lmap pin [get_pins [all_registers -clock clk_div2 -clock_pins]] {
  expr {[get_property $pin arrival_max_rise] - 7.5}
}]
utl::info FLW 66 [format "Divider clock at %.3f ns; %d registers on clk_div2 at %.3f to %.3f ns from the clk pad" \
  [arrival [iterm_name $divider_clock]] [llength $divided_arrivals] \
  [tcl::mathfunc::min {*}$divided_arrivals] [tcl::mathfunc::max {*}$divided_arrivals]]

save_stage 4_cts {Nets/Power Nets/Ground}
stage_done cts $start
