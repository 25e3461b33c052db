==================================================
012: Mutant survivors and the final sign-off runs
==================================================

The whole runs of 008 left survivors in both draws, listed in the following
table with what followed. The testbench of commit 75b2902 answers those that
the ports can show. The RTL and the draw were left as they were.

=======  =========  ==============================================  ==================================================
Mutant   Draw       Change                                          Outcome
=======  =========  ==============================================  ==================================================
90       partition  a tap register of gate 1 reloads whenever       caught (``reset_core``): the partition keeps the
                    the held address and strobe point at it         last access's address, data and strobes through a
                                                                    reset, so a tap written just before a reset read
                                                                    back 0x9C00 where 0x4000 is right
91, 92   top        STOP ignored at the word issue                  caught (``trigger``): the interface specification
                                                                    now states that a control write is taken on the
                                                                    second ``clk_core`` edge after its handshake
                                                                    edge, and the run expects exactly the words read
                                                                    up to 2 cycles after it
2        partition  bank 1's read register of the coefficient       survives: its value is used only on the edge
                    store loads every cycle                         after a bank 1 read, which loads the same value
                                                                    either way
94       partition  one FIR history register keeps its value        survives: only tap 3 reads it, and the reset has
                    through a reset                                 already set that tap to 0; it clears on the
                                                                    first edge after the release
102      partition  the input vector register loads every cycle     survives: the top changes ``vec_data`` only with
                                                                    ``vec_valid`` or in reset, so no port of the top
                                                                    shows it
17, 27   top        as in run 007                                   survive, as in run 007
=======  =========  ==============================================  ==================================================

The edge was measured in simulation over about 560 control writes at clock
offsets of 0, 0.25 and 0.5 ns, and it was the same in each. The added checks
lengthen the simulation by 0.5% (359,577 to 361,473 edges).

Final runs
==========

Both levels were signed off again on the testbench of commit 75b2902, on the
layouts of run 008, partition first, each with ``--record`` and ``-j 8``.
They ended as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 521 s
   SIGNOFF PASS vgm_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 926 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant figures are given in the following table. Every other figure
equals run 008, and ``make flat-timing`` and ``make flat-ir`` gave the
figures of run 009 again on these runs' outputs.

==============================  ====================  ====================
Draw                            Run 008               This run
==============================  ====================  ====================
partition, all                  29 of 30              29 of 30
partition, control              17 of 20              18 of 20
top, all                        28 of 30              28 of 30
top, control                    18 of 20              20 of 20
==============================  ====================  ====================

Checks beyond the sign-off runs
===============================

Two checks were run once on the final top GDS, outside ``make signoff``.
The deck check alone with the kit's extra rules, from a copy of the top's
configuration with ``extra_rules = true`` (``--only drc``), passed its 3
items in 2,251 s. The kit's antenna deck, changed so that no diode counts as
protection, as the sign-off command's notes describe for nets that cross a
partition's edge, reported no marker on the merged top GDS in 17 minutes.
Metal density was checked by neither level's run nor by these.
