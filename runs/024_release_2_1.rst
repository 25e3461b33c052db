==================================================================
024: Release 2.1 from a clean checkout
==================================================================

Commit 2f62b0b was cloned into an empty folder with an empty build folder
and an empty HOME, and ``make signoff`` ran with 8 threads, beside the
rebuild of release 2.0 (run 025, 4 threads). All 21 steps passed in
3,706 s (62 minutes)::

    PASS layout_vgm_part (50 s)
    PASS signoff_vgm_part_150 (707 s)
    PASS signoff_vgm_part_133 (724 s)
    PASS views_vgm_part (5 s)
    PASS layout_vgm_top (51 s)
    PASS signoff_vgm_top_150 (562 s)
    PASS signoff_vgm_top_133 (521 s)
    PASS release_vgm_part_150 (422 s)
    PASS release_vgm_top_150 (571 s)
    PASS floorplan_vgm_part (1 s)
    PASS floorplan_vgm_top (2 s)
    PASS drop_in (1 s)
    PASS spares (6 s)
    ...
    PASS decap_report (6 s)
    21 passed, 0 failed

A first start on commit 83c68af was stopped after its partition layout,
because the top's floorplan and scan check still counted the spare flops
as scan flops on no chain. Commit 2f62b0b counts them apart by name, as the
partition's check already did, and the clean run above started again.

Sign-off
========

All six runs ended in SIGNOFF PASS, those with ``--release`` at 150 MHz
included. The margins are given beside release 2.0's (run 022) in the
following table (setup at slow, hold at the worst corner).

==========================  =================  =================
Run                         Release 2.0        Release 2.1
==========================  =================  =================
partition, 150 MHz          +0.192 / +0.059    +0.182 / +0.068
partition, 133 MHz          +1.044 / +0.059    +1.034 / +0.068
top, 150 MHz                +0.305 / +0.113    +0.151 / +0.111
top, 133 MHz                +1.157 / +0.113    +1.003 / +0.111
flat, 150 MHz               +0.198 / +0.059    +0.182 / +0.023
flat, 133 MHz               +1.050 / +0.059    +1.034 / +0.023
core-clock skew, flat       0.439 ns           0.466 ns
==========================  =================  =================

The partition was placed anew on the floorplan with the low-density
corners. Its worst path is now the FIR product from the dot product's gate
value (``u_dot_product.gate_value[1]`` to ``u_fir.product[0][20]``,
+0.182 ns), where release 2.0's worst was the enable of the shadow clock
gate from ``rst_n`` (+0.193 ns) and its FIR products had more than
+0.33 ns.

The top's worst setup is in scan capture, from ``rst_core_n`` through the
reset bypass to ``u_part1/rst_n``. Release 2.0's worst was the same kind of
path (+0.343 ns to ``u_part1``, and +0.305 ns to
``u_axi_slave.s_axi_bvalid``). The path compares as follows::

                                  release 2.0   release 2.1
    port reference arrival         2.529         2.601
    rst_core_n to u_part1/rst_n    1.789         2.045
    rst_n setup of the partition   1.044         0.906
    slack                          +0.343        +0.151

The new partition view asks about 0.03 ns more hold at ``rst_n`` at fast for
a falling reset, and the top's hold repair put a buffer (``hold9793``,
0.128 ns at slow) at the port. The repeaters after it are weaker than in
release 2.0 (a buffer of drive 1 and two inverters of drive 2, where there
were buffers of drive 4 and 2). The port reference, the mean clock arrival at the top's port
registers, lies 0.072 ns later. The partition's new view asks 0.138 ns less
setup at ``rst_n``, which makes up part of it. The functional worst of the
top improved from +0.512 to +0.567 ns.

The flat timing's worst hold is at fast from the port ``scan_in[18]`` to
the scan input of ``u_bcast2.return_rdata[19]`` (+0.023 ns), the top's
first flop of chain 18. The flat timer takes the input's reference at the
built tree, 0.916 ns, and the flop's own clock reaches it at 1.091 ns, so
the 0.146 ns of wire and buffer between port and flop leaves 0.023 ns over
the flop's hold and the uncertainty. Release 2.0's flat worst was inside a
partition (+0.059 ns). The top's own sign-off, which takes the input
reference from the top's port registers, gives +0.111 ns at this level.

Own checks and figures
======================

=================================  ==========================  ==============
Item                               Release 2.1                 Release 2.0
=================================  ==========================  ==============
virus power, block / partition     114.99 / 24.15 mW           116.2 / 24.45
flat IR drop at 1.25 x virus       5.58 mV (0.465%, VDD),      5.40 mV
                                   4.88 mV (VSS)
partition / top IR, own share      0.121% / 0.333%             0.162% / 0.324%
partition utilization (check)      53.9%, limit 54%            53.2%
partition / top cell area          262,818 / 229,226 um2       262,119 /
                                                               233,617
overflow at detailed routing       5 / 5 edges                 10 / 16
spares                             160 / 70 cells              \-
spare reach, outside / inside      221.0 / 582.5 um            \-
the SRAM area, partition
spare reach, top                   1,387.9 / 1,111.8 um        \-
decap cells, partition             590, 6,824 um2, 18.77 pF    \-
decap cells, top                   444, 4,997 um2, 13.68 pF    \-
=================================  ==========================  ==============

The sign-off command counts the partition's utilization as 53.2%, because
it leaves out decap and fill cells. The project's floorplan check counts
decap cells as cells.

The partition's 5 overflowed edges lie at the SRAM band's south-east corner
(2) and at the channel's mouth (3), inside the low-density corners. The
top's 5 lie in the north strip over partition 2 (3, x 4,723 to 4,788 um),
where 12 of release 2.0's 16 lay, and at the north end of the SRAM row (2,
x 3,010 to 3,031 um). None has a spare within 10 um.

The decap report gives, for the partition, 14.28 pF where the FIR draws
5.93 mA of virus current, 3.09 pF where the dot product draws 5.06 mA, and
1.40 pF over the rest, which draws 9.13 mA (the SRAMs, the coefficient
store and the configuration). For the top it gives 1.07 to 1.26 pF at each
broadcast stage (0.63 to 1.24 mA), 2.47 pF at the sequencer (0.65 mA),
4.35 pF at the registers (1.20 mA) and 0.46 pF at the wave reader, whose
cells lie in the SRAM row and its channels (3.31 mA).

After the sign-off, ``make handoff`` wrote 54 views with the two spare
tables, and ``make handoff-readback`` passed 84 of 84 checks. The netlist
read back has 12,622 instances, and 71 drivers without a load, the open
outputs of the 63 spare gates and flops of the top among them.

Every bad-input case of the own checks failed as it must, the new ones of
the spare check (every group moved onto the first, which breaks the reach)
and of the decap measurement (a fill cell) included. ``make
timing-correlation`` put the flow within 0.099 ns of sign-off on the
partition's 20 worst endpoints of each kind, and read the top's setup up to
0.515 ns worse at slow, on paths from ``test_mode``, which the flow's
constraints leave free. The landing checks (``.ci/run``) passed 13 of 13
steps in 440 s on a fresh clone of commit 132d917 with an empty HOME.

The top's deck check runs without the kit's extra rules, as configured. A
separate run of the check with them (a copy of the configuration outside
the repository, ``--only drc``) passed on the top's GDS of release 2.1 in
1,280 s, and the kit's antenna deck with no diode counted as a driver found
no marker in it.

Not checked here
================

Metal density and fill, left to the chip as in release 2.0.
