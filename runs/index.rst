Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 5 % derates and the specification's
uncertainty, ideal clocks before the tree. Hold is with ideal clocks before
any hold repair. Overflow and DRC need routing and are empty until then.
From the clock tree on, slacks are with the built tree after repair: "grt"
marks the flow's figure after global routing, "cts" after the tree, and a
signed-off row gives the sign-off run's worst setup and hold over every
mode and corner.

==========  =====================  ===============  ==========  ========  ========  ========  =====  ==========================  ===================================
date        level                  stage reached    WNS (ps)    TNS (ps)  hold      overflow  DRC    area                        record
==========  =====================  ===============  ==========  ========  ========  ========  =====  ==========================  ===================================
2026-12-23  jre_bank, 8 entries    synthesis                                                         8,608 cells, 1,220 um2      first synthesis
2026-12-23  jre_top                synthesis                                                         18,732 cells, 2,743 um2     first synthesis
2026-12-23  jre_bank, 4 to 16      synthesis                                                         6,644 to 12,924 cells       coalescing-buffer sizing
2026-12-23  jre_bank               detailed place   -69.8       -1,613                               14,346 inst., 50.9 %        bank through placement, first run
2026-12-23  jre_bank (5faa32c)     detailed place   +129.0      0           -10.7                    14,344 inst., 51 %          bank through placement, second run
2026-12-23  jre_top (5faa32c)      synthesis                                                         20,277 cells, 3,138 um2     make ci
2026-12-23  jre_top                global place     -1,125 est                       44.9 %              815.2 x 179.6 um die        top to global placement, failed
2026-12-23  jre_top (f03cf3a)      detailed place   -387        -1,350      +10       0                  22,332 top cells            top to global placement, second run
2026-12-24  jre_top (9590834)      detailed place   +57.1       0           +0.3      0                  22,253 top cells            third top placement
2026-12-24  jre_bank (9590834)     detailed route   +103.6 grt                         0         0      2,906 um2 cells, 56.2 %     bank to GDS
2026-12-24  jre_bank (ada1422)      signed off       +110.7      0           +12.2     0         0      SIGNOFF PASS                bank to GDS, sign-off run
2026-12-24  jre_top (c485bb2)      global route     -228.5 cts              +18.8     9,109             clk_core skew 325 ps        top clock tree and global route
2026-12-24  jre_top (bee25ca)      global route     -16.4 cts   -41         +19.7     67                10,554 hold buffers         top route
2026-12-24  jre_top (7adb84e)      sign-off run     +22.1       0           -37.0     67        44     33,856 cells, failed        top sign-off run
2026-12-24  jre_top, pass 2        global route     -403 cts              +19.8     1,248            1,052 fence companions      top second layout pass
2026-12-24  jre_top, pass 4        global route     +1.4 cts              +19.8     354              9,786 hold buffers          top second layout pass
2026-12-24  jre_top, pass 5        global route     +1.4 cts              +19.8     1,124            757 in the fence            top second layout pass
2026-12-24  jre_top, pass 6        global route     +30.6 cts             +19.8     1,324            29.1 um fence               top second layout pass
2026-12-24  jre_top (f4d1eb8)      global route     +22.6 cts             +19.5     50               9,427 hold buffers          top second layout pass
2026-12-25  jre_top (9b1c5e5)      detailed route   +22.6 cts             +19.5     50        274    stopped in pass 19          top second sign-off run
2026-12-25  jre_top, spine 28 um   global route     +15.1 cts             +19.9     0                 9,295 hold buffers          top second sign-off run
2026-12-25  jre_top, testbench     function checks                                                   mutants 28 of 30, 19 of 20  mutant tests
2026-12-25  jre_top (e2efbe8)      sign-off run     +27.0       0         -34.6     0         2      32,607 cells, OPEN          top third pass and its sign-off
2026-12-25  jre_top (d43405c)      global route     +3.8 grt              +4.3      0                 11,807 + 215 hold buffers   top fourth pass
2026-12-25  jre_top (b5f1473)      sign-off run     +49.7       0         +1.0      0         0      36,875 cells, OPEN          top fourth pass
2026-12-25  jre_top (086bdde)      global route     +3.7 grt              +20.0     0                 11,818 + 236 hold buffers   top fifth pass
2026-12-25  jre_top (a784731)      sign-off run     +50.3       0         +8.6      0         2      36,889 cells, OPEN          top fifth pass
2026-12-26  jre_bank (6903913)     clock tree       +118.7 cts            +6.0                       637 hold buffers (7,455)    bank clock lead and hold
2026-12-26  jre_bank (6903913)     detailed route   +87.7       0         +3.3      0         0      769 hold buffers, 52.5 %    bank clock lead and hold
2026-12-26  jre_bank (6903913)     sign-off run     +87.7       0         +3.3      0         0      FAIL electrical (SE slew)   bank clock lead and hold
2026-12-26  jre_top (1b7b1c8)      clock tree       +1.3 cts              +9.8                       3,571 hold buf. (11,818)    top clock trunk and hold
2026-12-26  jre_top (1b7b1c8)      global route     +5.5 grt              +10.0     0                4,015 hold buffers          top clock trunk and hold
2026-12-26  jre_top, pass 4 ECO    ECO hold round                                             0      7 nets rerouted (163)       routed ECO
2026-12-26  jre_bank (6903913)     port-buffer ECO                                            0      17 nets rerouted (90)       routed ECO
2026-12-26  jre_bank (10348f5)     detailed route   +122.6 cts            +10.0     0         0      730 hold buffers, 51.8 %    clean make signoff at 10348f5
2026-12-26  jre_bank (10348f5)     sign-off run     +129.6      0         +7.2      0         0      PASS at 07293a9             clean make signoff at 10348f5
2026-12-26  jre_top (10348f5)      clock tree       +12.4 cts             +9.8                       5,369 hold buffers          clean make signoff at 10348f5
2026-12-26  jre_top (10348f5)      detailed route   +1.4 grt              +7.5      0         89     stopped, trunk NDR width    clean make signoff at 10348f5
2026-12-26  jre_top, aim 185 ps    global route     +2.5 grt              +10.0     0                3,861 hold buffers          clean make signoff at 10348f5
2026-12-26  jre_top (601007f)      global route     +0.8 grt              +9.8      0                5,235 hold buffers          clean make signoff at 10348f5
2026-12-26  jre_top (601007f)      detailed route   +0.8 grt              +9.8      0         3      28,783 cells, 34.6 GB       clean make signoff at 10348f5
2026-12-26  jre_top, 601007f       ECO hold round                         +5.2                0      3 route viol. taken up      make signoff at 9322639, 83b6ef8
2026-12-26  jre_bank (83b6ef8)     sign-off run     +129.6      0         +7.2      0         0      14,522 cells, PASS          make signoff at 9322639, 83b6ef8
2026-12-26  jre_top (83b6ef8)      detailed route   +0.8 grt              +9.8      0         3      28,783 cells, 34.6 GB       make signoff at 9322639, 83b6ef8
2026-12-26  jre_top (83b6ef8)      ECO hold round                         -5.2                0      21 hold buffers, 44 nets    make signoff at 9322639, 83b6ef8
2026-12-26  jre_top (83b6ef8)      sign-off run     +49.1       0         +5.8      0         0      28,804 cells, PASS          make signoff at 9322639, 83b6ef8
2026-12-26  jre_top, trial 3       clock tree       +5.5 cts              +9.7                       2,870 hold, regs to 495.6   make signoff at 73d10a5, c20e8d4
2026-12-26  jre_top (c20e8d4)      global route     +2.4 grt              +10.0     0                1,217 hold buffers          make signoff at 73d10a5, c20e8d4
2026-12-26  jre_top (c20e8d4)      detailed route   +2.4 grt              +10.0     0         2      1 h 26 min, 29.3 GB         make signoff at 73d10a5, c20e8d4
2026-12-26  jre_top (c20e8d4)      ECO hold round                         -5.9                0      42 hold buffers, 85 nets    make signoff at 73d10a5, c20e8d4
2026-12-26  jre_bank (c20e8d4)     sign-off run     +129.6      0         +7.2      0         0      14,522 cells, PASS          make signoff at 73d10a5, c20e8d4
2026-12-26  jre_top (c20e8d4)      sign-off run     +71.7       0         +5.2      0         0      27,788 cells, PASS          make signoff at 73d10a5, c20e8d4
2026-12-27  jre_top, trunk trial   global route                           +7.1      0                1 hold buffer (1,217)       make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_top, trunk trial   detailed route                                   0         1      insertion 495.0, 40.5 GB    make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_top (358c3d0)      clock tree       +3.2 cts              +9.9                       2,796 hold buffers          make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_top (358c3d0)      detailed route                                   0         1      1 h 44 min, 41.5 GB         make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_bank (358c3d0)     sign-off run     +129.6      0         +7.2      0         0      14,522 cells, PASS          make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_bank (358c3d0)     release run      +129.6      0         +7.2      0         0      PASS, 29 passed             make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_top (358c3d0)      ECO hold round                         -9.6                       41 hold buf., not ended     make signoff at 4d0b276 to 358c3d0
2026-12-27  jre_top (b25774f)      detailed place   +29.2       0                                    old RTL, stopped            make signoff, RTL mends
2026-12-27  jre_top (ca96c26)      detailed place   -78.3       -223                                 20,210 cells synthesized    make signoff, RTL mends
2026-12-27  jre_top (ca96c26)      clock tree       -0.2 cts              +9.9                       2,809 hold buffers          make signoff, RTL mends
2026-12-27  jre_top (ca96c26)      global route     +0.3 grt              +10.0     0                454 hold buffers            make signoff, RTL mends
2026-12-27  jre_top (ca96c26)      detailed route                                   0         0      53 min, 20.0 GB             make signoff, RTL mends
2026-12-27  jre_top (ca96c26)      sign-off run                           -0.1      0         0      FAIL, 2 opens, 1 slew       make signoff, RTL mends
2026-12-27  jre_bank (a06280e)     sign-off run     +129.6      0         +7.2      0         0      14,522 cells, PASS          make signoff, RTL mends
2026-12-27  jre_bank (98ca6c1)     release run      +129.6      0         +7.2      0         0      PASS, 29 passed             make signoff, RTL mends
2026-12-27  jre_top (a06280e)      sign-off run     +43.5       0         +4.4      0         0      26,858 cells, PASS          make signoff, RTL mends
2026-12-27  jre_top (ab2afb0)      global route                                                      stopped, GRT-0228           make signoff at 8488140
2026-12-27  jre_top, wide trunk    ECO route                                                  568    16 nets, stopped in pass 1  make signoff at 8488140
2026-12-27  jre_top (8488140)      clock tree       +4.0 cts              +9.9                       2,842 hold buffers          make signoff at 8488140
2026-12-27  jre_top (8488140)      global route     +0.3 grt              +9.4      0                3 hold buffers              make signoff at 8488140
2026-12-27  jre_top (8488140)      detailed route                                   0         0      35 min, 26.8 GB             make signoff at 8488140
2026-12-27  jre_top (8488140)      ECO hold round                         +0.9                0      19 hold buffers, 39 nets    make signoff at 8488140
2026-12-27  jre_bank (8488140)     sign-off run     +129.6      0         +7.2      0         0      14,522 cells, PASS          make signoff at 8488140
2026-12-27  jre_top (8488140)      sign-off run     +48.1       0         +4.0      0         0      26,946 cells, PASS          make signoff at 8488140
2026-12-27  jre_bank (a128906)     release run      +129.6      0         +7.2      0         0      PASS, 29 passed             make signoff at 8488140
2026-12-27  jre_top (a128906)      release run      +48.1       0         +4.0      0         0      PASS, 30 passed             make signoff at 8488140
==========  =====================  ===============  ==========  ========  ========  ========  =====  ==========================  ===================================
