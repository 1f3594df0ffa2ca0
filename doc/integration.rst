Oxtongue-NTT integration notes
==============================

``oxt_ntt`` is placed 128 times on the chip, each unit beside its scratchpad
bank. A unit is one flat ASAP7 block of 246.24 x 164.16 um that holds 14 SRAM
macros, uses the metal layers M1 to M7 only and is closed at 1.0 GHz. Its data
ports face the scratchpad on the south edge, its command, ring, reset and scan
ports are on the west edge, and its supply is joined on M7 at the north and
south edges. These notes give what the top level needs to place, connect,
clock, time and power a unit. The ports and their protocols are in the
interface document (Oxtongue-NTT interface), and the floorplan and the clock
tree are explained in the specification (Oxtongue-NTT specification, sections
Floorplan and Clocking).

Every figure below is read from one layout unless it names another run.
The figures come from ``make integration-figures`` and the sign-off command on
the final database of the release 1.4 release run at commit ``909fdf4``
(``runs/release_1_4.rst``).

``make integration-figures`` writes a layout report and a timing report for
each corner into ``build/oxt_ntt/reports`` (``integration_layout.txt``,
``integration_ss.txt``, ``integration_tt.txt`` and ``integration_ff.txt``),
and takes the insertion from the log of ``check_clock_tree`` at SS, TT and FF
on the same database. Each table below says which report it is read from.

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Die
     - 246.24 x 164.16 um (1.5:1), fixed at RTL freeze
   * - Core
     - 241.92 x 159.84 um, 2.16 um inside the die on every side
   * - Metal
     - M1 to M7. The abstract obstructs every one of these layers over the
       whole die, so the top routes nothing across a unit.
   * - Macros
     - 14 ``fakeram_256x64`` of 16.72 x 42.0 um: eight tile SRAMs in a band
       15.12 um above the south core edge, six twiddle SRAMs against the north
       core edge
   * - Cells
     - ASAP7 7.5-track, all LVT. 67,130 standard cells, 7,114 taps and end
       cells and 647,137 fillers (layout report).
   * - Supplies
     - ``VDD`` and ``VSS``, pins on M7 at the north and south edges only

Pins
----

Every signal pin is a stub at the die edge on a track of its layer: M5 pins of
0.024 x 0.24 um on the south edge and M4 pins of 0.24 x 0.024 um on the west
edge. The north and east edges carry no signal pins. The positions below are
pin centres measured from the south-west corner of the die, from the layout
report. Within a row the pins run in the order listed, west to east on the
south edge and south to north on the west edge, bit 0 first. In
each lane ``in_data`` and ``out_data`` alternate bit by bit, starting with
``in_data``.

.. list-table::
   :header-rows: 1
   :widths: 9 8 57 26

   * - Edge
     - Layer
     - Ports
     - Centres (um)
   * - south
     - M5
     - ``in_data[27:0]``, ``out_data[27:0]`` (lane 0)
     - x 10.092 to 54.732
   * - south
     - M5
     - ``in_data[55:28]``, ``out_data[55:28]`` (lane 1)
     - x 70.572 to 115.212
   * - south
     - M5
     - ``in_valid``, ``in_ready``, ``in_tile[4:0]``
     - x 117.468 to 121.740
   * - south
     - M5
     - ``clk``
     - x 123.132
   * - south
     - M5
     - ``out_valid``, ``out_ready``, ``out_tile[4:0]``
     - x 124.476 to 128.748
   * - south
     - M5
     - ``in_data[83:56]``, ``out_data[83:56]`` (lane 2)
     - x 131.052 to 175.692
   * - south
     - M5
     - ``in_data[111:84]``, ``out_data[111:84]`` (lane 3)
     - x 191.532 to 236.172
   * - west
     - M4
     - ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``, ``cmd_done``,
       ``cmd_error``
     - y 60.636 to 96.972
   * - west
     - M4
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_in_ready``
     - y 97.500 to 102.396
   * - west
     - M4
     - ``ring_clk``
     - y 102.924
   * - west
     - M4
     - ``ring_out_valid``, ``ring_out_data[7:0]``, ``ring_out_ready``
     - y 103.452 to 108.348
   * - west
     - M4
     - ``rst_n``, ``ring_rst_n``
     - y 108.876 and 109.452
   * - west
     - M4
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 109.980 to 118.668

Residue l of a beat (bits 28l to 28l + 27) lies under lane l's pair of tile
SRAMs, and the west pins lie between the tile band and the twiddle band. Both
ring directions leave on the west edge, and the top routes ``ring_out_*`` of
one unit to ``ring_in_*`` of the next.

Supply
~~~~~~

The block's grid has M1 and M2 rails, M5 straps over every row and macro, M6
straps every 5.4 um and M7 straps every 2.7 um, and it is fed only through the
M7 straps' ends. The M7 straps run north to south over the whole height of the
die, 0.544 um wide, and the two nets alternate every 1.35 um (layout
report):

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Net
     - Strap centres (um)
     - Straps
     - Pins
   * - ``VSS``
     - x = 3.51 + 2.70 k, k = 0 to 89
     - 90
     - 0.544 x 0.032 um at each end, 90 on the north and 90 on the south edge
   * - ``VDD``
     - x = 4.86 + 2.70 k, k = 0 to 88
     - 89
     - 0.544 x 0.032 um at each end, 89 on the north and 89 on the south edge

The top's M7 grid joins these pins from the north, the south or both. The drop
figures below were analysed with every pin on both edges fed, so a top that
feeds one edge only must analyse the block again.

The strap pitch does not divide the die width (246.24 um is 91.2 pitches).
Units placed side by side at the die width therefore have their straps shifted
by 0.54 um from one unit to the next. A top grid on one 2.7 um pitch meets the
pins of every unit only if the units' x positions differ by multiples of
2.7 um, for example with a step of 248.40 um.

Clock
-----

``clk`` enters at x 123.132 um on the south edge, where the root buffer of the
block's tree stands next to the pin. The tree is built of ``BUFx12f`` and
``BUFx16f`` LVT buffers, with a clock gate at each SRAM clock pin and one for
each butterfly, the twiddle pipeline, the lane networks and the port
registers. The tree stage splits the widest of these gates, and the final
database has 139 clock gates in all. The SRAM gates are ``ICGx8DC`` cells
except at ``u_tilebuf.u_lane3_a``, which has the smaller ``ICGx5p33DC``, and
each of the fourteen has one delay buffer (``BUFx2`` to ``BUFx12f``) at its
input. These bound each SRAM pin's lead over the latest register to 40 ps in
the tree stage's estimate. The tree was built to an insertion of at most
350 ps and a skew of at most 80 ps at every flop and SRAM clock pin, and
``check_clock_tree`` passes both at every corner. At SS the clock pins lie
between 259.2 and 319.7 ps, a skew of 60.6 ps. The earliest is an ingress
port register (``u_port_in.in_data_sample[40]``) and the latest a register.

The top balances its own registers and the scratchpad's to the block's
insertion. The insertion below is the late arrival at each clock pin, with
the SDC's 5% derate, less the arrival at the ``clk`` port. It is read from the
insertion table of each corner's timing report. The flow extracts parasitics
for SS and FF only, and TT is timed on the same parasitics as SS, since the
kit has one set of extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 10 14 16 16

   * - Corner
     - Clock
     - Sinks
     - Pins
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - ``clk``
     - registers
     - 4,760
     - 290.5
     - 259.2
     - 319.7
   * - SS
     - ``clk``
     - SRAMs
     - 14
     - 273.0
     - 265.5
     - 281.4
   * - SS
     - ``ring_clk``
     - registers
     - 193
     - 110.3
     - 105.5
     - 115.1
   * - TT
     - ``clk``
     - registers
     - 4,760
     - 221.8
     - 199.4
     - 242.6
   * - TT
     - ``clk``
     - SRAMs
     - 14
     - 208.3
     - 203.1
     - 215.8
   * - TT
     - ``ring_clk``
     - registers
     - 193
     - 81.8
     - 77.6
     - 86.2
   * - FF
     - ``clk``
     - registers
     - 4,760
     - 184.2
     - 164.3
     - 200.9
   * - FF
     - ``clk``
     - SRAMs
     - 14
     - 172.5
     - 165.3
     - 182.8
   * - FF
     - ``ring_clk``
     - registers
     - 193
     - 67.1
     - 63.1
     - 71.3

The port budgets count from the block's mean register arrival at each corner.
Each register's arrival is taken midway between early and late, and the mean
leaves out the SRAMs. The top's own registers at each interface should see
their edge at that time. It is read from the reference rows of the same
reports.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``ring_clk`` mean arrival (ps)
   * - SS
     - 266.4
     - 101.3
   * - TT
     - 203.8
     - 75.4
   * - FF
     - 169.6
     - 62.0

``clk`` is timed with a ``BUFx4_ASAP7_75t_R`` driving the port, like every
input, so the top must drive the pin at least that strongly for these
figures to hold. ``ring_clk`` enters on the west edge at y 102.924 um. It runs
at 100 MHz, asynchronous to ``clk``, and clocks only the ring slice and its
frame and payload registers. Its insertion matters for the ring path from one unit to the
next, which the top balances like any other.

Port timing
-----------

Every input passes a port buffer into the logic in front of its first
register, and every output comes from a register through a port buffer. The functional mode, with
``scan_en`` at 0, times every port but ``scan_en`` to the budgets below.
``scan_en`` is timed in the test mode, described with the shift mode below.
Each budget counts from the clock edge at the block's register nearest the
mean register arrival (see `Clock`_), so the budgets move with the tree rather
than starting at the port. An input delay is the time after that edge at which
the top's data reaches the pin. An output delay is the time that the top needs
after the pin, up to its capturing register.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - 450 and 0
     -
   * - ``in_ready``, ``in_tile``, ``out_valid``, ``out_data``, ``out_tile``
     - ``clk``
     -
     - 450 and 0
   * - ``cmd_valid``, ``cmd_data``
     - ``clk``
     - 400 and 0
     -
   * - ``cmd_ready``, ``cmd_done``, ``cmd_error``
     - ``clk``
     -
     - 500 and 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 and 0
     - 500 and 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 400 and 0
     - 500 and 0
   * - ``scan_en``, in the test mode
     - ``clk`` and ``ring_clk``
     - 400 and 0
     -
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``
     - 4,000 and 0
     -
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``
     - ``ring_clk``
     -
     - 4,000 and 0

Every check also carries 30 ps of setup and 10 ps of hold uncertainty, 5% OCV
derates on cells and nets (10% on the SRAMs), a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output. The flow closes setup at SS (0.63 V,
100 C) and hold at SS and at FF (0.77 V, 0 C). ``rst_n`` and ``ring_rst_n`` are
asynchronous. Their wires inside the block are bounded to 1,000 ps and have no
hold check, so the top needs no timing relation between a reset and either
clock. Paths between ``clk`` and ``ring_clk`` are bounded the same way,
because the configuration crossing is synchronized inside.

The top must therefore provide the following:

- a ``clk`` and a ``ring_clk`` balanced so that the top's and the
  scratchpad's registers see their edge at the block's mean arrival (see
  `Clock`_),
- data at every input no later than its input delay after that edge, and
  never changing before the edge,
- at each output, a path from the pin to the top's capturing register that
  fits in the output delay, with a hold requirement at that register of at
  most zero counted from the same edge,
- ``scan_en`` held at 0 whenever the unit is in functional mode.

The slack left at each interface is read from the port table of each corner's
timing report. A setup slack is room beyond the budget. An input's hold
slack is how far before the edge the top's data may change, and an output's
hold slack is how far the top's hold requirement may exceed zero. A negative
hold slack at an input is a minimum delay that the top must add.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at TT (ps)
     - Hold at FF (ps)
   * - ingress in (``in_valid``, ``in_data``)
     - 277.0
     - 29.1
     - 20.7
     - 10.9
   * - ingress out (``in_ready``, ``in_tile``)
     - 249.3
     - 187.9
     - 128.6
     - 92.7
   * - egress out (``out_valid``, ``out_data``, ``out_tile``)
     - 226.0
     - 89.2
     - 55.7
     - 37.3
   * - egress in (``out_ready``)
     - 37.6
     - 64.0
     - 39.0
     - 20.6
   * - command in
     - 159.7
     - 55.9
     - 34.9
     - 20.9
   * - command out
     - 299.7
     - 120.0
     - 79.6
     - 57.2
   * - ring in (``ring_in_valid``, ``ring_in_data``)
     - 5,319.3
     - 54.6
     - 33.3
     - 21.5
   * - ring in, ready out (``ring_in_ready``)
     - 5,790.0
     - 141.0
     - 95.5
     - 69.0
   * - ring out (``ring_out_valid``, ``ring_out_data``)
     - 5,812.4
     - 103.8
     - 70.5
     - 50.5
   * - ring out, ready in (``ring_out_ready``)
     - 5,685.0
     - 68.7
     - 46.9
     - 29.2
   * - scan in (``scan_in``)
     - 324.0
     - 19.2
     - 14.0
     - 9.2
   * - scan out (``scan_out``)
     - 191.8
     - 114.6
     - 77.0
     - 54.9

Every interface meets hold at every corner. The smallest hold slack is 9.2 ps,
on ``scan_in`` at FF, so the top needs no minimum delay at any input.
``out_ready`` has the least setup slack of any port, 37.6 ps at SS on
its path into the egress port's beat counter, so its 450 ps budget is close to
a hard limit.

The ring connects one unit to the next, so both ends of those paths follow
these rules. With the two units' clocks balanced, such a path holds whenever
both hold slacks are positive. Its wire may take up to the sender's output
slack plus the receiver's input slack less 1,970 ps, which is the 10 ns period
less both 4 ns budgets, with the 30 ps uncertainty that both slacks count
added back once. With the slacks at SS that leaves at least 9,161 ps for the
wire, far more than any route between neighbours needs.

Power
-----

The block draws 79.1 mW at TT on the testbench's workload run, a table load
followed by a column pass and a row pass of four tiles each with the largest
modulus (q = 268042241, g = 3). The figure is the sign-off command's power
check on the final netlist, with activity from that run at 1.0 GHz and
extracted parasitics. For 128 units this comes to about 10.1 W on the same
workload. The sign-off command adds the planned 2.5 mW to each SRAM on top of
the typical view's own figure (see `Estimates`_).

The static drop at that power, with the rails fed only at the M7 pins on the
north and south edges, is 2.35% of the supply on ``VDD`` and 2.29% on
``VSS`` in the sign-off command's IR check. Against a rail budget of 3% from
the chip's supply to the cells, this leaves 0.65% on ``VDD`` and 0.71% on
``VSS`` for the chip's grid up to the unit's pins, or 4.6 mV and 5.0 mV at the
TT supply of 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Sign-off command
     - Final stage
   * - Power
     - 79.1 mW, TT, workload
     - 70.2 mW, SS, flat 25%
   * - Static drop on ``VDD``
     - 2.35% (16.4 mV)
     - 3.51%
   * - Static drop on ``VSS``
     - 2.29% (16.0 mV)
     - 3.25%
   * - Left for the chip's grid, ``VDD`` and ``VSS``
     - 0.65% and 0.71%
     - none

The final stage of the flow makes its own estimate at SS (0.63 V), with every
net toggling in a quarter of the cycles and 2.5 mW per SRAM. It uses a flat
rate because activity propagated through the multiplier trees runs away, so it
checks the grid, while the workload figure is the one to budget with. Note
that this estimate is over 3% on both rails, so the grid is budgeted with the
sign-off figure.

Scan
----

Every flop is an ``SDFHx1`` scan flop, and eight chains run from ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 holds the
``ring_clk`` flops alone, so no chain crosses between the clocks. The chains
are stitched by place after global placement and stitched again by leaf clock
net after the clock tree, because a hop between two flops on one leaf net
shares their whole clock path and needs no hold buffer. For the second stitch
the ``clk`` leaf nets are sorted by height and cut into seven strips of whole
leaf nets, with chain 0 the southernmost. Each chain takes the leaf nets of its
strip in a serpentine over four bands, west to east and back, so every chain
starts and ends in the western part of the block, where its ports are. Chain 7
takes the ring domain's leaf nets in the same way over two bands. Since a
chain takes whole leaf nets, the chains differ in length, and since the flops
of a leaf net spread beyond the height of its strip, the chains' heights
overlap. No chain ends on the first stage of a synchronizer. ``SDFHx1`` has
only a ``QN`` output, so every flop inverts, and a chain with an odd number of
flops inverts from its input to its output. The lengths are read from the
chain table of the layout report.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 14 14 18

   * - Chain
     - Ports
     - Clock
     - Flops
     - Inverts
     - Flops between (y, um)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 686
     - no
     - 2.43 to 23.49
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 675
     - yes
     - 2.43 to 42.39
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 684
     - no
     - 29.97 to 68.58
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 680
     - no
     - 59.40 to 93.69
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 677
     - yes
     - 77.49 to 108.81
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 681
     - yes
     - 89.10 to 118.53
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 677
     - yes
     - 105.30 to 147.42
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 193
     - yes
     - 80.46 to 102.87

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz, every clock gate
passes the clock, and every port has budgets of 4,000 ps in and out with a
minimum of 0 against its clock. The uncertainties and derates are those of
the functional mode. Chain 7 shifts on ``ring_clk`` and the others on
``clk``. In functional mode the scan ports carry no data but keep the command
ports' budgets (400 ps in, 500 ps out), and ``scan_en`` must be 0. The scan
shift test passes on all eight chains of the final netlist of the release
run.

The test mode times ``scan_en`` itself, as it switches around a shift. Both
clocks run at 100 MHz and ``scan_en`` is left free, with 400 ps max and 0 min
against each clock, while every other port keeps the shift mode's budgets. Its
paths end at the SE pin of every scan flop and at the test enable of every
clock gate. Its setup into the registers of either clock is bounded to one
shift period (10,000 ps), instead of the core period or the 1,000 ps crossing
bound, and its hold is checked against the clock of each register. Sign-off times the test mode beside the functional and shift modes, at
the same corners and with the same uncertainties and derates.

In shift mode the timer carries only the falling edge of the clock through
the kit's clock gates, whose test enable is then 1. The registers behind a
gate therefore have no rising clock arrival in that mode, and their shift
paths are not timed (4,405 of the 4,771 ``clk`` register and SRAM clock pins
in the release 1.0 trial build, the last layout on which they were counted).
The scan paths are the same in both modes, and the functional mode times
them with the same tree, the same hold check and a tenth of the shift period,
so the functional figures above bound the shift mode for the scan ports.

Resets
------

Each clock domain has its own active-low reset. Both are asynchronous at the
pins and are synchronized inside in their own domain, on assertion and on
release, through three flops. The registers have synchronous resets or none,
and every clock gate is held open during reset, so the clock must run while the
reset is low and the minimum length counts cycles of that clock.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The command queue and engine, both data ports, the pipelines, the
       pending and active configurations, the table valid flag and the core
       side of the configuration crossing. SRAM contents are kept but are never
       used again without a new load and new ingress data.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring slice, the frame position and the ring side of the crossing.
       The payload of the last complete frame is kept.

A reset of one domain alone leaves the other running. After a core reset
alone the configuration is invalid, so every command is refused until the next
update arrives. The ring keeps its rate while the core is in reset: the frame
for the unit that was crossing, or else the first that arrives, crosses after
the reset, then the last one that arrived, so the last one wins. A ring reset
alone drops the frame in progress, a frame that waits to cross and the bytes
in the ring slice, and takes the next byte as a header. ``ring_rst_n`` is
common to the ring's sender and every unit on the ring, and after it the
sender starts again with a header. A ring reset never makes a new
configuration, and an update that the core has already taken stays taken.
When both domains are reset together, an update that was crossing may be taken
or lost, so the configuration must be sent again.

During a reset ``in_ready``, ``cmd_ready`` and ``ring_in_ready`` are low, so no
transfer is accepted. ``out_valid``, ``cmd_done`` and ``ring_out_valid`` are
cleared from the synchronizer's early output, so they are low in every cycle
in which the logic behind them is in reset. A reset ends every command without a ``cmd_done``.

Estimates
---------

``fakeram_256x64`` has only a typical view. Every figure that depends on the
macro's timing or power is therefore an estimate:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - SRAM-path slack at SS and FF
     - The typical view is read at both corners, with a 10% derate on the
       macro (0.90 early, 1.10 late) in place of the 5% on cells. The
       figures are in the SRAM rows of each timing report: 179.4 ps of setup
       at SS into the SRAM inputs and 11.2 ps of hold at FF on
       ``u_twiddle.u_fhi0`` (pin ``wd_in[7]``). The block's worst hold path
       at FF (6.5 ps) is not an SRAM path.
   * - Macro power
     - The planned 2.5 mW per macro at 1.0 GHz, added by the sign-off power
       check to what the typical view gives
   * - Static drop
     - Computed at that power, so it carries the same estimate for the 14
       macros

Hand-off views
--------------

``make views`` builds the hand-off set from the final database into
``build/oxt_ntt/views``. None of it is committed except the abstract and the
two Liberty models, which are also kept in ``views/`` and which the sign-off
command compares with a fresh build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``6_final.gds``
     - Layout on M1 to M7, with the SRAMs as empty cells to be replaced by
       their own layout at the chip level
   * - ``6_final.v``
     - Routed netlist without taps and fillers
   * - ``6_final_physical.v``
     - Routed netlist with taps, fillers and supply connections
   * - ``6_final_ss.spef``, ``6_final_ff.spef``
     - Parasitics for each corner, extracted with the kit's one set of rules
   * - ``oxt_ntt_func.sdc``, ``oxt_ntt_shift.sdc``
     - Constraints of each mode as the timer holds them
   * - ``oxt_ntt.lef``
     - Abstract with the pins, and obstructions over the whole die on every
       layer from M1 to M7
   * - ``oxt_ntt_ss.lib``, ``oxt_ntt_ff.lib``
     - Timing models, each written with only its corner loaded
   * - ``asap7_tech_7m.lef``, ``make_stack.log``
     - The seven-layer technology LEF, derived from the installed kit by the
       stack script, which removes M8, M9 and their vias, and that script's log

The Liberty models are written from the SDC without its driving cell and with
no source latency, because the top's driver and tree belong to the top. Their
checks carry no clock uncertainty, so the top adds its own. The model writer
leaves out the SDC's derates, so every check and clock-tree arc is moved to
the block's derated figure, and every clock-to-output table is filled with the
block's derated arrivals at the table's own loads.

Four checks compare the views with the block, and ``make signoff`` runs them
all. The sign-off configuration plants a fault for each of them. The results
below are those of the sign-off command's clean runs of these checks, before
it plants the faults, on the views built from the final database. The
abstract and Liberty models built there are identical to the copies kept in
``views/`` (the command's ``rebuilt`` check).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What it compares
     - Result
   * - ``check_abstract``
     - The abstract against the final DEF: the size equals the die, the same
       pins, signal pins only on the south and west edges and on their layer's
       tracks, supply pins on M7 only, obstructions covering the whole die on
       M1 to M7 and nothing above M7
     - pass: 239 south and 108 west signal pins on track, 178 ``VDD`` and
       180 ``VSS`` shapes on M7, obstructions over 100% of the die on each
       layer
   * - ``check_timing_model``
     - Each Liberty model against the block's own timing at its corner, on the
       first, middle and last bit of ``in_data``, ``cmd_data``,
       ``ring_in_data``, ``scan_in``, ``out_data`` and ``ring_out_data``, and on
       ``in_ready``, ``cmd_ready`` and ``cmd_done``
     - pass: clock to output within +2.27 ps at SS (``out_data[0]``) and
       +0.83 ps at FF (``out_data[55]``), setup and hold within 0.01 ps
   * - ``check_views_annotation``
     - The netlist with each corner's SPEF: every net annotated, none in part,
       and no warning from the SPEF reader
     - pass at SS and FF: 68,254 nets, none unannotated, 473 open outputs
       aside
   * - ``check_handoff_gds``
     - No shape on V7, M8, V8 or M9 in the hand-off GDS
     - pass, highest metal M7

The timing model check states its tolerances as follows:

    Tolerance 1 ps on setup and hold, which the model holds as scalars from
    the same timer and the same paths, and 3 ps on clock to output, read at
    the SDC's 10 fF by linear interpolation between the table's 5.76 and
    11.52 fF points, where the delay curve bends by up to about 2.3 ps at SS.
    A hold requirement below the block's fails at any size.

A model's hold requirement within 0.01 ps below the block's is taken as
rounding.

The verdict of the sign-off run is given in the release note
(``doc/release_1_4.rst``).
