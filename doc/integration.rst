==================================================
Virtual-Gate Matrix Synthesizer: Integration Notes
==================================================

Release 3.3 is built as two tops from one RTL. Each holds four copies of one
hardened partition (``vgm_part``) and is placed between the DAC interface
bank on the south edge and the control processor on the north edge.
``vgm_top`` has a waveform memory of 256 words and keeps the outline, pins
and pin order of release 1.2. Release 3.3 has the RTL of release 3.2, which
mended three faults of release 3.1 at the AXI4-Lite slave, in IGNORED and
in the core reset, and lays out both tops anew on every layer (section
1.2). ID still reads revision 3, as on release 2.2. One layout of
``vgm_top`` is built for 150 MHz and signed off at both 150 MHz and 133 MHz,
so the chip can take it in either grade. ``vgm_top_w512`` has a waveform
memory of 512 words, runs at 133 MHz only and is 6,148 um wide, with the
ports, pin sides and pin order of ``vgm_top``. Both tops hold the partition
of release 2.1 unchanged, so its figures from release 2.1's runs hold for
release 3.3.
These notes give what the chip must provide and what it receives. Every
figure names the run that made it.

1. Hand-off
===========

1.1 Views
---------

``make handoff`` collects the views of the partition and of both tops into
``build/handoff/``. It takes them from the final layouts, the sign-off runs
of each level's release grade (150 MHz for the partition and ``vgm_top``,
133 MHz for ``vgm_top_w512``), the flat IR solves (``make flat-ir
TOP=vgm_top`` and ``TOP=vgm_top_w512``) and the IR maps (``make ir-maps``
with the same two values of TOP). These must exist, and the hand-off
rebuilds none of them. The corners are ``slow`` (1.08 V, 125 C), ``typ``
(1.20 V, 25 C) and ``fast`` (1.32 V, -40 C). The modes are ``func``,
``shift`` and ``capture``.

The views of each top are given in the following table, where ``<top>``
stands for ``vgm_top`` or ``vgm_top_w512``.

================================  ====================================================
View                              Contents
================================  ====================================================
``<top>.gds``                     layout of the top with the four partitions merged
``<top>.lef``                     abstract of the top
``<top>.v``                       final netlist of the top, without fill cells
``<top>_<corner>.spef``           signed-off parasitics of the top, one file a corner
``<top>_<corner>.lib``            timing model of the top in functional operation,
                                  one file a corner
``<top>_shift_<corner>.lib``      timing model of the top in scan shift, one file a
                                  corner
``<top>_<mode>.sdc``              constraints at the top's release grade, one
                                  self-contained file a mode
``vgm_top_<mode>_133.sdc``        constraints of the 133 MHz grade of ``vgm_top``
``<top>_virus.saif``              switching activity of the top's final netlist over
                                  the power-virus window, partitions included
``<top>_power.tsv``               power of every instance that the top's own IR solve
                                  used, at the virus power
``<top>_dac_pins.csv``, ``.rst``  order and position of the DAC pins (section 6)
``<top>_spares.txt``              instance, cell and lower-left corner of every spare
                                  cell of the top (section 7)
================================  ====================================================

The views of the partition are given in the following table. Both tops
take the same partition views.

================================  ====================================================
View                              Contents
================================  ====================================================
``vgm_part.gds``, ``.lef``,       layout, abstract and final netlist of the partition
``.v``
``vgm_part_<corner>.spef``,       parasitics and timing model of the partition's
``vgm_part_<corner>.lib``         150 MHz sign-off, one file a corner
``vgm_part_<mode>.sdc``           constraints at 150 MHz, one file a mode
``vgm_part_<mode>_133.sdc``       constraints at 133 MHz, which ``vgm_top_w512`` and
                                  the 133 MHz grade of ``vgm_top`` take
``vgm_part_spares.txt``           every spare cell of the partition (section 7)
================================  ====================================================

The files of the power virus are written once for each top, those of
``vgm_top_w512`` with the tag ``_w512``, as in the following table. The maps
are PNG pictures, and their data (``.csv``) give the tile centre x and y in
um, the worst drop in mV and the instances of each tile.

============================  =================================  ==========================================
``vgm_top``                   ``vgm_top_w512``                   Contents
============================  =================================  ==========================================
``vgm_part_virus.saif``       ``vgm_part_virus_w512.saif``       activity of one partition of that top
                                                                 over its window
``virus_activity.txt``        ``virus_activity_w512.txt``        window, time unit, hierarchy and toggle
                                                                 figures of the top's two activity files
``vgm_part_power.tsv``        ``vgm_part_power_w512.tsv``        power of every partition instance in the
                                                                 partition's sign-off run at the top's
                                                                 release grade
``flat_power.tsv``            ``flat_power_w512.tsv``            power of every instance of the flat IR
                                                                 solve, at 1.25 times the virus power
``ir_flat_<rail>.png``,       ``ir_flat_w512_<rail>.png``,       static IR drop map of each rail in the
``.csv``                      ``.csv``                           flat solve
``ir_vgm_top_<rail>.png``,    ``ir_vgm_top_w512_<rail>.png``,    the same of the top's own solve
``.csv``                      ``.csv``
``ir_vgm_part_<rail>.png``,   ``ir_vgm_part_w512_<rail>.png``,   the same of the partition's own solve at
``.csv``                      ``.csv``                           the top's release grade
============================  =================================  ==========================================

A view serves every grade of its top, apart from the constraints, which are
written for each grade. The release grade's files carry plain names. The
power views of ``vgm_top`` are taken at 150 MHz and bound its 133 MHz grade
too (section 5). The first line of each SDC file names its level, mode and
grade. ID reads revision 3 on both tops, as on release 2.2, and SIZE tells
them apart (section 9).

``make handoff`` collected the 89 views of release 3.3 into
``build/handoff/`` (run 045). They make 91 files, because the DAC pin order
of each top is one view written as CSV and RST.

Release 3.0 (commit 97c932d), release 2.2 (commit 01bd434) and release 2.1
(commit 2f62b0b) are no longer built by this tree but rebuilt from their own
commits by ``make release-rebuild RELEASE=3.0``, ``RELEASE=2.2`` or
``RELEASE=2.1``, after which ``make release-handoff`` with the same release
(``make handoff-2.1`` for release 2.1) collects their views with that
commit's own make into ``build/releases/<release>/build/handoff/``. Release
3.0 was rebuilt with every recorded figure equal (run 038), and its views
have not been collected again. Release 3.1 (commit 7f557e8) is not built by
this tree either, and ``make release-rebuild`` does not take it. Its views
were collected in run 040.

1.2 Changes
-----------

Release 3.3 has the RTL, the partition and the interface of release 3.2,
and both tops are laid out again. They differ from release 3.2 as seen by
the chip in the items of the following table.

==============================  ==================================================
Item                            Release 3.3 against release 3.2
==============================  ==================================================
Function, registers             unchanged. ID reads revision 3, and SIZE reads
                                as before (section 9)
Masks                           every layer of both tops new. The partition's
                                layout is unchanged
Cells                           placed anew, with hold buffers on the
                                ``clk_core`` inputs for the flat reference
                                (section 3), new decap cells and the spare
                                groups of the broadcast stages at new sites
                                (section 7). Cell area 228,195 um2 against
                                225,294 um2 on ``vgm_top`` and 228,204 um2
                                against 225,401 um2 on ``vgm_top_w512`` (runs
                                045 and 043)
Ports, pins, pin order,         unchanged, held by ``make check-drop-in``
outline, supply taps            (run 045)
Top's timing views, SPEF,       new. The partition's views are unchanged
netlist, GDS, LEF
Clock trees                     built again, with new arrivals at the partitions,
                                registers and SRAMs (section 8.3)
Scan                            same chain lengths, stitched again on the new
                                placement (section 4)
==============================  ==================================================

Release 3.2 changed the RTL of release 3.1 in the items of the following
table, which release 3.3 keeps. Release 3.1 kept the RTL of release 3.0, so
they hold against release 3.0 as well.

==============================  ==================================================
Item                            Release 3.2 and 3.3 against release 3.1
==============================  ==================================================
AXI4-Lite transfers             a write or read whose VALIDs fall before its
                                handshake has no effect, where release 3.1
                                carried it out (section 9)
IGNORED                         a trigger edge at edge W-1 of a clearing write
                                is no longer counted after the clear (section 9)
Core reset                      three synchronizer stages against two, so the
                                reset acts and ends one ``clk_core`` edge later,
                                and no transfer is taken after the edge at which
                                it acts until the core has left reset (section 9)
==============================  ==================================================

``vgm_top`` of release 3.3 differs from release 2.2 in the items of the
following table. Release 2.2 has the AXI4-Lite slave, the IGNORED counter
and the two-stage core reset synchronizer of release 3.1, so the items of
the table above hold against release 2.2 too.

==============================  ==================================================
Item                            Release 3.3 against release 2.2
==============================  ==================================================
Registers (software)            SIZE at 0x05014 reads 0x00000100. The other
                                registers are those of release 2.2, and the
                                ranges that only ``vgm_top_w512`` maps end with
                                SLVERR (section 9)
Masks                           every layer of the top new. The partition is
                                release 2.1's, as in release 2.2
Cells                           synthesized and placed anew, with 7 spare groups,
                                all unused, and new decap cells (section 7)
Ports, pins, pin order,         unchanged, held by ``make check-drop-in``
outline, supply taps
Top's timing views, SPEF,       new. The partition's views are release 2.1's
netlist, GDS, LEF
Scan                            FALLING is a scan flop on a core-clock chain,
                                and chains 16 to 18 changed length (section 4)
==============================  ==================================================

``vgm_top_w512`` differs from ``vgm_top`` in the items of the following table.

==============================  ==================================================
Item                            ``vgm_top_w512`` against ``vgm_top``
==============================  ==================================================
Waveform memory                 512 words in six RM_IHPSG13_1P_512x64_c2_bm_bist,
                                segment table in RM_IHPSG13_1P_256x48_c2_bm_bist
Registers (software)            EXT, the ninth bits of START and LENGTH and words
                                256 to 511 are mapped, and SIZE reads 0x00000200
                                (section 9)
Grade                           133 MHz only
Outline                         6,148 x 1,182 um, the centre region 237.60 um
                                wider (section 8)
Pins                            same sides and order. DAC buses 2 and 3 lie
                                237.60 um further east and the north pins
                                119.04 um (sections 6 and 8)
Supply taps                     at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width
                                (section 5)
Scan                            chains 16 to 18 hold 609 flops each (section 4)
Spare cells                     9 groups, three of them for the wave reader
                                (section 7)
Instance paths                  one level down, under ``u_top`` (``u_top.u_part0``)
==============================  ==================================================

The drop-in check compares the partition's abstract (macro size, every pin
with its direction, use and shapes) and the top's outline and ports (each
port's position, orientation, layer and shapes) with the table that the same
script wrote from the layouts of release 1.2. For ``vgm_top_w512`` it
compares the partition's abstract, the top's height and the side and order
of every pin, and leaves the width free.

1.3 Timing views and constraints
--------------------------------

The Liberty views of the partition and of each top are written from the
layout of its release grade, each corner from the signed-off parasitics of
its corner in a run of its own, so that a corner's model never takes
another corner's delays. The sign-off configurations of both tops time the
partitions with the partition's views handed off here. A model's arcs are
delays and checks at the pins, which do not depend on the clock period, so
the 133 MHz grade of ``vgm_top`` uses the same views and parasitics with the
133 MHz constraints. ``vgm_top_w512`` is timed with the 133 MHz constraints
of ``vgm_top``, which name no instance. The constraints of each grade are
written from the design with every corner and its parasitics loaded, so
that the port reference that they take from the built tree holds at each
corner.

The functional models of each top hold ``scan_en`` and ``test_mode`` at 0
and have no arcs on them. The shift models hold ``test_mode`` at 1 and leave
``scan_en`` free. They have setup and hold arcs on ``scan_in``,
``scan_en``, ``rst_core_n`` and ``axi_aresetn`` and clock-to-output arcs on
``scan_out``. ``test_mode`` is static in every mode, so no model has an arc
on it, and it must settle before the first clock edge of a test.
``scan_en`` is static within each mode too, and from release 3.1 the flow
times no path from it, so its arcs give what the layout has. In the sessions
that wrote the shift models, with a minimum input delay of 0 on every
input, the worst hold slack at fast was -0.129 ns on ``vgm_top`` and
-0.179 ns on ``vgm_top_w512`` (run 045). A session of the same views with
path reports found the worst path of ``vgm_top`` from ``scan_en`` into
``u_axi_slave.s_axi_rdata[27]``, a register of ``axi_aclk``, and the worst
hold slack of every input other than ``scan_en`` at +0.141 ns on
``vgm_top`` and +0.134 ns on ``vgm_top_w512``.
``scan_en`` must change between
shift and capture with the clocks held, or late enough after an edge to meet
the hold arc of the shift model. A capture model, written once for
comparison on the layouts of run 013, differed from the shift model only by
the ``scan_en`` arcs and by at most 0.4 ps elsewhere, so the shift models
serve capture too.

1.4 Abstracts and read-back
---------------------------

The abstract of each level carries its supply pins on its top supply layer,
TopMetal1 straps for the partition (25 a rail, 3 um) and the TopMetal2
straps for each top (10 um, the whole length). Each carries obstructions on
every layer that the level uses, Metal1 to TopMetal1 for the partition and
Metal1 to TopMetal2 for the tops. The signal pins of every level are on
Metal4. The obstruction of a top's TopMetal2 covers its supply straps too,
so the chip reaches the taps on the pin shapes, as the top reaches the
partition's TopMetal1 pins.

``make handoff-readback`` reads the views of both tops back as the chip
would read them. The abstract, netlist, models, parasitics and the
functional constraints of every grade are read in the open timer, and the
GDS in the layout viewer's scripting. Each grade's constraints must carry
that grade's clock periods. The results on the views of release 3.3 are
given in the following table. All 84 checks of ``vgm_top`` and all 63 of
``vgm_top_w512`` passed (run 045).

===========================  ===============================  ===============================
Item                         ``vgm_top``                      ``vgm_top_w512``
===========================  ===============================  ===============================
abstract                     5,910 x 1,182 um, 237 pins       6,148 x 1,182 um, 237 pins
                             (235 signal pins on Metal4,      (235 signal pins on Metal4,
                             VDD and VSS on TopMetal2),       VDD and VSS on TopMetal2),
                             obstructions on Metal1 to        obstructions on Metal1 to
                             TopMetal2                        TopMetal2
GDS                          one top cell of the same box,    one top cell of the same box,
                             237 pin labels that match the    237 pin labels that match the
                             abstract's pins                  abstract's pins
netlist                      13,461 instances, all linked     13,601 instances, all linked
                             to the Liberty of each corner    to the Liberty of each corner
parasitics                   on every driven net with a       on every driven net with a
                             load, none on the 71 drivers     load, none on the 103 drivers
                             without one, 63 of them          without one, 81 of them
                             outputs of unused spare cells    outputs of unused spare cells
                                                              and 14 unused read-data bits
                                                              of the segment table
unconstrained endpoints      2, the first stages of the two   the same 2
                             reset synchronizers, whose
                             inputs are asynchronous
===========================  ===============================  ===============================

The functional slacks of the tops' sign-off runs are given in the following
table (run 045).

==================================  ====================  ====================
Setup / hold in functional mode     ``vgm_top``           ``vgm_top_w512``
==================================  ====================  ====================
150 MHz, slow                       +0.131 / +0.321 ns    no such grade
150 MHz, fast                       +1.676 / +0.110 ns    no such grade
133 MHz, slow                       +0.983 / +0.321 ns    +0.488 / +0.329 ns
133 MHz, fast                       +2.528 / +0.110 ns    +2.735 / +0.110 ns
==================================  ====================  ====================

The read-back gives the same slacks, except the setup slack of
``vgm_top``, which it reads 29 ps higher at slow and 31 ps higher at fast,
+0.160 and +1.707 ns at 150 MHz and +1.012 and +2.559 ns at 133 MHz, and
the setup slack at fast on ``vgm_top_w512``, which it reads 3 ps higher,
+2.738 ns (run 045). The worst setup slack of ``vgm_top`` at 150 MHz over all modes
is in functional operation and scan capture alike, +0.131 ns at slow on
the path from ``trigger`` into ``u_sequencer.trigger_sample``, whose hold
cells (section 3) take 1.7 ns of it at slow. At 133 MHz it is +0.983 ns on the same path. On
``vgm_top_w512`` it is +0.145 ns, in scan capture from ``rst_core_n`` into
``u_top.u_axi_slave.s_axi_bvalid``. On both tops the worst hold slack of
every mode equals the functional one at fast (run 045).

2. Requirements on the chip
===========================

The clocks of each grade are given in the following table. The chip chooses
the grade of ``vgm_top`` by its clocks and the constraints that it times the
block with. ``vgm_top_w512`` has the 133 MHz grade alone. In scan shift both
clocks run at 25 MHz.

=============  ==================  ==================  ==================
Clock          150 MHz grade       133 MHz grade       Scan shift
=============  ==================  ==================  ==================
``clk_core``   6.666 ns            7.518 ns            40 ns
``axi_aclk``   13.332 ns           15.036 ns           40 ns
=============  ==================  ==================  ==================

The block relies on the chip for the items in the following table.

===========================  ======================================================
Item                         Requirement
===========================  ======================================================
``axi_aclk``                 ``clk_core`` divided by 2, rising 0 to 0.5 ns after
                             the ``clk_core`` rising edge that it follows, at the
                             block's ports, at every corner and in every grade
``clk_core``                 the grade's frequency in functional operation and
                             scan capture, 25 MHz in scan shift, running while a
                             reset is asserted
``rst_core_n``               at least 24 ``clk_core`` cycles low
``axi_aresetn``              at least 12 ``axi_aclk`` cycles low
``test_mode``, ``scan_en``   0 in functional operation. ``test_mode`` 1 and
                             settled before the first clock edge of a test
Outline                      a slot between the DAC interface bank and the control
                             processor of 5,910 x 1,182 um for ``vgm_top``, as for
                             release 1.2, or 6,148 x 1,182 um for
                             ``vgm_top_w512``. The height is what the partitions,
                             the north strip and the south band need
                             (specification, section 7)
Supply                       five taps per rail at the points of section 5, on the
                             top's TopMetal2 pair on the long centre line, each
                             tap able to carry the current of section 5
TopMetal2                    the top's TopMetal2 straps run the whole length and
                             serve as the chip grid over the block, so no chip
                             TopMetal2 line crosses it. A chip line placed in a
                             gap between pairs keeps 5 um from the block's lines
                             where either is wider than 5 um and they run side by
                             side for over 50 um
Metal fill                   the block holds no metal fill and its density was
                             not checked, so fill and density belong to the chip
===========================  ======================================================

3. Port timing
==============

The port budgets are given in the specification, section 6, and are the
same on both tops. They count from the mean arrival of the clock at the port
registers. The AXI4-Lite port is timed on ``axi_aclk`` and every other port
on ``clk_core``. The budgets are in nanoseconds and do not change with the
grade, because the neighbours' timing does not, so ``vgm_top_w512`` has the
budgets of ``vgm_top`` at 133 MHz.

Every budget has a minimum of 0 ns. An output therefore changes no earlier
than the clock edge at the port, and an input must be held until that edge.
The sign-off of the outputs takes ``axi_aclk`` anywhere in its window of 0 to
0.5 ns after ``clk_core``, so the AXI4-Lite outputs meet this with the late
end of the window launching and the early end capturing. Two delay cells
stand ahead of each AXI4-Lite output for it. The chip's own registers that
capture these outputs need no more than this zero-delay hold.

Every input meets this zero-delay hold against both references of the
block, the mean over each top's own registers that sign-off takes and the
mean over every register, the partitions' included, that flat timing takes
(``make flat-timing``). At fast the second lies about 0.12 ns (``vgm_top``)
and 0.17 ns (``vgm_top_w512``) ahead of the first for ``clk_core``, so the
layout repairs the hold of the ``clk_core`` inputs 0.20 ns and 0.25 ns
ahead of the first. Flat timing meets hold in every mode at every corner
and grade, by +0.068 ns at worst, on a path inside a partition (run 045).

Every port has a buffer of the top next to its pin. The DAC buffers stand in
a band of rows along the south edge, straight below the partitions' output
pins, so each DAC output leaves through about 40 um of wire from the buffer.

Every SRAM takes its clock ahead of the registers of its level, by at least
0.45 ns in the partition and 0.65 ns in the top at slow (specification,
section 9). The SRAMs are not port registers, so the lead changes neither
the reference of the port budgets nor any arc at a port. The partition's
timing views carry it inside. The clock arrival at the SRAMs of
``vgm_top_w512``, whose read path closes only with the lead, is given in
section 8.

The partition's own clock tree delays ``clk_core`` from its clock pin to its
registers by the insertion delays in the following table, the mean arrival
at its port registers in the partition's sign-off run at 150 MHz (run 024).
The spread over its port registers is at most 0.141 ns. The partition's
timing views carry these delays in their arcs, and the trunk of each top is
built to them.

=========  ==========================
Corner     Partition insertion delay
=========  ==========================
slow       1.34 ns
typ        0.85 ns
fast       0.57 ns
=========  ==========================

4. Scan
=======

Every flip-flop of every level is a scan flop, except the stages of the
reset synchronizers. The chains are given in the following table, with the
lengths of the partition of release 2.1 (run 024) and of the final layouts
of both tops (run 045). Each partition's four chains reach the top's
``scan_in`` and ``scan_out`` bits 4p to 4p+3 straight through the north
strip, and no chain mixes clocks.

==========  ============  ==================  ==================  ==========================
Chains      Clock         ``vgm_top``         ``vgm_top_w512``    Registers
==========  ============  ==================  ==================  ==========================
4p to 4p+3  ``clk_core``  401, 401, 401, 402  401, 401, 401, 402  partition p
16 to 18    ``clk_core``  604, 604, 605       609, 609, 609       top level
19          ``axi_aclk``  90                  90                  top level, AXI4-Lite slave
==========  ============  ==================  ==================  ==========================

In scan shift both clocks run at 25 MHz, and ``test_mode`` and ``scan_en``
are both 1. In scan capture ``scan_en`` is 0 and the clocks run at the
grade's functional frequencies. ``test_mode`` bypasses the reset
synchronizers, so the two reset ports are timed synchronous clears in both
test modes and must be held high while a chain shifts. The port budgets in
the test modes are those of the specification, section 6 (``scan_*``,
``test_mode`` and the resets 1.5 ns in capture and 16 ns in shift). The
shift models of section 1.3 give the arcs. Both patterns 0011 and 0101
passed through every chain of the final netlists of both tops in the
project's scan shift simulation, with every chain as long as the table
gives and the partitions' resets held high through every shift (run 045).
The spare flops are on no chain.

FALLING is an ordinary scan flop of the register block on one of the
core-clock chains 16 to 18 of each top, loaded and observed like every other
register, so test generation takes no unknown source from it. Release 2.2
held FALLING on no chain with 604 flops on each of these chains, so its
patterns cannot be reused on either top. The chains of the tops keep the
lengths of releases 3.0 to 3.2, but both tops were placed and stitched by
location again, so the patterns of earlier releases cannot be reused
either, and test patterns must be generated from the netlists of release
3.3. The partition's chains are unchanged.

5. Power and IR drop
====================

The power virus is the testbench's workload run at the top's release grade,
150 MHz for ``vgm_top`` and 133 MHz for ``vgm_top_w512``. It plays
full-scale random virtual samples at every sample time, alternating
coefficient signs and the shortest segments with a swap at each boundary,
with the largest FIR taps and every SRAM reading. Its window runs from
``virus_start_ns`` to ``virus_end_ns`` of that run. The workload reads CLIP
after its playback, and the window ends where those reads begin. The
activity files of section 1 cover exactly this window. Each top's file is
rooted at that top with its four partitions below it, and each partition
file is rooted at ``vgm_part``, so OpenROAD's ``read_saif`` takes them with
``-scope`` set to the top or to ``vgm_part``. The summary of each top gives
the time unit and the hierarchy.

The virus power of ``vgm_top`` at 150 MHz bounds its 133 MHz grade, which
draws less over the same cycles (specification, section 8), 101.64 mW for
the block in its sign-off run at 133 MHz (run 045). ``vgm_top_w512`` is
judged at its own 133 MHz workload. The limit is 2% (24 mV) a rail at 1.25
times the virus power, worst instance from the taps, in one flat solve of
both levels from the five taps of each rail with the taps held ideal and
equal. The figures of each top are given in the following table, from the
sign-off runs and flat solves of the release run (run 045).

===============================================  ====================  ====================
Figure                                           ``vgm_top``           ``vgm_top_w512``
===============================================  ====================  ====================
grade of the virus                               150 MHz               133 MHz
virus window (ns)                                370,183 to 384,688    425,196 to 441,555
virus power of the block                         114.62 mW             103.71 mW
virus power of one partition                     24.14 mW              21.41 mW
flat drop at 1.25 x virus power, VDD             5.52 mV (0.46%)       5.19 mV (0.43%)
flat drop at 1.25 x virus power, VSS             5.07 mV (0.42%)       4.60 mV (0.38%)
top's own grid at virus power, worse rail        3.94 mV (0.33%)       3.66 mV (0.31%)
partition's own grid at virus power, worse rail  1.45 mV (0.12%)       1.28 mV (0.11%)
===============================================  ====================  ====================

Each window is 2,176 cycles of ``clk_core``. The block's power counts each
partition with the power of the partition's own sign-off run at the top's
grade, and the flat solve takes the same tables. The partition's run at
133 MHz plays the workload of ``vgm_top`` at that grade (417,497 to
433,856 ns), so the partition's figures of ``vgm_top_w512`` come from that
window. The drop on the partition's own grid is that of release 3.1, as its
layout is unchanged, and so are its virus power and windows (run 043).

On ``vgm_top`` the worst flat drop of both rails lies in the north strip
above partition 2, at the clock buffer ``clkbuf_3_1_0_clk_core`` (x =
4,400 um, y = 1,073 um). On ``vgm_top_w512`` the worst flat drop of VDD
lies in the north strip above partition 3, at a clock buffer of a
broadcast stage's gate (``clkbuf_2_0__f__00581_``, x = 5,633 um), and that
of VSS inside partition 3, at a tree buffer of the partition
(``u_top.u_part3/clkbuf_leaf_5_clk_core``, x = 5,934 um, y = 564 um) (run
045).

The taps of both tops are given in the following table, with the current
that each tap carries in the flat solve at 1.25 times the virus power. The
taps of ``vgm_top`` stand near the middle of each partition and of the
centre region, as in release 2.2, and those of ``vgm_top_w512`` at 0.1,
0.3, 0.5, 0.7 and 0.9 of its 6,148 um width (run 045). On both tops the VDD
taps lie at y = 598.50 um and the VSS taps at y = 583.50 um. The chip grid
must bring each rail to the five taps of its top at one voltage.

=====  ============  ==============  ================  ================
Tap    ``vgm_top``   ``vgm_top``     ``vgm_top_w512``  ``vgm_top_w512``
       x (um)        VDD / VSS       x (um)            VDD / VSS
                     (mA)                              (mA)
=====  ============  ==============  ================  ================
1      534.00        22.71 / 22.68   614.80            22.18 / 22.29
2      1,591.44      22.38 / 22.22   1,844.40          20.91 / 20.88
3      2,954.88      27.47 / 27.92   3,074.00          20.93 / 20.62
4      4,318.32      22.34 / 22.23   4,303.60          20.23 / 20.55
5      5,375.76      24.49 / 24.35   5,533.20          23.78 / 23.70
=====  ============  ==============  ================  ================

The five taps of a rail carry the whole current that the flat solve draws,
119.4 mA on ``vgm_top`` and 108.0 mA on ``vgm_top_w512`` (run 045).

Any drop of the chip grid up to the taps, and any difference between taps,
comes on top of the block's figures, so the chip must keep them within the
2% less the block's worst figure above.

The IR maps of section 1 give the drop of each rail in tiles of 10 um (5 um
in the maps of the partition's own solve), each tile at its worst instance.
Their worst tiles equal the worst figures of the table above (run 045). The
worst flat drop of each region at 1.25 times the virus power is given in the
following table, from the flat maps (run 045).

=================  ==================  ==================
Region             ``vgm_top``         ``vgm_top_w512``
                   VDD / VSS (mV)      VDD / VSS (mV)
=================  ==================  ==================
north strip        5.52 / 5.07         5.19 / 4.55
partition 0        4.89 / 4.62         4.52 / 4.30
partition 1        4.68 / 4.48         4.27 / 4.14
partition 2        4.78 / 4.65         4.46 / 4.46
partition 3        5.06 / 4.88         4.73 / 4.60
centre region      3.91 / 4.06         3.75 / 4.45
south band         3.34 / 3.29         3.13 / 3.02
=================  ==================  ==================

6. DAC pin order
================

The DAC pins are on Metal4 on the south edge of both tops, each bus straight
below the partition that drives it and in gate order from west to east. The
pitch is 1.92 um within a bus. The order and the pins of buses 0 and 1 are
the same on both tops, and buses 2 and 3 of ``vgm_top_w512`` lie 237.60 um
further east with partitions 2 and 3. The span of each bus is given in the
following table, from the final layouts (run 045).

==========  ========================  ========================
Bus         ``vgm_top`` x (um)        ``vgm_top_w512`` x (um)
==========  ========================  ========================
``dac0_*``  517.92 to 550.56          517.92 to 550.56
``dac1_*``  1,575.36 to 1,608.00      1,575.36 to 1,608.00
``dac2_*``  4,302.24 to 4,334.88      4,539.84 to 4,572.48
``dac3_*``  5,359.68 to 5,392.32      5,597.28 to 5,629.92
==========  ========================  ========================

The tables below give every DAC pin of ``vgm_top``. They were written by
``scripts/handoff/dac_pins.py`` from the final layout of release 1.1 (run
015), and every DAC pin of the final layout of ``vgm_top`` in release 3.3
lies at the same position (run 045). The hand-off writes these tables for
each top again, with its CSV, from that top's final layout. In
``vgm_top_w512`` the pins of ``dac2_*`` and ``dac3_*`` lie 237.60 um east of
the positions below, and the partitions are ``u_top.u_part0`` to
``u_top.u_part3``.

.. include:: dac_pins.rst

7. Spare cells and decap cells
==============================

Each level carries groups of spare cells for fixes made in the metal layers
alone. A group holds an inverter, a NAND2, a NOR2, an AOI21, an OAI21, a
MUX2, an XOR2, a scan flop with reset (``sg13g2_sdfrbpq_1``, the kind of
every register of the block), a strong buffer (``sg13g2_buf_8``) and the tie
cell of their inputs (specification, section 11.1). The groups of each level
are given in the following table, from the final layouts (run 045).

================  ======  =====  ================================================
Level             Groups  Cells  Placed beside
================  ======  =====  ================================================
partition         16      160    the partition's logic, outside its SRAM band
``vgm_top``       7       70     the sequencer, the wave reader, the AXI4-Lite
                                 slave with the registers and each broadcast stage
                                 with its partition's DAC port buffers
``vgm_top_w512``  9       90     the same, with three groups for the wave reader
                                 inside the SRAM row
================  ======  =====  ================================================

The names follow the pattern ``part_spare_gNN_KIND`` in the partition and
``top_spare_gNN_KIND`` in both tops, so that an ECO script finds them with
``get_cells part_spare_*`` or ``get_cells top_spare_*``. The spare tables
of section 1 give every spare's cell and location (run 045). A change to the
partition applies to all four copies, since they share one layout. In
release 3.3 every spare is unused.

Every input of a spare is tied to its group's ``sg13g2_tielo`` (net
``..._tie_lo``), and every output is open. To use a spare, an ECO
disconnects the inputs that it needs from the tie net, connects them and the
output to the logic, and routes the changed nets in the metal layers. A
spare flop's clock, reset, scan enable and scan input are tied low, so it
holds 0 and no clock reaches it. It needs its clock pin on a leaf net of the
tree of its domain and its reset on the level's reset net, and its scan
enable and scan input may stay tied, which keeps it off the chains.

The reach of the groups and its limits are given in the specification,
section 11.1. The reach in the final layouts is given in the following
table (run 045). It is the largest distance, along x plus along y, from a
logic cell to the middle of its nearest group.

================  ==========================  ==========================
Level             Reach inside the SRAM area  Reach outside the SRAM area
================  ==========================  ==========================
partition         582.5 um                    221.0 um
``vgm_top``       1,026.4 um                  1,305.5 um
``vgm_top_w512``  997.3 um                    1,322.9 um
================  ==========================  ==========================

Every level meets its limits. The farthest cell outside the SRAM area is a
DAC port buffer or a hold buffer beside one in the south band, which the
group of its partition's broadcast stage reaches from the north strip.

The wave reader of ``vgm_top_w512`` has three groups inside the SRAM row,
at the south ends of the two 140 um channels beside the segment table and
in the free area above the table.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill part of the
free rows where the logic switches most in the power virus, first the
multipliers and the FIR of each partition and the wave reader, the
sequencer and the broadcast stages of each top. Their count and capacitance
are given in the following table. The partition's are those of release 2.1
(run 024). The tops' are counted in the final layouts (run 045) and taken at
the capacitance between the rails that ``make decap-cap`` measured for each
cell, 35.47 and 17.92 fF (run 023).

=================  =====  ===========  =================================
Level              Cells  Capacitance  Top with its four partitions
=================  =====  ===========  =================================
partition          590    18.77 pF
``vgm_top``        442    13.69 pF     88.8 pF
``vgm_top_w512``   436    13.71 pF     88.8 pF
=================  =====  ===========  =================================

The wave reader's cells lie mostly in the SRAM row's channels, where no
decap cell is placed. ``make decap-report`` with TOP set to either top gives
each region's capacitance beside its virus current from the sign-off runs.

8. The 512-word top
===================

8.1 Outline
-----------

``vgm_top_w512`` keeps the height, the south band, the north strip, the
partitions' place in y and the pin order of ``vgm_top``, and widens only the
centre region by what its SRAMs need (specification, section 7.2). An
arrangement inside the base outline of 5,910 um left gcell edges over
capacity after global routing (run 030), so the widened outline stands. The
regions of the final layout are given in the following table (run 045).

=================  ====================  ===============================================
Region             x (um)                Contents
=================  ====================  ===============================================
partition 0        20.16 to 1,047.84     ``u_top.u_part0`` (gates 0 and 1)
partition 1        1,077.60 to 2,105.28  ``u_top.u_part1`` (gates 2 and 3)
centre region      2,135.04 to 4,012.32  7 SRAMs, reader, sequencer, registers,
                                         AXI4-Lite
partition 2        4,042.08 to 5,069.76  ``u_top.u_part2`` (gates 4 and 5)
partition 3        5,099.52 to 6,127.20  ``u_top.u_part3`` (gates 6 and 7)
=================  ====================  ===============================================

The die is 6,148 x 1,182 um (7,266,936 um2), inside the limit of 6,300 um.
The centre region is 1,877.28 um wide against 1,639.68 um in ``vgm_top``,
and the channels between neighbours stay 29.76 um (run 045). The supply
taps are given in section 5.

8.2 North pins
--------------

The north pins of both tops are on Metal4 at a pitch of 1.44 um within each
group below, in the same order. They lie 119.04 um further east on
``vgm_top_w512``, which keeps them at the middle of its width. Their spans
are given in the following table, from the final layouts (run 045).

==================================  =====  ======================  ======================
Pins                                Count  ``vgm_top`` x (um)      ``vgm_top_w512`` x (um)
==================================  =====  ======================  ======================
``axi_aclk`` to ``s_axi_rready``    118    2,748.48 to 2,916.96    2,867.52 to 3,036.00
``clk_core``                        1      2,954.88                3,073.92
``rst_core_n`` to ``scan_out[19]``  44     2,975.04 to 3,036.96    3,094.08 to 3,156.00
==================================  =====  ======================  ======================

8.3 Clock arrival
-----------------

The top's tree takes ``clk_core`` from its pin to the clock pins of the
partitions, to the top's registers and to the SRAMs. The arrivals in the
final layouts are given in the following table for both tops, as the layout
tool's timer reports them at the end of the flow (run 045). The arrival at
the partitions' clock pins adds to the partition's own insertion delay of
section 3.

=========================================  ===============  ================
``clk_core`` arrival (ns)                  ``vgm_top``      ``vgm_top_w512``
=========================================  ===============  ================
partitions' clock pins, slow               1.118 to 1.345   0.801 to 0.914
partitions' clock pins, fast               0.502 to 0.539   0.353 to 0.441
top's registers, mean, slow                2.622            2.328
top's registers, mean, fast                1.178            0.998
``axi_aclk`` registers, mean, slow         2.704            2.462
``axi_aclk`` registers, mean, fast         1.273            1.172
waveform SRAMs' clock pins, slow           \-               1.249 to 1.576
segment table's clock pin, slow            \-               1.262
=========================================  ===============  ================

The flow of ``vgm_top`` reports the clock pins of its SRAMs after the clock
tree is built but not at the end of the flow, so the table has no figure
for them.

In ``vgm_top_w512`` the SRAMs lead the mean of the top's registers at slow
by 0.753 to 1.080 ns for the waveform SRAMs and 1.066 ns for the segment
table, above the 0.65 ns of the specification, section 9, with a clock slew
of at most 0.090 ns at their pins (run 045).

9. Software
===========

Both tops answer the registers of the interface specification, and ID reads
0x56474D3n (revision 3) on both, as on release 2.2. The registers and ranges
that differ are given in the following table (interface specification,
sections 3.1 to 3.4).

====================================  =========================  ==============================
Item                                  ``vgm_top``                ``vgm_top_w512``
====================================  =========================  ==============================
SIZE at 0x05014                       0x00000100 (256)           0x00000200 (512)
EXT at 0x04400                        SLVERR                     ninth bits of the next entry
                                                                 write
ninth bits at 0x04800 + 4e            SLVERR                     START[8] in bit 0 and
                                                                 LENGTH[8] in bit 1, read only
words 256 to 511, 0x08000 to 0x0BFFF  SLVERR                     waveform memory
START and LENGTH                      8 bits, up to 256 words    9 bits, up to 512 words
word after the last                   0 after 255                0 after 511
====================================  =========================  ==============================

Software tells the tops and the releases apart by SIZE. Release 2.2 and
every earlier release answer 0x05014 with SLVERR as a reserved word, which
also marks a top of 256 words. In releases 3.0 to 3.3 SIZE reads 0x100 on
``vgm_top`` and 0x200 on ``vgm_top_w512`` (interface specification, section
3.4). ID cannot tell release 2.2 from releases 3.0 to 3.3, since all read
revision 3, and no register tells releases 3.0 to 3.3 apart.

The registers of releases 3.2 and 3.3 are those of release 3.1, and a
driver of release 2.2 finds its registers unchanged on ``vgm_top``, with
SIZE added. Software sees releases 3.2 and 3.3 differ from releases 2.2 to
3.1 in the following points.

* A transfer is taken only on an ``axi_aclk`` edge at which its VALIDs and
  READY are all high. A write or read whose VALIDs fall before that edge,
  as a master in reset lowers them, is not taken and has no effect, where
  earlier releases carried it out (interface specification, section 4.3).
* A write to IGNORED clears the count at edge W, the second ``clk_core``
  rising edge after the ``axi_aclk`` rising edge of its handshake. A trigger
  edge or START at edge W or later is counted after the clear, and one
  before edge W is cleared with the count. Earlier releases counted a
  trigger edge at edge W-1 after the clear (interface specification,
  sections 4.3 and 4.4).
* The core reset passes three synchronizer stages. It acts from the fourth
  ``clk_core`` edge after ``rst_core_n`` falls, and the core domain leaves
  reset on the fourth edge after it rises, one edge later in each direction
  than in earlier releases. The AXI4-Lite slave sees the core reset one core
  edge before it acts, so no transfer is taken after the edge at which it
  acts until the core domain has left reset. A transfer taken at that edge
  ends with SLVERR, whose response comes during the reset within 4
  ``clk_core`` cycles of that edge (interface specification, section 2.2).
  The minimum reset lengths are unchanged (section 2).

On ``vgm_top_w512`` a program of ``vgm_top`` plays the same as long as none
of its segments runs past word 255, because a program that never writes EXT
stores ninth bits of 0 (interface specification, section 4.2).

On ``vgm_top_w512`` an entry write takes its ninth bits from EXT, and every
entry write clears EXT, so each entry with a ninth bit of 1 needs an EXT
write of its own ahead of it. A reset or a lost entry write can leave EXT at
0. After either reset, and
after any entry write whose response was lost, software must write EXT
again and then the entry, and can confirm the ninth bits at 0x04800 + 4e
(interface specification, sections 2.2 and 3.3).
