==========================================
009: Flat timing, skew and IR drop
==========================================

The project's flat checks were run on the signed-off layouts of run 008
(commit 646b35d), with ``make flat-timing``, ``make flat-ir`` and the final
floorplan, scan and reset checks. Every one passed. Each check was also run
on its bad inputs (``make flat-timing-cases``, ``make flat-ir-cases``,
``check-floorplan-cases-vgm_part``, ``check-floorplan-cases-vgm_top``) and
failed on each as it must.

Flat timing and skew
====================

Each session reads one corner's views, both levels' signed-off netlists and
parasitics (the partition's once for each copy) and one mode's constraints,
with 5% OCV. The figures are given in the following table (ns).

=======  =======  ============  ===========  ===================  ================
Mode     Corner   Setup WNS     Hold WNS     Skew, partitions     Skew, all
=======  =======  ============  ===========  ===================  ================
func     slow     +0.583        +0.336       0.331                0.669
func     typ      +2.713        +0.194       0.240                0.389
func     fast     +2.968        +0.071       0.193                0.240
shift    slow     +16.717       +0.336       \-                   \-
shift    typ      +19.257       +0.194       \-                   \-
shift    fast     +20.671       +0.071       \-                   \-
capture  slow     +0.583        +0.336       \-                   \-
capture  typ      +2.713        +0.194       \-                   \-
capture  fast     +2.968        +0.071       \-                   \-
=======  =======  ============  ===========  ===================  ================

The specification's limit of 0.6 ns applies to the registers of the four
partitions, whose spread is 0.331 ns at slow, from
``u_part2/u_fir.history[5][14]`` at 2.089 ns to
``u_part1/u_coef_store.shadow[96]`` at 2.420 ns. With the top's own
registers the spread is 0.669 ns, the latest being the partition reset stage
``u_bcast2.u_part_reset.stage`` at 2.758 ns. That figure has no limit of its
own, and every path between the levels meets setup and hold above.

Flat IR drop
============

The partition's layout is merged into each copy's place, 326,660 components
in all, and each rail is solved from its five taps. Each copy draws the
partition run's instance powers, so the four copies are equal. At 1.25 times
the virus power (128.7 mW, 107.3 mA) the worst drops are given in the
following table.

=========  ==========  ==========  ===========================================
Rail       Worst       Of 1.2 V    Place
=========  ==========  ==========  ===========================================
VDD        5.64 mV     0.470%      ``clkbuf_12_4__f_clk_core``, north strip
                                   at x = 5,482 um
VSS        5.71 mV     0.475%      the same buffer
=========  ==========  ==========  ===========================================

The worst instance inside a partition drops 3.47 mV (``u_part3``), of which
up to 3.01 mV is the drop at its TopMetal1 pins. The limit is 2% (24 mV).

At the top run's own load, without the factor, the flat solve gives
4.51 mV on VDD where the top's own sign-off gives 4.14 mV at the same
instance, because the partitions' currents now flow through their own grids.

Not checked
===========

Flat output hold is not judged by this timer, which counts the source
latency window of ``axi_aclk`` as common clock path (specification,
section 11). The sign-off runs of run 008 judge it.
