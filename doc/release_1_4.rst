Oxtongue-NTT release 1.4
========================

Release 1.4 of ``oxt_ntt`` mends two faults at the ports and times
``scan_en`` on the final layout. It is signed off: the release run, one
``make signoff`` from an empty build folder in a fresh checkout of commit
``909fdf4``, ended in ``SIGNOFF PASS`` with every project script passed
(``runs/release_1_4.rst``). Its layout equals that of the development build
(``runs/dev_1_4.rst``).

The outline, the floorplan, the macro and pin placement, the power grid and
every sign-off limit are those of release 1.3 (``doc/release_1_3.rst``). The
top-level testbench, its run list and its vectors are unchanged.

What changed since release 1.3
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - The egress of a tile starts when its transform ends, from the bank
       that the transform has left (``rtl/oxt_seq.v``, ``rtl/oxt_tilebuf.v``)
     - A scratchpad that took the egress of tile t before it gave tile
       t + 1 deadlocked the pass, because the egress waited for the banks to
       swap and the swap waited for the next tile's ingress (design review
       R3-1). The tile time of the workload stays 4,124 cycles.
   * - The ring side holds no frame while the core is in reset, and a frame
       that ends during a crossing waits in a frame register
       (``rtl/oxt_ring.v``)
     - A core held in reset stopped the ring for every unit after it (R3-2).
   * - A sign-off mode ``test`` times ``scan_en`` with both clocks at
       100 MHz, the flow keeps its hold check, and the Liberty views give
       it setup and hold arcs
     - No analysis timed ``scan_en`` on the final layout, and the views gave
       the pin no arc (R3-3).
   * - Two more SRAM lead steps in the tree stage
     - With the new netlist one SRAM pin stayed 42.7 ps ahead after the last
       step, against a bound of 40 ps.
   * - Directed tests ``make egress-first`` and ``make ring-core-reset``, in
       ``make ci``
     - Each fails on release 1.3 and passes on release 1.4.
   * - Interface and integration notes
     - Ten statements made exact: refusal and activation timing, port
       clocks, reset entry, pending time, the recipe field, the hold length,
       ring latency, the ring reset, and the end of a load or pass.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - ``signoff run --record`` on the development layout at ``17f8b88``
     - ``SIGNOFF PASS``, 29 checks, with the ``scan_en`` bounds written from
       the port to each clock
   * - ``signoff run --only timing`` with the constraints of ``9a4ff23``
     - every timing check passed but ``exceptions`` (two bounds through the
       port read as matching no path), so the bounds moved to the test
       mode's constraints, from the port to each clock
   * - ``signoff run --early`` with the final constraints
     - ``exceptions``, ``constrained``, ``sdc`` and ``placement`` passed
   * - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       ``909fdf4`` (the release run)
     - ``SIGNOFF PASS``, 29 checks, and every project script passed
   * - ``signoff run --release`` on the release run's build
     - not run to its end

Mutants: 93.3% killed, 85% of control mutants. Survivors: the
``step2_nonzero`` condition of a multiplier and the activation condition of
``config_id`` (argued equivalent at the ports, not proven), the test enable
of one SRAM clock gate (the clock gating test catches it), and two write
terms of the tile buffer's bank selection (the access count in
``tests/egress_first`` catches them).

Hand-off set
------------

``make views`` builds the set into ``build/oxt_ntt/views``, as for release
1.0 (``doc/release_1_0.rst``). The abstract and the two Liberty models are
committed in ``views/``, from the development build, and the ``rebuilt``
check of the release run compared them with that run's own and passed. The
abstract is unchanged. The Liberty models changed with the layout, and they
now give ``scan_en`` setup and hold arcs against ``clk`` and ``ring_clk``. The views hold no SDC of the test mode.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, SS; hold, SS and FF
     - +22.3; +21.7, +5.1 ps
     - +15.5; +19.2, +6.5 ps
   * - Hold at FF before the eco stage
     - +3.9 ps
     - -0.6 ps
   * - Insertion at SS, flops; SRAMs
     - 271.0 to 334.2; 266.5 to 290.9 ps
     - 259.2 to 319.7; 265.5 to 281.4 ps
   * - Skew over flops and SRAMs at SS, TT, FF
     - 67.7, 58.1, 52.5 ps
     - 60.6, 43.2, 36.6 ps
   * - Clock-pin slew at TT; worst tree pin at SS
     - 39.1; 100.2 ps
     - 40.4; 105.1 ps
   * - Hold buffers, by path: SRAM inputs, scan, ports, registers
     - 633, 619, 562, 273 (2,087, 152.1 um2)
     - 762, 573, 553, 201 (2,091, 152.4 um2)
   * - Cells, cell area
     - 67,515, 8,363.3 um2
     - 67,130, 8,318.9 um2
   * - Power at TT, workload; IR at VDD, VSS
     - 79.0 mW; 2.32%, 2.30%
     - 79.1 mW; 2.35% on the worse rail
   * - Flops on chain 7 (ring domain)
     - 110
     - 193
