Release run: release 1.1
========================

``make signoff SIGNOFF_ARGS=--record`` ran once from an empty build folder in
a fresh checkout of commit ``aaca31a``, with nothing done by hand, in
121 minutes. Every stage ran at the thread counts that the Makefile
pins. This is the second release run of release 1.1. The first, at
``1288276``, missed the skew limit (``runs/release_1_1_first_run.rst``), and
the bound on the SRAM clock lead that followed is in ``runs/skew_1_1.rst``.
The build recorded there ran the same flow from the same placed database, and
this run matched it figure for figure: the placed, clock tree, routed and
final databases are byte for byte the same, and so are the reports.

.. image:: release_1_1.png
   :width: 400
   :alt: routed oxt_ntt of release 1.1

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
     - +9.2
     - +3.5
     - 582 s
     - 2,778 hold buffers, placement estimate
   * - Clock report, global-route parasitics
     -
     -
     -
     - 26 s
     - skew 56.7 ps at SS, clock-pin slew 39.9 ps at SS and 37.3 ps at TT
   * - Global route before repair
     - -66.2
     - +7.0
     - -10.0
     -
     -
   * - Global route and both repairs
     - -2.0
     - +17.7
     - +8.7
     - 2,905 s with routing
     - 5,014 hold buffers
   * - Detailed route, extracted
     - +11.7
     - +11.5
     - -3.9
     -
     - 0 router markers, skew 47.5 ps at SS; one scan input fails at FF
       (``u_port_out.reorder_data[792]_reg/SI``)
   * - Eco, one round
     - +11.7
     - +11.5
     - +5.0
     - 626 s
     - 0 router markers, repaired database kept
   * - Final, extracted
     - +11.7
     - +11.5
     - +5.0
     - 278 s
     - 70,488 cells, 5,025 hold buffers (366.3 um2)

The eco stage's checks report:

.. code-block:: text

   before              ss setup 11.7 hold 11.5, ff setup 234.9 hold -3.9, slew 0 cap 0
   after               ss setup 11.7 hold 11.5, ff setup 234.9 hold 5.0, slew 0 cap 0
   cells changed       22 (11 new, 0 resized, 0 moved, 0 removed, 11 rewired) in 1 rounds
   nets rerouted       22 (22 touched by the repair, in 1 routes)
   router DRC markers  0
   untouched endpoints 10858 endpoints, setup -12.5 to +3.2 ps, hold -1.8 to +4.7 ps
   database kept       repaired in round 1

Setup needed no repair (+11.7 ps at SS against the stage's 10 ps margin). The
hold repair found 12 endpoints under its 5 ps margin at FF, one of them
failing, and inserted 11 hold buffers (9 in the resizer's closing message,
which counts its last pass only; 11 new hold cells in the database). The
repair did not stop with RSZ-0074.
Release 1.1 aimed at hold met at FF before the eco stage, and this one scan
hop missed that by 3.9 ps. SRAM inputs and port registers, the classes that
the route stage's extra hold uncertainty covers, met it.

Sign-off
--------

The command's verdict was ``SIGNOFF PASS``, and ``make signoff`` printed it
last and returned 0. ``rebuilt`` passed on the views committed at
``1398f9d``, and ``faults`` passed on all 11 planted faults, the SRAM clock
cut among them.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 604 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  faults       11 of 11 items passed, 144 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oxt_ntt: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every project script passed on the final layout: ``check_scan`` (25 passed,
0 failed, on all eight chains), ``check_clock_tree`` at SS, TT and FF,
``check_slvt_share``, ``check_utilization``, ``check_gds_layers``,
``x-check``, ``check_outline``, ``check_abstract``, ``check_timing_model``,
``check_views_annotation`` and ``check_handoff_gds``.

::

    clk: 4771 sinks (4757 flops, 14 SRAM), 1141 tree buffers, insertion 279.7 to 327.2 ps, skew 47.5 ps
    clk flops: 4757 clock pins, insertion mean 303.0 ps, 279.7 ps at ingress_tile[2]_reg/CLK to 327.2 ps
    clk SRAM: 14 clock pins, insertion mean 294.9 ps, 284.9 ps at u_twiddle.u_fhi0.u_macro/clk to 304.7 ps
    clk: 4771 clock pins, worst slew 33.6 ps at u_twiddle.u_flo0.u_macro/clk, 0 over 55 ps
    PASS check_clock_tree

``signoff run signoff/oxt_ntt.toml --release`` then ran on the same build,
with ``runs/signoff.csv`` as that run wrote it, and also passed, with
``record`` compared (19 of 19)::

    SIGNOFF PASS oxt_ntt: 30 passed; not applicable: lock, frozen, antenna, levels

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - First 1.1 run
     - Release 1.1
   * - Setup at SS
     - +3.9 ps
     - +4.6 ps
     - +11.7 ps
   * - Hold at FF
     - -7.6 ps on 44 endpoints
     - +2.3 ps
     - +5.0 ps
   * - Clock-pin slew at TT
     - 73.3 ps on 16 pins
     - 31.8 ps
     - 28.4 ps
   * - Clock insertion at SS, flops
     - 279.8 to 339.1 ps
     - 280.3 to 333.5 ps
     - 279.7 to 327.2 ps
   * - Clock insertion at SS, SRAMs
     - 288.1 to 324.9 ps
     - 251.3 to 277.2 ps
     - 284.9 to 304.7 ps
   * - Skew over flops and SRAMs at SS
     - 59.3 ps
     - 82.2 ps
     - 47.5 ps
   * - Hold buffers after global route, final
     - 4,554, 4,554 (332.0 um2)
     - 4,532, 4,595 (335.0 um2)
     - 5,014, 5,025 (366.3 um2)
   * - Power at TT, workload
     - 77.7 mW
     - 79.1 mW
     - 79.2 mW
   * - Eco stage
     - 795 markers, routed database kept
     - 0 markers, repaired database kept
     - 0 markers, repaired database kept

Not checked
-----------

The SRAM-path slack and the macro power and IR figures are estimates on the
macro's typical view. The mutant run leaves four survivors. The clock gating
test (``make clock-gating``) fails on two of them, the SRAM gate's test
enable inverted (16) and the butterfly gate's enable held at 1 (106), but the
command's own mutant run cannot see it. The other two are those read in
``runs/third_full_pass.rst``: a Montgomery step's zero test held at 1 (6),
which gives the same twiddles for every canonical operand, and the
configuration's activate condition inverted for ``config_id`` alone (96),
which no test kills. The hold buffers (5,025, 366.3 um2) are 471 over
release 1.0's. Against the first run, those on SRAM inputs rose from 46 to
119 and those on functional register paths from 436 to 884, and the second
rise was not traced to a cause.

The hold-buffer classes in this record are those of the report as it then
was, which classed each buffer by its first load. By path, the buffers of
this layout are 844 on SRAM input paths, 3,392 on scan hops, 597 on port
paths and 192 between registers (``runs/sram_lead_steps.rst``).
