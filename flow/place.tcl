# Placement and scan stitching

source [file join [file dirname [info script]] lib setup.tcl]
source [file join [file dirname [info script]] lib macro_pins.tcl]
set start [clock seconds]

open_stage 2_3_pdn slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tie load its own tie cell near it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Place globally by wire length. The timing-driven mode stops on an assertion in
# OpenSTA (RequiredCmp::requiredsSave, out of range) with these SRAMs, also on
# one thread and one corner, so repair_timing takes its place after placement.
set place_density 0.70
global_placement -density $place_density -pad_left 1 -pad_right 1
utl::info FLW 40 "Global placement done after [expr {[clock seconds] - $start}] s."

# Put each flop that registers an SRAM output beside its pin, so that the
# macro drives no long wire
pull_to_macro_pins captures 20.0

# Bring each SRAM pin's tie cell back beside its pin. Global placement left
# OUTBUF's tie cells up to 370 um away, at the core's east edge, and their
# long wires broke the antenna rule at the macro's gates.
pull_to_macro_pins ties 20.0

# Find the net that a pad drives into the core, or the one that drives it
proc pad_net {name pin} {
  set iterm [[pad_cell $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$pin]
    $iterm connect $net
  }
  return [list $iterm $net]
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage must not end a chain, or metastability could reach the tester
proc is_first_stage {inst} {
  return [regexp {[./]stage1(\$|$)} [$inst getName]]
}

# Order a strip of flops north through its west half and back south through its east half
proc order_strip {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      lappend order {*}[lmap flop $row {lindex $flop 0}]
    }
  }
  return $order
}

# Stitch one chain from a scan_in pad to a scan_out pad
proc stitch_chain {index flops} {
  set first [lindex $flops 0]
  if {[is_first_stage $first]} {
    set flops [lreplace $flops 0 1 [lindex $flops 1] $first]
  }
  set last [lindex $flops end]
  if {[is_first_stage $last]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set net [lindex [pad_net u_pad_scan_in_$index p2c] 1]
  foreach inst $flops {
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [output_net $inst]
  }
  set pad_out [lindex [pad_net u_pad_scan_out_$index c2p] 0]
  $pad_out disconnect
  $pad_out connect $net
  return $flops
}

# Split the flops into three strips of equal count, west to east, and stitch them
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flops [lsort -real -index 1 $flops]
set chain_count 3
set chain_file [open [file join $build_dir scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set low [expr {$chain * [llength $flops] / $chain_count}]
  set high [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
  set order [stitch_chain $chain [order_strip [lrange $flops $low $high] 40.0]]
  puts $chain_file "chain $chain [llength $order]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  utl::info FLW 41 "Chain $chain: [llength $order] flops."
}
close $chain_file

# Drop tie cells that the scan outputs no longer use
set ties {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ties $master]} {
    set net [[$inst findITerm [dict get $ties $master]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      odb::dbInst_destroy $inst
    }
  }
}

# Repair slew, capacitance and fanout, then setup. The test inputs are freed
# for the first, since repair_design skips a net that case analysis holds
# constant, and scan_en reaches every flop.
set test_ports [get_ports {scan_en test_mode}]
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05
utl::info FLW 42 "Repair done after [expr {[clock seconds] - $start}] s."

# Connect the supplies of the new cells
global_connect

# Legalize. improve_placement is left out: on this floorplan it reports site
# and overlap errors on the legal placement and stops on a bad optional access.
detailed_placement
optimize_mirroring

# Repair again on the legal placement, where wires are longer
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
global_connect
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report [file join $build_dir 3_place.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -unconstrained_endpoints >> $report
report_worst_slack -max
report_tns
report_design_area

save_stage 3_place {Nets/Power Nets/Ground}
stage_done place $start
