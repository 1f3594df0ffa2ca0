Runs
====

One row per run of the flow that decided something. Slack is at SS 0.63 V 100 C
in functional mode with 5% OCV and 30 ps setup uncertainty. Before clock tree
synthesis clocks are ideal and hold is not yet repaired. Overflow is the global
router's total on M2 to M7. Area is the standard-cell area without taps and
macros. ``signoff.csv`` holds the figures of the last whole sign-off run,
written by ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``).

The SRAM macro has only a typical view, which is read at SS and FF with a 10%
cell derate, and its power is the planned 2.5 mW a macro. Slack on SRAM paths
at SS and FF, the macro power and the IR figures in these records are
therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 9 9 9 8 10 18

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - placed
     - -327
     - -95
     - -9
     - 0
     - not run
     - 6,520
     - ``trial_place.rst``
   * - trial-2
     - placed
     - -2.1
     - -0.002
     - not run
     - 0
     - not run
     - 7,778
     - ``trial_place.rst``
   * - trial-3
     - placed
     - -19.5
     - -0.042
     - not run
     - 0
     - not run
     - 7,820
     - ``trial_place.rst``
   * - full-1
     - routed, GDS
     - +14.8
     - 0
     - -29.7
     - 0
     - 0
     - 8,564
     - ``first_full_pass.rst``
   * - full-2
     - routed, GDS
     - -26.3
     - -0.313
     - -2.1
     - 0
     - 0
     - 8,506
     - ``second_full_pass.rst``
   * - full-3
     - routed, GDS, sign-off
     - +9.8
     - 0
     - -0.3
     - 0
     - 0
     - 8,540
     - ``third_full_pass.rst``
   * - full-4
     - routed, GDS, timing sign-off
     - +18.7
     - 0
     - -5.3
     - 0
     - 0
     - 8,549
     - ``fourth_full_pass.rst``
   * - trial
     - routed, eco trials
     - +3.9
     - 0
     - -7.6
     - 0
     - 0
     - 8,428
     - ``closure.rst``
   * - release
     - routed, GDS, sign-off
     - +3.9
     - 0
     - -7.6
     - 0
     - 0
     - 8,428
     - ``release_1_0.rst``, ``closure.rst``
   * - tree-1.1 (A to G)
     - tree stage, placement estimate
     - -6.2 to +2.7
     - -0.007 to 0
     - +4.2 to +4.7
     - not run
     - not run
     - 8,353 (G)
     - ``clock_tree_1_1.rst``
   * - trial-1.1, 50 ps lead
     - routed, eco
     - +3.6
     - 0
     - +2.3
     - 0
     - 0
     - 8,538 routed
     - ``clock_tree_1_1.rst``, ``hold_repair_1_1.rst``
   * - trial-1.1, 35 ps lead
     - routed, eco stopped
     - -13.7
     - -0.108
     - -6.3
     - 0
     - 0
     - 8,547
     - ``clock_tree_1_1.rst``, ``hold_repair_1_1.rst``
   * - release-1.1, first run
     - routed, GDS, sign-off
     - +4.6
     - 0
     - +2.3
     - 0
     - 0
     - 8,543
     - ``release_1_1_first_run.rst``
   * - eco-1.1, 35 ps lead
     - eco on the trial's routed database
     - +8.1
     - 0
     - +3.1
     - 0
     - 0
     - 8,547 routed
     - ``skew_1_1.rst``
   * - bound-1.1
     - routed, eco, views
     - +11.7
     - 0
     - +5.0
     - 0
     - 0
     - 8,578 routed
     - ``skew_1_1.rst``
   * - release-1.1
     - routed, GDS, sign-off
     - +11.7
     - 0
     - +5.0
     - 0
     - 0
     - 8,579
     - ``release_1_1.rst``
   * - sram-steps
     - routed, eco, views, sign-off
     - +10.5
     - 0
     - +4.7
     - 0
     - 0
     - 8,564
     - ``sram_lead_steps.rst``
   * - release-1.2
     - routed, GDS, sign-off
     - +10.5
     - 0
     - +4.7
     - 0
     - 0
     - 8,564
     - ``release_1_2.rst``
   * - tree-slew
     - tree stage, three trees
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``tree_slew_1_3.rst``
   * - dev-1.3
     - routed, eco, views, sign-off
     - +22.3
     - 0
     - +5.1
     - 0
     - 0
     - 8,363
     - ``dev_1_3.rst``
   * - release-1.3
     - routed, GDS, sign-off
     - +22.3
     - 0
     - +5.1
     - 0
     - 0
     - 8,363
     - ``release_1_3.rst``
   * - dev-1.4
     - routed, GDS, sign-off
     - +15.5
     - 0
     - +6.5
     - 0
     - 0
     - 8,319
     - ``dev_1_4.rst``
   * - release-1.4
     - routed, GDS, sign-off
     - +15.5
     - 0
     - +6.5
     - 0
     - 0
     - 8,319
     - ``release_1_4.rst``
