Clock tree transition for release 1.3: a limit of 75 ps, not yet met
=====================================================================

The constraints of release 1.2 put no transition limit on the clock tree.
Its clock pins are at 40 ps at SS, but the worst tree pin reads 100.7 ps
(``clkbuf_leaf_32_clk/A``), and 16 tree pins of ``clk`` are over 75 ps at SS
on the final layout (10 at TT and FF). This record gives the limit that the
tree should be built to, the three repairs that were tried in the tree stage
and why none of them went into release 1.3. The constraints of release 1.3
still set no clock-path limit, and this item stays open.

The limit
---------

The limit comes from the kit's cells and the clock-pin bar of 60 ps at TT
that sign-off's ``clocks`` check applies. A tree pin's slew is mostly the RC
of the wire in front of it, which hardly changes with the corner: the worst
tree pin of release 1.2 reads 100.7, 96.7 and 97.4 ps at SS, TT and FF. A
cell's own output slew grows by about 40% from TT to SS (``BUFx16f`` into
23 fF, 19.1 against 26.5 ps in the kit's LVT tables). Midway between the
two, a tree pin at SS carries about 25% more than at TT, and the 60 ps bar
becomes 75 ps. The limit does not protect the clock pins, since a
``BUFx16f`` output moves by less than 2 ps between 40 and 80 ps at its
input. It bounds the delay that a slow edge adds to each stage and its
spread across corners. At 23 fF the buffer's delay at SS rises from 34.9 ps
at a 40 ps input to 41.2 ps at 80 ps, against 21.0 and 24.2 ps at FF, and
the hold paths between branches see that spread.

The constraint would be ``set_max_transition 75 -clock_path [all_clocks]``.
OpenSTA does not apply a clock-path limit in its own slew check (it times
propagated clock pins as data pins against the Liberty's 320 ps), so
``check_clock_tree`` reads the limit back from the timer's ``write_sdc``
output and holds every tree pin to it, at SS, TT and FF in both modes. On the
release 1.2 layout, with the line added to a copy of the constraints, it
failed at every corner and mode (16 pins over at SS, 10 at TT and FF), as it
must.

Where the slew comes from
-------------------------

All 16 pins over the limit are inputs of leaf buffers on five nets of the
upper tree, each driven by one ``BUFx16f`` with 7 to 16 loads on 140 to
195 um of wire (``clknet_2_0_0_clk``, ``clknet_2_1_0_clk``,
``clknet_2_2_0_clk`` and the two ``clknet_1_*__leaf_clk_regs``). The drivers'
own output slews are 44 to 60 ps. The root net (``clknet_0_clk``, from the
root buffer at the pin to the two level-1 buffers) reads 74 ps routed, while
the placement estimate gives it 92 ps and global route 100 ps.

Trials in the tree stage
------------------------

Each trial ran the tree stage from the release 1.2 placed database, at four
threads, with the chains stitched again by leaf net. Trials A and B also held
the input-port sample branches 40 ps ahead of the latest register, where the
release holds them 25 ps ahead. The tree figures are those of ``check_clock_tree`` at SS on the
tree stage's global-route parasitics, which for release 1.2 read about
30 ps over the routed insertion and about the routed skew.

.. list-table::
   :header-rows: 1
   :widths: 32 12 18 10 28

   * - Tree
     - Balance target (estimate)
     - Insertion at SS, global route
     - Skew
     - Worst tree pin at SS
   * - Release 1.2
     - 317.4 ps
     - 298.5 to 359.9 ps
     - 61.4 ps
     - 111.7 ps, 26 pins over 75 ps
   * - A: a ``BUFx24`` as the driver of each net over 60 ps in the placement
       estimate, then repeaters halfway to the worst load
     - 335.3 ps
     - 293.2 to 378.2 ps
     - 85.1 ps
     - 86.4 ps, 6 pins over
   * - B: the same steps judged on global-route parasitics at 68 ps, with a
       copy of the driver for the far half of the loads instead of a
       repeater
     - 324.2 ps
     - 262.2 to 358.2 ps
     - 96.0 ps
     - 121.2 ps on the root net, 3 pins over
   * - Release 1.3: no repair
     - 317.4 ps
     - 291.0 to 348.7 ps
     - 57.6 ps
     - 111.5 ps, as release 1.2

A repeater adds a stage, and in trial A the repeaters on the root net put it
on every path: 26 ps more insertion in the estimate than before the repair,
and 378 ps on global route, against the 350 ps cap. Upsizing and driver
copies add no stage, and the balance target of trial B stayed within 7 ps of
release 1.2's. But the repair judged the slews on global-route parasitics,
while the balancing runs on the placement estimate, and the two disagree
most on the nets that were changed: the SRAM pin ``u_tilebuf.u_lane0_a``
ended 38.8 ps ahead of the latest register in the estimate and 96 ps ahead
on global route. The balancing also stopped after 60 passes without
converging, and the larger ``BUFx24`` inputs and the new copies loaded the
root net to 121 ps. A first run of trial B, which routed globally again in
every pass without an incremental route, read the parasitics of nets that
had no route (EST-0026) and is not counted.

What release 1.3 leaves open
----------------------------

A tree that meets 75 ps needs the balancing and the slew repair on one set
of parasitics, for example the balancing on global-route parasitics, or a
tree builder run whose wire model matches the routed layers, so that it
buffers the long upper nets itself. Neither fits in this release. Release
1.3 keeps release 1.2's tree with no clock-path limit in the constraints, and
``check_clock_tree`` reports the worst tree pin with "no clock-path limit in
the SDC".
