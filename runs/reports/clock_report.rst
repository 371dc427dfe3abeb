.. Written by tests/checks/clocks.py (make clock-report) from run r38, commit b8e1047.

=====================
Clock report, run r38
=====================

This report was written by tests/checks/clocks.py from the final database of run r38 (commit b8e1047,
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
func          slow    clk       clk pad            6873 (15 SRAM)  2.595          3.163           0.567      0.228
func          slow    adc_clk   adc_clk pad        145             1.074          1.100           0.026      0.042
func          slow    spi_sclk  spi_sclk pad       50              1.232          1.278           0.046      0.095
func          slow    clk_div2  clk pad, divider   10              2.930          2.932           0.002      0.034
func          slow    out_clk   clk pad, divider   port            7.787          7.787           n/a        3.749
func          fast    clk       clk pad            6873 (15 SRAM)  1.131          1.356           0.225      0.087
func          fast    adc_clk   adc_clk pad        145             0.440          0.455           0.014      0.018
func          fast    spi_sclk  spi_sclk pad       50              0.501          0.546           0.044      0.055
func          fast    clk_div2  clk pad, divider   10              1.260          1.261           0.000      0.015
func          fast    out_clk   clk pad, divider   port            3.305          3.305           n/a        1.730
scan_capture  slow    clk       clk pad            7078 (15 SRAM)  2.595          3.163           0.567      0.228
scan_capture  slow    adc_clk   clk pad, test mux  145             2.754          2.780           0.026      0.042
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.949          2.995           0.046      0.095
scan_capture  slow    clk_div2  clk pad, test mux  10              3.038          3.040           0.002      0.034
scan_capture  slow    out_clk   clk pad, divider   port            7.787          7.787           n/a        3.749
scan_capture  fast    clk       clk pad            7078 (15 SRAM)  1.131          1.356           0.225      0.087
scan_capture  fast    adc_clk   clk pad, test mux  145             1.209          1.223           0.014      0.018
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.278          1.323           0.044      0.055
scan_capture  fast    clk_div2  clk pad, test mux  10              1.321          1.322           0.001      0.015
scan_capture  fast    out_clk   clk pad, divider   port            3.305          3.305           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.899              clk_div2 fall  2.930 to 2.932  10, 2.826 to 2.972        0.104      3.071                      7.787
func          fast    0.833              clk_div2 fall  1.260 to 1.261  10, 1.255 to 1.313        0.052      1.313                      3.305
scan_capture  slow    1.899              clk rise       3.038 to 3.040  10, 2.826 to 2.972        0.212      3.071                      7.787
scan_capture  fast    0.833              clk rise       1.321 to 1.322  10, 1.255 to 1.313        0.067      1.313                      3.305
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
hold\* from repair_timing      701    11447       1.10%
\*_delay from the clock stage  64     1043        0.10%
other delay cells              0      0           0.00%
all hold cells                 765    12490       1.20%
standard cells                        1040319     100%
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
L3      2.645 to 2.646   23, 2.847 to 2.966             33, 2.966 to 3.005          +3.860 (B_ADDR[1])  32, 2.905 to 3.014           +1.487 (ram_word[3])
L4      2.636 to 2.638   24, 2.783 to 2.966             33, 2.966 to 3.042          +3.809 (B_ADDR[2])  32, 2.958 to 2.989           +1.545 (ram_word[12])
L5      2.635 to 2.636   25, 2.848 to 2.966             33, 2.966 to 3.114          +3.360 (B_ADDR[6])  32, 2.959 to 3.032           +1.549 (ram_word[29])
HIST    2.689 to 2.695   25, 2.809 to 3.033             33, 2.911 to 2.966          +2.938 (B_MEN)      32, 2.920 to 2.984           +1.523 (hist_data[30])
TAPE    2.595 to 2.596   25, 2.864 to 2.993             65, 2.872 to 3.027          +2.208 (B_MEN)      32, 2.872 to 3.027           +1.548 (tap_even[13])
TAPO    2.604 to 2.666   25, 2.864 to 2.993             67, 2.940 to 3.085          +1.095 (B_DIN[27])  32, 2.940 to 3.085           +1.629 (tap_odd[17])
OUTBUF  2.674 to 2.676   9, 2.950 to 2.973              9, 2.900 to 2.973           +5.723 (A_MEN)      9, 2.855 to 2.972            +1.516 (read_word[0])
TRAIN   2.659            10, 2.691 to 2.996             16, 2.962 to 3.163          +5.571 (A_DIN[9])   16, 3.058 to 3.080           +1.872 (train_word[4])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      1.191            23, 1.278 to 1.321             33, 1.292 to 1.318          +0.070 (B_ADDR[1])  32, 1.267 to 1.295           +1.665 (ram_word[15])
L4      1.187            24, 1.238 to 1.318             33, 1.303 to 1.318          +0.091 (B_ADDR[0])  32, 1.283 to 1.308           +1.648 (ram_word[9])
L5      1.180            25, 1.269 to 1.318             33, 1.304 to 1.331          +0.041 (B_DIN[2])   32, 1.280 to 1.305           +1.646 (ram_word[2])
HIST    1.174 to 1.176   25, 1.242 to 1.335             33, 1.258 to 1.318          +0.091 (B_DIN[30])  32, 1.263 to 1.291           +1.662 (hist_data[31])
TAPE    1.131 to 1.131   25, 1.278 to 1.318             65, 1.255 to 1.318          +0.066 (B_DIN[31])  32, 1.255 to 1.304           +1.638 (tap_even[0])
TAPO    1.148 to 1.161   25, 1.278 to 1.318             67, 1.276 to 1.335          +0.063 (B_DIN[0])   32, 1.276 to 1.335           +1.610 (tap_odd[21])
OUTBUF  1.193 to 1.194   9, 1.307 to 1.313              9, 1.282 to 1.313           +0.080 (A_DIN[4])   9, 1.264 to 1.313            +1.694 (read_word[4])
TRAIN   1.179            10, 1.193 to 1.319             16, 1.291 to 1.356          +0.107 (A_REN)      16, 1.316 to 1.325           +1.551 (train_word[11])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
