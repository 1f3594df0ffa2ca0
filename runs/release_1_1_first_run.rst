First release run of release 1.1
================================

``make signoff SIGNOFF_ARGS=--record`` ran once from an empty build folder in
a fresh checkout of commit ``1288276``, with nothing done by hand, in
117 minutes. It was not signed off, and its skew miss led to the bound in
``runs/skew_1_1.rst`` and to a second release run (``runs/release_1_1.rst``). Every stage ran at the thread counts that the Makefile
pins, and up to the eco stage the run matched the trial build figure for
figure (``runs/hold_repair_1_1.rst``).

.. image:: release_1_1_first_run.png
   :width: 400
   :alt: routed oxt_ntt of the first release 1.1 run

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
     - +2.7
     - +7.6
     - +4.7
     - 518 s
     - 2,548 hold buffers (3,148 in release 1.0), placement estimate
   * - Clock report, global-route parasitics
     - 
     - 
     - 
     - 21 s
     - clock-pin slew 41.0 ps at SS and 38.0 ps at TT, 0 pins over 55 ps
   * - Global route before repair
     - -64.2
     - -6.1
     - -17.4
     - 
     - 
   * - Global route and repair
     - -24.5
     - +13.4
     - +7.9
     - 2,307 s with routing
     - 4,532 hold buffers (4,554 in release 1.0)
   * - Detailed route, extracted
     - +0.5
     - +3.7
     - -7.4
     - 
     - 0 router markers; five scan inputs of ``u_port_out.reorder_data`` fail
   * - Eco, two rounds
     - +3.6
     - +11.7
     - +2.3
     - 1,217 s
     - 0 router markers, repaired database kept
   * - Final, extracted
     - +4.6
     - +11.7
     - +2.3
     - 292 s
     - 70,007 cells, 4,595 hold buffers (335.0 um2)

The eco stage's checks report:

.. code-block:: text

   before              ss setup 0.5 hold 3.7, ff setup 228.9 hold -7.4, slew 0 cap 0
   after               ss setup 3.6 hold 11.7, ff setup 225.9 hold 2.3, slew 0 cap 0
   cells changed       134 (63 new, 2 resized, 0 moved, 0 removed, 69 rewired) in 2 rounds
   nets rerouted       138 (142 touched by the repair, in 2 routes)
   router DRC markers  0
   untouched endpoints 10434 endpoints, setup -12.5 to +8.3 ps, hold -3.1 to +3.9 ps
   database kept       repaired in round 2

Its first round met hold at FF (+2.3 ps) but the routing of its 63 buffers
took the worst setup path from +7.6 ps after the repair to -3.0 ps, and the
second round resized two cells and met setup again.

Sign-off
--------

The command's verdict was ``SIGNOFF FAIL``, and ``make signoff`` printed it
last and returned an error. Every timing and layout check passed: ``slack``
(36 of 36, setup and hold at SS, TT and FF in both modes), ``clocks`` (16 of
16), ``electrical``, ``routing``, ``drc``, ``lvs``, ``grid``, ``ir`` and the
rest. Two checks failed. ``rebuilt`` compared the release 1.0 Liberty models,
still committed in that checkout, with the ones this run built, which differ
by up to 23 ps because the clock tree changed. ``faults`` failed on its entry
``sram_clock_cut``, because ``check_clock_tree`` must pass on the clean copy
before the planted fault is judged, and it failed on the skew.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  rebuilt      1 of 3 items passed
            fail views/oxt_ntt_ss.lib: 1195 entries differ from build/oxt_ntt/views/oxt_ntt_ss.lib
    ERROR faults       10 of 11 items passed
            error sram_clock_cut: the command fails without the fault
    SIGNOFF FAIL oxt_ntt (not signed off): 27 passed; failed: rebuilt, faults;
                 not applicable: lock, frozen, antenna, levels, record
    make signoff: failed: signoff check_clock_tree

The project's scripts: ``check_scan`` (25 passed, 0 failed),
``check_clock_tree`` at TT and FF, ``check_slvt_share``,
``check_utilization``, ``check_gds_layers``, ``x-check``, ``check_outline``,
``check_abstract``, ``check_timing_model``, ``check_views_annotation`` and
``check_handoff_gds`` passed. ``check_clock_tree`` failed at SS:

::

    clk: 4771 sinks (4757 flops, 14 SRAM), 1127 tree buffers, insertion 251.3 to 333.5 ps, skew 82.2 ps
    clk flops: 4757 clock pins, insertion mean 303.9 ps, 280.3 ps at ingress_tile[2]_reg/CLK to 333.5 ps
    clk SRAM: 14 clock pins, insertion mean 261.8 ps, 251.3 ps at u_twiddle.u_flo0.u_macro/clk to 277.2 ps
    clk: 4771 clock pins, worst slew 35.0 ps at u_lanenet_in.hold_data[23]_reg/CLK, 0 over 55 ps
    FAIL check_clock_tree: clk skew 82.2 ps over 80 ps (1 faults at SS)

The views that this run built were committed after it (``a756f81``). The
flow changed again before the second release run, which committed its own.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS
     - +3.9 ps
     - +4.6 ps
   * - Hold at FF
     - -7.6 ps on 44 endpoints
     - +2.3 ps at FF, +11.7 ps at SS
   * - Clock-pin slew at TT
     - 73.3 ps on 16 pins
     - 31.8 ps (``check_clock_tree``), 0 pins over 55 ps
   * - Clock insertion at SS, flops
     - 279.8 to 339.1 ps
     - 280.3 to 333.5 ps
   * - Clock insertion at SS, SRAMs
     - 288.1 to 324.9 ps
     - 251.3 to 277.2 ps
   * - Skew over flops and SRAMs at SS
     - 59.3 ps
     - 82.2 ps (flops alone 53.2 ps)
   * - Hold buffers after global route, final
     - 4,554, 4,554 (332.0 um2)
     - 4,532, 4,595 (335.0 um2)
   * - Eco stage
     - 795 markers, routed database kept
     - 0 markers, repaired database kept

Not checked
-----------

The two rows of ``signoff/pending`` are the skew (``check_clock_tree``) and
the ``faults`` entry that cannot be judged while it fails.

``signoff run --release`` was not run on the release commit. It cannot
pass while ``check_clock_tree`` stays open. The SRAM-path slack and the
macro power are estimates on the macro's typical view. The hold margin at FF
(+2.3 ps) misses the +3 ps aim, setup at SS (+4.6 ps) misses the +10 ps aim,
and the final hold buffer count (4,595) is 41 over release 1.0's 4,554. The
integration figures (``make integration-figures``) were not renewed for this
layout.
