Development build of release 1.3: chains by leaf net, port branches, hold margins by class
==========================================================================================

Release 1.2 carried 4,807 hold buffers, 3,434 of them on scan hops. This
build keeps the RTL, the outline, the floorplan, the placement and the tree
builder's settings of release 1.2, and changes what follows the tree: the
chains are stitched again by leaf clock net, the input-port sample branches
are balanced ahead, and the route stage's extra hold margin goes only where
the parasitics moved. It ran from the release 1.2 placed database (the
placement is unchanged byte for byte) through the tree stage at four threads,
then ``make views`` in a checkout of ``575efd7`` from that tree, and the
sign-off command on that layout. The sign-off found one clock-pin slew over
its limit, so the eco stage was changed (``c7b9b60``), rerun on the same
routed database, and the views and the sign-off were run again at
``210ade6``. The tree stage's repair of the clock-tree transition was tried
first and left out (``runs/tree_slew_1_3.rst``).

.. image:: dev_1_3.png
   :width: 400
   :alt: routed oxt_ntt of the development build, before the eco stage's leaf-net split

Scan chains by leaf net
-----------------------

A hop between two flops on one leaf clock net shares the whole clock path and
keeps about 14 ps of hold slack at FF, so it needs no buffer. A hop between
leaf nets must cover their skew. The chains of release 1.2 were stitched
after global placement, by place alone, so most hops crossed leaf nets. The
tree stage now stitches them again before its timing repair: the core flops
are cut into seven strips of whole leaf nets by height, each strip is a
serpentine of leaf nets over four bands, and a pair of neighbouring nets is
swapped where that lowers the cost of the hops around them (their length in
um plus 2 um for each ps by which the capturing net is later than the
launching one). The ring domain keeps chain 7. The tree stage reports the
hops before and after (``reports/4_cts_scan.txt``, hold slack from the
estimate, before repair):

.. code-block:: text

   stitch                  same net   between   length um worst hold ps    under 5 ps
   placement                   1936      2923       11536         -42.8          1195
   clock leaf nets             4350       509       17497         -29.6           118

The chains hold 687, 673, 681, 680, 678, 682 and 676 flops, and 110 in chain
7, against 679 and 680 before, since each takes whole leaf nets. The flop to
flop length of the chains grows by half, which costs routing tracks but no
power in functional mode.

Input-port sample branches
--------------------------

The ingress sample registers were clocked 15 to 36 ps after the mean arrival
in release 1.2's estimate, while their ports are timed from the mean with a
minimum input delay of 0. Their branches are now balanced 25 ps ahead of the
latest register. At 40 ps the balancing had not ended after 14 minutes,
because few nets of the tree are that early. The tree stage's hold buffers
on port paths fell from 387 to 237.

The route stage's repair undid most of that gain (562 port buffers at global
route, 563 in release 1.2). Of those, 457 sit on ``in_data`` paths and 92 on
``cmd_data`` paths. On global-route parasitics at FF, ``u_port_in.
in_data_sample[5]_reg`` is clocked at 207.4 ps (late, with the derate) while
the register that the ports are timed from is at 179.5 ps (early): the
branches are balanced on the placement estimate at SS, and at FF on global
route the sample branch still ends about 8 ps after the reference register
before the 5% derates act on the 130 ps of tree that the two do not share.
The input ports also carry 14 ps of extra minimum-delay margin in the route
stage's repair, since the release 1.0 correlation showed these paths moving
by up to 23 ps. The sample gate itself is an ``ICGx1`` with 50 ps of delay
at FF, and a larger gate would bring the whole branch earlier without the
balancing. That is left for a later release.

Hold margins by class in the route stage
----------------------------------------

The route stage repairs hold on global-route parasitics with a margin of
10 ps. In release 1.2, SRAM and input-port register clock pins carried 14 ps
more, which also reached the scan hops into the port registers (158 buffers).
The SRAM clock pins keep the 14 ps. The input ports now get it as a minimum
input delay 14 ps below their own, set against the constraints' own
reference pins (``core_clock`` and ``ring_clock``), so that the delays go
back exactly after the repair.

The release 1.2 database gave the movement of FF hold slack at the scan
inputs from global route to extraction, by kind of hop:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Scan hop
     - Hops
     - Mean (ps)
     - Worst (ps)
     - Under +3 ps after extraction
   * - Inside one leaf net
     - 1,936
     - -1.0
     - -12.2
     - 0
   * - Between leaf nets
     - 2,923
     - -0.6
     - -18.3
     - 15
   * - From a scan input port
     - 8
     - -4.5
     - -13.1
     - 0

Of the hops between leaf nets, 3% moved by more than 8 ps. So the flops at
the capturing end of such a hop (509 after the new stitch) carry 8 ps more
hold uncertainty while the route stage repairs, and the hops inside one leaf
net keep the common margin. Hops were counted on the release 1.2 routed
database, with the new tree's stitch (2,923 between) rather than release
1.2's own tree (2,811 between).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - This build
   * - Tree stage, hold buffers (SRAM, scan, ports, registers)
     - 2,685 (167, 2,036, 387, 95)
     - 704 (172, 173, 237, 122)
   * - Tree stage, cells and cell area
     - 67,887, 8,364.8 um2
     - 65,894, 8,218.7 um2
   * - Tree stage, time
     - 690 s
     - 472 s
   * - Tree stage on global route, insertion at SS
     - 298.5 to 359.9 ps
     - 291.0 to 348.7 ps
   * - Tree stage on global route, skew at SS and TT
     - 61.4 and 61.5 ps
     - 57.6 and 48.1 ps
   * - Global route after repair, hold buffers (SRAM, scan, ports,
       registers)
     - 4,747 (573, 3,382, 563, 229)
     - 2,083 (626, 621, 562, 274)
   * - Global route after repair, setup at SS and hold at FF
     - -7.8 and +3.1 ps
     - -3.3 and +9.5 ps

Clock-pin slew after routing
----------------------------

The first sign-off of this layout (at ``22e869a``, the routed database with
the eco stage doing nothing) failed the ``clocks`` check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 620 s
         fail slew/func/TT: 61.18 ps (at most 60), u_lanenet_out.lane_output[1].upper_word[8]_reg/CLK; 3 of 4867 pins over

The leaf net ``clknet_2_1__leaf_u_lanenet_out.lane_output[1].output_clk`` is
the same in both releases (a ``BUFx16f`` at 96.2, 38.9 um with 18 clock pins
over 29 x 13 um), but detailed routing took it along M2: 100 of its 157
segments are on M2, against 64 of 132 in release 1.2, which also used M4 to
M6. The tree stage's global-route estimate read 34.8 ps for the worst clock
pin at TT, so only the routed database shows the fault. A ``BUFx24`` as its
driver gave 60.6 ps. The eco stage now finds every leaf net with a clock pin
over 60 ps at SS on the extracted parasitics (about 10% over TT) and gives
it a copy of its driver for the farther half of its loads. That takes one
round, in which the stage's repair also brings setup to its 10 ps target:

.. code-block:: text

   before              ss setup 7.0 hold 22.2, ff setup 252.3 hold 3.9, slew 0 cap 0, slow leaf nets 1
   after               ss setup 22.3 hold 22.0, ff setup 252.4 hold 5.1, slew 0 cap 0, slow leaf nets 0
   cells changed       19 (5 new, 0 resized, 0 moved, 0 removed, 14 rewired) in 1 rounds
   hold buffers        4 inserted, 2087 in the kept database (2083 routed)
   router DRC markers  0

Hold at FF before the eco stage is +3.9 ps, which meets the aim of +3 ps
without it.

The same sign-off also failed ``faults``: the planted scan fault's clean run
checks ``3_place.odb`` against the chain report, which the tree stage had
overwritten with the new chains. The tree stage now writes
``reports/4_cts_scan_chains.txt``, and ``make signoff`` checks the final
netlist against it. In this build the placement report was put back by hand
before the second sign-off, since the build was not rerun from placement.

Final layout
------------

The second sign-off of this build (at ``210ade6``) passed every check but
``record``, whose figures it compares with ``runs/signoff.csv`` of release
1.2 and which only a ``--record`` run renews:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail cell_area_um2: 8363.3, recorded as 8563.8 (within 171)
   SIGNOFF FAIL oxt_ntt (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, levels

Every project script passed on that layout (``check_scan`` 25 of 25 on the
final netlist with the tree stage's chain report, ``check_clock_tree`` at
SS, TT and FF in both modes). The release run rebuilds the same layout, and
its figures are in ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - This build
   * - Setup, SS; hold, SS and FF
     - +10.5; +13.4, +4.7 ps
     - +22.3; +21.7, +5.1 ps
   * - Hold at FF before the eco stage
     - -5.1 ps
     - +3.9 ps
   * - Hold buffers (SRAM, scan, ports, registers)
     - 4,807 (575, 3,434, 563, 235)
     - 2,087 (633, 619, 562, 273)
   * - Cells, cell area
     - 70,254, 8,563.8 um2
     - 67,515, 8,363.3 um2
   * - Workload power at TT
     - 79.2 mW
     - 79.0 mW
   * - Skew at SS, TT, FF
     - 62.9, 58.1, 55.3 ps
     - 67.7, 58.1, 52.5 ps
   * - Route stage (release 1.2: its development build)
     - 2,820 s
     - 2,105 s
   * - Final stage (release 1.2: its development build)
     - 444 s
     - 234 s

The route and final stages are faster because there are fewer hold buffers
to route and the hold-buffer report no longer searches paths for every
buffer.

Not run in this build: the top-level testbench on the final netlist outside
the sign-off command, and any ECO beyond the eco stage. The hop figures and
the correlation table come from the estimate and from release 1.2's
databases, not from this build's extraction.
