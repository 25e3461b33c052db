==================================================================
026: Release 2.2, the spare-cell mapping and the ECO routes
==================================================================

Release 2.2 adds CTRL.FALLING and ID revision 3 in the metal layers of
release 2.1's top alone (specification, section 13). These runs decided the
mapping of the change onto the top's spare cells and the ECO route. They
were made on the mainline between commits 3b3d369 and 01bd434, on release
2.1's routed layouts of the clean run of 2f62b0b (run 024), with 4 threads
for the ECO stage and 4 to 6 sign-off jobs. Slack is from the sign-off
command's timing alone, functional mode at 150 MHz, slow corner, unless a
row says otherwise.

The difference
==============

``make eco-synth`` synthesizes the patched RTL with the release's script
(4,657 cells against release 2.1's 4,669). ``eco/spare_map.py`` compares the
two netlists register by register, on 12,288 random patterns and
exhaustively where a cone reads at most 24 sources. The change gives one new
register, 69 changed register inputs and 4 changed outputs. The outputs are
scan outputs 16 to 19, which the layout adds, and are left to the scan
checks. The synthesizer's own patch of the same difference, built as in
release 1.2's ECO from the new netlist's gates wherever no release net
computes the same function, needs 291 new gates, since every register behind
the edge detector changes. The spare mapping needs 12 cells.

The mapping of the final run is given in the following table, from
``build/eco/vgm_top/spare_map.txt``. The distance is from the spare to the
farthest cell that it connects.

=======================  =========  ==================================================
Spare                    Distance   Function and nets
=======================  =========  ==================================================
``top_spare_g02_flop``   306 um     register ``u_regs.falling``: CLK
                                    ``clknet_leaf_62_clk_core``, RESET_B on the
                                    tie-high ``net2425``, D from the mux
``top_spare_g02_mux2``   614 um     S ``_03185_`` (CTRL's hold term), A0 ``net4239``
                                    (write data bit 3 with the reset), A1 FALLING
``top_spare_g02_buf``    11 um      FALLING to its four loads, 570 um of net
``top_spare_g02_xor2``   340 um     ``u_sequencer.trigger_last`` XOR FALLING, into
                                    ``_03340_``
``top_spare_g01_xor2``   557 um     ``u_sequencer.trigger_sample`` XOR FALLING
``top_spare_g01_buf``    6 um       that XOR into ``_03339_``, 388 um of net
``top_spare_g02_nand2``  347 um     read data bit 3: ``_00950_`` or (FALLING and not
``top_spare_g02_nor2``   373 um     (not (``_00654_`` and ``_00795_``) or
``top_spare_g02_aoi21``  579 um     ``access_address[0]``)), at ``remap9253``/C1
``top_spare_g02_inv``    763 um
``top_spare_g01_nor2``   699 um     read data bit 4: ``_00974_`` or ``_00836_``, at
``top_spare_g01_inv``    540 um     ``remap9332``/C1
=======================  =========  ==================================================

The patched netlist then equals the new netlist at every register, clock
gate and macro input and output, the scan outputs aside.

Attempts
========

Each attempt was mapped, routed by the ECO stage and timed by the sign-off
command, as in the following table. Every route ended with 0 router
violations and 0 antenna violations, and no cell changed.

=======  ==========================================  =============  ===========================
Attempt  Mapping                                     Setup          Cause
=======  ==========================================  =============  ===========================
1        read-back terms at the fewest logic         -0.450 ns,     the bit 4 term on the
         levels, no fanout limit, FALLING on ARM's   fanout 9       broadcast return select,
         clock leaf (``clknet_leaf_53_clk_core``)                   inverter of drive 1 over
                                                                    600 um; ``_03580_`` took
                                                                    a 9th load
2        terms with the most arrival margin in the   -0.205 ns      FALLING's flop drove
         release's timing, fanout at most 8                         146 fF at 0.93 ns of slew
                                                                    into an XOR 560 um away,
                                                                    into the IGNORED adder
3        as 2, with the group's buffer on long nets  +0.086 ns      read data bits 3 and 4
         of spares of drive 1
4        review fixes (nearest clock leaf and        -0.055 ns      the bit 3 term on the
         tie-high, equal nets nearest the flop),                    decode net ``_00654_``
         terms weighing the detour through the                      (nor2_1), 81 fF and 1.05
         group and the wire each input takes                        ns of slew to read data
                                                                    bit 10
5        as 4, wire weighed 2.5 times, terms of up   -0.414 ns      16 spares, the terms
         to three ANDed nets                                        spread to groups 0 and 4,
                                                                    nets up to 1,572 um
6        as 3, with the review fixes of 4            +0.059 ns      read data bit 4; taken
=======  ==========================================  =============  ===========================

The layout tool's timer reads the decode nets' slack about 0.4 ns higher
than the sign-off command, so the estimates of attempts 4 and 5 took loads
on nets that could not carry them. Attempt 6 keeps the terms at the
waveform read mux, where the review proposed the control-register branch
(design review, finding 38). It was routed again with 8 threads, as ``make
signoff`` does, and gave the same layout.

Review and testbench
====================

The review of the change and the plan (design review, section 4) found
FALLING's clock leaf and tie cell 300 um away, which attempt 6 corrects, the
margin taken by the read-back terms, which stands, and FALLING off the
chains, which the release specifies. The testbench's checks (specification,
section 13.5) were written from the interface specification by an author of
no RTL, and each was seen to fail on a copy of the patched RTL broken for it.
With the checks in the playback and swap runs, so that the bench keeps the
limit of 12 runs, the 10 broken copies failed as in the following table.

=======================================  ======================
Break                                    Runs that fail, of 12
=======================================  ======================
FALLING ignored, every edge rising       2
edge selected inverted                   12
trigger inverted before its sample       2
FALLING cleared by the AXI4-Lite reset   2
byte strobe 0 ignored for FALLING        2
ID revision 2                            10
new FALLING applied one edge late        2
CTRL read without bit 3                  3
FALLING kept through the core reset      3
IGNORED counting both kinds of edge      4
=======================================  ======================

Sign-off of attempt 6 at 150 MHz
================================

A whole run of ``signoff/vgm_top_eco_150.toml`` on attempt 6 passed 29
checks, DRC and LVS among them. Power and IR failed on a configuration
fault, since release 2.2's bench runs carry the patched cases' folder in
their names, so each top configuration now names its power workload. The
record check failed, as it must before the first run with ``--record``. A
run of parasitics, power, IR, slack and clocks then passed. The figures are
given in the following table.

=====================================  ====================  ===================
Figure                                 Release 2.1, run 024  Attempt 6
=====================================  ====================  ===================
Setup / hold                           +0.151 / +0.111 ns    +0.059 / +0.111 ns
Cells added, removed, moved, resized   \-                    0, 0, 0, 0
Nets rerouted (sign-off count)         \-                    27
Virus power                            115.0 mW              115 mW
Mutants caught, all / control          93.3% / 100%          93.3% / 100%
Flat setup / hold at 150 MHz           +0.182 / +0.023 ns    +0.058 / +0.023 ns
Flat IR drop, worst rail (1.25 x)      5.58 mV (0.465%)      5.58 mV (0.465%)
=====================================  ====================  ===================

Release 2.1's setup of +0.151 ns is a scan capture path of the reset. In
functional mode its worst path had +0.567 ns (design review, finding 38),
against +0.059 ns here. ``make check-masks`` found Metal2 to Metal5 and Via1
to Via4 changed, and no other layer, in 7.2 s. The new register is clocked
10 ps after ARM at the slow corner, and its worst hold slack is +0.322 ns
in the layout tool's timer with the functional constraints.
