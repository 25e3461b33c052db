=========================================
004: Partition routed and signed off
=========================================

The partition was taken from placement through the clock tree, routing, an
ECO stage and finish to GDS with ``make final-vgm_part`` at commit 007a1d7,
and its views for the top were written, one timing view a corner in a session
of its own. The stage figures are given in the following table (slacks in ns,
slow / fast).

==============================  ===============  ===============  ======  ===========
Stage                           Setup WNS        Hold WNS         TNS     Utilization
==============================  ===============  ===============  ======  ===========
placement                       +0.725 / \-      \-               0       52.7%
clock tree                      +0.802 / +2.118  +0.284 / +0.101  0       53.7%
global route, before repair     -1.096 / +2.064  +0.182 / -0.056  -3.31   \-
global route, after repair      +0.153 / +2.043  +0.341 / +0.100  0       \-
route, ECO, finish              +0.628 / +2.241  +0.319 / +0.097  0       53.8%
sign-off                        +0.435 / +2.191  +0.337 / +0.071  0       53.806%
==============================  ===============  ===============  ======  ===========

The clock tree has 1,604 sinks, 353 buffers and 7 levels with at most 8 sinks
a leaf. Sign-off measured an insertion delay of 1.308 ns, skew of 0.150 ns,
port skew of 0.078 ns and a clock slew of 51.5 ps. Detailed routing ended
with no violations and no antenna violation, on 1.139 m of wire with no
signal above Metal5.

Three whole sign-off runs found the faults in the following table, each fixed
before the next run.

=================================  ====================================  =========================================
Failing item                       Cause                                 Fix
=================================  ====================================  =========================================
utilization 54.1%                  ties, tree, hold cells and repair     cell growth allowed after placement
                                   added 15.4% over the placed area      raised from 15% to 17%, core 1,013.28 um
                                                                         wide (die 1,027.68 um)
bench did not build                the top's 256x32 SRAM had no          the macro entry added to the partition's
                                   macro entry in the partition's        configuration
                                   configuration
drc M1.e, 2 markers at y 546.6     a 118 um Metal1 run 0.20 um from      detailed routing starts at Metal2, as
                                   the SRAM's Metal1 (0.22 needed)       the global routes do; Metal1 at pins
electrical, scan_in[0] and [1]     port buffering skipped the scan       the ECO buffers every input that drives
                                   inputs                                logic directly
capacitance, shadow[93] 345 fF     the register in the pin channel       the ECO repairs load and slew with 15%
(300 fF limit)                     drives logic below the SRAM band      margin on the extracted wires
=================================  ====================================  =========================================

The last full run left only the capacitance item. After the ECO a run of
every layout, timing, logic and deck group passed all 23 of its checks. Power
at the workload is 7.93 mW and the static IR drop 0.027% against the
partition's limit of 0.96%. Hold at fast is the narrowest margin, 0.071 ns.
The views use one nominal extraction for all three corners, while sign-off
scales capacitance by 1.12 and 0.88.

The project's floorplan check passes on the placed layout but cannot yet read
the routed one: its chain trace stops at delay cells and its layer check
fails on routed wires.
