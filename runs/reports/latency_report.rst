Gaura-WPMR latency
==================

Written by tests/latency/latency_report.py from run r38, the bench logs that
tests/latency/run_probe.py wrote at commit b8e1047. Do not edit it by hand.

Latency is counted in clk periods (7.5 ns) from the FIFO write of sample
``32s+31``, one adc_clk period after the edge that captured it at the pins, to
the out_clk rising edge at which you take the soft value of subchannel 31 of
symbol ``s``. Add 4 clocks if you count from the capturing adc_clk edge. The
specification's bound is 184 clocks plus 4 clocks per input sample of group
delay, 1,114 clocks at D = 232.5. The runs are the chip testbench on the RTL in
Verilator, with the latency probe bound in.

Throughput
----------

The workload run took one sample every 4 clocks and one symbol every 128
clocks.

Latency of each start
---------------------

A start is the first start after the datapath is released, or the restart after
a reset in mid-traffic. DP_RESET and CAP_RESET are held for their minimum of
2,450 ns. The testbench checks that every symbol of a start has the latency of
its first symbol (spread 0 clocks in the workload run), and it places sample 0
of a restart by comparing its soft values with the model.

================================  =====================================  =======  ======  ======  ======
Run                               Start                                  Clocks   ns      Bound   Margin
================================  =====================================  =======  ======  ======  ======
workload                          first start                            350.733  2630.5  1114.0  763.3
resets seed=1 adc_phase_ps=2000   first start, before the resets         350.733  2630.5  1114.0  763.3
resets seed=1 adc_phase_ps=2000   after DP_RESET                         350.733  2630.5  1114.0  763.3
resets seed=1 adc_phase_ps=2000   after CAP_RESET                        350.733  2630.5  1114.0  763.3
resets seed=1 adc_phase_ps=2000   after DP_RESET and CAP_RESET together  350.733  2630.5  1114.0  763.3
resets seed=1 adc_phase_ps=2000   after rst_n                            349.733  2623.0  1114.0  764.3
resets seed=1 adc_phase_ps=2000   after rst_n with both CTRL resets set  350.733  2630.5  1114.0  763.3
resets seed=2 adc_phase_ps=13250  first start, before the resets         349.233  2619.2  1114.0  764.8
resets seed=2 adc_phase_ps=13250  after DP_RESET                         349.233  2619.2  1114.0  764.8
resets seed=2 adc_phase_ps=13250  after CAP_RESET                        349.233  2619.2  1114.0  764.8
resets seed=2 adc_phase_ps=13250  after DP_RESET and CAP_RESET together  349.233  2619.2  1114.0  764.8
resets seed=2 adc_phase_ps=13250  after rst_n                            349.233  2619.2  1114.0  764.8
resets seed=2 adc_phase_ps=13250  after rst_n with both CTRL resets set  349.233  2619.2  1114.0  764.8
resets seed=3 adc_phase_ps=26400  first start, before the resets         349.480  2621.1  1114.0  764.5
resets seed=3 adc_phase_ps=26400  after DP_RESET                         349.480  2621.1  1114.0  764.5
resets seed=3 adc_phase_ps=26400  after CAP_RESET                        349.480  2621.1  1114.0  764.5
resets seed=3 adc_phase_ps=26400  after DP_RESET and CAP_RESET together  349.480  2621.1  1114.0  764.5
resets seed=3 adc_phase_ps=26400  after rst_n                            349.480  2621.1  1114.0  764.5
resets seed=3 adc_phase_ps=26400  after rst_n with both CTRL resets set  350.480  2628.6  1114.0  763.5
resets seed=4 adc_phase_ps=7600   first start, before the resets         349.987  2624.9  1114.0  764.0
resets seed=4 adc_phase_ps=7600   after DP_RESET                         349.987  2624.9  1114.0  764.0
resets seed=4 adc_phase_ps=7600   after CAP_RESET                        349.987  2624.9  1114.0  764.0
resets seed=4 adc_phase_ps=7600   after DP_RESET and CAP_RESET together  349.987  2624.9  1114.0  764.0
resets seed=4 adc_phase_ps=7600   after rst_n                            350.987  2632.4  1114.0  763.0
resets seed=4 adc_phase_ps=7600   after rst_n with both CTRL resets set  350.987  2632.4  1114.0  763.0
================================  =====================================  =======  ======  ======  ======

The longest latency is 350.987 clocks, 763.0 clocks inside the bound. A restart
by DP_RESET, CAP_RESET or both did not change the latency. A restart by rst_n
changed it by at most one clock, because rst_n chooses the read phase and the
out_clk phase again. On a chip it can move by up to two clocks, since the read
phase can also move by one where an adc_clk edge falls close to a clk edge,
while the synchronizers of these runs resolve every edge the same way. The
fraction of a clock is the adc_clk phase against clk, which each run sets
(adc_phase_ps) and which stays fixed on a board while both clocks run.

Where the clocks go
-------------------

The probe notes the clock at which sample ``32s+31``, or the last result that
depends on it, crosses each stage boundary. These are measured times in the
workload run, not a derivation. Each tree level sends 16 outputs a symbol, so
its boundary is output ``16s+15``. The equalizer starts a symbol five clocks
after its last history word and works through the subchannels in order, four
clocks each, so subchannel 31 comes at the end of that 128-clock frame.

====================  ==============================================  =======  ======
Stage                 Ends at                                         Clocks   ns
====================  ==============================================  =======  ======
FIFO                  FIFO write of sample 32s+31 to its read         8.733    65.5
tree level 1          last level-1 output of the symbol               13.000   97.5
tree level 2          last level-2 output of the symbol               20.000   150.0
tree level 3          last level-3 output of the symbol               31.000   232.5
tree level 4          last level-4 output of the symbol               47.000   352.5
tree level 5          last history word of the symbol                 81.000   607.5
equalizer and slicer  soft value of subchannel 31                     143.000  1072.5
formatter and pads    out_clk rising edge at which the host takes it  7.000    52.5
total                                                                 350.733  2630.5
====================  ==============================================  =======  ======

The probe followed 37 starts and 336 symbols. Every symbol had the breakdown of
the first symbol of its start. Across starts only the FIFO stage and the
formatter and pads stage differed, as below.

================================  ======  =======  ===========  =========================  ================
Run                               Starts  Symbols  FIFO clocks  Formatter and pads clocks  Total clocks
================================  ======  =======  ===========  =========================  ================
workload                          1       43       8.733        7.000                      350.733
resets seed=1 adc_phase_ps=2000   9       72       8.733        7.000, 6.000               350.733, 349.733
resets seed=2 adc_phase_ps=13250  9       74       8.233        6.000                      349.233
resets seed=3 adc_phase_ps=26400  9       74       8.480        6.000, 7.000               349.480, 350.480
resets seed=4 adc_phase_ps=7600   9       73       8.987        6.000, 7.000               349.987, 350.987
================================  ======  =======  ===========  =========================  ================
