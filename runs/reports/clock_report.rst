.. Written by tests/checks/clocks.py (make clock-report) from run r32, commit 204bc46.

=====================
Clock report, run r32
=====================

This report was written by tests/checks/clocks.py from the final database of run r32 (commit 204bc46,
6_final.odb) and the parasitics of its sign-off run (fast_1p32V_m40C.spef, slow_1p08V_125C.spef). OpenROAD
26Q2 timed each mode with constraints/func.sdc or constraints/scan_capture.sdc, one corner a session, at the
slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with the constraints' 5% derate. Regenerate
it with ``make clock-report`` rather than editing it.

Latencies are the latest arrival of each clock pin's active edge, counted from the pad edge of the clock that
drives the tree. The clk_div2 registers capture on the fall of clk_div2, which the divider makes from a clk
rise, so they count from that clk edge. SRAM arrivals are taken at the macro's clock pin. The macros' internal
clock delays are in their Liberty arcs and so in the slacks.

The check judges these limits of the specification:

* insertion under 3.5 ns on every tree from its pad, and for out_clk at its pad's core input
* skew up to 0.6 ns across every flop and SRAM clock pin on clk, and within the ADC and SPI trees in func
* skew up to 0.6 ns between each clk_div2 register and the clk registers that launch into its D input
* hold cells under 8.0% of the standard-cell area
* hold slack of at least 0 ns into and out of every SRAM at the fast corner

The check passes.

Insertion and skew
------------------

The clk rows hold every flop and SRAM clock pin that clk reaches in the mode, without the divider flop, which
is the source of clk_div2. In scan_capture the test muxes put the ADC, SPI and soft-output registers on clk,
so they count in the clk row and are shown again on their own. The clk_div2 rows give the skew among its own
registers, and the skew that the check judges for them follows in the next table. The out_clk row is the
arrival at the pad pin of the port, after the output pad into 10 pF.

============  ======  ========  =================  ==============  =============  ==============  =========  ===================
Mode          Corner  Clock     From               Sinks           Earliest (ns)  Insertion (ns)  Skew (ns)  Worst pin slew (ns)
============  ======  ========  =================  ==============  =============  ==============  =========  ===================
func          slow    clk       clk pad            6873 (15 SRAM)  2.679          3.174           0.495      0.231
func          slow    adc_clk   adc_clk pad        145             1.104          1.135           0.031      0.042
func          slow    spi_sclk  spi_sclk pad       50              1.090          1.100           0.010      0.040
func          slow    clk_div2  clk pad, divider   10              3.047          3.050           0.003      0.033
func          slow    out_clk   clk pad, divider   port            8.009          8.009           n/a        3.749
func          fast    clk       clk pad            6873 (15 SRAM)  1.160          1.374           0.214      0.097
func          fast    adc_clk   adc_clk pad        145             0.450          0.470           0.020      0.018
func          fast    spi_sclk  spi_sclk pad       50              0.440          0.448           0.009      0.018
func          fast    clk_div2  clk pad, divider   10              1.307          1.309           0.002      0.015
func          fast    out_clk   clk pad, divider   port            3.383          3.383           n/a        1.731
scan_capture  slow    clk       clk pad            7078 (15 SRAM)  2.679          3.174           0.495      0.231
scan_capture  slow    adc_clk   clk pad, test mux  145             2.799          2.830           0.031      0.042
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.793          2.803           0.010      0.040
scan_capture  slow    clk_div2  clk pad, test mux  10              3.054          3.058           0.003      0.033
scan_capture  slow    out_clk   clk pad, divider   port            8.009          8.009           n/a        3.749
scan_capture  fast    clk       clk pad            7078 (15 SRAM)  1.160          1.374           0.214      0.097
scan_capture  fast    adc_clk   clk pad, test mux  145             1.218          1.238           0.020      0.018
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.218          1.227           0.009      0.018
scan_capture  fast    clk_div2  clk pad, test mux  10              1.323          1.324           0.002      0.015
scan_capture  fast    out_clk   clk pad, divider   port            3.383          3.383           n/a        1.731
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    2.025              clk_div2 fall  3.047 to 3.050  10, 2.950 to 3.079        0.097      3.240                      8.009
func          fast    0.879              clk_div2 fall  1.307 to 1.309  10, 1.310 to 1.363        0.056      1.377                      3.383
scan_capture  slow    2.025              clk rise       3.054 to 3.058  10, 2.950 to 3.079        0.105      3.240                      8.009
scan_capture  fast    0.879              clk rise       1.323 to 1.324  10, 1.310 to 1.363        0.040      1.377                      3.383
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================

Hold cells
----------

A cell counts as a hold cell when repair_timing named it hold*, or when it is a delay cell (sg13g2_dlygate*)
of any other name. The delay cells named \*_delay are the clock stage's fixed delays ahead of the soft-output
registers' D and SCD inputs and ahead of the out_clk pad. They are counted with the hold cells, although the
one at out_clk moves margin between setup and hold at the host.

=============================  =====  ==========  ==================
Cells                          Count  Area (um2)  Share of cell area
=============================  =====  ==========  ==================
hold\* from repair_timing      596    9790        0.94%
\*_delay from the clock stage  66     1076        0.10%
other delay cells              0      0           0.00%
all hold cells                 662    10866       1.05%
standard cells                        1038590     100%
=============================  =====  ==========  ==================

SRAM boundaries
---------------

Each SRAM's clock pins are shown against the registers that launch its address and control inputs (ADDR, MEN,
WEN, REN, BM) and its data inputs (DIN), and the registers that capture its DOUT, in func. The worst path on
each side names its SRAM pin going in and its capturing register coming out. Setup is given at the slow corner
and hold at the fast corner.

Setup slack at the slow corner, parasitics extracted slow_1p08V_125C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Setup in (ns)       DOUT capture: n, clock (ns)  Setup out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  ======================
L3      2.718            23, 2.911 to 3.031             33, 3.027 to 3.113          +2.890 (B_ADDR[2])  32, 2.997 to 3.122           +1.496 (ram_word[2])
L4      2.730 to 2.732   24, 3.021 to 3.059             33, 2.992 to 3.027          +2.848 (B_ADDR[2])  32, 2.973 to 3.021           +1.458 (ram_word[29])
L5      2.718 to 2.720   25, 2.927 to 3.047             33, 3.007 to 3.046          +3.000 (B_ADDR[2])  32, 2.959 to 3.078           +1.462 (ram_word[31])
HIST    2.679 to 2.776   25, 2.962 to 3.066             33, 2.943 to 3.073          +2.899 (B_ADDR[2])  32, 2.995 to 3.039           +1.435 (hist_data[30])
TAPE    2.683 to 2.685   25, 2.986 to 3.085             65, 2.919 to 3.066          +1.972 (B_ADDR[1])  32, 2.919 to 3.060           +1.520 (tap_even[12])
TAPO    2.721 to 2.745   25, 2.986 to 3.085             67, 2.981 to 3.101          +1.626 (B_DIN[28])  32, 3.006 to 3.079           +1.573 (tap_odd[27])
OUTBUF  2.740 to 2.740   9, 2.978 to 2.989              9, 2.950 to 3.079           +5.742 (A_MEN)      9, 2.970 to 3.067            +1.585 (read_word[1])
TRAIN   2.711            10, 2.897 to 3.029             16, 3.050 to 3.088          +5.556 (A_WEN)      16, 3.074 to 3.092           +1.840 (train_word[4])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      1.214            23, 1.288 to 1.345             33, 1.318 to 1.345          +0.077 (B_ADDR[0])  32, 1.293 to 1.340           +1.641 (ram_word[20])
L4      1.223            24, 1.334 to 1.360             33, 1.294 to 1.345          +0.076 (B_DIN[3])   32, 1.286 to 1.306           +1.683 (ram_word[16])
L5      1.214 to 1.214   25, 1.301 to 1.353             33, 1.293 to 1.345          +0.078 (B_DIN[3])   32, 1.286 to 1.328           +1.654 (ram_word[19])
HIST    1.160 to 1.244   25, 1.290 to 1.345             33, 1.270 to 1.345          +0.138 (B_DIN[31])  32, 1.291 to 1.303           +1.706 (hist_data[15])
TAPE    1.165            25, 1.288 to 1.364             65, 1.272 to 1.345          +0.033 (B_DIN[31])  32, 1.272 to 1.319           +1.665 (tap_even[0])
TAPO    1.176 to 1.179   25, 1.288 to 1.364             67, 1.275 to 1.345          +0.056 (A_ADDR[2])  32, 1.290 to 1.323           +1.662 (tap_odd[21])
OUTBUF  1.229            9, 1.325 to 1.330              9, 1.310 to 1.363           +0.106 (A_DIN[8])   9, 1.322 to 1.359            +1.701 (read_word[7])
TRAIN   1.217            10, 1.295 to 1.350             16, 1.308 to 1.339          +0.107 (A_DIN[1])   16, 1.321 to 1.327           +1.586 (train_word[11])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
