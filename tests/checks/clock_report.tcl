# Clock tree and SRAM boundary report

source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set odb $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set out $::env(CHECK_OUT)
set results [open [file join $out ${mode}_$corner.txt] w]

proc result {args} {
  puts $::results [join $args " "]
}

set start [clock seconds]
proc progress {message} {
  puts "clocks: $message after [expr {[clock seconds] - $::start}] s"
}

read_libraries [list $corner]
read_db $odb
set block [ord::get_db_block]

# Decide whether a clock tree is built: before it, one net carries thousands of clock pins
set register_clock_pins [all_registers -clock_pins]
set sinks_on_net [dict create]
foreach pin $register_clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr sinks_on_net [get_full_name $net]
  }
}
set largest 0
dict for {net count} $sinks_on_net {
  if {$count > $largest} {
    set largest $count
  }
}
set ::clock_tree_built [expr {$largest <= 64}]
result tree_built $::clock_tree_built
result largest_clock_net_sinks $largest

read_sdc constraints/$mode.sdc
if {$spef ne ""} {
  read_spef $spef
  result parasitics extracted [file tail $spef]
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  result parasitics estimated from placement
} else {
  utl::error FLW 80 "No parasitics given for $mode at $corner."
}
if {!$::clock_tree_built} {
  puts "clocks: no clock tree in $odb ($largest clock pins on one net), so timing uses ideal clocks and the arrivals are those of the unbuffered net"
}
report_worst_slack -max
progress "timing updated"

# List the clocks with their edges in ns
set edge_times [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {expr {$time * 1e9}}] rise fall
  dict set edge_times "$name ^" $rise
  dict set edge_times "$name v" $fall
  result clock $name [format "%.4f %.4f %.4f" [expr {[$clock period] * 1e9}] $rise $fall]
}

# Read the latest rising arrival at a pin from each clock edge, as {clock edge latency}
proc rising_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
          rise_min rise_max fall_min fall_max]} {
      utl::error FLW 81 "Unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$rise_max ne "---:---" && $rise_max ne "---"} {
      lappend arrivals [list $clock $edge [expr {$rise_max - [dict get $::edge_times "$clock $edge"]}]]
    }
  }
  return $arrivals
}

# Pick the clock that reaches a pin, its edge and the latency from that edge
proc clock_of {pin {own_clock ""}} {
  set arrivals [lsort -real -index 2 [lsearch -all -inline -not -index 0 -exact [rising_arrivals $pin] $own_clock]]
  if {[llength $arrivals] == 0} {
    return [list none - 0]
  }
  set names [lsort -unique [lmap arrival $arrivals {lindex $arrival 0}]]
  lassign [lindex $arrivals end] clock edge latency
  return [list [join $names +] $edge $latency]
}

# Find the clock pins below a test-mode mux or the soft-output clock, whichever clock reaches them
set register_pin_names [dict create]
foreach pin $register_clock_pins {
  dict set register_pin_names [get_full_name $pin] 1
}
proc tree_sinks {driver} {
  set sinks {}
  set drivers [list $driver]
  set seen [dict create]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $::register_pin_names [get_full_name $load]]} {
        lappend sinks [get_full_name $load]
      } else {
        lappend drivers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  return $sinks
}
set trees {
  adc_clk  u_core.u_clkrst.u_adc_clk_mux.u_cell
  spi_sclk u_core.u_clkrst.u_spi_clk_mux.u_cell
  clk_div2 u_core.u_clkrst.u_out_clk_mux.u_cell
}
set tree_of [dict create]

# Keep the divider flop apart, since it is the source of clk_div2 rather than a sink of the tree
foreach cell [get_fanin -to [get_pins u_core.u_clkrst.u_div2_buf.u_cell/A] -flat -startpoints_only -only_cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    dict set tree_of [get_full_name $pin] divider
    puts "clocks: divider flop [get_full_name $pin]"
  }
}

foreach {tree driver} $trees {
  set pins [tree_sinks [get_pins $driver/X]]
  puts "clocks: $tree tree below $driver, [llength $pins] clock pins"
  foreach pin $pins {
    dict set tree_of $pin $tree
  }
}

# Write each clock pin with its clock, edge, latency and slew
set latency_of [dict create]
set pin_of [dict create]
foreach pin $register_clock_pins {
  set name [get_full_name $pin]
  dict set pin_of $name $pin
  set tree [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "clk"}]
  lassign [clock_of $pin] clock edge latency
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  result sink $tree $clock $edge [format "%.4f %.4f" $latency $slew] $name
  dict set latency_of $name $latency
}

progress "[llength $register_clock_pins] clock pins read"

# Write the registers that launch into the D input of each soft-output register
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
proc launching_clock_pins {pins {except ""}} {
  set launch {}
  foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells] {
    if {[dict exists $::registers [get_full_name $cell]] && [get_full_name $cell] ne $except} {
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        lappend launch [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $launch]
}
dict for {pin tree} $tree_of {
  if {$tree ne "clk_div2"} {
    continue
  }
  set register [get_cells -of_objects [dict get $pin_of $pin]]
  set data_pins [lsearch -all -inline -exact -index 1 \
    [lmap other [get_pins -of_objects $register] {list $other [get_property $other lib_pin_name]}] D]
  if {[llength $data_pins] != 1} {
    utl::error FLW 83 "No single D input at $pin."
  }
  foreach launch [launching_clock_pins [lindex $data_pins 0 0]] {
    if {$launch ne $pin} {
      result launch $tree $pin $launch
    }
  }
}

# Write the forwarded clock at its pad's core input and at the port
set pad ""
set port_pin ""
foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm out_clk] getNet] getName]]] {
  if {![string equal -nocase [sta::get_object_type $pin] pin]} {
    continue
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  if {[llength $inputs] == 1} {
    set pad [get_full_name [lindex $inputs 0]]
    set port_pin [get_full_name $pin]
  }
}
if {$pad eq ""} {
  utl::error FLW 82 "No pad drives out_clk."
}
lassign [clock_of [get_pins $pad]] core_clock core_edge core_latency
lassign [clock_of [get_pins $port_pin] out_clk] port_clock port_edge port_latency
set port_slew [expr {max([get_property [get_pins $port_pin] slew_max_rise], [get_property [get_pins $port_pin] slew_max_fall])}]
result port out_clk $core_clock $core_edge [format "%.4f" $core_latency] $port_clock $port_edge \
  [format "%.4f %.4f" $port_latency $port_slew] $pad $port_pin
puts [format "clocks: out_clk %.3f ns at %s, %.3f ns at %s" $core_latency $pad $port_latency $port_pin]

# Count the hold cells: repair_timing names its buffers hold*, the flow names its fixed delays *_delay, and
# every other delay cell serves hold too
if {$mode eq "func"} {
  set cell_area 0.0
  set counts [dict create named 0 fixed 0 delay 0]
  set areas [dict create named 0.0 fixed 0.0 delay 0.0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set kind named
    } elseif {![string match sg13g2_dlygate* [$master getName]]} {
      continue
    } elseif {[string match *_delay* [$inst getName]]} {
      set kind fixed
    } else {
      set kind delay
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  result cell_area [format "%.2f" $cell_area]
  foreach kind {named fixed delay} {
    result hold_cells $kind [dict get $counts $kind] [format "%.2f" [dict get $areas $kind]]
  }
  puts [format "clocks: hold cells %d named hold*, %d fixed delays, %d other delay cells, of %.1f um2 cell area" \
    [dict get $counts named] [dict get $counts fixed] [dict get $counts delay] $cell_area]
}

progress "clocks and cells read"

# Write each SRAM's clock pins, the registers around it and the worst paths on each side
proc worst_path {check args} {
  set paths [find_timing_paths {*}$args -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    return {none none}
  }
  set path [lindex $paths 0]
  return [list [format "%.4f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
if {$mode eq "func"} {
  set roles {u_l3 L3 u_l4 L4 u_l5 L5 u_hist HIST u_tape TAPE u_tapo TAPO u_outbuf OUTBUF u_train TRAIN}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set role ?
    foreach part [split $name .] {
      if {[dict exists $roles $part]} {
        set role [dict get $roles $part]
      }
    }
    result sram $role $name
    set sram [get_cells $name]
    set clock_pins [get_pins -of_objects $sram -filter "is_register_clock"]
    foreach pin $clock_pins {
      result sram_pin $role clock [get_full_name $pin]
    }

    # Sort the inputs into address and controls, and data
    set address_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {[regexp {^[AB]_(ADDR|MEN|WEN|REN|BM)} $port]} {
        lappend address_pins $pin
      } elseif {[regexp {^[AB]_DIN} $port]} {
        lappend data_pins $pin
      }
    }
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    foreach {side pins} [list address $address_pins data $data_pins] {
      foreach launch [launching_clock_pins $pins $name] {
        result sram_pin $role $side $launch
      }
    }

    # Find the registers that capture its output
    foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]] && [get_full_name $cell] ne $name} {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
          result sram_pin $role capture [get_full_name $pin]
        }
      }
    }

    # Time the worst path into its pins and out of its DOUT pins
    set slacks {}
    foreach check {max min} {
      set worst_in [worst_path $check -to [concat $address_pins $data_pins]]
      set worst_out [worst_path $check -from $clock_pins]
      result sram_slack $role $check in {*}$worst_in
      result sram_slack $role $check out {*}$worst_out
      lappend slacks [lindex $worst_in 0] [lindex $worst_out 0]
    }
    puts [format "clocks: SRAM %-6s clock %.3f ns, setup in %s out %s, hold in %s out %s" $role \
      [tcl::mathfunc::max {*}[lmap pin $clock_pins {dict get $latency_of [get_full_name $pin]}]] {*}$slacks]
  }
  progress "SRAMs read"
}

result end
close $results
