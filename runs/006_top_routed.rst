====================================
006: Top level routed and signed off
====================================

The top level was taken from placement through the clock trees, routing, an
ECO stage and finish to GDS with ``make final-vgm_top`` at commit dbb3566,
against the routed partition's views of run 004. The stage figures of the
layout tool are given in the following table (slacks in ns, slow / fast).

============================  ================  ================  ==========================
Stage                         Setup WNS         Hold WNS          Note
============================  ================  ================  ==========================
placed                        +0.785            \-                ideal clocks
tree, before repair           +0.125 / +3.03    -0.408 / -0.497
clock stage                   +0.120 / +1.82    +0.087 / +0.009   about 390 hold buffers
global route, before repair   -0.226 / +2.48    +0.112 / -0.085   27 gcell edges over the
                                                                  adjusted capacity
global route, repaired        +0.733 / +2.46    +0.303 / +0.100
detailed route                +0.161 / +2.80    +0.207 / +0.085   0 violations, 0 antennas
ECO, final                    +0.636 / +2.79    +0.086 / +0.021   0 violations, 0 antennas
============================  ================  ================  ==========================

The core trunk reaches the four partition clock pins at 0.961, 0.962, 0.956
and 0.946 ns at slow, so the near partitions match the far ones within 16 ps.
The top's own registers see 1.996 to 2.455 ns. With the partition's own
insertion of 1.045 to 1.395 ns, the skew over all registers is about 0.47 ns
by that estimate. No flat measurement has been made yet.

The first whole sign-off run failed on the items in the following table. The
pending rows of the unrouted top, under which nothing failed any more, were
removed.

===============================  ==============================  =============================================
Failing item                     Figure                          Cause and fix
===============================  ==============================  =============================================
output hold, ``s_axi_*``         -0.099 (slow) to -0.368 ns      the 0.5 ns phase window of ``axi_aclk`` is
                                 (fast), 40 of 131 endpoints     no common path at sign-off; two delay cells
                                                                 now stand ahead of each AXI4-Lite output
setup, capture, slow             -0.287 ns, ``rst_core_n`` to    buffer chains from setup repair with 0.9 to
                                 ``u_bcast3.cfg_addr[0]``        1.25 ns slew; long-net buffers upsized
structure                        ``s_axi_bresp[0]``,             as the interface specification states;
                                 ``s_axi_rresp[0]`` constant,    listed as allowed with that reason
                                 address bits 1 and 0 unread
port buffers                     52 DAC ports                    35 now buffered; 17 left (see below)
levels                           partition run said FAIL         it failed only on its stale record row
===============================  ==============================  =============================================

A rerun of every layout, timing, logic and deck group on the final layout
passed 22 checks, with setup +0.292 ns, hold +0.009 ns at fast, IR drop
0.30% against the top's limit of 0.64%, and 48.1 mW at the virus window.
The open items are the port buffers of 17 DAC ports (``dac0_data[1]``,
``[6]``, ``[11]``, ``dac3_data[0]`` to ``[6]`` and ``[10]`` to ``[15]``,
``dac3_gate``) and the record. The 20 um between the partitions and the south
edge have no rows, so a buffer landed about 1 mm away, overloaded
``u_part3``'s pins and was taken back. Rows along the south edge are the fix.
The kit's extra DRC rules passed on the first layout and were not run on the
final one. No whole run has been made on the final layout.
