Third full pass: make signoff from a clean checkout
===================================================

This pass is ``make signoff`` run once on a fresh clone of commit ``dd5135e``,
with an empty build folder: synthesis of the frozen RTL, the flow to GDS, the
hand-off views, the whole ``signoff run`` with ``--record``, and the project's
own scripts on the final layout. It took 4,962 s on this machine, with other
runs beside it. Against the second pass, its clock tree stage also moves the
root buffer to the ``clk`` pin and hangs late branches higher in the tree, and
its global-route repair keeps a 20% slew margin.

.. image:: third_full_pass.png
   :width: 400
   :alt: routed oxt_ntt of the third full pass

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
   * - Placement
     - -19.5
     -
     -
     - 148 s
     - 199 input buffers, 136 slew buffers
   * - Clock tree and repair
     - +6.0
     - +18.5
     - +12.0
     - 511 s
     - 3,884 hold endpoints before repair, 6,595 hold buffers
   * - Global route and repair
     - -14.2
     - +21.2
     - +13.7
     - in route
     - from -83.5 ps before repair; 54 slew and 468 hold buffers
   * - Detailed route, extracted
     - +2.7
     - +5.5
     - +4.8
     - 1,744 s
     - 17,253 markers after the first iteration, 0 after the fifth; read by
       the eco stage with ``scan_en`` free
   * - Eco
     -
     -
     -
     - 76 s
     - nothing to repair with ``scan_en`` free, database kept
   * - Final, extracted, functional mode
     - +9.8
     - -0.3
     - +4.8
     - 282 s
     - fill, SPEF, GDS

The routed block holds 71,683 cells (8,540 um2, all LVT), 48.0% of the core
with taps and macros, and 402,828 um of wire. The global router's last report:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              823323        225292           27.36%             0 /  0 /  0
    M3              970624        202014           20.81%             0 /  0 /  0
    M4              783186        114632           14.64%             0 /  0 /  0
    M5              779066         43163            5.54%             0 /  0 /  0
    M6              662800        105455           15.91%             0 /  0 /  0
    M7              428204          3433            0.80%             0 /  0 /  0
    Total          4447203        693989           15.61%             0 /  0 /  0

No congestion picture was made: OpenROAD draws its heat map only in the
interactive viewer, and ``save_image`` in batch mode refused it (GUI-0070).

The worst setup paths at SS are in the output port's beat counter and the
butterflies' Montgomery multipliers (``u_port_out.beat_count[3]_reg`` +9.8 ps,
``u_bf1.multiplier.stage3_partial[36]_reg`` +13.1 ps).

Sign-off
--------

The command's verdict was ``SIGNOFF FAIL``: 24 checks passed, ``electrical``
failed, and ``slack`` and ``clocks`` failed only on items listed as open.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Verdict
     - Figure
   * - slack
     - open
     - setup +9.8 ps; hold -0.3 ps at SS in both modes on one path,
       ``scan_in[2]`` to ``network_x[15]_reg/SI``
   * - clocks
     - open
     - clock-pin slew 74.9 ps at TT on 18 of 4,867 pins against 60 ps
       (118 ps on 178 pins in the first pass); port skew 24 ps on ``clk``
       against 50 ps
   * - electrical
     - fail
     - every data slew now meets 320 ps, so the open row for slew had to go;
       ``scan_out[5]`` and ``scan_out[7]`` meet logic with no buffer
   * - size, structure, equiv, rtl, crossings
     - pass
     - 64,084 cells from synthesis
   * - design, bench, coverage, mutants, gatesim
     - pass
     - 100% of 519 lines and 244 branches; mutants 93% of all (28 of 30) and
       90% in control (18 of 20); all twelve runs on both netlists from random
       and all-ones starts
   * - placement, macros, grid, routing
     - pass
     - 0 opens, 0 shorts, nothing above M7
   * - power, ir
     - pass
     - 77.2 mW on the workload; static drop 2.33% on VDD, 2.19% on VSS
   * - drc, lvs
     - pass
     - 0 violations on 85 of the die's 425 windows, with 56,816 markers in the
       13 rules that stock blocks break too; every pin on its net
   * - corners, parasitics, constrained, sdc, exceptions
     - pass
     -
   * - goals
     - pass
     - tile time 4,124 cycles at four lanes against 4,800
   * - lock, frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - no lock folder beside the clone; no frozen, rebuilt, hardened block or
       fault entries; the kit has no antenna rules; the figures were written
       to ``runs/signoff.csv``

The four mutant survivors were read one by one. The twiddle multiplier's
``step2_nonzero`` stuck at 1, the SRAM clock gate's test enable inverted and
the butterfly gate's enable stuck on change nothing that the ports show, since
the first gives the same twiddles for every canonical operand and the other two
only let the clock through more often. The fourth loads the active ``config_id``
when ``activate`` is low instead of high, so that it follows the pending
register. No run sent a configuration update while a command was in progress,
so the ``ordering`` run now does (a new modulus and identifier land during a
pass, the pass must finish with the old configuration, and the refusals and the
table rule of the new one must follow). A copy of the RTL with the whole active
configuration loaded on the inverted condition fails it, but the mutant that
inverts the condition for ``config_id`` alone still survived the next mutant
run (in CI). We find no cycle in which a command is judged against
``config_id`` while it differs from the design's: every command is checked
only once the pending configuration has become active, and then both hold the
new value. It stays listed as a weakness of the tests.

The project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Script
     - Result
     - Figure
   * - ``check_scan``
     - pass
     - eight chains (679 to 680 flops, and 110 in the ring chain) traced and
       shifted on the final netlist, 25 tests
   * - ``check_clock_tree``
     - fail at SS
     - SS 288.1 to 359.0 ps, skew 70.9 ps, 48 pins over 350 ps; TT 223.5 to
       277.2 ps, skew 53.7 ps; FF 187.7 to 232.7 ps, skew 45.0 ps
   * - ``check_slvt_share``
     - pass
     - 0 of 71,683 cells SLVT
   * - ``check_utilization``
     - pass
     - 46.12% placed, 45.11% from synthesis without the scan growth
   * - ``check_gds_layers``
     - pass
     - no shape on M8, M9, V7 or V8; highest metal M7
   * - ``x-check``
     - pass
     - no control output unknown after reset in Icarus

Clock tree
----------

Insertion at SS fell from 376.9 ps in the first pass to 359.0 ps, still 9 ps
over on 48 registers, the worst in the lane networks' output stage. The tree
stage's own estimate already put its latest register at 362.9 ps. Branches are
balanced on their mean arrival, so a branch whose registers spread by 40 ps
(the input port's load gate spans 321.6 to 362.9 ps in that estimate) keeps its
latest registers over the cap. The worst tree slew, 90 ps at TT, is now on
the inputs of leaf buffers that were moved to their registers, and 18 register
clock pins remain over 60 ps.

Next
----

- Balance the branches on their latest register rather than their mean, and
  split the clock gates whose registers span the die (the lane networks' and
  the port registers' gates) into one gate per lane, so that their subtrees
  stay short. This needs the RTL change to be justified by this record.
- Buffer the long nets above the moved leaf buffers before balancing.
- The output buffers and the eco stage in functional mode (commit
  ``edb164a``) answer the port and hold misses (run in the fourth pass, which
  cleared the port buffers and left a hold miss of 4.1 ps at FF). A 30 ps hold margin at global route was tried in the same commit
  and stalled the repair on one scan input (10.3 ps after 600 buffers), so the
  margin went back to 15 ps.
- The eco stage still routes the whole block again when it changes anything.
  Routing only the touched nets and their neighbours needs the pin-access
  failure (DRT-1231) solved first.
