=======================================
001: Partition trial synthesis and size
=======================================

The first synthesis of the partition set ``FIR_TAPS``. The RTL of commit
f4d16da was synthesized at the slow corner with a clock of 7.518 ns and 225 ps
of setup uncertainty, once for each tap count, with only the clock in the
constraints. The results are given in the following table.

==========  ======  =========  =====================  ==================
FIR_TAPS    Cells   Registers  Area (um2, with SRAM)  Estimated slack
==========  ======  =========  =====================  ==================
2           9,465   1,216      418,290                +0.11 ns
4           12,174  1,409      452,494                +0.06 ns
6           15,043  1,601      487,401                +0.16 ns
==========  ======  =========  =====================  ==================

Six taps come nearest to the planned 17,000 cells, so ``FIR_TAPS`` is 6. The
count stays 12% under the plan with the parameter at its largest accepted
value. No function was added or cut to close the gap. The logic area is about
208,000 um2 against the 300,000 um2 that first sized the partition core, so
the core and the input corridor come out smaller than in the first estimate.

The slack figures are the synthesis estimate, which trades spare time for
area. At a 6.0 ns clock the same RTL still met with 12,494 cells (4 taps) and
15,353 cells (6 taps), so about 1.5 ns remain for scan flops, derates and the
clock tree. The worst path runs from the vector select register through the
row multiplexer into a 12 x 10 multiplier.

The top's own logic was synthesized with the partitions as black boxes at
commit 546b808. It came to 4,616 cells (1,910 registers, 26 clock gates)
against the estimate of 10,000, with the register-keep policy of the
synthesis script. Four partitions and the top therefore give about 64,800
cells at synthesis against the planned 78,000.
