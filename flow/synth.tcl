# Gaura-WPMR synthesis

yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 7500}]
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pads $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set srams [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

# Read the elaborated design, whose black boxes hold the kit's cells, pads and SRAMs
read_rtlil $out/elaborated.il
hierarchy -check -top $top
set area_libs [list -liberty $cells -liberty $pads]
foreach sram $srams {
  lappend area_libs -liberty $sram
}

# Mark the cells that the RTL instantiates by hand, so that no later step maps, sizes or removes them
setattr -set hand_instantiated 1 t:sg13g2_*

# Mark each register's own variable, so that its flops keep the RTL name rather than another name of the same net
yosys proc
splitnets
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} w:* %i

# Elaborate, flatten and map adders to Kogge-Stone carry trees
# Skip the generic ABC pass, since it turns those trees back into ripple chains and left the accumulators 1.5 ns short.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -extra-map $adder_map
synth -top $top -run fine: -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
opt -purge

# Name each flop after its output bit
splitnets
yosys rename -wire t:*DFF*

# Map latches and flops
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero

# Map logic for delay at the slow corner
# The area script of the stock flow maps for delay, which met the period here where the speed script did not.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cells {*}$dont_use -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge
tee -q -o $out/stat_abc.txt stat {*}$area_libs

# Remove the buffers that ABC added
# Placement repairs fanout and wire load against the real layout, so these only add cells.
set unbuffer $out/unbuffer.v
set map [open $unbuffer w]
foreach size {1 2 4 8 16} {
  puts $map "module sg13g2_buf_$size (input A, output X);\n  assign X = A;\nendmodule"
}
close $map
select -set abc_buffers t:sg13g2_buf_* a:hand_instantiated %d
log "ABC buffers removed: [llength [tee -q -s result.string select -list @abc_buffers]]"
techmap -map $unbuffer @abc_buffers
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write the netlist
tee -o $out/check.txt check
check -assert -mapped
tee -o $out/stat.txt stat {*}$area_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
