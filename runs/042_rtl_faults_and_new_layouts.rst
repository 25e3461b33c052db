==================================================================
042: Three RTL faults mended, both tops laid out again
==================================================================

Release 3.1's RTL had three faults at the AXI4-Lite slave and in IGNORED,
each seen at the ports of both tops. A write or read whose VALIDs the
master withdrew in reset before its handshake was still carried out,
because the slave loaded the payload and raised its request on the edge
after the readies rose without looking at the VALIDs. A clear of IGNORED
added the ignored request of the cycle before edge W, which came from a
trigger edge at W-1, after the clear. The slave gated its readies with the
core domain's synchronized reset, which fell only on the edge before the
reset acted, so a handshake could come one core edge after the core
registers were cleared. This run mended all three, added tests for them,
laid out both tops again on the partition of release 3.1 and worked on
what the new layouts showed. Layouts were built with 8 threads and signed
off in full at every grade, the release bars left to run 043.

RTL and testbench
=================

The slave takes a transfer only on an edge at which its VALIDs and READY
are high (commit 969de72). IGNORED is cleared without the request of the
cycle before edge W. The core reset passes a third synchronizer stage
(``u_core_reset_late``), and the slave sees it after the second stage and,
on release, after the third, so it stops accepting one core edge before
the core registers clear. The reset now acts from the fourth ``clk_core``
edge after ``rst_core_n`` falls and the core leaves reset on the fourth
edge after it rises. Synthesis of ``vgm_top`` gave 4,654 cells against
4,728.

The testbench gained seven checks, run with ``+handover`` after the
playback and swap runs, which set ``axi_aclk`` 0 and 0.5 ns after
``clk_core`` (commits 7e8c6d3 and e4951bf). The AXI4-Lite monitor is
locked and stays as it was. On release 3.1's RTL the bench failed the
four runs that carry the checks, 20 of 24 passing::

    CHECK withdrawn_write FAIL: 2 errors
    CHECK withdrawn_start FAIL: 119 errors
    CHECK withdrawn_entry FAIL: 2 errors
    CHECK withdrawn_read ok
    CHECK ignored_clear_edge FAIL: 2 errors
    CHECK core_reset_acting_edge FAIL: 36 errors
    CHECK core_reset_ready FAIL: 4 errors
    CHECK core_reset_outcome FAIL: 6 errors

With the mends all 24 runs pass. Each check also failed with only its own
fault left in. ``withdrawn_read`` cannot fail on the old RTL, since a
withdrawn read that the core carries out changes nothing that the ports
show, so the read side of the first fault has no test that sees it.

First layouts
=============

With release 3.1's flow the new RTL gave the figures in the first row of
the following table. ``vgm_top`` failed its cell-area goal of 233,912 um2.

===================================  =========  =========  =========  =========
Layout                               Setup 150  Hold       Cell area  Virus
                                     (ns)       (ns)       (um2)      power (mW)
===================================  =========  =========  =========  =========
``vgm_top``, release 3.1's flow      +0.086     +0.070     235,050    114.60
``vgm_top``, recovery after routing  +0.117     +0.068     225,294    114.18
``w512``, release 3.1's flow         +0.247     +0.113     238,180    \-
``w512``, recovery after routing     +0.342     +0.113     225,401    103.71
===================================  =========  =========  =========  =========

(The derivative's setup is at 133 MHz. Its first sign-off stopped on the
partition's 133 MHz run, which had not been made, so it gave no power.)

A layout of release 3.1's RTL with the same flow and partition, built
beside it, showed where the area went. The new layout had 1,116 hold
buffers against 939 (+1,738 um2), its repair buffers were sized up by
1,007 um2 at the same count, and its output buffers by 363 um2. The hold
buffers lay on scan hops into ``u_wave_reader.word`` (264 against 214) and
on the D pins of ``u_regs.response_rdata`` (44 against 4) and
``u_regs.access_wdata`` (96 against 66), where the new tree's skew fell
otherwise. The cells are the repair's, not the RTL's.

The second round of edits on the routed layout now also sizes down every
cell with more than the recovery margin (0.3 ns) of setup slack, as the
global-route stage does (commit 303db83). It took 9,898 um2 of buffers off
``vgm_top`` and 12,806 um2 off the derivative, and both tops' setup rose.

Antenna round
=============

On the recovered ``vgm_top`` the sign-off antenna check failed once::

    fail nets: 1 nets break an antenna rule: net3415 on Metal2 at
    u_sequencer.g_table.u_table.u_macro/A_ADDR[2] (ratio 208.14, at most 200.00)

It is the pin of run 039's fault on the derivative. The net climbs 205 um
of Metal2 from the pin along the SRAM before it turns to Metal3. The
router's checker found no violation, because the SRAM's view gives the
pin's gate area on Metal3 alone, and it checks the net from Metal3 up. A
third round of edits, ``5_eco_antenna``, now lists the gate pins over a
ratio with the open OpenROAD's checker on the routed layout, and the final
stage needs the list after the round to be empty. A diode beside the pin
left the ratio at 209.12, because the router joined the diode to the net
on Metal3, and the round failed on its own list. A buffer beside the pin
cleared it (0 pins), leaving the long wire on the buffer's input, which the
router's checker covers. On the derivative the list was empty.

Timing correlation
==================

The written differences now name a start point, which must match the start
of every path that an item compares (commit 5bb5013). The broadcast-stage
entries accept only paths from ``rst_core_n``, at slow up to 0.34 ns and at
fast up to 0.141 ns. On the new layouts the correlation failed on three
items of ``vgm_top`` and one of the derivative, each traced to its path:

- slow setup at ``u_regs.response_rdata[8]``: sign-off +0.276 ns, the flow
  +0.154 ns. Every cell of the 21-cell read-back path is 1% to 3% slower
  in the flow, where buffers of size 1 drive 40 to 80 fF with 0.3 to
  0.5 ns edges.
- slow hold at ``u_bcast2.vec_data[92]/SCD``: sign-off +0.352 ns, the flow
  +0.460 ns. The launch clock passes ``clkbuf_leaf_4_clk_core``, which the
  flow times 0.062 ns slower, and the capture clock does not.
- fast setup at the derivative's ``dac2_data[0]``: the flow 0.130 ns
  pessimistic, the written cause of the DAC entry.

All three are written down with these causes (commit 1b3e50c). The
correlation then passed: ``vgm_top`` 81 PASS and 3 EXPLAINED of 84 at
both grades, the broadcast entries unused, and the derivative 76 PASS and
8 EXPLAINED, its slow broadcast entry taking
``u_top.u_bcast3.vec_data[9]`` (+0.152 ns, capture) and its fast one unused.

Other figures
=============

Global routing leaves 8 gcell edges over capacity on ``vgm_top`` (7 at the
mouths of the SRAM pin channels, 1 in the north strip) and 13 on the
derivative (10 at the channel mouths, 3 in the strip), against at most 5.
The mutant draws changed with the RTL. ``vgm_top`` catches 28 of 30, with
mutants 20 (``u_part1.u_cfg.write`` stuck at 0 in the coefficient store's
read enable) and 30 (the return to idle of ``u_regs.response_busy``)
surviving, which were not examined further. The derivative catches all 30.
Control mutants are caught in full on both tops.
