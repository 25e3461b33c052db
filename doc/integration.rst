==================================================
Virtual-Gate Matrix Synthesizer: Integration Notes
==================================================

The block (``vgm_top``) is one hardened top level holding four copies of one
hardened partition (``vgm_part``). It is placed between the DAC interface
bank on the south edge and the control processor on the north edge. These
notes give what the chip must provide and what it receives. Every figure
names the run of ``runs/runs.rst`` that made it.

1. Hand-off
===========

The views for chip integration are given in the following table. They are
those of release 1.2, the functional ECO of release 1.1 (run 018). ``make
handoff`` collects them into ``build/handoff/`` from the ECO's final layouts
and sign-off runs under ``build/eco/``, which must exist, and rebuilds
neither. ``make handoff-1.1`` collects the views of release 1.1 into
``build/handoff_1.1/`` in the same way. The corners are ``slow`` (1.08 V,
125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C). The modes are
``func``, ``shift`` and ``capture``.

===============================  ====================================================
View                             Contents
===============================  ====================================================
``vgm_top.gds``                  layout of the top with the four partitions merged
``vgm_top.lef``                  abstract of the top
``vgm_top_<corner>.lib``         timing model of the top in functional operation,
                                 one file a corner
``vgm_top_shift_<corner>.lib``   timing model of the top in scan shift, one file a
                                 corner
``vgm_top.v``                    final netlist of the top, without fill cells
``vgm_top_<corner>.spef``        signed-off parasitics of the top, one file a corner
``vgm_top_<mode>.sdc``           constraints of the top, one self-contained file a
                                 mode
``vgm_part.*``                   the same views of the partition, in every mode
``vgm_top_virus.saif``           switching activity of the top's final netlist over
                                 the power-virus window, partitions included
``vgm_part_virus.saif``          the same of one partition (``u_part0``)
``virus_activity.txt``           window, time unit, hierarchy and toggle figures of
                                 the two activity files
``vgm_top_power.tsv``,           power of every instance that each level's own IR
``vgm_part_power.tsv``           solve used, at the virus power
``flat_power.tsv``               power of every instance of the flat IR solve, at
                                 1.25 times the virus power
``ir_<case>_<rail>.png``,        static IR drop maps and their data (tile centre x,
``ir_<case>_<rail>.csv``         y in um, worst drop in mV, instances), for the
                                 cases ``flat``, ``vgm_top`` and ``vgm_part``
``dac_pins.csv``, ``.rst``       order of the DAC pins along the south edge (section 6)
===============================  ====================================================

Release 1.2 adds a register and changes nothing else that the chip sees.
Each partition region answers offset 0x1C04 with the CLIP register of
saturation flags, and ID reads revision 2 (interface specification of
release 1.2, sections 3.4 and 3.5). The ECO's patch makes that revision of
the specification from the frozen one, and ``make eco-source`` writes it
with the patched RTL under ``build/eco/src/``. The views of release 1.2
differ from those of release 1.1 as given in the following table.

==============================  ===============================================
Views                           Release 1.2 against release 1.1
==============================  ===============================================
ports, pin shapes and order,    unchanged, both levels
outline, LEF abstracts
power grid, supply taps,        unchanged, both levels
macros
GDS, netlists, SPEF             patched layouts of both levels: new and changed
                                cells of the patch only, no released cell moved
Liberty, all corners and modes  written anew from the patched layouts
SDC                             unchanged
activity, power, IR maps        from the patched layouts and testbench
scan chains                     each partition's chains 402, 401, 401, 401
                                flops, against 400, 400, 400, 401 (section 4)
DAC pin tables                  unchanged
==============================  ===============================================

All timing models are written from the signed-off parasitics of their corner,
each corner in a session of its own, so that a corner's model never takes
another corner's delays. The partition's models are those that the top was
signed off with. The functional models of the top hold ``scan_en`` and
``test_mode`` at 0 and have no arcs on them. The shift models hold
``test_mode`` at 1 and leave ``scan_en`` free. They have setup and hold arcs
on ``scan_in``, ``scan_en``, ``rst_core_n`` and ``axi_aresetn`` and
clock-to-output arcs on ``scan_out``. ``test_mode`` is static in every mode,
so no model has an arc on it, and it must settle before the first clock edge
of a test. A capture model, written once for comparison on the layouts of run 013,
differed from the shift model only by the ``scan_en`` arcs and by at most
0.4 ps elsewhere, so the shift models serve capture too.

The abstract of each level carries its supply pins on its top supply layer,
TopMetal1 straps for the partition (25 a rail, 3 um) and the TopMetal2 straps
for the top (10 um, the whole length). Each carries obstructions on every
layer that the level uses, Metal1 to TopMetal1 for the partition and Metal1 to
TopMetal2 for the top. The signal pins of both are on Metal4. The
obstruction of the top's TopMetal2 covers its supply straps too, so the chip
reaches the taps on the pin shapes, as the top reaches the partition's
TopMetal1 pins.

The top's views were read back once as the chip would read them, the
abstract, netlist, models, parasitics and constraints in the open timer and
the GDS in the layout viewer's scripting (``make handoff-readback``, run 018):
the abstract of 5,910 x 1,182 um with 237 pins (235 signal pins on Metal4,
VDD and VSS on TopMetal2) and obstructions on Metal1 to TopMetal2, the GDS
with one top cell of the same box and 237 pin labels that match the
abstract's pins, 12,899 instances all linked to the Liberty of each corner,
parasitics on every driven net but eight without a load, two unconstrained
endpoints (the first stages of the two reset synchronizers, whose inputs are
asynchronous), and setup and hold of +0.099 and +0.340 ns at slow and
+2.909 and +0.113 ns at fast in functional operation, as at sign-off.

2. Requirements on the chip
===========================

The block relies on the chip for the items in the following table.

===========================  ======================================================
Item                         Requirement
===========================  ======================================================
``axi_aclk``                 ``clk_core`` divided by 2, rising 0 to 0.5 ns after
                             the ``clk_core`` rising edge that it follows, at the
                             block's ports, at every corner
``clk_core``                 133 MHz in functional operation and scan capture,
                             25 MHz in scan shift, running while a reset is
                             asserted
``rst_core_n``               at least 24 ``clk_core`` cycles low
``axi_aresetn``              at least 12 ``axi_aclk`` cycles low
``test_mode``, ``scan_en``   0 in functional operation; ``test_mode`` 1 and
                             settled before the first clock edge of a test
Outline                      a slot of 5,910 x 1,182 um between the DAC interface
                             bank and the control processor; the height is what
                             the partitions, the north strip and the south band
                             need (specification, section 7)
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
port is timed on ``axi_aclk`` and every other port on ``clk_core``.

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

The partition's own clock tree delays ``clk_core`` from its clock pin to its
registers by the insertion delays in the following table, the mean arrival
at its port registers in the partition's sign-off run of release 1.2 (run
018). The spread over its port registers is at most 0.134 ns. The partition's timing views
carry these delays in their arcs, and the top's trunk is built to them.

=========  ==========================
Corner     Partition insertion delay
=========  ==========================
slow       1.22 ns
typ        0.78 ns
fast       0.52 ns
=========  ==========================

4. Scan
=======

Every flip-flop of both levels is a scan flop, except the stages of the
reset synchronizers. The chains are given in the following table, with the
lengths of the final layouts of release 1.2 (run 018). Each partition's four chains reach
the top's ``scan_in`` and ``scan_out`` bits 4p to 4p+3 straight through the
north strip, and no chain mixes clocks.

==========  ============  ====================  ===============================
Chains      Clock         Length (flops)        Registers
==========  ============  ====================  ===============================
4p to 4p+3  ``clk_core``  402, 401, 401, 401    partition p (``u_part<p>``)
16 to 18    ``clk_core``  604 each              top level
19          ``axi_aclk``  90                    top level, AXI4-Lite slave
==========  ============  ====================  ===============================

In scan shift both clocks run at 25 MHz, and ``test_mode`` and ``scan_en``
are both 1. In scan capture ``scan_en`` is 0 and the clocks run at their
functional frequencies. ``test_mode`` bypasses the reset synchronizers, so the two reset
ports are timed synchronous clears in both test modes and must be held high
while a chain shifts. The port budgets in the test modes are those of
the specification, section 6 (``scan_*``, ``test_mode`` and the resets 1.5 ns
in capture and 16 ns in shift). The shift models of section 1 give the arcs.
Both patterns 0011 and 0101 pass through every chain of the final netlists
in the project's scan shift simulation (run 018).

5. Power and IR drop
====================

The power virus is the testbench's workload run: full-scale random virtual
samples at every sample time, alternating coefficient signs, the shortest
segments with a swap at each boundary, the largest FIR taps and every SRAM
reading. Its window runs from ``virus_start_ns`` to ``virus_end_ns`` of that
run, 417,437 to 433,789 ns, 2,175 cycles of ``clk_core`` (runs 015 and 018).
In release 1.2 the workload reads CLIP after its playback, and the window
ends where those reads begin; the run that writes the activity files ends
there too. The activity files of section 1 cover exactly
this window. Their time unit is 1 ps, the top file is rooted at ``vgm_top``
with ``u_part0`` to ``u_part3`` below it, and the partition file is
``u_part0`` rooted at ``vgm_part``. OpenROAD's ``read_saif`` matched every
cell pin of both final layouts to them (``read_saif -scope vgm_top``, or
``vgm_part``).

The static IR drop at 1.25 times the virus power, from the five taps of each
rail with the taps held ideal and equal, is given in the following table. The
limit is 2% (24 mV) a rail, worst instance from the taps.

======================================  ===============  ===============
Solve (run 018)                         VDD              VSS
======================================  ===============  ===============
flat, both levels, 1.25 x virus power   5.08 mV (0.42%)  4.61 mV (0.38%)
inside a partition, flat                4.35 mV          4.52 mV
top's own grid, virus power             3.67 mV (0.31%)  3.23 mV (0.27%)
partition's own grid, virus power       1.35 mV (0.11%)  1.32 mV (0.11%)
======================================  ===============  ===============

The current that each tap carries at 1.25 times the virus power is given in
the following table (flat solve, run 018). The chip grid must bring each
rail to the five taps at one voltage. Any drop of the chip grid up to the
taps, and any difference between taps, comes on top of the block's figures,
so the chip must keep them within the 2% less the block's worst figure
above.

=========  ============  ========  ========
Tap        x (um)        VDD (mA)  VSS (mA)
=========  ============  ========  ========
u_part0    534.00        19.74     19.72
u_part1    1,591.44      19.59     19.45
centre     2,954.88      24.11     24.48
u_part2    4,318.32      19.47     19.38
u_part3    5,375.76      21.43     21.32
total                    104.34    104.35
=========  ============  ========  ========

The maps of section 1 show the drop of each rail by tile. The highest drop of
the flat solve lies in the north strip at its east end, about 650 um from the
nearest channel pair that feeds the strip from the centre line. Inside the
partitions it lies over the datapath in the lower half, at a clock leaf
buffer in the middle on VDD and at the dot product's registers by the east
edge on VSS.

6. DAC pin order
================

The DAC pins are on Metal4 on the south edge, each bus straight below the
partition that drives it and in gate order from west to east. The pitch is
1.92 um within a bus. The tables below are written by
``scripts/handoff/dac_pins.py`` from the final layout, in the same pass as
``dac_pins.csv``.

.. include:: dac_pins.rst
