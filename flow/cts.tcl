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

# Split the registers of each gate into groups of at most 32 by halving
# their box along its longer side, and give each group a copy of the gate at
# its centre. A gate then drives at most four leaf buffers, so every gate
# leads its registers by about the same delay, and the tree above the gates
# balances them without taps far up the tree.
set group_size 32
set clone_count 0
proc split_group {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $sorted $half end] $size]]
}
set gate_master [$db findMaster sg13g2_slgcp_1]
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_group $loads $group_size]
  foreach group [lrange $groups 1 end] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    incr clone_count
    set clone [odb::dbInst_create $block $gate_master clk_gate_copy_$clone_count]
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clk_gated_copy_$clone_count]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
utl::info FLW 72 "$clone_count copies of clock gates, each gate now with at most $group_size registers."
global_connect

# Buffer the enable and scan enable nets that the copies take over the
# fanout limit
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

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
# nets too, so a leaf takes at most 8 sinks, about 25 fF of clock pins and
# a short wire. Left to itself the tree builder drives such a leaf with a
# buf_16; a buf_4 gives the registers a clock slew of 0.07 ns on average
# and 0.22 ns at most at the slow corner, before routing (run r22). The
# nets go in as plain text, since the tree builder looks up each word as it
# stands, and a Tcl list escapes the backslashes of names from generate
# blocks once more.
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_buffer sg13g2_buf_4 \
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
  set plain [regsub -all {[^A-Za-z0-9_.]+} [$net getName] _]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]) / $dbu}]
    set buffer [insert_buffer -load_pins [lmap load $members {get_pins [lindex $load 0]}] \
      -buffer_cell sg13g2_buf_8 -buffer_name ${plain}_split -net_name ${plain}_split \
      -location [list $x $y]]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  }
  utl::info FLW 63 "Clock net [$net getName] split from [llength $loads] loads into $groups groups."
}

# Size the buffers below the clock gates to their loads. The tree builder
# gives each gate's net one buffer of the root's size, and that buffer four
# to six leaf buffers of the same size, each with at most 8 registers. The
# leaves toggle whenever their gate is open: in run r19, 1,302 buf_16
# leaves below the gates took 18.1 mW of the 32.7 mW clock power while the
# chip streamed. Buffers that drive only registers become buf_4, and those
# that drive buffers buf_8 (run r22).
set leaf_master [$db findMaster sg13g2_buf_4]
set inner_master [$db findMaster sg13g2_buf_8]
set resized_leaves 0
set resized_inner 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set drives_buffers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set drives_buffers 1
        }
      }
      if {$drives_buffers} {
        $inst swapMaster $inner_master
        incr resized_inner
        lappend pending $output
      } else {
        $inst swapMaster $leaf_master
        incr resized_leaves
      }
    }
  }
}
utl::info FLW 133 "Below the clock gates, $resized_inner buffers resized to buf_8 and $resized_leaves leaves to buf_4."

# Clock the divider flop from the clk pad through a branch of its own. On a
# leaf of the register tree it sees clk at about 2.7 ns, and the registers on
# clk_div2 another 1.7 ns later, over the 3.5 ns insertion target. The
# branch runs north from the pad to the divider's row and then east, with a
# buffer every 250 um, as the trunk does through the channel.
set divider_buffer [find_instance u_core.u_clkrst.u_div2_buf.u_cell]
set divider_net [[$divider_buffer findITerm A] getNet]
set clock_side $divider_buffer
set divider [[$divider_net getFirstOutput] getInst]
set wire_buffers {}
while {[string match sg13g2_buf_* [[$divider getMaster] getName]]} {
  lappend wire_buffers [$divider getName]
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}

# Put the divider next to the clock buffer that follows it, and take out the
# buffers that placement put on the long wire between them. The placer pulls
# the divider toward its data loads, 845 um west of the buffer in one trial,
# which added 0.2 ns to clk_div2; its data loads get a buffer of their own
# below.
if {[llength $wire_buffers] > 0} {
  remove_buffers {*}$wire_buffers
}
lassign [$divider_buffer getLocation] x y
$divider setLocation [expr {$x - int(20 * $dbu)}] $y
set clock_side $divider_buffer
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

# Keep the repairs off the divider's output, which is the source of clk_div2.
# Hold repair once put a delay cell there, 0.84 ns into the divided clock,
# to mend hold on the divider's data loads, which have a buffer of their own.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
  [get_pins [iterm_name $divider_clock]]] -filter "lib_pin_name == Q"]]

# Legalize the clock buffers
global_connect
detailed_placement

# Move each leaf buffer that stands far outside its registers' box back to
# the box's centre, and legalize again. The tree builder can put a leaf
# inside a macro's halo, and legalization then takes it to the nearest row,
# which can lie on the macro's far side. In run r32 a buf_4 stood 170 um
# south of TRAIN while its five registers lay north of it, which gave the
# worst clock-pin slew and made its gate one of the latest.
set leaf_reach 50.0
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set registers_only [expr {[llength $loads] > 0}]
  foreach load $loads {
    if {[regexp {^sg13g2_(buf|inv|mux|slgcp|dly)} [[[$load getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }

  # Measure the leaf's distance outside its registers' box
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign [[$inst findITerm X] getAvgXY] found leaf_x leaf_y
  set outside [expr {max($x0 - $leaf_x, 0, $leaf_x - $x1) + max($y0 - $leaf_y, 0, $leaf_y - $y1)}]
  if {$outside <= $leaf_reach * $dbu} {
    continue
  }

  # Centre the leaf on its registers
  set master [$inst getMaster]
  $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
  $inst setPlacementStatus PLACED
  incr moved_leaves
  utl::info FLW 134 [format "Leaf %s moved to its %d registers from %.0f um outside their box." \
    [$inst getName] [llength $loads] [expr {$outside / double($dbu)}]]
}
if {$moved_leaves > 0} {
  detailed_placement
}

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

# Count a net's loads
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Give the shortest distance in um from a pin to a net's driver or loads
proc net_distance {net iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best 1e12
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [$other getAvgXY] found x y
    set best [expr {min($best, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  return [expr {$best / double($dbu)}]
}

# List a tree net and the nets above it, up to the trunk's end
proc net_ancestors {net} {
  set chain [list $net]
  while {$net ne $::trunk_net} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend chain $net
  }
  return $chain
}

# Move a clock pin onto the latest net on its way up the tree that arrives a
# tap buffer's delay before the target and has room for one more load. A pin
# without a net starts from the nearest tree net. A pin that leaves its net
# is driven by a tap buffer of its own, placed at the chosen net's nearest
# pin, so that the long wire to the pin loads the buffer and not the tree.
# Buffers ahead of the pin then make up the rest (see pad_pins).
set tap_count 0
set tap_delay 0.12
proc tap_pin {iterm target} {
  set block [ord::get_db_block]
  set current [$iterm getNet]
  set start $current
  if {$start eq "NULL"} {
    set nearest_distance 1e12
    foreach net $::tree_nets {
      set distance [net_distance $net $iterm]
      if {$distance < $nearest_distance} {
        set start $net
        set nearest_distance $distance
      }
    }
  }
  set chosen NULL
  foreach net [net_ancestors $start] {
    if {$net eq $current && [arrival [iterm_name [$net getFirstOutput]]] <= $target} {
      return
    }
    if {[load_count $net] >= 8} {
      continue
    }
    if {[arrival [iterm_name [$net getFirstOutput]]] <= $target - $::tap_delay} {
      set chosen $net
      break
    }
  }
  if {$chosen eq "NULL"} {
    utl::error FLW 53 "No net above [iterm_name $iterm] arrives before $target ns."
  }

  # Place the tap buffer at the chosen net's pin nearest to the pin
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best 1e12
  foreach other [$chosen getITerms] {
    lassign [$other getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set tap_x $x
      set tap_y $y
    }
  }
  incr ::tap_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_tap_$::tap_count]
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chosen
  set tap_net [odb::dbNet_create $block clk_tapped_$::tap_count]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $tap_net
}

# Put buffers ahead of pins, a round at a time, until the mean arrival of
# each group of measured pins comes within half a buffer of its target. Each
# entry holds the instance and pin to delay, the pins to measure and the
# target.
set pad_count 0
proc pad_pins {entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach entry $entries {
      lassign $entry inst_name pin_name measured target
      if {[arrival $measured] >= $target - 0.04} {
        continue
      }
      set iterm [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      incr ::pad_count
      set buffer [insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell sg13g2_buf_2 \
        -buffer_name clk_pad_$::pad_count -net_name clk_padded_$::pad_count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      incr padded
    }
    if {$padded == 0} {
      break
    }
  }
}

# Find the registers' clock pins of the core clock, ungated and behind each gate
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set ungated_pins {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[string match *clk_trunk* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend ungated_pins $pin
  }
}
set ungated_mean [arrival $ungated_pins]
utl::info FLW 54 [format "Mean arrival at %d ungated flops %.3f ns at the slow corner." \
  [llength $ungated_pins] $ungated_mean]

# Find each gate's lead, from its clock input to the mean of its registers
set gate_leads [dict create]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set gate_inst [sta::sta_to_db_inst $gate]
  set gated_pins [lmap iterm [tree_sinks [[$gate_inst findITerm GCLK] getNet]] {
    iterm_name $iterm
  }]
  dict set gate_leads $gate_name [expr {[arrival $gated_pins] - [arrival $gate_name/CLK]}]
  utl::info FLW 56 [format "Gate %s: %d registers, %.3f ns behind its clock input" \
    $gate_name [llength $gated_pins] [dict get $gate_leads $gate_name]]
}

# Choose the mean flop arrival. Each gate's registers would arrive at its
# clock input's arrival plus its lead. The mean is set at the tenth latest of
# these, or at the ungated flops if they come later, and the gates later than
# that take their clock from a net further up their branch (see below).
set gate_means {}
foreach gate $gates {
  set gate_name [get_full_name $gate]
  lappend gate_means [list $gate_name [expr {[arrival $gate_name/CLK] + [dict get $gate_leads $gate_name]}]]
}
set gate_means [lsort -real -decreasing -index 1 $gate_means]
set flop_mean [expr {max($ungated_mean, [lindex $gate_means 9 1])}]
foreach entry [lrange $gate_means 0 9] {
  utl::info FLW 73 [format "Gate %s: registers at %.3f ns on the tree as built" {*}$entry]
}
utl::info FLW 68 [format "Mean flop arrival set to %.3f ns at the slow corner, the latest gate's registers at %.3f ns." \
  $flop_mean [lindex $gate_means 0 1]]

# Give the latest arrival over a list of pins
proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
}

# Delay the ungated flops' tree at its root, a buffer at a time, until its
# latest flop nears the mean. Its earlier leaves are delayed on their own
# below, since the tree's far leaves come about 0.3 ns after its mean.
set root_net NULL
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [string match *_regs [[[[$iterm getInst] findITerm X] getNet] getName]]} {
    set root_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$root_net eq "NULL"} {
  utl::error FLW 71 "No register tree below [$trunk_net getName]."
}
for {set index 1} {$index <= 8 && [latest $ungated_pins] < $flop_mean - 0.06} {incr index} {
  set root_loads [lmap iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    get_pins [iterm_name $iterm]
  }]
  set driver [[$root_net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -load_pins $root_loads -buffer_cell sg13g2_buf_16 \
    -buffer_name clk_regs_delay -net_name clk_regs_delayed \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set root_net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
  $root_net setSigType CLOCK
  estimate_parasitics -placement
}
utl::info FLW 69 [format "Ungated flops at %.3f ns, the latest at %.3f ns, after %d root buffers." \
  [arrival $ungated_pins] [latest $ungated_pins] [expr {$index - 1}]]

# Collect the tree's nets again, with the root buffers
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(clkbuf.*clk_trunk|clk_regs_delay)} [[$driver getInst] getName]]} {
    lappend tree_nets $net
  }
}

# Delay each leaf of the ungated tree that drives only flops until they meet
# the mean
set pad_targets {}
set ungated_leaves [dict create]
foreach pin $ungated_pins {
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  dict lappend ungated_leaves [[[[$iterm getNet] getFirstOutput] getInst] getName] [get_full_name $pin]
}
dict for {leaf pins} $ungated_leaves {
  set leaf_inst [$block findInst $leaf]
  if {![string match sg13g2_buf_* [[$leaf_inst getMaster] getName]] \
    || [load_count [[$leaf_inst findITerm X] getNet]] != [llength $pins]} {
    continue
  }
  lappend pad_targets [list $leaf A $pins $flop_mean]
}

# Move the gates whose registers come after the mean up their branch, then
# delay each gate until its registers meet the mean
foreach entry $gate_means {
  lassign $entry gate_name gate_mean
  if {$gate_mean > $flop_mean + 0.02} {
    tap_pin [[sta::sta_to_db_inst [get_cells $gate_name]] findITerm CLK] \
      [expr {$flop_mean - [dict get $gate_leads $gate_name]}]
  }
}
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set gate_inst [sta::sta_to_db_inst $gate]
  set gated_pins [lmap iterm [tree_sinks [[$gate_inst findITerm GCLK] getNet]] {iterm_name $iterm}]
  lappend pad_targets [list $gate_name CLK $gated_pins $flop_mean]
}

# Move each test-mode clock mux's clk input in the same way, so that the ADC
# and SPI registers meet the others in the test modes. The offset below the
# mux is taken through its functional input.
foreach pin $test_clock_pins {
  lassign [split $pin /] mux_name clock_input
  set mux [$block findInst $mux_name]
  set muxed_pins [lmap iterm [tree_sinks [[$mux findITerm X] getNet]] {iterm_name $iterm}]
  set functional_input [expr {$clock_input eq "A1" ? "A0" : "A1"}]
  set offset [expr {[arrival $muxed_pins] - [arrival $mux_name/$functional_input]}]
  set target [expr {$flop_mean - $offset}]
  tap_pin [$mux findITerm $clock_input] $target
  lappend pad_targets [list $mux_name $clock_input [list $pin] $target]
  utl::info FLW 64 [format "Test clock mux %s: %d registers, %.3f ns behind its input" \
    $mux_name [llength $muxed_pins] $offset]
}

# Hang each SRAM clock pin about 0.3 ns ahead of the mean flop arrival, to
# give the read path time
set sram_lead 0.3
foreach iterm $sram_clock_pins {
  tap_pin $iterm [expr {$flop_mean - $sram_lead}]
  lappend pad_targets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [list [iterm_name $iterm]] \
    [expr {$flop_mean - $sram_lead}]]
}
global_connect
pad_pins $pad_targets
utl::info FLW 70 "$tap_count tap buffers and $pad_count delay buffers ahead of gates, muxes and SRAM clock pins."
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
for {set index 1} {$index <= 12 && [arrival $divider_name/CLK] < $divider_target} {incr index} {
  lassign [$divider getLocation] x y
  set buffer [insert_buffer -load_pins [get_pins $divider_name/CLK] -buffer_cell sg13g2_buf_2 \
    -buffer_name clk_divider_delay -net_name clk_divider_delayed \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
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
  set net [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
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
