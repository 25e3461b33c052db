=================================
002: Partition placed at slow
=================================

The partition was taken from the RTL through placement with ``make
BUILD=build/run002 THREADS=4 place-vgm_part`` at commit 774a40c, with the flow
constraints of the partition (scan enable left free), scan flops swapped in
and chains stitched, clock gates in, 5% derates and 225 ps of setup
uncertainty, at the slow corner with ideal clocks.

The first placements missed the clock. The SRAM pins of bank 0 lay 1.3 mm
from the configuration address register that drove them, through a gate that
synthesis had rebuilt, with a slew of 3.9 ns. The fix guides the 384 read-path
registers of banks 0 and 1 and their clock gates into the shared pin channel
and the 192 of bank 2 into a 40 um band below it, releases the guide before
legalization and repairs after it. The steps are given in the following table.

=========================================  ==========  =============================
Run                                        WNS (ns)    Cause found
=========================================  ==========  =============================
no guidance                                -0.402      address register far from pins
registers held in the channel              failed      legalizer could not fit them
registers and gates held, no density cap   -1.26       ties and buffers thrown 440 um
guide released before legalization         -1.48       cells over the SRAMs moved out
plus repair after legalization             +0.766
plus global-route layer adjustments        +0.635      final
=========================================  ==========  =============================

The final figures are given in the following table.

================================  ========================================
Item                              Value
================================  ========================================
Cells at synthesis                15,036 (14,795 logic, 1,601 registers)
Cell area at synthesis            207,917 um2, plus 279,542 um2 of SRAM
Outline                           1,019.04 x 1,020.00 um
Core                              1,004.64 x 1,005.48 um
Utilization                       52.0% at floorplan, 53.1% placed
Outline at 54% (placed cells)     1,005.4 x 1,020 um
Input corridor                    210.2 um beside the SRAM band
Setup WNS / TNS                   +0.635 ns / 0
Scan chains                       400, 400, 400 and 401 flops, clk_core
================================  ========================================

The worst paths are the SRAM read into the shadow registers (+0.635 ns, of
which the SRAM's own clock-to-output is 5.65 ns), the partition reset into the
configuration read data (+0.655 ns) and the vector select into the multipliers
(+0.658 ns). Hold was repaired only in part, since the clock tree is not
built. A trial global route put 195 gcell edges over the adjusted capacity,
mostly at the east mouth of the pin channel, with free tracks left on each.

Every flip-flop without a reset gets its own tie cell for the reset pin in
this kit, 2,031 of them (about 11,000 um2, 1.1 points of utilization). That
leaves about 9,000 um2 under 54% for the clock tree and the SRAM hold cells,
which is the first risk for the routed partition.

Equivalence of the placed netlist with the RTL was proved with ``scan_en``
held at 0 and the scan outputs removed. The floorplan check passed 18 items,
and failed 3 (orientation, overlap and keep-out) when bank 1 was turned to R0
in a copy of the layout.
