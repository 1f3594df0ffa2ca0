Second full pass: buffered inputs, leaf buffers at their loads
==============================================================

This pass took the frozen netlist (commit ``6b2b97b``) from placement to GDS
again with three changes aimed at the misses of the first pass: a buffer at
every data input (``buffer_ports``, 199 ``BUFx2``), the leaf buffers of the
clock tree moved to the median of their registers, and a 10% slew margin in
the repair at global route. It also brought up the first form of the eco stage,
which repairs on extracted parasitics and then routes the whole block again.
The sign-off command was not run on it, since its eco result was worse than its
routed database. The flow was that of commit ``f4f70f2`` without the root
buffer move and the branch advance, which came from the clock tree experiments
below.

.. image:: second_full_pass.png
   :width: 400
   :alt: routed oxt_ntt of the second full pass, after the eco stage

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Note
   * - Clock tree and repair
     - +0.9
     - +23.5
     - +12.3
     - 3,693 hold endpoints before repair, 6,170 hold buffers
   * - Global route and repair
     - -4.1
     - +24.8
     - +13.8
     - no overflow, 25 slew and 486 hold buffers
   * - Detailed route, extracted
     - +19.6
     - +4.3
     - +1.2
     - 0 router markers in 1,585 s, 26 pins over the slew limit
   * - Eco and final, extracted
     - -26.3
     - +12.5
     - -2.1
     - 2 slew and 7 hold buffers, then the whole block routed again

The block held 71,253 cells (8,505 um2) after routing, 48.0% of the core with
taps and macros. The global router's last report had no overflow on any
layer, with M2 at 27% and M3 at 21% of their tracks.

Clock tree
----------

``check_clock_tree`` on the final database, with the SS parasitics, read:

::

    == SS
    clk: 4771 sinks (4757 flops, 14 SRAM), 740 tree buffers, insertion 302.5 to 372.6 ps, skew 70.1 ps
    clk: 6036 tree pins, worst slew 95.5 ps at clkbuf_leaf_50_u_twiddle.pipeline_clk/A
    == TT
    clk: 4771 sinks (4757 flops, 14 SRAM), 740 tree buffers, insertion 227.1 to 277.7 ps, skew 50.7 ps
    clk: 6036 tree pins, worst slew 89.5 ps at clkbuf_leaf_50_u_twiddle.pipeline_clk/A

Moving 66 leaf buffers to their registers took the worst clock-pin slew at TT
from 118.3 ps to 89.5 ps, and the worst is now at a leaf buffer's input rather
than at a register. Insertion at SS went from 376.9 ps to 372.6 ps. The path to
the latest register showed where the rest lies: the ``clk`` port drove 15 fF of
wire to a root buffer at the die centre (38 ps at SS), and six of the tree
builder's delay buffers (about 150 ps) stood in front of the lane networks'
clock gates.

Eco stage
---------

Before the eco stage all timing was met. The 26 slew misses were the pins of
one net, a scan flop's ``QN`` (``u_port_in.in_data_sample[48]_reg``) driving
25 fF of wire to five loads at 330 ps against 320 ps. The flop has only the x1
drive, and the global-route estimate had passed the net inside the 10% margin.
The repair added two buffers for slew and seven for hold, and the stage then
routed the block again, since two ways of routing only the touched nets had
failed:

- With the first route's guides kept in the database, the detailed router
  routed every net again over its old wires and reached 1.9 million markers in
  its second iteration. It was stopped.
- With the guides of untouched nets cleared, it routed only the 18 touched
  nets, but stopped on ``[ERROR DRT-1231] Pin u_bf0.q_copy\[2\]_reg/SE does
  not have access point``.

The new routing came out clean but moved the timing: setup fell to -26.3 ps on
``u_bf1.multiplier.stage3_partial[23]_reg`` and hold at FF to -2.1 ps on three
scan inputs of the lane networks. Two fixes followed. The repair at global
route now keeps a 20% slew margin, so that such a net is buffered before
detailed routing, and the eco stage extracts again after its route and keeps
the routed database unless the repaired one misses by less (commit
``dd5135e``).

Clock tree experiments
----------------------

Three variants of the clock tree stage were run from this pass's placed
database and judged by the branch report of the stage, at SS with placement
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Variant
     - Mean (ps)
     - Latest branch (ps)
     - Kept
   * - Leaf clusters of 12 sinks within 18 um
     - 344.8
     - 388.9
     - no
   * - Leaf buffers at their loads (this pass)
     - 349.3
     - 394.0
     - yes
   * - Tree builder without insertion delay
     - 346.6
     - 412.4
     - no
   * - Root buffer at the pin as well
     - 333.2
     - 379.8
     - yes
   * - Late branches hung higher as well
     - 333.2
     - 355.7
     - yes

Smaller leaf clusters deepened the tree and left more branches late. Without
the tree builder's insertion delay the gated branches came out later than with
it and needed 518 balancing buffers. The last two variants went into the flow
and make the third pass.
