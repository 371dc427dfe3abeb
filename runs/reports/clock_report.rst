.. Written by tests/checks/clocks.py (make clock-report) from run r10, commit 52e3773.

=====================
Clock report, run r10
=====================

This report was written by tests/checks/clocks.py from the final database of run r10 (commit 52e3773,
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
func          slow    clk       clk pad            6838 (15 SRAM)  2.481          2.929           0.448      0.164
func          slow    adc_clk   adc_clk pad        145             1.089          1.106           0.017      0.038
func          slow    spi_sclk  spi_sclk pad       50              1.226          1.247           0.022      0.043
func          slow    clk_div2  clk pad, divider   10              3.122          3.140           0.018      0.048
func          slow    out_clk   clk pad, divider   port            7.927          7.927           n/a        3.749
func          fast    clk       clk pad            6838 (15 SRAM)  1.089          1.315           0.227      0.113
func          fast    adc_clk   adc_clk pad        145             0.444          0.456           0.012      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.511          0.532           0.021      0.019
func          fast    clk_div2  clk pad, divider   10              1.311          1.318           0.007      0.021
func          fast    out_clk   clk pad, divider   port            3.341          3.341           n/a        1.730
scan_capture  slow    clk       clk pad            7043 (15 SRAM)  2.481          2.929           0.448      0.164
scan_capture  slow    adc_clk   clk pad, test mux  145             2.750          2.767           0.017      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.707          2.728           0.022      0.043
scan_capture  slow    clk_div2  clk pad, test mux  10              2.833          2.850           0.017      0.048
scan_capture  slow    out_clk   clk pad, divider   port            7.927          7.927           n/a        3.749
scan_capture  fast    clk       clk pad            7043 (15 SRAM)  1.089          1.315           0.227      0.113
scan_capture  fast    adc_clk   clk pad, test mux  145             1.195          1.207           0.012      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.178          1.199           0.021      0.019
scan_capture  fast    clk_div2  clk pad, test mux  10              1.247          1.254           0.007      0.021
scan_capture  fast    out_clk   clk pad, divider   port            3.341          3.341           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.792              clk_div2 fall  3.122 to 3.140  10, 2.837 to 2.924        0.302      3.208                      7.927
func          fast    0.780              clk_div2 fall  1.311 to 1.318  10, 1.262 to 1.314        0.055      1.348                      3.341
scan_capture  slow    1.792              clk rise       2.833 to 2.850  10, 2.837 to 2.924        0.089      3.208                      7.927
scan_capture  fast    0.780              clk rise       1.247 to 1.254  10, 1.262 to 1.314        0.065      1.348                      3.341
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
hold\* from repair_timing      391    6385        0.58%
\*_delay from the clock stage  65     1060        0.10%
other delay cells              0      0           0.00%
all hold cells                 456    7444        0.68%
standard cells                        1093737     100%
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
L3      2.500 to 2.501   23, 2.782 to 2.814             33, 2.783 to 2.820          +2.639 (B_MEN)      32, 2.787 to 2.822           +1.579 (ram_word[31])
L4      2.488            24, 2.782 to 2.800             33, 2.783 to 2.804          +2.863 (B_MEN)      32, 2.798 to 2.809           +1.603 (ram_word[24])
L5      2.497 to 2.497   25, 2.782 to 2.822             33, 2.774 to 2.822          +2.355 (B_MEN)      32, 2.781 to 2.817           +1.525 (ram_word[29])
HIST    2.513            25, 2.782 to 2.855             33, 2.778 to 2.812          +2.583 (B_MEN)      32, 2.664 to 2.856           +1.405 (hist_data[18])
TAPE    2.481 to 2.505   25, 2.782 to 2.816             65, 2.767 to 2.803          +1.961 (B_DIN[4])   32, 2.767 to 2.801           +1.563 (tap_even[2])
TAPO    2.494            25, 2.782 to 2.816             67, 2.783 to 2.828          +2.180 (B_DIN[27])  32, 2.796 to 2.828           +1.591 (tap_odd[17])
OUTBUF  2.529 to 2.530   9, 2.841 to 2.843              9, 2.841 to 2.885           +5.624 (B_MEN)      9, 2.746 to 2.922            +1.577 (read_word[6])
TRAIN   2.525            10, 2.785 to 2.857             16, 2.879 to 2.929          +5.342 (A_WEN)      16, 2.783 to 2.829           +1.784 (train_word[5])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  ======================
L3      1.099 to 1.100   23, 1.222 to 1.238             33, 1.216 to 1.242          +0.008 (B_DIN[4])   32, 1.223 to 1.241           +1.694 (ram_word[25])
L4      1.093            24, 1.222 to 1.234             33, 1.217 to 1.239          +0.042 (B_DIN[26])  32, 1.224 to 1.242           +1.684 (ram_word[27])
L5      1.096            25, 1.227 to 1.243             33, 1.211 to 1.244          +0.028 (B_DIN[26])  32, 1.215 to 1.238           +1.661 (ram_word[27])
HIST    1.109            25, 1.228 to 1.270             33, 1.222 to 1.248          +0.088 (B_ADDR[6])  32, 1.182 to 1.270           +1.666 (hist_data[25])
TAPE    1.091 to 1.103   25, 1.228 to 1.250             65, 1.210 to 1.236          +0.082 (B_DIN[17])  32, 1.210 to 1.234           +1.694 (tap_even[1])
TAPO    1.109            25, 1.228 to 1.250             67, 1.227 to 1.252          +0.065 (B_DIN[3])   32, 1.229 to 1.252           +1.680 (tap_odd[29])
OUTBUF  1.123 to 1.124   9, 1.266 to 1.268              9, 1.266 to 1.294           +0.147 (A_DIN[8])   9, 1.228 to 1.313            +1.653 (read_word[8])
TRAIN   1.120            10, 1.236 to 1.260             16, 1.253 to 1.290          +0.103 (A_REN)      16, 1.232 to 1.246           +1.623 (train_word[9])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
