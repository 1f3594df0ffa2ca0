Oxtongue-NTT release 1.3
========================

Release 1.3 of ``oxt_ntt`` is the commit that adds this note. Its layout comes
from the release run (``runs/release_1_3.rst``): one ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder in a fresh checkout of
commit ``210ade6``, with nothing done by hand. The release commit adds
the figures that run recorded (``runs/signoff.csv``) and the records.
The block is signed off: that run ended in ``SIGNOFF PASS`` with every
project script passed, and ``signoff/pending`` is empty.

Release 1.3 is the block's first area and power recovery. It keeps the RTL,
the outline, the floorplan, the macro and pin placement, the placement and
every sign-off limit of release 1.2 (``doc/release_1_2.rst``). The placed
database is the same byte for byte. The top-level testbench, its run list and
its vectors are unchanged.

What changed since release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - The tree stage stitches the scan chains again by leaf clock net,
       after the tree and before its timing repair
     - A hop inside one leaf net needs no hold buffer, a hop between leaf
       nets must cover their skew. Hops between leaf nets fall from 2,923
       (the placement stitch on this tree) to 509, and the scan hops' hold
       buffers from 3,434 to 619.
   * - The input-port sample branches are balanced 25 ps ahead of the
       latest register
     - They were clocked 15 to 36 ps after the mean arrival that times their
       ports.
   * - The route stage's extra hold margin goes on the SRAM clock pins, the
       input ports (as a lower minimum input delay) and the flops at the end
       of a scan hop between leaf nets (8 ps)
     - In release 1.2 it sat on the input-port registers' clock pins and
       reached the scan hops into them. Hops between leaf nets moved most
       from global route to extraction. Hold at FF before the eco stage is
       +3.9 ps, against -5.1 ps in release 1.2.
   * - The eco stage splits a leaf net with a clock pin over 60 ps at SS
     - One leaf net was routed mostly on M2 and gave 61.2 ps at TT, over
       sign-off's 60 ps. The eco stage runs one round for it, which also
       repairs setup to 10 ps.
   * - ``make power_breakdown`` and a fast hold-buffer report
     - The power is given by clock tree, registers, hold buffers, other logic
       and macros. The hold-buffer report takes 10 s instead of 224 s on the
       final layout, with the same classes.
   * - ``check_clock_tree`` reads a clock-path transition limit from the
       constraints and checks every tree pin at each corner and mode
     - The constraints set no such limit yet (``runs/tree_slew_1_3.rst``).
   * - A directed test of the configuration identifier (``make config-id``)
     - It checks commands quoting the new and the old identifier after a
       change of ``config_id`` alone.
   * - Scripts that did work twice are mended (design review R2-7)
     - No change of result, except the eco stage's second global route,
       which is now incremental.

The records of this work are ``runs/dev_1_3.rst`` and
``runs/tree_slew_1_3.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``210ade6``
     - ``SIGNOFF PASS``: 29 checks passed, among them ``slack`` (36 of
       36), ``clocks`` (16 of 16), ``rebuilt`` (3 of 3) and ``faults`` (11
       of 11). Every project script passed, ``check_clock_tree`` at SS, TT
       and FF in both modes among them (skew 67.7, 58.1 and 52.5 ps). The
       target printed the verdict last and returned 0.
   * - ``signoff run signoff/oxt_ntt.toml --release`` on the same build
     - ``SIGNOFF PASS``: 30 checks passed, ``record`` among them (19 of 19
       figures equal to ``runs/signoff.csv``)

Hand-off set
------------

``make views`` builds the set into ``build/oxt_ntt/views``, as for release
1.0 (``doc/release_1_0.rst``). The abstract and the two Liberty models are
committed in ``views/``. They were built by the same flow on the same inputs
in the development build, and the ``rebuilt`` check compared them with the
release run's own. The abstract is unchanged since release 1.0. The Liberty
models changed with the clock tree and the eco stage.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, SS; hold, SS and FF
     - +10.5; +13.4, +4.7 ps
     - +22.3; +21.7, +5.1 ps
   * - Hold at FF before the eco stage
     - -5.1 ps
     - +3.9 ps
   * - Insertion at SS, flops; SRAMs
     - 278.2 to 329.2; 266.3 to 291.2 ps
     - 271.0 to 334.2; 266.5 to 290.9 ps
   * - Skew over flops and SRAMs at SS, TT, FF
     - 62.9, 58.1, 55.3 ps
     - 67.7, 58.1, 52.5 ps
   * - Clock-pin slew at TT; worst tree pin at SS
     - 36.7; 100.7 ps
     - 39.1; 100.2 ps
   * - Hold buffers, by path: SRAM inputs, scan, ports, registers
     - 575, 3,434, 563, 235 (4,807, 350.5 um2)
     - 633, 619, 562, 273 (2,087, 152.1 um2)
   * - Cells, cell area
     - 70,254, 8,563.8 um2
     - 67,515, 8,363.3 um2
   * - Power at TT, workload; IR at VDD, VSS
     - 79.2 mW; 2.35%, 2.29%
     - 79.0 mW; 2.32%, 2.30%
   * - Wire length
     - 400,063 um
     - 403,686 um

The workload power at TT by class of cell (``make power_breakdown``, the
sign-off command's workload activity; the macros include the planned 2.5 mW
each):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Cells, release 1.2
     - mW, release 1.2
     - Cells, release 1.3
     - mW, release 1.3
   * - Clock tree
     - 1,320
     - 6.731
     - 1,312
     - 6.684
   * - Registers
     - 4,867
     - 5.279
     - 4,867
     - 5.309
   * - Hold buffers
     - 4,807
     - 0.343
     - 2,087
     - 0.195
   * - Other logic
     - 59,260
     - 13.030
     - 59,249
     - 13.028
   * - Macros
     - 14
     - 53.825
     - 14
     - 53.826
   * - Total
     - 70,268
     - 79.207
     - 67,529
     - 79.043

The hold buffers saved 0.15 mW of the 0.16 mW, and 198.4 um2 of the
200.5 um2 of cell area. Most of the power is in the macros, and the rest of
the logic is unchanged, so a power job starts from the 13 mW of other logic
and the 6.7 mW of clock tree.

Known weaknesses
----------------

The hold buffers are 2,087, 87 over the aim of 2,000. The scan hops carry
619 against an aim of 500, partly because the flops at the end of a hop
between leaf nets get 8 ps more margin in the route stage's repair, which
is what keeps hold at FF above +3 ps before the eco stage. The port paths
carry 562 against an aim of 474: the sample branches end 25 ps ahead in the
tree stage's estimate at SS, but on global route at FF they are still about
8 ps after the register that times the ports (``runs/dev_1_3.rst``). The
chains are half as long again in wire (17,497 against 11,536 um flop to
flop), and the chain lengths now differ by up to 14 flops.

The constraints still set no transition limit on the clock tree. Its worst
pin reads 100.2 ps at SS, and the three repairs tried in the tree stage
either raised the insertion past 350 ps or unsettled the balancing
(``runs/tree_slew_1_3.rst``). ``check_clock_tree`` is ready for the limit.

Setup at SS is +7.0 ps on the routed database. It reaches +22.3 ps only
because the eco stage runs a round for the slow leaf net and repairs setup
to 10 ps in it, and the round's reroute and extraction moved the untouched
endpoints by -23.0 to +23.8 ps of setup. The skew at SS is 4.8 ps larger
than in release 1.2, because the latest flop is 5.0 ps later (334.2 against
329.2 ps), while the earliest pin is an SRAM in both. The SRAM branches are still balanced 50 ps ahead and then
taken back to 40 ps.

Four mutants survive the sign-off command's mutant run, as in release 1.2.
The clock gating test catches two of them outside the command. The
Montgomery step's zero test held at 1 is equivalent for canonical operands.
The activate condition inverted for ``config_id`` alone is not killed by the
new directed test either: the mutated register takes the pending identifier
early, but a command is checked only while ``config_busy`` is low, when both
registers hold the same value. That it is equivalent at the ports rests on
this reasoning and on sign-off's bounded check, not on a proof. The SRAM-path
slack, the macro power and the IR figures are estimates on the macro's
typical view.
