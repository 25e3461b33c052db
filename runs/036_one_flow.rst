==================================================================
036: One flow for both tops
==================================================================

Release 3.0's derivative ran copies of eight of ``vgm_top``'s stage
scripts (global placement, scan stitch, repair, detailed placement, clock
tree, global route, detailed route, ECO route and finish) and a stage
setup of its own, each with two to ten lines changed. Commit 008f191 removes
the copies. The derivative now runs ``vgm_top``'s stage scripts, which load
the settings of the top that ``FLOW_BLOCK`` names and, where that top has
one, its steps file. The derivative keeps its floorplan, settings, grid
edits, read-path procedures and SRAM clock settings, and its steps file
``flow/vgm_top_w512/steps.tcl`` holds what it adds to the stages as
``design_step`` procedures, called at five points: after the constraints
are read (the SRAM clock lead in the placement stages), when the tree
stands, after repair at the tree stage (the SRAM clock taps moved up), in
the placement report and in each later stage's report (the read path and
the slew at the SRAM clock pins). ``vgm_top`` has no steps file, so the
calls do nothing there.

Before any constraint changed, both tops were rebuilt from their
floorplans with the merged scripts, with 8 threads, on the build of run
035, whose layouts equal run 033's. The final DEFs of both came out
byte-identical to run 033's, every stage of each was run again, and the
derivative's logs carry the same read-path and SRAM clock lines as
before::

    read path: final slow setup 0.216 ns, u_top.u_wave_reader.g_bank\[4\]... to u_top.u_regs.g_bank_capture[4].rdata[39]
    sram clocks: final slow lead at least 0.735 ns, slew at most 0.102 ns (limit 0.190)

The following table gives what was compared.

=====================  ======================  ==========================
Design                 Stages run again        Final DEF against run 033
=====================  ======================  ==========================
``vgm_top``            3_1_global to final     byte-identical
``vgm_top_w512``       3_1_global to final     byte-identical, every
                                               stage's DEF as well
=====================  ======================  ==========================

``make trial-route-vgm_top_w512`` ran on the merged scripts as well. A
run of it with 4 threads rebuilt the derivative's placement at that count,
so the derivative was built once more with 8 threads, again byte-identical
to run 033's. No sign-off was run on these layouts, since they are run 033's.
