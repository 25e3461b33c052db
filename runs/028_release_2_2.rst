==================================================================
028: Release 2.2 from a clean checkout
==================================================================

Commit 01bd434 was cloned into a fresh folder beside the working one, with
an empty build folder, an empty home folder and 8 threads, and ``make
signoff`` ran there. It builds and signs off release 2.1's levels as in run
024, then makes release 2.2's top from release 2.1's routed top, signs it
off at both grades and with the release bars at 150 MHz, compares the
masks and runs the own checks on release 2.2's tree. It took 5,881 s (98
minutes), beside development checks and a CI run of up to 8 threads for
part of that time, and ended as follows::

    PASS layout_vgm_part (48 s)
    PASS signoff_vgm_part_150 (740 s)
    PASS signoff_vgm_part_133 (719 s)
    PASS views_vgm_part (5 s)
    PASS layout_vgm_top (58 s)
    PASS signoff_vgm_top_150 (585 s)
    PASS signoff_vgm_top_133 (565 s)
    PASS release_vgm_part_150 (429 s)
    PASS release_vgm_top_150 (608 s)
    ...
    PASS decap_report (8 s)
    PASS eco_layout (57 s)
    PASS eco_signoff_150 (627 s)
    PASS eco_signoff_133 (620 s)
    PASS eco_release_150 (599 s)
    PASS eco_masks (7 s)
    PASS eco_floorplan (2 s)
    PASS eco_drop_in (1 s)
    PASS eco_spares (3 s)
    PASS eco_scan_shift (3 s)
    PASS eco_reset_xcheck (2 s)
    PASS eco_flat_timing (18 s)
    PASS eco_flat_timing_133 (18 s)
    PASS eco_flat_ir (14 s)
    PASS eco_ir_maps (23 s)
    PASS eco_worst_paths (5 s)
    36 passed, 0 failed

All nine sign-off runs ended in SIGNOFF PASS. The records of release 2.1's
four configurations came out equal to run 024's, so ``runs/signoff.csv``
changed only by the rows of ``vgm_top_eco_150`` and ``vgm_top_eco``, which
are committed as release 2.2's record.

Release 2.2's top
=================

The ECO stage took 12 spares and routed 26 nets again with 0 router
violations and 0 antenna violations, as in run 026. The figures of the
top's sign-off runs are given in the following table beside release 2.1's
(run 024).

=====================================  ====================  ====================  ====================
Figure                                 2.2, 150 MHz          2.2, 133 MHz          2.1, 150 (133) MHz
=====================================  ====================  ====================  ====================
Setup / hold                           +0.059 / +0.111 ns    +0.911 / +0.111 ns    +0.151 / +0.111
                                                                                   (+1.003 / +0.111)
Cells added, removed, moved, resized   0, 0, 0, 0            0, 0, 0, 0            \-
Nets rerouted (sign-off count)         27                    27                    \-
Frozen items                           9 of 9 unchanged      9 of 9 unchanged      \-
Equivalence with the patched RTL       1,911 registers,      same                  \-
                                       113 outputs
Virus power, top with partitions       115.0 mW              102.0 mW              115.0 (102.0) mW
Top's own IR drop                      0.333%                0.296%                0.333% (0.296%)
Coverage, lines / branches             100% / 99.6%          100% / 99.6%          100% / 99.6%
Mutants caught, all / control          93.3% / 100%          93.3% / 100%          93.3% / 100%
Synthesized cells                      4,657 (patched RTL)   4,657                 4,669
=====================================  ====================  ====================  ====================

The worst setup path at 150 MHz runs from ``u_regs.access_address[1]`` to
``u_regs.response_rdata[4]``, through the term that the patch adds at the
waveform read mux. DRC and LVS passed on the ECO's GDS. The mutant
survivors of the top's draw of the patched RTL are mutants 19 and 30, the
same two as in release 2.1.

The own checks on release 2.2's tree gave the figures of the following
table.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Masks                                  Metal2, Metal3, Metal4, Metal5 and Via1 to Via4
                                       changed (XOR area 177, 295, 392 and 934 um2 on the
                                       metals), every other layer equal, 5.8 s
Flat timing, 150 MHz                   +0.058 / +0.023 ns, 9 of 9 sessions passed
Flat timing, 133 MHz                   +0.910 / +0.023 ns, 9 of 9 sessions passed
Core-clock skew, partitions, flat      0.466 ns at slow
Flat IR drop at 1.25 times the virus   5.58 mV (0.465%) on VDD, 4.88 mV (0.407%) on VSS
Scan shift                             46 of 46, ``top_spare_g02_flop`` listed off the
                                       chains by name with its reason
Floorplan and scan                     passed, chains unchanged, the same flop listed
Four-state reset                       46 of 46, FALLING known after reset in the RTL and
                                       the netlist
Spare check                            17 of 17, the 12 spares in use listed with their
                                       function, the rest tied and open
Drop-in                                partition abstract, top outline and ports as in
                                       release 1.2
=====================================  ==================================================

FALLING is clocked at 2.743 ns at the slow corner, 10 ps after ARM, and its
worst hold slack is +0.322 ns in the layout tool's timer with the functional
constraints (``build/eco/vgm_top/register_timing.rpt``).

Hand-off and bad inputs
=======================

``make handoff`` then collected 54 views of release 2.2 from this build in
66 s: the top's from the ECO layout and its sign-off parasitics, the
partition's from release 2.1, the activity of the patched testbench's
workload, and the spare tables, where the top's marks each of the 12 spares
in use with its function. ``make handoff-readback`` read the top's views
back with 0 of 84 checks failed. Every bad-input target failed as it must:
``eco-cases``, ``check-masks-cases``, ``handoff-cases``,
``check-scan-cases``, ``check-xreset-cases``, ``check-drop-in-cases``, both
floorplan cases, ``flat-ir-cases``, ``ir-maps-cases``,
``release-compare-cases``, ``timing-correlation-cases``,
``check-spares-cases``, ``decap-cap-cases`` and ``flat-timing-cases`` at
both grades.

Probes on release 2.2's top GDS
===============================

Two checks that ``make signoff`` leaves out ran afterwards on the GDS of
this build, each with its own output folder: the sign-off command's deck
with the kit's extra rules (a copy of the 150 MHz ECO configuration with
``extra_rules = true``, run with ``--only drc``), which passed 862 rules in
1,306 s, and the kit's antenna deck with no diode counted as a driver,
which found no marker in 14 minutes. Run 024 ran the same two on release
2.1's top GDS.

