==================================================================
033: Release 3.0 from a clean checkout
==================================================================

Commit 7c68ef9 was cloned into a fresh folder beside the working one, with
an empty build folder, an empty home folder and 8 threads, and ``make
signoff`` ran there. It builds the partition and signs it off at both
grades, builds ``vgm_top`` from the merged RTL and signs it off at both
grades, builds ``vgm_top_w512`` and signs it off at 133 MHz, runs the
partition's and ``vgm_top``'s 150 MHz configurations and the derivative's
configuration with the release bars, and runs the own checks on both tops.
It took 5,566 s (93 minutes), beside release 2.2's rebuild (run 034) and a
CI run, and ended as follows::

    PASS layout_vgm_part (53 s)
    PASS signoff_vgm_part_150 (798 s)
    PASS signoff_vgm_part_133 (752 s)
    PASS views_vgm_part (5 s)
    PASS layout_vgm_top (55 s)
    PASS signoff_vgm_top_150 (644 s)
    PASS signoff_vgm_top_133 (600 s)
    PASS layout_vgm_top_w512 (63 s)
    PASS signoff_vgm_top_w512 (733 s)
    PASS release_vgm_part_150 (457 s)
    PASS release_vgm_top_150 (587 s)
    PASS release_vgm_top_w512 (668 s)
    ...
    FAIL spares (7 s)
    ...
    30 passed, 1 failed: spares

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included. This is the first full pass of both tops on the RTL of
commit e6477fb, at which the RTL is frozen again. The one failed step is
the spare check of ``vgm_top_w512``, on the reach inside its SRAM area
(1,343.5 um against 1,200 um), which stands open in ``tb/pending`` after
the three placements of run 030. The partition's and ``vgm_top``'s spare
checks passed. The final DEF of every level is byte-identical to the
development build's of the same commit.

Sign-off
========

The figures of the sign-off runs are given in the following table.

=============================  ============  ============  ============  ============  ============
Figure                         part 150      part 133      top 150       top 133       w512 133
=============================  ============  ============  ============  ============  ============
Setup, worst mode (ns)         +0.182        +1.034        +0.509        +1.361        +0.236
Hold (ns)                      +0.068        +0.068        +0.120        +0.120        +0.115
Virus power (mW)               24.15         21.42         114.72        101.73        104.95
Own IR share at virus          0.121%        0.107%        0.331%        0.294%        0.317%
Mutants, all / control         96.7 / 90%    same          93.3 / 100%   same          96.7 / 100%
Lines / branches               100 / 100%    same          100 / 100%    same          100 / 100%
Synthesized cells              15,288        same          4,668         same          4,718
Die (um)                       1,027.68 x    same          5,910 x       same          6,148 x
                               1,020                       1,182                       1,182
=============================  ============  ============  ============  ============  ============

The worst setup path of ``vgm_top`` at 150 MHz is a capture-mode path from
``rst_core_n`` to ``u_axi_slave.s_axi_rvalid`` (+0.509 ns), and the worst
functional one an SRAM read, bank 2 to ``u_regs.g_bank_capture[2]``
(+0.600 ns). Release 2.1 had +0.151 ns and release 2.2 +0.059 ns (runs 024
and 028). The worst path of ``vgm_top_w512`` is the read of its 512x64 SRAMs,
bank 4 to ``u_top.u_regs.g_bank_capture[4].rdata[39]`` (+0.236 ns in both
functional and capture mode), with no exception on it. The workload run
gave a sample interval of 2 cycles and a latency of 16 cycles on both tops,
measured at the waveform SRAMs' pins. DRC, LVS, equivalence, levels and the
goals (die height 1,182 um and area 7,266,936 um2 against 7,446,600 um2 for
the derivative) passed.

The partition's figures were compared with run 028's record by the release
comparison script: 26 of 32 are equal, and 6 lie within 2%, the virus
window (53 and 60 ns later) and the virus power (24.1508 to 24.1509 mW at
150 MHz, 21.4147 to 21.4166 mW at 133 MHz). Its layout is unchanged (final
DEF byte-identical to run 028's). The workload case now reads SIZE as its
second operation and CTRL carries FALLING, which moves the window and the
activity ahead of it.

Own checks
==========

The own checks gave the figures of the following table.

=====================================  ========================  ========================
Check                                  ``vgm_top``               ``vgm_top_w512``
=====================================  ========================  ========================
Flat setup / hold, slow and fast       +0.182 / +0.068 ns        +0.235 / +0.068 ns
                                       (133 MHz: +1.034)
Core-clock skew over the partitions    0.288 ns at slow          0.372 ns at slow
Flat IR drop at 1.25 x virus, VDD      5.48 mV (0.456%)          5.30 mV (0.442%)
Flat IR drop at 1.25 x virus, VSS      4.88 mV (0.407%)          4.94 mV (0.412%)
Floorplan and scan                     18 of 18                  18 of 18
Drop-in                                release 1.2's outline,    height, pin sides and
                                       ports and abstract        order, abstract
Scan shift                             45 of 45                  45 of 45
Four-state reset                       44 of 44                  44 of 44
Spares                                 5 of 5                    4 of 5 (reach, open)
=====================================  ========================  ========================

The flat setup of each top is the partition's own worst path (+0.182 ns at
150 MHz), and of the derivative its read path. The derivative's chains hold
609, 609, 609 and 90 flops.

Hand-off and bad inputs
=======================

``make handoff`` then collected 89 views of release 3.0 from this build in
113 s: the partition's, ``vgm_top``'s and ``vgm_top_w512``'s, each top with
its DAC pin order, activity, IR maps and spare table. The derivative's
spare table carries the spare check's failed item in its head. ``make
handoff-readback`` read both tops' views back with 0 of 84 (``vgm_top``)
and 0 of 63 (``vgm_top_w512``) checks failed. Every bad-input target failed
as it must, on both tops where it takes one: ``check-scan-cases``,
``check-xreset-cases``, ``handoff-cases``, ``flat-ir-cases``,
``ir-maps-cases``, ``check-spares-cases``, ``decap-cap-cases``,
``flat-timing-cases`` (and at 133 MHz for ``vgm_top``),
``check-drop-in-cases``, ``check-drop-in-sides-cases``, the floorplan cases
of all three levels, ``release-compare-cases`` and
``timing-correlation-cases``. ``make bench-latency-cases`` came after
commit 7c68ef9 and was not in the clone; it runs in CI, and
``make bench-ninth-cases`` fails as listed in ``tb/pending``.

Probes
======

The deck check leaves out the kit's extra rules (``extra_rules = false``,
as in every release). Two separate runs of ``--only drc`` with them, on
copies of the configurations of ``vgm_top`` at 150 MHz and of
``vgm_top_w512`` that set ``extra_rules = true``, passed on this run's GDS
in 1,121 s and 1,249 s. The kit's antenna deck, changed so that no diode
counts as a driver, found no marker on either top's GDS. Metal density was
not checked.
