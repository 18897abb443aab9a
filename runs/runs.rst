Runs
====

One row per run that decided something. WNS and TNS are setup at SS with the
5% derate and 30 ps uncertainty; placement figures use ideal clocks and
estimated parasitics. Hold, overflow and DRC are not measured before the
clock tree and routing. Area is the standard-cell area (with the tiles and
SRAMs for the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - gemm_tile
     - placement
     - -361
     - -182
     - not read
     - not run
     - not run
     - not kept
     - r03
   * - p2
     - gemm_tile
     - placement
     - -178
     - -70
     - not read
     - not run
     - not run
     - not kept
     - r03
   * - p3
     - gemm_tile
     - placement
     - -63.5
     - -3.1
     - not read
     - not run
     - not run
     - not kept
     - r03
   * - p4
     - gemm_tile
     - placement
     - -55.9
     - -1.0
     - not read
     - not run
     - not run
     - not kept
     - r03
   * - p5
     - gemm_tile
     - placement
     - +5.2
     - 0.0
     - not read
     - not run
     - not run
     - 3,528
     - r03
   * - t1
     - caloundra_gemm
     - placement
     - -697
     - -267
     - not read
     - not run
     - not run
     - not kept
     - r04
   * - t2
     - caloundra_gemm
     - placement
     - -127.7
     - -2.5
     - not read
     - not run
     - not run
     - 114,914
     - r04
   * - t3
     - caloundra_gemm
     - placement
     - +5.0
     - 0.0
     - not read
     - not run
     - not run
     - 115,176
     - r04

   * - r1
     - gemm_tile
     - detailed route
     - +19.0
     - 0.0
     - -1.2 ps at FF (1 endpoint)
     - 0
     - 0
     - not kept
     - r05

   * - r2
     - gemm_tile
     - detailed route, scan stitched
     - +17.7
     - 0.0
     - +11.4 ps at FF
     - 0
     - 0
     - 3,727
     - r06

   * - r3
     - gemm_tile
     - detailed route, HB hold buffers free
     - +17.2
     - 0.0
     - +7.6 ps at FF
     - 0
     - 0
     - 3,732
     - r08

   * - t4
     - caloundra_gemm
     - global route (detailed route open)
     - -34.5
     - -0.13
     - +20 ps margin repaired (estimate)
     - 0
     - not run
     - 116,183
     - r07

   * - t5
     - caloundra_gemm
     - detailed route, GDS, whole sign-off run
     - -127.2
     - -1.56
     - +4.9 ps (views), +2.2 ps at FF flat
     - 0
     - 0 router; 614 DRC markers (M6.W.2)
     - 4,577
     - r09

   * - r4
     - gemm_tile
     - ``make signoff`` from a clean checkout, whole sign-off
     - +13.9
     - 0.0
     - +8.5 ps at FF
     - 0
     - 0
     - 3,691
     - r12

   * - t6
     - caloundra_gemm
     - ``make signoff`` from a clean checkout, whole sign-off
     - -49.3
     - -0.35
     - +3.6 ps at FF
     - 0
     - 0 router; 0 DRC markers in 410 windows
     - 4,523
     - r12

   * - r5
     - gemm_tile
     - frozen outline, whole sign-off
     - +15.8
     - 0.0
     - +12.6 ps at FF
     - 0
     - 0
     - 3,670
     - r16

   * - t7
     - caloundra_gemm
     - frozen outline, own tree, ECO (no change), whole sign-off
     - -32.1
     - -0.16
     - +4.7 ps at FF
     - 0
     - 0 router; 0 DRC markers in 402 windows
     - 4,496
     - r16

   * - t8
     - caloundra_gemm
     - global route (r17): BUFx4f port buffers, 100 um wire limit, second clock balance
     - -16.5
     - -0.24
     - +18.3 ps at FF
     - 0
     - not run (detailed routing not ended)
     - not read
     - r17

   * - p6
     - caloundra_gemm
     - global route, link registers set by script (trial)
     - -10.6
     - -0.06
     - +10.8 ps at FF
     - 0
     - not run
     - not read
     - r17

   * - r6
     - gemm_tile
     - routed, BUFx4f port buffers (trial)
     - +12.1
     - 0.0
     - +18.8 ps at FF
     - 0
     - 0 router
     - not read
     - r17

   * - t9
     - caloundra_gemm
     - global route (r18): link registers placed by script, two rounds of repair; cut off in detailed routing
     - -2.7
     - -0.00
     - +13.8 ps at FF
     - 0
     - not run (machine shut down during detailed routing)
     - not read
     - r18

   * - r7
     - gemm_tile
     - release build (r19), from the RTL, whole sign-off
     - +23.5
     - 0.0
     - +11.9 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 3,672
     - r19

   * - t10
     - gemm_tile
     - global route (trial): BUFx4f port buffers with their wires kept
     - +5.5
     - 0.0
     - +20.0 ps at FF
     - 0
     - not run (stopped in detailed routing to leave memory to r19's top)
     - not read
     - r19

   * - t11
     - caloundra_gemm
     - release build (r19), global route
     - -4.8
     - -0.02
     - +9.7 ps at FF
     - 0
     - not run at global route
     - not read
     - r19

   * - t12
     - caloundra_gemm
     - release build (r19), routed, ECO (no change), whole sign-off (FAIL on rebuilt and two stale pending rows; run again at abb1584: SIGNOFF PASS)
     - +24.6
     - 0.0
     - +11.9 ps (sign-off, all modes and corners)
     - 0
     - 0 router; 0 DRC markers in 402 windows
     - 4,737
     - r19

   * - r8
     - gemm_tile
     - release build started at 0370b4c (r20), from the RTL, whole sign-off (SIGNOFF PASS, 26 checks); the top stopped at its route stage
     - +23.5
     - 0.0
     - +11.9 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 3,672
     - r20

   * - t13
     - caloundra_gemm
     - ECO trial A on r19's routed top: clock balance on the extraction, one pass; flat skew at SS 109.4 ps whole-path, 96.5 ps without the shared trunk's derate; 6 pins over the slew limit
     - +29.1
     - 0.0
     - +10.1 ps at FF (ECO's own timing)
     - 0
     - 0 router
     - not read
     - r21

   * - t14
     - caloundra_gemm
     - ECO trial B on r19's routed top: three passes; flat skew at SS 104.7 ps whole-path, 91.7 ps without the shared trunk's derate; 13 pins over the slew limit
     - +8.2
     - 0.0
     - +6.6 ps at FF (ECO's own timing)
     - 0
     - 0 router
     - not read
     - r21

   * - t15
     - caloundra_gemm
     - ECO trial C on r19's routed top (ECO stage of 197bb99): flat skew at SS 99.0 ps whole-path, 86.1 ps without the shared trunk's derate, met at every corner; sign-off slack, electrical and parasitics pass
     - +23.6
     - 0.0
     - +6.4 ps (sign-off, all modes and corners)
     - 0
     - 0 router
     - not read
     - r21

   * - t16
     - caloundra_gemm
     - r22: ECO clock balance on r19's routed top, resumed make signoff at 9913076; results lost with the machine before they were committed (figures read during the run)
     - +19.1
     - 0.0
     - +6.4 ps at FF (ECO's own timing)
     - 0
     - 0 router; sign-off drc, lvs and routing passed
     - not read
     - r22

   * - r9
     - gemm_tile
     - clean make signoff at 9913076 (r23), whole sign-off: SIGNOFF PASS, 26 checks
     - +23.5
     - 0.0
     - +11.9 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 3,672
     - r23

   * - t17
     - caloundra_gemm
     - clean make signoff at 9913076 (r23), ECO clock balance, whole sign-off: FAIL on rebuilt alone (order of derate lines in four hand-off SDCs), 28 checks passed; every project check passes
     - +23.6
     - 0.0
     - +6.4 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 4,772
     - r23

   * - r10
     - gemm_tile
     - release 1.0: clean make signoff at dd22d09 (r24), whole sign-off: SIGNOFF PASS, 26 checks; signoff run --release: PASS, 27 checks
     - +23.5
     - 0.0
     - +11.9 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 3,672
     - r24

   * - t18
     - caloundra_gemm
     - release 1.0: clean make signoff at dd22d09 (r24), whole sign-off: SIGNOFF PASS, 29 checks (rebuilt 11 of 11); signoff run --release: PASS, 30 checks; every project check passes
     - +23.6
     - 0.0
     - +6.4 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 4,772
     - r24

   * - t19
     - caloundra_gemm
     - trial on r24's scan database (PORT_BUFFER_ALL = 1, 3 threads): 163 port buffers added; global route
     - -2.0
     - -0.0025
     - +10.9 ps at FF (global routes' estimate)
     - 0
     - not run
     - not read
     - r25

   * - r11
     - gemm_tile
     - r26: release 1.0's tile rebuilt at 638eaad on a new machine (12 threads), routed and through the ECO stage
     - +23.5
     - 0.0
     - +13.5 ps at FF (flow, extracted)
     - 0
     - 0 router; not signed off
     - not read
     - r26
   * - t20
     - caloundra_gemm
     - r26: release 1.0's top rebuilt at 638eaad (12 threads); tree stage 5,025 hold cells, as r24; global route; detailed route
     - -4.8 (global route)
     - -0.0166
     - +9.7 ps at FF (global route)
     - 0
     - not run
     - not read
     - r26
   * - r12
     - gemm_tile
     - r27: trial, BUFx4f at every port (3 threads), routed; the ECO stage again with swaps under 30 ps
     - +16.3, then +30.0
     - 0.0
     - +18.7 ps at FF (flow, extracted)
     - 0
     - 0 router; not signed off
     - not read
     - r27
   * - t21
     - caloundra_gemm
     - r29: trials of the tree stage's hold repair on r26's placement (3 threads): two passes, then chains linked by leaf
     - not read
     - not read
     - 1,676 and 1,191 hold cells (5,025 in r26)
     - not run
     - not run
     - not read
     - r26
   * - t22
     - caloundra_gemm
     - r28: top clock gates, attempts 1 and 2 at the tree stage on r26's tile views; attempt 2 stopped at the tree's target
     - -82.8 (attempt 1)
     - not read
     - not read
     - not run
     - not run
     - not read
     - r28
   * - t23
     - caloundra_gemm
     - r30: every change of the release 1.1 work but the link capture register ungated, on r27's tile; tree stage
     - -91.1
     - -0.384
     - 1,678 hold cells
     - not run
     - not run
     - not read
     - r28
   * - r13
     - gemm_tile
     - r31: release 1.1 build, clean make signoff at d3c66ee (12 threads); whole sign-off: SIGNOFF PASS, 26 checks; signoff run --release: PASS, 27 checks
     - +30.8
     - 0.0
     - +7.0 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 3,575
     - r31
   * - t24
     - caloundra_gemm
     - r31: release 1.1 build; ECO stage (full reroute) left hold -11.8 ps at FF; last hold round (2 delay cells, every wire routed again) at 4a7cd48; whole sign-off: SIGNOFF FAIL on clocks alone (19 clock pins over the slew limit), 28 checks passed; flat skew 115.7 ps at SS
     - +28.6
     - 0.0
     - +0.4 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 4,573
     - r31
   * - t25
     - caloundra_gemm
     - r32: ECO stage again from r31's routed top at 2ed1ec1, with a buffer beside each group of clock pins over 48 ps at TT (4 buffers, 31 pins); last hold round 2 delay cells; whole sign-off: SIGNOFF FAIL, clocks open on 1 pin (clk_en[4], 77.7 ps at TT), rebuilt failed against release 1.0's committed views, 27 checks passed; make flat-timing PASS in both modes
     - +26.9
     - 0.0
     - +0.1 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 4,574
     - r32
   * - t26
     - caloundra_gemm
     - r33: last hold round again at 2057025 on r32's ECO database, with the clock pins measured again (1 buffer for clk_en[4]) and 2 delay cells; views renewed; whole sign-off at 9dfe40c: SIGNOFF FAIL on levels alone (the tile run not in the build folder), 28 checks passed, clock slew 0 pins over (46.9 ps), rebuilt 11 of 11; levels passed in an --only run with r32's tile sign-off of the same GDS; make flat-timing PASS in both modes
     - +27.7
     - 0.0
     - +0.4 ps (sign-off, all modes and corners)
     - 0
     - 0 router; sign-off drc passed
     - 4,574
     - r32

Function runs (``signoff run --only``) are recorded in r02 (mutants). The
sizing decision is r01. Trials of one stage on copies of r09's databases are
in r10, r11, r13, r14 and r15, and ECO trials on copies of r19's in r21, and the port-buffer trial on a copy of r24's in r25. The release 1.1 trials (r26 to r30) are recorded in r26, r27 and r28, its build in r31, and the top's reruns from its routed database in r32 and r33. r22's results were lost with its machine; r23 repeats them from a clean clone.
