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

Records: ``r2_trial_layout.rst``, ``r3_first_signoff.rst``, ``r5_second_signoff.rst``,
``r6_signoff_pass.rst``, ``r7_r8_trial_layouts.rst``, ``r9_closing_signoff.rst``, ``r10_release.rst``,
``ir_offsets.rst`` (r6's database), ``r11_turn_bench.rst`` (bench, coverage and mutants of the
request turn, with the current testbench's failures on 1.0's RTL). ``signoff.csv`` holds r9's
figures, against which the next whole run is compared.
