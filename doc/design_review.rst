Design review
=============

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan with worked
cases. Each finding below is a case that fails on the plan as it stood, with its
severity, the fix now in the specification, and the test or run that covers it.
Test names are runs of the testbench (``+test=...``), checks of the reference
model (``make model-check``) or flow and sign-off runs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Values kept below 2q do not fit a 28-bit half word. With the largest
       modulus, q = 268,042,241, x + Mont(y, w) can reach about 2.016 q, which
       needs 29 bits. A GS difference of up to 2q - 1 times q - 1 needs a
       57-bit product.
     - serious
     - Every stored value, twiddle and port value is canonical. The GS add and
       subtract reduce before the multiplier, so the product is 28 x 28 bits,
       and the Montgomery result is corrected once.
     - model check of moduli at the top of the range with operands near q - 1,
       both directions; ``column_forward`` (largest q, residues near q - 1);
       ``inverse``
   * - DR-2
     - Conjugation (g = 2^17 - 1) needs output lanes 0 to 3 from input lanes
       3 to 0 with both halves of every word swapped, and some tiles of g = 5
       need lanes 0 and 1 exchanged with swaps. No rotation gives either.
     - serious
     - Row tiles are eight consecutive bit-reversed row positions, and the
       ingress applies a per-tile lane permutation with a per-lane half swap.
     - model check of every tile for g = 2^17 - 1, 3 and 5 against direct
       evaluation of a(X^g); ``row_automorphism`` (g = 5); ``inverse``
       (g = 2^17 - 1)
   * - DR-3
     - Lane 0's results for both words of a pair leave the butterflies at
       edge 10, but word p + h is written at edge 13, while the network register
       serves lanes 1 and 2 in between. One word a lane loses p + h.
     - minor
     - The output network holds two words a lane (448 flops) and selects p or
       p + h for the SRAM data pins.
     - ``workload``; model schedule check
   * - DR-4
     - With one reset pin, the core leaves reset 20 to 30 ns before the ring
       side, and a ring byte sent in between is dropped while the sender counts
       it delivered. One pin also cannot reset a domain alone.
     - serious
     - Separate ``ring_rst_n``, and a registered valid/ready ring slice whose
       ready is low in reset.
     - ``core_reset``, ``ring_reset``, ``resets``
   * - DR-5
     - A toggle crossing makes a one-sided reset look like an update depending on
       the parity of earlier updates, and a second update during a deferred copy
       can be taken half old and half new.
     - serious
     - Four-phase request and acknowledge with a payload register that never
       changes during the crossing and has no reset. Pending becomes active only
       between commands. A ring reset makes no update, and a core reset leaves
       the configuration invalid.
     - ``ring_reset`` (odd and even update counts, two updates during a tile);
       ``core_reset`` (a pass refused after the reset); ``resets``;
       ``ordering`` (a new modulus that arrives during a pass waits for
       the pass to end)
   * - DR-6
     - After scan shift the state is random. An egress register behind a clock
       gate whose enable resets to 0 never sees an edge in reset and leaves it
       with ``out_valid`` high. Icarus hides this because an X enable passes
       the clock.
     - serious
     - Every clock gate's enable is ORed with its domain's reset, and that cycle
       counts in the minimum reset length.
     - gate-level runs of the sign-off command from random and all-ones starts;
       the four-state check in ``tests/x_check``
   * - DR-7
     - An undefined opcode, a transform before any table load, or an illegal q
       is accepted, and nothing at the ports shows the error, so the sequencer
       sees success or waits forever.
     - serious
     - A registered ``cmd_error`` valid with ``cmd_done``, exactly one
       ``cmd_done`` per accepted command, and the refusal rules listed in the
       interface document.
     - ``refusals``; ``tables``
   * - DR-8
     - An ``ICGx1`` on the 25 fF SRAM clock pin gives about 233 ps of slew at
       typical against the 60 ps limit and 191 ps of delay at SS, which breaks
       the insertion cap or the skew limit.
     - serious
     - Each SRAM clock pin has its own ``ICGx8DC`` inside ``oxt_sram``, placed
       next to the pin, and the tree balances those gates with the flop clock
       pins.
     - the placed run (the gates beside each macro); the clock insertion, skew
       and slew checks after clock tree synthesis
   * - DR-9
     - With M5 straps only over the macros, rails in standard-cell areas reach
       the grid only through V2 to V6 stacks under the M7 straps, narrow row
       spans may get no strap of one net, and M6 cannot carry north-south
       buses.
     - serious
     - Thin M5 straps over every row and over the macros, M6 joined to M5 and M7
       to M6, channels sized so that every row span has both nets. North-south
       buses use M5 and M7, east-west M4 and M6.
     - the placed run's grid check and congestion map; the IR analysis with feeds
       at the strap ends only
   * - DR-10
     - Montgomery step 2, the CT add and subtract and the correction in one stage
       take about 990 ps at RVT against about 790 ps of logic.
     - minor
     - Six butterfly stages (GS add and subtract, product in two stages, step 1,
       step 2, correction with the CT add and subtract), LVT by default.
     - butterfly and twiddle multipliers timed alone at SS
       (``flow/unit_timing.tcl``); placed slow-corner timing

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - In phase 2 an ingress beat needs one element of four different rows,
       which lie in four scratchpad words, and nothing in the unit could
       regroup residues across beats.
     - serious
     - The first pass of each direction sends its tile in transform-major order
       through a 16-word reorder buffer, so the intermediate lands column-major
       and every ingress beat of the second pass is one scratchpad word. The
       interface document gives the word of every beat.
     - ``workload``; ``inverse``; the full-size test in ``tests/full``
   * - C-2
     - At the change of phase, the first row tile needs every column tile,
       including the one still in transform, so the unit either reads stale data
       or hangs waiting for input.
     - serious
     - Each pass is its own command. A command starts ingress only after the
       previous command's last egress beat was accepted, and the last tile of a
       pass drains without new input.
     - ``workload``; the full-size test
   * - C-3
     - A configuration update becoming active between two queued transforms
       makes the second reduce by the new modulus with the old tables, and it
       still ends without error.
     - serious
     - Commands quote a configuration identifier. A command is refused unless
       it matches the active configuration, and a pass is refused unless tables
       were loaded for the active modulus.
     - ``refusals``; ``tables``; ``ring_reset`` (two updates during a tile)
   * - C-4
     - The row remap needs input tiles out of order, but the ports carried no
       tile number, so the scratchpad would store whole tiles in the wrong place.
     - serious
     - ``in_tile`` and ``out_tile`` name the scratchpad tile of every beat, and
       the scratchpad addresses its words from them.
     - ``row_automorphism``; ``inverse``
   * - C-5
     - A ready register with synchronous reset stays high for the first cycle of
       reset, so the port completes a transfer that the logic behind it drops.
     - serious
     - The ready registers are cleared from the reset synchronizer's early
       output, one cycle before the logic enters reset, and rise only after it
       has left.
     - ``core_reset``; ``ring_reset``

Cases from the closure reading
------------------------------

After the fourth full pass the flow and its records were read once more for
cases that fail now or can fail after a small change. Each row gives the fix
and the run that shows it. The figures are in ``runs/closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - The open rows ``oxt_ntt:slack:hold/*`` and ``oxt_ntt:clocks:slew/*``
       covered every hold and slew item in both modes and at every corner, so
       a new miss at SS in shift mode would have passed as open.
     - serious
     - Each row names one item (``hold/func/FF``, ``slew/func/TT`` and so on)
       with its figure, and rows are removed as their items pass.
     - every sign-off run, which fails on an item that no row names
   * - CL-2
     - The eco stage destroyed every signal wire and routed the block again.
       In the fourth pass its three-cell hold repair cost 26.9 ps of setup, so
       the stage threw the repair away and could never land a late fix.
     - serious
     - Only the nets of new, resized, moved or rewired cells lose their wires,
       inside ``global_route -start_incremental`` and ``-end_incremental``.
       Where the detailed router stops with DRT-1231 on a pin, that pin's
       cell's nets are routed again too. The stage reports the nets rerouted
       and how far untouched endpoints moved. Still open: in the release run
       the repair met every figure, but the router left 795 markers, which
       stay at the same places when every net is routed again, so the stage
       kept the routed database.
     - ``runs/closure.rst``, eco stage; ``runs/release_1_0.rst``
   * - CL-3
     - The clock tree met its limits by moving cells after the builder. A
       gate whose registers spread over 90 um left 74.2 ps of clock-pin slew
       at TT, and branches balanced on their mean kept their latest registers
       over 350 ps at SS.
     - serious
     - Every clock gate whose registers span more than 50 um is cloned before
       the tree is built, one copy at the median of each group of its
       registers (47 copies of 38 gates), which keeps the netlist equivalent.
       Branches are balanced on their latest register against the latest
       branch without the builder's padding, and a late gate can also hang
       from an ungated tree net within 30 um. A move that ends no nearer its
       target is taken back. Insertion now meets 350 ps with 11 ps to spare.
       Still open: 16 clock pins have 73.3 ps of slew at TT on one leaf net.
     - ``check_clock_tree`` at SS, TT and FF on the final layout; the
       sign-off command's ``clocks`` check
   * - CL-4
     - Hold buffers were about a tenth of the cells (7,063 in the fourth
       pass), three quarters of them on scan SI hops between registers on one
       leaf net, which have about 14 ps of hold slack at FF.
     - moderate
     - The repair margin is 5 ps at the clock tree stage and 10 ps at global
       route instead of 15, and the eco stage repairs what extraction moves
       below zero. Each stage reports the hold buffers by endpoint class.
     - ``4_cts_hold_buffers.txt``, ``5_1_global_route_hold_buffers.txt``
   * - CL-5
     - The floorplan derived the die from the netlist on every run, so a new
       synthesis result or a cloned gate could move the outline that the
       chip's floorplan holds fixed.
     - serious
     - The die and core are fixed numbers in ``flow/settings.tcl``. The
       floorplan stops when the netlist fills the core more than 1.2 points
       away from 46%, and ``check_outline`` checks the built outline against
       the numbers.
     - ``check_outline`` in CI and in ``make signoff``
   * - CL-6
     - SRAM-path slack at SS and FF, macro power and the IR figure rest on the
       SRAM's typical view with a 10% derate and the planned 2.5 mW a macro,
       but the records gave them as measured.
     - moderate
     - The README, the run table and the integration notes mark them as
       estimates.
     - README, ``runs/README.rst``, integration notes

Cases from the release 1.0 reading
----------------------------------

Release 1.0 was rebuilt from an empty build folder and read again for cases
that fail now. R1-9 and R1-10 come from the first release 1.1 run and the
builds after it, and R1-11 to R1-13 from the hold buffers of release 1.1.
The figures are in ``runs/clock_tree_1_1.rst``,
``runs/hold_repair_1_1.rst``, ``runs/skew_1_1.rst``,
``runs/release_1_1.rst`` and ``runs/sram_lead_steps.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1-1
     - One leaf net of the H-tree below the gate of
       ``u_lanenet_out.lane_output[3]`` drove 17 registers over 21 x 12 um on
       M2 and M3, and gave 73.3 ps of clock-pin slew at TT against 60 ps.
       The tree stage's estimate read 20 ps there.
     - serious
     - Gates are cloned by register groups no wider than 30 um (50 um
       before), so the trees below them are shallower and their taps
       smaller. The tree stage routes globally and runs
       ``check_clock_tree`` at SS and TT on those parasitics, which read
       86.3 ps on the old tree. The builder's cluster bounds and a split of
       leaf nets were tried and rejected. A wider-wire rule is not legal on
       M2 and M3.
     - ``reports/4_cts_clock_tree.txt``; ``check_clock_tree`` and the
       ``clocks`` check on the final layout
   * - R1-2
     - Hold at FF moved by up to 21 ps from global route to extraction
       against a 10 ps repair margin, on SRAM inputs and on registers that
       sample input ports, because the estimate overloads the clock nets that
       launch them.
     - serious
     - While the route stage repairs hold, the clock pins of those two
       classes carry 14 ps more hold uncertainty. The sign-off constraints
       are unchanged.
     - the GRT-to-extraction table in ``runs/hold_repair_1_1.rst``; the
       ``slack`` check
   * - R1-3
     - SRAM clock pins were balanced with the registers, so SRAM data inputs
       were the worst hold paths at FF, with 115 hold buffers on them.
     - moderate
     - The SRAM branches are balanced 50 ps ahead of the registers, and then
       no SRAM pin may lead the latest register by more than 40 ps (R1-9,
       R1-12). SRAM paths keep 146 ps or more of setup slack. Classed by
       path (R1-11), the hold buffers on SRAM input paths were 773 in
       release 1.0, 271 in the first release 1.1 run and 844 in release 1.1,
       where the bound took most of the lead back.
     - ``check_clock_tree`` by sink class; hold buffer report by class
   * - R1-4
     - The eco stage's incremental route left 795 markers, so no repair could
       land. A null eco shows about 400 of them without any change: clock
       nets with the tree's double-spacing rule are checked at that spacing
       against patches that the route stage wrote at default spacing. The
       rest were markers of routes stopped by DRT-1231, which stay in the
       router's count for the rest of its session.
     - serious
     - Extraction runs in a session of its own, and so does every detailed
       route, with the clock spacing rule off and the router's default
       iterations. Up to three rounds run. The stage landed the release 1.0
       repair with 0 markers and the trial build's in two rounds. Where the
       setup repair stops with RSZ-0074, its changes stand and a repair by
       sizing alone follows (R1-10).
     - ``runs/hold_repair_1_1.rst``; the eco stage's checks report
   * - R1-5
     - Setup at SS had 3.9 ps of margin, on a path between two twiddle
       multipliers that crosses two copies of a cloned gate.
     - moderate
     - The route stage repairs setup once more after the hold buffers are
       legalized (R1-10), which left +11.7 ps at SS after extraction. Gates
       were not regrouped by path.
     - the ``slack`` check; ``runs/release_1_1.rst``
   * - R1-6
     - The release 1.0 run needed two manual steps.
     - moderate
     - The release 1.1 run is one ``make signoff`` from an empty build folder
       in a fresh checkout.
     - ``runs/release_1_1.rst``
   * - R1-7
     - ``make signoff`` printed ``every step passed`` and returned 0 on
       ``SIGNOFF OPEN``.
     - serious
     - The target prints the command's verdict line last and fails unless it
       is ``SIGNOFF PASS`` and every project script passed.
     - ``make signoff`` in the release 1.1 run
   * - R1-8
     - No test checked that a gated clock stops while its unit is idle, so
       two mutants (the SRAM gate's test enable inverted, the butterfly
       gate's enable stuck at 1) survived. The integration figures measured
       insertion a second time.
     - minor
     - ``tests/clock_gating`` counts every gate's edges while idle, active
       and in scan shift, and fails on both mutants. The integration figures
       read insertion from ``check_clock_tree``'s log.
     - ``make clock-gating`` in CI
   * - R1-9
     - The first release 1.1 run missed the skew limit over flops and SRAM
       pins at SS (82.2 ps against 80 ps). Routing brings the SRAM pins 6 to
       27 ps earlier than the tree stage's estimate and the latest register
       only about 1 ps later, and the balancing left the SRAM pins up to
       65 ps ahead of the latest register.
     - serious
     - After balancing, every SRAM pin more than 40 ps ahead of the latest
       register gets a delay buffer at its gate. The routed skew was 47.5 ps.
     - ``check_clock_tree`` at SS, TT and FF; ``runs/skew_1_1.rst``
   * - R1-10
     - The eco stage's setup repair stopped with RSZ-0074 on a 35 ps-lead
       build, since on a routed design the resizer takes net shapes from
       global routes that miss pins. With the SRAM bound, the route stage's
       hold buffers took setup at global route from -7.3 to -29.9 ps once
       legalized, under its -25 ps floor.
     - serious
     - The eco stage keeps the changes made before such a stop and repairs
       again by sizing alone, and lists every stop in its report. The route
       stage repairs setup once more after legalization (-2.0 ps).
     - the eco stage's checks report; ``reports/5_1_global_route_slack.txt``
   * - R1-11
     - The hold-buffer report classed each buffer by its first load, so a
       buffer ahead of the multiplexer at an SRAM data input counted as
       register to register. Release 1.1's records gave 119 buffers on SRAM
       inputs and 884 between registers, and called the rise from 436
       untraced. By path they are 844 and 192.
     - moderate
     - Each hold buffer is classed by the end and start of the worst hold
       path through it, and a buffer on no timed hold path has a row of its
       own. The final databases of release 1.0, the first release 1.1 run
       and release 1.1 were classed again on their extracted parasitics.
     - ``reports/*_hold_buffers.txt``; the class table in
       ``runs/sram_lead_steps.rst``
   * - R1-12
     - The 40 ps bound on the SRAM lead added one BUFx2, 35 to 37 ps, at
       each gate over it, so SRAM pins that led by 41 to 50 ps ended 8 to
       17 ps ahead. The hold buffers on SRAM input paths rose from 271 to
       844, and the block's from 4,595 to 5,025.
     - moderate
     - Each SRAM over the bound takes the least of thirteen graded steps
       (the gate one or two sizes smaller, or one of ten buffers at its
       input) that brings it within 40 ps: 32.3 to 39.8 ps ahead in the
       estimate. Release 1.2 has 575 buffers on SRAM input paths and
       4,807 in all, with the skew at 62.9 ps at SS.
     - the tree stage's log; ``check_clock_tree``;
       ``runs/sram_lead_steps.rst``
   * - R1-13
     - The 14 ps of extra hold uncertainty on the clock pins of the
       input-port registers during the route stage's repair (R1-2) also
       applies to the scan hops into those registers. Hops within one leaf
       net, which have about 14 ps of hold slack at FF, then get buffers:
       158 in release 1.1 and 1.2, none in release 1.0. The 30 um gate
       clones (R1-1) add 136 buffers on hops between two copies of a gate.
     - minor
     - Not mended in release 1.2. The margin belongs on the port paths
       alone, for example as a smaller minimum input delay while the repair
       runs, and the chains can be stitched within each gate's register
       groups.
     - the scan hop table in ``runs/sram_lead_steps.rst``

Cases from the release 1.2 reading
----------------------------------

Release 1.2 was rebuilt from an empty build folder and read again for costs
and faults that a reader of the hand-off would find. The figures are in
``runs/dev_1_3.rst``, ``runs/tree_slew_1_3.rst`` and
``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The chains were stitched by place before the tree existed, so 2,811
       of 4,840 hops between flops joined two leaf nets and had to cover
       the skew between them: 3,434 of the 4,807 hold buffers sat on scan
       hops.
     - moderate
     - The tree stage stitches the chains again by leaf net, in a
       serpentine of whole leaf nets over each strip, with neighbouring nets
       swapped where that makes a hop run from the later net to the earlier
       one. Hops between leaf nets fall to 509. Release 1.3 has 619 hold buffers on scan hops,
       against an aim of 500, part of them from the extra margin of R2-3.
     - ``reports/4_cts_scan.txt``; ``check_scan`` on all eight chains; hold
       buffer report by class
   * - R2-2
     - The input-port sample registers were clocked 15 to 36 ps after the
       mean arrival that times their ports, and the route stage's extra
       hold margin sat on their clock pins, so it reached the scan hops into
       them too: 563 hold buffers on port paths.
     - minor
     - Their branches are balanced 25 ps ahead of the latest register, near
       the mean. The route stage's extra margin goes on the input ports as a
       minimum input delay 14 ps lower while the repair runs, and stays on
       the SRAM clock pins. The tree stage's port buffers fell from 387 to 237,
       but the route stage's repair put them back: 562 in release 1.3,
       against an aim of 474. On global route at FF the sample branch still
       ends about 8 ps after the register that times the ports, and the
       derates act on the 130 ps of tree that the two do not share. A
       larger sample gate (an ``ICGx1`` with 50 ps of delay) is the next
       step.
     - ``clocks`` check (port registers within 50 ps of the mean); hold
       buffer report by class
   * - R2-3
     - Two scan inputs of ``u_port_out.reorder_data`` missed hold at FF by
       5.1 and 1.1 ps on the routed and extracted database, and only the
       eco stage mended them. Hops between leaf nets lost up to 18 ps from
       global route to extraction, hops inside one leaf net 12 ps at most.
     - minor
     - While the route stage repairs hold, the flops at the end of a hop
       between leaf nets carry 8 ps more hold uncertainty. Hold at FF on the routed and extracted database is
       +3.9 ps before the eco stage runs.
     - ``reports/5_2_eco_before.txt``; the ``slack`` check
   * - R2-4
     - The constraints put no transition limit on the clock tree. The worst
       tree pin had 100.7 ps at SS, and 16 pins were over 75 ps, at the
       far loads of five upper nets with 140 to 195 um of wire.
     - minor
     - Open. ``check_clock_tree`` now reads a clock-path limit from the
       timer and fails at any tree pin over it, at every corner and mode,
       and failed on the release 1.2 layout with a limit of 75 ps. Repairs
       in the tree stage either raised the insertion past 350 ps or
       unsettled the balancing (``runs/tree_slew_1_3.rst``), so the limit
       is not set yet.
     - ``check_clock_tree``
   * - R2-5
     - Power was one figure, with no split by kind of cell.
     - minor
     - ``make power_breakdown`` gives the workload power at TT by clock
       tree, registers, hold buffers, other logic and macros, with the cell
       area, and runs in ``make signoff``.
     - the release record's power table
   * - R2-6
     - The mutant that inverts the activation condition for ``config_id``
       alone survived every run.
     - minor
     - A directed test (``make config-id``) changes ``config_id`` alone and
       checks commands quoting the new and the old identifier. It passes,
       and it does not kill the mutant: the mutated register takes the
       pending identifier early, but a command is checked only once
       ``config_busy`` is low, by which time both registers hold the same
       value. The mutant is listed as equivalent at the ports, which rests
       on that reasoning and on sign-off's bounded check, not on a proof.
     - ``tests/config_id``
   * - R2-7
     - Several scripts did work twice: the legalize and reroute sequence in
       the route stage, extraction in two places, the eco route script in
       a string, two full global routes in each eco round, the input ports
       named by hand, the benches' setup, and a hold-buffer report that
       searched paths for every buffer (about 3 minutes a stage).
     - minor
     - Each is mended without a change of result, except that the eco
       round's second global route is now incremental. The SRAM branches
       are still balanced 50 ps ahead and then taken back to 40 ps, since
       with the graded steps alone they ended up to 77 ps ahead, past the
       largest step.
     - the stage logs; ``runs/dev_1_3.rst``
   * - R2-8
     - In the development build of release 1.3 one leaf net of
       ``u_lanenet_out.lane_output[1]`` was routed mostly on M2 (100 of 157
       segments, against 64 of 132 in release 1.2) and three of its clock
       pins read 61.2 ps at TT against sign-off's 60 ps. The tree stage's
       global-route estimate read 34.8 ps for the worst clock pin, so only
       the routed database shows it. Upsizing the driver gave 0.6 ps.
     - serious
     - The eco stage finds leaf nets with a clock pin over 60 ps at SS on
       the extracted parasitics and gives each a copy of its driver for the
       farther half of its loads, then routes the changed nets.
     - sign-off's ``clocks`` check; ``reports/5_2_eco_checks.txt``

Cases from the release 1.3 reading
----------------------------------

Release 1.3 was read again against the interface document, at the ports and
in the constraints. The runs are in ``runs/dev_1_4.rst`` and
``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A pass of tiles t and t + 1 whose scratchpad takes the egress of
       tile t before it gives tile t + 1: the egress of a tile started only
       when both banks swapped, which needed the next tile's ingress to be
       complete, so the unit and the scratchpad waited for each other.
     - serious
     - Ingress, transform and egress each take the tiles in order, and the
       egress of a tile starts when its transform ends, from the bank that
       the transform has left. The tile time is unchanged (4,124 cycles).
     - ``tests/egress_first``, with an access count at every tile-buffer
       macro
   * - R3-2
     - The core held in reset while two frames for the unit arrive: the
       first payload byte of the second was held until the first had
       crossed, which cannot happen while the core is in reset, so every
       frame behind it waited too.
     - serious
     - The ring side sees the core's reset through a synchronizer and holds
       nothing then. A frame that ends during a crossing waits in a frame
       register, a later one replaces it, and it crosses next.
     - ``tests/ring_core_reset``; sign-off's crossing check
   * - R3-3
     - No analysis timed ``scan_en`` on the final layout: both sign-off
       modes held it constant, the flow cut its hold check, and the Liberty
       views gave the pin no arc. Timed free on the release 1.3 layout, its
       hold missed at 13 endpoints by up to 7.0 ps at FF.
     - serious
     - A sign-off mode ``test`` times it with both clocks at 100 MHz and
       its budgets against each clock. The tree and route stages keep its
       hold check, the eco stage repairs it, and the views are written with
       it free.
     - sign-off's ``slack`` and ``sdc`` checks in mode ``test``;
       ``check_timing_model``

Checks that held
----------------

The four-step split with the coset row pass and the factor-table exponent split,
the row remap formula, the 1/N scale from halving in every inverse level, the
read and write slots of the 11-cycle loop, the twiddle bandwidth of both passes,
about 4,130 cycles per tile at four lanes, the SRAM read and write paths within
one cycle, the port budgets with registers at the pins, the band heights and the
tile band width in the core, and the pin counts per edge were all worked through
and held. The reference model repeats the arithmetic ones at full size.
