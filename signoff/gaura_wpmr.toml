# Gaura-WPMR sign-off

include = "signoff/gaura_wpmr.limits.toml"
design = "design.json"

# A 6.6 mm2 die with 56,000 cells: give every tool three times its time-out
patience = 3

[files]
synth = "build/gaura_wpmr/synth/gaura_wpmr.v"
odb = "build/gaura_wpmr/6_final.odb"
gds = "build/gaura_wpmr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# Pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Tester timing in scan shift, against clk at its pin
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [4.0, 10.0]
output_ns = [0.0, 10.0]

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "The 10 pF board load is above the output pads' own Liberty limit, while their delay tables reach 15 pF"

# Power at the workload, the goal of release 1.2
[[goal]]
figure = "power_mw"
max = 85.0

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the chains after placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray", "u_core.u_fifo.rd_gray", "u_core.u_fifo.wr_bin[3]", "u_core.u_fifo.rd_bin[3]"]
reason = "FIFO pointers in Gray code, so one bit changes at a time. Synthesis merges the top Gray bit into the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.mem"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_regs.rsp_toggle"]
reason = "Request and response toggles of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_write", "u_core.u_spi.req_data", "u_core.u_regs.rsp_data"]
reason = "Held stable from before the toggle until the other side has taken them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ctrl_cap_reset"]
reason = "CTRL.CAP_RESET is a static bit that the host holds for at least 2,450 ns, two SPI writes, which is over 80 adc_clk periods"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "rst_n clears the SPI domain directly, because spi_sclk stops between transfers. The interface description's SPI section requires that spi_sclk does not rise within 50 ns of rst_n rising while spi_cs_n is low, which covers the release's path to these flops (bounded to 7.5 ns) and their recovery and removal. While spi_cs_n is high, the clear holds the bit counter, the shift register and spi_miso, and the request toggle and the response synchronizer load their reset values whatever spi_sclk does"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset asserts at once and leaves the clk and adc_clk domains through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "The tester drives rst_n straight to the flops in test modes, with the synchronizers bypassed"

[[crossing]]
scheme = "static"
from = ["adc_data", "adc_ovr", "spi_mosi", "spi_cs_n"]
modes = ["scan_capture"]
reason = "The tester holds the inputs while it pulses clk at speed"
