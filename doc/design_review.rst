=============================
Design Review of the Plan
=============================

The plan of the block was reviewed before design work by readers who had no part
in it and worked concrete cases through it. Each finding that held is given in
the following table with its failing case, severity, fix and the test or run
that covers it. Later findings and changes of the architecture follow in
sections 2 to 5. Bench runs are named by their plusargs (the testbench, section 1).

1. Findings on the plan
=======================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-word segment A followed by B. With the swap flag beside B's first
       sample no single edge switches both rows and both offsets, so B's first
       gate 0 sample used A's row.
     - serious
     - The swap flag runs one cycle ahead of its sample, every active row and
       offset loads at edge 3, and each offset travels with its products from
       the multiply stage.
     - ``+test=swap`` (a boundary at every word, distinct sets, both gates,
       first and last sample of every segment against the model)
   * - 2
     - After reset, set 7 and a one-segment program were written and
       triggered. No preload preceded the first swap, so all gates gave 0 for
       32 cycles, and a restart took the last preloaded set.
     - serious
     - A start reads the first entry and preloads its set before the first
       word is read. The trigger-to-sample delay is fixed (interface
       specification, section 4.2).
     - ``+test=first_set`` (from reset, and a restart with another first set)
   * - 3
     - Coefficients with 9 fraction bits spanned -1 to 0.998, so an identity
       set turned 2047 into 2043 and a diagonal of 1.0989 clipped.
     - serious
     - 8 fraction bits (-2 to +1.996).
     - ``+test=gain`` and the model's self-test (identity set, code 281)
   * - 4
     - The partition reset came from a scan flop after the ``test_mode``
       bypass, so shifting a 0 through it cleared the partitions.
     - serious
     - The broadcast reset stages are synchronizer stages outside the chains,
       followed by the ``test_mode`` bypass. The partition has no
       ``test_mode`` port.
     - scan shift simulation through every chain (0011 and 0101 flush), which
       also watches every partition's reset while shifting
   * - 5
     - A partition register read takes about 10 core cycles. A core reset in
       mid-flight left the slave waiting forever, and a short AXI4-Lite reset
       let the next transfer take the old read's completion.
     - serious
     - Either reset clears the handover on both sides, the readies stay low
       while the core is in reset or busy, an interrupted transfer ends with
       SLVERR, and each reset's minimum length covers the longest round trip.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - 6
     - A repeat count of 0 read as no plays, so samples stopped for about 24
       cycles, and a segment from word 200 of length 255 ran past word 255.
     - minor
     - LENGTH 0 is 256 words, REPEAT and LOOPS give plays minus 1, word
       addresses wrap modulo 256.
     - ``+test=playback`` (zero fields, a segment that wraps)
   * - 7
     - An 80 um north strip offered about 224 usable tracks for about 243
       wires each way, with no detour.
     - serious
     - The strip is 120 um with a 40 um cell band, the read-back of each side's
       two partitions is merged, and the centre SRAMs stand R90 in a row.
     - the top's trial global route, with the strip's track use in its run
       record
   * - 8
     - ``axi_aclk`` leaves the chip's divider 0.15 to 0.35 ns after
       ``clk_core``. A crossing closed at zero phase misses hold on the chip.
     - serious
     - A window of 0 to 0.5 ns is specified and modelled as source latency on
       ``axi_aclk`` in every mode.
     - sign-off timing of the crossings in every mode
   * - 9
     - The partition was sized on its region, so the core came out at 57.1%
       instead of 54%.
     - minor
     - The core is (cell area + SRAM area) / 0.54, with the margin outside it.
     - the floorplan check on the placed and final layouts

2. Later findings and changes
=============================

A second reading of the plan and the requirements raised the cases in the
following table. Each was worked against the design as it then stood. Rows
13 to 16 come from a review of the south band of rows, by a reader who had
only the requirements and the plan. Rows 22 to 29 come from a review of the
release 1.2 change (the CLIP register and ID revision 2), by a reader who had
only the interface specification as revised and the plan of the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - The core plays while an AXI4-Lite write is in handover and
       ``axi_aresetn`` falls just before a core edge. Asynchronously cleared
       request, address and data flops clear at different times, and the core
       captures a valid request with a partly cleared address. A core reset
       falling within the SRAMs' hold window after an edge moves their address
       and enable pins. Simulation clears everything at once and recovery
       checks cover only the release, so neither shows it.
     - serious
     - Both edges of each reset are synchronized in its own domain and every
       register clears synchronously, so a reset changes SRAM pins and
       signals into the other domain only on clock edges. This replaces the
       asynchronous assertion of the plan.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both`` (memory
       words other than the one written read back unchanged), and the timing
       sign-off of the reset paths as ordinary data paths
   * - 11
     - With taps 1.5 and -0.5 a step from 0 to 1,000 on the last sample of a
       run gives 1,500, and the plan left open what follows. Triggers one
       cycle apart would also put gate 0 on opposite phases of a continuous
       stream.
     - minor
     - After a run the last vector repeats every 2 cycles with valid high and
       the FIR running, history is kept between runs and cleared only by
       reset, and a run starts on the free-running 2-cycle phase, so the
       trigger-to-sample delay has a stated one-cycle spread.
     - ``+test=fir_settle`` and ``+test=trigger``
   * - 12
     - Taps exist only on the centre line. Current for cells near the south
       edge of a partition runs about 540 um along the partition's TopMetal1
       straps, which neither the partition's run (fed at its pins) nor a top
       run that takes each pin as one node counts. The two shares can then
       pass while an instance drops more than 24 mV.
     - serious
     - The 2% limit is checked by one flat solve from the five taps with the
       partition's TopMetal1 and every instance current in, and the
       partition's TopMetal1 is sized for that path.
     - ``make flat-ir`` on the final layouts, 0.475% at 1.25 times virus
       power (run 009)
   * - 13
     - The south band of rows makes the outline 5,910 x 1,182 um, derived
       from the block's own stack, where the requirements say that the chip
       fixes the height and the plan's estimate was 1,160 um. A chip slot of
       1,160 um no longer holds the block.
     - serious
     - No chip figure is given, so the height stays what the block needs and
       the integration notes state the slot as a requirement on the chip.
       Returning to 1,160 um would take 22 um from the north strip and raise
       its track use from about 55% toward 67%.
     - the floorplan check's outline item, integration notes section 2
   * - 14
     - The plan left the band's supply undefined. The TopMetal2 pair over the
       band touches no partition, and a rail fed only at the centre region
       through 1,600 um of Metal1 (about 490 ohm) would drop up to 24 mV for
       18 buffers.
     - serious
     - Stated in section 8: the top's TopMetal1 straps cross the band at
       40.32 um with via stacks to every rail and join the pair over the
       band, which the centre region's TopMetal1 joins to the tap pair.
     - the top's grid and IR checks (run 008), ``make flat-ir`` (run 009)
   * - 15
     - The taps are said to lie where the chip's straps cross, but the block
       fills TopMetal2 along its whole length with its own pairs, so a chip
       strap crossing the centre line would short VDD and VSS.
     - minor
     - The integration notes now give the block's TopMetal2 as the chip grid
       over the block, the ten tap points by reference to section 8, and a
       chip line only in the gaps between pairs.
     - integration notes section 2
   * - 16
     - The partition's ``out_*`` budget still counted 0.5 mm of wire to the
       DAC buffer and 0.4 ns of skew, against about 45 um now and the 0.6 ns
       that the other rows allow.
     - minor
     - The row now gives port buffer and wire 0.2 and skew 0.6, which keeps
       the 4.2 ns budget.
     - the top's output setup, +2.00 ns worst (run 008)
   * - 17
     - The IR maps of the signed-off layouts put every peak in the north
       strip, 5.7 mV at its east end against 2.4 mV over the centre region.
       The strip's TopMetal1 straps end at the partitions, so the strip was
       fed through its own TopMetal2 straps from the centre region alone.
     - minor
     - A TopMetal1 pair in each channel between regions joins every
       TopMetal2 strap from the south band to the north strip, without via
       stacks to the rails (section 8).
     - ``make flat-ir`` and ``make ir-maps`` (runs 013 and 014)
   * - 18
     - The global routes of the partition overflowed 347 gcell edges, 278 of
       them in the 7.2 um west margin, which the channel's read data took as
       a detour round the SRAM band, and 174 at the channel's east end.
     - minor
     - The margin carries no signal wires, the pin channel is 150 um, and
       the Metal2 reserve is 0.50 where every north-south wire passes
       (section 7).
     - the route stage's overflow count (runs 013 and 014)
   * - 19
     - With the 150 um channel, the SRAM grid's halo reached within 0.2 um of
       the last rail under the band, which then got no via stack. Its row was
       fed along 780 um of Metal1 and dropped 1.0 mV, twice any other.
     - minor
     - The SRAM grid's halo is 2 um shorter than the rows' halo.
     - ``make ir-maps`` of the partition's own run (runs 013 and 014)
   * - 20
     - The top's settings took the back gaps between SRAMs of the centre
       region for gaps with no rows, but the rows were only cut at the SRAM
       halos, so the gaps held logic and repair buffers.
     - minor
     - Removing those rows crowded the pin channels and overflowed over 500
       gcell edges, so the rows stay and the settings say so.
     - run 013
   * - 21
     - Every rail via stack to TopMetal1 was as wide as the 3 um strap, seven
       cuts a layer, so each strap closed about six tracks of Metal2 and of
       Metal4 over the height of the rows. Gcells of the partition's
       corridor under a strap had 10 vertical tracks in the global route
       against 19 beside it, and most edges over capacity lay there.
     - minor
     - The stacks hold two cuts a layer at both levels (section 8), which
       gives the partition 10% more Metal2 and Metal4 tracks. One cut
       would give 15% but put the top's own drop at 0.54% of its 0.64%.
     - the route stage's overflow count and the IR runs (run 015)
   * - 22
     - A run ends on a vector that saturates a gate. The partition keeps
       computing that vector after the run, so a flag that software clears
       is set again within 2 cycles and stays set into the next run.
     - serious
     - The interface specification, section 3.5, states that the samples
       between runs set the flags, with the taps as written between runs,
       and that a run must end on a vector whose gate values and FIR
       outputs stay in range before its flags are cleared.
     - the model's self-tests of flags set by the held vector and by a tap
       written between runs; the clip case, whose runs end on zero vectors
   * - 23
     - The new flops lengthen one scan chain of each partition by 4, so
       patterns made for release 1.1 unload every later bit 4 shifts late.
     - serious
     - Each new flop enters the shortest chain of its clock, so a
       partition's chains are 402, 401, 401 and 401 flops long. The scan
       hand-off is built from the ECO's netlists, and the integration notes
       give the chain lengths of release 1.2. The block hands off no test
       patterns.
     - the scan shift simulation through every chain of the ECO's netlists
       and the floorplan check's chain lengths (make signoff, run 018)
   * - 24
     - With FIR_TAPS above 1 a limited x feeds several outputs y, so "three
       edges before the sample computed from x" named no single edge.
     - minor
     - The edge is given as three edges before y(n) of the same sample n.
     - the testbench's collision and read sweeps (run test=fir_settle)
   * - 25
     - The outcome table's row for a read on the edge a flag sets named no
       edge, and read against section 3.5 it contradicted it for a flag set
       at W.
     - minor
     - The row names edge W+3 of the read.
     - clip_read_edge (run test=fir_settle)
   * - 26
     - W is a clk_core edge that axi_aclk follows, so W+3 is not, and under
       one reset phase only two of the four flags can meet a clear or a read
       on W+3.
     - minor
     - The interface specification states the parity, and the testbench
       sweeps both phases of the vectors.
     - clip_clear_collision and clip_read_edge, 512 short runs in both
       phases (run test=fir_settle)
   * - 27
     - A read response is presented with RREADY low when a core reset acts.
       Section 2.2 said that an accepted transfer ends with SLVERR, which
       would change a response already presented.
     - minor
     - The reset table states that a response already presented is held
       until taken, and that a transfer not yet answered ends with SLVERR
       and read data 0, as the AXI4-Lite slave does.
     - clip_axi_reset (run test=gain)
   * - 28
     - A tap write is taken at W and acts at W+3, but no edge on the DAC
       port is stated from which the new tap is used, and no edge is stated
       for a change of SETS near a swap.
     - minor
     - Not changed in release 1.2. The outcome table keeps the order free
       for a tap written during a run, and SETS is not read during a run.
     - left open
   * - 29
     - No test had a pre-saturation value at exactly the limits, a gate
       value pushed out of range by the offset alone, or a flag held over an
       AXI4-Lite reset alone.
     - minor
     - Directed checks were added.
     - clip_limits, clip_offset_only, clip_reset and clip_axi_reset (run
       test=gain)

3. Findings on the 150 MHz grade
================================

The plan of the 150 MHz grade (the specification, sections 1, 4, 5, 6, 8 and
9, with the early SRAM clock) was reviewed by a reader who had no part in it
and had only the specification, the interface specification and the kit's
Liberty views. The reader worked an SRAM read at slow with OCV, hold at fast
with the early SRAM clock, the phase of the two clocks at 75 MHz, the matching
delay of the near partitions, scan shift at 25 MHz, the partition budgets and
the IR budget through the plan. Each of these held. The faults found are given
in the following table, and all were corrected in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The read-path budget left -0.15 to +0.15 ns without the early clock,
       but its own rows give 0.00 to +0.32 ns, and it left out the OCV of
       the SRAM's own clock branch.
     - minor
     - The table gives the SRAM's slowest output (5.46 ns), the branch's OCV
       and the margin with the lead.
     - setup of the SRAM read paths at sign-off, both levels, both grades
       (run 022)
   * - 31
     - The SRAM's fastest clock-to-output was given as 1.88 ns, where the
       kit's view gives 1.84 ns, at -55 C.
     - minor
     - The figure and the view's temperature are stated.
     - hold at fast at sign-off, both levels (run 022)
   * - 32
     - The outside part of the ``cfg_rdata`` budget took 1.1 mm of strip
       wire, but the same pin of partitions 0 and 3 is 4.8 mm apart, so a
       merge register lies up to 2.4 mm from one of them. Its setup was
       below the scan flip-flop's.
     - minor
     - 2.4 mm of repeated wire (1.0 ns) and a setup of 0.36 ns. The outside
       part is 2.16 ns, inside the 3.0 ns budget.
     - top sign-off and flat timing of the read-back paths (run 022)
   * - 33
     - The top's budget table gave each delay's share of the 133 MHz period
       alone.
     - minor
     - Both grades' shares are given. The delays are the same in both.
     - port budgets at sign-off, both grades (run 022)
   * - 34
     - The partition's minimum budgets are 0, while up to 0.6 ns of skew
       between the top's and the partition's registers is allowed, so an
       input at fast can change 0.1 to 0.4 ns before the partition's clock.
     - minor
     - No change to the partition constraints. Hold across the boundary is
       judged by the flat timing, with the extracted trees of both levels,
       in every mode and corner.
     - flat timing, hold at every corner, both grades (run 022)
   * - 35
     - The virus power at 150 MHz was given as about 15% above that at
       133 MHz, where the clock alone gives at most 12.8%.
     - minor
     - At most 12.8%.
     - power figures of both grades' sign-off runs (run 022)
   * - 36
     - The hand figure of the drop along the partition's TopMetal1 took a
       5 um strap, where the straps are 3 um, so the figure was 1.7 times
       too small.
     - minor
     - 183 squares, 3.8 ohm, about 1.9 mV per mA.
     - flat IR drop (run 022)
   * - 37
     - The interface specification gave the core clock as 133 MHz alone.
     - minor
     - It states both grades and that every cycle count holds in both.
     - the testbench at 6.666 ns in CI and both grades' sign-off runs (run
       022)

4. Findings on release 2.2
==========================

The change of release 2.2 (CTRL.FALLING and ID revision 3, made from the
top's spare cells) was reviewed before its RTL patch landed, by a reader who
had no part in it. The reader had the interface specification's change, the
patched RTL, the spare-cell mapping with its nets and distances, both
netlists and a first sign-off timing run of the ECO layout, and worked
through it the write of FALLING in each cycle around a trigger edge, each
reset alone and together, scan capture and shift, hold at fast, the reach of
each new net and the clock of the new register. The writes, the resets and
hold held (RTL simulation and the first timing run). The findings are given
in the following table, together with those of the testbench's author, who
wrote the tests from the interface specification alone (rows 46 to 48).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The read-back terms of data bits 3 and 4 join the waveform read mux
       about 370 um below the spare groups, so the top's worst functional
       setup path fell from +0.567 ns to +0.086 ns at 150 MHz, and 27 read
       data endpoints lost over 0.1 ns.
     - serious
     - Not removed. Terms at the control-register branch of the read mux, as
       proposed, load the release's decode nets with wire to the groups and
       met setup by less (-0.055 ns and -0.414 ns), so the mapping keeps the
       term with the most arrival margin (specification, section 13.2). The
       margin left is an open item.
     - sign-off slack of both grades on the ECO layout (run 026 for the
       variants)
   * - 39
     - FALLING is on no chain and loads from the CTRL write decode while the
       chains shift, so ATPG sees it as unknown at capture. Through the two
       XORs it makes the trigger edge unknown at 82 scan flops.
     - serious
     - Kept off the chains, as the metal-only release specifies. The
       specification, section 13.4, states what scan does not reach, and
       test generation must take FALLING as uncontrolled.
     - scan shift and floorplan and scan checks, which list the flop by
       name; open item
   * - 40
     - FALLING on ARM's clock leaf, 300 um away, delayed ARM, START and the
       trigger sample by 95 ps and raised the leaf's slew from 84 to 113 ps.
     - minor
     - The mapping takes the nearest leaf of the same clock with a load to
       spare (specification, section 13.3).
     - register timing report of the ECO stage; sign-off clocks check
   * - 41
     - FALLING's asynchronous reset input sat on ARM's tie cell, 300 um away.
     - minor
     - The nearest tie-high with a load to spare.
     - sign-off routing and LVS of the ECO layout
   * - 42
     - The mux inputs and the trigger samples carry new wires from weak
       drivers, which cost ARM's input 0.67 ns of setup.
     - minor
     - Among equal nets the mux takes those nearest the spare flop. The rest
       stands, with setup met.
     - sign-off slack of both grades
   * - 43
     - The interface specification's port table still gave ``trigger`` as
       the start of a run on a rising edge.
     - minor
     - It names the edge that CTRL.FALLING selects.
     - interface specification, section 1.1
   * - 44
     - A one-cycle trigger pulse whose edges fall either side of the write
       of FALLING is taken on both edges or on neither, as specified, which
       a user may not expect.
     - note
     - The interface specification advises changing FALLING while ARM is 0.
     - ``falling_write_edge`` in the playback and swap runs
   * - 45
     - DRC, LVS, gate-level simulation, power, IR and the 133 MHz grade had
       not run on the ECO layout.
     - note
     - Both grades' sign-off with every check, and the release bars at
       150 MHz, in ``make signoff``.
     - the clean run of release 2.2
   * - 46
     - The specification's test table gave ID revision 2 in the gain run
       and had no row for the FALLING checks.
     - minor
     - Release 2.2's rows are given in the specification, section 13.5.
     - specification, section 13.5
   * - 47
     - The interface specification stated the edge rule at the write of
       FALLING for run starts only, not for the count in IGNORED.
     - minor
     - One rule: an edge of the kind selected at edge T is taken, whether it
       starts a run or is counted.
     - ``falling_ignored`` and ``falling_write_edge``
   * - 48
     - "Edges while running are counted" and "edges while ARM is 0 are not
       counted" left an edge during a run with ARM 0 open.
     - minor
     - Not counted, during a run too, as the RTL does.
     - ``falling_ignored``

5. Findings on the 512-word derivative
======================================

The plan of ``vgm_top_w512`` was reviewed once before design work, by one
reader who had no part in it and had only the requirements, the plan and the
released interface specification, floorplan settings and testbench (rows D1
to D5). The derivative's specification and floorplan plan were then reviewed
again before its RTL landed, by another reader who had no part in the change
(rows R1 to R7). The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A waveform read of two cycles meets the AXI4-Lite access granted in
       the cycle after the reader's read, so the word register loads the
       AXI4-Lite word or a mix of both.
     - serious
     - The read stays one cycle. It closes with the word register and the
       AXI4-Lite capture registers at the SRAM pins and the SRAM clock pins
       early by the top's lead (specification, section 4).
     - sign-off setup of ``vgm_top_w512`` at slow on the SRAM output paths,
       and the testbench's AXI4-Lite reads of the waveform memory in every
       cycle of the reader's 8 during playback of words on both sides of 256
       (``owners_wave_phases``; runs 032 and 033: +0.236 ns)
   * - D2
     - Scan capture times a multicycle read of the 512-word SRAM as a
       one-cycle path.
     - serious
     - Falls away with D1. No multicycle path is taken.
     - sign-off setup of ``vgm_top_w512`` at slow, capture mode, with no
       exception on the SRAM output paths (run 033: +0.236 ns)
   * - D3
     - With ninth bits written per entry, a SET-only write cleared them, and
       moving an entry across word 256 took two writes, so a fetch between
       them played a start that neither program holds.
     - serious
     - EXT at 0x04400 holds the ninth bits of the next entry write, which
       stores them in the same SRAM write as the word under byte strobes 0
       and 1 and then clears EXT (interface specification, section 3.3).
     - testbench cases on ``vgm_top_w512``: a SET-only write, an entry moved
       across word 256 during a run, an entry write without EXT, and the
       read-back of the ninth bits (run 032), and table reads during
       playback, on which a copy that takes START[8] from the table's read
       data fails (``ninth_table_reads``, ``make bench-ninth-cases``)
   * - D4
     - ID could not tell the two tops apart without breaking the software of
       release 2.2.
     - serious
     - ID keeps its value on both tops, and SIZE at 0x05014 gives the depth.
       Release 2.2 answers 0x05014 with SLVERR.
     - testbench reads of ID and SIZE on both tops, and the model's cases
       (run 032)
   * - D5
     - The outline was derived wrongly. The arrangement of ``vgm_top`` needs
       about 1,877 um of centre region and a 6,147 um outline. The latency
       was derived from the first sample, not measured.
     - minor
     - The width is derived from the SRAM row (specification, section 7.2).
       The workload run measures the latency from the SRAM address capture
       on both tops.
     - the floorplan log of ``vgm_top_w512`` against the die-area goal, and
       the workload run's latency figure on both tops, with the bench seen
       to fail on a copy with one more pipeline stage (runs 030, 032 and 033;
       ``make bench-latency-cases``)
   * - R1
     - Edge A was defined at the SRAM wrappers' pins. The bench may not reach
       inside the design, and the synthesized and final netlists hold no
       wrapper (the macros are flat instances), so the latency check could
       not run at gate level.
     - serious
     - Edge A is defined at the macro pins, at A_CLK with A_MEN = 1,
       A_REN = 1, A_WEN = 0, A_BIST_EN = 0 and the word on A_ADDR, which is
       the same edge at the wrappers' pins. The testbench observes these
       pins from outside the design (interface specification, section 4.2,
       and specification, section 12).
     - the workload run on both tops, in RTL and at gate level, with a
       latency of 16 cycles, and its failure on the copy with one more stage
       after the SRAM (runs 032 and 033)
   * - R2
     - EXT is written with 1 and an entry write of START[7:0] = 0x2C (START
       300) is taken. The AXI4-Lite reset drops its response, and software
       repeats the write. EXT is now 0, so the entry is stored with START 44.
     - minor
     - After either reset, and after an entry write whose response was lost,
       software writes EXT again and then the entry, and can confirm the
       result at 0x04800 + 4e (interface specification, sections 2.2 and
       3.3).
     - ``reset_axi`` and ``reset_core`` on the derivative: a reset at every
       cycle of an entry write with ninth bits, after which the entry has
       changed whole or not at all and EXT reads 0 (run 032). The rewrite
       after a lost response is a rule for software and is not simulated
   * - R3
     - The derivative's taps stand at 0.1 to 0.9 of the width, where section
       8 placed every tap at its region's middle. At the planned width of
       6,147 um taps 2 and 4 lie about 250 um from the middles of
       ``u_part1`` and ``u_part2``.
     - minor
     - The customer's fractions stand. Section 8's table gives the region
       middles as ``vgm_top``'s taps and the fractions of the width beside
       them as those of ``vgm_top_w512``, and each top's flat IR solve feeds
       from its own taps.
     - the floorplan check of each top (every tap on a TopMetal2 strap of
       its net), and ``flat-ir`` on ``vgm_top_w512`` from its own taps (run
       033)
   * - R4
     - The spare groups are placed as in ``vgm_top`` on an SRAM row about
       435 um wider. In a trial placement outside the recorded runs, a cell in back
       gap 1 and a DAC buffer lay beyond the reach limits of 1,200 um and
       1,700 um.
     - minor
     - The derivative's groups keep ``vgm_top``'s limits, and its wave reader
       takes three groups inside the SRAM row (specification, section 11.1).
     - ``check-spares`` on the final layout of ``vgm_top_w512``: the reach
       inside the SRAM area missed at 1,343.5 um after three placements
       above the row (runs 030 and 033), and passes with the groups in the
       row (runs 037 and 040)
   * - R5
     - The own checks of section 12 had no rule for the derivative. Drop-in
       asked for release 1.2's outline, flat timing ran at 150 MHz, where the
       512x64 read path is short by 0.36 ns, and flat IR used a 150 MHz
       virus power that the derivative does not have.
     - minor
     - Drop-in checks the height, partition abstract, pin sides and pin
       order, flat timing runs at 133 MHz only, and flat IR takes 1.25 times
       the derivative's own virus power from its own taps, at most 2%
       (specification, section 12).
     - ``make signoff`` on ``vgm_top_w512`` running these checks (run 033),
       and the drop-in side rules failing on a taller outline, a pin moved
       to another edge and two pins swapped
   * - R6
     - EXT is written with 3, then entry 5 and entry 6 are written. The
       outcome table gave entry 6 the ninth bits 3, where section 3.3 and
       the model give 0.
     - minor
     - An entry write takes EXT as the last write to EXT, entry write or
       reset left it (interface specification, section 4.4).
     - the ``ninth_w512`` case and ``ninth_strobes`` on ``vgm_top_w512``,
       checked against the model, which clears EXT at every entry write
       (run 032)
   * - R7
     - (a) Both tops were said to have the same function cycle for cycle,
       though ID, SIZE and words past 255 differ. (b) One clock-to-output of
       5.46 ns was given for every SRAM. (c) Section 13 spoke of release
       2.2's scan exclusion in the present tense and cited files that release
       3.0 removes. (d) The accesses that leave EXT read as a closed list.
       (e) The playback run wrapped past word 255 on both tops. (f) The
       base-outline trial's overflow was not defined.
     - note
     - (a) The same timing in cycles. (b) Each macro's figure. (c) Section
       13 describes release 2.2 as made, with its ECO files in commit
       01bd434, and 13.4 is in the past tense. (d) Every access other than an
       entry write or a write to EXT with byte strobe 0 leaves EXT. (e) Cases
       per top and a wrap past the last word. (f) Overflow as the router
       reports it, gcell edges over their adjusted capacity, as in the runs
       of ``vgm_top``.
     - a reading of each statement against the check that it feeds
