Runs
====

One row for each run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in ``func`` with 5% derates and 35 ps setup uncertainty; hold is the
worst of SS and FF. Figures that rest on the SRAM macros are estimates, since their
views are abstract and typical only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r1 trial synthesis
     - 7322499
     - synthesis at 32, 40, 48 contexts
     - layout estimate met
     - 0
     - not timed
     - not routed
     - not routed
     - 23,273 / 23,829 / 24,346 cells and macros
   * - r2 trial layout
     - 679a092 (uncommitted flow)
     - routed
     - +29 (router's extraction)
     - 0
     - +4
     - 117 edges before repair, none after
     - 0
     - die 262.7 x 187.7
   * - r3 first sign-off
     - 7dcb1bb
     - routed, GDS, whole sign-off
     - +28.2 (sign-off); placed -39.7, worst path putx_state_q to look_address_q
     - 0 (placed -1,089)
     - +0.3 (FF)
     - none
     - 0
     - die 263.8 x 188.5 = 49,724

   * - r5 second sign-off
     - 9a812ed
     - routed, GDS, whole sign-off
     - +33.7 (sign-off); placed -132.6
     - 0 (placed -4,919)
     - +3.4 (FF)
     - none
     - 0
     - die 265.0 x 189.3 = 50,153

   * - r6 sign-off pass
     - after 9a812ed, grid rebuilt
     - routed, GDS, SIGNOFF PASS
     - +17.0 (sign-off); placed -132.2
     - 0 (placed -4,896)
     - +5.9 (FF)
     - none
     - 0
     - die 265.0 x 189.3 = 50,152

   * - r7 trial layout, new instruction forms
     - 286be1b with the instruction-set branches
     - routed, GDS
     - +15.9 (flow); placed -11.0, popcount in ID
     - 0
     - +8.1 (flow)
     - none
     - 0
     - die 265.0 x 189.3 = 50,153
   * - r8 trial layout, synthesis without equal arms
     - 1dc6f82
     - routed, GDS, sign-off checks but DRC and LVS
     - +32.0 (flow); placed +12.8
     - 0
     - +8.1 (flow)
     - none
     - 0
     - die 265.0 x 189.3 = 50,153

   * - r9 closing sign-off
     - ef91a3f (clean clone)
     - routed, GDS, views, SIGNOFF PASS
     - +60.1 (sign-off); placed +63.9
     - 0
     - +3.5
     - none
     - 0
     - die 265.0 x 189.3 = 50,152

   * - r10 release 1.0
     - e0c3259 (design of ef91a3f), r9's build
     - whole sign-off with the release bars, SIGNOFF PASS
     - +60.1 (sign-off)
     - 0
     - +3.5
     - none
     - 0
     - die 265.0 x 189.3 = 50,152

   * - r11 bench of the request turn
     - 9475877; RTL of 9bc4692 and 3086023 against the current bench
     - bench, coverage and mutants; fails on 1.0's RTL as intended
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - r12 trial layouts a to d (clock plan, scan order, spare cells)
     - 9475877, 9fff17e, f0a029b, a36a8c0
     - routed, GDS; a with slack, electrical and clocks checks
     - a +46.2, b +20.4, c +1.9, d +44.5 (flow); a +58.5 (sign-off)
     - 0
     - +8.1 (flow), a +7.3 (sign-off)
     - none (a 306, d 143 tracks over the adjusted capacity, all with free tracks)
     - 0
     - die 265.0 x 189.3 = 50,152
   * - r13 closing attempt of 1.1
     - 09e1f74 (clean clone)
     - routed, GDS; sign-off stopped: the netlist reader refused a net named like a buffer
     - not reached
     - 
     - 
     - none
     - 0
     - die 265.0 x 189.3 = 50,152
   * - r14 closing sign-off of 1.1
     - ec15030 (clean clone)
     - routed, GDS, views, SIGNOFF PASS
     - +57.0 (sign-off); placed +53.4
     - 0
     - +1.6 (FF)
     - none (143 tracks over the adjusted capacity, all with free tracks)
     - 0
     - die 265.0 x 189.3 = 50,152
   * - r15 release 1.1
     - ec15030 with r14's ``runs/signoff.csv``, r14's repeated build
     - whole sign-off with the release bars, SIGNOFF PASS
     - +57.0 (sign-off)
     - 0
     - +1.6 (FF)
     - none
     - 0
     - die 265.0 x 189.3 = 50,152
   * - r16 the turn's releases, against faulty RTL
     - c4b885f with a turn that a short reset, or a microcode write, keeps (scratch)
     - bench: ``reset_core`` and ``reload`` fail, by assertion and by the bench's own checks
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - r17 ECO 1 trials
     - scripts between 9762fb4 and 1a76080, uncommitted, on r14's repeated build
     - eight runs of the ECO script: routing, held nets, taps and buffers
     - h: +44.47 (router's extraction, as 1.1); g: -34.84 on the reset tree
     - g: -314.85
     - +8.05 (router's extraction)
     - none
     - 0 (a: 134,241 with M4 as the top layer)
     - no cell added, removed, moved or resized
   * - r18 first sign-off of the ECO level
     - aac9dd0 with trial f's layout, then f08087b's scripts, on r14's repeated build
     - SIGNOFF FAIL (equiv undecided, no record), then SIGNOFF PASS at patience 8, recorded
     - +57.0 (sign-off)
     - 0
     - +1.2 (FF)
     - none
     - 0
     - as 1.1; 26 nets on M1 to M4
   * - r19 closing sign-off of 1.2, both levels
     - cae7ba6 (clean clone, design commit f08087b)
     - 1.1 and the ECO, views, SIGNOFF PASS for both
     - +57.0 both (sign-off)
     - 0
     - +1.6 (1.1), +1.2 (ECO) (FF)
     - none
     - 0
     - die 265.0 x 189.3 = 50,152; ECO 26 nets on M1 to M4
   * - r20 release 1.2, both levels
     - cae7ba6 with r19's build
     - whole sign-off with the release bars, SIGNOFF PASS for both (1.1's first attempt
       stopped for want of memory beside the ECO's)
     - +57.0 both (sign-off)
     - 0
     - +1.6 (1.1), +1.2 (ECO) (FF)
     - none
     - 0
     - as r19
   * - r21 the empty-multicast fault of 1.1 and 1.2
     - 1.2's RTL and bench (a3d521c), scratch monitors
     - eight failing cases traced to an empty multicast writing a request slot; RTL only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
   * - r22 ECO 2's tests, regression, workaround, first sign-off
     - 1d85e9d to a9eaf5e, working build with r19's 1.1 and 1.2
     - regression 63 of 1,112 fail on 1.2, none on ECO 2 or on 1.2 with the workaround;
       ECO 2 SIGNOFF FAIL (equiv undecided at patience 8, a fault patch changed in the run)
     - +57.0 (sign-off)
     - 0
     - +1.24 (FF)
     - none
     - 0
     - as 1.2; 5 nets on M1 to M4
   * - r23 closing run of a9eaf5e, three levels
     - a9eaf5e (clean clone)
     - SIGNOFF PASS for 1.1 and 1.2; ECO 2's first form SIGNOFF FAIL (equiv, 7 registers
       undecided at patience 64); the second form's equivalence passed alone
     - +57.0 (sign-off)
     - 0
     - +1.6 (1.1), +1.2 (1.2, ECO 2) (FF)
     - none
     - 0
     - as r22
   * - r24 closing sign-off of 1.3, three levels
     - d8dad08 (clean clone, design commit 2fab9b3)
     - 1.1, 1.2 and ECO 2 with views, SIGNOFF PASS for all three (1.2's run again alone after
       the kernel stopped it for want of memory), recorded
     - +57.0 all three (sign-off)
     - 0
     - +1.55 (1.1), +1.18 (1.2), +1.02 (ECO 2) (FF)
     - none
     - 0
     - as r19; ECO 2 7 nets on M1 to M4
   * - r25 release 1.3, three levels
     - d8dad08 with r24's build
     - whole sign-off with the release bars, SIGNOFF PASS for all three
     - +57.0 all three (sign-off)
     - 0
     - as r24
     - none
     - 0
     - as r24
   * - r26 RTL of record, released levels, 1.3 at 1.000 ns
     - 48e73aa to 5895e9a
     - fold proved and regressed; 1.1, 1.2 and 1.3 rebuilt by make released, SIGNOFF PASS
       against today's lock; 1.3's routed database timed at 1.000 ns
     - -66.5 (1.3 at 1.000 ns, flow's extraction)
     - -15,005
     - 0 failing (FF)
     - none
     - 0
     - as r24
   * - r26 trial a, 1 GHz
     - 48e73aa, flow of 1.3
     - routed and finished; sign-off timing checks
     - placed -122.2; flow +11.1; sign-off +23.8
     - placed -690.4; 0 after routing
     - flow +8.2, sign-off +6.4 (FF)
     - none
     - not run
     - 26,414 placed (design area, with macros)
   * - r26 trial b, 1 GHz
     - ab8a0dd (setup repair before the tree)
     - routed and finished; sign-off timing checks
     - placed +16.1; flow +2.0; sign-off +18.3
     - 0
     - flow +8.1, sign-off +3.1 (FF)
     - none
     - not run
     - 26,418 placed
   * - r26 trial c, 1 GHz
     - 5895e9a (hold margin 15 ps, SRAM lifts that overshoot undone)
     - routed, finished, the project's checks
     - placed +16.1; flow +3.0
     - 0
     - flow +15.1 (FF)
     - none
     - not run
     - 26,711 routed; clock spread 93.0 ps
   * - r27 closing sign-off of 2.0
     - b836a89 (clean clone, design commit 5895e9a)
     - the 1 GHz grade with views, SIGNOFF PASS, recorded
     - +14.6 (sign-off)
     - 0
     - +12.5 (FF)
     - none
     - 0
     - 9,534.6 standard cells, 54.3%
   * - r28 release 2.0
     - b836a89 with r27's build
     - whole sign-off with the release bars, SIGNOFF PASS
     - as r27
     - 0
     - as r27
     - none
     - 0
     - as r27
   * - r29 released levels with 2.0
     - 828cedb (from dadacfb)
     - four levels rebuilt to their closing DEFs; sign-offs stopped (a second run and the
       kernel's memory limit)
     - not judged
     - 
     - 
     - 
     - not run
     - 
   * - r30 trial of 2.1, gated SRAM clocks
     - ad9929d with 57a90d9's flow
     - routed and finished; sign-off slack, power, clocks, electrical, gatesim
     - placed +6.95; flow +9.45; sign-off +26.2
     - 0
     - flow +15.07, sign-off +9.0 (FF)
     - none
     - not run
     - 26,386 placed; 24.804 mW
   * - r31 closing sign-off of 2.1
     - ae3d73f (clean clone, design commit 57a90d9)
     - the grade with views, SIGNOFF PASS with the power goal, recorded
     - +26.2 (sign-off)
     - 0
     - +9.0 (FF)
     - none
     - 0
     - 9,447.8 standard cells, 54.1%; 24.8 mW
   * - r32 release 2.1
     - ae3d73f with r31's build
     - whole sign-off with the release bars
     - as r31
     - 0
     - as r31
     - none
     - 0
     - as r31
   * - r33 released levels with 2.0
     - 601ae56
     - make released: four levels rebuilt to their closing DEFs; 1.1 to 1.3 SIGNOFF PASS with
       their own checks; 2.0's sign-off stopped by the machine's shutdown
     - as r24; 2.0 not judged
     - 
     - 
     - none
     - 
     - as r24 and r27
   * - r34 closing sign-off of 2.1, repeated
     - da63435 (clean clone, design commit 57a90d9), new machine
     - the grade with views, SIGNOFF PASS with the power goal, recorded; figures and final DEF
       as r31
     - +26.2 (sign-off)
     - 0
     - +9.0 (FF)
     - none
     - 0
     - as r31
   * - r35 release 2.1, repeated
     - da63435 with r34's build
     - whole sign-off with the release bars, record 22 of 22
     - as r31
     - 0
     - as r31
     - none
     - 0
     - as r31
   * - r36 released levels with 2.0
     - da63435 (working tree of the release documents)
     - make released: four levels rebuilt to their closing DEFs, 1.1, 1.2 and 2.0 SIGNOFF PASS
       with their records and own checks; 1.3's sign-off stopped by the memory limit, then
       run again alone: SIGNOFF PASS, record 22 of 22
     - as r24 and r27
     - 
     - 
     - none
     - 
     - as r24 and r27
   * - r37 IR drop at 32 landings, repeated
     - da63435 with r34's final DEF
     - IR check at 32 landings, 2 mW added to every SRAM: 32 of 32 within 3%, worst 1.39%;
       the same table as r32
     - 
     - 
     - 
     - 
     - 
     - 
   * - r38 bench lane, throughput goal at 1.0
     - c0e8051
     - lock, design, bench 16 of 16, coverage, mutants 28 of 30 and 19 of 20; 177.69 requests
       per 1,000 cycles
     - 
     - 
     - 
     - 
     - 
     - 
   * - r39 make signoff with the IR bar of 2 mW per SRAM
     - 3fdf9a1 (design 57a90d9)
     - SIGNOFF PASS, 29 passed, record 22 of 22, throughput 1.066; own checks pass; 32 of 32
       landings within 3%, worst 1.39%
     - +26.2 (sign-off)
     - 0
     - +9.0 (FF)
     - none
     - 0
     - as r31
   * - r40 IR bar on a bad input
     - 3fdf9a1 with r39's final DEF
     - assumed landing with 12 mW on every SRAM: 4.82%, the table fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
   * - r41 CI with the directed bench and its faults
     - cf6905c
     - 8 passed in 5 min 59 s: bench 16 of 16, coverage, mutants 28 of 30 and 19 of 20,
       directed bench 4 of 4, faults 2 of 2 (each fails make directed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r42 make signoff with the two faults
     - cf6905c (design 57a90d9)
     - SIGNOFF PASS, 30 passed (faults 2 of 2), record 22 of 22, throughput 1.066; own checks
       pass; 32 of 32 landings within 3%, worst 1.39%
     - +26.2 (sign-off)
     - 0
     - +9.0 (FF)
     - none
     - 0
     - as r31

Records: ``r2_trial_layout.rst``, ``r3_first_signoff.rst``, ``r5_second_signoff.rst``,
``r6_signoff_pass.rst``, ``r7_r8_trial_layouts.rst``, ``r9_closing_signoff.rst``, ``r10_release.rst``,
``ir_offsets.rst`` (r6's database), ``r11_turn_bench.rst`` (bench, coverage and mutants of the
request turn, with the current testbench's failures on 1.0's RTL), ``r12_trial_layouts.rst``,
``r13_failed_closing.rst``, ``r14_closing_signoff.rst`` (with the IR drop at all 32 landings),
``r15_release.rst``, ``r16_reset_turn_fault.rst``, ``r17_eco_trials.rst``,
``r18_eco_signoff.rst``, ``r19_closing_signoff.rst``, ``r20_release.rst``,
``r21_empty_multicast_fault.rst``, ``r22_eco2_tests_and_first_signoff.rst``,
``r23_failed_closing.rst``, ``r24_closing_signoff.rst``, ``r25_release.rst``,
``r26_fold_plan_trials.rst``, ``r27_closing_signoff.rst``, ``r28_release.rst``,
``r29_released_collision.rst``, ``r30_power_trial.rst``, ``r31_closing_signoff.rst``,
``r32_release.rst`` (with r33, the rebuild of the released levels, and the IR drop at all 32
landings), ``r34_r35_repeat.rst`` (with r37, the IR drop at all 32 landings again),
``r36_released.rst``, ``r38_r40_bars.rst``, ``r41_r42_directed_bench.rst``.
``signoff.csv`` holds r24's figures for the three 900 MHz levels, r31's for the 1 GHz grade
(release 2.1) and r27's for release 2.0 under ``home_engine_1g-2.0``, against which the next
whole run of each is compared.
