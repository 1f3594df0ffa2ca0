Oxtongue-NTT interface
======================

``oxt_ntt`` transforms one 2^16-point residue polynomial at a time, held in the
neighbouring scratchpad, with one 28-bit prime modulus. The scratchpad streams
tiles of 2048 residues in over the ingress port and takes transformed tiles back
over the egress port. The cluster sequencer sends commands over the command port,
and the modulus and the transform mode arrive over the configuration ring. This
document gives everything that can be seen at the ports, which is enough to build
a scratchpad, a sequencer or a testbench against the unit.

The ring ports, ``ring_rst_n``, ``scan_in[7]`` and ``scan_out[7]`` belong to
``ring_clk``, ``scan_en`` to both clocks, and every other port to ``clk``. Every
output comes straight from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - Ingress beat valid
   * - ``in_data``
     - in
     - 112
     - Ingress beat, four residues
   * - ``in_ready``
     - out
     - 1
     - Ingress beat accepted at the next rising edge where ``in_valid`` is high
   * - ``in_tile``
     - out
     - 5
     - Scratchpad tile that the next ingress beat belongs to, valid while ``in_ready`` is high
   * - ``out_valid``
     - out
     - 1
     - Egress beat valid
   * - ``out_data``
     - out
     - 112
     - Egress beat, four residues
   * - ``out_tile``
     - out
     - 5
     - Scratchpad tile of the egress beat, valid with ``out_valid``
   * - ``out_ready``
     - in
     - 1
     - Egress beat taken by the scratchpad
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_data``
     - in
     - 64
     - Command word
   * - ``cmd_ready``
     - out
     - 1
     - Command accepted at the next rising edge where ``cmd_valid`` is high
   * - ``cmd_done``
     - out
     - 1
     - One-cycle pulse when a command has finished
   * - ``cmd_error``
     - out
     - 1
     - Valid with ``cmd_done``: the command was refused and did nothing
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - Ring byte from the previous unit valid
   * - ``ring_in_data``
     - in
     - 8
     - Ring byte from the previous unit
   * - ``ring_in_ready``
     - out
     - 1
     - Ring byte accepted
   * - ``ring_out_valid``
     - out
     - 1
     - Ring byte to the next unit valid
   * - ``ring_out_data``
     - out
     - 8
     - Ring byte to the next unit
   * - ``ring_out_ready``
     - in
     - 1
     - Ring byte taken by the next unit
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Every valid/ready port transfers a beat at a rising edge of its clock where both
valid and ready are high. A sender must hold valid and the data stable until the
transfer. The unit holds ``out_valid``, ``out_data``, ``out_tile``,
``ring_out_valid`` and ``ring_out_data`` stable in the same way. The ready
outputs may rise and fall at any time, and they are never combinational
functions of the inputs.

Residues
--------

Residue ``i`` of a 112-bit beat lies in bits ``[28i+27:28i]``, ``i`` from 0 to 3.
Every residue that the unit is given must be canonical, below q. The unit never
checks this, and a residue of q or above gives wrong results. Every residue that
the unit produces is canonical.

The modulus is a prime q = 1 + c * 2^17 below 2^28, with 1 <= c <= 2047, and c is
given as a recipe of at most three signed powers of two (see `Configuration`_).
The forward transform of a polynomial a(X) in Z_q[X]/(X^65536 + 1) is the vector
of its values at psi^(2k+1), k from 0 to 65535, where psi is a primitive
2^17-th root of unity mod q that the tables define. The inverse transform gives
the polynomial back from those values, 1/65536 scale included.

With a Galois element g (odd, below 2^17) the unit also applies the automorphism
X -> X^g. The forward transform then gives the values of a(X^g), and the inverse
transform gives b(X^g), where b is the polynomial whose values were supplied.
g = 1 is the plain transform.

Commands
--------

A command is a 64-bit word. The unit keeps up to two accepted commands in a queue
and executes them one at a time, in order. Every accepted command ends with
exactly one ``cmd_done`` pulse, in the order of acceptance, with ``cmd_error``
valid beside it. A command starts only after the previous command has ended, and
a transform command ends only after the scratchpad has accepted its last egress
beat.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``opcode``
     - 1 load tables, 2 column pass, 3 row pass
   * - ``[11:4]``
     - ``config_id``
     - Identifier of the configuration that the sender means
   * - ``[16:12]``
     - ``first_tile``
     - First tile of a pass (0 for a load)
   * - ``[21:17]``
     - ``last_tile``
     - Last tile of a pass, at least ``first_tile`` (0 for a load)
   * - ``[63:22]``
     - reserved
     - Must be zero

A command is refused when any of these holds when it starts:

#. ``opcode`` is not 1, 2 or 3.
#. A reserved bit is set, or a load has a nonzero tile field.
#. A pass has ``first_tile`` above ``last_tile``.
#. No valid configuration is active (none has arrived since the core reset, or
   the active one failed the checks of `Configuration`_).
#. ``config_id`` differs from the active configuration's identifier.
#. A pass finds the tables not loaded for the active modulus.

A refused command transfers nothing and ends with ``cmd_done`` and
``cmd_error`` both high. Counted in ``clk`` cycles from the edge that accepts
it, or from the edge that raises the previous ``cmd_done`` if that is later, to
the edge that raises its own ``cmd_done``, this takes at most 8 cycles, plus 20
for each configuration that becomes active before it starts or is still in its
g^-1 loop. The next command then starts as usual. ``in_ready`` is low whenever no command
is waiting for ingress beats.

``cmd_done`` rises at most 8 cycles after the last ingress beat of a load or
the last egress beat of a pass. ``in_ready`` for a command's first beat rises
at most 8 cycles after the later of its acceptance and the previous
``cmd_done``, plus 20 for each configuration that becomes active first.

Load tables
~~~~~~~~~~~

A load takes exactly 320 ingress beats (``in_tile`` reads 0 throughout) and ends
once the last beat is written. The tables are in Montgomery form: an entry for
the power psi^e holds psi^e * 2^34 mod q. Every entry must be canonical.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Beats
     - Table
     - Entry ``k`` (residue ``i`` of beat ``b`` is entry ``4(b - first) + i``)
   * - 0 to 63
     - column forward
     - psi^(2^(15-s) (1 + 2 rev_s(j))) for k = 2^s + j, 0 <= j < 2^s, s = 0..7; entry 0 is 0
   * - 64 to 127
     - column inverse
     - psi^(-2^(15-s) (1 + 2 rev_s(j))) for k = 2^s + j; entry 0 is 0
   * - 128 to 255
     - low factors
     - psi^k, k = 0..511
   * - 256 to 319
     - high factors
     - psi^(512 k), k = 0..255

``rev_s(j)`` reverses the ``s`` low bits of ``j``. A load leaves the tables valid
for the active modulus. They stay valid until a configuration with a different
modulus or recipe field (any of its 18 bits) becomes active, or the core is
reset.

Column pass and row pass
~~~~~~~~~~~~~~~~~~~~~~~~

A transform is two passes over the scratchpad, each of 32 tiles of eight
256-point transforms. With the coefficient index n = 256 n1 + n2, the column pass
transforms over n1 for each n2, and the row pass transforms over n2 for each
output of the column pass. The forward transform is a column pass followed by a
row pass, and the inverse is a row pass followed by a column pass. The direction
and the Galois element come from the active configuration. A pass command runs
tiles ``first_tile`` to ``last_tile`` in increasing order, so a whole pass is
``first_tile`` = 0 and ``last_tile`` = 31. The sender must not start the second
pass of a transform before the first has ended, because each row needs every
column.

Within a tile, transform ``j`` (0 to 7) and element ``p`` (0 to 255) are placed
in the scratchpad as follows. Position means bit-reversed order of the transform's
outputs: position ``p`` of a 256-point transform holds output ``rev_8(p)``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pass
     - Transform ``j`` of tile ``t``
     - Forward: element ``p`` in, out
     - Inverse: element ``p`` in, out
   * - column
     - column n2 = 8t + j
     - a[256p + n2], column output at position p
     - column output at position p, a[256p + n2]
   * - row
     - row position 8t + j
     - row element n2 = p, value at position p
     - value at position p, row element n2 = p

The four layouts in the scratchpad follow from the egress beat orders below.
The coefficient polynomial is in natural order (word w holds a[4w] to a[4w+3]).
The intermediate between the passes is column-major (word 64 n2 + m holds
positions 4m to 4m+3 of column n2) after a forward column pass, and row-major
(word 64 r + m holds row elements 4m to 4m+3 of row position r) after an inverse
row pass. The transform values are stored column-major by position (word
64 p2 + m holds row positions 4m to 4m+3 at position p2). The value of a(X) at
psi^(2k+1) with k = k1 + 256 k2 lies at row position rev_8(k1) and position
rev_8(k2).

Beat order
~~~~~~~~~~

A tile is 512 beats each way. Ingress is always in element-major order: beat
``b`` carries element ``p = b >> 1`` of transforms ``4h`` to ``4h + 3``,
``h = b & 1``, residue ``i`` being transform ``4h + i``. Egress is in
element-major order after the second pass of a direction (forward row pass,
inverse column pass). After the first pass (forward column pass, inverse row
pass) it is in transform-major order: beat ``b`` carries elements ``4u`` to
``4u + 3`` of transform ``j``, with ``u = b >> 3`` and ``j = b & 7``, residue
``i`` being element ``4u + i``. With the layouts above, the scratchpad word of a
beat follows from its tile ``t`` (``in_tile`` or ``out_tile``) and its count
``b`` alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat order
     - Scratchpad word
   * - element-major
     - 64 (b >> 1) + 2t + (b & 1)
   * - transform-major
     - 64 (8t + (b & 7)) + (b >> 3)

For example, beat 5 of the forward column pass's ingress tile 3 is word 64 * 2 +
6 + 1 = 135, which holds a[540] to a[543], element 2 of columns 28 to 31.

The output layout of a pass differs from its input layout, so the scratchpad
must write a pass's egress into another buffer than the one that feeds its
ingress.

``in_tile`` gives the tile that the next ingress beat belongs to, and
``out_tile`` the tile of the current egress beat. For a column pass and for a row
pass with g = 1 both equal the tile being transformed. A row pass with an
automorphism reads its input rows from another tile: output tile ``t`` takes
input tile ``in_tile`` = rev_5(k' mod 32), where
k' = ((g (2 rev_5(t) + 1) - 1) / 2) mod 256, and the unit reorders the eight
rows inside the tile itself. The sender must supply the beats of ``in_tile`` in
the order above and must not assume that tiles arrive in increasing order.

Egress of tile ``t`` and ingress of tile ``t + 2`` share one buffer bank, so the
unit sends all 512 beats of a tile before it raises ``in_ready`` for the next
tile but one. The egress of a tile starts when its transform ends, whatever the
ingress of the next tile does. Ingress of the first tile of a pass starts after
the previous command has ended. A slow scratchpad delays the start of the next
tile's transform, never the transform in progress.

Configuration
-------------

The ring carries frames of eleven bytes through every unit of the cluster. The
unit puts every byte on ``ring_out`` at the ring edge that takes it when
``ring_out`` is free, and otherwise right behind the byte ahead of it, and takes
the frames that are addressed to it. Byte 0 is the header, bytes 1 to 10 the
payload, least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header
     - Action
   * - 0x00
     - The frame is for this unit. It is taken and passed on with header 0x80.
   * - 0x01 to 0x7F
     - The frame is for a unit further on. It is passed on with the header less one.
   * - 0x80 to 0xFE
     - The frame has been taken. It is passed on unchanged.
   * - 0xFF
     - Broadcast. It is taken and passed on unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Payload bits
     - Field
     - Meaning
   * - ``[27:0]``
     - ``modulus``
     - q
   * - ``[45:28]``
     - ``recipe``
     - Three digits, digit ``d`` in bits ``[6d+5:6d]`` of the field as {enable, negative, shift[3:0]}; c = sum of the enabled digits' (negative ? -1 : +1) * 2^shift
   * - ``[46]``
     - ``inverse``
     - 0 forward, 1 inverse
   * - ``[63:47]``
     - ``galois``
     - g, odd
   * - ``[71:64]``
     - ``config_id``
     - Identifier that commands must quote
   * - ``[79:72]``
     - reserved
     - Must be zero

Outside a core reset and the eight ring cycles after ``rst_n`` rises, a taken
frame becomes the unit's pending configuration within four ``clk`` cycles of the
ring edge that takes its last byte. Pending
becomes active when no command is running, before the next command starts, so a
command never sees the configuration change under it. This holds during a g^-1
loop too, which then starts again, so a waiting command starts with the last
frame that became pending before it started. If
several frames arrive during one command, the last one wins. A configuration is
valid when q mod 2^17 = 1, every enabled digit has a shift of at most 11, the
recipe's value equals q >> 17 and is at least 1, g is odd, and the reserved bits
are zero. The unit does not check that q is prime or that the tables belong to
q. An invalid configuration, once active, makes every later command fail until a
valid one arrives.

The first payload byte of a taken frame is held (``ring_in_ready`` low) while the
previous update is still crossing into the core, for at most seven ring cycles.
It is not held while the core is in reset, nor while an earlier frame for the
unit waits to cross (see `Resets`_). Frames for other units are never held for
this reason. Apart from this hold and reset, ``ring_in_ready`` is low only while
a byte waits behind a ``ring_out`` byte that the next unit has not taken.

Resets
------

Each clock domain has its own reset. Both resets are asynchronous at the pins and
are synchronized inside on assertion and release, so a reset pulse must meet its
minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The command queue and engine, both data ports, the pipelines, the pending
       and active configurations, the table valid flag and the core side of the
       configuration crossing. SRAM contents are kept but are never used again
       without a new load and new ingress data.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring slice, the frame position and the ring side of the crossing. The
       payload of the last complete frame is kept.

A reset of one domain alone leaves the other running. When both domains are
reset together, an update that was still crossing may be taken or lost, so the
sender must send the configuration again after such a reset.

After a core reset alone the configuration is invalid, so commands fail until
the next update arrives. While the core is in reset the ring keeps its normal
rate, and frames for the unit are taken without being held. The frame whose
crossing the core had not acknowledged when the reset began, or else the first
frame for the unit that ends during the reset, crosses after the reset. Each
later frame for the unit that ends during the reset waits inside the unit in
place of the one before it, and crosses next. The last frame that arrives
during the reset therefore wins, and it is pending within ten ring cycles after
``rst_n`` rises, as is a frame whose last byte is taken in the eight ring cycles
after the rise.

A ring reset alone drops the frame in progress, a frame that waits to cross and
the bytes in the slice, and starts the next byte as a header. ``ring_rst_n`` is
common to the ring's sender and every unit on the ring, and after it the sender
starts again with a header. A ring reset never makes a new configuration, and
an update that the core has already taken stays taken.

``in_ready``, ``cmd_ready`` and ``ring_in_ready`` are registers cleared from the
synchronizer's early output, one stage ahead of the reset that the logic uses.
They are therefore low in every cycle in which the logic behind them is in reset,
and a transfer at the edge where the logic enters reset is still taken by the
logic before the reset clears it. So no port accepts a transfer while the logic
behind it is in reset. ``out_valid``, ``cmd_done`` and ``ring_out_valid`` are
cleared from the early output too, so they are low in every cycle in which the
logic behind them is in reset. The first transfer after a reset can take place at
the first rising edge after the ready output rises. A frame whose last byte is
taken at the edge where the ring logic enters reset is complete and becomes a
configuration, unless an earlier frame for the unit was still crossing then,
which can happen only around a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A command arrives while another runs
     - It waits in the queue. With two waiting, ``cmd_ready`` is low.
   * - A configuration frame arrives while a command runs
     - It becomes active after that command ends and before the next starts.
       A waiting command that quotes the old identifier is refused.
   * - Two frames for the unit back to back
     - The second waits on the ring until the first has crossed. If both arrive
       during one command, only the second becomes active.
   * - A new modulus becomes active while tables are loaded
     - The tables become invalid and passes are refused until the next load.
       A new mode with the same modulus and recipe keeps them.
   * - Egress of one tile and ingress of a later tile
     - They never overlap in one bank. The order between the two ports is
       otherwise free: the scratchpad may take egress beats and give ingress
       beats in any interleaving.
   * - Ingress or egress stalls
     - The transform in progress runs on. The next tile's transform starts when
       its input is complete and the transform before it has ended. A tile's
       egress starts when its transform has ended.
   * - A command and a reset
     - A reset ends every command without ``cmd_done``. A command is accepted at
       the first edge after ``cmd_ready`` rises again.
   * - A core reset while an update crosses
     - The core side forgets the update in progress. If the ring side still
       holds its request, the core takes it after the reset.
   * - Frames for the unit during a core reset
     - They pass at the ring's rate. The first crosses after the reset and the
       last right after it, so the last one wins.
   * - A ring reset while an update crosses
     - The core finishes the copy that it has started, from a stable payload,
       and no second copy follows.
