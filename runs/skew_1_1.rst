Skew over flops and SRAM pins, and the repairs after the tree
=============================================================

The first release 1.1 run missed one limit: the skew over every flop and SRAM
clock pin at SS was 82.2 ps against 80 ps (``check_clock_tree`` on the
extracted layout). This record finds what sets that skew, gives the bound
that the tree stage now puts on the SRAM pins, and covers two repair faults
that the new tree exposed, one in the route stage and one in the eco stage.

What sets the skew
------------------

The two ends of the 82.2 ps were the latest register
(``u_lanenet_in.hold_data[139]_reg``, 333.5 ps) and the earliest SRAM pins
(``u_twiddle.u_flo0`` and ``u_twiddle.u_fhi0``, 251.3 ps). The registers
alone spread 53.2 ps and the SRAM pins 25.9 ps. A lead of 35 ps instead of
50 ps gave 76.9 ps in the trial build, but its earliest SRAM pin was still at
253.8 ps. The lead moves the target of the SRAM branches, and the earliest
pin is set instead by the balancing window (12 ps either side) and by how far
routing moves each branch from the tree stage's estimate.

We dumped the SS clock arrival of all 4,771 sinks of the first release run
three times: on ``4_cts.odb`` with the placement estimate that the balancing uses,
on ``4_cts.odb`` with the tree stage's global-route parasitics, and on
``6_final.odb`` with the extracted SPEF. The table gives extracted minus
estimate, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Estimate
     - Registers, mean and sd
     - SRAM pins, mean and sd
     - SRAM pins, range
   * - Placement, clock wires at M5's RC (used)
     - -12.7, 8.6
     - -14.7, 7.1
     - -27.2 to -5.9
   * - Placement, clock wires at M4's RC
     - -21.6, 8.8
     - -24.3, 7.8
     - -37.5 to -15.0
   * - Placement, clock wires at M6's RC
     - +2.6, 11.3
     - +2.1, 6.8
     - -10.8 to +13.2
   * - Placement, clock wires at M7's RC
     - +11.4, 10.8
     - +11.2, 6.3
     - -0.6 to +20.9
   * - Global route
     - -24.5, 7.2
     - -26.2, 5.8
     - -35.6 to -18.2

No wire RC takes the scatter out, and the global route is only a little
better. The latest register arrival, however, barely moves: 332.2 ps in the
placement estimate and 333.5 ps extracted. Since routing brings the SRAM
pins earlier by 6 to 27 ps, the skew is set by how far the earliest SRAM pin
is allowed to lead the latest register in the estimate. In the first
release run that lead was 41 to 65 ps, so with the worst error the skew could reach 92 ps.

The bound
---------

After balancing, the tree stage takes the latest register arrival in the
placement estimate, and every SRAM pin more than 40 ps ahead of it gets a
``BUFx2`` at its clock gate's input (``limit_sram_lead`` in
``flow/cts.tcl``), up to four passes. With the worst error seen above the
skew is then at most about 68 ps. The balancing itself is unchanged (50 ps
lead, 12 ps window), so the register branches get the same target and the
same moves as in the first release run.

One buffer adds 31 to 35 ps at the gate in the estimate, more than the
balancing step. All 14 SRAM pins were over the bound (41.2 to 64.9 ps ahead
of 332.4 ps) and each got one buffer, which left them 9.5 to 30.5 ps ahead.
The SRAMs lose most of the hold room that the lead gave them. SRAM input
hold buffers at the tree stage rose from 8 to 51, and after global route
from 46 to 119.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage, global-route estimate at SS
     - First release run
     - With the bound
   * - Register insertion
     - 295.9 to 352.6 ps
     - 298.1 to 354.8 ps
   * - SRAM insertion
     - 277.0 to 299.8 ps
     - 310.9 to 335.9 ps
   * - Skew
     - 75.6 ps
     - 56.7 ps
   * - Hold buffers at the tree stage
     - 2,548
     - 2,778

Route stage
-----------

With the bound, the route stage stopped at its own floor::

    route: setup -29.9 ps at SS after global route, under -25.0 ps

Its setup repair had reached -7.3 ps on global-route parasitics, and the
legalization of 2,236 hold buffers and the setup repair's cells then took it
to -29.9 ps on a twiddle multiplier path
(``u_twiddle.u_multiplier0.multiplier.recipe_copy[1]_reg`` to
``u_twiddle.u_multiplier1.multiplier.product[28]_reg``), the same class of
path that the first release run passed at -24.5 ps. The stage now repairs
setup once more after the legalization, with the router following
incrementally. Setup at global route came to -2.0 ps, and hold stayed at
+17.7 ps at SS and +8.7 ps at FF.

Eco stage
---------

On the 35 ps-lead trial build the eco stage stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_068769_/Y' and net '_013229_' at grid (47595, 93765): found route to 1 pins, expected 2

``repair_timing`` sets the parasitics source to detailed routing on a routed
design, and then takes a net's shape for buffering from its global route.
Telling it to use placement instead (``est::set_parasitics_src placement``)
is undone by that. With buffering and cloning skipped, the repair got from
-13.7 to +3.5 ps and then stopped on the same message for an existing net of
four pins, after nine pin swaps and two resized gates. Without a global route in the session the pin
swap crashes in the router's net callback (signal 11 in
``GlobalRouter::addDirtyNet``).

The stage now catches the stop, keeps the changes made up to it and runs
the setup repair again with sizing alone, and the hold repair follows as
before. Every stop is written to ``5_2_eco_checks.txt``. On the trial build:

.. code-block:: text

    before              ss setup -13.7 hold 5.4, ff setup 237.9 hold -6.3, slew 0 cap 0
    after               ss setup 8.1 hold 12.2, ff setup 237.9 hold 3.1, slew 0 cap 0
    cells changed       93 (34 new, 19 resized, 0 moved, 0 removed, 40 rewired) in 1 rounds
    nets rerouted       127 (123 touched by the repair, in 2 routes)
    router DRC markers  0
    repair stopped      round 1: RSZ-0074
    repair stopped      round 1, sizing: RSZ-0074
    untouched endpoints 10702 endpoints, setup -10.8 to +11.3 ps, hold -3.8 to +3.4 ps

The second stop came after the sizing repair had done its work on the worst
paths. The cause of the unreached pins was not found; a global route that
follows each change in the session would be the real fix.

Result
------

The bound and the second setup repair were judged in one build that started
from the first release run's placed database (the stages before the tree are
unchanged) and ran the committed tree, route and eco stages to the hand-off
views. The release run reproduced it byte for byte (``runs/release_1_1.rst``),
so its picture is this build's layout. Figures are ps at SS unless marked.

.. image:: release_1_1.png
   :width: 400
   :alt: routed oxt_ntt with the bounded SRAM lead

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First release run
     - With the bound
   * - Setup at global route, after repair
     - -24.5
     - -2.0
   * - Hold buffers after global route
     - 4,532
     - 5,014
   * - Routed and extracted, before the eco stage: setup SS, hold FF
     - +0.5, -7.4
     - +11.7, -3.9
   * - After the eco stage: setup SS, hold SS, hold FF
     - +3.6, +11.7, +2.3
     - +11.7, +11.5, +5.0
   * - Eco stage
     - 134 cells in 2 rounds, 0 markers
     - 22 cells in 1 round, 0 markers
   * - Register insertion, extracted
     - 280.3 to 333.5
     - 279.7 to 327.1
   * - SRAM insertion, extracted
     - 251.3 to 277.2
     - 284.8 to 304.6
   * - Skew over flops and SRAM pins, extracted
     - 82.2
     - 47.5
   * - Hold buffers, final (um2)
     - 4,595 (335.0)
     - 5,025 (366.3)
   * - Standard-cell area after routing (um2)
     - 8,538.2
     - 8,578.5

The skew is now far inside its limit, and setup at SS has the +10 ps that
release 1.1 aimed at. The price is hold buffers: 430 more than in the first
release run and 471 more than release 1.0. Against the first run, those on
SRAM inputs rose from 46 to 119 and those on functional register paths from
436 to 884, while scan and port buffers fell. The register-path rise was
not traced to a cause. Counted by sink pin, the largest increases were at
inputs of combinational gates inside those paths, not at register pins. A
finer delay step at the SRAM gates (the pins now lead the latest register by
9 to 31 ps, where the bound allows 40) would give some of the SRAM hold room
back.
