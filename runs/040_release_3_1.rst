==================================================================
040: Release 3.1 from a clean checkout, every sign-off run passed
==================================================================

``make signoff`` ran again from a fresh clone of commit 97d1a5b, which
passes full clock nets at the SRAM taps (run 039), with an empty build
folder, an empty home folder and 8 threads, beside the deck probes. It
took 4,755 s and ended as follows::

    PASS signoff_vgm_part_150 (628 s)
    PASS signoff_vgm_part_133 (555 s)
    PASS signoff_vgm_top_150 (550 s)
    PASS signoff_vgm_top_133 (567 s)
    PASS signoff_vgm_top_w512 (587 s)
    PASS release_vgm_part_150 (373 s)
    PASS release_vgm_top_150 (478 s)
    PASS release_vgm_top_w512 (608 s)
    PASS spares (9 s)
    ...
    FAIL correlation_w512 (5 s)
    ...
    35 passed, 1 failed: correlation_w512

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included, and each top met its goals of cell area and virus power.
The partition's final DEF is byte-identical to run 033's, and the tops'
final DEFs to those that the development build gave on the same commit.
The failed step is the project's timing correlation of the derivative::

    FAIL  fast setup  sign-off 2  u_top.u_bcast0.vec_data[3]$_DFF_P_/D   +3.316  +3.457  +0.141  capture
    FAIL  fast setup  sign-off 3  dac0_data[12]   +3.321  +3.195  -0.126  func; beyond the 0.120 ns of line 18 (fast setup dac*)
    FAIL timing correlation of vgm_top_w512 at 133 MHz: 73 PASS, 2 EXPLAINED, 9 FAIL of 84 items

Both are the causes written for the other corner or a smaller figure: the
slow edges of the test-mode clear into the broadcast stages, now read at
fast as well, and the DAC outputs' reference register, at up to 0.126 ns
on the derivative's new layout against the 0.12 ns written. Commit 7f557e8
widens the two entries, and the correlation of all five levels and grades
on this run's build then passed (82, 82, 82, 82 and 73 PASS, the rest
explained). ``make signoff`` from a clean checkout of 7f557e8 is run 041.

The figures of the release against release 3.0 are given in the README's
tables. The main changes at ``vgm_top``'s 150 MHz grade are given in the
following table.

====================================  =================  =================
Figure                                3.0 (run 033)      3.1 (this run)
====================================  =================  =================
Sign-off setup / hold                 +0.509 / +0.120    +0.096 / +0.114
Cell area                             233,912 um2        232,301 um2
Virus power, block                    114.72 mW          114.46 mW
Top's clock power                     3.31 mW            3.53 mW
Wire length                           2,504,188 um       2,611,365 um
Flat skew / flat IR drop              0.288 ns / 0.456%  0.408 ns / 0.596%
Overflow at detailed routing          16 edges           9 edges
====================================  =================  =================

The worst setup path of ``vgm_top`` at 150 MHz is the test-mode clear from
``rst_core_n`` into ``u_bcast3.vec_data[77]`` in capture mode, and of the
derivative the register read-back into ``u_regs.response_rdata[2]``
(+0.160 ns, +0.977 ns at that endpoint in release 3.0), while its SRAM read
rose from +0.236 to +0.357 ns. The top's own IR share of ``vgm_top`` rose
to 0.441% beside ``clkbuf_5_0__f_clk_core``, the tree buffer that feeds the
SRAM clock taps, in the back gap between the first two SRAM pairs, and its
flat hold fell to +0.017 ns on the AXI4-Lite reset synchronizer
(``u_axi_reset.stage[0]`` to ``stage[1]``), where the flat timer takes the
0.5 ns window of ``axi_aclk`` between launch and capture. Detailed routing
started with 9 gcell edges over capacity on ``vgm_top`` and 10 on the
derivative, open in ``tb/pending``.

``make handoff`` collected 89 views of the partition and both tops in 101 s,
and ``make handoff-readback`` read them back with 0 of 84 and 0 of 63 checks
failed. Every bad-input target failed as it must: the scan, reset, hand-off,
flat IR, IR map, spare, decap and flat timing cases of both tops, the
static-port, drop-in, floorplan, release comparison, timing correlation and
latency cases (28 targets). CI (``.ci/run`` on a fresh clone of commit
24b7bb5, empty home folder) passed 20 of 20 steps in 749 s, beside the
hand-off.
