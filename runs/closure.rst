Closure: hold, clock tree, eco and outline
==========================================

The fourth full pass left three misses: hold 4.1 ps short at FF on one scan
input, 74.2 ps of clock-pin slew at TT on 18 registers, and clock insertion up
to 352.5 ps at SS on 8 registers. This record takes each class of violation to
its cause. The figures after the fixes come from the release run
(``runs/release_1_0.rst``). The trial build that preceded it ran the same
stages and matched it figure for figure up to the eco stage, since the flow is
deterministic at four threads (eight in routing).

Clock tree
----------

The tree builder hung a whole H-tree below each clock gate. Several gates
serve registers spread over half the die (the lane networks, the port slices,
the twiddle pipeline), so their leaf nets were long and their latest
registers late. Branches were then balanced on their mean arrival, which left
the latest registers of wide branches over 350 ps.

The flow now clones every gate whose registers span more than 50 um, one copy
for each group of its registers, placed at the group's median, before the tree
is built. This gave 47 copies of 38 gates. The copies share the clock, enable
and test enable of their gate, so the netlist stays equivalent. Branches are
balanced on their latest register against a floor, which is the latest branch
with the builder's delay padding taken out (327.1 ps in the tree stage's
estimate). A late gate can hang from any net above it or from an ungated tree
net driven within 30 um, which saves the trip through the die's centre for
gates near the clock pin, and a move that ends no nearer its target is taken
back. The variants below were judged at the tree stage, on the trial build's
placed database, by the tree stage's own estimate of each branch's register
arrivals at SS.

.. list-table:: Tree-stage estimate, ``4_cts_branches.txt``
   :header-rows: 1
   :widths: 52 24 24

   * - Variant
     - Earliest register
     - Latest register
   * - 50 um span, hanging only from nets above the gate, no moves taken
       back
     - 308.2 ps
     - 347.8 ps
   * - 35 um span (97 copies), nearby nets, no moves taken back
     - 289.7 ps
     - 348.3 ps
   * - 50 um span, nearby nets, 8 ps tolerance
     - 306.6 ps
     - 339.5 ps
   * - 50 um span, nearby nets, 12 ps tolerance (kept)
     - 309.5 ps
     - 339.5 ps

The kept variant's latest register reads 339.5 ps in the estimate and 339.1
ps routed and extracted. A tighter tolerance left the latest branch where it
was and more branches early, so 12 ps was kept.

.. list-table:: ``check_clock_tree``, ``clk``, routed and extracted
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth pass
     - Release run
   * - Insertion at SS
     - 287.2 to 352.5 ps
     - 279.8 to 339.1 ps
   * - Skew at SS, TT, FF
     - 65.4, 53.7 (full-3), 45.0 (full-3) ps
     - 59.3, 52.4, 47.3 ps
   * - Registers over 350 ps at SS
     - 8
     - 0
   * - Clock-pin slew at TT (sign-off command)
     - 74.2 ps on 18 pins
     - 73.3 ps on 16 pins

The aim was 335 ps of insertion, 70 ps of skew and 55 ps of slew, so that the
top's extraction or a later eco cannot push the block over 350, 80 and 60. The
latest register reads 339.1 ps, 4 ps short of that aim and 11 ps inside the
limit. The slew limit is still missed on one leaf net of
``u_lanenet_out.lane_output[3]``'s gate, 17 registers over 29 x 16 um routed
on M2 and M3, which the cloning did not reach (its registers span less than
50 um). The cloned gates cost setup on paths that now cross two copies of one
gate, since the clock paths part above the gates and the 5% derate applies to
the longer divergent part. The worst such path (twiddle multiplier 0 to
multiplier 1) read -23.9 ps at global route and +3.9 ps once routed and
extracted.

Hold buffers
------------

The repair margin was 15 ps at the tree stage and at global route. A scan hop
between two registers on one leaf net has about 14 ps of hold slack at FF,
because the common clock path drops out (clock to QN 28 ps, hold 4 ps, 10 ps
of uncertainty), so nearly every hop got a buffer. The margins are now 5 ps at
the tree stage and 10 ps at global route, and the eco stage repairs what
extraction moves below zero. Every stage reports its hold buffers by the class
of the endpoint they serve.

.. list-table:: Hold buffers after global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Fourth pass
     - Release run
     - Change
   * - SRAM inputs
     - 243
     - 115
     - -128
   * - Scan inputs (SI)
     - 5,353
     - 3,240
     - -2,113
   * - Ports
     - 722
     - 485
     - -237
   * - Functional, register to register
     - 745
     - 714
     - -31
   * - Total
     - 7,063 (514.9 um2)
     - 4,554 (332.0 um2)
     - -2,509 (-182.9 um2)

Of the 4,554, the tree stage added 3,148 and global route 1,406. Two further
cuts were considered and not made. The scan chains are stitched by location
before the tree, so a hop can still cross two branches; reordering them after
the tree would take a second scan check and was left out. The SRAM clock pins
were not scheduled early against the flops that launch their inputs.

Eco stage
---------

In the fourth pass the eco stage repaired the FF hold miss with three cells
and then destroyed every signal wire and routed the block again, which cost
26.9 ps of setup, so the stage threw the repair away. The stage now keeps the
wires of every net that the repair did not touch. Unchanged cells are locked
around legalization, only the nets of new, resized, moved or rewired cells
lose their wires, and the global router works incrementally around them.

Two trials on the trial build's routed database showed what the router does
with kept wires. It stopped twice with DRT-1231, on the scan-enable pins of
``u_lanenet_in.hold_data[126]_reg`` and ``u_port_out.reorder_data[186]_reg``,
cells that the repair had not touched, and went on once their nets had lost
their wires too. It then cleared most markers in four iterations and none
after. The first trial left 754 markers after 64 iterations, mostly shorts on
M2 and M3 between new nets and kept ones. The second also routed again the
nets of every cell within 1 um of a new cell and left 6,454. A third routed
every signal net again on the guide it kept from the route stage once the
incremental route had left markers, and stalled at the same count as the
incremental route. The stage therefore gives the incremental route twelve
iterations and keeps the routed database when markers are left.

In the release run the stage changed 343 cells (142 new, 2 resized, 199
rewired) and routed 296 nets again, 8 of them after DRT-1231. Endpoints outside
the touched nets' fan-out moved by -9.6 to +8.9 ps of setup and -3.2 to +3.5
ps of hold. The repair met every figure (setup +11.0 ps at SS, hold +4.0 ps at
FF), but the router left 795 markers, so the stage kept the routed database
and hold at FF stays 7.6 ps short. In the trial build the same 795 markers
stayed from the fifth iteration on when every signal net was routed again on
its guide, so they follow the new cells' placement and not the kept wires.
Where they come from is not yet known. Half of them lie more than 2 um from
any changed cell, and a third are spacing faults between clock nets and the
M1 and M2 rails.

Outline
-------

The floorplan derived the die from the netlist on every run. The die
(246.24 x 164.16 um) and the 2.16 um core margin are now fixed numbers, the
floorplan stops when the netlist fills the fixed core more than 1.2 points
away from 46% (one 4.32 um step of height moves the fill by 2.4 points), and
``check_outline`` checks the built outline against the numbers. The current
netlist fills 46.08%, and the heights one step either side would give 48.64%
and 43.71%. The check was seen to fail on a floorplan whose die was widened to
250.56 um.

Estimates
---------

The SRAM macro has only a typical view. SRAM-path slack at SS and FF is timed
on that view with a 10% derate, and the macro power and the IR figure rest on
the planned 2.5 mW a macro. These figures are estimates, and the README and
the run table say so.
