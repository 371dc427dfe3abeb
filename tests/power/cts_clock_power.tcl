# Clock power of a placed clock tree, before routing, at the typical corner
#
# Reads a clock stage database (4_cts.odb or later) with placement
# parasitics and gives the power of the core clock's cells and of the
# registers' clock pins, with the activity of a sign-off power run on an
# earlier layout of the same netlist: each clock gate's output toggles as
# the same gate did there, and every buffer below it takes that rate. This
# lets clock stages be compared before they are routed. The figures are
# estimates, on estimated wires, and are not sign-off's.
#
# Environment: CTS_POWER_ODB (the database), CTS_POWER_ACTIVITY (sign-off's
# activity/activity.tcl of the earlier run), CTS_POWER_PORTS (its
# power/ports.sdc), CTS_POWER_OUT (a table of the clock cells).

source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

foreach name {CTS_POWER_ODB CTS_POWER_ACTIVITY CTS_POWER_PORTS CTS_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cts clock power: set $name"
    exit 1
  }
}
foreach name {CTS_POWER_ODB CTS_POWER_ACTIVITY CTS_POWER_PORTS} {
  if {![file exists $::env($name)]} {
    puts "cts clock power: $::env($name) is missing"
    exit 1
  }
}

# Typical corner, as sign-off's power
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib]
foreach file $typ_libs {
  if {![file exists $file]} {
    puts "cts clock power: $file is missing"
    exit 1
  }
  read_liberty $file
}
read_views
read_db $::env(CTS_POWER_ODB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CTS_POWER_PORTS)
namespace eval ::so {}
source $::env(CTS_POWER_ACTIVITY)

set block [ord::get_db_block]

# Each gate's output rate in the earlier run, by the gate's name
proc gate_rate {name} {
  set key [string map {\\ {}} "$name.GCLK"]
  if {![info exists ::so::activity($key)]} {
    puts "cts clock power: no activity for $key in $::env(CTS_POWER_ACTIVITY)"
    exit 1
  }
  return $::so::activity($key)
}

proc set_rate {iterm rate} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::set_power_pin_activity $pin {*}$rate
}

# Walk the core clock from the clk pad. Each entry holds a net, its rate
# and whether it lies below a gate.
set clk_rate $::so::activity(clk)
set pad [$block findInst u_pad_clk.u_cell]
if {$pad eq "NULL"} {
  puts "cts clock power: no clk pad"
  exit 1
}
set pending [list [list [[$pad findITerm p2c] getNet] $clk_rate above]]
set cells {}
set flops {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net rate place
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[info exists seen($name)]} {
      continue
    }
    set output NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    if {[string match sg13g2_slgcp* $master]} {
      set seen($name) 1
      set_rate $iterm $rate
      set out_rate [gate_rate $name]
      set_rate $output $out_rate
      lappend cells [list $name $master gate]
      lappend pending [list [$output getNet] $out_rate below]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set seen($name) 1
      set_rate $iterm $rate
      if {$output ne "NULL"} {
        set_rate $output $rate
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $rate $place]
        }
      }
      lappend cells [list $name $master $place]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set_rate $iterm $rate
      lappend flops [list $name $master $place]
    }
  }
}
if {[llength $cells] == 0 || [llength $flops] == 0} {
  puts "cts clock power: no clock cells or registers found below the clk pad"
  exit 1
}

# Sum the power of each group
proc power_of {name} {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  return [list $internal $switching $total]
}
set table [open $::env(CTS_POWER_OUT) w]
puts $table "instance\tmaster\tplace\tinternal_w\tswitching_w\ttotal_w"
array set sum {}
foreach group [list $cells $flops] kind {cells flops} {
  foreach entry $group {
    lassign $entry name master place
    lassign [power_of $name] internal switching total
    puts $table [join [list $name $master $place $internal $switching $total] \t]
    set key "$kind $place [string map {sg13g2_ {}} $master]"
    if {![info exists sum($key)]} {
      set sum($key) {0 0.0 0.0 0.0}
    }
    lassign $sum($key) count a b c
    set sum($key) [list [incr count] [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $total}]]
  }
}
close $table
set grand 0.0
foreach key [lsort [array names sum]] {
  lassign $sum($key) count internal switching total
  set grand [expr {$grand + $total}]
  puts [format "cts clock power: %-28s %5d cells  internal %7.3f  switching %7.3f  total %7.3f mW" \
    $key $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}
puts [format "cts clock power: clock cells and registers %.3f mW (estimate, placement parasitics)" [expr {$grand * 1e3}]]
