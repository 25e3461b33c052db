==================================================================
029: vgm_top full-layer from the merged RTL
==================================================================

Release 2.2 made CTRL.FALLING in the metal of release 2.1's top, from its
spares. Release 3.0 is a full-layer tape-out, so the function is merged into
the RTL, and ``vgm_top`` is laid out again by the unchanged flow of release
2.1 (outline, pins, pin order, spares and decaps as there), one layout for
150 MHz, signed off at both grades. FALLING is now an ordinary scan flop on
a core-clock chain. The partition is the routed partition of release 2.1,
whose views the top reads.

The first layout took release 2.2's patch as merged, before the RTL of the
derivative (scratch build, same flow, 8 threads). A second took the RTL of
release 3.0 (commit e6477fb), in which ``vgm_top`` takes ``WAVE_WORDS`` and
answers SIZE, EXT, the ninth bits and the upper words. The read-back
multiplexer of the register block was rewritten for the new ranges. The
figures are given in the following table, with releases 2.1 and 2.2 beside
them. The sign-off figures at 150 MHz come from ``--only slack`` for the
first layout and a whole development run (``build/signoff/dev_top150``) for
the second.

=============================  ==============  ==============  ==========  ==========
Figure                         2.2 RTL merged  3.0 RTL         2.1         2.2 (ECO)
=============================  ==============  ==============  ==========  ==========
Synthesized cells              4,668           4,679           4,669       4,657
Layout tool, final slow setup  -0.283 ns       -0.286 ns       -0.097 ns   \-
Sign-off setup, 150 MHz        +0.074 ns       +0.509 ns       +0.151 ns   +0.059 ns
Sign-off hold                  +0.116 ns       +0.120 ns       +0.111 ns   +0.111 ns
Overflow at detailed routing   \-              16 edges        5 edges     \-
=============================  ==============  ==============  ==========  ==========

The layout tool's final slack misses because its constraints leave
``test_mode`` free, and its failing paths all start there, which the
sign-off modes hold by case analysis. In sign-off the merged RTL's worst
functional path at 150 MHz ran from ``u_regs.access_address[3]`` to
``u_regs.response_rdata[19]`` (+0.119 ns), and its worst capture path gave
+0.074 ns. With release 3.0's register block the worst functional path is an
SRAM read, bank 2 to ``u_regs.g_bank_capture[2].rdata[32]`` (+0.600 ns), and
the worst in capture mode +0.509 ns.

The development run on the second layout passed every layout check (DRC,
LVS, antennas, grid, IR, placement, routing) and failed on the bench, whose
cases did not yet read SIZE, on ``levels``, because the partition's report
predated the RTL change, and on ``record``, whose rows were release 2.1's.
Detailed routing ended with 0 violations. 16 gcell edges were over capacity
at its start, against 5 in release 2.1, in the pin channel mouths and the
strip; all routed clean.
