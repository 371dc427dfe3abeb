# Flow setup

set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top gaura_wpmr
set build_dir [env_or FLOW_BUILD build/gaura_wpmr]
set netlist [env_or FLOW_NETLIST build/gaura_wpmr/synth/gaura_wpmr.v]
set sdc_file [env_or FLOW_SDC constraints/func.sdc]
file mkdir $build_dir

set_thread_count [env_or FLOW_THREADS 8]

# Draw pictures without a display
set ::env(QT_QPA_PLATFORM) [env_or QT_QPA_PLATFORM offscreen]

# Technology and cell views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef]

# Liberty by corner
set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]

# Cells the optimizers must not pick
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Routing layers
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2

proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Read the constraints with the kit's parasitics. Every stage repairs slew to
# 1.0 ns, far under the Liberty limits, because weak cells on long wires (an
# a221oi_1 at 2.06 ns, buf_1 fanout buffers at 1.24 ns) read 0.5 ns less setup
# after extraction than on the global routes.
set max_slew 1.0
proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_max_transition $::max_slew [current_design]
}

# Open the database of an earlier stage
proc open_stage {name {corners {slow fast}}} {
  read_libraries $corners
  read_db [file join $::build_dir $name.odb]
  read_constraints
}

# Write the stage database and its picture
proc save_stage {name {hidden {}}} {
  write_db [file join $::build_dir $name.odb]
  stage_image $name $hidden
}

# Draw the die at 1.5 um a pixel, hiding the given display controls
proc stage_image {name {hidden {}}} {
  set path [file join $::build_dir $name.png]
  set options {}
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
  if {[catch {save_image -resolution 1.5 {*}$options $path} message]} {
    utl::warn FLW 1 "No picture of $name: $message"
  } else {
    utl::info FLW 2 "Picture $path"
  }
}

# Find an instance by its name in the flat or hierarchical netlist
proc lookup_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {. /} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_instance {name} {
  set inst [lookup_instance $name]
  if {$inst eq "NULL"} {
    utl::error FLW 3 "Instance $name is not in the design."
  }
  return $inst
}

# Find a pad's kit cell, inside its wrapper or standing alone
proc pad_cell {name} {
  set inst [lookup_instance $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isPad]} {
    set inst [find_instance $name.u_cell]
  }
  return $inst
}

# Report the run time of a stage
proc stage_done {name start} {
  set seconds [expr {[clock seconds] - $start}]
  utl::info FLW 4 [format "Stage %s done in %d min %02d s" $name [expr {$seconds / 60}] [expr {$seconds % 60}]]
}
