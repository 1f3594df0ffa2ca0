Hold at FF for release 1.1: the global-route estimate and the eco stage
=======================================================================

Release 1.0 missed hold at FF by 7.6 ps. The route stage repairs hold on
global-route parasitics with a 10 ps margin, and the paths that failed after
extraction had moved by more than that. This record compares the two sets of
parasitics on the release 1.0 database, gives the margin that the route stage
now applies, and follows the eco stage's routing faults to their causes.

Global route against extraction
-------------------------------

Two sessions timed the release 1.0 layout in functional mode with
``scan_en`` at 0: ``5_1_global_route.odb`` on its stored global routes
(``estimate_parasitics -global_routing``, which reproduced
``5_1_global_route_slack.txt`` exactly) and ``6_final.odb`` on its extracted
SPEF (which reproduced ``6_final_slack.txt``). Both hold the same 76,708 cells,
and all 11,331 endpoints were joined by name. The table gives the FF hold
slack's movement, extracted minus global route, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Endpoint class
     - Count
     - Mean
     - Worst
     - Failing at FF after extraction
   * - SRAM data and address inputs
     - 924
     - -4.4
     - -24.7
     - 35
   * - Registers that sample input ports
     - 427
     - -3.8
     - -23.2
     - 4
   * - Scan inputs (SI)
     - 4,867
     - -0.7
     - -19.9
     - 4
   * - Other register inputs
     - 4,666
     - +0.1
     - -27.4
     - 0

The timer counted 43 failing endpoints (-106.8 ps in all). The worst was
``u_tilebuf.u_lane1_b.u_macro/wd_in[43]`` at +5.8 ps on global route and
-7.6 ps extracted, and ``u_port_in.in_valid_sample_reg/D`` moved by 21.3 ps
(+15.8 to -5.5 ps). Most of the movement is in the clock tree, not the data
wires. At FF the mean ``clk`` arrival falls from 202.2 to 182.8 ps once
extracted, because the estimate puts more capacitance on the heavily loaded
clock nets (65.5 fF against 51.9 fF on ``delaybuf_24_clk``). The delay chain
that clocked the SRAMs and the port registers has short wires and lost only
8 to 11 ps, so its captures fell behind launches from the main tree. For a
port input the launch is the input delay, taken at the mean arrival, which
fell by 22.6 ps. The data paths themselves moved by 3 to 9 ps. The worst
movement among "other" registers is on paths with 90 ps or more of hold
slack.

Fix in the route stage
----------------------

Two fixes act on the two classes that failed. The SRAM clock pins are now
scheduled 50 ps ahead of the registers in the tree stage
(``runs/clock_tree_1_1.rst``), which gives the macro inputs that much more hold
room. While ``repair_timing -hold`` runs at global route, the clock pins
of the SRAMs and of the 291 registers that sample input ports carry 14 ps
more hold uncertainty than the constraints (24 ps in all), which covers the
worst movement that the 10 ps margin reached in release 1.0 (21.3 ps) with
3 ps left. The constraints are set back after the repair, so sign-off never
sees the extra uncertainty. The scan class keeps the common 10 ps margin,
because its worst movement is on a few hops between registers on different
leaf nets, and a larger margin for every hop gave nearly every hop a buffer
in the fourth pass.

Eco stage
---------

In release 1.0 the eco stage's repair met every figure, but its incremental
detailed route left 795 markers, so it kept the routed database. A null eco
(the release database loaded, nothing changed, the stage's detailed route
run) was run with and without the stage's extraction step. Both gave the same
markers at the same points of the first iteration, so extraction is not the
cause. The stage now reads SPEF written by a session of its own
(``flow/extract.tcl``) all the same, so the routing session never hands its
wires to the extractor.

Of the null eco's 413 markers after two iterations, 411 are M1 and M2 spacing
faults between clock nets that carry the tree builder's double-spacing rule
and the rails (347), signal nets (41) or cell pins (22). The route stage wrote
those nets' pin-access patches at default spacing, and a new router session
checks them at the rule's spacing. Every run also stopped with DRT-1231 on the
SE pins of two registers, with nothing changed, which the stage's retry
handles.

The remaining markers were not in the layout at all. The router keeps its copy
of the design for the whole session, and when a route stops with DRT-1231,
the markers of its unfinished pass stay in the count of every later route in
that session, where no pass clears them. In one run the first route stopped
with 135 markers, the second started from 135 and stopped with 389, and the
third started and ended with 389. With each route in a new session the same
routes started from 0, and the third ended with 0.

The stage now routes each attempt in a session of its own, which loads the
round's placed database, takes the clock nets' spacing rule off, routes with
the router's default iterations, puts the rule back and writes the round's
database. It then extracts that database in another session.

.. list-table:: Eco stage on the release 1.0 routed database
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Markers
     - SS setup
     - FF hold
     - Kept
   * - Release 1.0 stage (one session, 12 iterations)
     - 795
     - +11.0 (repair)
     - +4.0 (repair)
     - routed
   * - Null eco, nothing changed, extraction as the stage did it
     - 413 after two iterations
     - +3.9
     - -7.6
     - not run to the end
   * - Spacing rule off, one session
     - 389
     - +10.5
     - +4.7
     - routed
   * - Spacing rule off, a session for each route, default iterations
     - 0
     - +10.5
     - +4.7
     - repaired

In the last run the repair changed 343 cells (142 new buffers, 2 resized,
199 rewired) and rerouted 296 nets in three routes, two of them stopped by
DRT-1231. The 10,057 endpoints outside the fan-out of the touched nets moved
by -9.5 to +10.2 ps of setup and -3.3 to +3.2 ps of hold.

Eco stage on the release 1.1 trial build
----------------------------------------

The trial build (tree G with the 50 ps lead, routed at eight threads) left
five scan inputs of ``u_port_out.reorder_data`` failing hold at FF (worst
-7.4 ps) and setup at +0.5 ps. One round of repair met hold (+2.1 ps) but
the routing of its 63 buffers took a butterfly multiplier path from +7.6 ps
after the repair to -2.0 ps. The stage therefore runs up to three rounds. A
second round then met every figure with 0 markers:

.. code-block:: text

   before              ss setup 0.5 hold 3.7, ff setup 228.9 hold -7.4, slew 0 cap 0
   after               ss setup 3.6 hold 11.7, ff setup 225.9 hold 2.3, slew 0 cap 0
   cells changed       134 (63 new, 2 resized, 0 moved, 0 removed, 69 rewired) in 2 rounds
   nets rerouted       138 (142 touched by the repair, in 2 routes)
   router DRC markers  0
   untouched endpoints 10434 endpoints, setup -12.5 to +8.3 ps, hold -3.1 to +3.9 ps
   database kept       repaired in round 2

That run was made at six threads. The trial build stopped at the eco stage
and has no layout picture of its own. The release run repeated it figure for
figure through that stage, so its picture (``runs/release_1_1_first_run.png``) shows
the same layout. The repair's own faults took four tries
to get round. Following the repair with the incremental global router, as
the release 1.0 stage did, stopped it with RSZ-0074 in a second round on a
net that the first round's router had taken up, and on the 35 ps build in
its first round. Without a global route in the session the repair crashed
in the router's net callback on its first pin swap or resize. The stage as
released routes every net globally at the start of each round, repairs
with the extracted parasitics of the nets it leaves alone, and routes every
net globally again for the guides.
On the 35 ps build that still stopped with RSZ-0074 (``found route to 1
pins, expected 2``) on a three-pin net whose pins lie inside one GCell, and
setting such nets dont_touch one at a time did not get past them. That build
was not released. The stage now keeps the changes made before such a stop
and repairs again by sizing alone (``runs/skew_1_1.rst``). The release run's
figures are in ``runs/release_1_1_first_run.rst``.
