Hold buffers by path, and graded delay at the SRAM gates
========================================================

Release 1.1 has 5,025 hold buffers against release 1.0's 4,554, and its
records called the rise of the register-to-register class (436 to 884)
untraced. This record finds that the class report was wrong, classes the
buffers of three layouts again by their paths, and replaces the single delay
buffer of the SRAM lead bound (``runs/skew_1_1.rst``) with graded steps.

The report's classes
--------------------

The hold-buffer report of release 1.1 classed each buffer by its first load.
A buffer in front of the multiplexer at an SRAM data input therefore counted
as register to register, and so did every buffer ahead of any gate.
``report_hold_buffers`` in ``flow/reports.tcl`` now takes the worst hold path
through each buffer: a path that ends at an SRAM pin is an SRAM input path,
one that ends at a scan input is a scan hop, one from an input port or to an
output port is a port path, and the rest run between registers. A buffer on
no timed hold path is counted in a row of its own. The procedure ran on the
final databases of the three layouts, each with its extracted SS and FF
parasitics (about 3.5 minutes each).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class, by path
     - Release 1.0
     - First 1.1 run
     - Release 1.1
   * - SRAM input paths
     - 773
     - 271
     - 844
   * - Scan hops (SI)
     - 3,066
     - 3,479
     - 3,392
   * - Port paths
     - 474
     - 607
     - 597
   * - Register to register
     - 241
     - 238
     - 192
   * - On no timed hold path
     - 0
     - 0
     - 0
   * - Total
     - 4,554
     - 4,595
     - 5,025
   * - As reported by first load: SRAM, register
     - 115, 714
     - 46, 436
     - 119, 884

So the register-to-register paths did not grow. What grew in release 1.1 were
the SRAM input paths, which the lead of the first run had brought down from
773 to 271 and the 40 ps bound took back up to 844. Against release 1.0, the
scan hops rose by 326 and the port paths by 123. The port rise is the cost of
the 14 ps of extra hold uncertainty that the route stage's repair puts on the
input-port registers (``runs/hold_repair_1_1.rst``). The scan rise is traced
under Scan hops below.

The bound's single step
-----------------------

The bound of release 1.1 put one ``BUFx2`` at the gate of each SRAM that led
the latest register by more than 40 ps in the tree stage's estimate. That
buffer adds 35 to 37 ps there, so the SRAMs that led by 41 to 50 ps ended 8
to 17 ps ahead, and the rest 21 to 31 ps ahead, where 40 ps was allowed.

The delay that other cells add at an SRAM gate was measured for three gates
(``u_twiddle.u_fhi1``, ``u_tilebuf.u_lane3_b`` and ``u_tilebuf.u_lane0_a``) in
the tree stage's own estimate (placement parasitics at SS, clock wires at
M5's RC). The gate sizes were swapped on release 1.1's ``4_cts.odb``, and the
buffers were inserted at the gate and taken out again one at a time on the
first 1.1 run's, which has no bound buffers. The scripts were scratch
sessions and are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change at the gate
     - SRAM pin later by
     - Slew at the SRAM pin
   * - Gate ICGx8DC (as built)
     - 0
     - 33.8 ps
   * - Gate ICGx6p67DC
     - 2.6 ps
     - 39.3 ps
   * - Gate ICGx5p33DC
     - 6.8 ps
     - 47.7 ps
   * - BUFx12f, BUFx6f, BUFx16f at the gate's input
     - 17.3 to 18.5, 19.7 to 21.2, 20.1 to 21.7 ps
     -
   * - BUFx10, BUFx4f, BUFx12
     - 22.6 to 24.9, 23.9 to 25.6, 24.5 to 27.1 ps
     -
   * - BUFx3, BUFx5, BUFx4
     - 27.4 to 29.2, 27.7 to 30.2, 33.4 to 36.1 ps
     -
   * - BUFx2 (release 1.1)
     - 35.2 to 37.1 ps
     -

Smaller gates than ICGx5p33DC bring the SRAM pin's slew over 50 ps, and are
not used. ``limit_sram_lead`` in ``flow/cts.tcl`` now takes every SRAM over
the bound through these thirteen steps together, in that order, and each
stops at the first step that brings it within 40 ps. A step that needs a
buffer puts the gate back to its full size.

The development build
---------------------

The new bound ran in a development build from release 1.1's placed database
through the eco and final stages and ``make views``, at the thread counts
that the Makefile pins. The place stage reran, since ``flow/reports.tcl`` is
one of its inputs, and gave the same database byte for byte. The flow of that
build differs from commit ``770eab7`` in comments and in the format of one
log line of ``limit_sram_lead``. Its Liberty models are the ones committed
there.

.. image:: sram_lead_steps.png
   :width: 400
   :alt: routed oxt_ntt of the development build with graded SRAM steps

Each SRAM pin over the bound, as the tree stage's log gives it (lead over the
latest register at 332.4 ps, placement estimate at SS):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - SRAM
     - Lead before (ps)
     - Lead after (ps)
     - Step
   * - ``u_twiddle.u_fhi1``
     - 41.2
     - 38.6
     - gate ICGx6p67DC
   * - ``u_twiddle.u_flo1``
     - 42.0
     - 39.4
     - gate ICGx6p67DC
   * - ``u_tilebuf.u_lane3_b``
     - 48.8
     - 34.5
     - BUFx12f
   * - ``u_tilebuf.u_lane0_a``
     - 49.6
     - 32.3
     - BUFx12f
   * - ``u_tilebuf.u_lane3_a``
     - 49.8
     - 35.0
     - BUFx12f
   * - ``u_twiddle.u_stage_fwd``
     - 54.5
     - 37.2
     - BUFx12f
   * - ``u_twiddle.u_stage_inv``
     - 59.0
     - 39.1
     - BUFx6f
   * - ``u_tilebuf.u_lane2_a``
     - 59.3
     - 39.3
     - BUFx6f
   * - ``u_tilebuf.u_lane1_b``
     - 59.4
     - 39.0
     - BUFx6f
   * - ``u_tilebuf.u_lane0_b``
     - 62.5
     - 39.6
     - BUFx12
   * - ``u_tilebuf.u_lane1_a``
     - 63.5
     - 37.6
     - BUFx3
   * - ``u_twiddle.u_fhi0``
     - 63.5
     - 38.1
     - BUFx3
   * - ``u_twiddle.u_flo0``
     - 64.3
     - 38.3
     - BUFx3
   * - ``u_tilebuf.u_lane2_b``
     - 64.9
     - 39.8
     - BUFx12

With one ``BUFx2`` each, release 1.1's SRAM pins ended 9.5 to 30.5 ps ahead
(``runs/skew_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Development build
   * - Tree stage: setup SS, hold SS, hold FF
     - +2.7, +9.2, +3.5 ps
     - +2.7, +8.5, +3.6 ps
   * - Tree stage: hold buffers (SRAM input paths)
     - 2,778 (272)
     - 2,685 (167)
   * - Tree stage, global-route estimate at SS: insertion, skew
     - 298.1 to 354.8 ps, 56.7 ps
     - 298.5 to 359.9 ps, 61.4 ps
   * - Global route before repair: setup SS, hold FF
     - -66.2, -10.0 ps
     - -65.9, -5.6 ps
   * - Global route after both repairs: setup SS, hold SS, hold FF
     - -2.0, +17.7, +8.7 ps
     - -7.8, +14.5, +3.1 ps
   * - Hold buffers after global route
     - 5,014
     - 4,747
   * - Detailed route, extracted: setup SS, hold SS, hold FF
     - +11.7, +11.5, -3.9 ps
     - +6.0, +5.5, -5.1 ps
   * - Eco stage
     - 1 round, 11 hold buffers, 0 markers
     - 1 round, 60 hold buffers, 1 slew buffer, 1 resize, 0 markers
   * - Final, extracted: setup SS, hold SS, hold FF
     - +11.7, +11.5, +5.0 ps
     - +10.5, +13.4, +4.7 ps
   * - Final: insertion at SS, flops
     - 279.7 to 327.2 ps
     - 278.2 to 329.2 ps
   * - Final: insertion at SS, SRAMs
     - 284.9 to 304.7 ps
     - 266.3 to 291.2 ps
   * - Final: skew over flops and SRAMs at SS, TT, FF
     - 47.5, 45.0, 45.1 ps
     - 62.9, 58.1, 55.3 ps
   * - Final: clock-pin slew at TT
     - 28.4 ps
     - 36.7 ps
   * - Final: hold buffers
     - 5,025 (366.3 um2)
     - 4,807 (350.5 um2)

The tree stage's global-route estimate put the latest register at 359.9 ps,
over the 350 ps limit, and ``check_clock_tree`` failed there. That check does
not stop the stage; extracted, the latest register is at 329.2 ps. Before
the eco stage two scan inputs failed hold at FF, ``u_port_out.reorder_data[792]_reg/SI``
(-5.1 ps, the same hop that missed by 3.9 ps in release 1.1) and
``u_port_out.reorder_data[782]_reg/SI`` (-1.1 ps). The eco stage repaired
both.

The final hold buffers by path, against the two releases:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class, by path
     - Release 1.0
     - Release 1.1
     - Development build
   * - SRAM input paths
     - 773
     - 844
     - 575
   * - Scan hops (SI)
     - 3,066
     - 3,392
     - 3,434
   * - Port paths
     - 474
     - 597
     - 563
   * - Register to register
     - 241
     - 192
     - 235
   * - Total
     - 4,554
     - 5,025
     - 4,807

The graded steps take 269 buffers off the SRAM input paths. The total is still
253 over release 1.0's. The scan hops (+368 against release 1.0) and the port
paths (+89) make up the excess. The SRAM pins keep more of their lead, which
costs 15.4 ps of skew at SS. The skew stays under the 75 ps aim. Setup at SS
fell by 1.2 ps and stays over the +10 ps aim.

``signoff run signoff/oxt_ntt.toml`` on the development build, from a
checkout of ``770eab7``, ended in ``SIGNOFF PASS`` (30 checks passed; not
applicable: lock, frozen, antenna, levels), with ``rebuilt`` passed on the
committed views. ``check_clock_tree`` passed at SS, TT and FF::

    clk: 4771 sinks (4757 flops, 14 SRAM), 1139 tree buffers, insertion 266.3 to 329.2 ps, skew 62.9 ps
    clk SRAM: 14 clock pins, insertion mean 279.3 ps, 266.3 ps at u_twiddle.u_flo1.u_macro/clk to 291.2 ps at u_tilebuf.u_lane0_a.u_macro/clk
    clk: 4771 clock pins, worst slew 40.4 ps at u_lanenet_out.lane_output[2].lower_word[24]_reg/CLK, 0 over 55 ps

The release run of release 1.2 (``runs/release_1_2.rst``) repeated this build
from an empty folder.

Scan hops
---------

To find where the scan hops' buffers come from, every scan input of the three
final layouts was traced back through its hold buffers to the flop that
drives it, and each hop was put in one class by the clock of its two flops:
the same leaf net, the same clock gate on another leaf, two copies of one
cloned gate, or two different gates. The count is of the buffers on each
hop's scan-input net, so it differs a little from the class report above,
which goes by the worst path through each buffer. The script was a scratch
session and is not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Hops, buffers on them
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Same leaf net
     - 2,029, 0
     - 1,932, 158
     - 1,931, 158
   * - Same gate, other leaf
     - 824, 129
     - 741, 128
     - 741, 134
   * - Copies of one cloned gate
     - 99, 111
     - 278, 249
     - 278, 247
   * - Different gates
     - 1,888, 2,993
     - 1,888, 2,865
     - 1,890, 2,916
   * - From a port or a latch
     - 27, 7
     - 28, 6
     - 27, 6

Two causes account for the rise. The 14 ps of extra hold uncertainty that
the route stage's repair puts on the clock pins of the registers that sample
input ports (``runs/hold_repair_1_1.rst``) also applies to the scan hops into
those registers. A hop on one leaf net has about 14 ps of hold slack at FF,
which the 10 ps margin leaves alone, but not the extra 14 ps: the 158
buffers on same-leaf hops all end at such registers (``ring_payload`` 63,
``out_data`` 29, ``u_port_in.in_data_sample`` 27 and others). Release 1.1
also clones the clock gates by 30 um groups instead of 50 um, so 179 more
hops run between two copies of a gate, with 136 more buffers. Neither is
mended in release 1.2. The extra uncertainty belongs on the port paths alone
(for example as a smaller minimum input delay while the repair runs), and
the chains could be stitched within each gate's register groups.
