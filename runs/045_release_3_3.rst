==========================================================
045: Release 3.3 from a clean checkout, every step passed
==========================================================

``make signoff`` ran from a fresh clone of commit 92ca987 with an empty
build folder, an empty home folder and 8 threads. It took 5,356 s and
ended as follows::

    PASS signoff_vgm_part_150 (767 s)
    PASS signoff_vgm_part_133 (786 s)
    PASS signoff_vgm_top_150 (668 s)
    PASS signoff_vgm_top_133 (587 s)
    PASS signoff_vgm_top_w512 (579 s)
    PASS release_vgm_part_150 (357 s)
    PASS release_vgm_top_150 (493 s)
    PASS release_vgm_top_w512 (607 s)
    ...
    PASS spares (8 s)
    PASS flat_timing (19 s)
    PASS flat_timing_133 (19 s)
    PASS flat_timing_w512 (23 s)
    ...
    36 passed, 0 failed

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included, and each top met its goals of cell area and virus power.
The final DEFs of both tops are byte-identical to the development build of
run 044, and the partition's to release 3.1's. The sign-off record
(``runs/signoff.csv``) is committed from this run.

Figures
=======

The figures of the run are given in the following table, beside release
3.2's (run 043).

==================================  ====================  ====================
Figure                              ``vgm_top``, 150 MHz  ``vgm_top_w512``
==================================  ====================  ====================
Sign-off setup / hold (ns)          +0.131 / +0.110       +0.145 / +0.110
Release 3.2                         +0.117 / +0.068       +0.342 / +0.113
Cell area (um2)                     228,195               228,204
Virus power (mW)                    114.62                103.71
Flat setup / hold (ns)              +0.182 / +0.068       +0.371 / +0.068
Release 3.2                         +0.182 / -0.042       +0.580 / -0.017
Core-clock skew, flat (ns)          0.481                 0.378
Flat IR drop                        0.460%                0.432%
Top's own IR share                  0.328%                0.305%
Spare reach outside / inside (um)   1,305.5 / 1,026.4     1,322.9 / 997.3
Release 3.2                         1,747.5 / 1,091.4     1,691.6 / 978.4
Overflow at detailed routing        3 edges               1 edge
Release 3.2                         8 edges               13 edges
Timing correlation                  72 PASS, 12           80 PASS, 4 EXPLAINED
                                    EXPLAINED
==================================  ====================  ====================

At 133 MHz ``vgm_top`` has +0.983 ns of setup, +0.110 ns of hold, 101.64 mW
and a flat setup slack of +1.034 ns. The worst setup path of ``vgm_top`` at
both grades is now the ``trigger`` input into
``u_sequencer.trigger_sample``, in functional operation and scan capture,
whose hold cells for the flat reference take 1.7 ns at slow. That of the
derivative is the test-mode clear from ``rst_core_n`` into
``u_top.u_axi_slave.s_axi_bvalid`` in capture. The virus power of
``vgm_top`` is 0.10 mW under its goal of 114.72 mW, and 101.64 mW at
133 MHz against 101.73 mW. The partition's figures are unchanged.

On the release build, ``make handoff`` collected 89 views in 119 s and
``make handoff-readback`` read them back with 0 of 84 checks failed on
``vgm_top`` and 0 of 63 on the derivative. The 26 bad-input targets of the
own checks, the hand-off and the bench all failed as they must. In the
sessions that wrote the shift models, with a minimum input delay of 0 on
every input, ``scan_en`` missed hold at fast by 0.129 ns on ``vgm_top``
and 0.179 ns on the derivative (release 3.2: 0.069 and 0.056 ns), and
every other input met hold by +0.141 and +0.134 ns. The flow times no
path from ``scan_en``, so the figure moved with the new clock trees.

CI (``.ci/run`` on a fresh clone of commit a100920, empty home folder)
passed 20 of 20 steps in 995 s.

A deck check of each top's GDS of this run with the kit's extra rules, from
a copy of its configuration with ``extra_rules = true`` and ``--only
drc``, passed in 1,419 s on ``vgm_top`` and 1,606 s on the derivative.
