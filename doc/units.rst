Gaura-WPMR units
================

This describes the RTL units of ``wpmr_core`` and the signals between them.
The arithmetic they implement is in the Gaura-WPMR specification. One module is one file in ``rtl/``.

Hierarchy
---------

==================  =================  ===========================================
Instance            Module             Function
==================  =================  ===========================================
gaura_wpmr          gaura_wpmr         pads and ``u_core``
u_core              wpmr_core          the core
u_core.u_clkrst     clock_reset        reset synchronizers, divider, clock muxes
u_core.u_capture    adc_capture        adc_clk input registers
u_core.u_fifo       sample_fifo        8-word asynchronous FIFO, Gray pointers
u_core.u_seq        frame_sequencer    read phase, sweep, start, frame counter
u_core.u_tree       filter_tree        levels 1 to 5
u_core.u_eq         eq_engine          history, tap banks, error file, filter
                                       and update, with ``u_slicer``
u_core.u_fmt        soft_formatter     OUTBUF and the soft-output registers
u_core.u_spi        spi_slave          SPI shift register (spi_sclk domain)
u_core.u_regs       config_regs        registers, status, irq, TRAIN writes
==================  =================  ===========================================

SRAM instances, each a wrapper whose macro instance is ``u_macro``:

==========  ====================================  ============================
Memory      Wrapper instance                      Port use
==========  ====================================  ============================
L3          u_core.u_tree.u_l3.u_ram              A read, B write
L4          u_core.u_tree.u_l4.u_ram              A read, B write
L5          u_core.u_tree.u_l5.u_ram              A read, B write
HIST        u_core.u_eq.u_hist                    A read, B write
TAPE        u_core.u_eq.u_tape                    A read, B write
TAPO        u_core.u_eq.u_tapo                    A read, B write
TRAIN       u_core.u_eq.u_slicer.u_train          single port
OUTBUF      u_core.u_fmt.u_outbuf                 A write, B read
==========  ====================================  ============================

Wrappers for cells
------------------

Kit cells appear only inside these wrappers:

==================  ==================================  ======================
Wrapper             Cell                                Use
==================  ==================================  ======================
sram_2p_256x32      RM_IHPSG13_2P_256x32_c2_bm_bist     two-port SRAM
sram_1p_256x16      RM_IHPSG13_1P_256x16_c2_bm_bist     TRAIN
clock_gate          sg13g2_slgcp_1                      gated clock; scan_en
                                                        opens it
clock_mux           sg13g2_mux2_2                       test-mode clock select
clock_buf           sg13g2_buf_4                        clk_div2 source point
sync_2ff            two flops, kept by name             one-bit synchronizer
                                                        (``u_stage1``,
                                                        ``u_stage2``)
reset_sync          two flops, async assert             reset synchronizer,
                                                        bypassed in test mode
pad_in, pad_out     sg13g2_IOPadIn,                     I/O pads
                    sg13g2_IOPadOut16mA
==================  ==================================  ======================

Resets inside the core
----------------------

``rst_n`` from the pad is synchronized into clk (``rst_clk_n``) and adc_clk
(``rst_adc_n``). Control flops use these as asynchronous resets, except
the SPI slave's, which take ``rst_n`` directly because spi_sclk stops
between transfers. The datapath reset ``dp_rst`` is a registered,
active-high, synchronous clear in the clk domain, high while ``rst_clk_n``
is low, CTRL.DP_RESET is set, or a capture restart is in progress, and for
one clock after. Units clear their control state on ``dp_rst``. Pipeline
data registers need no reset.

Signals between units
---------------------

All are in the clk domain, registered at the source, active high.

Sequencer to tree and eq:

============  =====  ===========================================================
Signal        Width  Meaning
============  =====  ===========================================================
dp_rst        1      datapath clear
sweep         1      sweep in progress (256 clocks after dp_rst falls)
sweep_addr    8      address to write in this sweep clock
smp_valid     1      a sample is on smp_data (one clock in every 4 once running)
smp_data      16     sample, sign-extended; 0 after an underflow
running       1      frame counter started
phase         2      free-running clock counter; phase[0] is the divider
============  =====  ===========================================================

Tree to eq:

============  =====  ===========================================================
Signal        Width  Meaning
============  =====  ===========================================================
hist_valid    1      a history word is on hist_word
hist_k        5      its subchannel, frequency index
hist_word     32     ``{odd, even}``
hist_last     1      this is the 32nd word of its symbol
============  =====  ===========================================================

The eq writes HIST at ``{symbol[1:0], k}`` on port B and starts a symbol a
fixed number of clocks after hist_last. It processes subchannel ``k`` in a
4-clock slot, reads taps at ``4k+c`` on port A at edge ``t``, registers the
tap at ``t+1`` and writes the saturated sum on port B at ``t+2``. The update
itself, from the registered tap through the saturating add to the write,
takes the one clock that the requirements fix, so the write address trails
the registered read data by one clock and the read address by two (design
review R1).

Eq to formatter:

============  =====  ===========================================================
Signal        Width  Meaning
============  =====  ===========================================================
soft_valid    1      a soft value is on soft_data (at most one every 4 clocks)
soft_data     8      soft value
soft_k        5      its subchannel
============  =====  ===========================================================

The formatter writes each value into OUTBUF (port A), reads it back on port
B, and moves it to a staging register on a clock where ``phase`` is even. The
soft-output registers capture the staging register on the falling edge of
clk_div2 (on clk in test mode). dp_rst clears the staging register only on
an even-phase clock as well. A clear on the other edge would coincide with
the soft-output registers' own edge, where silicon takes the staged value
from before the edge and RTL simulation the cleared one.

Registers to eq (static between symbols):

==============  =====  =======================================================
Signal          Width  Meaning
==============  =====  =======================================================
mu_train        4      MU[3:0]
mu_track        4      MU[7:4]
step_shift      4      SLICE[3:0]
soft_shift      4      SLICE[7:4]
train_start     8      TRAIN_START
train_len       8      TRAIN_LEN
constellation   64     CONST3..CONST0, two bits a subchannel
train_wr_req    1      a TRAIN write is pending (held until ack)
train_wr_addr   8      its address
train_wr_data   16     its data
train_wr_ack    1      one clock, the write was done
==============  =====  =======================================================

Eq to registers: ``training`` (status). Sequencer to registers:
``ev_overflow``, ``ev_underflow``, ``ev_adc_ovr`` (one-clock events),
``read_phase`` (2), ``phase_chosen``. Registers to sequencer: ``ctrl_dp_reset``,
``ctrl_cap_reset``.

SPI to registers (crossing): the SPI domain holds ``req_addr`` (7),
``req_write`` (1) and ``req_data`` (16) stable and toggles ``req_toggle``. The
registers side synchronizes the toggle, acts once, captures the read value
into ``rsp_data`` (16, held stable) and toggles ``rsp_toggle``, which the SPI
side synchronizes before it loads rsp_data into its shift register.
