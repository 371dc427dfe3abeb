.. Written by tests/checks/clocks.py (make clock-report) from run r08, commit cd6bb51.

=====================
Clock report, run r08
=====================

This report was written by tests/checks/clocks.py from the final database of run r08 (commit cd6bb51,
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
func          slow    clk       clk pad            6838 (15 SRAM)  2.483          2.929           0.446      0.169
func          slow    adc_clk   adc_clk pad        145             1.084          1.103           0.020      0.038
func          slow    spi_sclk  spi_sclk pad       50              1.224          1.244           0.020      0.042
func          slow    clk_div2  clk pad, divider   10              2.643          2.662           0.019      0.049
func          slow    out_clk   clk pad, divider   port            7.763          7.763           n/a        3.749
func          fast    clk       clk pad            6838 (15 SRAM)  1.089          1.298           0.210      0.097
func          fast    adc_clk   adc_clk pad        145             0.442          0.455           0.013      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.510          0.531           0.021      0.019
func          fast    clk_div2  clk pad, divider   10              1.107          1.116           0.009      0.022
func          fast    out_clk   clk pad, divider   port            3.273          3.273           n/a        1.730
scan_capture  slow    clk       clk pad            7043 (15 SRAM)  2.483          2.929           0.446      0.169
scan_capture  slow    adc_clk   clk pad, test mux  145             2.750          2.770           0.019      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.707          2.728           0.020      0.042
scan_capture  slow    clk_div2  clk pad, test mux  10              2.841          2.860           0.019      0.049
scan_capture  slow    out_clk   clk pad, divider   port            7.763          7.763           n/a        3.749
scan_capture  fast    clk       clk pad            7043 (15 SRAM)  1.089          1.298           0.210      0.097
scan_capture  fast    adc_clk   clk pad, test mux  145             1.195          1.208           0.013      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.179          1.199           0.020      0.019
scan_capture  fast    clk_div2  clk pad, test mux  10              1.252          1.261           0.009      0.022
scan_capture  fast    out_clk   clk pad, divider   port            3.273          3.273           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.240              clk_div2 fall  2.643 to 2.662  10, 2.837 to 2.894        0.251      3.048                      7.763
func          fast    0.550              clk_div2 fall  1.107 to 1.116  10, 1.261 to 1.298        0.190      1.282                      3.273
scan_capture  slow    1.240              clk rise       2.841 to 2.860  10, 2.837 to 2.894        0.053      3.048                      7.763
scan_capture  fast    0.550              clk rise       1.252 to 1.261  10, 1.261 to 1.298        0.046      1.282                      3.273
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
hold\* from repair_timing      394    6434        0.59%
\*_delay from the clock stage  61     996         0.09%
other delay cells              0      0           0.00%
all hold cells                 455    7430        0.68%
standard cells                        1093688     100%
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
L3      2.503 to 2.503   23, 2.787 to 2.812             33, 2.788 to 2.824          +2.606 (B_MEN)      32, 2.784 to 2.826           +1.574 (ram_word[31])
L4      2.491            24, 2.787 to 2.802             33, 2.788 to 2.809          +2.827 (B_MEN)      32, 2.800 to 2.815           +1.603 (ram_word[26])
L5      2.490            25, 2.787 to 2.815             33, 2.774 to 2.816          +2.308 (B_MEN)      32, 2.775 to 2.810           +1.534 (ram_word[29])
HIST    2.514            25, 2.782 to 2.857             33, 2.773 to 2.808          +2.544 (B_MEN)      32, 2.659 to 2.857           +1.400 (hist_data[18])
TAPE    2.483 to 2.510   25, 2.787 to 2.814             65, 2.769 to 2.805          +1.929 (B_DIN[5])   32, 2.769 to 2.803           +1.559 (tap_even[2])
TAPO    2.491            25, 2.787 to 2.814             67, 2.788 to 2.830          +2.160 (B_DIN[27])  32, 2.791 to 2.830           +1.597 (tap_odd[17])
OUTBUF  2.533 to 2.534   9, 2.842 to 2.844              9, 2.842 to 2.891           +5.645 (B_MEN)      9, 2.722 to 2.880            +1.542 (read_word[6])
TRAIN   2.530            10, 2.786 to 2.863             16, 2.877 to 2.929          +5.344 (A_WEN)      16, 2.784 to 2.833           +1.777 (train_word[4])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  ======================
L3      1.101            23, 1.223 to 1.238             33, 1.218 to 1.244          +0.006 (B_DIN[4])   32, 1.222 to 1.243           +1.696 (ram_word[25])
L4      1.094            24, 1.224 to 1.236             33, 1.217 to 1.241          +0.041 (B_DIN[26])  32, 1.224 to 1.245           +1.684 (ram_word[3])
L5      1.094            25, 1.225 to 1.241             33, 1.209 to 1.242          +0.029 (B_DIN[26])  32, 1.213 to 1.236           +1.658 (ram_word[27])
HIST    1.109            25, 1.228 to 1.270             33, 1.221 to 1.246          +0.090 (B_ADDR[5])  32, 1.180 to 1.270           +1.668 (hist_data[25])
TAPE    1.093 to 1.106   25, 1.231 to 1.249             65, 1.212 to 1.237          +0.079 (B_DIN[31])  32, 1.212 to 1.236           +1.695 (tap_even[1])
TAPO    1.108            25, 1.231 to 1.249             67, 1.228 to 1.253          +0.065 (B_DIN[3])   32, 1.230 to 1.253           +1.678 (tap_odd[29])
OUTBUF  1.124 to 1.125   9, 1.266 to 1.268              9, 1.266 to 1.295           +0.152 (A_DIN[8])   9, 1.205 to 1.280            +1.687 (read_word[8])
TRAIN   1.123            10, 1.236 to 1.262             16, 1.254 to 1.290          +0.103 (A_REN)      16, 1.232 to 1.248           +1.624 (train_word[9])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
