==================================================================
032: Testbench of release 3.0 on both tops
==================================================================

The testbench was extended from the interface specification by an author
of none of the RTL, and runs on both tops: the derivative's design file sets
``VGM_W512``, which selects ``vgm_top_w512`` as the design. Release 2.2's
checks, which ran inside the playback and swap runs with ``+falling``, stay
in every design file. No check was dropped or loosened. One changed with the
specification: 0x05014 is SIZE on both tops now, so the random run's list of
unmapped words takes 0x05018 in its place.

Checks
======

The number of checks of each run, before (release 2.2's bench) and after,
is given in the following table.

=====================  ======  ==============  ==================
Run                    Before  After, vgm_top  After, vgm_top_w512
=====================  ======  ==============  ==================
workload               1       2               2
playback +falling      12      12              15 (+ninth)
swap +falling          12      12              15 (+ninth)
first_set              2       2               2
gain                   12      12              12
fir_settle             3       3               3
axi_owners             2       3               3
reset_core             4       5               6
reset_axi              2       2               3
reset_both             2       2               2
trigger                15      15              15
random                 7       8               9
Total                  75      78              87
=====================  ======  ==============  ==================

The new checks are these:

- ``workload_latency`` times each sample from its word's read at the
  waveform SRAMs' pins, requires 16 cycles, and checks each read address
  against the word the run plays (interface specification, section 4.2).
- ``owners_wave_phases`` reads the waveform memory in every cycle of the
  reader's 8, on both sides of word 256 (255 and 0 on ``vgm_top``), and
  checks the played samples against the model (section 4.4).
- ``case_ninth``, ``ninth_move`` and ``ninth_strobes`` cover the ninth bits:
  the generated case ``ninth_w512`` (segments across word 255, past 511, of
  256, 257, 511 and 512 words, EXT from reset, during a run and under each
  strobe, SET-only writes, a write without EXT, read-back), an entry moved
  back and forth across word 256 during a run, and random strobes.
- ``ninth_core_reset`` and ``ninth_axi_reset`` put a reset at each cycle of
  an entry write with ninth bits: the entry changes whole or not at all, and
  EXT reads 0 afterwards.
- ``register_size`` reads SIZE on both tops, and every case reads SIZE as
  its second operation, so a case run on the wrong top fails at once.
- ``test_mode_reset`` checks that with ``test_mode`` high the released reset
  leaves the outputs running and an asserted reset clears them.

The runs take 11.4 s on ``vgm_top`` and 13.8 s on ``vgm_top_w512`` in all.

Latency at the SRAM pins
========================

The sign-off command refuses a ``bind`` into the SRAM macro as reaching
inside the design. The bench therefore has its own models of the two 64-bit
macros (``tb/models``), each the kit's SRAM function unchanged plus a log of
every edge at which the macro is enabled for a read, kept in a package of
the bench. The sign-off configurations name them under ``[[macro]] model``.
Without them the workload run fails by design ("0 waveform SRAMs log their
reads"). A word's read is the edge at which all six waveform SRAMs take the
same address.

On a copy of the RTL with one more register in the broadcast stage, the
workload run of each top printed ``FIGURE latency_cycles 17`` and failed
(``ERROR latency at edge 57767: latency 17 cycles``). Release 2.2's bench on
the same copy had reported 16 and passed, since it counted from the first
sample. The copy is now a committed case, ``make bench-latency-cases``
(patch ``tests/cases/latency/extra_stage.patch``), which runs in CI.

Mutants and coverage
====================

Development runs with ``--only design,bench,mutants,coverage`` gave the
figures of the following table. The sign-off figures of run 033 stand in
the README.

=========================  =======================  =======================
Figure                     vgm_top                  vgm_top_w512
=========================  =======================  =======================
Mutants, all / control     28 of 30 / 20 of 20      29 of 30 / 20 of 20
Lines / branches           100% / 100%              100% / 100%
=========================  =======================  =======================

Mutant 12 of the derivative's draw (the ``test_mode`` reset bypass)
survived the first run. ``test_mode_reset`` was added and catches it. The
survivors are mutants 19 and 30 of ``vgm_top``, the same two as in releases
1.2 to 2.2, and mutant 32 of ``vgm_top_w512``, an extra coefficient preload
after the last segment of a run, which loads the set that is already
shadowed and is never swapped in during that run. No port was found that
shows any of them.

A copy of the RTL whose sequencer takes START[8] from the table's read
data instead of the fetched entry (``tests/cases/ninth/split_ninth.patch``)
passed every ninth-bit run, because no run read the table between a fetch
and its issue, where the two differ. The check ``ninth_table_reads`` was
added to the derivative's ninth-bit runs after run 033 (commit 97c932d):
during playback it reads entries and their ninth bits back to back, at
every edge from 1 to 16 before the due entry's first word read, choosing
entries whose START[8] differs from the waiting entry's, and checks the
played samples and the word addresses at the SRAMs. On the copy it failed
with 30 errors in each ninth-bit run (played word 258 where word 2 was
due), and ``make bench-ninth-cases``, in CI, now requires that failure. On
the RTL both tops pass, the derivative's runs taking 18.2 s in all in
Verilator. A development run of the derivative's function checks
(``--only lock,design,bench,mutants,coverage``) gave the figures of run 033
again: mutants 29 of 30 and 20 of 20, lines and branches 100%.

Not checked: ``ninth_move`` alone has not been seen to fail on a faulty
copy, and only one seed of the table reads was run.
