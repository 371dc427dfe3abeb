.. Written by tests/checks/clocks.py (make clock-report) from run r25, commit dd58b77.

=====================
Clock report, run r25
=====================

This report was written by tests/checks/clocks.py from the final database of run r25 (commit dd58b77,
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
func          slow    clk       clk pad            6873 (15 SRAM)  2.586          3.050           0.464      0.187
func          slow    adc_clk   adc_clk pad        145             1.057          1.078           0.021      0.038
func          slow    spi_sclk  spi_sclk pad       50              0.985          0.992           0.007      0.039
func          slow    clk_div2  clk pad, divider   10              2.914          2.915           0.001      0.031
func          slow    out_clk   clk pad, divider   port            7.745          7.745           n/a        3.749
func          fast    clk       clk pad            6873 (15 SRAM)  1.125          1.348           0.224      0.077
func          fast    adc_clk   adc_clk pad        145             0.435          0.454           0.018      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.400          0.407           0.007      0.017
func          fast    clk_div2  clk pad, divider   10              1.257          1.258           0.001      0.013
func          fast    out_clk   clk pad, divider   port            3.294          3.294           n/a        1.730
scan_capture  slow    clk       clk pad            7078 (15 SRAM)  2.586          3.050           0.464      0.187
scan_capture  slow    adc_clk   clk pad, test mux  145             2.781          2.803           0.021      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.748          2.755           0.007      0.039
scan_capture  slow    clk_div2  clk pad, test mux  10              2.999          3.000           0.001      0.031
scan_capture  slow    out_clk   clk pad, divider   port            7.745          7.745           n/a        3.749
scan_capture  fast    clk       clk pad            7078 (15 SRAM)  1.125          1.348           0.224      0.077
scan_capture  fast    adc_clk   clk pad, test mux  145             1.219          1.237           0.018      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.200          1.206           0.007      0.017
scan_capture  fast    clk_div2  clk pad, test mux  10              1.302          1.303           0.001      0.013
scan_capture  fast    out_clk   clk pad, divider   port            3.294          3.294           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.873              clk_div2 fall  2.914 to 2.915  10, 2.882 to 3.044        0.130      3.025                      7.745
func          fast    0.824              clk_div2 fall  1.257 to 1.258  10, 1.286 to 1.348        0.090      1.301                      3.294
scan_capture  slow    1.873              clk rise       2.999 to 3.000  10, 2.882 to 3.044        0.118      3.025                      7.745
scan_capture  fast    0.824              clk rise       1.302 to 1.303  10, 1.286 to 1.348        0.046      1.301                      3.294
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
hold\* from repair_timing      532    8716        0.84%
\*_delay from the clock stage  63     1027        0.10%
other delay cells              0      0           0.00%
all hold cells                 595    9743        0.94%
standard cells                        1036422     100%
=============================  =====  ==========  ==================

SRAM boundaries
---------------

Each SRAM's clock pins are shown against the registers that launch its address and control inputs (ADDR, MEN,
WEN, REN, BM) and its data inputs (DIN), and the registers that capture its DOUT, in func. The worst path on
each side names its SRAM pin going in and its capturing register coming out. Setup is given at the slow corner
and hold at the fast corner.

Setup slack at the slow corner, parasitics extracted slow_1p08V_125C.spef:

======  ===============  =============================  ==========================  ==============  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Setup in (ns)   DOUT capture: n, clock (ns)  Setup out (ns)
======  ===============  =============================  ==========================  ==============  ===========================  ======================
L3      2.623 to 2.624   23, 2.811 to 2.942             33, 2.914 to 3.042          +2.819 (B_MEN)  32, 2.932 to 3.018           +1.536 (ram_word[5])
L4      2.635 to 2.636   24, 2.811 to 2.961             33, 2.914 to 2.989          +2.792 (B_MEN)  32, 2.923 to 2.980           +1.513 (ram_word[31])
L5      2.606 to 2.608   25, 2.811 to 2.961             33, 2.914 to 3.030          +2.470 (B_MEN)  32, 2.932 to 3.014           +1.548 (ram_word[29])
HIST    2.586 to 2.642   25, 2.811 to 2.957             33, 2.846 to 2.955          +1.885 (B_MEN)  32, 2.906 to 2.950           +1.485 (hist_data[14])
TAPE    2.628 to 2.629   25, 2.664 to 2.956             65, 2.887 to 2.994          +1.345 (B_MEN)  32, 2.887 to 2.984           +1.569 (tap_even[2])
TAPO    2.681 to 2.683   25, 2.664 to 2.956             67, 2.811 to 3.048          +1.821 (B_MEN)  32, 2.836 to 2.999           +1.424 (tap_odd[9])
OUTBUF  2.670 to 2.670   9, 2.993 to 3.001              9, 2.986 to 2.995           +5.686 (A_MEN)  9, 2.691 to 3.044            +1.397 (read_word[8])
TRAIN   2.634            10, 2.816 to 2.931             16, 2.941 to 3.042          +5.691 (A_WEN)  16, 2.887 to 2.950           +1.751 (train_word[1])
======  ===============  =============================  ==========================  ==============  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      1.173            23, 1.246 to 1.304             33, 1.291 to 1.309          +0.071 (B_ADDR[0])  32, 1.271 to 1.297           +1.646 (ram_word[15])
L4      1.183            24, 1.246 to 1.318             33, 1.286 to 1.291          +0.088 (B_ADDR[2])  32, 1.268 to 1.286           +1.667 (ram_word[17])
L5      1.163 to 1.163   25, 1.246 to 1.308             33, 1.291 to 1.308          +0.073 (B_ADDR[0])  32, 1.272 to 1.303           +1.632 (ram_word[18])
HIST    1.125 to 1.176   25, 1.246 to 1.306             33, 1.249 to 1.291          +0.101 (B_DIN[31])  32, 1.253 to 1.283           +1.667 (hist_data[30])
TAPE    1.143            25, 1.188 to 1.304             65, 1.259 to 1.298          +0.107 (B_DIN[20])  32, 1.259 to 1.290           +1.666 (tap_even[23])
TAPO    1.175            25, 1.188 to 1.304             67, 1.231 to 1.315          +0.032 (B_DIN[1])   32, 1.231 to 1.295           +1.671 (tap_odd[21])
OUTBUF  1.194            9, 1.329 to 1.333              9, 1.324 to 1.332           +0.103 (A_DIN[6])   9, 1.200 to 1.348            +1.675 (read_word[0])
TRAIN   1.175            10, 1.253 to 1.302             16, 1.265 to 1.317          +0.094 (A_DIN[1])   16, 1.258 to 1.278           +1.592 (train_word[15])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
