# Gaura-WPMR elaboration

yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read kit cells, pads and SRAMs as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Read the RTL on one thread. Parsing on several threads gave a different
# netlist on each run (56,044 and 56,068 cells from the same inputs), and on
# one thread two runs gave the same netlist.
read_slang --top $top -D SYNTHESIS --threads 1 {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Hand the design to synthesis in a new process. slang keeps the sources'
# absolute paths, which moves later objects on the heap, and some Yosys passes
# visit objects in address order, so a checkout in another folder gave another
# netlist (56,037 and 56,002 cells from the same commit).
write_rtlil $out/elaborated.il
