.. Written by tests/checks/clocks.py (make clock-report) from run r23, commit 68b75c0.

=====================
Clock report, run r23
=====================

This report was written by tests/checks/clocks.py from the final database of run r23 (commit 68b75c0,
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
func          slow    clk       clk pad            6873 (15 SRAM)  2.576          3.069           0.493      0.202
func          slow    adc_clk   adc_clk pad        145             1.048          1.062           0.014      0.038
func          slow    spi_sclk  spi_sclk pad       50              0.952          0.959           0.007      0.038
func          slow    clk_div2  clk pad, divider   10              2.936          2.937           0.001      0.031
func          slow    out_clk   clk pad, divider   port            7.836          7.836           n/a        3.749
func          fast    clk       clk pad            6873 (15 SRAM)  1.122          1.347           0.225      0.076
func          fast    adc_clk   adc_clk pad        145             0.429          0.442           0.012      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.388          0.394           0.006      0.017
func          fast    clk_div2  clk pad, divider   10              1.264          1.266           0.002      0.013
func          fast    out_clk   clk pad, divider   port            3.321          3.321           n/a        1.730
scan_capture  slow    clk       clk pad            7078 (15 SRAM)  2.576          3.069           0.493      0.202
scan_capture  slow    adc_clk   clk pad, test mux  145             2.787          2.801           0.014      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.764          2.771           0.007      0.038
scan_capture  slow    clk_div2  clk pad, test mux  10              2.979          2.981           0.002      0.031
scan_capture  slow    out_clk   clk pad, divider   port            7.836          7.836           n/a        3.749
scan_capture  fast    clk       clk pad            7078 (15 SRAM)  1.122          1.347           0.225      0.076
scan_capture  fast    adc_clk   clk pad, test mux  145             1.219          1.231           0.012      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.204          1.211           0.006      0.017
scan_capture  fast    clk_div2  clk pad, test mux  10              1.293          1.294           0.002      0.013
scan_capture  fast    out_clk   clk pad, divider   port            3.321          3.321           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    1.885              clk_div2 fall  2.936 to 2.937  10, 2.889 to 3.045        0.108      3.080                      7.836
func          fast    0.827              clk_div2 fall  1.264 to 1.266  10, 1.286 to 1.347        0.082      1.319                      3.321
scan_capture  slow    1.885              clk rise       2.979 to 2.981  10, 2.889 to 3.045        0.092      3.080                      7.836
scan_capture  fast    0.827              clk rise       1.293 to 1.294  10, 1.286 to 1.347        0.053      1.319                      3.321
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
hold\* from repair_timing      550    9010        0.87%
\*_delay from the clock stage  63     1027        0.10%
other delay cells              0      0           0.00%
all hold cells                 613    10037       0.97%
standard cells                        1036723     100%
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
L3      2.633 to 2.634   23, 2.822 to 2.952             33, 2.923 to 3.047          +3.007 (B_MEN)      32, 2.933 to 3.020           +1.528 (ram_word[2])
L4      2.654 to 2.655   24, 2.826 to 2.978             33, 2.923 to 3.008          +3.001 (B_MEN)      32, 2.930 to 2.989           +1.500 (ram_word[31])
L5      2.616 to 2.618   25, 2.824 to 2.974             33, 2.923 to 3.029          +2.713 (B_MEN)      32, 2.954 to 3.019           +1.558 (ram_word[29])
HIST    2.576 to 2.651   25, 2.826 to 2.972             33, 2.867 to 2.970          +2.064 (B_MEN)      32, 2.917 to 2.973           +1.490 (hist_data[13])
TAPE    2.640 to 2.642   25, 2.671 to 2.973             65, 2.903 to 3.006          +1.548 (B_MEN)      32, 2.903 to 3.005           +1.571 (tap_even[3])
TAPO    2.695 to 2.701   25, 2.671 to 2.973             67, 2.826 to 3.068          +1.908 (B_DIN[26])  32, 2.850 to 3.014           +1.422 (tap_odd[9])
OUTBUF  2.685 to 2.686   9, 3.006 to 3.009              9, 2.995 to 3.006           +5.625 (A_MEN)      9, 2.700 to 3.044            +1.395 (read_word[8])
TRAIN   2.641            10, 2.826 to 2.943             16, 2.963 to 3.063          +5.708 (A_DIN[12])  16, 2.904 to 2.975           +1.757 (train_word[1])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      1.176            23, 1.252 to 1.308             33, 1.294 to 1.310          +0.068 (B_ADDR[0])  32, 1.272 to 1.298           +1.648 (ram_word[15])
L4      1.190            24, 1.252 to 1.324             33, 1.293 to 1.297          +0.090 (B_DIN[15])  32, 1.271 to 1.289           +1.670 (ram_word[17])
L5      1.166            25, 1.252 to 1.312             33, 1.294 to 1.308          +0.077 (B_ADDR[0])  32, 1.278 to 1.304           +1.633 (ram_word[18])
HIST    1.122 to 1.179   25, 1.252 to 1.310             33, 1.256 to 1.294          +0.109 (B_DIN[31])  32, 1.257 to 1.289           +1.663 (hist_data[30])
TAPE    1.151            25, 1.190 to 1.309             65, 1.266 to 1.306          +0.100 (B_DIN[20])  32, 1.266 to 1.296           +1.669 (tap_even[22])
TAPO    1.179 to 1.181   25, 1.190 to 1.309             67, 1.237 to 1.322          +0.041 (B_DIN[6])   32, 1.237 to 1.303           +1.667 (tap_odd[21])
OUTBUF  1.201            9, 1.333 to 1.335              9, 1.326 to 1.333           +0.099 (A_DIN[7])   9, 1.202 to 1.346            +1.681 (read_word[0])
TRAIN   1.178            10, 1.256 to 1.306             16, 1.276 to 1.325          +0.097 (A_DIN[1])   16, 1.261 to 1.285           +1.587 (train_word[15])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
