Release run: release 1.3
========================

``make signoff SIGNOFF_ARGS=--record`` ran once from an empty build folder in
a fresh checkout of commit ``210ade6``, with nothing done by hand, in
114 minutes. Every stage ran at the thread counts that the Makefile
pins. The development build of ``runs/dev_1_3.rst`` ran the same flow from
the same placed database, and this run matched it: the clock tree, routed, eco and final databases are the same byte for byte, and so is the placed database of release 1.2.

.. image:: release_1_3.png
   :width: 400
   :alt: routed oxt_ntt of release 1.3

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
   * - Clock tree, chains by leaf net, repair
     - +0.9
     - +12.4
     - +4.8
     - 445 s
     - 704 hold buffers, placement estimate; hops between leaf nets 2,923
       to 509
   * - Clock report, global-route parasitics
     -
     -
     -
     - 20 s
     - skew 57.6 ps at SS, clock-pin slew 41.4 ps at SS and 34.8 ps at TT,
       latest register 348.7 ps
   * - Global route before repair
     - -75.9
     - +14.2
     - -6.2
     -
     -
   * - Global route and both repairs
     - -3.3
     - +24.4
     - +9.5
     - 2,389 s with routing
     - 2,083 hold buffers
   * - Detailed route, extracted
     - +7.0
     - +22.2
     - +3.9
     -
     - 0 router markers; one leaf net with three clock pins over 60 ps at
       TT
   * - Eco, one round
     - +22.3
     - +22.0
     - +5.1
     - 850 s
     - the leaf net split, 0 router markers, repaired database kept
   * - Final, extracted
     - +22.3
     - +21.0
     - +5.1
     - 309 s
     - 67,515 cells, 2,087 hold buffers (152.1 um2)

The eco stage's checks report:

.. code-block:: text

   before              ss setup 7.0 hold 22.2, ff setup 252.3 hold 3.9, slew 0 cap 0, slow leaf nets 1
   after               ss setup 22.3 hold 22.0, ff setup 252.4 hold 5.1, slew 0 cap 0, slow leaf nets 0
   cells changed       19 (5 new, 0 resized, 0 moved, 0 removed, 14 rewired) in 1 rounds
   hold buffers        4 inserted, 2087 in the kept database (2083 routed)
   nets rerouted       17 (13 touched by the repair, in 2 routes)
   router DRC markers  0
   untouched endpoints 10880 endpoints, setup -23.0 to +23.8 ps, hold -18.4 to +23.9 ps
   database kept       repaired in round 1

The split moved 9 of the 18 clock pins of
``clknet_2_1__leaf_u_lanenet_out.lane_output[1].output_clk`` to a copy of
its ``BUFx16f``. In the same round the setup repair raised SS setup from
+7.0 ps to the stage's 10 ps target, and the hold repair inserted 4 buffers.
The round's reroute and extraction moved the untouched endpoints too, which
is why setup ended at +22.3 ps.

Sign-off
--------

The command's verdict was ``SIGNOFF PASS``, and ``make signoff`` printed it
last and returned 0. ``rebuilt`` passed on the views committed at
``210ade6``.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  clocks       16 of 16 items passed, 638 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  faults       11 of 11 items passed, 150 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oxt_ntt: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every project script passed on the final layout: ``check_scan``,
``check_clock_tree`` at SS, TT and FF in both modes, ``check_slvt_share``,
``check_utilization``, ``check_gds_layers``, ``x-check``, ``check_outline``,
``check_abstract``, ``check_timing_model``, ``check_views_annotation``,
``check_handoff_gds`` and ``power_breakdown``. ``check_scan`` passed 25
tests on all eight chains of the final netlist, against the tree stage's
chain report. At SS, ``check_clock_tree`` gave::

    clk: 4771 sinks (4757 flops, 14 SRAM), 1131 tree buffers, insertion 266.5 to 334.2 ps, skew 67.7 ps
    clk flops: 4757 clock pins, insertion mean 300.6 ps, 271.0 ps at u_port_in.in_data_sample[79]_reg/CLK to 334.2 ps at u_lanenet_in.hold_data[82]_reg/CLK
    clk SRAM: 14 clock pins, insertion mean 277.8 ps, 266.5 ps at u_twiddle.u_flo1.u_macro/clk to 290.9 ps at u_tilebuf.u_lane0_a.u_macro/clk
    clk: 7011 tree pins, worst slew 100.2 ps at clkbuf_leaf_32_clk/A, no clock-path limit in the SDC
    clk: 4771 clock pins, worst slew 42.4 ps at u_lanenet_in.hold_data[82]_reg/CLK, 0 over 55 ps
    PASS check_clock_tree

``signoff run signoff/oxt_ntt.toml --release`` then ran on the same build,
with its own output folder and ``runs/signoff.csv`` as that run wrote it, and
also passed, with ``record`` compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oxt_ntt: 30 passed; not applicable: lock, frozen, antenna, levels

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Setup at SS
     - +11.7 ps
     - +10.5 ps
     - +22.3 ps
   * - Hold at FF; before the eco stage
     - +5.0; -3.9 ps
     - +4.7; -5.1 ps
     - +5.1; +3.9 ps
   * - Clock-pin slew at TT
     - 28.4 ps
     - 36.7 ps
     - 39.1 ps
   * - Clock insertion at SS, flops
     - 279.7 to 327.2 ps
     - 278.2 to 329.2 ps
     - 271.0 to 334.2 ps
   * - Clock insertion at SS, SRAMs
     - 284.9 to 304.7 ps
     - 266.3 to 291.2 ps
     - 266.5 to 290.9 ps
   * - Skew over flops and SRAMs at SS
     - 47.5 ps
     - 62.9 ps
     - 67.7 ps
   * - Hold buffers (SRAM, scan, ports, registers)
     - 5,025 (844, 3,392, 597, 192)
     - 4,807 (575, 3,434, 563, 235)
     - 2,087 (633, 619, 562, 273)
   * - Cell area
     - 8,579.3 um2
     - 8,563.8 um2
     - 8,363.3 um2
   * - Power at TT, workload
     - 79.2 mW
     - 79.2 mW
     - 79.0 mW

Not checked
-----------

The SRAM-path slack and the macro power and IR figures are estimates on the
macro's typical view. The mutant run leaves four survivors, the same four as
in release 1.2 (``doc/release_1_3.rst``). The aims for the hold buffers
(2,000 in all, 500 on scan hops, 474 on port paths) are missed, and the
clock tree has no transition limit in the constraints yet
(``runs/tree_slew_1_3.rst``). The tree stage's ``check_clock_tree`` on
global-route parasitics reads the latest register at 348.7 ps, which routed
and extracted is at 334.2 ps.
