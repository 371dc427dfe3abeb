.. Written by tests/checks/clocks.py (make clock-report) from run r36, commit 04a18ed.

=====================
Clock report, run r36
=====================

This report was written by tests/checks/clocks.py from the final database of run r36 (commit 04a18ed,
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
func          slow    clk       clk pad            6873 (15 SRAM)  2.677          3.174           0.497      0.195
func          slow    adc_clk   adc_clk pad        145             1.054          1.083           0.030      0.041
func          slow    spi_sclk  spi_sclk pad       50              1.088          1.099           0.011      0.040
func          slow    clk_div2  clk pad, divider   10              3.052          3.056           0.003      0.033
func          slow    out_clk   clk pad, divider   port            8.015          8.015           n/a        3.749
func          fast    clk       clk pad            6873 (15 SRAM)  1.165          1.378           0.213      0.075
func          fast    adc_clk   adc_clk pad        145             0.431          0.448           0.017      0.018
func          fast    spi_sclk  spi_sclk pad       50              0.439          0.448           0.009      0.018
func          fast    clk_div2  clk pad, divider   10              1.309          1.310           0.002      0.014
func          fast    out_clk   clk pad, divider   port            3.385          3.385           n/a        1.731
scan_capture  slow    clk       clk pad            7078 (15 SRAM)  2.677          3.174           0.497      0.195
scan_capture  slow    adc_clk   clk pad, test mux  145             2.893          2.922           0.030      0.041
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.795          2.806           0.011      0.040
scan_capture  slow    clk_div2  clk pad, test mux  10              3.083          3.086           0.003      0.033
scan_capture  slow    out_clk   clk pad, divider   port            8.015          8.015           n/a        3.749
scan_capture  fast    clk       clk pad            7078 (15 SRAM)  1.165          1.378           0.213      0.075
scan_capture  fast    adc_clk   clk pad, test mux  145             1.259          1.276           0.017      0.018
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.220          1.229           0.009      0.018
scan_capture  fast    clk_div2  clk pad, test mux  10              1.335          1.336           0.002      0.014
scan_capture  fast    out_clk   clk pad, divider   port            3.385          3.385           n/a        1.731
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    2.030              clk_div2 fall  3.052 to 3.056  10, 2.957 to 3.085        0.097      3.246                      8.015
func          fast    0.881              clk_div2 fall  1.309 to 1.310  10, 1.313 to 1.365        0.057      1.379                      3.385
scan_capture  slow    2.030              clk rise       3.083 to 3.086  10, 2.957 to 3.085        0.127      3.246                      8.015
scan_capture  fast    0.881              clk rise       1.335 to 1.336  10, 1.313 to 1.365        0.031      1.379                      3.385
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
hold\* from repair_timing      695    11407       1.10%
\*_delay from the clock stage  66     1076        0.10%
other delay cells              0      0           0.00%
all hold cells                 761    12483       1.20%
standard cells                        1040406     100%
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
L3      2.722            23, 2.915 to 3.038             33, 3.033 to 3.110          +2.920 (B_ADDR[2])  32, 2.998 to 3.119           +1.491 (ram_word[2])
L4      2.734 to 2.736   24, 3.024 to 3.064             33, 2.980 to 3.033          +2.884 (B_ADDR[2])  32, 2.965 to 3.018           +1.445 (ram_word[29])
L5      2.719 to 2.721   25, 2.931 to 3.052             33, 2.986 to 3.033          +3.079 (B_ADDR[2])  32, 2.970 to 3.074           +1.470 (ram_word[31])
HIST    2.781 to 2.787   25, 2.966 to 3.074             33, 2.968 to 3.079          +3.040 (B_ADDR[2])  32, 3.006 to 3.037           +1.436 (hist_data[11])
TAPE    2.677 to 2.680   25, 3.011 to 3.088             65, 2.916 to 3.063          +2.060 (B_MEN)      32, 2.916 to 3.055           +1.523 (tap_even[12])
TAPO    2.709 to 2.745   25, 3.011 to 3.088             67, 3.016 to 3.103          +1.628 (B_DIN[28])  32, 3.027 to 3.058           +1.589 (tap_odd[17])
OUTBUF  2.745 to 2.746   9, 2.974 to 2.985              9, 2.957 to 3.085           +5.811 (A_MEN)      9, 2.966 to 3.073            +1.577 (read_word[0])
TRAIN   2.723            10, 2.906 to 3.036             16, 3.049 to 3.084          +5.580 (A_DIN[0])   16, 3.052 to 3.071           +1.808 (train_word[4])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      1.216            23, 1.289 to 1.347             33, 1.319 to 1.347          +0.079 (B_ADDR[0])  32, 1.295 to 1.339           +1.643 (ram_word[20])
L4      1.224            24, 1.335 to 1.361             33, 1.291 to 1.347          +0.071 (B_DIN[3])   32, 1.282 to 1.305           +1.685 (ram_word[16])
L5      1.213 to 1.214   25, 1.302 to 1.354             33, 1.284 to 1.347          +0.101 (B_ADDR[2])  32, 1.291 to 1.327           +1.654 (ram_word[16])
HIST    1.206 to 1.246   25, 1.294 to 1.347             33, 1.279 to 1.347          +0.115 (B_ADDR[5])  32, 1.293 to 1.304           +1.707 (hist_data[0])
TAPE    1.165            25, 1.296 to 1.366             65, 1.273 to 1.347          +0.031 (B_DIN[31])  32, 1.273 to 1.319           +1.665 (tap_even[0])
TAPO    1.175 to 1.176   25, 1.296 to 1.366             67, 1.292 to 1.347          +0.050 (A_ADDR[2])  32, 1.292 to 1.317           +1.664 (tap_odd[21])
OUTBUF  1.231            9, 1.325 to 1.330              9, 1.313 to 1.365           +0.103 (A_DIN[8])   9, 1.321 to 1.361            +1.701 (read_word[7])
TRAIN   1.222            10, 1.300 to 1.354             16, 1.308 to 1.340          +0.102 (A_DIN[1])   16, 1.314 to 1.321           +1.596 (train_word[14])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
