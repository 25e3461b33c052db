==================================
005: Partition sign-off
==================================

The whole sign-off of the routed partition of run 004 was run with
``signoff run signoff/vgm_part.toml -j 6`` at commit 368b36b, after a first
whole run with ``--record`` had written its figures to ``runs/signoff.csv``.
It ended in SIGNOFF PASS. These lines are from its report.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vgm_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its main figures are given in the following table.

==============================  =====================================
Figure                          Value
==============================  =====================================
Setup slack, worst mode         +0.435 ns (func, slow)
Hold slack, worst mode          +0.071 ns (func, fast)
Clock insertion, skew           1.308 ns, 0.150 ns
Clock slew at typical           51.5 ps
Die                             1,027.68 x 1,020.00 um
Core                            1,013.28 x 1,005.48 um
Utilization                     53.806%
Cells at synthesis, placed      15,033, 18,905
Router violations               0
==============================  =====================================

That run took the power of the whole workload run, whose first 417 us load
the memories over AXI4-Lite and whose last 16 us play the power virus. The
average, 7.93 mW, was therefore not the virus power. The workload run now
prints the window of its playback (``virus_start_ns``, ``virus_end_ns``), and
the power and IR checks take it. The rerun of those two checks with
``--only power,ir --record`` at commit 31ddcc0 gave the figures in the
following table.

=================  ===================  ======================
Figure             Whole run            Playback window
=================  ===================  ======================
Power              7.93 mW              21.68 mW
Static IR drop     0.027% (0.32 mV)     0.050% (0.60 mV)
IR limit           0.96%                0.96%
=================  ===================  ======================

The partition's own run feeds it over its 25 TopMetal1 supply pins, so the
drop along those straps from the top's taps is not in this figure. The flat
solve from the five taps (the specification, section 8) is not built yet. No
whole sign-off run has been made since the power window changed.
