==================================================
Virtual-Gate Matrix Synthesizer: Integration Notes
==================================================

The block (``vgm_top``) is one hardened top level holding four copies of one
hardened partition (``vgm_part``). It is placed between the DAC interface
bank on the south edge and the control processor on the north edge. Release
2.2 is release 2.1 with CTRL.FALLING, which selects the falling edge of
``trigger``, and ID revision 3, made in the metal and via layers of release
2.1's top alone from its spare cells. Its partition and every base layer of
its top are release 2.1's, and its outline, pins and pin order are those of
release 1.2. Release 2.1 is release 2.0, the 150 MHz speed grade of release
1.2, with spare cells for metal-only changes and decap cells in both levels.
One layout is built for 150 MHz and signed off at both 150 MHz and 133 MHz,
so the chip can take it in either grade. These notes give what the chip
must provide and what it receives. Every figure names the run of
``runs/runs.rst`` that made it, and figures of the partition and of the
top's base layers from release 2.1's runs hold for release 2.2.

1. Hand-off
===========

1.1 Views
---------

The views for chip integration are given in the following table, with the
grade of each. All are of release 2.2: the top's from its ECO layout and
the partition's from release 2.1. ``make handoff`` collects
them into ``build/handoff/`` from the final layouts of both levels, their
sign-off runs at 150 MHz, the flat IR solve (``make flat-ir``) and the IR maps
(``make ir-maps``), which must exist, and rebuilds none of them. The corners
are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V,
-40 C). The modes are ``func``, ``shift`` and ``capture``.

================================  ===================  ====================================================
View                              Grade                Contents
================================  ===================  ====================================================
``vgm_top.gds``                   both                 layout of the top with the four partitions merged
``vgm_top.lef``                   both                 abstract of the top
``vgm_top.v``                     both                 final netlist of the top, without fill cells
``vgm_top_<corner>.spef``         both                 signed-off parasitics of the top, one file a corner
``vgm_top_<corner>.lib``          both                 timing model of the top in functional operation,
                                                       one file a corner
``vgm_top_shift_<corner>.lib``    both                 timing model of the top in scan shift, one file a
                                                       corner
``vgm_top_<mode>.sdc``            150 MHz              constraints of the top, one self-contained file a
                                                       mode
``vgm_top_<mode>_133.sdc``        133 MHz              the same at 133 MHz (``shift`` equal to the 150 MHz
                                                       file)
``vgm_part.*``                    as above             the same views of the partition, in every mode and
                                                       both grades
``vgm_top_virus.saif``            150 MHz              switching activity of the top's final netlist over
                                                       the power-virus window, partitions included
``vgm_part_virus.saif``           150 MHz              the same of one partition (``u_part0``)
``virus_activity.txt``            150 MHz              window, time unit, hierarchy and toggle figures of
                                                       the two activity files
``vgm_top_power.tsv``,            150 MHz              power of every instance that each level's own IR
``vgm_part_power.tsv``                                 solve used, at the virus power
``flat_power.tsv``                150 MHz              power of every instance of the flat IR solve, at
                                                       1.25 times the virus power
``ir_<case>_<rail>.png``,         150 MHz              static IR drop maps and their data (tile centre x,
``ir_<case>_<rail>.csv``                               y in um, worst drop in mV, instances), for the
                                                       cases ``flat``, ``vgm_top`` and ``vgm_part``
``dac_pins.csv``, ``.rst``        both                 order of the DAC pins along the south edge
                                                       (section 6)
``vgm_top_spares.txt``,           both                 instance, cell and lower-left corner of every
``vgm_part_spares.txt``                                spare cell of each level (section 7)
================================  ===================  ====================================================

A view marked both serves both grades. The power views are taken at 150 MHz
and bound the 133 MHz grade too (section 5). The first line of each SDC file
names its level, mode and grade. The ID register reads revision 3, so
software can tell release 2.2 from the releases before it, but not the
grades apart (interface specification, section 3.4). ``make handoff-2.1``
collects the views of release 2.1 into ``build/handoff_2.1/``.

1.2 Changes since release 2.1
-----------------------------

Release 2.2 differs from release 2.1 as seen by the chip in the items of the
following table.

==============================  ==================================================
Item                            Release 2.2 against release 2.1
==============================  ==================================================
Registers (software)            CTRL bit 3 FALLING, read and write, reset 0 by the
                                core reset alone: 1 starts a run on a falling
                                edge of ``trigger``. ID reads 0x56474D3n
                                (revision 3). A driver that writes CTRL with bit
                                3 at 0, as for release 2.1, keeps the rising
                                edge. FALLING should be changed while ARM is 0
                                (interface specification, sections 3.4 and 4.2)
Masks                           the top's Metal2 to Metal5 and Via1 to Via4
                                changed, every other layer of the top and the
                                whole partition as in release 2.1
                                (``make check-masks``, run 028)
Cells                           none added, removed, moved or resized; 12 of the
                                top's 70 spare cells connected (section 7)
Ports, pins, pin order,         unchanged (``make check-drop-in``)
outline, supply taps
Top's timing views, SPEF,       new from the ECO layout; the partition's views
netlist, GDS, LEF               are release 2.1's
Scan                            chains and lengths unchanged; FALLING is a flop
                                on no chain (section 4)
==============================  ==================================================

Release 2.1 differs from release 2.0 in the items of the following table.

Both levels were laid out anew, so every view was new, but the function,
the ports and the outline did not change. Release 2.0
was the 150 MHz grade of release 1.2, with an early SRAM clock inside both
levels and one set of constraints a grade.

==============================  ==================================================
Item                            Release 2.1 against release 2.0
==============================  ==================================================
Spare cells                     16 groups of 10 cells in each partition and 7
                                in the top, inputs tied low, outputs open
                                (section 7)
Decap cells                     in the partition up to 53.9% utilization, and
                                5,000 um2 in the top, in place of part of the
                                plain fill (section 7)
Partition floorplan             two corners of the corridor beside the SRAM
                                band held at 30% cell density, inside the
                                partition only
Ports, pins, pin order,         unchanged, as ``make check-drop-in`` shows for
outline                         the partition abstract and the top's ports
Supply taps, power grid plan    unchanged
Function, registers, scan       unchanged cycle for cycle, ID revision 2; the
ports, chains                   spare flops are on no chain
==============================  ==================================================

The drop-in check compares the partition's abstract (macro size, every pin
with its direction, use and shapes) and the top's outline and ports (each
port's position, orientation, layer and shapes) with the table that the same
script wrote from the layouts of release 1.2. It passed on the layouts of
release 2.1 with no difference, 221 pins of the partition and 237 of the top
(run 024), and on release 2.2's top (run 028).

1.3 Timing views and constraints
--------------------------------

The Liberty views of the partition and of the top are written from the 150
MHz layout, each corner from the signed-off parasitics of its corner in a
session of its own, so that a corner's model never takes another corner's
delays. The top's sign-off configurations of both grades time the partitions
with the partition's views handed off here. A model's arcs are delays and checks at the pins, which do not
depend on the clock period, so the 133 MHz grade uses the same views and
parasitics with the 133 MHz constraints. The constraints of each grade are
written from the design with every corner and its parasitics loaded, so that
the port reference that they take from the built tree holds at each corner.

The functional models of the top hold ``scan_en`` and ``test_mode`` at 0 and
have no arcs on them. The shift models hold ``test_mode`` at 1 and leave
``scan_en`` free. They have setup and hold arcs on ``scan_in``, ``scan_en``,
``rst_core_n`` and ``axi_aresetn`` and clock-to-output arcs on ``scan_out``.
``test_mode`` is static in every mode, so no model has an arc on it, and it
must settle before the first clock edge of a test. A capture model, written
once for comparison on the layouts of run 013, differed from the shift model
only by the ``scan_en`` arcs and by at most 0.4 ps elsewhere, so the shift
models serve capture too.

1.4 Abstracts and read-back
---------------------------

The abstract of each level carries its supply pins on its top supply layer,
TopMetal1 straps for the partition (25 a rail, 3 um) and the TopMetal2 straps
for the top (10 um, the whole length). Each carries obstructions on every
layer that the level uses, Metal1 to TopMetal1 for the partition and Metal1 to
TopMetal2 for the top. The signal pins of both are on Metal4. The obstruction
of the top's TopMetal2 covers its supply straps too, so the chip reaches the
taps on the pin shapes, as the top reaches the partition's TopMetal1 pins.

``make handoff-readback`` reads the top's views back as the chip would read
them: the abstract, netlist, models, parasitics and the functional
constraints of both grades in the open timer, and the GDS in the layout
viewer's scripting. Each grade's constraints must carry that grade's clock
periods. The results on the views of release 2.2 are given in the following
table. All 84 checks passed (run 028).

=====================================  ============================================
Item                                   Read back
=====================================  ============================================
abstract                               5,910 x 1,182 um, 237 pins (235 signal pins
                                       on Metal4, VDD and VSS on TopMetal2),
                                       obstructions on Metal1 to TopMetal2
GDS                                    one top cell of the same box, 237 pin
                                       labels that match the abstract's pins
netlist                                12,622 instances, all linked to the
                                       Liberty of each corner
parasitics                             on every driven net with a load, none
                                       on the 59 drivers without one, 51 of
                                       them outputs of unused spare cells
unconstrained endpoints                2, the first stages of the two reset
                                       synchronizers, whose inputs are
                                       asynchronous
setup / hold at 150 MHz, slow          +0.059 / +0.334 ns
setup / hold at 150 MHz, fast          +2.021 / +0.111 ns
setup / hold at 133 MHz, slow          +0.911 / +0.334 ns
setup / hold at 133 MHz, fast          +2.873 / +0.111 ns
=====================================  ============================================

The functional slacks at both grades are those of the top's sign-off runs
in functional operation (run 028), and also the top's worst of all modes.
Release 2.1's views read +0.567 ns and +1.419 ns at slow, with its worst
slack of all modes in scan capture, +0.151 ns and +1.003 ns (run 024).

2. Requirements on the chip
===========================

The clocks of each grade are given in the following table. The chip chooses
the grade by its clocks and the constraints that it times the block with. In
scan shift both clocks run at 25 MHz in both grades.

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
                             block's ports, at every corner and in both grades
``clk_core``                 the grade's frequency in functional operation and
                             scan capture, 25 MHz in scan shift, running while a
                             reset is asserted
``rst_core_n``               at least 24 ``clk_core`` cycles low
``axi_aresetn``              at least 12 ``axi_aclk`` cycles low
``test_mode``, ``scan_en``   0 in functional operation; ``test_mode`` 1 and
                             settled before the first clock edge of a test
Outline                      a slot of 5,910 x 1,182 um between the DAC interface
                             bank and the control processor, as for release 1.2;
                             the height is what the partitions, the north strip
                             and the south band need (specification, section 7)
Supply                       five taps per rail at the points of the
                             specification, section 8, on the block's TopMetal2
                             pair on the long centre line, each tap able to
                             carry the current of section 5
TopMetal2                    the block's TopMetal2 straps run the whole length
                             and serve as the chip grid over the block, so no
                             chip TopMetal2 line crosses it; a chip line placed
                             in a gap between pairs keeps 5 um from the block's
                             lines where either is wider than 5 um and they run
                             side by side for over 50 um
Metal fill                   the block holds no metal fill and its density was
                             not checked, so fill and density belong to the chip
===========================  ======================================================

3. Port timing
==============

The port budgets of the top are given in the specification, section 6. They
count from the mean arrival of the clock at the port registers. The AXI4-Lite
port is timed on ``axi_aclk`` and every other port on ``clk_core``. The
budgets are in nanoseconds and are the same in both grades, because the
neighbours' timing does not change with this block's grade.

Every budget has a minimum of 0 ns. An output therefore changes no earlier
than the clock edge at the port, and an input must be held until that edge.
The sign-off of the outputs takes ``axi_aclk`` anywhere in its window of 0 to
0.5 ns after ``clk_core``, so the AXI4-Lite outputs meet this with the late
end of the window launching and the early end capturing. Two delay cells stand
ahead of each AXI4-Lite output for it. The chip's own registers that capture
these outputs need no more than this zero-delay hold.

Every port has a buffer of the top next to its pin. The DAC buffers stand in
a band of rows along the south edge, straight below the partitions' output
pins, so each DAC output leaves through about 40 um of wire from the buffer.

Every SRAM takes its clock ahead of the registers of its level, by at least
0.45 ns in the partition and 0.65 ns in the top at slow (specification,
section 9). The SRAMs are not port registers, so the lead changes neither
the reference of the port budgets nor any arc at a port. The partition's
timing views carry it inside.

The partition's own clock tree delays ``clk_core`` from its clock pin to its
registers by the insertion delays in the following table, the mean arrival
at its port registers in the partition's sign-off run at 150 MHz (run 024).
The spread over its port registers is at most 0.141 ns. The partition's
timing views carry these delays in their arcs, and the top's trunk is built
to them.

=========  ==========================
Corner     Partition insertion delay
=========  ==========================
slow       1.34 ns
typ        0.85 ns
fast       0.57 ns
=========  ==========================

4. Scan
=======

Every flip-flop of both levels is a scan flop, except the stages of the
reset synchronizers. The chains are given in the following table, with the
lengths of the layouts of release 2.1 (run 024). Each partition's four chains
reach the top's ``scan_in`` and ``scan_out`` bits 4p to 4p+3 straight through
the north strip, and no chain mixes clocks.

==========  ============  ====================  ===============================
Chains      Clock         Length (flops)        Registers
==========  ============  ====================  ===============================
4p to 4p+3  ``clk_core``  401, 401, 401, 402    partition p (``u_part<p>``)
16 to 18    ``clk_core``  604 each              top level
19          ``axi_aclk``  90                    top level, AXI4-Lite slave
==========  ============  ====================  ===============================

In scan shift both clocks run at 25 MHz, and ``test_mode`` and ``scan_en``
are both 1. In scan capture ``scan_en`` is 0 and the clocks run at the
grade's functional frequencies. ``test_mode`` bypasses the reset
synchronizers, so the two reset ports are timed synchronous clears in both
test modes and must be held high while a chain shifts. The port budgets in
the test modes are those of the specification, section 6 (``scan_*``,
``test_mode`` and the resets 1.5 ns in capture and 16 ns in shift). The shift
models of section 1.3 give the arcs. Both patterns 0011 and 0101 passed
through every chain of the final netlists of release 2.1 in the project's
scan shift simulation (run 024), and through those of release 2.2
(run 028). The spare flops are on no chain.

Release 2.2's FALLING (``top_spare_g02_flop``) is a flop on no chain. Its scan
inputs stay tied low, and in shift it loads from the CTRL write decode of
flops that are shifting, so its value at capture is not controlled. Test
generation must take it as an unknown source: through the trigger edge
detector it reaches the capture of 82 scan flops of the sequencer and the
IGNORED count, and faults on its own logic are not reached by scan
(specification, section 13.4). Patterns of release 2.1 cannot be reused
unchanged.

5. Power and IR drop
====================

The power virus is the testbench's workload run at 150 MHz: full-scale
random virtual samples at every sample time, alternating coefficient signs,
the shortest segments with a swap at each boundary, the largest FIR taps and
every SRAM reading. Its window runs from ``virus_start_ns`` to
``virus_end_ns`` of that run, 370,130 to 384,628 ns, 2,175 cycles of
``clk_core`` (run 024). The workload reads CLIP after its playback, and the
window ends where those reads begin. The activity files of section 1 cover
exactly this window. Their time unit is 1 ps, the top file is rooted at
``vgm_top`` with ``u_part0`` to ``u_part3`` below it, and the partition file
is ``u_part0`` rooted at ``vgm_part``. OpenROAD's ``read_saif`` matched every
cell pin of both final layouts to them (``read_saif -scope vgm_top``, or
``vgm_part``).

The virus power at 150 MHz is given in the following table, from the
sign-off run of each level (run 024). The top's run counts each partition
with the power of the partition's own run, and the flat solve below takes
the same tables (143.7 mW at 1.25 times the virus power). The 133 MHz grade
draws less over the same cycles (102.0 mW for the block), so the 150 MHz
figures bound both grades.

==========================================  ======================
Level                                       Virus power, 150 MHz
==========================================  ======================
block (``vgm_top`` with its partitions)     115.0 mW
one partition (``vgm_part``)                24.15 mW
==========================================  ======================

The static IR drop at 1.25 times the virus power, from the five taps of each
rail with the taps held ideal and equal, is given in the following table,
with each level's own solve at the virus power. The limit is 2% (24 mV) a
rail, worst instance from the taps.

======================================  ==========  ==================
Solve (run 024)                         Rail        Worst drop
======================================  ==========  ==================
flat, both levels, 1.25 x virus power   VDD         5.58 mV (0.47%)
flat, both levels, 1.25 x virus power   VSS         4.88 mV (0.41%)
inside a partition, flat                worse rail  5.06 mV (0.42%)
top's own grid, virus power             worse rail  4.00 mV (0.33%)
partition's own grid, virus power       worse rail  1.45 mV (0.12%)
======================================  ==========  ==================

The current that each tap carries at 1.25 times the virus power is given in
the following table (flat solve, run 024). The chip grid must bring each
rail to the five taps at one voltage. Any drop of the chip grid up to the
taps, and any difference between taps, comes on top of the block's figures,
so the chip must keep them within the 2% less the block's worst figure
above.

=========  ============  ========  ========
Tap        x (um)        VDD (mA)  VSS (mA)
=========  ============  ========  ========
u_part0    534.00        22.75     22.73
u_part1    1,591.44      22.45     22.28
centre     2,954.88      27.65     28.09
u_part2    4,318.32      22.40     22.29
u_part3    5,375.76      24.53     24.38
total                    119.78    119.77
=========  ============  ========  ========

Release 2.2's sign-off runs and flat solve gave the same power, drops and
virus window to the digits shown, and tap currents within 0.01 mA of these
(run 028).

The maps of section 1 show the drop of each rail by tile. The highest drop
of the flat solve lies at a clock buffer in the north strip near its east end
on VDD, and at a filler cell of partition 3 near its east edge on VSS (run
024).

6. DAC pin order
================

The DAC pins are on Metal4 on the south edge, each bus straight below the
partition that drives it and in gate order from west to east. The pitch is
1.92 um within a bus. The tables below were written by
``scripts/handoff/dac_pins.py`` from the final layout of release 1.1 (run
015). The hand-off writes them again, with ``dac_pins.csv``, from the final
layout of release 2.1, and those of release 2.1 are equal to them row for
row (run 024).

.. include:: dac_pins.rst

7. Spare cells and decap cells
==============================

Each partition holds 16 groups of spare cells and the top 7, for fixes made
in the metal layers alone. A group holds an inverter, a NAND2, a NOR2, an
AOI21, an OAI21, a MUX2, an XOR2, a scan flop with reset
(``sg13g2_sdfrbpq_1``, the kind of every register of the block), a strong
buffer (``sg13g2_buf_8``) and the tie cell of their inputs
(specification, section 11.1). Their names follow the pattern
``part_spare_gNN_KIND`` in the partition and ``top_spare_gNN_KIND`` in the
top, so that an ECO script finds them with ``get_cells part_spare_*``. The
tables of section 1 give every spare's cell and location. A change to the
partition applies to all four copies, since they share one layout.

Every input of a spare is tied to its group's ``sg13g2_tielo`` (net
``..._tie_lo``), and every output is open. To use a spare, an ECO
disconnects the inputs that it needs from the tie net, connects them and the
output to the logic, and routes the changed nets in the metal layers. A
spare flop's clock, reset, scan enable and scan input are tied low, so it
holds 0 and no clock reaches it. It needs its clock pin on a leaf net of
the tree of its domain and its reset on the level's reset net, and its scan
enable and scan input may stay tied, which keeps it off the chains. The
reach of the groups is given in the specification, section 11.1.

Release 2.2 connected 12 of the top's spares, all in the groups beside the
sequencer (``g01``) and the AXI4-Lite registers (``g02``), and left the
others tied and open (specification, section 13.2). Its spare table marks
each spare in use with its function. The flop in use takes a clock leaf of
the core clock and a tie-high on its reset input, and its reset is the
synchronous core reset through its data input. Of the top's 63 spare gates
and flops, 51 remain for later changes: group 2 keeps only its OAI21, group
1 its NAND2, AOI21, OAI21, MUX2 and flop, and the other five groups all
their cells.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 35.5 and 17.9 fF
between the rails) fill part of the free rows where the logic switches most
in the power virus, first the multipliers and the FIR of each partition and
the wave reader, the sequencer and the broadcast stages of the top. Their
capacitance is given in the following table by region, the area of the
module with the most registers nearby, beside the virus current drawn there
at 150 MHz (``make decap-report``, run 024). The region ``other`` holds the
SRAMs, the clock trees and the port buffers.

=========  ================================  ======  ===============  ===============
Level      Region                            Cells   Capacitance      Virus current
=========  ================================  ======  ===============  ===============
partition  FIR (``u_fir``)                   448     14.28 pF         5.93 mA
partition  dot product (``u_dot_product``)   99      3.09 pF          5.06 mA
partition  coefficient store, configuration  10      0.30 pF          3.67 mA
partition  other                             33      1.10 pF          5.46 mA
partition  total                             590     18.77 pF         20.13 mA
top        broadcast stages                  155     4.50 pF          3.79 mA
top        registers and AXI4-Lite slave     147     4.62 pF          1.53 mA
top        sequencer                         79      2.47 pF          0.65 mA
top        wave reader                       15      0.46 pF          3.31 mA
top        other, reset synchronizers        48      1.63 pF          6.03 mA
top        total                             444     13.68 pF         15.32 mA
=========  ================================  ======  ===============  ===============

The wave reader's cells lie mostly in the SRAM row's channels, where no
decap cell is placed. The four partitions add 75.1 pF in all, so the block
holds 88.8 pF of decap cells.
