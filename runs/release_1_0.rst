Release run: release 1.0
========================

The flow of commit ``a151980`` ran from an empty build folder in a fresh
checkout, from synthesis to GDS. ``make signoff SIGNOFF_ARGS=--record`` then
ran in the same checkout at commit ``7e41859``, whose flow inputs are the same
(it changes the eco target's date in the Makefile and adds the integration
scripts), so only the views, the sign-off command and the project's scripts
ran. Two things were done by hand and are recorded here. The make of the route
stage was stopped by mistake while its router went on, and make was started
again once the router had written ``5_route.odb``. Before the fix in
``7e41859`` the eco target kept the route stage's date, so the dates of
``5_2_eco.odb`` and of the final files were set once with ``touch``, in the
order make would have given them. The eco stage's log was overwritten by the
run that make then started and that was stopped. Its figures below come from
its checks report (``5_2_eco_checks.txt``).

.. image:: release_1_0.png
   :width: 400
   :alt: routed oxt_ntt of release 1.0

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 13 13 13 13 20

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Run time
     - Note
   * - Clock tree and repair
     - +4.5
     - +5.1
     - -0.0
     - 527 s
     - 3,148 hold buffers, estimated parasitics
   * - Global route and repair
     - -23.9
     - +17.7
     - +0.8
     - 2,116 s with routing
     - 1,406 more hold buffers
   * - Detailed route, extracted
     - +3.9
     - +4.1
     - -7.6
     - 
     - 0 router violations
   * - Eco, repaired and routed
     - +11.0
     - +9.2
     - +4.0
     - 
     - 795 markers left, not kept
   * - Final, extracted
     - +3.9
     - +4.1
     - -7.6
     - 339 s
     - 69,580 cells, 8,428 um2, 47.8% of the core

The eco stage changed 343 cells (142 new, 2 resized, 199 rewired) and routed
296 nets again, 288 of them touched by the repair and 8 after DRT-1231 on the
scan-enable pins of two untouched registers. The 10,057 endpoints outside the
fan-out of those nets moved by -9.6 to +8.9 ps of setup and -3.2 to +3.5 ps of
hold. The repair met every figure, but the detailed router left 795 markers,
so the stage kept the routed database.

Sign-off
--------

The command's verdict was ``SIGNOFF FAIL``: 27 checks passed, ``clocks`` was
open, and ``slack`` failed on two rows of ``signoff/pending`` under which
nothing failed any more (hold at TT in both modes) besides its open items.
Those rows were removed afterwards.

::

    FAIL  slack        34 of 38 items passed
            fail pending/hold/func/TT: nothing fails under the pending row oxt_ntt:slack:hold/func/TT: remove the row
            fail hold/func/FF: -0.007611 ns (at least 0), u_lanenet_out.lane_output[1].upper_word[43]_reg/QN
                 to u_tilebuf.u_lane1_b.u_macro/wd_in[43]; 44 of 10739 endpoints miss, by 0.1076 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 73.314 ps (at most 60), u_lanenet_out.lane_output[3].lower_word[12]_reg/CLK;
                 16 of 4867 pins over
    PASS  faults       11 of 11 items passed
    SIGNOFF FAIL oxt_ntt (not signed off): 27 passed; failed: slack; open: clocks;
                 not applicable: lock, frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Release run
   * - Setup slack
     - +3.9 ps at SS, +162.2 ps at TT, +244.6 ps at FF (functional mode)
   * - Hold slack
     - +4.1 ps at SS, +1.0 ps at TT, -7.6 ps at FF, the same in shift mode
   * - Clock, ``check_clock_tree``
     - insertion 279.8 to 339.1 ps at SS, skew 59.3, 52.4 and 47.3 ps at
       SS, TT and FF
   * - Clock-pin slew at TT
     - 73.3 ps on 16 of 4,867 pins
   * - Power and IR (estimates)
     - 77.7 mW on the workload, of which 53.8 mW in the SRAM macros;
       static drop 2.33%
   * - Layout
     - 69,580 cells, 397,911 um of wire, 0 router violations, DRC clean on
       85 of 425 windows, LVS clean
   * - Function
     - 100% of lines and branches; mutants 93% of all and 90% in control;
       tile time 4,124 cycles at four lanes

The SRAM-path slack at SS and FF, the macro power and the IR drop are
estimates on the macro's typical view. The worst hold paths at FF are SRAM
data inputs behind ``u_lanenet_out.lane_output[1]``, and the worst path that
does not touch an SRAM is ``in_valid`` to ``u_port_in.in_valid_sample_reg`` at
-5.6 ps.

The project's scripts on the final layout: ``check_scan`` (25 passed, 0
failed), ``check_clock_tree`` at SS, TT and FF, ``check_slvt_share``,
``check_utilization``, ``check_gds_layers``, ``x-check``, ``check_outline``,
``check_abstract``, ``check_timing_model``, ``check_views_annotation`` and
``check_handoff_gds``. Their results are in the release note.

Causes of the open items
------------------------

Hold at FF moved by up to 17 ps between the global router's estimate, where
it met a 10 ps margin, and extraction. The eco stage repaired it, and the
router's markers, which stay at the same places whether the kept wires are
routed again or not, stopped the repair from landing.

The 16 slow clock pins hang from one leaf net of
``u_lanenet_out.lane_output[3]``'s gate, 17 registers over 29 x 16 um. Leaf
nets route on M2 and M3, at two to three times the resistance of the clock
layers, and the tree builder's clusters are not held to a diameter. Three
attempts have missed this limit: moving leaf buffers to their loads (third
pass, 74.9 ps), output buffers and the eco in functional mode (fourth pass,
74.2 ps), and cloning gates by register span (this run, 73.3 ps). The next
step is a cluster diameter of about 20 um for the tree builder and a
non-default rule on the leaf nets.
