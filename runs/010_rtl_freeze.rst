================
010: RTL freeze
================

The RTL is frozen at commit 546b808, the last commit that changed ``rtl/``.
Both levels built from it are signed off (run 008), and the project's own
checks pass on their final layouts (run 009). Later changes to the RTL are
ECOs, each with its own sign-off configuration.

Outline
=======

The partition's core is its final cell area plus the SRAM area, divided by
the specification's utilization of 54%. The chip fixes the height, so the
width follows, as in the following table (run 008 figures).

==============================  ==========================
Item                            Value
==============================  ==========================
Final cell area                 268,656 um2
SRAM area (3 macros)            279,542 um2
Core at 54%                     1,015,181 um2
Core height                     1,005.48 um
Core width at 54%, on sites     1,009.92 um (53.99%)
Die at 54%                      1,024.32 x 1,020.00 um
Die as built                    1,027.68 x 1,020.00 um (53.8%)
==============================  ==========================

The built partition is 3.36 um wider than the 54% figure, under the limit,
and is the frozen outline of the partition. The top's height is the sum of
its south band, gap, partition and north strip (specification, section 7),
and the 5:1 ratio gives its width, so the frozen outlines are as in the
following table.

==========  =======================  ===============
Level       Die (um)                 Ratio
==========  =======================  ===============
vgm_part    1,027.68 x 1,020.00      \-
vgm_top     5,910.00 x 1,182.00      5.00:1
==========  =======================  ===============
