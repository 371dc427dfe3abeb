Gaura-WPMR integration notes
============================

Gaura-WPMR takes 12-bit samples from the analog front end on the west side of
the die and sends 8-bit soft values with a forwarded clock on the east side.
The host MAC configures it over SPI from the south side. The die measures
3306 um by 2000 um, with 64 pads built from the IHP SG13G2 I/O cells, a
70 um by 70 um bond pad outside each pad cell, a corner cell at each corner
and a seal ring. It goes into the 64-lead QFN of the previous part and keeps
that board's pinout.

Figures in these notes come from run r38, the layout of release 1.2, unless
another run is named with them.

Pads and package
----------------

The table "Pads in ring order" in the Gaura-WPMR pad list gives every pad
with its side, position, instance, kit cell, signal or supply, direction,
drive or supply domain and bond pad centre. It is written from the final
database of run r38. Positions count from the north end of the west and east
sides and from the west end of the south and north sides, and the package
keeps the same sides and order.

======  ==============  =======================================================
Side    Order           Pads
======  ==============  =======================================================
West    north to south  VDD, adc_data[11] to adc_data[6], adc_clk, adc_ovr,
                        adc_data[5] to adc_data[0], VSS
East    north to south  IOVDD, IOVSS, out_data[7] to out_data[4], out_valid,
                        out_clk, out_sos, out_data[3] to out_data[0], IOVDD,
                        IOVSS, VSS
South   west to east    scan_in[0] to scan_in[2], scan_en, test_mode, rst_n,
                        clk, VDD, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq,
                        scan_out[0] to scan_out[2]
North   west to east    VDD, VSS, IOVDD, IOVSS, four times over
======  ==============  =======================================================

The 24 inputs use sg13g2_IOPadIn and the 16 outputs sg13g2_IOPadOut16mA, which
drives 16 mA. The inputs have no pull resistors, so you must drive every
input, test_mode and scan_en included. No output is three-state. spi_miso is
driven low while spi_cs_n is high, so it must not share a line with another
device's output.

Supplies
--------

=============  =======  =====  ===============================================
Supply         Nominal  Pairs  Feeds
=============  =======  =====  ===============================================
VDD, VSS       1.2 V    6      core logic, SRAMs and the core side of the pads
IOVDD, IOVSS   3.3 V    6      pad drivers and receivers
=============  =======  =====  ===============================================

Every supply runs around the whole pad ring, so a side without a pad of one
supply is fed through its neighbours. Inputs and outputs switch at 3.3 V CMOS
levels. Timing is signed off at three corners:

=======  =========  ==========  =============
Corner   Core       I/O         Temperature
=======  =========  ==========  =============
slow     1.08 V     3.0 V       125 C
typical  1.20 V     3.3 V       25 C
fast     1.32 V     3.6 V       -40 C
=======  =========  ==========  =============

Clocks
------

============  ===========  =================  =================================
Clock         Pad          Frequency          Source
============  ===========  =================  =================================
clk           south        133.33 MHz         board oscillator
adc_clk       west         33.33 MHz          same oscillator, a quarter of clk
spi_sclk      south        up to 10 MHz       host SPI master
out_clk       east         66.67 MHz          the chip, clk divided by 2
============  ===========  =================  =================================

adc_clk must be exactly a quarter of clk in frequency, so both must come from
one oscillator. Their phase does not matter, because the chip treats adc_clk
as asynchronous. If the two drift apart, the sample FIFO fills or empties and
STATUS.OVERFLOW or STATUS.UNDERFLOW is set. A single lost or extra adc_clk
edge first moves the latency by 4 clk periods without a flag, and after
either flag the frame is one sample off, so restart the datapath with
CTRL.DP_RESET. out_clk runs without a break from the end of rst_n, through
every datapath reset.

Port timing
-----------

Every window is taken at the pads, against the named clock at its own pad, in
functional mode, and every output drives a board load of 10 pF. The slack is
the worst over the ports of a row on r38's layout with sign-off's
parasitics, written by ``make port-slack`` (OpenSTA, one corner a session),
whose figures for the soft outputs and spi_miso equal sign-off's own items.

.. list-table::
   :header-rows: 1
   :widths: 17 22 28 27

   * - Ports
     - Reference
     - Window at the pads
     - Slack in r38
   * - adc_data[11:0], adc_ovr
     - adc_clk rising edge
     - may change only from 2.0 ns to 12.0 ns after an edge, so setup is 18.0
       ns and hold 2.0 ns
     - setup +16.65 ns (slow), hold +1.47 ns (slow), +1.74 ns (fast)
   * - out_data[7:0], out_valid, out_sos
     - out_clk rising edge
     - stable from 6.0 ns before to 1.0 ns after each edge
     - setup +0.352 ns (slow), +0.861 ns (fast), hold +5.83 ns (slow)
   * - spi_mosi, spi_cs_n
     - spi_sclk falling edge
     - may change only from 0 to 45 ns after it, sampled on the next rising
       edge
     - setup +3.62 ns (spi_mosi), recovery +1.91 ns (spi_cs_n), both slow;
       hold over +49 ns
   * - spi_miso
     - spi_sclk rising edge
     - stable from 45 ns before to 0 ns after the host's sampling edge
     - setup +48.07 ns (slow), hold +2.19 ns (fast)

The front end holds its data for only 2.0 ns, so adc_clk must reach the
capture flops within that time. In r38 it arrives there 1.07 to 1.10 ns
after the adc_clk pad at the slow corner and 0.44 to 0.46 ns after it at the
fast corner.

The soft values change on the falling edge of out_clk, and the host samples
them on the rising edge. The specification's budget leaves about 0.3 ns of
setup margin at the host, and r38 has 0.352 ns. The output pads' own Liberty
limit is 2.1 pF at the slow corner, while their delay tables reach 15 pF, so
keep the load on each output, trace and receiver together, at or below 15 pF.

SPI
---

The SPI slave uses mode 0 (CPOL 0, CPHA 0), MSB first, at up to 10 MHz.
spi_cs_n low opens a transfer, and the first byte is the command (bit 7 set
for a read, bits 6:0 the register address).

=========  ====================================================================
Transfer   Bits after the command
=========  ====================================================================
Write      16 data bits. The register is written at the 24th rising edge of
           spi_sclk. A transfer cut short before it writes nothing.
Read       one dummy byte, during which spi_miso is 0, then 16 data bits. The
           host samples data bit 15 on the 17th rising edge and bit 0 on the
           32nd.
=========  ====================================================================

A write takes 2.4 us at 10 MHz and takes effect in the core within 10 clk
periods of its 24th edge. Hold spi_cs_n high for at least 50 ns between
transfers. Registers, fields and the outcome of requests that meet are in the
Gaura-WPMR interface description.

Reset and bring-up
------------------

rst_n asserts at once and leaves the clk and adc_clk domains through a
synchronizer each. The SPI domain leaves reset straight from rst_n, because
spi_sclk stops between transfers. The specification's Resets section gives
these minimum lengths:

==============  ===============================================================
Reset           Minimum length
==============  ===============================================================
rst_n low       200 ns, with clk and adc_clk running
CTRL.DP_RESET   2,450 ns (326.7 clk periods) from the write that sets the bit
                to the write that clears it
CTRL.CAP_RESET  2,450 ns (326.7 clk periods, 81.7 adc_clk periods), as for
                DP_RESET
spi_cs_n high   50 ns
==============  ===============================================================

The 2,450 ns of DP_RESET and CAP_RESET is two SPI writes in a row at 10 MHz,
so any host that sets a bit in one write and clears it in the next meets it.
Bring the chip up in this order:

#. Drive test_mode and scan_en low, and keep them low in normal operation.
#. Bring up VDD and IOVDD and start clk and adc_clk.
#. Hold rst_n low for at least 200 ns with both clocks running, then release
   it. While spi_cs_n is low, spi_sclk must not rise within 50 ns of rst_n
   rising. out_clk starts, and the chip chooses its read phase at the first
   sample written into the FIFO (STATUS bit 12).
#. Write the configuration (MU, SLICE, TRAIN_START, TRAIN_LEN, CONST0 to
   CONST3, IRQ_EN). CTRL.DP_RESET is set from rst_n, so the datapath waits.
#. Write TRAIN_ADDR = 0 and then the 256 training words (32 symbols of 8
   words) through TRAIN_DATA, whose address advances by one after each write.
#. Write CTRL = 0x0000. The datapath sweeps its memories for 256 clocks,
   waits for two samples in the FIFO and starts. STATUS.RUNNING is then set,
   and the first value with out_valid high is subchannel 0 of symbol 0, with
   out_sos.

To restart the datapath, set CTRL.DP_RESET and clear it again. CTRL.CAP_RESET
also clears the capture stage and restarts the datapath in the same way. The
configuration registers and TRAIN keep their contents through both. New MU,
SLICE and CONST values need no restart, because they are used from the next
symbol.

Throughput and latency
----------------------

The chip takes one sample every 4 clk periods without a stall and sends 32
soft values every 128 clk periods. Latency runs from the FIFO write of the
last sample of a symbol, one adc_clk period after the edge that captured it at
the pads, to the out_clk rising edge at which the host takes subchannel 31 of
that symbol. It is constant and the same after every restart by DP_RESET or
CAP_RESET. A new rst_n can move it by up to two clk periods, one from the
clock at which the core first sees the FIFO write pointer move where an
adc_clk edge falls close to a clk edge, and one from the phase of out_clk,
which restarts with rst_n. The specification bounds it at 1,114 clk
periods for TAPS = 8. The workload bench run of r38 measured 350.73 clk periods with no spread, and the latency report gives the
figure of every restart and where the clock periods go.

Power and IR drop
-----------------

The power is an estimate. It is taken at the typical corner with the typical
parasitics, and its activity comes from a simulation of the workload test on
the final netlist without cell delays (241.6 us), which counts no glitches.
The workload spends 81% of its clocks with the datapath held in DP_RESET,
while the host writes the configuration and the training sequence, and the
rest streaming, so sign-off's figure is mostly that of a chip waiting in
reset. Size the supplies for the streaming figure, which ``make
streaming-power`` takes over the streaming part of the same run (200 to
238 us) on the same layout. Release 1.2's clock gates shut every datapath
bank while it waits; while it streams, most of its saving comes from the
clock tree's smaller leaf buffers.

==========================  ============  ============  ============  ============
Power                       r38 workload  r38 stream    r15 workload  r15 stream
                            (1.2)         (1.2)         (1.1)         (1.1)
==========================  ============  ============  ============  ============
Clock network               9.4 mW        18.1 mW       36.3 mW       33.4 mW
Sequential cells            9.0 mW        36.4 mW       38.2 mW       43.4 mW
Combinational cells         5.6 mW        30.5 mW       5.7 mW        31.1 mW
SRAMs                       1.0 mW        28.0 mW       1.0 mW        28.1 mW
Pads                        12.5 mW       32.5 mW       13.2 mW       36.2 mW
Total                       37.5 mW       145.5 mW      94.3 mW       172.3 mW
==========================  ============  ============  ============  ============

The r15 streaming figures are from run r20. Leakage is 0.014 mW of the
total at the workload.
The static IR drop analysis takes the core's share (the total less the
pads) at 1.2 V, fed from the supply pads.

==========  ================  ================  ============================
Rail        IR drop, r38      Streaming, r38    Limit
==========  ================  ================  ============================
VDD         0.09% (1.09 mV)   0.31% (3.72 mV)   3%, the specification's
VSS         0.09% (1.11 mV)   0.35% (4.18 mV)   3%, the specification's
==========  ================  ================  ============================

The highest current density in the grid is 8.9% of the technology limit
at the workload (VDD on Metal1) and 34.1% while streaming (VSS on Metal5),
on r38's layout with each wire segment's current taken on its own shape
(the check of run r29).

Test modes
----------

test_mode high selects the test modes. scan_en high shifts the three scan
chains, from scan_in[i] to scan_out[i], on clk at up to 25 MHz, and scan_en
low captures at the functional period. In both modes the adc_clk and spi_sclk
domains and the soft-output registers run on clk, and rst_n reaches the flops
without its synchronizers. adc_clk and spi_sclk are not used.

Hand-off views
--------------

``make handoff`` writes these views of the flat chip into build/handoff from
the signed-off database and the sign-off run's own extraction, and rebuilds no
stage of the flow.

===================  ============================================================
View                 Contents
===================  ============================================================
GDS                  layout with pad ring, seal ring and fill
LEF                  abstract with outline, pins and obstructions
Liberty              timing model of the chip's ports in functional mode, at the
                     slow, typical and fast corners
Netlist              gate-level Verilog with the kit's cells, pads and SRAMs,
                     one file without physical-only cells (filler, decap, tap
                     and antenna cells, I/O fillers, corners and bond pads) and
                     one with them
SPEF                 extracted parasitics, one file for each corner
SDC                  constraints, one file for each mode (func, scan_shift and
                     scan_capture)
Manifest             each view's file, what it covers and its size
===================  ============================================================

The Liberty models give out_clk and each soft output an arc from the rising
edge of clk, over the output pad's load range of 1 to 15 pF. Like every arc
of the models, these are nominal delays at their corner, so apply your own
derate and clock uncertainty. The soft outputs change only on the clk edges
between out_clk's rising edges, while the arcs start at every clk edge. To
time them at the board, clock the model's clk pin, define out_clk as a
clock generated from clk divided by 2 on the model's out_clk pin, propagate
both, and set the output delays of the port timing table against out_clk.
Add a hold multicycle of one clk period from clk to out_clk
(``set_multicycle_path -hold 1 -start``), because hold is otherwise checked
against the out_clk edge that coincides with a launch that never happens.
``make handoff-check`` times each model in this way at 10 pF, with the
functional SDC's 5% derate and its uncertainties (tests/checks/handoff_board.tcl).
On r38's layout this gives +0.170 ns of setup and +5.613 ns of hold at the
slow corner, and +0.783 ns and +5.902 ns at the fast corner. These lie 0.08
to 0.22 ns below sign-off's flat figures, because a model cannot credit the
clock path that out_clk and the soft outputs share inside the chip. The port
timing table above, which the flat timing gives, stays the reference.
