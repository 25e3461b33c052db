==================================================================
020: Timing of the layout flow against sign-off
==================================================================

The layout flow read the worst paths of both levels up to half a nanosecond
better than sign-off did. This run timed the routed databases of release 1.1
from the clean build of run 018 (``final.odb`` of the partition and of the
top, 133 MHz grade) once the way the flow's finish stage does and once the
way sign-off does, compared the 20 worst setup and hold endpoints at the
slow and fast corners endpoint by endpoint, and changed the flow's timing
set-up so that its figures follow sign-off's. The sign-off runs are those of
the same layouts in run 018. The ECO layouts of release 1.2 from the same
build served as a second pair. Every session ran in the layout tool on
commit 1478d34 with the changes of this run, with 4 threads at most, and
took about 4 s a level.

How each level is timed
=======================

The set-up of the two timings is compared item by item in the following
table. Sign-off's is read from the scripts, command lines and logs that it
left in its run folders.

========================  ===============================  ===============================
Item                      Flow, before this run            Sign-off
========================  ===============================  ===============================
Extraction                the layout tool's, the kit's     OpenRCX, the same rules, via
                          rules (the platform's link to    resistance from the technology
                          them)                            LEF
Capacitance by corner     as extracted at both corners     slow 1.12, typical 1.00, fast
                                                           0.88 times the extraction
                                                           (``C_UNIT`` of each SPEF)
Resistance by corner      as extracted                     as extracted
Constraints               ``flow.sdc``, ``scan_en`` and    each mode file (func, shift,
                          ``test_mode`` free               capture), ports held by case
                                                           analysis
Reference register of     chosen when the SDC is read,     chosen with the SPEF loaded
the port budgets          before any parasitics
Corners in a session      slow and fast together           one
Cell and SRAM Liberty     platform cells, kit SRAMs        the same files (the 256x64
                                                           copy is the kit's, byte for
                                                           byte); fast SRAM at -55 C in
                                                           both
Derates, uncertainty      from the SDC                     the same
Clocks                    propagated once the tree stands  propagated
Partition at the top      its routed timing views          the same files
========================  ===============================  ===============================

The flow's timer itself was checked first. Timed with sign-off's set-up,
its SPEF, mode file and one corner a session, it gave the slack of every
one of the partition's 3,707 endpoints of the func mode within 0.082 ns of
sign-off's report (mean 0.002 ns), and of the 20 worst at each corner and
side within 0.0015 ns. At the top the 20 worst agreed within 0.016 ns (paths
from SRAM outputs), but for the two timer differences named below.

Causes
======

Each cause was measured by changing that one item of the flow's session to
sign-off's, on sign-off's 20 worst endpoints of the func mode. The causes
and their sizes are given in the following table, as the flow's slack less
sign-off's.

==================================  ============================================  ==================
Cause                               Where it shows                                Size
==================================  ============================================  ==================
Capacitance not scaled by corner    long, weakly driven nets at slow: the         +0.43 and +0.46 ns
                                    partition's configuration read-back, the      at slow, +0.55 ns
                                    top's AXI4-Lite read-back select              (mean +0.34 ns) on
                                                                                  the ECO partition
The layout tool's extraction        short nets get 5 to 15% more capacitance,     -0.05 ns mean on the
against OpenRCX                     and wires about half the resistance           partition's setup at
                                    (0.53 with the LEF's resistance)              slow, to -0.13 ns
                                                                                  on one path of the
                                                                                  ECO top
Reference register chosen before    every port path                               0.02 ns
any parasitics
Two corners in one session          port paths                                    0.003 ns
Output delay with a reference pin   the DAC outputs at fast: the layout tool      -0.08 to -0.09 ns
                                    takes the reference's early arrival and
                                    credits the common path, sign-off takes the
                                    late arrival
Source latency window of            AXI4-Lite port paths: the layout tool         +0.5 ns, 262
``axi_aclk``                        credits the 0.5 ns window as common path      endpoints, none of
                                                                                  the 20 worst
``flow.sdc`` leaves ``scan_en``     paths that no sign-off mode times: all 20 of  not comparable
and ``test_mode`` free              the top's worst setup endpoints in the flow
                                    start at ``test_mode``, and the partition's
                                    scan enable pins enter its hold list
==================================  ============================================  ==================

The largest single path shows the first cause. In the partition, sign-off's
worst setup path runs from ``u_cfg.addr[9]`` to ``u_cfg.cfg_rdata[4]``
through two nets of 84 fF and 203 fF driven by cells of drive 1. Sign-off's
report gives a launch clock of 1.303 ns, a data arrival of 7.422 ns and a
capture clock of 8.698 ns, for +0.716 ns. The flow's finish stage gave
1.246, 6.929 and 8.632 ns, for +1.145 ns. The nets were 76 and 183 fF in the
flow, against 75 and 182 fF before sign-off's factor of 1.12, and the data
path alone was 0.436 ns shorter. At the top, ``u_regs.response_rdata[19]``
read +0.828 ns in the flow against +0.437 ns at sign-off, for the same
reason.

With sign-off's own SPEF read into the flow's session, the 20 worst of both
levels agreed within 0.021 ns, the output delays aside, and the reference
register and the session made up the rest. The extraction is the part that
the flow can only approach. The kit's rules are the same, but the layout
tool's engine divides and prices the wires its own way. Taking the
resistance from the technology LEF, as OpenRCX takes that of the vias, cut
the mean error of the partition's fast setup and of its hold checks by 40
to 60%.

Sign-off's capacitance scales are given only in the headers of its SPEF
files, and its timing help names them as the flow's rules about 11% from
nominal. Liberty, derates, clock propagation and the partition's views at
the top were found equal and are no cause.

The fix
=======

The flow now times each corner as sign-off does. The changes are the
following.

- ``flow/lib/timing.tcl`` (new): ``flow_extract`` extracts with the kit's
  rules and ``FLOW_RCX_OPTIONS``, writes the SPEF, and reads it at each
  corner through ``flow_read_spef``. That writes one copy a corner with the
  ``C_UNIT`` scaled by ``FLOW_CAP_SCALE``, reads them, reads the constraints
  again so that the port budgets take their reference from the extracted
  tree, and reads the copies once more, as sign-off does. ``flow_wire_rc``
  sets the platform's wire values scaled by ``FLOW_WIRE_SCALE``.
- ``flow/flow.mk``: ``FLOW_CAP_SCALE = slow 1.12 typ 1.00 fast 0.88``,
  ``FLOW_RCX_OPTIONS = -lef_res`` and ``FLOW_WIRE_SCALE = 0.5 1.06``, passed
  to the stages. ``flow/vgm_top/rules.mk`` passes them to the top's stages.
- Stages: every ``source $env(FLOW_RC)`` became ``flow_wire_rc``, every
  extraction ``flow_extract``, and the ECO stages read the routed SPEF with
  ``flow_read_spef``. After the tree and after the global route the wires
  are estimated before the constraints are read again, so that the
  reference register is chosen with them.

The extraction of the layout tool divides the wires by the layer values in
force, and with the scaled values it moved the partition's hold by 0.013 ns
against sign-off. ``flow_extract`` therefore extracts with the platform's own
values and sets the scaled ones again after.

The estimates could not be made per corner. With per-corner values the
layout tool estimates global routes from gcell centres, which gave a 1.1 fF
net 3.6 fF and moved the partition's 100 worst setup endpoints 0.47 ns below
their extracted slack. One set of values serves both corners. On the routed
databases (``5_route.odb``), the mean difference between the estimated and
the extracted slack (at sign-off's scales) of the 100 worst endpoints is
given in the following table, in ns, before and after the scaling of the
wire values.

==========  ==============  ===============  ===============  ===============  ===============
Level       Estimate        Slow setup       Slow hold        Fast setup       Fast hold
==========  ==============  ===============  ===============  ===============  ===============
vgm_part    global routes   0.072 / 0.074    0.023 / 0.020    0.096 / 0.068    0.021 / 0.012
vgm_part    placement       0.103 / 0.114    0.036 / 0.030    0.143 / 0.087    0.032 / 0.022
vgm_top     global routes   0.220 / 0.199    0.037 / 0.042    0.093 / 0.051    0.086 / 0.049
vgm_top     placement       0.084 / 0.085    0.049 / 0.051    0.080 / 0.058    0.094 / 0.058
==========  ==============  ===============  ===============  ===============  ===============

Half the platform's resistance and 6% more capacitance gave the least mean
over all sixteen (0.064 against 0.079 ns) of the values tried, with
resistance from 0.5 to 2 and capacitance from 1.00 to 1.30 times the
platform's. The top's global-route estimates stay 0.20 ns optimistic at
slow setup.

Before and after
================

``make timing-correlation`` prints the table of one level (section below).
The summary over sign-off's 20 worst endpoints of each corner and check is
given in the following table, as the largest and the mean difference of the
flow's slack from sign-off's, in ns. Setup is compared with the worse of
sign-off's func and capture modes, and hold with the worst of all three.
"After" is the flow's finish-stage timing with this run's settings. "Before"
is the same session with the finish stage's set-up of commit 1478d34, which
read one extraction at both corners and the constraints ahead of it.

==========  ======  ======  ===============  ===============  ===============
Level       Corner  Check   Max before       Max after        Mean after
==========  ======  ======  ===============  ===============  ===============
vgm_part    slow    setup   0.429            0.090            -0.055
vgm_part    slow    hold    0.041            0.010            -0.006
vgm_part    fast    setup   0.056            0.046            +0.025
vgm_part    fast    hold    0.047            0.014            +0.002
vgm_top     slow    setup   0.460            0.064            -0.021
vgm_top     slow    hold    0.062            0.017            +0.004
vgm_top     fast    setup   0.087            0.094            -0.086
vgm_top     fast    hold    0.028            0.018            +0.003
==========  ======  ======  ===============  ===============  ===============

The mean of the absolute difference is given in the following table in ns,
with the largest difference on the ECO layouts of release 1.2 from the same
build beside it.

==========  ======  ======  ===============  ===============  ================  ================
Level       Corner  Check   Mean before      Mean after       ECO max before    ECO max after
==========  ======  ======  ===============  ===============  ================  ================
vgm_part    slow    setup   0.081            0.062            0.554             0.079
vgm_part    slow    hold    0.036            0.006            0.041             0.007
vgm_part    fast    setup   0.027            0.025            0.057             0.046
vgm_part    fast    hold    0.025            0.008            0.047             0.013
vgm_top     slow    setup   0.141            0.026            0.496             0.133
vgm_top     slow    hold    0.012            0.004            0.062             0.017
vgm_top     fast    setup   0.081            0.087            0.088             0.094
vgm_top     fast    hold    0.013            0.003            0.028             0.018
==========  ======  ======  ===============  ===============  ================  ================

The partition's example path now reads as follows, against sign-off's
+0.716 ns:

.. code-block:: text

   endpoint                          mode     sign-off     flow    diff  arrival  launch  capture
   u_cfg.cfg_rdata[4]$_SDFF_PP0_/D   func       +0.716   +0.671  -0.045    7.449   1.295    8.680

The ECO partition, whose sign-off slack of +0.311 ns the flow had read as
+0.705 ns, now reads within 0.079 ns on its 20 worst setup endpoints.

What is left
============

On the release 1.1 databases every one of the 160 compared endpoints is
within 0.1 ns of sign-off. The rest has these causes:

- The layout tool's extraction. The partition's setup at slow stays
  0.055 ns pessimistic on the mean, and its fast setup 0.025 ns optimistic.
  On the ECO top one path, ``u_regs.response_rdata[1]`` from
  ``u_bcast2.return_ready`` across the top, reads 0.133 ns pessimistic. With
  sign-off's SPEF in the same session it reads +0.815 ns against +0.816 ns,
  and without ``-lef_res`` 0.078 ns pessimistic, while the other checks got
  worse (largest difference of the four databases 0.097 ns, mean of their
  sixteen summary rows 0.031 against 0.026 ns with it).
- The reference of an output delay. The top's fast setup on the DAC outputs
  is 0.084 to 0.094 ns pessimistic in the flow, with sign-off's own SPEF too.
- The source latency window of ``axi_aclk``, credited by the layout tool as
  common path, leaves 262 of the top's AXI4-Lite endpoints up to 0.5 ns
  optimistic. None is near the worst: their sign-off slack is 1.2 ns and
  more, and the top's ECO stage pads the outputs for this reason.
- ``flow.sdc`` keeps ``scan_en`` and ``test_mode`` free on purpose, so that
  repair sees the shift paths. The flow's own worst endpoints of the top
  (down to -0.294 ns at slow after the fix, from ``test_mode``) are timed by
  no sign-off mode, and the constraints were not changed.

Not done or not checked:

- No full build was run with the new settings, since the partition's
  150 MHz build was in use. The placement and clock stages of the partition
  and the ECO and finish stages of both levels ran on copies of the release
  1.1 databases under ``build/correlation/`` and ended without error. How
  placement, the tree, repair and the ECO stage close at 150 MHz with the
  new figures is for the next build to show.
- The estimate values were fitted on these two databases only.
- The typical corner and the setup of the shift mode were not compared.

Reproduction
============

The tables above come from the following commands, the first with the
sign-off folder of the same layout and grade. The bad-input cases stop the
comparison on a sign-off report cut in half and on a missing database.

.. code-block:: text

   make timing-correlation LEVEL=vgm_part GRADE=133 THREADS=4 \
     BUILD=/var/cache/fuyang-vgm/rel12bbuild \
     CORRELATION_SIGNOFF=/var/cache/fuyang-vgm/rel12bbuild/signoff/vgm_part \
     CORRELATION_OUT=build/correlation/after/vgm_part
   make timing-correlation-cases LEVEL=vgm_part GRADE=133 THREADS=2 ...

.. code-block:: text

   FAIL timing correlation: .../cut/signoff/timing/func/slow_1p08V_125C/sta.tsv is cut short
   FAIL timing correlation: cannot read .../missing/final.odb
   timing correlation failed on both bad inputs
