# Hand-off views

source [file join [file dirname [info script]] lib setup.tcl]
set view [env_or HANDOFF_VIEW layout]
set out_dir [env_or HANDOFF_DIR build/handoff]
file mkdir $out_dir

# Typical corner, kept here because no flow stage times it
dict set corner_libs typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib]

# Read a mode's constraints as they stand on the finished layout, with the clocks propagated.
# With drop_drivers set, set_driving_cell is skipped at run time, because write_timing_model
# counts a port's driving cell into every arc of the model.
proc read_mode {mode {drop_drivers 0}} {
  set ::clock_tree_built 1
  set ::dropped_drivers 0
  if {$drop_drivers} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {
      incr ::dropped_drivers
    }
  }
  read_sdc [file join constraints $mode.sdc]
  if {$drop_drivers} {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
    utl::info FLW 121 "Skipped $::dropped_drivers set_driving_cell commands of $mode."
  }
}

# Physical-only cells, found by their LEF class
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP|PAD_SPACER|COVER)} [$master getType]]
          || [string match sg13g2_decap_* [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Late arrival at an output port after the clk edge at the clk pin, and its slew, for one output edge
proc output_delay {port edge launch_clock launch_time} {
  set path_end [find_timing_paths -path_delay max -${edge}_to $port]
  if {$path_end eq ""} {
    utl::error FLW 124 "No path to [get_full_name $port] ($edge)."
  }
  set clock [get_property [get_property $path_end startpoint_clock] full_name]
  if {$clock ne $launch_clock} {
    utl::error FLW 125 "[get_full_name $port] is launched by $clock, not $launch_clock."
  }
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  return [list [expr {$arrival - $launch_time}] [get_property $port slew_max_$edge]]
}

# Liberty table over the output load index
proc liberty_table {kind values} {
  upvar 1 loads loads
  set text "        $kind\(template_1\) {\n"
  append text "          index_1(\"[join [lmap load $loads {format %.5f $load}] {, }]\");\n"
  append text "          values(\"[join [lmap value $values {format %.5f $value}] {,}]\");\n"
  append text "        }\n"
  return $text
}

proc write_forwarded_arcs {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  # Take the loads of the model's output template
  if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
          $text -> index]} {
    utl::error FLW 126 "No output load template in $path."
  }
  set loads [lmap value [split $index ,] {string trim $value}]

  # Time the soft outputs, launched on the falling edge of clk_div2, one clk period after the clk edge
  set soft [get_ports {out_data[*] out_valid out_sos}]
  set forwarded [concat $soft [get_ports out_clk]]
  set launch [get_property [get_clocks clk] period]
  set tables {}
  foreach load $loads {
    set_load $load $forwarded
    foreach port $soft {
      foreach edge {rise fall} {
        lassign [output_delay $port $edge clk_div2 $launch] delay slew
        dict lappend tables [get_full_name $port] $edge $delay ${edge}_slew $slew
      }
    }
  }

  # Time out_clk as data from the divider flop, with the generated clocks taken out
  delete_generated_clock [get_clocks out_clk]
  delete_generated_clock [get_clocks clk_div2]
  set out_clk [get_ports out_clk]
  set_output_delay 0.0 -clock clk $out_clk
  foreach load $loads {
    set_load $load $forwarded
    foreach edge {rise fall} {
      lassign [output_delay $out_clk $edge clk 0.0] delay slew
      dict lappend tables out_clk $edge $delay ${edge}_slew $slew
    }
  }

  # Rewrite each forwarded pin with one arc from the rising edge of clk
  foreach name [dict keys $tables] {
    set columns {}
    foreach {key value} [dict get $tables $name] {
      dict lappend columns $key $value
    }
    set arc "      timing() {\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
    append arc [liberty_table cell_rise [dict get $columns rise]]
    append arc [liberty_table rise_transition [dict get $columns rise_slew]]
    append arc [liberty_table cell_fall [dict get $columns fall]]
    append arc [liberty_table fall_transition [dict get $columns fall_slew]]
    append arc "      }\n"
    set quoted [regsub -all {[][]} $name {\\&}]
    set pattern "\n    pin\\(\"$quoted\"\\) .\n      direction : output;\n      capacitance : \[0-9.\]+;\n"
    if {![regexp -indices -- $pattern $text header]} {
      utl::error FLW 127 "No output pin $name in $path."
    }
    set body_start [expr {[lindex $header 1] + 1}]
    set body_end [expr {[string first "\n    \}\n" $text [expr {$body_start - 1}]] + 1}]
    set text [string range $text 0 [expr {$body_start - 1}]]$arc[string range $text $body_end end]
  }

  # Convert the other outputs' transitions, which write_timing_model copies from the pad's tables
  # at the pad's own 10 to 90% thresholds, to the model's thresholds
  set pad_library [lsearch -inline -glob [dict get $::corner_libs [lindex [split $::corner _] 0]] *sg13g2_io_*]
  set channel [open $pad_library r]
  set pad_text [read $channel]
  close $channel
  foreach edge {rise fall} {
    set span [dict create]
    foreach {library source} [list model $text pad $pad_text] {
      if {![regexp "slew_lower_threshold_pct_$edge *: *(\[0-9.\]+)" $source -> lower]
          || ![regexp "slew_upper_threshold_pct_$edge *: *(\[0-9.\]+)" $source -> upper]} {
        utl::error FLW 129 "No $edge slew thresholds in the $library library."
      }
      dict set span $library [expr {$upper - $lower}]
    }
    set scale($edge) [expr {double([dict get $span model]) / [dict get $span pad]}]
    if {$scale($edge) <= 0.0} {
      utl::error FLW 131 "Slew thresholds give a $edge transition scale of $scale($edge)."
    }
  }
  set converted 0
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    if {[dict exists $tables $name]} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set pads [lmap iterm [$net getITerms] {string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]}]
    if {1 ni $pads} {
      utl::error FLW 130 "$name is not driven by an output pad."
    }
    set quoted [regsub -all {[][]} $name {\\&}]
    if {![regexp -indices -- "\n    pin\\(\"$quoted\"\\) ." $text header]} {
      utl::error FLW 127 "No output pin $name in $path."
    }
    set body_start [expr {[lindex $header 1] + 1}]
    set body_end [expr {[string first "\n    \}\n" $text $body_start] + 1}]
    set body [string range $text $body_start [expr {$body_end - 1}]]
    foreach edge {rise fall} {
      set pattern "(${edge}_transition\\(\\w+\\) .\\s*(?:index_1\\(\"\[^\"\]*\"\\);\\s*)?values\\(\")(\[^\"\]*)(\")"
      set result ""
      while {[regexp -indices -- $pattern $body match prefix values suffix]} {
        set scaled [lmap value [split [string range $body {*}$values] ,] {format %.5f [expr {$value * $scale($edge)}]}]
        append result [string range $body 0 [lindex $prefix 1]] [join $scaled ,]
        set body [string range $body [lindex $suffix 0] end]
        incr converted
      }
      set body $result$body
    }
    set text [string range $text 0 [expr {$body_start - 1}]]$body[string range $text $body_end end]
  }

  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 128 "Arcs from clk written for [dict size $tables] forwarded outputs, $converted other transition tables converted."
}

switch $view {
  layout {
    read_db [file join $build_dir 6_final.odb]

    # Write the abstract
    write_abstract_lef [file join $out_dir $top.lef]

    # Write the netlist with and without physical-only cells
    write_verilog [file join $out_dir ${top}_physical.v]
    set removed [physical_masters]
    utl::info FLW 122 "Physical-only masters left out of $top.v: [join $removed]"
    write_verilog -remove_cells $removed [file join $out_dir $top.v]
  }

  sdc {
    # Flatten the mode's constraints into one file that sources nothing
    set mode [env_or HANDOFF_MODE func]
    read_libraries slow
    read_db [file join $build_dir 6_final.odb]
    read_mode $mode
    set path [file join $out_dir ${top}_$mode.sdc]
    write_sdc -no_timestamp -digits 6 $path
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel "# Mode $mode of $top, flattened by flow/handoff.tcl from constraints/$mode.sdc and the files it sources"
    puts $channel "set_units -time ns -capacitance pF"
    puts -nonewline $channel $text
    close $channel
  }

  liberty {
    # Load one corner only, since with several loaded the fast model gets the slow delays
    set corner [env_or HANDOFF_CORNER slow_1p08V_125C]
    read_libraries [lindex [split $corner _] 0]
    read_db [file join $build_dir 6_final.odb]
    read_mode func 1
    read_spef [env_or HANDOFF_SPEF ""]

    # Write nominal delays, since the integrator applies the derate of the chip's own analysis
    unset_timing_derate
    set path [file join $out_dir ${top}_$corner.lib]
    write_timing_model -library_name ${top}_$corner -cell_name $top $path

    # Replace the forwarded outputs' arcs with arcs from clk, which write_timing_model cannot give
    # because clk_div2 and out_clk are generated inside the chip
    write_forwarded_arcs $path
  }

  default {
    utl::error FLW 123 "Unknown hand-off view $view."
  }
}
utl::info FLW 120 "Hand-off view $view written to $out_dir."
