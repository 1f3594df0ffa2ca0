Oxtongue-NTT release 1.2
========================

Release 1.2 of ``oxt_ntt`` is the commit that adds this note. Its layout comes
from the release run (``runs/release_1_2.rst``): one ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder in a fresh checkout of
commit ``770eab7``, with nothing done by hand. The release commit adds the
figures that run recorded (``runs/signoff.csv``) and the records.
The block is signed off: that run ended in ``SIGNOFF PASS`` with every
project script passed, and ``signoff/pending`` is empty.

Release 1.2 changes the clock tree stage and one report of release 1.1
(``doc/release_1_1.rst``). The RTL, the constraints, the floorplan and the
placement are unchanged: the placed database is the same byte for byte.

What changed since release 1.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - The hold-buffer report classes each buffer by the worst hold path
       through it, not by its first load
     - A buffer ahead of the multiplexer at an SRAM data input counted as
       register to register. Release 1.1's report gave 119 buffers on SRAM
       inputs and 884 between registers; by path they are 844 and 192.
   * - An SRAM pin more than 40 ps ahead of the latest register is taken
       back by the least of thirteen graded steps: its gate one or two sizes
       smaller, or one of ten buffers at the gate's input
     - Release 1.1 put one BUFx2 (35 to 37 ps) at each such gate, so SRAM
       pins that led by 41 to 50 ps ended 8 to 17 ps ahead, and the hold
       buffers on SRAM input paths rose from 271 (first release 1.1 run) to
       844. With the steps, every SRAM pin ends 32.3 to 39.8 ps ahead in the
       tree stage's estimate.

The record of this work is ``runs/sram_lead_steps.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``770eab7``
     - ``SIGNOFF PASS``: 29 checks passed, among them ``slack`` (36 of
       36), ``clocks`` (16 of 16), ``rebuilt`` (3 of 3) and ``faults`` (11
       of 11). Every project script passed, ``check_clock_tree`` at SS, TT
       and FF among them (skew 62.9, 58.1 and 55.3 ps). The target printed
       the verdict last and returned 0.
   * - ``signoff run signoff/oxt_ntt.toml --release`` on the same build
     - ``SIGNOFF PASS``: 30 checks passed, ``record`` among them (19 of 19
       figures equal to ``runs/signoff.csv``)

Hand-off set
------------

``make views`` builds the set into ``build/oxt_ntt/views``, as for release
1.0 (``doc/release_1_0.rst``). The abstract and the two Liberty models that
the release run rebuilt are committed in ``views/``. The Liberty models were
built by the same flow on the same inputs in the development build, and the
``rebuilt`` check compared them with the release run's own. The abstract is
unchanged since release 1.0. The Liberty models changed with the clock tree:
the SRAM clock pins are earlier, and the latest register is 2 ps later at
SS.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, SS; hold, SS and FF
     - +11.7; +11.5, +5.0 ps
     - +10.5; +13.4, +4.7 ps
   * - Insertion at SS, flops; SRAMs
     - 279.7 to 327.2; 284.9 to 304.7 ps
     - 278.2 to 329.2; 266.3 to 291.2 ps
   * - Skew over flops and SRAMs at SS, TT, FF
     - 47.5, 45.0, 45.1 ps
     - 62.9, 58.1, 55.3 ps
   * - Clock-pin slew at TT
     - 28.4 ps
     - 36.7 ps
   * - Hold buffers, by path: SRAM inputs, scan, ports, registers
     - 844, 3,392, 597, 192 (5,025)
     - 575, 3,434, 563, 235 (4,807)
   * - Cells, cell area
     - 70,488, 8,579.3 um2
     - 70,254, 8,563.8 um2
   * - Power at TT, workload; IR at VDD, VSS
     - 79.2 mW; 2.35%, 2.27%
     - 79.2 mW; 2.35%, 2.29%

Known weaknesses
----------------

The hold buffers are 4,807 (350.5 um2), 253 more than in release 1.0,
against the aim of no growth. By path, the SRAM input paths carry 198 fewer
than in release 1.0 and the register-to-register paths 6 fewer, but the
scan hops carry 368 more and the port paths 89 more. The port rise is the
cost of the extra hold uncertainty on the input-port registers during the
route stage's repair. That uncertainty also reaches the scan hops into those
registers (158 buffers on hops within one leaf net, none in release 1.0),
and the gates cloned by 30 um groups put 179 more hops between two copies of
a gate (136 more buffers). Neither is mended (``runs/sram_lead_steps.rst``).
The SRAM
pins now use more of the skew limit (62.9 ps at SS, against the 75 ps aim
and the 80 ps limit). Two scan inputs missed hold at FF before the eco stage
(-5.1 and -1.1 ps), which the eco stage repaired. Four mutants survive the
sign-off command's mutant run, the same as in release 1.1: the clock gating
test catches two of them (the SRAM gate's test enable inverted, the butterfly
gate's enable stuck at 1) outside the command, and the other two are the
Montgomery step's zero test held at 1, equivalent for canonical operands, and
the activate condition inverted for ``config_id`` alone, which no test kills.
The cause of the eco stage's RSZ-0074 stop was not found. The SRAM-path
slack, the macro power and the IR figures are estimates on the macro's
typical view.
