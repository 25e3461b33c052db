==================================================================
021: First full pass at 150 MHz and RTL freeze of release 2.0
==================================================================

Release 1.2's sources were taken from the mainline (commit cb623de) and built
at 150 MHz (core clock 6.666 ns, AXI4-Lite 13.332 ns), with the flow's timing
set up as sign-off's (run 020). Both levels were routed, signed off at
150 MHz and at 133 MHz, and passed the own checks at 150 MHz. No path needed
an RTL change, so the RTL of release 2.0 is that of release 1.2, and it is
frozen at commit cb623de. The first two partition layouts ran on commits
1478d34 and 487908a with the fixes below not yet committed. Every layout ran
with 8 threads, apart from the first top layout (6 threads, which gave the
same result as 8).

Placed timing
=============

Synthesis at 6.666 ns gave 15,291 partition cells (211,010 um2, 1.5% more
than release 1.2) and 4,661 top cells, with an estimated worst slack of
-0.62 ns before repair. After placement, with ideal clocks, scan flops, clock
gates, OCV and uncertainty in, the partition's worst slack was +0.156 ns and
the top's -0.075 ns, both within 5% of the period. The worst paths of each
level began at an SRAM, as in the following table (slow corner).

=========  =================================================  =========
Level      Path group                                         Slack (ns)
=========  =================================================  =========
vgm_part   coefficient SRAM to shadow register                +0.16
vgm_part   coefficient SRAM to read-back register             +0.25
vgm_part   FIR products, dot-product products, FIR output     +0.29
vgm_part   read-back select to ``cfg_rdata``                  +0.46
vgm_top    waveform SRAM to word and read-back registers      -0.075
=========  =================================================  =========

The SRAM's clock-to-output is 5.45 ns with the late derate, and the scan
flop's setup 0.36 ns, so an SRAM read leaves about 0.5 ns for wire, one gate
and the skew of the tree. The read-back select of the top
(``u_regs.state`` to ``response_rdata``), which was the top's worst path at
133 MHz (+0.437 ns in run 018), was not among the worst at placement. Its
delay at 133 MHz came from weak gates driving long wires, which repair left
alone while the path met, and which repair upsizes at 150 MHz.

Fixes
=====

Early SRAM clock (commits f8f4e83, 652ec28). Once the tree is built, each
SRAM's clock pin is moved to a buffer of its own beside the pin, fed from the
deepest net of the tree that the clock reaches at least the set lead ahead of
the registers' mean arrival. The lead is 0.45 ns in the partition and 0.65 ns
in the top. On the first partition layout the buffer and its wire took more
than the 0.15 ns allowed for, and one SRAM led by 0.381 ns, so a tap that
leads by less than set now moves one net up the tree. The leads of the final
layouts are given in the following table (slow corner, after repair).

=========  ======================  =======================  ==========
Level      SRAMs                   Register mean (ns)       Lead (ns)
=========  ======================  =======================  ==========
vgm_part   3 coefficient           1.281                    0.596 to 0.634
vgm_top    6 waveform, 1 table     2.459                    0.667 to 0.853
=========  ======================  =======================  ==========

The SRAM paths then met with +0.3 ns and more in the flow, and none of them
is the worst path of either level at sign-off.

The read-back of the hand-off views on these layouts found seven leaf
buffers of the top's tree that drove nothing. Where an SRAM had a leaf buffer
of its own, moving its clock pin left that buffer, and in one case four more
above it, without a load. Such buffers are now removed as the pins move
(commit 2208f6d): 3 in the partition and 11 in the top. The sign-off runs
below are of the layouts before this change, and run 022 is of those after
it.

Partition outline (commit f8f4e83). The floorplan sized the core from the
measured cell area, which had grown by 1.5%, so the first layout was 7 um
wider than release 1.2's, and sign-off failed its outline goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.0551e+06 (at most 1.0483e+06)

The width is now fixed at release 1.2's 1,027.68 um. At that width the next
layout reached 54.0% utilization (270,420 um2 of cells, 53.98%), at the limit.
2,035 of its cells were tie cells, one for each tied pin, which held 14,800
um2. Ties are now placed at no distance from their loads, so that repair
merges neighbouring ones: 680 ties remain and the routed utilization is
53.1%.

Layouts
=======

The partition layouts of this run are given in the following table. The
flow's figures are those of its finish stage, which agree with sign-off's
within 0.1 ns from run 020 on.

====================================  ==========  ===========  ========  ======================
Layout                                Flow setup  Sign-off     Utiliz.   Sign-off verdict
                                      (ns)        setup (ns)
====================================  ==========  ===========  ========  ======================
outline from the cell area, flow      +0.291      +0.086       53.7%     FAIL, outline goal
timing before run 020
release 1.2 outline, run 020's        +0.309      +0.290       54.0%     FAIL, record only (no
timing                                                                   row yet)
ties merged                           +0.171      not run      53.1%     \-
leads held (final)                    +0.260      +0.249       53.1%     PASS
====================================  ==========  ===========  ========  ======================

The top was routed once with the final partition's views. Its worst slack
was -0.050 ns after detailed routing and +0.085 ns after the ECO stage's
repair on the routed database, and sign-off read +0.127 ns (capture mode)
and +0.269 ns (func mode).

Sign-off
========

Every run ended in SIGNOFF PASS, as in the following table. Each wrote its
figures to ``runs/signoff.csv`` with ``--record``.

==================  =========  =========  ==========  ============  ========
Configuration       Setup      Hold       Power (mW)  IR drop       Verdict
                    (ns)       (ns)                   (own share)
==================  =========  =========  ==========  ============  ========
vgm_part_150        +0.249     +0.081     24.35       0.145%        PASS
vgm_part (133 MHz)  +1.101     +0.081     21.60       0.128%        PASS
vgm_top_150         +0.127     +0.117     104.70      0.322%        PASS
vgm_top (133 MHz)   +0.979     +0.117     102.63      0.295%        PASS
==================  =========  =========  ==========  ============  ========

The own checks at 150 MHz passed: flat timing in every mode and corner
(setup +0.267 ns, hold +0.082 ns), core-clock skew 0.360 ns over the four
partitions' registers (limit 0.6 ns), flat IR drop 5.51 mV (0.459%) at 1.25
times the 150 MHz virus power, scan shift through every chain, the
four-state reset check, the floorplan and scan targets of both levels and
the drop-in check against release 1.2.

Open
====

Global routing ends with 13 gcell edges over the adjusted capacity in the
partition and 9 in the top, each by one or two tracks and all with free
tracks (3 and 6 in release 1.2). Both levels route with no violation. The
repairs at 150 MHz and the early clock buffers add cells in the same corners
of the SRAM band and back gaps that carried the edges of release 1.2.
