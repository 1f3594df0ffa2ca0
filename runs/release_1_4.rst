Release run: release 1.4
========================

``make signoff SIGNOFF_ARGS=--record`` ran once from an empty build folder in
a fresh checkout of commit ``909fdf4``, with nothing done by hand, in 253
minutes, at the thread counts that the Makefile pins (four, eight for
routing). The layout equals that of the development build
(``runs/dev_1_4.rst``): the synthesized netlist and the floorplan, placed,
clock tree, global-route, routed, eco and final databases, the final DEF and
both SPEF files are the same byte for byte (SPEF but for its ``*DATE`` line),
and the GDS differs only in the date stamps of its BGNLIB and BGNSTR records.

.. image:: release_1_4.png
   :width: 400
   :alt: routed oxt_ntt of release 1.4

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
     - +1.0
     - +12.4
     - +4.9
     - 1,830 s
     - placement estimate
   * - Global route before repair
     - -70.4
     - +10.4
     - -6.0
     -
     -
   * - Global route and both repairs
     - -6.9
     - +24.9
     - +9.5
     - 4,240 s with routing
     -
   * - Detailed route, extracted
     - +15.5
     - +1.4
     - -0.6
     -
     - 0 router markers, 0 antenna violations
   * - Eco, one round
     - +15.5
     - +19.8
     - +6.5
     - 2,628 s
     - 4 hold buffers, 0 router markers, repaired database kept
   * - Final, extracted
     - +15.5
     - +19.3
     - +6.5
     - 569 s
     - 67,130 cells, 2,091 hold buffers (152.4 um2)

The eco stage's checks report (``reports/5_2_eco_checks.txt``):

.. code-block:: text

   before              ss setup 15.5 hold 1.4, ff setup 260.7 hold -0.6, scan_en hold 16.1, slew 0 cap 0, slow leaf nets 0
   after               ss setup 15.5 hold 19.8, ff setup 260.7 hold 6.5, scan_en hold 16.1, slew 0 cap 0, slow leaf nets 0
   cells changed       8 (4 new, 0 resized, 0 moved, 0 removed, 4 rewired) in 1 rounds
   hold buffers        4 inserted, 2091 in the kept database (2087 routed)
   router DRC markers  0
   database kept       repaired in round 1

Sign-off
--------

The command's verdict was ``SIGNOFF PASS``, and ``make signoff`` printed it
last and returned 0. ``rebuilt`` passed on the views committed at
``909fdf4``, and ``runs/signoff.csv`` as this run wrote it equals the
committed one.

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        54 of 54 items passed, 1655 s
    PASS  crossings    9 of 9 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 2356 s
    PASS  clocks       24 of 24 items passed, 2357 s
    PASS  drc          3 of 3 items passed, 3204 s
    PASS  mutants      2 of 2 items passed, 3259 s
    PASS  faults       11 of 11 items passed, 282 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oxt_ntt: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every project script passed on the final layout: ``check_scan`` (25 of 25,
all eight chains), ``check_clock_tree`` at SS, TT and FF in both modes,
``check_slvt_share``, ``check_utilization``, ``check_gds_layers``,
``x-check``, ``check_outline``, ``check_abstract``, ``check_timing_model``,
``check_views_annotation``, ``check_handoff_gds``, ``power_breakdown`` and
``check_scan_enable_bounds``::

    clk: 4774 sinks (4760 flops, 14 SRAM), 1057 tree buffers, insertion 259.2 to 319.7 ps, skew 60.6 ps
    clk: 6822 tree pins, worst slew 105.1 ps at clkbuf_leaf_17_clk/A, no clock-path limit in the SDC
    clk: 4774 clock pins, worst slew 40.4 ps at u_lanenet_out.lane_output[2].upper_word[19]_reg/CLK, 0 over 55 ps
    scan_en clk to ring_clk: 193 ends, least required 9930.3 ps, worst slack 8564.0 ps
    scan_en ring_clk to clk: 4899 ends, least required 9910.3 ps, worst slack 7841.7 ps

``power_breakdown`` (TT, workload activity)::

    class            cells   area um2   internal  switching    leakage   total mW
    clock tree        1228      347.4      3.829      2.491      0.006      6.327
    registers         4953     1805.4      4.613      0.861      0.014      5.488
    hold buffers      2091      152.4      0.124      0.087      0.002      0.213
    other logic      58858     6013.7      5.606      7.590      0.053     13.250
    macros              14     9831.4     16.867      0.130      1.805     53.801
    total            67144    18150.2     31.040     11.159      1.879     79.079

Not run to its end
------------------

``signoff run signoff/oxt_ntt.toml --release`` was started on the same build,
with its own output folder and ``signoff/pending`` empty, and had not ended
when the working session had to stop; it has no verdict. It stands in
``signoff/pending``.

Not checked
-----------

The SRAM-path slack and the macro power and IR figures are estimates on the
macro's typical view. The aims for the hold buffers (2,000 in all, 500 on
scan hops, 474 on port paths) and for hold at FF before the eco stage
(+3 ps) are missed, and the constraints set no clock-path transition limit
(worst tree pin 105.1 ps at SS). The release note lists the surviving
mutants.
