# Hand-off timing in OpenSTA

# Read the kit's Liberty and the netlist
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "gaura_wpmr"}]
puts "handoff-sta: instances [llength [get_cells *]]"
puts "handoff-sta: ports [lsort [lmap port [get_ports *] {get_full_name $port}]]"
if {$::env(HANDOFF_SDC) eq ""} {
  exit
}

read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Sort the drivers without parasitics by what their nets reach
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [dict create]
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set class open
  if {$net eq "" || $net eq "NULL"} {
    dict incr counts $class
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq $name || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    if {[regexp {^(sg13g2_IOPad|bondpad_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set class pad
    } else {
      set class loaded
      puts "handoff-sta: unannotated net with a load $name -> [get_full_name $pin]"
      break
    }
  }
  dict incr counts $class
}
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    puts "handoff-sta: annotation [string trim $line]"
  }
}
foreach class {open pad loaded} {
  puts "handoff-sta: unannotated $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}

# Report the worst setup and hold paths
set reports $::env(HANDOFF_REPORTS)
report_checks -path_delay max -format full_clock_expanded -digits 4 > $reports.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $reports.hold.rpt
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# Report the soft outputs against out_clk where the mode has it
if {[llength [get_clocks -quiet out_clk]] > 0} {
  foreach delay {max min} {
    set path_end [find_timing_paths -path_group out_clk -path_delay $delay]
    if {[llength $path_end] > 0} {
      puts "handoff-sta: out_clk slack $delay [format %.6f [get_property $path_end slack]]"
    }
  }
}
