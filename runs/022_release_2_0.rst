==================================================================
022: Release 2.0, the 150 MHz grade, from a clean checkout
==================================================================

Release 2.0 was built from a clean clone of commit b1fe0b5 with an empty
build folder and an empty HOME, with 8 threads, by ``make signoff``. It built
both levels at 150 MHz from the RTL to GDS, signed each off at 150 MHz and at
133 MHz with ``--record``, ran both 150 MHz configurations again with the
release bars, and ran the own checks. 19 of 19 steps passed in 3,682 s (61
minutes). ``make handoff`` and the bad-input cases of the own checks then ran
in the same clone.

A first clean run, of commit 2706fbd, passed 18 of its 19 steps in 3,419 s.
The release run of the top failed its record check::

    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 116.18, recorded as 105.1 (within 2.1)

Each top run took the partitions' virus power from the partition's latest
sign-off run (``note: each vgm_part counts with the 21.68 mW of its own
run``), which in ``make signoff`` was the 133 MHz one. The 150 MHz top run
therefore counted 21.68 mW a partition, and its release run, which followed
the partition's 150 MHz release run, counted 24.45 mW. Each grade's top
configuration now names the partition run of its own grade (commit
b1fe0b5), and the second clean run is the one recorded here. The layouts of
the two runs come from the same inputs.

Sign-off
========

The six sign-off runs are given in the following table. Every one ended in
SIGNOFF PASS, the release runs with the release bars.

=====================  =========  =========  ==========  ============  ===============
Run                    Setup      Hold       Power (mW)  IR drop       Verdict
                       (ns)       (ns)                   (own share)
=====================  =========  =========  ==========  ============  ===============
vgm_part_150           +0.192     +0.059     24.45       0.162%        PASS, 29 passed
vgm_part (133 MHz)     +1.044     +0.059     21.68       0.144%        PASS, 29 passed
vgm_top_150            +0.305     +0.113     116.18      0.324%        PASS, 30 passed
vgm_top (133 MHz)      +1.157     +0.113     103.02      0.287%        PASS, 30 passed
vgm_part_150, release  +0.192     +0.059     24.45       0.162%        PASS, 30 passed
vgm_top_150, release   +0.305     +0.113     116.18      0.324%        PASS, 31 passed
=====================  =========  =========  ==========  ============  ===============

The worst setup paths at 150 MHz (slow corner) are the partition's reset
into its coefficient clock gates (+0.193 ns) and its read-back select to
``cfg_rdata`` (+0.199 ns), and the top's capture-mode paths (+0.305 ns) and,
in func mode, its AXI4-Lite read-back select to ``response_rdata`` (+0.511
ns). No SRAM read path is among them. The SRAMs lead the registers' mean
arrival by 0.596 to 0.634 ns in the partition and 0.745 to 0.976 ns in the
top at slow. The partition's utilization is 53.2%, with 262,119 um2 of
cells, and both outlines are release 1.2's.

Own checks
==========

The own checks are given in the following table.

==============================  ===========================================  ======
Check                           Result                                       Status
==============================  ===========================================  ======
floorplan and scan targets      both levels, final layouts                   PASS
drop-in against release 1.2     221 partition pins, 237 top ports, outline   PASS
scan shift                      every chain of both levels, 0011 and 0101    PASS
four-state reset                RTL and layout netlists                      PASS
flat timing, 150 MHz            setup +0.198, hold +0.059 ns, 9 sessions     PASS
flat timing, 133 MHz            setup +1.050, hold +0.059 ns, 9 sessions     PASS
core-clock skew, flat           0.439 ns over the partitions' registers      PASS
                                at slow, limit 0.6 ns
flat IR drop                    5.40 mV (0.450%) at 1.25 times the 150 MHz   PASS
                                virus power, limit 24 mV (2%)
IR maps, worst paths            written                                      PASS
==============================  ===========================================  ======

``make handoff`` then wrote the 53 views of release 2.0 in 76 s, the
read-back of the top's views failed 0 of its 84 checks, and every bad-input
case of the own checks failed as it must: hand-off read-back and activity,
scan shift, reset, drop-in, floorplan of both levels, flat IR, IR maps, flat
timing at both grades, release comparison and timing comparison.

The flow's timing of the routed databases was compared with these sign-off
runs by ``make timing-correlation`` on sign-off's 20 worst endpoints, as in
run 020. In the partition the flow agreed within 0.071 ns at both corners,
setup and hold. In the top it agreed within 0.066 ns on hold, but read setup
up to 0.398 ns (mean 0.168 ns) worse than sign-off at slow and 0.134 ns worse
at fast, and its own 20 worst setup endpoints at slow all start where
sign-off times no path. The flow's constraints leave ``test_mode`` and
``scan_en`` free, so its repair worked on paths that no mode of sign-off
times. The difference lies on the safe side and was not looked into further.

Global routing ended with 10 gcell edges over the adjusted capacity in the
partition and 16 in the top, one track each, all with free tracks. Both
levels routed with no violation.

Probes
======

Two probes ran on the top's GDS of this run. The deck check with the kit's
extra rules, from a copy of the 150 MHz top configuration with
``extra_rules = true`` (``--only drc``), passed its 3 items in 1,239 s. The
kit's antenna deck, changed so that no diode counts as a driver, ran its 31
rules and wrote a report with no marker. On the GDS of the first clean run the same two probes gave
the same results, the deck check in 1,227 s.

Not checked
===========

- The equivalence of the partition rests on 20,000 random cycles for 353 of
  its 5,712 compare points (the multiplier products), as in release 1.2.
- The mutants 19 and 30 of the top and 2, 94 and 102 of the partition
  survive, as in release 1.2. The testbench is locked for this release.
- Metal density and fill are left to the chip.
