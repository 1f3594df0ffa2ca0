Oxtongue-NTT specification
==========================

``oxt_ntt`` is the number-theoretic-transform and automorphism unit of the FHE
accelerator. The chip carries 128 of them, each beside a scratchpad bank. A unit
runs forward and inverse negacyclic NTTs of 2^16 points with a 28-bit prime
modulus q = 1 + c * 2^17, as a four-step 256 x 256 transform, and can apply a
Galois automorphism X -> X^g in the same pass. The ports, commands, table formats
and scratchpad layouts are in the interface document (Oxtongue-NTT interface).
This document explains how the unit works inside, so that the RTL, the reference
model and the layout can be checked against one description.

The unit is one flat block on ASAP7 with a seven-layer metal stack (M1 to M7) and
a 1.0 GHz core clock. It holds four lanes, two pipelined butterflies, a twiddle
unit and 14 SRAM macros of 256 x 64 bits.

Transform
---------

With n = 256 n1 + n2 and the evaluation index k = k1 + 256 k2, the value of a(X)
at psi^(2k+1) splits as

   a(psi^(2k+1)) = sum over n2 of psi^((2k1 + 1 + 512 k2) n2) * A1[k1][n2],
   A1[k1][n2] = sum over n1 of a[256 n1 + n2] * (psi^256)^((2k1 + 1) n1).

The column pass computes A1, one negacyclic 256-point NTT with root psi^256 for
each n2. All 256 columns share one set of 255 twiddles, the column tables. The
row pass computes row k1 as the values of a 256-point polynomial on the coset
psi^(2k1+1) * omega^k2 with omega = psi^512. The usual inter-step twiddle multiply
is folded into the row's butterfly twiddles, so it costs no butterfly cycle.

Both passes use the same in-place butterfly network. Level s (0 to 7) splits each
of its 2^s blocks in two with half-size h = 128 >> s. Pair ``j`` (0 to 127) of a
level has block ``i = j >> (7 - s)`` and joins the words p = 2h i + (j mod h) and
p + h. Its twiddle is psi^e with

   e = 2^(7-s) (2 k1 + 1 + 512 rev_s(i))  mod 2^17

for row k1, and e = 2^(15-s) (1 + 2 rev_s(i)) for every column. The forward
transform runs levels 0 to 7 with Cooley-Tukey butterflies and leaves the
outputs in bit-reversed positions. The inverse runs levels 7 down to 0 with
Gentleman-Sande butterflies and the negated exponents, and halves both outputs of
every butterfly, so that two passes give the 1/65536 scale.

Automorphism
~~~~~~~~~~~~

The automorphism only changes the row pass. In the forward direction, output row
k1 is computed from the column output of row k1' = ((g (2k1 + 1) - 1) / 2) mod 256,
with every exponent of the row multiplied by g mod 2^17. The evaluation points
then stay in bit-reversed order within the row. In the inverse direction the row
pass comes first. Intermediate row k1 (at row position rev_8(k1)) is computed
from value row k1' = ((g (2k1 + 1) - 1) / 2) mod 256, the same map, with the
exponents of row k1' multiplied by -(g^-1) mod 2^17. This is the exact inverse of the forward row pass
with g^-1, and gives b(X^g) as the interface document requires.

A row tile holds the eight row positions 8t to 8t + 7, and position j holds
row k1 = rev_5(t) + 32 rev_3(j). Their sources k1' all share k1' mod 32, so
every row of output tile t comes from one input tile, rev_5(k1' mod 32), which the
unit shows on ``in_tile``. Within the tile the source of position j is
rev_3((base + g rev_3(j)) mod 8), where base = k'0 >> 5 and k'0 is the source of
the tile's position 0. Positions 2l and 2l + 1 always come from one pair of
positions, in either order, so the reorder is a permutation of the four lanes
with a swap of the two halves of some lanes. For g = 2^17 - 1 (conjugation),
output tile t reads input tile 31 - t and output lane l takes input lane 3 - l
with its halves swapped, which no rotation could do.

Arithmetic
~~~~~~~~~~

Every residue held in an SRAM, every twiddle and every port value is canonical,
in [0, q). The multiplier is Montgomery's with R = 2^34, reduced in two 17-bit
steps. Because q = 1 (mod 2^17), -q^-1 = -1 (mod 2^17), and a step on a value T is

   m = (-T) mod 2^17,  T' = (T >> 17) + (T mod 2^17 != 0) + m c.

The product m c is formed from the recipe as at most three signed shifts of m.
For a, b < q two steps leave a b 2^-34 mod q below 2q, and one conditional
subtraction makes it canonical. The twiddles are stored in Montgomery form
(psi^e 2^34 mod q), so a Montgomery product with data gives the plain product.

The exponent is split as e = 512 e_hi + e_lo. The twiddle unit forms a row
twiddle as the Montgomery product of the low factor psi^e_lo and the high factor
psi^(512 e_hi), both read from tables. Negated exponents use psi^(-e) =
psi^((2^17 - e) mod 2^17) from the same tables.

The recipe limits which moduli the unit can serve. With shifts up to 11 and at
most three digits, 68 primes qualify, with c from 6 to 2045. The reference model
lists them, writes each recipe as the non-adjacent form of c with the lowest
shift in digit 0, and takes psi as g0^c mod q for the smallest generator g0. The
tests use these three.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - q
     - c
     - Recipe
     - psi
   * - 268042241
     - 2045
     - 2^11 - 2^2 + 2^0 (field 0x2bca0)
     - 252917277
   * - 249561089
     - 1904
     - 2^11 - 2^7 - 2^4 (field 0x2bdf4)
     - 120248562
   * - 786433
     - 6
     - 2^3 - 2^1 (field 0x008f1)
     - 213567

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``oxt_ntt``
     - Top level, port registers and the wiring between units
   * - ``oxt_reset_sync``
     - Reset synchronizer with an early output, one per clock domain
   * - ``oxt_ring``
     - Ring slice, frame decoding, frame and payload registers in the ``ring_clk`` domain, request side of the crossing
   * - ``oxt_config``
     - Acknowledge side of the crossing, pending and active configuration, legality checks, g^-1
   * - ``oxt_cmd``
     - Command queue, refusal checks, ``cmd_done`` and ``cmd_error``
   * - ``oxt_seq``
     - Tile order of ingress, transform and egress, bank selection and the transform schedule
   * - ``oxt_addrgen``
     - Pair addresses, twiddle exponents, row remap, lane map and ``in_tile``
   * - ``oxt_port_in``
     - Ingress slice, beat counting, table load and tile writes through the lane map
   * - ``oxt_port_out``
     - Egress reads, transform-major reorder buffer, egress slice
   * - ``oxt_tilebuf``
     - The eight tile SRAMs, bank selection and the per-cycle port selection
   * - ``oxt_lanenet_in``
     - Holding registers and the input network register in front of the butterflies
   * - ``oxt_lanenet_out``
     - Output network registers, two words for each lane
   * - ``oxt_butterfly``
     - CT/GS butterfly, six stages, with ``oxt_mont_mul``
   * - ``oxt_twiddle``
     - Column and factor tables (six SRAMs) and two ``oxt_twiddle_mul``
   * - ``oxt_sram``
     - Wrapper of one ``fakeram_256x64`` with its own clock gate
   * - ``oxt_clock_gate``
     - Wrapper of the kit's integrated clock gate

Memories
--------

Every memory is a ``fakeram_256x64``: 256 words of 64 bits, one port, a
registered read, no write mask. A word holds two residues, the lower in bits
``[27:0]`` and the upper in bits ``[55:28]``, and bits ``[63:56]`` are written as
zero. A word is always written whole. The kit's behavioural model ORs a write
into the old word, so every simulation uses the project's own model of the macro
(``oxt_sram`` contains the macro, and the simulation model replaces only the
macro).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Macros
     - Content
   * - Tile buffer
     - 8
     - Lane l (0 to 3) has banks A and B. Word p of a lane holds element p of
       transforms 2l (lower) and 2l + 1 (upper) of a tile. The two banks take
       the tiles of a pass in turn, so one is in transform while the other
       sends the tile before and receives the tile after.
   * - Column tables
     - 2
     - Forward and inverse column twiddles, entry k in word k >> 1, half k & 1
   * - Low factors
     - 2
     - Two copies, entry k (0 to 511) in word k >> 1, half k & 1
   * - High factors
     - 2
     - Two copies, entry k (0 to 255) in word k >> 1, half k & 1

The two copies of each factor table let both butterflies get their own twiddle
in every cycle of a row pass, since their transforms are different rows. In a
column pass both butterflies use the same twiddle from one column table.

Schedule
--------

A tile is eight transforms of one pass. Transform 2l and 2l + 1 live in lane l,
and the two butterflies take one lane's pair together: butterfly 0 the lower
halves (transform 2l), butterfly 1 the upper halves (transform 2l + 1).

The transform of a tile is a sequence of 1024 pairs, level by level and in
natural pair order within a level (P = 128 sigma + j, where sigma counts the
levels in the order they run). Lane l issues the read of word p at cycle
4P + l and the read of word p + h at 4P + l + 2, counted from the tile's start.
The lanes are offset by one cycle, so the input network serves one lane a cycle
and both butterflies are busy in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step, for the pair that lane l reads from edge 0
   * - 0
     - SRAM latches read address p
   * - 1
     - The lane's holding register captures word p
   * - 2
     - SRAM latches read address p + h
   * - 3
     - Input network register: word p from the holding register, word p + h from the SRAM
   * - 4
     - Butterfly stage 1: GS add and subtract with reduction, or bypass
   * - 5, 6
     - Butterfly stages 2 and 3: the 28 x 28 product
   * - 7, 8
     - Butterfly stages 4 and 5: Montgomery steps 1 and 2
   * - 9
     - Butterfly stage 6: correction, CT add and subtract with reduction, halving in the inverse
   * - 10
     - Output network register for the lane, both words
   * - 11
     - SRAM latches the write of word p
   * - 13
     - SRAM latches the write of word p + h

The read-to-write loop is therefore 11 cycles for both words (edges 0 to 11
for word p, 2 to 13 for word p + h), within the 12 cycles that the sequencer's
stage hazard window allows. It must be odd so that writes land in write slots,
which fixes the butterfly at exactly six stages. Reads fall on cycles of one parity for each lane and writes on the
other, so each macro of the transform bank does exactly one access in every
cycle from a lane's first write to its last read (the first 11 cycles of a tile
only read and the last 13 only write). The holding register is needed because a write at edge 1 changes the
SRAM output. The twiddle for the pair must reach butterfly stage 2 at edge 4, so
the twiddle unit runs about ten cycles ahead of the reads.

With natural pair order in every level, each word is read again by the next
level long after the previous level wrote it: the closest pairs of write and
read are hundreds of cycles apart. So the sequencer needs no stall at a level
boundary. The reference model replays the schedule of both directions and checks
every access against this, together with one access per macro per cycle.

A tile's transform takes 4 x 1024 cycles of reads, 13 cycles to drain and the
twiddle lead, about 4,130 cycles. Ingress, transform and egress each take the
tiles of a pass in order, and each starts on its next tile as soon as that is
allowed:

- The transform of a tile starts when its input is complete and the transform
  before it has ended.
- The egress of a tile starts when its transform and the egress before it have
  ended. It reads the bank that the transform has just left, whatever the
  ingress of the next tile does.
- The ingress of a tile writes the bank that the transform does not use, once
  the tile two before it has left that bank.

While a tile is in transform, the other bank therefore first sends the tile
before it (512 reads) and then receives the tile after it (512 writes), which
overlaps completely when the scratchpad keeps pace. When the scratchpad takes
the egress of a tile before it gives the next one, that egress runs from the
bank that the transform has left while the ingress waits. At four lanes a tile
therefore takes about 4,130 cycles of the 4,800 that the requirements allow.

Transfer
~~~~~~~~

An ingress beat carries element p of four transforms of the tile, two of one lane
and two of the next, so every beat becomes two whole-word writes into two lanes
of the transfer bank. In a row pass with an automorphism the lane map moves each
pair of residues to its destination lane and may swap the two halves. The load
command writes the tables instead, two entries a word.

Egress in element-major order reads one word from two lanes for each beat. In
transform-major order a beat holds four elements of one transform, so the egress
reads words 4u to 4u + 3 of all four lanes into a 16-word reorder buffer and then
sends eight beats from it. The egress ends with an output slice so that
``out_valid`` and ``out_data`` come from registers.

Clocks, resets and configuration
--------------------------------

``clk`` clocks everything except the ring slice and its frame and payload
registers, which run on ``ring_clk``. Each domain has its own reset pin, synchronized in its own
domain on assertion and release through three flops. The second flop gives an
early reset one cycle ahead of the third, and the ready outputs are cleared from
it, so a port never accepts a transfer that the logic behind it drops. ASAP7 scan
flops have no asynchronous reset, so all registers use synchronous reset or none.
Every clock gate of registers has its enable forced on while its domain is in
reset, so that a reset reaches every register behind a gate. The SRAM wrappers'
gates follow the macro's access enables alone, since a macro has no reset.
While the unit is idle, with no command, table load or transfer in progress and
``scan_en`` at 0, every gated clock is stopped. The clock gating test
(``tests/clock_gating``) counts each gate's edges in idle stretches, during a
table load and a pass, and in scan shift.

A configuration crosses from the ring by a four-phase request and acknowledge.
The ring side collects the payload of a taken frame in its frame register. At
the last byte, or later if the previous update is still crossing, it moves the
frame into the payload register and raises its request. The core copies the
payload into its pending register when it sees the request, then raises the
acknowledge. The ring side drops the request when it sees the acknowledge, and
holds the first payload byte of the next frame for itself until the
acknowledge has fallen. It sees the core's reset through a synchronizer of its
own, and while the core is in reset it holds nothing. A frame that ends during
the crossing then waits in the frame register, and a later frame replaces it,
so a core held in reset never stops the ring. The payload register has no
reset and changes only between crossings, so a ring reset during the crossing
can never change what the core copies. Pending becomes active only while no
command runs.

When a configuration becomes active, the unit checks it (interface document,
section Configuration) and computes g^-1 mod 2^17 for the inverse row pass with a
bit-serial loop of 17 cycles. A command that starts during those cycles waits for
them.

Modes
-----

In functional mode ``scan_en`` is 0. In scan shift both clocks run at 100 MHz,
``scan_en`` is 1, every clock gate passes the clock, and eight chains shift from
``scan_in`` to ``scan_out``. The flops of the ``ring_clk`` domain form a chain of
their own, so no chain crosses between clocks, and no chain ends on the first
stage of a synchronizer.

The chains are stitched twice. After global placement they follow the flops'
places, so that placement sees their wires. Once the clock tree is built,
they are stitched again by leaf clock net: each chain takes whole leaf nets
in a serpentine over its strip, and neighbouring nets are swapped where that
makes the hop between them run from the later net to the earlier one for
little more wire. A hop inside one leaf net shares the whole clock path and
keeps about 14 ps of hold slack at FF with no buffer, while a hop between
two leaf nets must cover the skew between them. In release 1.2, stitched by
place alone, 2,811 of the 4,840 hops between flops crossed leaf nets and the
scan hops carried 3,434 hold buffers.

Size
----

The first synthesis of the whole unit gave 63,785 cells (7,362 um2 of standard
cells and 9,831 um2 of macros), of which 4,867 are flops and 38 clock gates. The
plan had estimated about 35,000. The difference lies almost all in the four
Montgomery multipliers: a 28 x 28 product with its two reduction steps maps to
about 10,000 cells when synthesized to meet 1.0 GHz at SS, not the 6,000 that the
plan assumed for a whole butterfly. After placement the block holds 70,514
instances, taps included.

LANES stays at 4. At two lanes the unit would have one butterfly, so one of the
two twiddle multipliers and the second copy of each factor table would serve
nothing, while the requirements fix 14 macros, two butterflies and two twiddle
multipliers. Two lanes would also double the tile time to about 8,250 cycles.
The count stays well under the ceiling of 100,000 cells, and the outline simply
grows with it at the 46% starting utilization.

RTL freeze
----------

The RTL is frozen at commit ``6b2b97b``, the netlist from which the trial
placement and every full pass were built. The full passes called for no RTL
change, since their misses lay in the clock tree, the port buffering and the
last repair, which are flow work. A later change to ``rtl/`` needs a reason
from a timing or sign-off report, a review finding or a failing test, given in
its commit message and in the run record that follows it.

The outline is fixed with the freeze, from the frozen netlist at the 46%
starting utilization and a 1.5:1 die. The die height steps by 4.32 um so that
the core edges fall on rows, sites and tracks, the width is 1.5 times the
height, and the core lies 2.16 um inside the die on every side. The floorplan
script takes the step whose core comes nearest 46%:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells of the frozen netlist
     - 7,404 um2
   * - Growth from the scan flops (4,867 flops)
     - 355 um2
   * - Macros, 14 x 16.72 x 42.0 um
     - 9,831 um2
   * - Taps and end cells, as placed
     - 207 um2
   * - Sum
     - 17,797 um2

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Die height
     - Core
     - Utilization
   * - 159.84 um
     - 235.44 x 155.52 um, 36,616 um2
     - 48.6%
   * - 164.16 um
     - 241.92 x 159.84 um, 38,668 um2
     - 46.0%
   * - 168.48 um
     - 248.40 x 164.16 um, 40,777 um2
     - 43.6%

The outline is therefore a die of 246.24 x 164.16 um with a core of
241.92 x 159.84 um. The placed block fills 46.1% of this core, with the input
buffers and the repair of placement counted.

Floorplan
---------

The core is sized from the synthesized area. Cells (7,362 um2), the growth from
swapping every flop for a scan flop (355 um2 for 4,867 flops), the macros
(9,831 um2) and an estimate of the tap and end cells together fill 46% of the
core. The die keeps an exact 1.5:1 ratio and grows in steps of 4.32 um of
height, so that the core edges fall on rows, sites and the M4 and M5 tracks. With
a 2.16 um margin this gives a die of 246.24 x 164.16 um and a core of
241.92 x 159.84 um.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Content
   * - South strip
     - 15.12 um of rows along the data pins for the port registers
   * - Tile band
     - Four facing pairs of tile SRAMs, lane 0 to lane 3 west to east, each pair
       centred on one eighth of the core width. Bank A is mirrored (pins east)
       and bank B is not (pins west), with a 12 um channel between them for the
       lane's slot control, clock gates and hold buffers. The placer may fill
       the channels only to half, to leave room for those buffers.
   * - Centre
     - Lane networks, butterflies, twiddle unit and sequencer, left to the placer
   * - North band
     - Three facing pairs of twiddle SRAMs against the top edge: column tables,
       then the low and high factors of copy 0, then those of copy 1
   * - Pins
     - South: lane l's slices of ``in_data`` and ``out_data`` under lane l's
       pair, ``clk`` at the middle with the handshakes and tile numbers on either
       side. West: command, ring, reset and scan ports between the bands. North
       and east: none.

Every macro has a 1.08 um keep-out. Taps stand every 25 um in each row, with
end cells at every row segment, so no cell lies more than 30 um from a tap.

The power grid has M1 and M2 rails, M5 straps of 0.12 um every 2.16 um over
every row and macro (each row span gets both nets and the straps join the
SRAMs' M4 supply stripes), M6 straps of 0.288 um every 5.4 um, and M7 straps of
0.544 um every 2.7 um, with the supply pins where the M7 straps meet the north
and south edges. The block is fed only there, because the chip's M7 grid runs on
across the abutted units. The strap widths were set by the IR estimate at
placement: straps of 0.288 um every 10.8 um on M6 and M7 gave 14% of drop.

Clocking
--------

``clk`` enters at the middle of the south edge. Each SRAM clock pin has its own
``ICGx8DC`` gate in ``oxt_sram``, and each butterfly, the twiddle pipeline, the
lane networks and the port registers have their own gates. Before the tree is
built, every gate whose registers spread wider than 30 um is cloned, one copy
for each group of its registers no wider than that, so that the trees below
the gates stay shallow and their leaves short. The tree is built of
``BUFx12f`` and ``BUFx16f`` LVT buffers to an insertion of at most 350 ps and a
skew of at most 80 ps at every flop and SRAM clock pin.

The global router keeps the nets above the leaves on M4 to M7, but routes each
leaf net like a signal, mostly on M2 and M3 at two to three times the
resistance of M5. Five steps after the tree builder keep the leaves short,
the insertion low and the SRAM pins early within the skew limit:

- Every leaf buffer is moved to the median of its registers. The tree builder
  puts the leaf buffers of a gated net on the taps of its H-tree, and the lane
  networks' registers are spread over the whole width of the die, so some taps
  lay 40 um from their registers and gave 118 ps of clock-pin slew at TT.
- The root buffer is moved next to the ``clk`` pin, so that it, and not the
  port's driver, drives the wire to the centre of the die. In the clock tree
  stage's estimate this took the mean arrival at SS from 349 ps to 333 ps.
- Each clock gate's branch, and the ungated registers behind each buffer, are
  balanced to the mean arrival at SS within 12 ps. A late branch is hung from
  the earlier net of the tree whose arrival fits, and an early branch gets a
  small buffer at its root.
- The SRAM branches are balanced 50 ps ahead of the registers, which gives
  the macro's 50 ps of input hold without buffers and starts the read paths
  early. Routing brings the SRAM pins up to 27 ps earlier than the estimate,
  so an SRAM pin that leads the latest register by more than 40 ps is then
  taken back by the least delay that brings it within 40 ps: its gate one or
  two sizes smaller, or one buffer at the gate's input. In release 1.2 the
  skew over flops and SRAM pins was 62.9 ps at SS.
- The branches whose registers all sample input ports (the ingress sample
  registers behind the copies of their gate) are balanced 25 ps ahead of the
  latest register, near the mean arrival. The input ports
  are timed from the mean arrival with a minimum delay of 0, so a sample
  register that is clocked after the mean needs its lateness, its hold time
  and the hold uncertainty in delay at its input. In release 1.2 these
  registers sat 15 to 36 ps after the mean in the estimate. The clocks check
  of sign-off allows port registers 50 ps either side of the mean.

The routed leaf nets are checked once more in the eco stage. A leaf net with
a clock pin over 60 ps at SS on the extracted parasitics gets a copy of its
driver for the farther half of its loads, since the global-route estimate
of the tree stage can miss a leaf net that detailed routing takes along M2.
In release 1.3 one net of ``u_lanenet_out.lane_output[1]`` was split so,
from 61.2 ps at TT.

``ring_clk`` enters on the west edge and reaches only the ring slice and its
frame and payload registers, about 190 flops.
