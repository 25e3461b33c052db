==================================================================
043: Release 3.2 from a clean checkout, three own checks missed
==================================================================

``make signoff`` ran from a fresh clone of commit 445b334 with an empty
build folder, an empty home folder and 8 threads. It took 4,201 s and
ended as follows::

    PASS signoff_vgm_part_150 (525 s)
    PASS signoff_vgm_part_133 (501 s)
    PASS signoff_vgm_top_150 (494 s)
    PASS signoff_vgm_top_133 (547 s)
    PASS signoff_vgm_top_w512 (479 s)
    PASS release_vgm_part_150 (350 s)
    PASS release_vgm_top_150 (488 s)
    ...
    FAIL spares (5 s)
    FAIL flat_timing (16 s)
    FAIL flat_timing_133
    FAIL flat_timing_w512
    FAIL ir_maps (2 s)
    FAIL ir_maps_w512 (2 s)
    PASS correlation_part_150 (3 s)
    ...
    30 passed, 6 failed: spares flat_timing flat_timing_133 flat_timing_w512 ir_maps ir_maps_w512

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included, and each top met its goals of cell area and virus power.
The final DEFs of both tops are byte-identical to the development build of
run 042, and the partition's to the partition built from release 3.1's
commit at the start of run 042. The sign-off record (``runs/signoff.csv``)
is committed from this run.

A first start of the release run on commit 8510573 was stopped after the
partition's sign-off runs, when CI on that commit failed two bad-input
cases. The copy with one more pipeline stage read a latency of 15 cycles
instead of 17, because the workload run timed its output lines at their
expected edges and the later core reset had moved the gate-tag phase, and
the ninth-bit case looked for logs under the runs' old names. Commits
f8dad27 and 445b334 mend both, and CI (``.ci/run`` on a fresh clone of
commit 445b334, empty home folder) passed 20 of 20 steps in 661 s.

Figures
=======

The figures of the run are given in the following table, beside release
3.1's (run 040).

==================================  ====================  ====================
Figure                              ``vgm_top``, 150 MHz  ``vgm_top_w512``
==================================  ====================  ====================
Sign-off setup / hold (ns)          +0.117 / +0.068       +0.342 / +0.113
Release 3.1                         +0.096 / +0.114       +0.160 / +0.110
Cell area (um2)                     225,294               225,401
Virus power (mW)                    114.15                103.71
Flat setup / hold (ns)              +0.182 / -0.042       +0.580 / -0.017
Core-clock skew, flat (ns)          0.442                 0.345
Flat IR drop                        0.447%                0.436%
Spare reach outside / inside (um)   1,747.5 / 1,091.4     1,691.6 / 978.4
Overflow at detailed routing        8 edges               13 edges
Timing correlation                  81 PASS, 3 EXPLAINED  76 PASS, 8 EXPLAINED
==================================  ====================  ====================

At 133 MHz ``vgm_top`` has +0.969 ns of setup and 101.23 mW. The worst
setup path of both tops is the test-mode clear from ``rst_core_n`` into
``u_bcast3`` in capture mode. The antenna round buffered the segment table
SRAM's A_ADDR[2] on ``vgm_top`` and found no pin on the derivative.

The IR-map steps failed because the plotting package was not installed on
the machine. Once it was (``pip install matplotlib``, as the README asks),
``make ir-maps`` passed for both tops on the same layouts, and ``make
handoff`` collected 89 views, which ``make handoff-readback`` read back
with 0 of 84 and 0 of 63 checks failed. The 26 bad-input targets of the
own checks, the hand-off and the bench all failed as they must. A deck
check of ``vgm_top``'s GDS with the kit's extra rules, from a copy of its
configuration with ``extra_rules = true`` and ``--only drc``, passed in
1,042 s, and that of the derivative's GDS in 1,344 s. CI on commit 5f82fe3, which adds the records, passed 20 of 20
steps in 686 s.

Misses
======

The spare check failed on ``vgm_top``::

    FAIL  reach outside the SRAM area: 1747.5 um from hold10520 over 6760
          logic cells, limit 1700.0 um

``hold10520`` is a hold buffer on ``dac2_data[0]`` in the band of DAC port
buffers below partition 2, and the group of partition 2's broadcast stage
stands 677 um east of it, at the middle of that stage's cells. The
derivative passes (1,691.6 um) and the partition as before.

The flat timing missed hold at fast on three paths from input ports::

    vgm_top       shift, capture  rst_core_n -> u_core_reset_late.stage     -0.042 ns
    vgm_top_w512  func            trigger -> u_top.u_sequencer.trigger_sample  -0.011 ns
    vgm_top_w512  shift, capture  rst_core_n -> u_top.u_core_reset.stage[0]  -0.017 ns

The flat timer takes the input delay's reference register inside
partition 0 (``u_part0/u_coef_store.active_rows[132]``, clock at 0.896 ns
at fast on ``vgm_top``), whose clock arrives earlier than the top's
registers that sign-off and the flow take, so the same minimum input delay
lands earlier. The flow had repaired the first path against its own
reference with two hold buffers. Every sign-off run meets hold at these
pins.

Two fixes were tried on the development build after the run, and neither
was kept. The core reset's three stages were put into one synchronizer
with a tap after the second (commit a1bdd95), so that in the test modes
the third stage shifts the second instead of taking ``rst_core_n``. The
rebuilt derivative then failed sign-off's port-skew check::

    fail port_skew/capture/slow_1p08V_125C/clk_core: 0.60089 ns (at most 0.5),
    u_top.u_regs.g_bank_capture[5].rdata[8]$_DFF_P_/CLK at 2.164, mean 2.765

On that layout a spare rule that placed each broadcast group by its
partition's DAC port buffers as well brought ``vgm_top``'s reach to
1,263.4 um, but global routing then left 21 gcell edges over capacity
against 8, 16 of them at the mouths of the SRAM pin channels. Commit
42d17df returns the RTL to this run's, so the release stays on the layouts
of this run. Release 3.2 is commit 445b334, and its misses stand in the
README.
