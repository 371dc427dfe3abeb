Gaura-WPMR design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases (S1 to S3) was raised later by reading the plan against the
requirements, and two more (S4, S5) came from the model and the first
integration. The change of the clock structure after the RTL freeze (the
divider's own branch, the frozen outline and the SRAM pin placement) was
reviewed in the same way, on the trial build of its placement and tree
stages, and gave S6 to S11. The whole sign-off run of r08 then showed two
cases of that structure that the trial had not (S12, S13), and the ECO
stage's incremental route one more (S14). The clock gates of release 1.2
were reviewed in the same way, from the specification with its gate table
and release 1.1's clock report, before their trial clock stage, and gave G1
to G8. The lower core of release 1.2, which takes the starting utilization
back to 52% in the same die, was reviewed in the same way on its placement
and clock stages, and gave O1 and O2, and its release run r32 one more
(O3), whose fix release runs r35 and r36 take. The unit bench that asserts
each reset in each cycle of each transfer between clocks found U1 after r36.
A review of the interface's requests that meet, worked clock by clock through
the RTL with short simulations by a reviewer who had no part in the RTL, gave
I1 to I6 after r36, and release run r38 takes the fix of I1. A reading of
the ports against the RTL after r38 gave I7. Every fix below is part of the
specification, and the table names the test or run that shows it holds.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Tap address 21 is read on port A at edge ``t`` and its data is
       registered at ``t+1``, so the saturated sum exists only for ``t+2``. A
       write at ``t+1`` stores tap 20's new value at address 21, and every tap
       takes its predecessor's value in every frame.
     - serious
     - Port B writes at edge ``t+2``, one clock after the registered read data
       and two after the read address.
     - ``+test=workload`` and ``+test=constellations`` against the model.
       Unit tests in ``tests/unit/eq/``.
   * - R2
     - After rst_n or DP_RESET the write side keeps filling the FIFO, so the
       core restarts with 8 stale samples from before the reset and about 20
       clocks of extra latency.
     - serious
     - While the datapath is in reset or in the sweep, the read pointer follows
       the synchronized write pointer and the FIFO flags are masked.
     - ``+test=resets`` (first symbol after each restart against the model,
       latency against the steady value), ``+test=fifo``.
   * - R3
     - The divider leaves reset at edge ``R`` and the frame starts at ``F``.
       When ``F-R`` is odd, the soft values change on the clock edge where
       out_clk rises, and the host has no hold time.
     - serious
     - The divider runs freely from the end of rst_n, and the soft-output
       registers launch on the falling edge of clk_div2 from a staging
       register loaded on even clocks, so the data changes only at falling
       edges of out_clk.
     - ``+test=resets``, and signoff's timing checks (output setup and hold
       of the soft ports).
   * - R4
     - CAP_RESET alone leaves the frame running. Reads resume before the first
       new sample is written, so four reads underflow and the latency moves
       by 4 clocks.
     - serious
     - CAP_RESET also restarts the datapath (reset, sweep, wait for two
       samples).
     - ``+test=resets`` with CAP_RESET alone in mid-traffic, checking latency
       and STATUS.UNDERFLOW.
   * - R5
     - When the filter used the 16 integer bits of a tap, a neighbor tap of
       0.05 reached the filter as 0 and an own tap of 0.7 toggled between 0
       and 1.
     - serious
     - Taps are Q4.28 and the filter uses the upper 16 bits (Q4.12), so 0.05
       reaches it as ``0x00CD``.
     - The model's convergence test (``tests/model/test_model.py``) and
       ``+test=constellations`` against the model.
   * - R6
     - Soft outputs launched by clk at the edge that coincides with an out_clk
       rising edge have 0 ns against the host's 1.0 ns hold (slack -1.67 ns
       fast, -2.00 ns slow).
     - serious
     - The soft-output registers run on the falling edge of clk_div2, which
       gives about 6 ns of hold and 0.3 ns of setup at the slow corner.
     - Signoff's timing checks in mode func at the slow and fast corners.
   * - R7
     - The 10 pF board load exceeds the sg13g2_IOPadOut16mA PAD pin limits
       (2.10 pF and 1.2 ns slew at the slow corner) on every output, so the
       electrical check fails.
     - serious
     - Each output pad's PAD pin is listed under ``[[timing.macro_pin]]``
       with that reason and held to its delay tables' range of 15 pF.
     - Signoff's electrical check.
   * - R8
     - At about 12,400 um² per multiplier, TAPS = 8 needs about 0.65 mm² of
       cells and a 2.6 mm² core, not 2.4 mm². OUTBUF did not fit between the
       macro rows.
     - serious
     - The core is sized from the synthesized cell area (about 2.5 mm by
       1.0 mm at the estimate), and OUTBUF stands upright at the east end
       beyond the rows.
     - The floorplan check script on the placed database.
   * - m1
     - Synchronizer resolution can move the start of the datapath by one
       clock, so latency is constant only within a start.
     - minor
     - Latency is constant within a start. Since S3 it is also the same after
       DP_RESET and CAP_RESET, and only a new rst_n can move it by one clock.
     - ``+test=workload`` latency figures and the reset runs.
   * - m2
     - Only the write side knows that a sample was dropped, and the overflow
       had no crossing into the clk domain.
     - minor
     - A dropped flag travels in the next FIFO word.
     - ``+test=fifo`` (STATUS.OVERFLOW and irq).
   * - m3
     - spi_cs_n idles high in scan_shift, so its clear holds the SPI flops and
       their chain cannot shift.
     - minor
     - The clear by spi_cs_n is gated off in test mode.
     - Scan shift simulation through every chain (``make check-scan``),
       which passes on the final netlist of run r06.
   * - m4
     - Frame 0 would send values from zeroed history without out_sos.
     - minor
     - out_valid stays low until the first value of symbol 0, so the first
       valid value carries out_sos.
     - ``+test=workload`` and the reset runs.
   * - m5
     - The macros' input hold (0.44 ns fast on A_ADDR, 1.03 ns slow on B_DIN)
       exceeds the 0.3 ns clock lead of the SRAM pins (slack -0.42 ns).
     - minor
     - A delay cell on each flop-driven SRAM input, about 400 pins and 1% of
       the cell area.
     - The SRAM clock-arrival and hold table, and the hold-buffer area script.
   * - m6
     - With an odd TAPS, TAPS/2 multipliers per level are not an integer.
     - minor
     - Planned as ``ceil(TAPS/2)`` multipliers for each of levels 1 to 4.
       As built, every multiply-accumulate unit has four multipliers and
       takes one tap step a clock, which equals the plan at TAPS = 7 and 8
       and leaves one multiplier idle at TAPS = 6. The RTL elaborates for
       TAPS = 6 to 8, and only TAPS = 8 is synthesized. TAPS = 9 to 12 is
       open, because it needs two tap steps a clock and two delay-line reads
       a clock at levels 3 to 5, as the opening of the specification derives.
     - The model's filter checks at every TAPS from 6 to 12
       (``tests/model/test_model.py``).
   * - S1
     - With the error taken as output less reference, an output of 0.9 against
       a reference of 1 lowers the tap, so the taps diverge. Model and RTL
       agree bit for bit, so no bench comparison shows it.
     - serious
     - The error is the reference less the output.
     - The model's convergence test (``tests/model/test_model.py``), which also
       shows divergence with the sign flipped, and every bench comparison
       against the model.
   * - S2
     - In the test modes the soft-output registers stayed on clk_div2, which
       comes from a divider flop in the core rather than from the tester's
       clk, so their chain cannot shift with the others.
     - serious
     - A clock mux puts the soft-output registers on clk in test mode.
     - Scan shift simulation through every chain (``make check-scan``),
       which passes on the final netlist of run r06.
   * - S3
     - At each restart the start waited for the write pointer and then for a
       clock on which out_clk falls. A pointer that resolves one clock late
       moves the start, and the latency, by two clocks.
     - serious
     - The read phase is chosen once after rst_n and kept, with the divider,
       through DP_RESET and CAP_RESET.
     - Sequencer unit test in ``tests/unit/infra/``, and the latency
       comparison across restarts in ``+test=resets``.
   * - S4
     - With the step taken as ``(e * x) >>> mu`` on a Q4.28 tap, the largest
       step is 2**-28 of a tap per unit of ``e * x``. A subchannel of a few
       hundred counts RMS then needs about a thousand symbols to converge, and
       the workload's training error fell by 0.1 dB in 32 symbols.
     - serious
     - The product is shifted left by 8 before the step shift and saturated
       to 32 bits. The workload case now falls from -15.9 dB to -20.8 dB in 8
       training symbols.
     - The model's convergence test from ADC samples with every subchannel
       loaded, and every bench comparison against the model.
   * - S5
     - The plan's latency of 172 clocks needs every level to process the
       newest word last on a static schedule. The levels here run jobs from
       small queues, and the equalizer starts a symbol after the tree has
       written all 32 history words, so the latency is 350.7 clocks.
     - minor
     - None needed. The requirement's bound is 184 + 4 D = 1,114 clocks at
       TAPS = 8, and the latency is constant.
     - ``+test=workload`` (latency and spread) and the reset runs (latency
       after each restart).
   * - S6
     - With the divider flop on its own branch from the clk pad (1.38 ns at
       the slow corner) and counted among the flops, the core skew is 1.64 ns
       in func at the slow corner and 1.76 ns in scan_capture, against 0.6 ns.
       Back on a leaf at 2.42 ns or later, the clk_div2 registers reach
       3.76 ns, over the 3.5 ns insertion target, unless the path from the
       divider to them drops from 1.34 ns to 1.08 ns.
     - serious
     - The divider's clock pin is taken as the source of clk_div2 and not as
       a sink of the clk tree, as a generated clock's sinks are balanced with
       its master's. The registers on clk_div2 are judged instead, for
       insertion from the clk pad and for skew against the clk registers.
       The divider's own paths are timed by sign-off like any clk path (hold
       +0.27 ns at the fast corner before routing, at its worst endpoint).
       Cutting the divider-to-register path by 0.26 ns was not tried.
     - The clock check's clk_div2 rows and the sign-off slack check of
       run r08; the weaknesses list of the README gives the skew with the
       divider counted.
   * - S7
     - The frozen outline gives 52.1% on the synthesized netlist, but 55.6%
       once the scan stage has swapped in the scan flops.
     - minor
     - None. The outline is frozen, and the specification's 52% is taken on
       the synthesized netlist, as it was at the freeze. The floorplan check
       reports both figures.
     - ``make check-floorplan``.
   * - S8
     - The flops that register SRAM outputs are aimed 4 um outside the macro
       edge, inside the 10 um halo where no rows are left, and land 12.5 to
       22.6 um from their pins.
     - minor
     - None needed. The pins' loads stay well inside their limits, and
       SRAM-to-flop hold is 1.59 ns at the fast corner in the trial.
     - The ECO stage's load report per SRAM (FLW-0031) in run r08.
   * - S9
     - The route stage puts an antenna diode on every SRAM input before it
       moves the hold delay cells to the pins, so every such net had three
       pins and none was moved.
     - minor
     - The pin count leaves antenna diodes out.
     - The route stage's FLW-0030 line in run r08.
   * - S10
     - The soft-output mux's clk input found no tree net early enough within
       400 um of the east edge, and was hung 0.25 ns late, which set the
       scan_capture skew at 0.590 ns before routing.
     - minor
     - The test-mode muxes look for a tree net up to 800 um away.
     - The clock check's scan_capture rows in run r08.
   * - S11
     - The ECO stage took its touched nets from the cells that were new,
       resized or moved, but unbuffering and pin swaps rewire nets without
       moving a cell, whose old wires would then be kept.
     - minor
     - Every net whose pins changed is counted as touched. From run r08 to
       r10 the ECO stage rerouted every signal net when it acted; since r11
       it routes only the touched nets again (S14), so the set decides which
       wires are renewed. The routing round compares every cell and net that
       the edit session changed with the database it routes, and stops on a
       difference.
     - The ECO stage's FLW-0095 and FLW-0113 lines in runs r08 and r11.
   * - S12
     - In scan_shift the divider flop drives the out_clk port as data, so
       sign-off counts it among the port registers. On its own branch it was
       clocked at 1.181 ns against a mean of 2.67 ns, a port skew of
       1.489 ns against 1.2 ns.
     - serious
     - The clock stage adds sg13g2_buf_2 cells ahead of the divider's clock
       pin until it lies 1.1 ns before the mean flop arrival. The clk_div2
       registers then come to 3.24 to 3.26 ns on the flow's estimates, under
       the 3.5 ns insertion target.
     - Sign-off's port_skew items and the clock check's clk_div2 rows in
       run r09.
   * - S13
     - With the clk_div2 registers brought to the clk registers' arrival,
       the path from the soft-output register out_data[6] into the scan
       input of stage_sos missed hold by 0.013 ns at the fast corner. The
       flow's hold repair does not time clk_div2 paths, because with two
       corners loaded a generated clock's latency mixes them.
     - serious
     - The ECO stage puts a delay cell on each clk register pin that a
       soft-output register drives, directly or through buffers (four scan
       inputs).
     - Sign-off's hold items at the fast corner in run r09, and the ECO
       stage's FLW-0099 line.
   * - S14
     - Extraction in the ECO session rewrites the routed wires in memory:
       on the r10 routed database the wires written after extract_parasitics
       held 435,569 entries against 2,257,669 before it, and none of the
       router's 115,344 patches. An incremental route after it started from
       422,510 router markers (r08), so the stage rerouted every signal net,
       49 minutes in r10.
     - minor
     - The ECO stage runs in rounds of one session each. Round 0 extracts,
       times and edits, and writes the edits as the cells and nets that
       differ from the routed database; round 1 reads the routed database
       unextracted, applies them, destroys the touched nets' wires and
       routes them incrementally, and only then extracts. Round 0 also
       writes the state of every cell and net, and round 1 stops unless the
       database equals it after the edits. Hold under 0.03 ns on the
       extracted wires is repaired to 0.04 ns in the same round.
     - The ECO stage's FLW-0097, FLW-0098 and FLW-0004 lines in runs r11
       and r12, its FLW-0118 line in run r13, and the two edit files with a
       fault in run r13's record, which stopped the round.
   * - G1
     - In the sweep, the registers that feed port B of L3, L4, L5 and HIST
       (pending, queue, newest and history words) are behind gates that
       stay shut, so the sweep would write the last run's words, or unknown
       words after rst_n, into every address.
     - serious, if it held
     - No change needed. The write data is selected to zero after those
       registers (``sweep ? 0 : newest`` and the same for HIST), so the
       sweep writes zero whatever they hold. The specification now says so.
     - ``+test=resets`` (first symbol after each restart against the
       model); the gate unit tests compare 858 words of tree state and 816
       of equalizer state at the first sample after a restart with those
       after rst_n.
   * - G2
     - A gate must take its clock about 1 ns before its registers (a gate
       of 400 flops has three buffer levels below it). Hung on the nearest
       tree net within 400 um, the gates far from the trunk find none early
       enough: the first trial stopped with no net for the SRAM pins, and the
       second put gates up to 0.5 ns late, skew 0.84 ns.
     - serious
     - The clock stage splits each gate's registers into groups of at most
       32 by place, each behind a copy of the gate, so that every gate leads
       its registers by about the same time (0.46 to 0.74 ns at the slow
       corner, ``make gate-lead`` on r38's layout). The tree builder then
       balances the gates as sinks, and delay buffers ahead of each gate and
       at the root of the ungated tree bring every group to the latest
       one's mean. The ten latest gates take their clock one level higher
       through a tap buffer of their own.
     - Run r18 (eight trials of the clock stage), and in the release runs
       r19 and r23 sign-off's clock items and the project's clock check:
       skew 0.468 and 0.493 ns, insertion 2.983 and 3.069 ns at the slow
       corner.
   * - G3
     - Gates moved onto nets far up the tree pile onto the same nets: 32
       error-file gates on one net add up to 1 pF, slow every register on
       it and break the fanout limit of 8.
     - serious
     - Gates are no longer moved up the tree (G2). The SRAM clock pins and
       the test-mode muxes, which still are, take their clock through a
       tap buffer of their own placed at the chosen net's nearest pin, on a
       net with room for one more load, so the long wire loads the tap
       buffer and not the tree.
     - Sign-off's electrical items (fanout, capacitance, slew) and clock
       items, all passing in runs r19 and r23 (worst fanout 8, clock-pin
       slew 75 ps and, with r23's buf_4 leaves, 123 ps against 150 ps).
   * - G4
     - A valid, request or macro-enable bit behind a gate that is shut in
       DP_RESET would not be cleared by dp_rst, so a TRAIN read or a macro
       enable could stay on through the reset.
     - moderate, if it held
     - No change needed. No valid, request or enable bit is behind a gate.
       They are cleared by dp_rst or rst_n and clocked in every clock. The
       specification now says so.
     - ``+test=resets`` (DP_RESET in mid-traffic, TRAIN writes during
       reset) and the gate unit tests, which find every gate shut from the
       second clock of dp_rst.
   * - G5
     - The phase-2 and phase-3 window gates would open one clock in four
       during DP_RESET.
     - minor, if it held
     - No change needed. The slot counter stands at 0 while dp_rst is
       high, so their enables are low. The specification now says so.
     - Gate unit tests: no opening of either gate in dp_rst.
   * - G6
     - The specification said in one place that dp_rst clears the error
       file and the level-1 and level-2 lines, and in another that the
       sweep does. It called every enable at most two gate levels deep,
       which a 5-bit compare with an AND and an OR is not, and it did not
       say which mean flop arrival the gates are balanced to.
     - minor
     - The text now gives the sweep, a few gate levels, and the mean of
       every flop on clk, gated or not.
     - Reading of the specification.
   * - G7
     - The MAC gates of levels 4 and 5 stay open for up to three clocks
       after dp_rst rises in mid-stream, because the steps in flight are
       counted by a register that dp_rst does not clear.
     - minor
     - Left as it is. The three clocks cost nothing measurable, and the
       specification states them.
     - Gate unit tests, which allow exactly this trail.
   * - G8
     - The saving depends on the workload's share of time in reset: the
       MACs, operand registers and the equalizer's pipelines load in every
       streaming clock, so they save only while the datapath waits.
     - note
     - Run r17 gives both figures: about 45 mW saved over the workload, of
       which 81% of the clocks are in DP_RESET, and about 24 mW while
       streaming.
     - Run r17, and sign-off's power figure of the release run.
   * - O1
     - The lower core moves the buffer ahead of the divider 34 um north, so
       the divider's own branch grows from 2,241 to 2,274 um and takes a
       tenth buffer (one every 250 um). On the routed trial database the
       divider's clock pin moves from 1.873 to 2.025 ns at the slow corner,
       out_clk at its pad input from 3.025 to 3.240 ns, the clk_div2
       registers from 2.915 to 3.050 ns and the insertion from 3.050 to
       3.174 ns, against 3.5 ns.
     - minor
     - None. Every figure stays within its target. The branch's tenth
       buffer does not set these figures: the clock stage tunes the
       divider to 1.1 ns before the mean flop arrival, and it set that mean
       0.089 ns later than in r25 (3.160 against 3.071 ns on its own
       estimate), because the tree builder's tree reaches the latest gates'
       registers later on the new placement. The specification now gives
       the divider's arrival as about 2 ns, and the README lists the
       margins.
     - The clock check and sign-off's port skew in scan_shift of release
       run r32.
   * - O2
     - The specification's outline table, the README and the floorplan
       check's stated core must change together, or the check holds the
       layout to an outline that no document gives.
     - minor
     - The specification's floorplan section, the README and the check give
       the same core (296 rows at 390.24, 442.26 um) in the same commit.
     - ``make check-floorplan``, which fails on any other core.
   * - O3
     - On the lower core a leaf buffer of the equalizer's tap update stands
       south of TRAIN while its five registers lie north of it, because
       legalization took it out of the macro's halo to the nearest row.
       Its registers see 145.8 ps of clock slew at the typical corner,
       against sign-off's 150 ps, where r25's worst was 114.6 ps.
     - minor
     - The clock stage moves each leaf that stands over 50 um outside its
       registers' box back to the box's centre and legalizes again (trial
       r33, in the flow from release run r35). The worst clock-pin slew is
       then 120.0 ps in r35 and r36 and 139.9 ps in r38, at register y[2]
       of the equalizer each time.
     - Sign-off's clock slew items in release runs r35, r36 and r38; run
       r33.
   * - U1
     - A CAP_RESET of 12 clocks (three adc_clk periods), with adc_clk edges
       on clk edges, releases the FIFO's write side 7 clocks after it
       cleared its pointer, while the discarding read pointer is still half
       a ring away. The write side reads the FIFO as full and refuses a
       sample 7.5 ns after its reset has ended, and in another trial of the
       same run 22.5 ns after. Pulses of up to 15 clocks do the same.
     - minor
     - None in the RTL. The specified minimum is 2,450 ns, the shortest that
       two SPI writes make, and covers the 27 clocks that the write side's
       view of the read pointer needs many times over. The refused sample
       and its dropped flag fall inside the sweep, which discards them. The
       specification's resets table gives the 27 clocks, where it said 15.
     - Unit bench tb_resets: the CAP_RESET sweeps at 2,450 ns pass, and the
       12-clock sweep with coincident edges is a listed miss, and the
       16-clock sweep passes.
   * - I1
     - DP_RESET is set in a clock whose phase is odd while a soft value
       waits in the formatter's stage. The stage cleared on the next clk
       edge, which is also the edge at which the output registers on
       clk_div2 load. In RTL simulation they took the cleared stage, so the
       value was never sent. In silicon they take the stage from before the
       edge and send it, so the chip sent one more value than the RTL in
       one DP_RESET of four, and out_valid fell a clock later than the
       specification said.
     - serious
     - The stage is cleared on dp_rst only in an even phase, like every
       other change of the stage, so no change of it meets the output
       registers' edge. A staged value is then sent in simulation and in
       silicon alike, and out_valid falls by the third clk edge after
       dp_rst rises. The specification's resets table and the interface
       row on a symbol in flight give the new figures.
     - Chip interface monitor (``make unit``), check reset_stop on every
       DP_RESET and CAP_RESET of the chip testbench, with its fault trial.
       Release run r38 on the changed RTL.
   * - I2
     - After a new rst_n the latency can move by two clocks, not one: one
       from the clock at which the core first sees the FIFO write pointer
       move, where an adc_clk edge falls close to a clk edge, and one from
       the phase of out_clk, which restarts with rst_n. A simulation with a
       fixed-delay stand-in for the datapath and adc_clk edges 10 ps either
       side of a clk edge gave 215 to 217 clocks.
     - minor
     - None in the RTL, since DP_RESET and CAP_RESET keep both phases. The
       specification and the integration notes give up to two clocks.
     - The latency report's rst_n rows (one clock in simulation, whose
       synchronizers resolve every edge the same way).
   * - I3
     - A TRAIN_DATA write lands between the four reads of one TRAIN word in
       a symbol (one for each of the four subchannels whose indices it
       holds). Some subchannels then use the old indices and the others
       the new ones, where the table said the symbol reads the old or the
       new value.
     - minor
     - None in the RTL. The interface row says that each read returns the
       old or the new value.
     - Chip interface monitor, check train_write (wait and slicer-read
       clock of every TRAIN word).
   * - I4
     - One lost or extra adc_clk edge changes the FIFO fill to one or
       three and moves the latency by 4 clocks with no flag. After an
       UNDERFLOW or OVERFLOW the frame is one sample off.
     - minor
     - None in the RTL. The specification and the integration notes say so
       and ask for a restart after either flag.
     - Chip testbench ``+test=fifo`` (overflow and underflow with their
       status bits).
   * - I5
     - The table of requests that meet named only the tap banks and the
       delay lines among the macros, although HIST, OUTBUF and the sweep's
       writes on port B share ports too.
     - minor
     - Rows for HIST, OUTBUF and the sweep against normal writes. None of
       them can meet on one address in one clock.
     - Chip interface monitor, check sram_ports on every two-port macro.
   * - I6
     - rst_n asserted while out_clk is high ends that high phase early, and
       the documents did not say what the soft-output port does during
       rst_n.
     - minor
     - None in the RTL. The interface says that rst_n forces out_clk and
       the soft outputs low at once, and when out_clk rises again.
     - Reading of the RTL only (the reset synchronizer and the divider).
   * - I7
     - The host keeps spi_cs_n low and spi_sclk running while rst_n rises.
       The SPI flops leave reset straight from rst_n, so a rising edge of
       spi_sclk inside their recovery or removal window can be taken by
       the bit counter and missed by the shift register, and the transfer
       that goes on is garbled. The interface said that counting starts at
       the first edge after rst_n, and the crossing waiver rested on a host
       rule that no document gave.
     - minor
     - None in the RTL, because a clock that stops between transfers
       cannot release a reset through a synchronizer. The interface and the
       bring-up order require that spi_sclk does not rise within 50 ns of
       rst_n rising while spi_cs_n is low, and the waiver's reason rests on
       that rule.
     - Reading of the RTL only (the SPI slave). Unit bench tb_resets stops
       spi_sclk at rst_n and raises spi_cs_n before its next edge, so it
       keeps to the rule, and RTL simulation has no recovery or removal
       window.
