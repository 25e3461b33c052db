=====================================================================
039: First clean run of release 3.1, failed on electrical and antenna
=====================================================================

``make signoff`` ran from a fresh clone of commit f69f29e, with an empty
build folder, an empty home folder and 8 threads, beside the deck probes of
the development layouts. The partition passed both grades (its DEF equal to
run 033's), and the layouts of both tops equalled those of run 037, but
every top's sign-off failed::

    PASS signoff_vgm_part_150 (570 s)
    PASS signoff_vgm_part_133 (671 s)
    FAIL signoff_vgm_top_150 (599 s)
    FAIL signoff_vgm_top_133 (538 s)
    FAIL signoff_vgm_top_w512 (653 s)

    SIGNOFF FAIL vgm_top_150 (not signed off): 29 passed; failed: electrical
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_0__f_clk_core/X 9 (at most 8)
    SIGNOFF FAIL vgm_top_w512 (not signed off): 28 passed; failed: antenna, electrical
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_1_0_clk_core/X 9 (at most 8)
    fail nets: 1 nets break an antenna rule: net3537 on Metal2 at u_top.u_sequencer.g_table.u_table.u_macro/A_ADDR[2] (ratio 296.53, at most 200.00)

The ``--only`` runs of run 037 had left the electrical and antenna checks
out. The fanout came from the SRAM clock taps. Each SRAM's clock buffer is
fed from the deepest tree net that leads the registers' mean arrival by
the planned lead, and the step moves a tap further up where its own buffer
and wire take more than allowed for. On the trees built for skew alone,
five of ``vgm_top``'s taps and the table's landed on one net that already
drove three loads. The step now passes a net that drives 8 loads for the
one above it, in both places where it picks a net, and so does the
derivative's step that moves taps up after repair (commit 97d1a5b). The
partition's taps met no full net, so its DEF is unchanged.

The antenna fault lay on the derivative's layout of this run, which the
fix changes. On the layout after the fix, ``--only`` runs of the
derivative passed placement, antenna, parasitics, electrical, slack,
clocks and power (setup +0.160 ns, hold +0.110 ns), and of ``vgm_top`` at
150 MHz placement, parasitics, electrical, slack, power, clocks, antenna
and routing (setup +0.096 ns, hold +0.114 ns). The release run was then
made again from commit 97d1a5b (run 040). The own checks, the release bars
and the hand-off of this run were stopped and not used.
