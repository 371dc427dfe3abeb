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
    write_timing_model -library_name ${top}_$corner -cell_name $top [file join $out_dir ${top}_$corner.lib]
  }

  default {
    utl::error FLW 123 "Unknown hand-off view $view."
  }
}
utl::info FLW 120 "Hand-off view $view written to $out_dir."
