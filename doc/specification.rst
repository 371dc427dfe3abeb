Gaura-WPMR specification
========================

Gaura-WPMR is the receive baseband of a power-line modem. It takes 12-bit
two's-complement samples from the analog front end at 33.33 MS/s, splits the
band into 32 real subchannels with a five-level wavelet-packet tree, equalizes
each subchannel with a fractionally spaced LMS equalizer, slices PAM symbols
and sends 8-bit soft values to the host MAC. The chip is one flat core of
standard cells and eight SRAM macros inside a 64-pad ring on IHP SG13G2,
clocked at 133.33 MHz (7.5 ns).

The top module is ``gaura_wpmr`` (pads and core) and the core module is
``wpmr_core``. The sizing parameter ``TAPS`` is the number of taps in each
polyphase section. It is 8 in this implementation. The reference model
(``model/wpmr_model.py``) accepts any value from 6 to 12.

The RTL holds full throughput for TAPS = 6, 7 and 8 only. Each tree level
spends TAPS clocks on a word. Level 1 gets a word every 8 clocks, level 2 a
word for each of its two branches every 16 clocks, and levels 3 to 5 get 16
words in each 128-clock frame, so no level has time for more than 8 taps.
The memory size does not bind, because L5 holds 16 x TAPS words and L3 and
L4 hold TAPS - 1 words a branch, all within 256 words up to TAPS = 16. The
read rate binds at the same point as the schedule. Levels 3 to 5 read their
macro on port A only, one word a clock, and write on port B, and L5 reads
all TAPS words of a section for every word, so its port A is busy in every
clock at TAPS = 8. More taps would need two tap steps a clock in each
multiply-accumulate unit and reads on port B as well. TAPS is set
only in the generated coefficient package (``model/gen_coef.py --taps``),
and ``filter_tree`` stops elaboration with an error for any value outside 6
to 8. The tree's unit testbench, run once by hand with a package and model
outputs generated for TAPS = 6 and for TAPS = 7, matched the model bit for
bit. Only TAPS = 8 is synthesized and signed off.

Ports, registers and the SPI frame are defined in the Gaura-WPMR interface
description. Pads, supplies and board loads are in the Gaura-WPMR integration
notes.

Frames and symbols
------------------

The datapath runs on a fixed schedule. A frame is 128 core clocks and carries
one symbol of 32 input samples. Sample 0 is the first sample read from the
FIFO after a start of the datapath. Symbol ``s`` is samples ``32s`` to
``32s+31``. After a start, the core reads one sample every 4 clocks and never
stalls, so every later event has a fixed clock offset from the start.

Arithmetic
----------

All values are two's complement. ``sat(v, n)`` clamps ``v`` to the range of an
``n``-bit signed number. ``>>>`` is an arithmetic right shift (rounding toward
minus infinity). ``rnd(v, m)`` is ``(v + 2**(m-1)) >>> m``.

Filter tree
~~~~~~~~~~~

The input of level 1 is the 12-bit ADC sample, sign-extended to 16 bits.
Every level input and output sample is 16 bits.

The low-pass prototype ``h0[0..2T-1]`` (``T`` = TAPS) is the minimum-phase
orthonormal Daubechies filter of length ``2T``, quantized to 12-bit signed
integers with unity at 2048 (``h0q = round(2048 * h0)``). At TAPS = 8,
``h0q`` starts 111, 641, 1384, 1199. The high-pass filter is
``h1[n] = (-1)**n * h0[2T-1-n]``. The model generates the table
(``rtl/wpmr_coef_pkg.sv``) from these definitions.

A decimating level (levels 1 to 4) forms, for each branch with input
``x[i]`` (``x[i] = 0`` for ``i < 0``), the output pair

``lo[m] = sat(rnd(sum_k h0[k] * x[2m+1-k], 11), 16)``

``hi[m] = sat(rnd(sum_k h1[k] * x[2m+1-k], 11), 16)``

for ``k = 0 .. 2T-1``. Word ``m`` of a branch is the sample pair
``(x[2m], x[2m+1])``, so output ``m`` is formed when word ``m`` is complete.
The low output of branch ``b`` is the input of branch ``2b`` at the next level
and the high output is the input of branch ``2b+1``.

Level 5 does not decimate. For each of its 16 branches it forms

``lo5[n] = sat(rnd(sum_k h0[k] * x[n-k], 11), 16)``,
``hi5[n] = sat(rnd(sum_k h1[k] * x[n-k], 11), 16)``

for every ``n``. Each level-5 branch receives two samples per symbol
(``x[2s]`` and ``x[2s+1]``), so every subchannel has two samples per symbol.

The natural index of a subchannel is ``2b`` for the low output of level-5
branch ``b`` and ``2b+1`` for its high output. Its frequency index ``k`` is
the inverse Gray code of the natural index (natural = ``k ^ (k >> 1)``).
Subchannels are numbered by frequency index everywhere outside the tree.

The history word of subchannel ``k`` for symbol ``s`` is
``W_k(s) = {odd, even}`` with ``even = y[2s]`` in bits 15:0 and
``odd = y[2s+1]`` in bits 31:16, where ``y`` is that subchannel's level-5
output. ``W_-1`` and ``W_32`` are zero.

Equalizer
~~~~~~~~~

Subchannel ``k`` has eight 32-bit taps in Q4.28, stored at addresses ``4k+c``
(``c = 0..3``) of the even tap bank (TAPE) and the odd tap bank (TAPO). Tap
``E[4k+c]`` weights the even sample and ``O[4k+c]`` the odd sample of the
word ``X_c``:

====  ==================
c     ``X_c`` at symbol s
====  ==================
0     ``W_k(s)``
1     ``W_k(s-1)``
2     ``W_{k-1}(s)``
3     ``W_{k+1}(s)``
====  ==================

The filter uses the upper 16 bits of each tap (Q4.12):

``acc = sum_c ( E[4k+c][31:16] * X_c.even + O[4k+c][31:16] * X_c.odd )``

``y_k(s) = sat(rnd(acc, 12), 16)``

The update is delayed LMS with a delay of one symbol. After ``y_k(s)`` is
formed, each tap of subchannel ``k`` becomes

``step = sat(((e_k(s-1) * X_c(s-1).even) << 8) >>> mu(s-1), 32)``

``E[4k+c] = sat(E[4k+c] + step, 32)``

and likewise for ``O`` with the odd sample, where ``X_c(s-1)`` is the word
that the tap weighted at symbol ``s-1`` and ``e_k(s-1)`` is the error stored
for symbol ``s-1`` (zero for ``s = 0``). The product is the full 32-bit
product of two 16-bit values, shifted left by 8 in 40 bits before the step
shift. Without the left shift the largest step (``mu = 0``) would be
2**-28 of a tap per unit of ``e * x``, and a subchannel carrying a few
hundred counts RMS would need about a thousand symbols to converge. The
shift gives steps from 2**-20 to 2**-35, and a time constant of tens of
symbols at the middle of the range. ``mu(s)`` is the step-size shift in force for
symbol ``s`` (below). Taps of a missing neighbor see a zero word and so never
change.

Slicer and training
~~~~~~~~~~~~~~~~~~~

Subchannel ``k`` uses ``M_k = 2**(CONST_k+1)`` levels (2, 4, 8 or 16), set by
its 2-bit field in the CONST registers. With the step shift ``d``
(SLICE.STEP), level ``i`` (``0 <= i < M``) has the value
``L(i) = (2i - M + 1) << d``.

- Decision: ``q = clamp((y >>> (d+1)) + M/2, 0, M-1)``.
- Symbol phase, counted from each start of the datapath: symbols
  ``s < TRAIN_START`` are idle, symbols
  ``TRAIN_START <= s < TRAIN_START + TRAIN_LEN`` are training, later symbols
  are decision-directed.
- Reference index: during training ``r = t & (M-1)``, where ``t`` is the
  4-bit training index of subchannel ``k`` for training symbol
  ``j = (s - TRAIN_START) mod 32``, held in TRAIN word ``8j + (k >> 2)``,
  bits ``4(k & 3) + 3 .. 4(k & 3)``. Otherwise ``r = q``.
- Error: ``e_k(s) = sat(L(r) - y_k(s), 16)`` during training and decision
  mode, and 0 in idle symbols. The error is the reference less the output, so
  that the update ``+=`` moves the output toward the reference.
- Step shift: ``mu(s)`` is MU.TRAIN in training symbols and MU.TRACK
  otherwise.
- Soft value: ``soft_k(s) = sat(y_k(s) >>> SLICE.SOFT, 8)``.

Start-up sweep
~~~~~~~~~~~~~~

Every start of the datapath begins with a sweep of 256 clocks that writes
every address of L3, L4, L5, HIST, TAPE and TAPO through port B: TAPO gets
``0x1000_0000`` (unity) at addresses ``4k`` and zero elsewhere, TAPE and the
other macros get zero. The sweep also clears the error file and the level-1
and level-2 delay lines, in every sweep clock. The write data of the macros
is selected to zero after their registers, so the sweep writes zero whatever
those registers hold. No output depends on what the SRAMs held at power-up. TRAIN and OUTBUF are not swept: TRAIN holds host data, and OUTBUF
is written before it is read.

Memories
--------

============  ===========================  =====================================
Instance      Macro                        Contents
============  ===========================  =====================================
L3            RM_IHPSG13_2P_256x32_c2      level-3 delay lines, one word a
                                           sample pair
L4            RM_IHPSG13_2P_256x32_c2      level-4 delay lines
L5            RM_IHPSG13_2P_256x32_c2      level-5 delay lines
HIST          RM_IHPSG13_2P_256x32_c2      history words, address ``{s[1:0], k}``
TAPE          RM_IHPSG13_2P_256x32_c2      even taps, address ``4k+c``
TAPO          RM_IHPSG13_2P_256x32_c2      odd taps, address ``4k+c``
OUTBUF        RM_IHPSG13_2P_256x32_c2      soft values, one a word
TRAIN         RM_IHPSG13_1P_256x16_c2      32 training symbols, four 4-bit
                                           indices a word
============  ===========================  =====================================

All macros have the ``_bm_bist`` suffix in the kit. They are instantiated
only through the wrappers ``sram_2p_256x32`` and ``sram_1p_256x16``, which
tie A_DLY and B_DLY to 1, the BIST inputs to 0 and the bit masks to all ones
unless a mask is used. The two-port macro has no conflict handling, so no
schedule reads and writes one address in one clock. Every SRAM output is
registered by a flop with no logic in front of it.

Clocks
------

============  ======================  ========  ===================================
Clock         Source                  Period    Use
============  ======================  ========  ===================================
clk           pad clk                 7.5 ns    every core flop and all 15 SRAM
                                                clock pins; 40 ns in scan shift
adc_clk       pad adc_clk             30 ns     capture stage and FIFO write side
spi_sclk      pad spi_sclk            100 ns    SPI shift register
clk_div2      divider on clk          15 ns     out_clk pad and the soft-output
                                                registers, on its falling edge
out_clk       port out_clk            15 ns     forwarded clock
============  ======================  ========  ===================================

adc_clk is a quarter of clk and both come from one board oscillator, but their
phase is unknown, so adc_clk is treated as asynchronous. The divider that
makes clk_div2 runs freely from the end of rst_n and is not stopped by the
datapath resets, so out_clk never pauses and its phase against the frame is
the same after every restart.

In the test modes (test_mode = 1) clock muxes put the adc_clk domain, the
spi_sclk domain and the soft-output registers on clk, the reset synchronizers
are bypassed, and scan_en opens every clock gate.

Resets
------

==============  ===========================================  ======================
Reset           What it clears                               Minimum length
==============  ===========================================  ======================
rst_n low       everything; leaves the clk and adc_clk       200 ns, with clk and
                domains through a two-flop synchronizer      adc_clk running
                each, and clears the SPI domain directly
CTRL.DP_RESET   FIFO read side, tree, equalizer, slicer,     2,450 ns (326.7 clk
                formatter; then the sweep and a restart.     periods) from the
                Registers keep their values.                 write that sets the
                                                             bit to the write that
                                                             clears it
CTRL.CAP_RESET  capture stage and FIFO write side (through   2,450 ns (326.7 clk
                a synchronizer into adc_clk), and a          periods, 81.7 adc_clk
                datapath restart as for DP_RESET             periods), as for
                                                             DP_RESET
spi_cs_n high   SPI bit counter and shift register           50 ns
==============  ===========================================  ======================

DP_RESET and CAP_RESET are bits of CTRL, so each reset lasts from the SPI write
that sets its bit to the write that clears it, and the host can hold it as
long as it likes. A write takes effect at its 24th rising edge of spi_sclk, so
the shortest reset is two writes in a row. At 10 MHz, spi_sclk falls 50 ns
after the 24th edge of the first write, spi_cs_n can rise at that edge and must
stay high for 50 ns, the first rising edge of the second write comes half a
period after spi_cs_n falls, and its 24th edge 23 periods later. That is 24
spi_sclk periods plus the spi_cs_n high time, 50 + 50 + 50 + 2,300 = 2,450 ns.
Both writes cross into clk through the same two-flop synchronizer, so the bit
is set for 326 or 327 clk periods, and for no fewer than 325 if one of the two
crossings resolves a clock late. The testbench sets and clears the bits with
two writes at exactly this spacing, one bit alone and both together.

The shortest reset is far longer than anything that it must clear:

.. list-table::
   :header-rows: 1
   :widths: 40 38

   * - What the reset must clear
     - Clocks needed
   * - Control state of the FIFO read side, tree, equalizer, slicer and
       formatter
     - One clock, because dp_rst is a synchronous clear. It is set one clock
       after the bit and held one clock past it.
   * - Soft-output registers on clk_div2
     - Three clocks for out_valid to fall. The stage clears in the first even
       phase of dp_rst, and the output registers take it at the next falling
       edge of clk_div2.
   * - CTRL.CAP_RESET into adc_clk
     - Twelve clocks. The bit must be held for one adc_clk period to be
       sampled and two more to pass the synchronizer.
   * - FIFO write pointer and capture stage
     - Cleared at the first adc_clk edge that sees the synchronized bit.
   * - Write side's view of the read pointer
     - Up to about 27 clocks after the clear. The cleared write pointer takes
       2 to 3 clocks to cross into clk, the discarding read pointer then
       needs up to 15 steps round the ring to reach it, and its new value
       takes two adc_clk periods to cross back. Until then the write side can
       read the FIFO as full.
   * - Restart after CAP_RESET
     - None. The synchronized bit falls 2 to 3 adc_clk periods after the CTRL
       bit, while the read side keeps discarding through the 256-clock sweep.

A CAP_RESET of the specified length covers all of these many times over. A
shorter one, which only a testbench can make, can release the write side
while its view of the read pointer is still half a ring away, so that it
refuses a sample and sets the dropped flag. With adc_clk edges on clk edges
this happened for CAP_RESET pulses of 12 to 15 clocks and not from 16 clocks
on (unit bench tb_resets with +cap_clocks, seeds 21 to 26). Both fall inside
the sweep, whose discarding removes them, so no port shows them. The bench's
run at 12 clocks is a listed miss, and its run at 16 clocks passes.

While the datapath is in reset or in the sweep, out_valid is low (from the
fourth clock of dp_rst on), the FIFO read side discards every sample by
moving its read pointer one word a clock toward the synchronized write
pointer, so that the pointer stays a clean Gray count, and the FIFO flags are
masked. The clear by spi_cs_n is gated off in test mode so that the SPI
flops can shift.

Start of the datapath
---------------------

The read phase is chosen once after rst_n. The core watches the synchronized
FIFO write pointer, and at its first change after rst_n it takes the phase of
the free-running 2-bit clock counter, adds 2, and keeps the result as the read
phase. Reads happen only on clocks where the counter equals the read phase,
two clocks after the pointer normally changes, so a pointer that resolves one
clock late is still read in the same slot. The read phase and the divider are
kept through DP_RESET and CAP_RESET, so latency is the same after every
restart. Only a new rst_n chooses the read phase again. The read slot then
lies within one clock of the old one against the samples, but the read phase
field can read another value, because the clock counter restarts with rst_n.
The soft outputs also wait for out_clk, whose phase restarts with rst_n, so
after a new rst_n the latency can differ by up to two clocks, one from the
read slot where an adc_clk edge falls close to a clk edge and one from the
out_clk phase.

The first word that the write side writes after rst_n or CAP_RESET holds the
cleared capture register (a zero sample). It always arrives while the
datapath is in reset or in the sweep, and is discarded.

After the sweep, the core waits for a read-phase clock on which the FIFO holds
two or more samples, reads sample 0 there and starts the frame counter. The
fill then stays at two, because both clocks come from one oscillator.

A read slot takes the oldest sample whenever the FIFO holds one. If adc_clk
loses or gains a single edge, the fill becomes one or three and the latency
moves by 4 clocks, and no flag is set. UNDERFLOW is set only when a slot
finds the FIFO empty, and the zero taken then moves every later sample one
place later in the frame. OVERFLOW is set only when the write side finds the
FIFO full, and the dropped sample moves every later sample one place
earlier. After either flag the datapath must be restarted to restore the
frame and the latency.

A FIFO word carries 12 data bits, adc_ovr, and a dropped flag that the write
side sets when it had to drop the previous sample because the FIFO was full.
The read side sets STATUS.OVERFLOW on a dropped flag and STATUS.UNDERFLOW when
a read slot finds the FIFO empty (the sample is then taken as zero).

Latency
-------

Latency is counted in clk periods from the FIFO write of sample ``32s+31``
(the adc_clk rising edge after the one that captured it at the pads) to the
out_clk rising edge at which the host takes the last soft value of symbol
``s`` (subchannel 31). It is constant within a start of the datapath and
across restarts by DP_RESET and CAP_RESET.

The requirement bounds it by 184 clocks plus four clocks per input sample of
the filter bank's group delay ``D``. ``D`` is taken as half the span of each
level's filter at that level's input rate, ``D = 31 * (2*TAPS - 1) / 2``
input samples, 232.5 at TAPS = 8, so the bound is 1,114 clocks.

The Gaura-WPMR latency report gives the measured latency of the first start
and of each restart, and the clocks that each stage takes.

Floorplan
---------

The sample stream crosses the die from the ADC pads on the west to the output
pads on the east, and the floorplan follows it. Six of the two-port macros
stand in two rows along the north and south edges of the core, flush with the
edge, with their pin edges facing the logic between the rows. No row is
rotated, so the macros' Metal4 supply pins run north to south and the Metal5
straps cross them.

=============================  ======  ======  ======
Row                            West    Middle  East
=============================  ======  ======  ======
north, unrotated, pins south   L3      L5      TAPE
south, mirrored, pins north    L4      HIST    TAPO
=============================  ======  ======  ======

OUTBUF stands upright at the east end of the core, beyond the ends of the rows,
with its pins facing east and the formatter between it and the east pads.
TRAIN is placed beside the slicer. The south row leaves a channel of about
100 um between L4 and HIST, and the clk, rst_n and SPI pads are placed
opposite it, so that the clock trunk and the control signals from the south
pads enter the core there. Other gaps between macros in a row are at least
40 um, and soft placement blockages cap the cell density in them.

Each unit is placed against the pin edge of its macro. The capture stage, the
FIFO and levels 1 and 2 are placed in the west band next to the ADC pads,
followed by the logic of levels 3 and 4 along L3 and L4, the level-5 logic and
the history writes, and the equalizer in the east band between TAPE and TAPO.
The SPI slave and the configuration registers are placed at the south edge
near their pads.

The core starts at 52% utilization, counting the standard cells and the
macros. Signals may use Metal1 to TopMetal2, and the macros block Metal1 to
Metal4.

The power grid has Metal1 rails along the cell rows, Metal5 horizontal straps
over the macro rows, TopMetal1 vertical and TopMetal2 horizontal straps, and a
core ring on TopMetal1 and TopMetal2 that is tied to the supply pads. Note
that most of each macro's VDD! stripes cover only the 47 um next to its pin
edge (39 um on TRAIN) and its VDDARRAY! stripes the rest of its height, so the
Metal5 VDD straps must cross both parts. OUTBUF is rotated, so its supply pins
run east to west and its Metal5 straps are laid along them. A TopMetal2 line
wider than 5 um must keep 5 um from any line that it runs beside for more than
50 um (the kit's TM2.bR). This holds for the ring and the straps too, so the
ring and strap lines on TopMetal2 are kept 5 um apart wherever one of them is
5 um wide or more. Signal wires on TopMetal2 are kept 5 um from the supply
lines by routing obstructions, because the router knows only the minimum
spacing. The straps from the north and south supply pads to the ring are
placed between the core's TopMetal1 straps, never over them.

Clock distribution
------------------

One tree runs from the clk pad on the south side to every flop and to the 15
SRAM clock pins (A_CLK and B_CLK of the seven two-port macros and the clock of
TRAIN). A buffered trunk enters through the channel between L4 and HIST and
runs to the middle of the core, and a balanced tree fans out from there. The
insertion delay from the pad must stay below 3.5 ns, and the skew across flops
and SRAM clock pins below 0.6 ns.

The SRAM clock pins are placed about 0.3 ns ahead of the mean flop arrival,
inside the skew window. The early clock adds to the time for the SRAM read and
reduces the hold that the macros' inputs need. Their input hold is up to about
0.44 ns at the fast corner and 1.03 ns at the slow corner (B_DIN), more than
the early clock and a flop's clock-to-output cover, so every SRAM input driven from a
flop gets a delay cell (sg13g2_dlygate4sd3_1). The SRAM clock-arrival and hold
table reports each SRAM's clock-pin arrival against the registers that launch
its inputs and capture its outputs, with the hold slack on each side.

Clock gates (sg13g2_slgcp_1, in the ``clock_gate`` wrapper) clock every
register bank of the datapath that loads in only some clocks, and the
pipelines that have no work while the datapath is held in reset. The table
lists them by unit. A bank that has no gate of its own loads in every clock.
scan_en opens every gate, and test_mode does not act on them. Each gate's
clock input, and the clk input of each test-mode clock mux (ADC, SPI and
soft-output registers), is taken from the point of the tree that brings its
registers to the mean flop arrival, so that the skew window holds in the test
modes too. The mean flop arrival here is that of every flop on clk, gated or
not.

===================  ===========================  ==================================  =====================================
Unit                 Gates                        Registers                           Enable
===================  ===========================  ==================================  =====================================
Levels 1 and 2       ``u_hold_gate``              even sample held for its partner    ``in_valid && !in_odd``
                     ``u_line_gate``              delay lines                         ``arrival || sweep``
                     ``u_word_gate``              operand word                        ``running``
Levels 1 to 5        ``u_mac*.u_mac_gate``        coefficients, multiplier rows and   ``step_valid``, or a step in any of
                                                  products, sums                      the three clocks before
Levels 3 to 5        ``g_pending[i]``             even words of upstream branch i     ``in_valid && !in_odd &&
                                                                                      in_index == i``
                     ``u_queue.g_pair[p]``        job queue slot p, both words        ``push && write_pair == p``
                     ``u_newest_gate``            newest word of the job              ``pop``
                     ``u_operand_gate``           read word, step copies, operand     ``fetching``, or a step in either of
                                                  word                                the two clocks before
Level 5              ``u_output_gate``            history word, subchannel index      ``mac_valid || second``
Equalizer            ``g_error[k]``               error-file entry k                  ``sweep || error_write &&
                                                                                      error_k == k``
                     ``u_window0_gate``           window word of phase 0              ``phase == 0 && !dp_rst``
                     ``u_window2_gate``           window words of phase 2             ``phase == 2``
                     ``u_window3_gate``           window words of phase 3, y          ``phase == 3``
                     ``u_address_gate``,          history and tap addresses, read     ``!dp_rst``
                     ``u_update_gate``,           data, update and filter
                     ``u_filter_gate``            multipliers and sums
Slicer               ``u_held_gate``              registers taken at symbol start     ``start``
                     ``u_pipe_gate``              decision, level and error           ``!dp_rst``
                                                  pipeline
Configuration        ``u_cfg_gate``               configuration registers             a register write
===================  ===========================  ==================================  =====================================

The delay lines of levels 1 and 2 and the equalizer's error file are cleared
in the sweep, not in every clock of dp_rst, so that their gates stay shut
while the datapath waits in reset. No sample reaches the tree and the slicer
writes no error before the sweep has ended, so the state at the first sample
is the same after rst_n and after every restart. The pipelines under
``!dp_rst`` hold stale words after a restart, which the first frame
overwrites long before the first symbol uses them. While dp_rst is high the
slot counter stands at 0, so the phase-2 and phase-3 window gates stay shut.
The MAC gates of a level may stay open for up to three clocks after dp_rst
rises, while the steps already in flight drain.

No valid, request or macro-enable bit sits behind a gate: those are cleared
by dp_rst or rst_n and clocked in every clock, so dp_rst acts on them in one
clock as before. The formatter's stage is the exception, since dp_rst clears
it only in an even phase (see the resets table). Every enable is a
register output or a few gate levels behind one, so it settles long before
the gate's clock input, which leads the flops' clock by the gate and the
tree below it (0.46 to 0.74 ns at the slow corner, ``make gate-lead`` on
r38's layout).

The tree is balanced through the gates. The clock stage splits the
registers of each gate into groups of at most 32 by place, each behind a
copy of the gate at its centre, so that every gate leads its registers by
about the same time (268 gates in the layout for the 84 of the RTL, with a
median lead of 0.50 ns at the slow corner, ``make gate-lead`` on r38's
layout). The tree builder then takes the gates as sinks. Below
each gate one buf_8 drives the leaf buffers, each a buf_4 with at most 8
registers, and the ungated registers' clusters have buf_4 leaves too; the
tree builder's own choice for these leaves, the buf_16, took 18 mW while
the chip streamed in run r19 (run r22). Legalization can take a leaf that
the tree builder put inside a macro's halo to a row on the macro's far side,
so a leaf that stands more than 50 um outside its registers' box is moved
back to the box's centre and the buffers are legalized again (run r33). The mean
flop arrival is set at the tenth latest gate's registers; the gates later
than that take their clock one level higher up their branch through a tap
buffer of their own, and delay buffers ahead of every other gate bring its
registers to the mean. The ungated flops are brought to the same mean by
buffers at the root of their own tree and then leaf by leaf. The SRAM clock
pins, the test-mode clock muxes and the divider are placed against this
mean as described below.

clk_div2 is defined at the ``clock_buf`` that follows the divider flop. It
drives the out_clk pad and, on its falling edge, the soft-output registers.
The divider, that buffer and the soft-output registers are placed next to the
east pads, and the branches to the out_clk pad and to the registers are kept
short and alike, because setup at the host has only about 0.3 ns of margin
(see Timing budgets). The branch to the out_clk pad has one delay cell
(sg13g2_dlygate4sd2_1), which moves margin from hold to setup at the host
and keeps out_clk at the pad's core input under the 3.5 ns insertion target.

The divider flop does not hang on the register tree. Its clock comes from the
clk pad over a branch of its own, a buffer every 250 um north through the
channel and east along the divider's row, and then buffers ahead of its
clock pin until it switches 1.1 ns before the mean flop arrival, about
2 ns after the pad edge at the slow corner. In scan shift the divider
drives the out_clk port as data, so it counts among the port registers,
whose clock may lie at most 1.2 ns from the mean. The divider's
clock-to-output, the ``clock_buf``, the inverter, the soft-output mux and
their small tree add about 1.3 ns, which brings the soft-output registers to
the flops' arrival window and inside the 3.5 ns insertion target. The divider's count and scan loads are driven through
a buffer of their own, so that the flop drives only the ``clock_buf``. Its
early clock shortens hold on the paths that leave it, which the flow repairs
as on any other clk path, and the divider's clock pin is not counted among
the flops of the skew window, because it is the source of clk_div2 rather than
a sink of the tree.

adc_clk drives a small tree from its west pad to the capture stage and the
FIFO write side, and spi_sclk a small tree from its south pad to the SPI shift
register. The front end holds its data for only 2.0 ns after its edge, so the
adc_clk insertion to the capture flops must stay below about 2 ns at every
corner, and the capture flops are placed next to the west pads. In the test
modes the ``clock_mux`` instances put these two domains and the soft-output
registers on clk.

Timing budgets
--------------

These budgets hold at the slow corner (1.08 V, 125 C) with the clock period
of 7.5 ns, 0.225 ns of setup uncertainty and a 5% late derate on cells and
nets. The kit's two-port access time is 5.3 ns at the slow corner (5.4 ns into
the largest tabulated load) and 1.9 ns at the fast corner. The flop figures are
the kit's Liberty values at moderate slew and load, so the budgets are
estimates until the placed design is timed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Budget (ns)
     - Left for logic and wire
   * - SRAM read, clk to the register at DOUT
     - 7.5 + 0.3 (SRAM clock lead) - 0.225 - 1.05 x 5.3 (access) - 0.3
       (flop setup)
     - about 1.7 ns
   * - Tap update, registered tap through the saturating add to B_DIN
     - (7.5 - 0.3 (lead) - 0.225 - 0.5 (clock to output) + 0.38 (B_DIN setup
       is negative)) / 1.05
     - about 6.5 ns
   * - Multiplier, each half of its pipeline register
     - (7.5 - 0.225 - 0.5 (clock to output) - 0.3 (setup)) / 1.05
     - about 6.2 ns
   * - Soft outputs, clk_div2 falling edge to the pads
     - 7.5 (half an out_clk period) - 6.0 (host setup) - 0.225 - 0.5 (clock
       to output) - 2 x 0.05 x 4.2 (derate on the two output pads)
     - about 0.3 ns

The SRAM read leaves about 1.7 ns for the DOUT wire, its slew and any skew
between the macro and its register beyond the planned lead. The tap update
must fit the 32-bit add and the saturation, with a carry that crosses up to
700 um of data pins along the macro edge, in about 6.5 ns. A hold delay cell
on a B_DIN bit of TAPE or TAPO costs about 0.8 ns of that. The soft outputs
launch half an out_clk period before the rising edge on which the host
samples. The data and the forwarded clock each pass an output pad of about
4.2 ns into 10 pF, and the derate on these two unshared paths takes about
0.4 ns. The 0.3 ns left must cover the wire and any later clock at the
registers than at the out_clk branch. Hold has 7.5 ns less the host's 1.0 ns
and the same terms, about 6 ns.

Sizes and margins
-----------------

The macro sizes are the kit's LEF values. A 16 by 12 multiplier with its
pipeline register is about 870 cells and 12,400 um², and the standard-cell
area is an estimate until the first synthesis gives it. The core width is set
by the south row, OUTBUF and the formatter band, and the core height by the
area at 52%. The pads stand at a pitch of 85 um (80 um of cell and a 5 um
filler), and each end of a side adds a 180 um corner, a 70 um bond pad and a
70 um seal-ring offset. The die is pad-limited on the west and east sides. A
band of 70 um between the core and the pad ring holds the core ring and the
pad connections.

.. list-table::
   :header-rows: 1
   :widths: 25 42 14

   * - Quantity
     - Derivation
     - Value
   * - Two-port macro
     - 702.83 um x 136.97 um
     - 96,267 um²
   * - Single-port macro
     - 236.80 um x 118.78 um
     - 28,127 um²
   * - Macro area
     - 7 x 96,267 um² + 28,127 um²
     - 0.70 mm²
   * - Multipliers
     - 28 x 12,400 um² at TAPS = 8
     - 0.35 mm², estimate
   * - Standard cells
     - multipliers, about 3,000 other flops and the remaining logic, about
       31,000 cells
     - 0.65 mm², estimate
   * - Core area
     - (0.65 + 0.70) mm² / 0.52
     - 2.60 mm²
   * - South row
     - 3 x 702.83 um, 100 um channel, 60 um gap
     - 2,268 um
   * - Core width
     - south row, 60 um gap, 137 um of OUTBUF, 60 um formatter band
     - 2,525 um
   * - Core height
     - 2.60 mm² / 2,525 um, in whole cell rows
     - 1,032 um, estimate
   * - Between the macro rows
     - 1,032 um - 2 x 137 um
     - 758 um
   * - Cell density outside the macros
     - 0.65 mm² / (2.60 - 0.70) mm²
     - 34%, estimate
   * - Die height
     - 16 x 85 um + 2 x (180 + 70 + 70) um
     - 2,000 um
   * - Core to pad ring, north and south
     - (2,000 - 640 - 1,032) um / 2
     - 164 um, estimate
   * - Die width
     - 2,525 um + 2 x (70 + 180 + 70 + 70) um
     - 3,306 um, estimate
   * - Hold delay cells
     - 7 x 54 + 27 flop-driven SRAM inputs, 16.33 um² each
     - 6,600 um², 1.0% of cells

The first synthesis fixed the outline, and the die was frozen with the RTL.
That netlist held 0.80 mm² of standard cells (run r01), so at 52% the core took
(0.80 + 0.70) mm² / 0.52 = 2.89 mm², which was 303 cell rows at the
2,525.76 um width. The clock gates of release 1.2 take out the hold
multiplexers of the gated banks, 4,725 cells in all, and its synthesized
netlist holds 767,520 um² of cells beside 701,993 um² of macros (run r32). That fills
50.8% of the 303-row core, so release 1.2 keeps the die, the pad ring and
the core's width and takes the core's height from the same rule:
1.470 mm² / 0.52 / 2,525.76 um is 1,118.87 um, and 296 rows (1,118.88 um)
give 52.0%. The core is placed on the cell grid, 813 sites from the die's
west edge and 117 rows from its south edge, which centres it between the pad
rows to within a row. These are the stated values that the floorplan script
takes and that the floorplan check holds the placed design to, so a netlist
a few cells larger does not move the outline. The starting utilization of
each netlist is reported against them.

=========================  ==============================  ====================
Outline                    Derivation                      Value (um)
=========================  ==============================  ====================
Core width                 5,262 sites of 0.48 um          2,525.76
Core height                296 rows of 3.78 um             1,118.88
Core origin                813 sites, 117 rows             (390.24, 442.26)
Die, frozen                pad ring as derived above       3,306 x 2,000
Die area                   3,306 um x 2,000 um             6,612,000 um²
=========================  ==============================  ====================


The hold delay cells stay far inside the specification's limit of 8% of the
cell area. The north and south sides have room for more pads than they carry,
so the south pads are placed with clk opposite the channel.
