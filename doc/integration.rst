Integration notes
=================

The chip carries 128 copies of ``oxt_ntt``, each beside a scratchpad bank, in a
row of abutted units that share the M7 power straps and the configuration ring.
These notes give what the top level needs to place, connect, time and power one
unit. The ports and their protocols are in the interface document (Oxtongue-NTT
interface).

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 246.24 x 164.16 um, long edge south (1.5:1)
   * - Core
     - 241.92 x 159.84 um, 2.16 um inside the die on every side
   * - Metal
     - M1 to M7 only; supply straps on M6 and M7, supply pins on M7
   * - Macros
     - 14 ``fakeram_256x64``, none on the die edge
   * - Standard cells
     - ASAP7 7.5-track LVT, with SLVT allowed on at most 28% of cells

The die size was set at the first synthesis from 46% starting utilization
(cells, taps and macros over the core) and is fixed from RTL freeze on. The
floorplan section of the specification shows where each group sits.

Pins
----

Data ports sit on the south edge, facing the scratchpad. Lane l's 28-bit slices
of ``in_data`` and ``out_data`` lie under lane l's pair of tile SRAMs, lane 0 to
the west, and ``clk`` sits at the middle of the edge between the two handshakes.
Command, ring, reset and scan ports sit on the west edge, toward the cluster
sequencer. The north and east edges abut other units and carry no pins, so the
ring runs from a unit's west edge back to the sequencer side, and the top routes
``ring_out_*`` of one unit to ``ring_in_*`` of the next.

Clocks and timing
-----------------

``clk`` is 1.0 GHz and ``ring_clk`` 100 MHz, asynchronous to each other. The top
balances the scratchpad and every unit to one insertion delay, so the block keeps
its own insertion at most 350 ps at every flop and SRAM clock pin, with at most
80 ps of skew. The port budgets below count from the mean clock arrival at the
block's registers and hold at SS 0.63 V 100 C with 5% OCV. Every input is timed
with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``, ``out_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``cmd_*``
     - ``clk``
     - 400 ps
     - 500 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - every port, scan shift
     - both at 10 ns
     - 4 ns
     - 4 ns

Every data, command and ring input goes straight into a register and every such
output comes straight from one, so the budgets leave the top most of the cycle.
``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside, each
in its own domain. Hold them low for at least 8 cycles of their clock.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en`` high and
both clocks at 100 MHz. Chain 7 holds the ``ring_clk`` flops alone. The chains use
QN-only scan flops, so some chains invert: the chain report of the flow lists the
length and polarity of each.

Power
-----

The M7 straps run north and south across the whole block and continue into the
abutted units. The block is analysed with its rails fed only at the ends of the
M7 straps on its edges, never inside, and its own static drop is held to 3% of
the supply. The drop of the chip grid above it adds to that, so the chip budget
must leave room for both. For the analysis each SRAM draws 2.5 mW at 1 GHz.

Hand-off views
--------------

The hand-off is the GDS, the routed netlist, the SPEF, a Liberty timing model
for each corner (each written in a session with only that corner loaded, from an
SDC without a driving cell), an abstract LEF, and the SDC of each mode, all
built by ``make`` from the committed files and none of them committed. The
seven-layer technology LEF comes from the stack script, which derives it from
the installed kit by removing M8, M9 and their vias. ``make views`` writes them
into ``build/oxt_ntt/views`` from the final database:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``6_final.gds`` (in ``build/oxt_ntt``)
     - Layout on M1 to M7, with the SRAMs as empty cells to be replaced by
       their own layout at the chip level
   * - ``6_final.v``
     - Routed netlist without taps and fillers
   * - ``6_final_ss.spef``, ``6_final_ff.spef``
     - Parasitics, one file per corner from the kit's single set of rules
   * - ``oxt_ntt_func.sdc``, ``oxt_ntt_shift.sdc``
     - Constraints of each mode as the timer holds them
   * - ``oxt_ntt.lef``
     - Abstract with the pins and the obstructions of each layer
   * - ``oxt_ntt_ss.lib``, ``oxt_ntt_ff.lib``
     - Timing models, each written with only its corner loaded

The block is not signed off, so these views carry its open misses, which are
listed in the README.
