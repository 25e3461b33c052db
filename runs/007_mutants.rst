==========================
007: Mutants of the RTL
==========================

The first mutant check of the passing testbench (``signoff run
signoff/vgm_top.toml --only lock,design,bench,mutants``, testbench of commit
ba11cdc) caught 25 of 30 mutants over all modules, one short of the bar, and
17 of 20 in control logic. Each survivor was answered with a better test where
the ports can show it, and the design and the draw were left as they were.
The testbench of commit 71de1fa then caught 28 of 30 and 18 of 20, and both
draws passed. The survivors are given in the following table.

=======  ===============================================  =======================================================
Mutant   Change                                           Outcome
=======  ===============================================  =======================================================
3        the shadow registers load on every cycle out     caught (``axi_owners``): a coefficient read of another
         of reset                                         set between a preload and its swap
9        reset value of a gate value register 0x0200      caught (``reset_core``): a tap write as the first
                                                          access after a core reset shows it
15       a configuration access granted in a preload      caught (``axi_owners``): coefficient traffic during
         cycle                                            one-word segments in both vector phases
112      one FIR history register loses its reset         caught (``reset_core``): the value from before a reset
                                                          stays in the delay line
17       the configuration read register also loads on    survives: the extra pulse is seen only at the
         writes                                           partition's own port, two cycles after the top has
                                                          finished with the access
27       the core-side busy flag never set                survives: it matters only after an AXI4-Lite reset
                                                          shorter than the specified minimum length
91, 92   STOP ignored at the word issue                   survive: the extra word is read within the two cycles
                                                          that the interface specification allows after the
                                                          write is taken, because the specification places that
                                                          edge only between handshake and response
=======  ===============================================  =======================================================

Stating the edge at which the core domain takes a write exactly would let a
test separate mutants 91 and 92. That was done later (run 011).
