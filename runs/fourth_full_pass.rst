Fourth full pass: output buffers and the eco stage in functional mode
=====================================================================

This pass ran the flow of commit ``6de8779`` from placement to GDS in the
working build (not from a clean checkout), and the sign-off command judged its
timing groups only (``--only parasitics,corners,slack,clocks,electrical``). It
differs from the third pass by a buffer at every output (145 ``BUFx2``) and by
the eco stage timing with ``scan_en`` at 0, as sign-off does.

.. image:: fourth_full_pass.png
   :width: 400
   :alt: routed oxt_ntt of the fourth full pass

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Note
   * - Global route and repair
     - -4.4
     - +23.3
     -
     - 471 hold buffers
   * - Detailed route, extracted
     - +18.7
     - +10.1
     - -1.8
     - eco stage's reading, functional mode
   * - Eco, routed again
     - -8.2
     - +12.5
     - +2.0
     - 3 cells changed; result dropped, routed database kept
   * - Final, extracted
     - +18.7
     - +6.2
     - -5.3
     - 71,827 cells, 8,549 um2, 48.1% of the core

The eco stage did what it was built for: it found the FF hold miss, repaired
it with three cells, and routed the block again, which fixed hold but cost
26.9 ps of setup at SS, so the stage kept the routed database. The miss that
stays is the first flop of chain 0 (``scan_in[0]`` to ``out_data[21]_reg/SI``).

Sign-off of the timing groups:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row oxt_ntt:electrical:port_buffers: remove the row
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.004108 ns (at least 0), scan_in[0] to out_data[21]_reg/SI; 1 of 10692 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 74.187 ps (at most 60), load_address[5]_reg/CLK; 18 of 4867 pins over
    figures: period_ns=1 setup_slack_ns=0.018736 hold_slack_ns=-0.004108

Every port now has its buffer, so the open row for port buffers was removed.
``check_clock_tree`` at SS read 287.2 to 352.5 ps with 65.4 ps of skew, 8
registers over 350 ps (the third pass had 48). TT and FF were not run on this
database.

A hold miss of a few ps on a scan input is the one timing item left for an eco
that routes only what it touched, which this pass shows is needed: routing the
whole block again moves setup by more than the repair gains.
