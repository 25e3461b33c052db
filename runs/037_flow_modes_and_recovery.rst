========================================================================
037: Flow timing by mode, overflow, recovery and the derivative's spares
========================================================================

Release 3.0's flow timed the tops with ``test_mode`` and ``scan_en`` free,
so its final slow setup of ``vgm_top`` read -0.286 ns on paths from
``test_mode`` (through the reset bypass selects) while sign-off read
+0.509 ns, and repair worked on paths that no mode times. This run changed
the flow's constraints, then worked on what the change showed: the
overflow in the north strip, a capture-mode path that fell on the routed
layout, the area and power goals and the derivative's spare reach. All
layouts were built with 8 threads on the build of run 035, the partition's
included. Sign-off was run with ``--only`` on the new layouts (parasitics,
slack, clocks, power), and the whole runs are those of runs 039 and 040.

Flow constraints
================

``constraints/vgm_top/flow.sdc`` now takes ``test_mode`` and ``scan_en``
off timing (``set_false_path -from``), with the reason written there: each
sign-off mode holds both by case analysis. Both stay free otherwise, so the
D and scan inputs of every scan flop and both inputs of each reset bypass
are still timed, and the shift paths keep their hold repair. The flow's
detailed placement checks that each named port exists, drives logic and
has no timed path (``flow_check_static_ports``), and ``make
check-static-ports-cases`` (in CI) sees the check fail on a copy of the
constraints that leaves both ports timed and on one that names a port the
design lacks.

The partition's constraints were tried with ``scan_en`` off timing as
well. Synthesis gave the same netlist, but the timing-driven global
placement took another course from its first timed iteration (TNS -65,244
against -66,312 ps at iteration 80), and no report of run 033 shows a
``scan_en`` path failing or repaired in the partition (its placed failing
paths are none). The rebuilt partition overflowed on 6 gcell edges against
5, with 1,646 buffers against 1,472. The partition keeps its constraints,
and its final DEF stays byte-identical to run 033's; its flow times
``scan_en`` paths that sign-off does not, none among its 20 worst.

``make timing-correlation`` now fails where the flow and sign-off disagree
(commit 6163870). Per corner and check, the worst slacks must lie within
0.1 ns, sign-off's ten worst endpoints must be within 0.1 ns in the flow,
and the flow's ten worst must be timed by sign-off from the same start
point, unless a written difference in ``flow/<level>/timing_differences.txt``
accepts the item. Timed with release 3.0's own constraints, release 3.0's
partition passes at both grades (82 PASS, 2 EXPLAINED of 84), and both tops
fail: on ``vgm_top`` the worst slow setup is -0.286 ns against +0.509 ns
and all ten of the flow's worst paths start at ``test_mode``, and on the
derivative the flow's worst endpoint is ``u_top.u_part1/scan_en``, which
sign-off does not time.

North strip
===========

With the new constraints ``vgm_top``'s global route left 60 gcell edges
over capacity, against 16, and the derivative's 11. Counting the nets that
cross a vertical cut through the strip showed the cause. At the input pins
of a near partition the bus to the outer partition and the near partition's
own nets from its broadcast stage meet, and about 330 nets fill the strip's
horizontal tracks there. 337 nets crossed at partition 2's pins in run 033
and 365 with the new constraints. Three attempts were made.

=====  =================================================  ===========  ==============  ====
Try    Change                                             ``vgm_top``  Derivative      Kept
=====  =================================================  ===========  ==============  ====
\-     new constraints, release 3.0's flow                60           11              \-
1      each broadcast band reaches from its pins toward   56           28 (4 threads)  no
       the centre region
2      Metal3 keeps its pin-access reserve over the rows  21           3               yes
       only (0.15 by layer, 0.41 more over each stack
       of rows, 0.85 x 0.59 = 0.50 as before)
3      Metal4 reserve 0.05 in place of 0.15               18           8               no
=====  =================================================  ===========  ==============  ====

Attempt 1 cleared partition 2's pins and filled partition 1's (343 to 352
nets crossing against 282 to 289). A first form of attempt 2 gave the
strip its own Metal3 value as a region adjustment, which the router takes
as a further reduction (213 edges). With the reserve held to the rows, the
strip is clear on both tops. ``vgm_top``'s remaining edges lie at the
mouths of the SRAM pin channels, where about 290 wires of two SRAMs leave
each 120 um channel (287 at the busiest), one track over on each edge.
Attempt 3 took three of them and added five on the derivative, so it was
not kept. With the recovery below, ``vgm_top`` starts detailed routing with
15 edges, 14 of them at the channel mouths, and the derivative with 4. The
miss stands in ``tb/pending``. Every level routes with no violation.

Capture-mode paths and the ECO
==============================

The first sign-off of the new ``vgm_top`` (``--only``) failed setup in
capture mode by 0.026 ns, from ``rst_core_n`` to
``u_axi_slave.s_axi_rvalid``. Its hold buffers (two ``dlygate4sd3_1``,
1.2 ns) are there because ``axi_aclk`` may arrive 0.5 ns late, and the
ECO's hold repair added two more ``buf_1`` on the extracted layout::

    fail setup/capture/slow_1p08V_125C: -0.025648 ns (at least 0), rst_core_n to u_axi_slave.s_axi_rvalid$_DFFE_PP_/D

Release 3.0's flow had sized this logic for the ``test_mode`` paths
through the same selects. The test-mode clear paths to the AXI4-Lite slave
and the far broadcast stages read about 0.4 ns better on the global routes
than once routed (+0.342 against -0.149 ns on this path, up to 1.1 ns on the
clear of ``u_bcast3``), since the estimates take the long wires at half
their resistance. Stronger buffers on long nets ahead of detailed routing
did not change that drop (-1.058 ns at 5_route), so the fix stays on the
routed layout: the ECO now sizes for setup after its hold repair (commit
277f988), and a second round (stage ``5_eco_setup``) sizes once more on the
layout that the first round extracted, whose rerouted nets it could only
estimate. The second round resized one cell and routed two nets again, and
took the flow's final slow setup from +0.036 to +0.128 ns.

Area and power
==============

Each top's sign-off configuration now carries goals that ``cell_area_um2``
and ``power_mw`` stay at or below release 3.0's at the same grade. Without
recovery ``vgm_top`` came out 1,002 um2 over (234,914 um2), and its own
virus power at 18.528 mW against 18.114 mW, because the tree builder, timing
the data paths, built a tree with 48 of the largest buffers against 37,
0.48 mW more clock power. Removing the phantom repairs saved little power,
since paths from ``test_mode`` never switch. Three changes were kept:

- After setup repair on the global routes, cells on paths with over 0.3 ns
  of setup slack are sized down for area and power.
- The trees of both tops are built for skew alone (``clock_tree_timing 0``),
  which took ``vgm_top``'s clock power from 3.79 to 3.52 mW.
- The second ECO round above, which restores the margin that sizing down
  took from the clear paths.

Recovery in the ECO as well (margin 0.15 ns) reached 217,156 um2 and 18.092
mW, and failed setup by 0.064 ns at ``u_bcast3.vec_data[82]``, and the
largest buffer left out of the tree failed by 0.150 ns in the flow, so
neither was kept. Holding the flow's slew to 0.6 ns, which would have
steepened the slow edges below, cost 15,600 um2 of buffers and was dropped.
The following table gives the sign-off figures of the ``--only`` runs on
the final layouts of this run. Run 039 rebuilt them from a clean checkout
and failed on a clock net of 9 loads that the ``--only`` runs had not
checked, and the figures of the release after that fix are run 040's.

=================================  ==============  ==============  ================  ================
Figure                             ``vgm_top``     ``vgm_top``     Derivative        Derivative
                                   3.0 (run 033)   this run        3.0 (run 033)     this run
=================================  ==============  ==============  ================  ================
Sign-off setup, slow               +0.509 ns       +0.145 ns       +0.236 ns         +0.276 ns
Sign-off hold                      +0.120 ns       +0.116 ns       +0.115 ns         +0.110 ns
Cell area                          233,912 um2     228,992 um2     256,101 um2       241,497 um2
Own virus power (SRAMs included)   18.114 mW       17.887 mW       19.284 mW         18.474 mW
Clock power                        3.310 mW        3.518 mW        3.203 mW          \-
Overflow at detailed routing       16 edges        15 edges        20 edges          4 edges
=================================  ==============  ==============  ================  ================

``vgm_top``'s setup margin falls from +0.509 to +0.145 ns. Its worst paths
are now the test-mode clear paths into the broadcast stages and the
AXI4-Lite slave, each read in capture mode from ``rst_core_n`` with its
1.5 ns budget. In release 3.0 the flow buffered and sized these for the
``test_mode`` paths through the same selects, which no mode times.

Flow against sign-off
=====================

On the final layouts, timed against the ``--only`` sign-off runs, the
correlation passes on ``vgm_top`` at 150 MHz (77 PASS, 7 EXPLAINED of 84)
and on the derivative (72 PASS, 12 EXPLAINED). Two differences are written
down with their paths. At the fast corner the DAC outputs read up to 0.12
ns worse in the flow, whose required time takes the early clock arrival at
the reference register of the output delay where sign-off takes the late
one. At slow, the test-mode clear reaches the broadcast stages over nets of
450 to 600 fF whose edges take 0.9 to 1.6 ns, and the register's setup time
or the next cell's delay there moves by up to 0.34 ns either way between
the two timers (``u_bcast0.vec_data[80]``: 1.04 ns at the D pin, flow +0.27
ns; the derivative's ``u_bcast0.vec_data[11]``: 1.60 ns, +0.33 ns, and
``u_bcast3.cfg_wdata[24]``: 0.88 ns into a buffer, -0.16 ns).

Flat timing of the new ``vgm_top`` at 150 MHz on the same parasitics gave
setup +0.182 ns, hold +0.037 ns (fast) and a core-clock skew of 0.403 ns
over the four partitions (limit 0.6 ns), all nine sessions passing.

Spare reach of the derivative
=============================

The wave reader takes three groups at sites found from the layout inside
the SRAM row: the south ends of the two 140 um channels beside the table,
in the fence farthest from the table, and the free area above the table,
each snapped to the nearest free bin by the search's own rules (commit
d69415f). The groups of ``vgm_top`` and the partition are placed as before,
and ``vgm_top``'s DEF was seen unchanged by it. On this run's final layout
the spare check passes all five items, with a reach of 989.7 um inside the
SRAM area (limit 1,200 um) and 1,491.7 um outside (limit 1,700 um). The
layout of the new constraints without the sites had failed both, 1,662.9
um inside and 1,741.9 um outside.

Not checked here
================

The whole sign-off runs, the 133 MHz grade of ``vgm_top``, IR drop, the
deck checks and the hand-off were left to runs 039 and 040. The electrical
and antenna checks were not among the ``--only`` runs, which let the
fault of run 039 through.
