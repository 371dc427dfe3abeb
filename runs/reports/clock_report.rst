.. Written by tests/checks/clocks.py (make clock-report) from run r12, commit e49172e.

=====================
Clock report, run r12
=====================

This report was written by tests/checks/clocks.py from the final database of run r12 (commit e49172e,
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
func          slow    clk       clk pad            6838 (15 SRAM)  2.479          2.934           0.454      0.163
func          slow    adc_clk   adc_clk pad        145             1.085          1.104           0.018      0.038
func          slow    spi_sclk  spi_sclk pad       50              1.225          1.247           0.021      0.043
func          slow    clk_div2  clk pad, divider   10              3.120          3.139           0.019      0.048
func          slow    out_clk   clk pad, divider   port            7.926          7.926           n/a        3.749
func          fast    clk       clk pad            6838 (15 SRAM)  1.088          1.320           0.232      0.113
func          fast    adc_clk   adc_clk pad        145             0.443          0.456           0.013      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.511          0.532           0.021      0.019
func          fast    clk_div2  clk pad, divider   10              1.310          1.319           0.008      0.022
func          fast    out_clk   clk pad, divider   port            3.340          3.340           n/a        1.730
scan_capture  slow    clk       clk pad            7043 (15 SRAM)  2.479          2.934           0.454      0.163
scan_capture  slow    adc_clk   clk pad, test mux  145             2.746          2.764           0.018      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.705          2.726           0.021      0.043
scan_capture  slow    clk_div2  clk pad, test mux  10              2.840          2.859           0.019      0.048
scan_capture  slow    out_clk   clk pad, divider   port            7.926          7.926           n/a        3.749
scan_capture  fast    clk       clk pad            7043 (15 SRAM)  1.088          1.320           0.232      0.113
scan_capture  fast    adc_clk   clk pad, test mux  145             1.193          1.207           0.014      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.177          1.198           0.021      0.019
scan_capture  fast    clk_div2  clk pad, test mux  10              1.252          1.260           0.008      0.022
scan_capture  fast    out_clk   clk pad, divider   port            3.340          3.340           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.793              clk_div2 fall  3.120 to 3.139  10, 2.839 to 2.933        0.299      3.207                      7.926
func          fast    0.780              clk_div2 fall  1.310 to 1.319  10, 1.263 to 1.319        0.054      1.348                      3.340
scan_capture  slow    1.793              clk rise       2.840 to 2.859  10, 2.839 to 2.933        0.092      3.207                      7.926
scan_capture  fast    0.780              clk rise       1.252 to 1.260  10, 1.263 to 1.319        0.066      1.348                      3.340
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
hold\* from repair_timing      395    6450        0.59%
\*_delay from the clock stage  65     1060        0.10%
other delay cells              0      0           0.00%
all hold cells                 460    7510        0.69%
standard cells                        1093802     100%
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
L3      2.497 to 2.498   23, 2.784 to 2.810             33, 2.784 to 2.818          +2.610 (B_MEN)      32, 2.777 to 2.820           +1.573 (ram_word[31])
L4      2.486            24, 2.784 to 2.800             33, 2.784 to 2.812          +2.834 (B_MEN)      32, 2.797 to 2.808           +1.602 (ram_word[26])
L5      2.487            25, 2.784 to 2.812             33, 2.771 to 2.812          +2.314 (B_MEN)      32, 2.772 to 2.808           +1.534 (ram_word[29])
HIST    2.511            25, 2.784 to 2.854             33, 2.777 to 2.811          +2.556 (B_MEN)      32, 2.663 to 2.855           +1.405 (hist_data[18])
TAPE    2.479 to 2.503   25, 2.784 to 2.817             65, 2.765 to 2.801          +1.890 (B_DIN[30])  32, 2.765 to 2.800           +1.565 (tap_even[2])
TAPO    2.492            25, 2.784 to 2.817             67, 2.784 to 2.831          +2.132 (B_DIN[27])  32, 2.795 to 2.831           +1.594 (tap_odd[17])
OUTBUF  2.539 to 2.540   9, 2.843 to 2.845              9, 2.843 to 2.899           +5.647 (B_MEN)      9, 2.756 to 2.932            +1.577 (read_word[6])
TRAIN   2.522            10, 2.784 to 2.854             16, 2.878 to 2.927          +5.351 (A_WEN)      16, 2.781 to 2.832           +1.784 (train_word[4])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  ======================
L3      1.099            23, 1.221 to 1.237             33, 1.216 to 1.241          +0.083 (B_ADDR[2])  32, 1.219 to 1.240           +1.693 (ram_word[25])
L4      1.092            24, 1.222 to 1.234             33, 1.216 to 1.242          +0.067 (B_DIN[28])  32, 1.224 to 1.242           +1.684 (ram_word[3])
L5      1.093            25, 1.224 to 1.240             33, 1.208 to 1.240          +0.044 (B_DIN[14])  32, 1.212 to 1.235           +1.659 (ram_word[27])
HIST    1.108            25, 1.228 to 1.269             33, 1.223 to 1.248          +0.081 (B_ADDR[6])  32, 1.182 to 1.269           +1.665 (hist_data[25])
TAPE    1.091 to 1.102   25, 1.228 to 1.251             65, 1.210 to 1.235          +0.090 (B_DIN[17])  32, 1.210 to 1.233           +1.694 (tap_even[1])
TAPO    1.109            25, 1.228 to 1.251             67, 1.228 to 1.254          +0.065 (B_DIN[3])   32, 1.229 to 1.254           +1.678 (tap_odd[29])
OUTBUF  1.128 to 1.129   9, 1.267 to 1.269              9, 1.267 to 1.301           +0.147 (A_DIN[8])   9, 1.234 to 1.319            +1.654 (read_word[8])
TRAIN   1.119            10, 1.235 to 1.258             16, 1.252 to 1.288          +0.102 (A_REN)      16, 1.232 to 1.247           +1.620 (train_word[9])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
