==================================================================
035: Release 3.0 from a clean checkout, after the bench change
==================================================================

Commit 97c932d adds the table reads during the derivative's playback
(``ninth_table_reads``, run 032) to the testbench, after the release run of
commit 7c68ef9 (run 033). It changes no RTL, constraint, flow or limit.
``make signoff`` ran again from a fresh clone of 97c932d, with an empty
build folder, an empty home folder and 8 threads, beside the probes of run
033 and a CI run, so that the testbench of the release is the one signed
off. It took 5,579 s and ended as follows::

    PASS signoff_vgm_part_150 (668 s)
    PASS signoff_vgm_part_133 (714 s)
    PASS signoff_vgm_top_150 (609 s)
    PASS signoff_vgm_top_133 (607 s)
    PASS signoff_vgm_top_w512 (723 s)
    PASS release_vgm_part_150 (466 s)
    PASS release_vgm_top_150 (627 s)
    PASS release_vgm_top_w512 (771 s)
    ...
    FAIL spares (9 s)
    ...
    30 passed, 1 failed: spares

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included, and the sign-off record (``runs/signoff.csv``) came out
unchanged from run 033's: every recorded figure of the five configurations
is equal. The derivative's mutants stayed at 29 of 30 and 20 of 20, with
mutant 32 surviving. The one failed step is again the derivative's spare
reach inside the SRAM area, 1,343.5 um against 1,200 um, open in
``tb/pending``. The hand-off was not collected again, since the layouts,
the workload run and its activity are those of run 033.
