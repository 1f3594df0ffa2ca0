Development build of release 1.4: egress order, ring during a core reset, scan_en timed
===========================================================================================

Release 1.4 changes the RTL in two places and the constraints in one, so the
block was laid out once more from an empty build folder. The sequencer now
starts the egress of a tile when its transform ends, the ring side holds no
frame while the core is in reset, and ``scan_en`` is timed in a sign-off mode
of its own (design review R3-1 to R3-3). This record covers that build, the
sign-off command and the project's scripts on it, and the release run that was
started and stopped.

.. image:: dev_1_4.png
   :width: 400
   :alt: routed oxt_ntt of the release 1.4 development build

The build
---------

The flow ran from an empty folder in a worktree with the RTL of ``c0e4d74``
and the constraints and flow of ``61dfba0`` (``make final views``, four
threads, eight for routing). Its first tree stage stopped in
``limit_sram_lead``:

.. code-block:: text

   limit_sram_lead: u_tilebuf.u_lane3_a.u_clock_gate.kit_cell.u_icg/CLK 75.8 ps ahead of the latest register at 327.1 ps
   Error: cts.tcl, 688 limit_sram_lead: u_tilebuf.u_lane3_a.u_clock_gate.kit_cell.u_icg/CLK still 42.7 ps ahead after the last step

With the new netlist the placement differs, and one SRAM pin stayed over the
40 ps bound after the largest step (``ICGx8DC`` behind a ``BUFx2``). Two steps
were added, ``BUFx2`` with the gate one and two sizes smaller (``36f8e3f``),
and the stage was run again from the same placement: that SRAM took the last
step and ended 35.9 ps ahead. The rest of the flow ran without a change. The
tree stage took 1,974 s, routing 4,856 s and the eco stage 2,322 s, all with
other runs beside them on the machine.

The flow's inputs are those of ``17f8b88`` but one: ``constraints/oxt_ntt.sdc``
then carried two bounds on ``scan_en`` written with ``-through`` the port,
which ``866f707`` replaced by bounds from the port to each clock. In the tree,
route and eco stages the flow bounds every path from ``scan_en`` to 10,000 ps
by ``free_scan_enable`` anyway, so both forms give the same bound there. A
second build from an empty folder at ``a4339e7``, whose constraints carried no
such bound at all, reached the same synthesized netlist and the same
floorplan, global placement and placed databases byte for byte before it was
stopped (see Release run below). The stages after placement were not run
twice, so that they are the same is an argument, not a measurement.

The tree
--------

The tree stage's clock report on global-route parasitics read later
registers than in release 1.3:

.. code-block:: text

   clk: 4774 sinks (4760 flops, 14 SRAM), 1057 tree buffers, insertion 277.9 to 356.6 ps, skew 78.7 ps
   clk: 6822 tree pins, worst slew 142.7 ps at clkbuf_leaf_16_clk/A, no clock-path limit in the SDC

The latest registers, ``u_bf1.y_out``, hang behind the butterfly gate's
balancing buffers, which the placement estimate sets, and the global-route
estimate puts 29.5 ps more on that branch than the placement estimate did
(17.3 ps in release 1.3). The report does not stop the stage. On the final
layout the insertion and skew are those of the table below.

Scan chains
-----------

.. code-block:: text

   stitch                  same net   between   length um worst hold ps    under 5 ps
   placement                   2102      2843       11485         -33.3           995
   clock leaf nets             4466       479       17218         -21.8           109

Chain 7 holds the ring domain, now 193 flops with the frame register and the
core reset's synchronizer.

Sign-off
--------

``signoff run signoff/oxt_ntt.toml --record`` ran whole on this layout in the
worktree checked out at ``17f8b88``, whose constraints held the form of
``866f707`` (the ``scan_en`` bounds from the port to each clock), with the
committed views of that commit:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  crossings    9 of 9 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF PASS oxt_ntt: 29 passed; not applicable: lock, frozen, antenna, levels, record

That form also bounds the paths from ``scan_en`` into its own clock's
registers, and the views session then stopped (``no figure of the block for
the model's arc scan_en ring_clk setup_rising rise``), so ``make views``
would fail on a clean build. The constraints went back to the form through
the port with which this layout and its views were built (``9a4ff23``), and
``signoff run --only timing`` ran again:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at constraints/oxt_ntt.sdc:94, set_max_delay at constraints/oxt_ntt.sdc:96
   PASS  sdc          30 of 30 items passed

The timer applies both lines. The bounds were moved into
``constraints/test.sdc``, written from the port to each clock, so that they
bind only in the test mode and neither the views session nor the
exceptions check meets them in another mode; ``signoff run --early`` on the
placed database then passed ``exceptions`` (3 of 3), ``constrained`` and
``sdc``. ``make check_scan_enable_bounds`` checks the bounds in place:

.. code-block:: text

   scan_en clk to ring_clk: 193 ends, least required 9930.3 ps, worst slack 8564.0 ps
   scan_en ring_clk to clk: 4899 ends, least required 9910.3 ps, worst slack 7841.7 ps
   PASS check_scan_enable_bounds

On a copy of the constraints without the two lines it failed, with the same
ends held to the 1,000 ps crossing bound (worst slack -436.0 and -1,158.3 ps).

Project scripts on this layout: ``check_scan`` (25 of 25, all eight chains),
``check_clock_tree`` (SS, TT, FF, both modes), ``check_slvt_share``,
``check_utilization``, ``check_gds_layers``, ``x-check``, ``check_outline``,
``check_abstract``, ``check_views_annotation``, ``check_handoff_gds`` and
``check_timing_model`` (with the restored constraints) passed.
``power_breakdown`` was not run to its end in this session. The committed
views were written with the bounds through the port in the common
constraints. The SS and FF models written again from the final constraints
on the same layout are the same byte for byte.
``runs/signoff.csv`` holds the figures of the whole run above.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - This build
   * - Setup, SS; hold, SS and FF
     - +22.3; +21.7, +5.1 ps
     - +15.5; +19.2, +6.5 ps
   * - Hold at SS and FF in the test mode
     - -0.5, -7.0 ps (timed on the release 1.3 layout)
     - +19.2, +6.5 ps (the block's worst; ``scan_en`` +16.1 ps in the eco stage)
   * - Hold at FF before the eco stage
     - +3.9 ps
     - -0.6 ps
   * - Insertion at SS; skew at SS, TT, FF
     - 266.5 to 334.2; 67.7, 58.1, 52.5 ps
     - 259.2 to 319.7; 60.6, 43.2, 36.6 ps
   * - Hold buffers
     - 2,087 (152.1 um2)
     - 2,091 (152.4 um2)
   * - Cells, cell area, power at TT, IR
     - 67,515, 8,363.3 um2, 79.0 mW, 2.32%
     - 67,130, 8,318.9 um2, 79.1 mW, 2.35%

Release run
-----------

``make final views`` started from an empty build folder in a fresh checkout
of ``a4339e7`` at 04:57 and was stopped in the tree stage at 05:42, because
with the routing times of this machine under load it could not end within
the working session. Its netlist and its floorplan, global placement and
placed databases equal this build's byte for byte. The release run that ended
is recorded in ``release_1_4.rst``.

Not done
--------

The views hold no SDC of the test mode. The route stage's 14 ps of extra
input hold margin leaves ``scan_en`` out. Hold at FF before the eco stage
(-0.6 ps) is below the aim of +3 ps.
