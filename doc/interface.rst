Gaura-WPMR interface
====================

This is what you see at the pins and in the registers. Timing of the
datapath, arithmetic and resets are in the Gaura-WPMR specification.

Ports
-----

================  =====  =====  ==========================================
Port              Dir    Width  Function
================  =====  =====  ==========================================
clk               in     1      core clock, 133.33 MHz (25 MHz in scan shift)
rst_n             in     1      chip reset, active low, asynchronous assert
adc_clk           in     1      sample clock from the front end, 33.33 MHz
adc_data          in     12     sample, two's complement
adc_ovr           in     1      front-end overrange flag, with the sample
out_clk           out    1      forwarded clock, clk / 2
out_data          out    8      soft value, two's complement
out_valid         out    1      out_data holds a soft value
out_sos           out    1      out_data holds subchannel 0 of a symbol
spi_sclk          in     1      SPI clock, mode 0, up to 10 MHz
spi_cs_n          in     1      SPI chip select, active low
spi_mosi          in     1      SPI data in
spi_miso          out    1      SPI data out
irq               out    1      interrupt, active high, level
test_mode         in     1      0 in functional mode
scan_en           in     1      scan shift enable
scan_in           in     3      scan chain inputs
scan_out          out    3      scan chain outputs
================  =====  =====  ==========================================

ADC input
---------

adc_data and adc_ovr are captured on the rising edge of adc_clk. The sample
captured at edge ``E`` is written into the FIFO at edge ``E+1``. The front end
must hold one sample per adc_clk period. adc_ovr of a sample sets
STATUS.ADC_OVR one clk period after that sample is read, 9 to 10 clk periods
after its FIFO write at a fill of two. A sample discarded in reset or in the sweep sets
nothing.

Soft-value output
-----------------

out_data, out_valid and out_sos change on the falling edge of out_clk, so the
host samples them on the rising edge of out_clk with half a period on each
side. On each rising edge with out_valid high the host takes one soft value.
Values come in subchannel order 0 to 31; out_sos is high with subchannel 0.
Between values out_valid is low and out_data and out_sos are zero. A symbol's
32 values come one every 4 clocks (every second out_clk period). out_valid
stays low until the first value of symbol 0 after each start of the datapath,
so the first valid value always carries out_sos.

rst_n low forces out_clk, out_valid, out_sos, out_data, irq and spi_miso low
at once, so an out_clk high phase in progress can end early. out_clk rises again at the
third clk edge after rst_n rises, or at the fourth where rst_n rises close to
a clk edge.

SPI
---

The SPI slave uses mode 0 (CPOL 0, CPHA 0), MSB first. Each phase of
spi_sclk lasts at least 50 ns, and the clock may pause in either phase.
spi_cs_n low opens a transfer. The first byte is the command: bit 7 is 1 for a read and 0 for a
write, bits 6:0 are the register address.

- Write: the command is followed by 16 data bits. The register is written
  when the 24th bit is received. A transfer cut short by spi_cs_n rising
  before the 24th bit writes nothing. Bits after the 24th are ignored.
- Read: the command is followed by one dummy byte, during which spi_miso is
  0, and then 16 data bits on spi_miso. spi_miso changes just after each
  rising edge of spi_sclk. The host samples data bit 15 on the 17th rising
  edge of the transfer and bit 0 on the 32nd. Later bits are 0.

spi_miso is 0 at every other bit of a transfer, the command byte and every
bit of a write included, and while spi_cs_n is high. The value read is the register's value
when the read request has crossed into the core, 2 to 3 clk periods after the
8th rising edge of spi_sclk, so a change within that window may or may not be
seen. A read of an unused address returns 0 and a write to it is ignored.

While spi_cs_n is low, spi_sclk must not rise within 50 ns of rst_n rising.
rst_n holds the SPI bit counter at 0, and counting starts again at the first
rising edge of spi_sclk after rst_n rises. The edges of a transfer that come
while rst_n is low are lost, and those after it are taken as a new transfer,
so raise spi_cs_n and start a new transfer after rst_n has risen.

Registers
---------

All registers are 16 bits and are reset by rst_n only. Fields not listed read
0, and registers without a reset value in the table reset to 0x0000.

=======  ===========  ======  ================================================
Address  Name         Access  Fields
=======  ===========  ======  ================================================
0x00     ID           R       0x5750
0x01     CTRL         RW      [0] DP_RESET, [1] CAP_RESET; reset 0x0001
0x02     STATUS       R/W1C   [0] OVERFLOW, [1] UNDERFLOW, [2] ADC_OVR
                              (sticky, write 1 to clear); [8] RUNNING,
                              [9] TRAINING, 1 while the symbol begun at
                              the last symbol start is a training symbol;
                              [11:10] read phase, [12] read phase chosen
                              (read only)
0x03     IRQ_EN       RW      [2:0] enable for STATUS[2:0]
0x04     MU           RW      [3:0] TRAIN shift, [7:4] TRACK shift;
                              reset 0x0088
0x05     SLICE        RW      [3:0] STEP shift d, [7:4] SOFT shift;
                              reset 0x0068
0x06     TRAIN_START  RW      [7:0] first training symbol; reset 0x0010
0x07     TRAIN_LEN    RW      [7:0] training symbols; reset 0x0040
0x08     CONST0       RW      2 bits a subchannel, subchannels 0 to 7
                              (subchannel ``k`` in bits ``2(k%8)+1..2(k%8)``)
0x09     CONST1       RW      subchannels 8 to 15
0x0A     CONST2       RW      subchannels 16 to 23
0x0B     CONST3       RW      subchannels 24 to 31
0x0C     TRAIN_ADDR   RW      [7:0] TRAIN word address for the next write
0x0D     TRAIN_DATA   W       writes TRAIN[TRAIN_ADDR], then TRAIN_ADDR + 1
=======  ===========  ======  ================================================

irq is high while ``STATUS[2:0] & IRQ_EN[2:0]`` is not zero, one clk period
after either changes.

CTRL resets to 0x0001, so after rst_n the datapath stays in reset until you
have written the configuration and the training sequence and cleared
CTRL.DP_RESET.

Register writes take effect in the core within 10 clk periods of the 24th
SPI bit. A new MU, SLICE or CONST value is taken at the next symbol start and
used for that whole symbol. A symbol starts when the slicer begins it, 16 clk
periods after the equalizer has taken the symbol's last history word, which
is 8 or 9 clk periods, the same until the next rst_n, before out_sos of that
symbol rises. The tap
updates use MU one symbol later, as the delayed LMS update requires.
TRAIN_START and TRAIN_LEN are read at each symbol start.

While the datapath is in reset or in the sweep, STATUS[12:8] other than the
read phase fields read 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - TRAIN_DATA write while the slicer reads TRAIN
     - The write waits for a clock without a slicer read. The slicer reads
       each TRAIN word once for each of the four subchannels whose indices it
       holds, four clocks apart, and each read returns the old or the new
       value. In the symbol of the write, the word's first subchannels can
       therefore use the old indices and the others the new ones.
   * - TRAIN_DATA write during DP_RESET or the sweep
     - Accepted; TRAIN is not reset.
   * - Two TRAIN_DATA writes in a row
     - Both are written, at consecutive addresses. An SPI write takes 2.4 us,
       so the first has always finished.
   * - STATUS write 1 to clear in the clock that a new event sets the bit
     - The new event wins: the bit stays set.
   * - CTRL.DP_RESET set while a symbol is in flight
     - The datapath stops one clock after the write lands. A value already
       staged for the next falling edge of out_clk is still sent, so
       out_valid can stay high until the fourth clk edge after the write
       lands. No later value of the symbol is sent. CAP_RESET does the same.
   * - MU, SLICE, CONST write mid-symbol
     - Used from the next symbol start.
   * - Tap bank read and write of one address
     - Never in one clock: the write trails the read by two clocks.
   * - Delay-line write and read of one address
     - Never in one clock: the newest word is written to the slot of the
       oldest word after that word's last read.
   * - HIST write and read
     - Never one address. Port B writes the slot of symbol ``s+1`` while port
       A reads the slots of ``s``, ``s-1`` and ``s-2``.
   * - OUTBUF write and read of one address
     - Never in one clock. Port B reads each word one clock after port A
       wrote it.
   * - Sweep and normal writes on port B of a macro
     - Never in one clock. No tree job, history word or tap update runs while
       dp_rst or the sweep is high.
   * - SPI read of STATUS in the clock that a sticky bit is set
     - The read returns the value before or after the event; the bit is not
       lost.
   * - CTRL write while DP_RESET or CAP_RESET is set
     - The datapath stays in reset while either bit is 1 and restarts once,
       at the write that clears the last.
   * - DP_RESET or CAP_RESET set in the sweep
     - Cannot meet. The sweep ends 258 clocks after the release and the next
       write lands 325 or more after.
   * - MU, SLICE, CONST, TRAIN_START or TRAIN_LEN write at a symbol start
     - The symbol uses the old or the new value; the order is free.
   * - STATUS write 1 to clear of one bit as an event sets another
     - The written bit clears and the event's bit is set.
   * - Several events on sticky bits in one clock or before a clear
     - Each bit is set. One write of 1 clears it.
   * - A restart in the clock that a sample read sets a sticky bit
     - The bit may or may not be set; the order is free.
   * - Write to ID, STATUS[15:3] or unlisted bits
     - Ignored.
   * - Read of TRAIN_DATA, or of any register
     - TRAIN_DATA reads 0. No read changes a register.
   * - TRAIN_DATA write at TRAIN_ADDR 0xFF
     - TRAIN_ADDR wraps to 0x00.
   * - TRAIN_ADDR write or read while a TRAIN word waits
     - Cannot meet, because a word waits 4 clocks at most. If they met, the
       word would keep its address and a read would return the advanced one.
   * - SPI access after a write of the same register
     - Sees the write. The next request is launched 850 ns or more after the
       24th bit.
   * - rst_n while a TRAIN word waits or is written
     - The word can be lost or undefined. Write the sequence again after
       rst_n.

The unit benches tb_spi and tb_regs check the rows on registers, STATUS,
irq and TRAIN, except those of a write at a symbol start, a restart on a
sample read and rst_n during a TRAIN write, whose outcomes are free. The
chip interface monitor (tests/unit/chip, run by ``make unit``) runs beside
every run of the chip testbench and checks the rows on the macros: no two
ports of a two-port macro on one address in one clock where one of them
writes, and every tap write at the address read two clocks before. It also
checks that out_valid is low by the fourth clk edge after a DP_RESET or
CAP_RESET write lands, that the copies of MU, SLICE and CONST change only at
their symbol start and equal the register there, and that a TRAIN word
waits 4 clocks at most and is never written in a clock with a slicer read.
The chip testbench makes no mid-symbol write of MU, SLICE or CONST and no
TRAIN write that must wait for a slicer read, so those two rows are checked
only through the copies and the wait that produce them.
