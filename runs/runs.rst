=========
Run Table
=========

Every run that decided something is listed in the following table. Figures
are at the slow corner, and hold at the worst corner. A dash stands where the stage did not reach the item. Overflow at
placement is from a trial global route, and later from the global route
stage, counted in gcell edges over the adjusted capacity.

===  ========  ========  ==========  =========  =========  ======  =========  ===========  ======================
Run  Commit    Level     Stage       WNS (ns)   TNS (ns)   Hold    Overflow   DRC          Area (um2, cells)
===  ========  ========  ==========  =========  =========  ======  =========  ===========  ======================
001  f4d16da   vgm_part  synthesis   +0.16      0          \-      \-         \-           207,917
002  774a40c   vgm_part  placement   +0.635     0          \-      195 edges  \-           231,218 (after scan)
003  f3e7f62   vgm_top   placement   +0.664     0          \-      20 edges   \-           10,334 cells placed
004  007a1d7   vgm_part  GDS         +0.628     0          +0.097  0          0            268,656
005  368b36b   vgm_part  sign-off    +0.435     0          +0.071  0          0            268,656 (PASS)
006  dbb3566   vgm_top   GDS         +0.292     0          +0.009  27 edges   0            12,481 cells placed
007  71de1fa   vgm_top   mutants     \-         \-         \-      \-         \-           28/30, 18/20 caught
008  e25a491   vgm_part  sign-off    +0.435     0          +0.071  0          0            268,656 (PASS)
008  bc705df   vgm_top   sign-off    +0.609     0          +0.112  44 edges   0            226,557 (PASS)
009  646b35d   both      flat        +0.583     0          +0.071  \-         \-           IR 0.475%, skew 0.331 ns
010  546b808   both      RTL freeze  \-         \-         \-      \-         \-           outlines frozen
011  c210227   both      make        +0.435     0          +0.071  \-         0            10 of 10 steps passed
                         signoff
012  75b2902   both      sign-off    +0.435     0          +0.071  \-         0            PASS, control mutants
                                                                                             18/20, 20/20
013  271333a   vgm_part  sign-off    +0.737     0          +0.072  24 edges   0            266,595 (record only)
013  271333a   vgm_top   sign-off    +0.563     0          +0.112  23 edges   0            226,360 (record, levels)
013  271333a   both      flat        +0.562     0          +0.072  \-         \-           IR 0.369%, skew 0.185 ns
014  b3742db   vgm_part  sign-off    +0.737     0          +0.072  24 edges   0            266,595 (PASS, release)
014  b3742db   vgm_top   sign-off    +0.563     0          +0.112  23 edges   0            226,361 (PASS, release)
014  b3742db   both      make        +0.562     0          +0.072  \-         0            13 of 13 steps passed,
                         signoff                                                             release 1.0
015  ec5e2d8   vgm_part  sign-off    +0.716     0          +0.097  3 edges    0            266,827 (PASS, release)
015  ec5e2d8   vgm_top   sign-off    +0.437     0          +0.113  6 edges    0            231,185 (PASS, release)
015  ec5e2d8   both      make        +0.437     0          +0.097  \-         0            13 of 13 steps passed,
                         signoff                                                           release 1.1
016  ec5e2d8   vgm_part  global      \-         \-         \-      3 to 11    \-           headroom and layout
                         route                                     edges                   attempts, no change
017  92cf602   both      global      \-         \-         \-      1 to 311   \-           layers, reroutes, top
                         route                                     edges                   capture (scratch), no
                                                                                           change
018  d57adec   vgm_part  ECO         +0.311     0          +0.108  \-         0            267,506 (PASS, release),
                         sign-off                                                          69 cells added
018  d57adec   vgm_top   ECO         +0.099     0          +0.113  \-         0            231,213 (PASS, release),
                         sign-off                                                          27 cells added
018  d57adec   both      make        +0.099     0          +0.108  \-         0            27 of 27 steps passed,
                         signoff                                                           release 1.2
019  d57adec   both      make        +0.099     0          +0.108  \-         0            27 of 27 steps passed,
                         signoff                                                           rebuilt at 4 threads,
                                                                                           66 of 66 record
                                                                                           figures equal
020  1478d34   vgm_part  flow        +0.671     0          +0.108  \-         \-           flow against sign-off, 20
                         timing                                                            worst: within 0.090 ns
                                                                                           (was 0.429)
020  1478d34   vgm_top   flow        +0.390     \-         +0.114  \-         \-           within 0.094 ns (was 0.460);
                         timing                                                            WNS at sign-off's worst
                                                                                           endpoint
021  1478d34   vgm_part  sign-off    +0.086     0          +0.078  \-         0            outline from the cell
                                                                                           area: FAIL, outline goal
021  487908a   vgm_part  sign-off    +0.290     0          +0.079  \-         0            270,420, 54.0% (FAIL,
                                                                                           record only)
021  652ec28   vgm_part  sign-off    +0.249     0          +0.081  13 edges   0            261,281 (PASS, 150 MHz;
                                                                                           133 MHz +1.101)
021  652ec28   vgm_top   sign-off    +0.127     0          +0.117  9 edges    0            230,325 (PASS, 150 MHz;
                                                                                           133 MHz +0.979)
021  652ec28   both      flat        +0.267     0          +0.082  \-         \-           IR 0.459%, skew 0.360 ns,
                                                                                           RTL frozen at cb623de
022  2706fbd   both      make        +0.305     0          +0.059  10 / 16    0            18 of 19 steps passed,
                         signoff                                                           top record: power_mw
022  b1fe0b5   vgm_part  sign-off    +0.192     0          +0.059  10 edges   0            262,119, 53.2% (PASS,
                                                                                           release; 133 MHz +1.044)
022  b1fe0b5   vgm_top   sign-off    +0.305     0          +0.113  16 edges   0            233,617 (PASS, release;
                                                                                           133 MHz +1.157)
022  b1fe0b5   both      make        +0.198     0          +0.059  \-         0            19 of 19 steps passed,
                         signoff                                                           IR 0.450%, skew 0.439
                                                                                           ns, release 2.0
023  9d3430a   vgm_part  placement   \-         \-         \-      14 to 21   \-           spares legalized, on
                         of spares                                 edges                   free sites, 40 um clear
023  9d3430a   vgm_part  GDS,        +0.182     0          +0.068  5 edges    0            590 decap cells, 6,824
                         decaps                                                            um2; low-density corners
024  2f62b0b   vgm_part  sign-off    +0.182     0          +0.068  5 edges    0            262,818, 53.9% (PASS,
                                                                                           release; 133 MHz +1.034)
024  2f62b0b   vgm_top   sign-off    +0.151     0          +0.111  5 edges    0            229,226 (PASS, release;
                                                                                           133 MHz +1.003)
024  2f62b0b   both      make        +0.182     0          +0.023  \-         0            21 of 21 steps passed,
                         signoff                                                           IR 0.465%, skew 0.466
                                                                                           ns, release 2.1
025  b1fe0b5   both      release     +0.192     0          +0.059  10 / 16    0            release 2.0 rebuilt, 66
                         rebuild                                   edges                   of 66 figures equal
026  01bd434   vgm_top   ECO         -0.450 to  \-         +0.111  \-         0            6 mappings, 12 spares
                         attempts    +0.086                                                taken; 0 cells changed,
                                                                                           27 nets rerouted
027  2f62b0b   both      release     +0.182     0          +0.023  5 / 5      0            release 2.1 rebuilt, 66
                         rebuild                                   edges                   of 66 figures equal
028  01bd434   vgm_top   ECO         +0.059     0          +0.111  \-         0            229,226 (PASS, release;
                         sign-off                                                          133 MHz +0.911), 12
                                                                                           spares, 0 cells changed
028  01bd434   both      make        +0.058     0          +0.023  \-         0            36 of 36 steps passed,
                         signoff                                                           IR 0.465%, skew 0.466
                                                                                           ns, release 2.2
029  e6477fb   vgm_top   sign-off    +0.509     0          +0.120  16 edges   0            233,912, full layer
                         (develop)                                                         from the merged RTL
030  e6477fb   w512      GDS         +0.352     0          +0.114  20 edges   0            6,148 um wide; base
                         (develop)                                                         outline 16 (8) edges
031  2f62b0b   both      release     +0.182     0          +0.023  5 / 5      0            release 2.1 rebuilt, 66
                         rebuild                                   edges                   of 66 figures equal
032  b033ca5   both      bench       \-         \-         \-      \-         \-           28/30 and 29/30 caught,
                                                                                           latency 16 at the SRAMs
033  7c68ef9   vgm_top   sign-off    +0.509     0          +0.120  16 edges   0            233,912 (PASS, release;
                                                                                           133 MHz +1.361)
033  7c68ef9   w512      sign-off    +0.236     0          +0.115  20 edges   0            256,101 (PASS, release),
                                                                                           7,266,936 um2 die
033  7c68ef9   all       make        +0.182     0          +0.068  \-         0            30 of 31 steps passed,
                         signoff                                                           spares of w512 open,
                                                                                           release 3.0
034  01bd434   both      release     +0.058     0          +0.023  \-         0            release 2.2 rebuilt, 100
                         rebuild                                                           of 100 figures equal
035  97c932d   all       make        +0.182     0          +0.068  \-         0            30 of 31 steps passed,
                         signoff                                                           record as run 033,
                                                                                           release 3.0
036  008f191   both      layout      \-         \-         \-      16 / 20    0            one flow for both tops,
                         rebuild                                   edges                   DEFs equal to run 033
037  0336e61   vgm_top   sign-off    +0.145     0          +0.116  15 edges   0            228,992 (--only runs,
                         (develop)                                                         flow by mode)
037  0336e61   w512      sign-off    +0.276     0          +0.110  4 edges    0            241,497 (--only runs),
                         (develop)                                                         spares pass
038  97c932d   all       release     +0.182     0          +0.068  \-         0            release 3.0 rebuilt, 83
                         rebuild                                                           of 83 figures equal
039  f69f29e   tops      sign-off    +0.145     0          +0.110  15 / 4     0            FAIL: clock fanout 9 at
                                                                   edges                   the SRAM taps, one
                                                                                           antenna (w512)
040  97d1a5b   vgm_top   sign-off    +0.096     0          +0.114  9 edges    0            232,301 (PASS, release;
                                                                                           133 MHz +0.948)
040  97d1a5b   w512      sign-off    +0.160     0          +0.110  10 edges   0            241,460 (PASS, release)
040  97d1a5b   all       make        +0.160     0          +0.068  \-         0            35 of 36 steps passed,
                         signoff                                                           correlation of w512
                                                                                           failed, release 3.1
041  7f557e8   all       make        +0.096     0          +0.068  9 / 10     0            36 of 36 steps passed,
                         signoff                                   edges                   record as run 040,
                                                                                           release 3.1
042  303db83   vgm_top   sign-off    +0.117     0          +0.068  8 edges    0            225,294 (235,050 before
                                                                                           recovery, over the goal)
042  303db83   w512      sign-off    +0.342     0          +0.113  13 edges   0            225,401
043  445b334   all       make        +0.117     0          +0.068  8 / 13     0            30 of 36 steps passed,
                         signoff                                   edges                   spares and flat hold
                                                                                           missed, release 3.2
044  d3e161d   vgm_top   sign-off    +0.131     0          +0.110  3 edges    0            228,195 (PASS; flat hold
                         (develop)                                                         +0.068, reach 1,305.5)
044  d3e161d   w512      sign-off    +0.145     0          +0.110  1 edge     0            228,204 (record moved;
                         (develop)                                                         reach 1,322.9)
045  92ca987   all       make        +0.131     0          +0.068  3 / 1      0            36 of 36 steps passed,
                         signoff                                   edges                   release 3.3
===  ========  ========  ==========  =========  =========  ======  =========  ===========  ======================
