=======================================================
008: South band of the top, both levels signed off
=======================================================

Run 006 left the top with 17 DAC ports that met the partitions' output pins
without a buffer, because the 20 um between the partitions and the south
edge held no rows. This run adds a band of five rows along the south edge,
builds the top again from its floorplan to GDS with ``make final-vgm_top``
(8 threads) at commit 6522557, and runs the whole sign-off of both levels.

Floorplan change
================

The band runs the whole width from y = 18.90 to 37.80 um, and the partitions
move up to y = 42 um. The outline becomes 5,910 x 1,182 um, still 5:1. Every
port now gets a buffer at placement, and the 72 DAC buffers stand straight
below their partition pins. The band has no path to the taps through the
partitions, so the TopMetal2 pitch is set at 51.15 um, which puts one strap
pair on the centre line and another across the band. The taps moved with the
outline (specification, section 8).

Two faults of the first build were fixed before the sign-off run, as in the
following table (slow corner).

====================================  ==========================  ================================================
Fault                                 Figure                      Cause and fix
====================================  ==========================  ================================================
hold into the table SRAM after the    -0.166 ns at                the ECO's swap of weak buffers on long wires to
ECO                                   ``A_ADDR[2]``               drive 8 sped up a short path; the ECO now
                                                                  repairs hold after its edits (+0.336 ns)
core-clock port skew in capture       0.513 ns over the mean      the root buffer of ``u_bcast2``'s gated vector
                                      (limit 0.5)                 subtree sat at the far end of the broadcast
                                                                  region, so the weak gate drove 170 um; each
                                                                  gated subtree's root now stands beside its gate,
                                                                  inside the gate's region (0.440 ns)
====================================  ==========================  ================================================

The latest core-clock arrival went from 2.70 to 2.57 ns at slow, against a
mean of 2.19 ns.

The global route left 44 gcell edges over the adjusted capacity, against 27
in run 006, most of them by one or two tracks in the broadcast bands of the
north strip (for example x = 4,457 um, y = 1,087 um, 21 tracks used of 19).
Detailed routing ended with 0 violations. The route was started with this
overflow, because the flow is short at this size, and was judged on its
result.

Sign-off
========

The partition's layout is that of run 004. Its whole run, with ``--record``
and ``-j 6`` on the tree of commit e25a491, ended as follows.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 222 s
   PASS  ir           2 of 2 items passed, 630 s
   PASS  power        3 of 3 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1120 s
   SIGNOFF PASS vgm_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's whole run, with ``--record`` and ``-j 8`` at commit bc705df on the
layout of 6522557, ended as follows.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 303 s
   PASS  slack        54 of 54 items passed, 304 s
   PASS  clocks       24 of 24 items passed, 593 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  lvs          12 of 12 items passed, 924 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 971 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures are given in the following table.

==============================  ======================  ======================
Figure                          vgm_part                vgm_top
==============================  ======================  ======================
Setup slack, worst mode         +0.435 ns               +0.609 ns
Hold slack, worst mode          +0.071 ns (fast)        +0.112 ns (fast)
Output hold, worst              \-                      +0.169 ns (fast,
                                                        ``s_axi_rdata[8]``)
Port skew, worst mode           0.078 ns                0.440 ns (capture)
Clock slew at typical           51.5 ps                 99.7 ps
Power at the virus window       21.7 mW                 103.0 mW, partitions in
IR drop, own grid               0.050% (limit 0.96)     0.355% (limit 0.64)
Lines, branches covered         100%, 100%              100%, 99.6%
Mutants caught, all / control   96.7%, 85%              93.3%, 90%
Die                             1,027.68 x 1,020 um     5,910 x 1,182 um
Cells placed                    18,905                  12,446
Router and DRC violations       0, 0                    0, 0
==============================  ======================  ======================

The one branch that the testbench never takes is the ``test_mode`` bypass of
``vgm_reset_sync`` (line 24), since every testbench run is functional. The
scan shift simulation on the layout netlists runs with that branch taken.

Not run
=======

The partition's runs include the kit's extra DRC rules. The top's leave them
out (``[decks] extra_rules = false``), and its deck check takes each
partition as a black box judged by the partition's own run. A later run of
the deck check alone with the extra rules on the top is given in run 012.
Neither level's run checks metal density.
