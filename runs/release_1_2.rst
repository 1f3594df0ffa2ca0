Release run: release 1.2
========================

``make signoff SIGNOFF_ARGS=--record`` ran once from an empty build folder in
a fresh checkout of commit ``770eab7``, with nothing done by hand, in
129 minutes. Every stage ran at the thread counts that the Makefile
pins. The development build of ``runs/sram_lead_steps.rst`` ran the same flow
from the same placed database, and this run matched it: the placed, clock
tree, routed and final databases are the same byte for byte.

.. image:: release_1_2.png
   :width: 400
   :alt: routed oxt_ntt of release 1.2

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
     - +8.5
     - +3.6
     - 860 s
     - 2,685 hold buffers, placement estimate; SRAM pins 32.3 to 39.8 ps
       ahead of the latest register
   * - Clock report, global-route parasitics
     -
     -
     -
     - 30 s
     - skew 61.4 ps at SS, clock-pin slew 46.0 ps at SS and 43.0 ps at TT,
       latest register 359.9 ps (over 350 ps in this estimate only)
   * - Global route before repair
     - -65.9
     - +7.5
     - -5.6
     -
     -
   * - Global route and both repairs
     - -7.8
     - +14.5
     - +3.1
     - 2889 s with routing
     - 4,747 hold buffers
   * - Detailed route, extracted
     - +6.0
     - +5.5
     - -5.1
     -
     - 0 router markers; two scan inputs fail at FF
       (``u_port_out.reorder_data[792]_reg/SI`` -5.1 ps,
       ``u_port_out.reorder_data[782]_reg/SI`` -1.1 ps)
   * - Eco, one round
     - +10.5
     - +13.4
     - +4.7
     - 629 s
     - 0 router markers, repaired database kept
   * - Final, extracted
     - +10.5
     - +13.4
     - +4.7
     - 491 s
     - 70,254 cells, 4,807 hold buffers (350.5 um2)

The eco stage's checks report:

.. code-block:: text

   before              ss setup 6.0 hold 5.5, ff setup 227.3 hold -5.1, slew 0 cap 0
   after               ss setup 10.5 hold 13.4, ff setup 227.2 hold 4.7, slew 0 cap 0
   cells changed       167 (61 new, 1 resized, 0 moved, 0 removed, 105 rewired) in 1 rounds
   nets rerouted       124 (124 touched by the repair, in 1 routes)
   router DRC markers  0
   untouched endpoints 10677 endpoints, setup -2.1 to +7.4 ps, hold -2.3 to +1.0 ps
   database kept       repaired in round 1

Setup at SS was under the stage's 10 ps margin. Its repair resized one gate
on the worst path (to ``u_bf0.multiplier.stage3_partial[22]_reg/D``), and the
slew repair added one buffer. The hold repair found 61 endpoints under its
5 ps margin at FF, two of them failing, and inserted 60 hold
buffers. Its closing message gives 3, the count of its last pass only. The
60 are the new hold cells of ``5_2_eco.odb`` against ``5_route.odb``. Neither
repair stopped with RSZ-0074.

Sign-off
--------

The command's verdict was ``SIGNOFF PASS``, and ``make signoff`` printed it
last and returned 0. ``rebuilt`` passed on the views committed at
``770eab7``.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 543 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  faults       11 of 11 items passed, 169 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oxt_ntt: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every project script passed on the final layout: ``check_scan``,
``check_clock_tree`` at SS, TT and FF, ``check_slvt_share``,
``check_utilization``, ``check_gds_layers``, ``x-check``, ``check_outline``,
``check_abstract``, ``check_timing_model``, ``check_views_annotation`` and
``check_handoff_gds``. ``check_scan`` passed 25 tests on all eight chains.
At SS, ``check_clock_tree`` gave::

    clk: 4771 sinks (4757 flops, 14 SRAM), 1139 tree buffers, insertion 266.3 to 329.2 ps, skew 62.9 ps
    clk flops: 4757 clock pins, insertion mean 303.7 ps, 278.2 ps at ingress_tile[2]_reg/CLK to 329.2 ps at u_lanenet_in.hold_data[191]_reg/CLK
    clk SRAM: 14 clock pins, insertion mean 279.3 ps, 266.3 ps at u_twiddle.u_flo1.u_macro/clk to 291.2 ps at u_tilebuf.u_lane0_a.u_macro/clk
    clk: 7027 tree pins, worst slew 100.7 ps at clkbuf_leaf_32_clk/A, no clock-path limit in the SDC
    clk: 4771 clock pins, worst slew 40.4 ps at u_lanenet_out.lane_output[2].lower_word[24]_reg/CLK, 0 over 55 ps
    PASS check_clock_tree

``signoff run signoff/oxt_ntt.toml --release`` then ran on the same build,
with ``runs/signoff.csv`` as that run wrote it, and also passed, with
``record`` compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oxt_ntt: 30 passed; not applicable: lock, frozen, antenna, levels

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup at SS
     - +3.9 ps
     - +11.7 ps
     - +10.5 ps
   * - Hold at FF
     - -7.6 ps on 44 endpoints
     - +5.0 ps
     - +4.7 ps
   * - Clock-pin slew at TT
     - 73.3 ps on 16 pins
     - 28.4 ps
     - 36.7 ps
   * - Clock insertion at SS, flops
     - 279.8 to 339.1 ps
     - 279.7 to 327.2 ps
     - 278.2 to 329.2 ps
   * - Clock insertion at SS, SRAMs
     - 288.1 to 324.9 ps
     - 284.9 to 304.7 ps
     - 266.3 to 291.2 ps
   * - Skew over flops and SRAMs at SS
     - 59.3 ps
     - 47.5 ps
     - 62.9 ps
   * - Hold buffers (SRAM input paths, by path)
     - 4,554 (773)
     - 5,025 (844)
     - 4,807 (575)
   * - Cell area
     - 8,428.2 um2
     - 8,579.3 um2
     - 8,563.8 um2
   * - Power at TT, workload
     - 77.7 mW
     - 79.2 mW
     - 79.2 mW
   * - Eco stage
     - 795 markers, routed database kept
     - 0 markers, repaired database kept
     - 0 markers, repaired database kept

Not checked
-----------

The SRAM-path slack and the macro power and IR figures are estimates on the
macro's typical view. The mutant run leaves four survivors, the same four as
in release 1.1 (``doc/release_1_2.rst``). The hold buffers (4,807, 350.5 um2)
are 253 over release 1.0's, in scan hops and port paths. The causes of the
scan hops' rise are in ``runs/sram_lead_steps.rst`` and are not mended. The tree stage's ``check_clock_tree`` on
global-route parasitics failed on the latest register's insertion (359.9 ps
against 350 ps). That report does not stop the stage, and extracted the same
register is at 329.2 ps.
