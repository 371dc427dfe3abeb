# Global and detailed routing

source [file join [file dirname [info script]] lib setup.tcl]
source [file join [file dirname [info script]] lib macro_pins.tcl]
set start [clock seconds]

set ::clock_tree_built 1
open_stage 4_cts
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put an antenna diode beside each SRAM input and beside each gate that an
# SRAM drives. The SRAM views carry no antenna values, so check_antennas
# cannot see these nets. Inputs tied off within 30 um of their pin are left
# out, since the tie cell's own diffusion then protects a short wire.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
proc place_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master macro_diode_$::diode_count]
  incr ::diode_count
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
          && [pin_distance [$driver getInst] $iterm] <= 30.0} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [[$sink getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 70 "$diode_count antenna diodes at the SRAMs' pins."
global_connect
detailed_placement
check_placement -verbose

# Keep signal wires on TopMetal2 5 um from the wide supply lines, as the
# kit's TM2.bR asks. The router knows only the minimum spacing, so each line
# wider than 5 um gets an obstruction that reaches 5 um less that spacing.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set wide [expr {5 * $dbu}]
set halo [expr {$wide - [$topmetal2 getSpacing]}]
set obstruction_count 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal2 && min([$box getDX], [$box getDY]) > $wide} {
        odb::dbObstruction_create $block $topmetal2 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        incr obstruction_count
      }
    }
  }
}
utl::info FLW 75 "$obstruction_count TopMetal2 supply lines kept 5 um from signal wires."

# Route globally. Metal2 and Metal3 are kept loose, since crowding them
# slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
global_route -congestion_iterations 100 \
  -congestion_report_file [file join $build_dir congestion.rpt] -verbose
utl::info FLW 71 "Global route done after [expr {[clock seconds] - $start}] s."

# Repair timing on the global routes, and route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
# Setup is repaired with a margin of 0.2 ns, because sign-off's extraction
# of the first full pass read 0.18 ns less than these estimates, and hold
# with 0.12 ns, because the extracted hold at two SRAM inputs came out
# 0.07 ns below the estimate. Slew is
# repaired again after hold, whose delay cells drive some long nets into the
# SRAMs. repair_design skips a net that case analysis holds constant, so the
# test mode input is freed for it.
set test_ports [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 30
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 30
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
pull_to_macro_pins drivers 20.0
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir congestion_repair.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 74 "Timing repaired after [expr {[clock seconds] - $start}] s."

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file [file join $build_dir antenna_global.rpt]
write_guides [file join $build_dir route.guide]
save_stage 5_1_grt {Nets/Power Nets/Ground}
utl::info FLW 72 "Antennas repaired after [expr {[clock seconds] - $start}] s."
if {[env_or FLOW_GLOBAL_ONLY 0]} {
  stage_done global_route $start
  exit
}

# Route in detail
detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] \
  -drc_report_iter_step 5 -verbose 1
utl::info FLW 73 "Detailed route done after [expr {[clock seconds] - $start}] s."

# Repair what antennas remain, and route the repaired nets again
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $build_dir antenna.rpt]

# Report
report_design_area
save_stage 5_route {Nets/Power Nets/Ground}
stage_done route $start
