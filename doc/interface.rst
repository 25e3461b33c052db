==============================================
Virtual-Gate Matrix Synthesizer: Interface
==============================================

The virtual-gate matrix synthesizer plays stored virtual-gate waveforms and
drives eight physical gate samples to the DAC interface. Two tops are built
from one RTL: ``vgm_top`` with a waveform memory of 256 words, and
``vgm_top_w512`` with 512 words. This document gives what is seen at their
ports and registers, which are the same on both tops wherever no difference
is stated. The plan of the block, its floorplan and its clocking are in the
specification.

1. Ports
========

1.1 Top level
-------------

The ports of ``vgm_top`` are listed in the following table.
``vgm_top_w512`` has the same ports, pin sides and pin order. Every input other
than a clock or a reset is sampled on the rising edge of the clock given, and
every output other than a scan output changes only after that edge.

==================  =====  ======  ========  ==================================================
Port                Dir    Width   Clock     Function
==================  =====  ======  ========  ==================================================
``clk_core``        in     1                 core clock, 150 MHz or 133 MHz (section 2.1)
``rst_core_n``      in     1       async     core reset, active low
``axi_aclk``        in     1                 AXI4-Lite clock, ``clk_core`` divided by 2
``axi_aresetn``     in     1       async     AXI4-Lite reset, active low
``s_axi_awaddr``    in     17      axi       write address (byte)
``s_axi_awvalid``   in     1       axi       write address valid
``s_axi_awready``   out    1       axi       write address ready
``s_axi_wdata``     in     32      axi       write data
``s_axi_wstrb``     in     4       axi       write byte strobes
``s_axi_wvalid``    in     1       axi       write data valid
``s_axi_wready``    out    1       axi       write data ready
``s_axi_bresp``     out    2       axi       write response
``s_axi_bvalid``    out    1       axi       write response valid
``s_axi_bready``    in     1       axi       write response ready
``s_axi_araddr``    in     17      axi       read address (byte)
``s_axi_arvalid``   in     1       axi       read address valid
``s_axi_arready``   out    1       axi       read address ready
``s_axi_rdata``     out    32      axi       read data
``s_axi_rresp``     out    2       axi       read response
``s_axi_rvalid``    out    1       axi       read data valid
``s_axi_rready``    in     1       axi       read data ready
``trigger``         in     1       core      start of a run on the edge that CTRL.FALLING selects
``dac0_data``       out    16      core      sample of gate 0 or 1, two's complement
``dac0_gate``       out    1       core      gate tag: 0 for gate 0, 1 for gate 1
``dac0_valid``      out    1       core      sample valid
``dac1_*``          out    18      core      gates 2 and 3, as ``dac0_*``
``dac2_*``          out    18      core      gates 4 and 5, as ``dac0_*``
``dac3_*``          out    18      core      gates 6 and 7, as ``dac0_*``
``scan_en``         in     1                 scan shift enable
``test_mode``       in     1                 test mode, 0 in functional operation
``scan_in``         in     20                scan chain inputs
``scan_out``        out    20                scan chain outputs
==================  =====  ======  ========  ==================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0. The scan
chains are assigned as in the following table.

==========  ====================  ==========
Chains      Registers             Clock
==========  ====================  ==========
4p to 4p+3  partition p           clk_core
16 to 18    top level             clk_core
19          top level             axi_aclk
==========  ====================  ==========

In functional operation the scan outputs follow the last register of each
chain and carry no meaning.

1.2 Partition
-------------

Each partition (``vgm_part``, instances ``u_part0`` to ``u_part3``, or
``u_top.u_part0`` to ``u_top.u_part3`` in ``vgm_top_w512``) has the ports in
the following table. All are on ``clk_core``. Inputs are registered
at the partition boundary and outputs come from registers.

==================  =====  ======  =========================================================
Port                Dir    Width   Function
==================  =====  ======  =========================================================
``clk_core``        in     1       core clock
``rst_n``           in     1       synchronous reset, active low
``vec_data``        in     96      virtual vector, channel c in bits 12c+11 to 12c
``vec_valid``       in     1       a new vector is on ``vec_data``
``vec_swap``        in     1       the next vector is the first of a segment
``set_index``       in     8       coefficient set to preload
``set_load``        in     1       preload the set on ``set_index``
``cfg_sel``         in     1       configuration access selects this partition
``cfg_write``       in     1       configuration write
``cfg_read``        in     1       configuration read
``cfg_addr``        in     11      configuration word address
``cfg_wdata``       in     32      configuration write data
``cfg_wstrb``       in     4       configuration byte strobes
``cfg_rdata``       out    32      configuration read data, 0 unless ``cfg_ready``
``cfg_ready``       out    1       configuration access done
``out_data``        out    16      sample
``out_gate``        out    1       gate tag
``out_valid``       out    1       sample valid
``scan_en``         in     1       scan shift enable
``scan_in``         in     4       scan chain inputs
``scan_out``        out    4       scan chain outputs
==================  =====  ======  =========================================================

The partition protocol is as follows.

* ``vec_valid`` is high for one cycle every second cycle after reset. The
  partition computes gate 0 from the vector of that cycle, and gate 1 one cycle
  later.
* ``vec_swap`` is high for one cycle, exactly one cycle before the
  ``vec_valid`` of the vector that it marks. That vector, gate 0 and gate 1, is
  the first computed with the set last preloaded.
* ``set_load`` is high for one cycle. The partition reads the set on
  ``set_index`` from its coefficient memories into its shadow registers by the
  fifth edge after it takes ``set_load``. A ``set_load`` comes 3 cycles after
  a ``vec_swap``, or for the first segment of a run before its first
  ``vec_valid``, and at least 5 cycles before the next ``vec_swap``.
* ``vec_data`` and ``set_index`` are taken only with ``vec_valid`` and
  ``set_load``. The first ``vec_valid`` may come on any cycle after ``rst_n``
  rises.
* A configuration access is one cycle with ``cfg_sel`` and exactly one of
  ``cfg_write`` and ``cfg_read`` high. The partition raises ``cfg_ready`` for
  one cycle 2 to 6 cycles later, with the read data on ``cfg_rdata``. A new
  access is issued only after ``cfg_ready``. A reserved ``cfg_addr`` reads 0
  and its write is dropped.
* ``rst_n`` may be one cycle long. It drops an access in flight without
  ``cfg_ready``, and a write that it interrupts may or may not take effect
  and changes no other word.
* A vector taken on edge E (``vec_valid`` high before E) gives the gate 0
  sample on ``out_data`` after edge E+6 and the gate 1 sample after edge E+7,
  with ``out_gate`` and ``out_valid`` alike.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk_core`` runs at 150 MHz (6.666 ns) in the 150 MHz grade of ``vgm_top``
and at 133 MHz (7.518 ns) in the 133 MHz grade. ``vgm_top_w512`` has the
133 MHz grade only. Both grades and both tops have the same timing in
cycles, so every count of cycles in this document holds in all of them.
``axi_aclk`` is ``clk_core`` divided by 2 in the chip's clock controller. Its rising edge must come 0 to 0.5 ns after
the ``clk_core`` rising edge that it follows, at the block's ports. The two
clocks are timed together, and no transfer between them passes through a
synchronizer. In scan shift both clocks run at 25 MHz. In scan capture they run
at their functional frequencies.

2.2 Resets
----------

Each reset is asserted and released without regard to the clock, and is
synchronized into its own domain on both edges. Every register of the block
clears synchronously, on clock edges only, so the assertion of a reset never
changes a memory's pins or a signal into the other domain between clock edges.
The clocks must run while a reset is asserted. The reset of each domain alone
acts as in the following table.

==================  ==================================================  ==================================================
Effect on           ``rst_core_n`` low                                  ``axi_aresetn`` low
==================  ==================================================  ==================================================
memories            contents kept                                       contents kept
registers           reset values (section 3)                            unchanged, except EXT (section 3.3)
playback            stopped, not armed, no run in progress              unaffected
DAC outputs         ``dac<p>_valid`` and ``dac<p>_data`` are 0          unaffected
AXI4-Lite port      ``s_axi_awready``, ``s_axi_wready`` and             all outputs 0
                    ``s_axi_arready`` are 0. A transfer already
                    accepted ends with SLVERR and read data 0,
                    unless its response is presented already,
                    which is held as it is until taken.
==================  ==================================================  ==================================================

The AXI4-Lite reset passes two synchronizer stages and acts from the third
``axi_aclk`` edge after it falls. The core reset passes three stages, acts
from the fourth ``clk_core`` edge after it falls, and reaches the partitions
one core edge later. The AXI4-Lite slave sees the core reset after its second
stage, one core edge before it acts, so no transfer is taken after the edge
at which the core reset acts until the core domain has left reset. A transfer whose response handshake comes before the
core reset acts ends as usual. A transfer taken at the edge at which the core
reset acts ends with SLVERR. Its SLVERR response comes during the reset,
within 4 ``clk_core`` cycles of the edge at which the reset acts. A write that
a core reset interrupts may or may not have taken effect, and it changes no
other word. On ``vgm_top_w512`` an entry write takes effect with its ninth
bits or not at all. A transfer that the core domain has taken when the
AXI4-Lite reset arrives is completed inside the core domain, and its response
is dropped. The write ready and read ready outputs stay 0 after either reset
until both domains are out of reset and the core domain is idle.

On ``vgm_top_w512`` an entry write takes its ninth bits from EXT, which a
reset or the first attempt may have cleared, so it cannot simply be
repeated. After either reset, and after any entry write whose response was
lost, software must write EXT again and then the entry, and can confirm the
result at 0x04800 + 4e (section 3.3).

The minimum lengths of the resets are given in the following table. They
cover the longest transfer between the domains, a partition register read.

==================  ==================================
Reset               Minimum length
==================  ==================================
``rst_core_n``      24 ``clk_core`` cycles
``axi_aresetn``     12 ``axi_aclk`` cycles
==================  ==================================

The core domain leaves reset on the fourth ``clk_core`` edge after
``rst_core_n`` rises, and every partition leaves reset on the same cycle.
``dac<p>_valid`` rises within 16 ``clk_core`` cycles after ``rst_core_n``
rises, on the same cycle in every partition, and stays high. While it is high,
``dac<p>_gate`` alternates every cycle. ``dac<p>_gate`` is 0 while
``dac<p>_valid`` is 0, and the first valid sample after reset carries gate tag
0. After reset every coefficient, offset and vector is 0, so the samples are 0
until the first run.

3. Address map and registers
============================

3.1 Address map
---------------

Addresses are byte addresses, and every access is one 32-bit word. Address bits
1 and 0 are ignored. Write strobes select the bytes written in every region. The address map is given in the following table.

=================  =================  ==========  ==========================================
From               To                 Top         Contents
=================  =================  ==========  ==========================================
0x00000            0x03FFF            both        waveform memory, words 0 to 255
0x04000            0x043FF            both        segment table, entries
0x04400            0x04403            w512 only   EXT, ninth bits of the next entry write
0x04800            0x04BFF            w512 only   segment table, ninth bits of the entries
0x05000            0x05017            both        control registers
0x08000            0x0BFFF            w512 only   waveform memory, words 256 to 511
0x10000            0x11FFF            both        partition 0 (gates 0 and 1)
0x12000            0x13FFF            both        partition 1 (gates 2 and 3)
0x14000            0x15FFF            both        partition 2 (gates 4 and 5)
0x16000            0x17FFF            both        partition 3 (gates 6 and 7)
=================  =================  ==========  ==========================================

An access to any other address, or to a reserved word inside a region, ends
with SLVERR. Its read data is 0 and its write is dropped. On ``vgm_top`` the
rows marked w512 only are not mapped, so every access to them ends with
SLVERR in the same way.

A write to a read-only word (STATUS, ID, SIZE, SETS and the ninth bits of
the entries) is dropped and ends with OKAY.

3.2 Waveform memory
-------------------

The waveform memory holds N words of 384 bits, with N = 256 on ``vgm_top``
and N = 512 on ``vgm_top_w512``. Bits 96k+12c+11 to 96k+12c of a word hold
the 12-bit two's complement sample of virtual channel c at sample time k
(c = 0 to 7, k = 0 to 3). The 32-bit lane l (l = 0 to 11) of word w holds
bits 32l+31 to 32l. It is at address 64w + 4l for words 0 to 255, and at
0x08000 + 64(w - 256) + 4l for words 256 to 511. Lanes 12 to 15 of every
word (byte offsets 48 to 60 within its 64 bytes) are reserved. Write strobes
select the bytes written.

3.3 Segment table
-----------------

The segment table holds 256 entries on both tops. Entry e is at address
0x04000 + 4e and has the fields in the following table.

======  ============  =========================================================
Bits    Field         Meaning
======  ============  =========================================================
7:0     START         first waveform word, bits 7 to 0
15:8    LENGTH        words in the segment, bits 7 to 0
23:16   REPEAT        plays of the entry minus 1
31:24   SET           coefficient set used by the segment
======  ============  =========================================================

On ``vgm_top`` START and LENGTH have these 8 bits alone. On ``vgm_top_w512``
each has a ninth bit, START[8] and LENGTH[8], which is stored with the entry
and written through EXT. START is the first word of the segment (0 to N-1),
and the following words are counted up modulo N (section 3.2), so a segment
goes on from word N-1 to word 0. LENGTH gives the number of words L in the
segment as in the following table. On ``vgm_top`` LENGTH[8] is always 0.

===========  ============  ============
LENGTH[8]    LENGTH[7:0]   L
===========  ============  ============
0            1 to 255      1 to 255
0            0             256
1            1 to 255      257 to 511
1            0             512
===========  ============  ============

EXT at 0x04400 holds the ninth bits for the next write to an entry, in the
bits of the following table. Bits 31 to 2 read 0, and EXT reads back as it
was written.

=====  ==========  ============================================================
Bit    Name        Stored by the next entry write
=====  ==========  ============================================================
0      START8      as START[8], if the write has byte strobe 0
1      LENGTH8     as LENGTH[8], if the write has byte strobe 1
=====  ==========  ============================================================

A write to EXT with byte strobe 0 loads bits 1 and 0 from the write data, and
a write without it leaves EXT as it was. The core domain takes it as a write
to a control register (section 4.3). A write to entry e stores START[8] from
EXT bit 0 if byte strobe 0 is set, and LENGTH[8] from EXT bit 1 if byte
strobe 1 is set, in the same SRAM write as the bytes of the word. START and
LENGTH are therefore always written whole, and a ninth bit whose byte strobe
is clear keeps its value. Every write to an entry then clears EXT, whatever
its strobes, a write with none included. Apart from the resets, EXT is
changed only by a write to EXT with byte strobe 0 and by an entry write.
Every other access leaves it as it is, whether it is a read or a write and
whether it ends with OKAY or SLVERR.

To change an entry together with its ninth bits, software writes EXT and then
the entry, so the entry changes in one SRAM write. A program that never
writes EXT stores ninth bits of 0 wherever it writes START or LENGTH.

EXT resets to 0 with the core domain, like every register. The AXI4-Lite
reset clears it as well, on the first core edge at which that reset acts and
the core domain is idle, because a program that starts after that reset
would otherwise have its first entry write take ninth bits left by an earlier
one. A transfer that the core domain has taken when the AXI4-Lite reset
arrives therefore completes with EXT as it stood (section 2.2), and EXT is 0
in the first transfer after the reset.

After either reset, and after any entry write whose response was lost,
software must write EXT again and then the entry. A reset leaves EXT at 0,
and a lost entry write may already have cleared it, so the entry write
repeated alone can store ninth bits of 0. The ninth bits read back at
0x04800 + 4e confirm the result.

The ninth bits of entry e read at 0x04800 + 4e, START[8] in bit 0 and
LENGTH[8] in bit 1. Bits 31 to 2 read 0. These words are read through the
segment table like the entries.

3.4 Control registers
---------------------

The control registers are listed in the following table. Write strobes select
the bytes written, and unused bits read 0.

=========  ============  ======  =============  ====================================================
Address    Name          Access  Reset          Fields
=========  ============  ======  =============  ====================================================
0x05000    CTRL          RW      0x00000000     0: ARM. 1: START, write 1 to start, reads 0.
                                                2: STOP, write 1 to stop, reads 0.
                                                3: FALLING, 1 selects the falling edge of
                                                ``trigger`` (section 4.2).
0x05004    PROGRAM       RW      0x00000000     7:0 FIRST entry, 15:8 LAST entry,
                                                23:16 LOOPS (plays of the sequence minus 1)
0x05008    STATUS        RO      0x00000000     0: RUNNING. 15:8: ENTRY, the entry playing,
                                                after a run the last entry played. ENTRY
                                                changes two edges before edge A of the
                                                entry's first word (section 4.2), and a run
                                                stopped before its first word leaves it as
                                                it was.
0x0500C    IGNORED       RO/WC   0x00000000     15:0: triggers and starts ignored while running,
                                                held at 0xFFFF. Any write clears it, whatever
                                                its data and strobes.
0x05010    ID            RO      0x56474D3n     31:8: 0x56474D. 7:4: revision, 3. 3:0: FIR_TAPS (n).
0x05014    SIZE          RO      constant       31:0: words in the waveform memory, 0x00000100
                                                (256) on ``vgm_top``, 0x00000200 (512) on
                                                ``vgm_top_w512``.
=========  ============  ======  =============  ====================================================

CTRL bits 0 to 3 are written together under byte strobe 0; a write without
it leaves all four. FALLING is cleared by the core-domain reset alone, like
ARM, and keeps its value through the AXI4-Lite reset.

Revision 3 adds CTRL.FALLING. It is the revision of every top built from this
RTL, as it was of release 2.2. Revision 2 (releases 1.2 to 2.1) has no such bit: a
trigger run always starts on a rising edge, CTRL bit 3 is written without
effect and reads 0, and ID reads 0x56474D2n. Revision 2 adds the CLIP
register of each partition (section 3.5). Revision 1 answers its offset with
SLVERR, as a reserved word.

ID reads the same on both tops, so software tells them apart by SIZE. SIZE
leaves the revision at 3. Release 2.2 and every earlier release answer
0x05014 with SLVERR, as a reserved word, which also marks a top with 256
words.

3.5 Partition region
--------------------

Partition p's region starts at 0x10000 + 0x2000p. Offset o within it selects
a word as in the following table.

=================  =================  ============================================
From               To                 Contents
=================  =================  ============================================
0x0000             0x17FF             coefficient memory
0x1800             0x1800 + 4(T-1)    FIR taps of gate 0, tap t at 0x1800 + 4t
0x1820             0x1820 + 4(T-1)    FIR taps of gate 1, tap t at 0x1820 + 4t
0x1C00             0x1C00             SETS (read only)
0x1C04             0x1C04             CLIP (saturation flags, write 1 to clear)
=================  =================  ============================================

T is FIR_TAPS. Every other offset is reserved. The configuration word address
``cfg_addr`` is bits 12 to 2 of the offset.

A coefficient set is 192 bits, in the following table. Set s, bank k (k = 0 to
2), half h (h = 0, 1) holds set bits 64k+32h+31 to 64k+32h at offset
0x800k + 8s + 4h.

=============  ==================================================================
Set bits       Field
=============  ==================================================================
10c+9:10c      coefficient of virtual channel c for gate 0, two's complement
80+10c+9:      coefficient of virtual channel c for gate 1
80+10c
175:160        offset of gate 0, two's complement
191:176        offset of gate 1, two's complement
=============  ==================================================================

Coefficients have 8 fraction bits (-2.0 to +1.99609) and offsets are in units
of the output sample. The FIR tap registers hold a 16-bit two's complement tap
with 14 fraction bits in bits 15 to 0 (-2.0 to +1.99994). Tap 0 resets to
0x4000 (1.0) and every other tap to 0. SETS reads the active set index in bits
7 to 0 and the shadow set index in bits 15 to 8, and resets to 0. The shadow
index changes when a preload is issued and the active index on a swap. Unused
bits of the tap registers and of SETS read 0. Byte strobes select the bytes
written.

CLIP holds the saturation flags of the partition in the bits of the following
table. Bits 31 to 4 read 0, and the register resets to 0 with the core domain.

=====  ==========  ============================================================
Bit    Name        Set when
=====  ==========  ============================================================
0      SUM0        sat16 limits the gate value x of gate 0 (section 4.1)
1      SUM1        sat16 limits the gate value x of gate 1
2      FIR0        sat16 limits the FIR output y of gate 0
3      FIR1        sat16 limits the FIR output y of gate 1
=====  ==========  ============================================================

A flag is set by every sample that the partition computes (section 4.1) whose
value before sat16 lies outside -32768 to +32767, and stays set until it is
cleared. This includes the samples computed after a run from its last vector
(section 4.2), with the taps as they are written between runs, so a flag that
these samples set is set again within 2 cycles of a clear. A run must
therefore end on a vector whose gate values and FIR outputs stay in range
before its flags are cleared for the next run. A write with byte 0's strobe clears each flag whose bit is 1 in the
write data and leaves the others. A write without byte 0's strobe changes
nothing.

The flags follow the samples at fixed edges. SUM0 and SUM1 are set on the edge
three cycles before the FIR output y(n) of the same sample n is on
``dac<p>_data``, and FIR0 and FIR1 on the edge at which the limited y(n) is on
``dac<p>_data``. The two gates alternate every cycle, so SUM0 and FIR1 are set
on edges of one parity and SUM1 and FIR0 on the other. An access to CLIP is taken by the core domain at edge W, on the
second ``clk_core`` rising edge after the ``axi_aclk`` rising edge of its
handshake, as a write to a control register (section 4.3). A write clears the
flags at edge W+3. A read returns the flags as they stand after edge W+2, so a
flag set at edge W+2 or earlier is returned by this read, and one set at edge
W+3 or later by the next read. Reads and writes of CLIP end with OKAY.

W is a ``clk_core`` edge that ``axi_aclk`` follows within 0.5 ns, so W+3 is
not, and only the flags of the parity of W+3 can meet a clear or a read on
that edge. Which gate's samples fall on that parity follows from the cycle at
which the core reset ends, so over resets every flag can meet one.

4. Operation
============

4.1 Arithmetic
--------------

Each partition forms two gates. For gate g of a partition, with virtual samples
v(c), coefficients a(g,c) and offset o(g), the gate value is

  s = sum over c of v(c) a(g,c)                         (25 bits, exact)

  x = sat16( floor((s + 8) / 16) + o(g) )

and the sample sent is the FIR output

  y(n) = sat16( floor((sum over t of h(g,t) x(n-t) + 8192) / 16384) )

where x(n) is the gate value of the gate's n-th sample, t runs from 0 to
FIR_TAPS-1, h(g,t) are the gate's taps and sat16 limits to -32768 to +32767.
The samples x(n) count every sample that the partition computes, in a run and
between runs, and are 0 before the first sample after reset.

4.2 Playback
------------

A run starts on a trigger edge while CTRL.ARM is 1, or on a write of 1 to
CTRL.START, when no run is in progress and the core domain is out of reset.
CTRL.FALLING selects the kind of trigger edge. With FALLING 0, ``trigger`` has
an edge at clock edge T when it is sampled 0 at edge T-1 and 1 at edge T (a
rising edge); with FALLING 1, when it is sampled 1 at edge T-1 and 0 at edge T
(a falling edge). FALLING applies from the edge at which the core domain takes
its write: at that edge and later, the samples of T-1 and T are compared with
the new value. A change of FALLING is never itself an edge, whatever level
``trigger`` holds, since both samples are compared with the same value. An
edge of the kind selected at edge T is taken, also at the edge of the write,
and an edge of the other kind is ignored and not counted. A trigger edge or a
START while a run is in progress is ignored and counted in IGNORED. A trigger
edge while ARM is 0 is ignored and not counted, during a run too. ARM stays set
after a run. FALLING should be changed while ARM is 0, since a trigger pulse
whose two edges fall either side of the write is otherwise taken on both
edges (a run, and one count in IGNORED) or on neither.

A run plays entries FIRST to LAST of the segment table, counting up modulo 256.
Each entry plays REPEAT+1 times, and the sequence plays LOOPS+1 times. A play
of an entry reads L words (section 3.3) from word START onward, modulo N
(256 on ``vgm_top``, 512 on ``vgm_top_w512``). Every play of an entry is a
segment. One word is read every 8 cycles, with no gap between segments, and
each word gives four vectors, one every 2 cycles, sample time 0 first. A run
is in progress, and STATUS.RUNNING is 1, from edge T+1 to the later of the
edge before edge A of its last word and edge W of a STOP. A write of 1 to
CTRL.STOP ends the run. Words
are read as usual up to 2 cycles after the edge at which the core domain takes
the write (section 4.3), and no word is read later.

Each segment is computed with its own set. Before a segment's first vector, its
SET is preloaded in every partition, and the active coefficients and offsets
change to it on that vector, for both gates, on the same cycle in all four
partitions. The first segment of a run is preloaded before the run's first
word is read. No preload follows the last segment of a run.

After a run, the last vector of the run stays on the partitions' inputs and is
computed every 2 cycles with the last segment's set, and the FIR keeps running,
so the outputs settle. ``dac<p>_valid`` stays high.

The timing of a run is given in the following table, from the trigger edge T.
The first edge of the pair that carries gate tag 0 applies.

==========================================================  ==================
Event                                                       Edge
==========================================================  ==================
first word read (its address is taken by the memories)      T+11 or T+12
first sample (word 0, sample time 0, gate 0) on the port    T+20 or T+21
==========================================================  ==================

A run started by START behaves as one triggered at the edge at which the core
domain takes the write (section 4.3). The sample of word n of the run (n
counted from 0 over the whole run), sample time k and gate g is on
``dac<p>_data`` 8n + 2k + g cycles after the first sample, with
``dac<p>_gate`` = g and ``dac<p>_valid`` = 1, and is the same edge in all four
partitions. Every gate therefore gets a sample every 2 cycles.

The latency of a word is counted from edge A, the ``clk_core`` edge at which
the waveform SRAMs take its address for the reader. Edge A is defined at the
pins of the six waveform macros, as the rising edge at A_CLK at which all six
have A_MEN = 1, A_REN = 1, A_WEN = 0 and A_BIST_EN = 0, with the word's
address on A_ADDR. Each SRAM wrapper drives these pins from its enable,
write and address alone, with A_REN the inverse of the write and A_BIST_EN
tied low. Edge A is therefore also the edge at which all six wrappers have
their enable high, their write low and the word's address on their address
pins. Sample time k, gate g of the word leaves each partition's port
(``out_data``, and with it ``dac<p>_data``) after edge A + 9 + 2k + g. The
last sample (k = 3, g = 1) therefore leaves after edge A + 16, and the
latency is 16 cycles against a limit of 17. It is the same for every word,
in all four partitions and on both tops.

A program written for ``vgm_top`` plays the same on ``vgm_top_w512`` as long
as none of its segments runs past word 255. Such a program never writes EXT,
so its entries hold ninth bits of 0 (section 3.3). A segment that runs past
word 255 goes on at word 256 on ``vgm_top_w512``, where on ``vgm_top`` it
wraps to word 0.

4.3 AXI4-Lite transfers
-----------------------

The slave handles one transfer at a time. It asserts ``s_axi_awready`` and
``s_axi_wready`` together for one cycle once both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_arready`` for one cycle once
``s_axi_arvalid`` is high. A transfer is taken only on an ``axi_aclk`` edge
at which its VALIDs and READY are all high. A transfer whose VALIDs fall
before that edge, as a master in reset lowers them, is not taken and has no
effect. A write and a read presented together are taken write first. A write is presented once both its address and its data are
valid, so a read can be taken ahead of a write whose data has not come. The next
transfer is taken only after the response handshake of the last one. ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (0) or SLVERR (2).
Responses are held until taken.

The core domain takes a write to a control register or to EXT on the second
``clk_core`` rising edge after the ``axi_aclk`` rising edge of its address and
data handshake, at every phase of the clocks that section 2.1 allows. The
register holds the new value from that edge on, and START, STOP and the clear
of IGNORED act at that edge. A trigger edge or START at that edge sees the
new ARM and PROGRAM. The write response comes later. A read of a control
register returns it as it stands before edge W, counted from its address
handshake as for a write, and a read of SETS as a read of CLIP (section 3.5).

4.4 Shared memories and registers
---------------------------------

Each memory has one port and one owner with priority. An AXI4-Lite access waits
for a free cycle, at most 2 cycles, and is never refused because of the owner.
The outcome wherever requests can meet is given in the following table.

===================================  ==========================================================
Requests                             Outcome
===================================  ==========================================================
AXI4-Lite and the reader,            The reader reads in its cycle and the AXI4-Lite access in
waveform memory                      the next free one. Neither changes the word that the other
                                     gets, in any cycle of the reader's 8, for words on either
                                     side of 256. A write to a word that a run reads is seen by
                                     that read if its response came before the run started;
                                     otherwise the order is free.
AXI4-Lite and the sequencer,         The sequencer reads in its cycle and the AXI4-Lite access
segment table                        in the next free one, so a fetch in the cycle in which a
                                     write to its entry asks for the table reads the entry as
                                     it was. A fetch reads an entry whole, with its ninth bits,
                                     as it was before a write or after it, never a mix. A write
                                     to an entry is seen by every segment that plays it if its
                                     response came before the run started. While a run is in
                                     progress the order is free, and an entry is read at least
                                     one segment before it plays, so an entry moved across word
                                     256 during a run plays with its old START and LENGTH or
                                     its new ones.
EXT and an entry write               The slave takes one transfer at a time, so the two never
                                     overlap. An entry write takes EXT as the last write to
                                     EXT, entry write or reset left it.
EXT written during a run             No effect on the run. The sequencer never reads EXT, and
                                     EXT changes an entry only through an entry write.
AXI4-Lite and the preload,           A write is seen by every preload issued after its
coefficient memory                   response. The active and shadow registers change only on
                                     a preload and a swap, so a write to the set in use takes
                                     effect at the next preload of that set.
PROGRAM written during a run         The running sequence keeps the FIRST, LAST and LOOPS that
                                     it started with.
FIR tap written during a run         A tap write is taken at edge W as a write to CLIP
                                     (section 3.5), and every sample on ``dac<p>_data`` after
                                     edge W+6 or later uses the new tap, so samples during a
                                     series of tap writes use a mix of old and new taps.
START and a trigger edge together    When idle, one run starts and the other is counted as
                                     ignored. While running, both are counted.
START and STOP in one write          When idle, the run starts and STOP is ignored. While
                                     running, the run stops and START is counted as ignored.
STOP and a trigger edge together     As START and STOP in one write.
STOP before the first word           The run ends without reading a word. The first segment's
                                     set may already be in the shadow registers.
IGNORED written as an event comes    The count is cleared at edge W of the write. A trigger
                                     edge or START at edge W or later is counted after the
                                     clear, and one before edge W is cleared with the count.
CLIP cleared as a flag sets          A flag that a sample sets on the edge at which a write
                                     clears it stays set. The other flags of the write are
                                     cleared.
CLIP read as a flag sets             A flag set at edge W+3 of the read is returned as it
                                     was before that edge, and set by the next read.
===================================  ==========================================================

