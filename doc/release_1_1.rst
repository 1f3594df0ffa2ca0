Oxtongue-NTT release 1.1
========================

Release 1.1 of ``oxt_ntt`` is the commit that adds this note. Its layout comes
from the release run (``runs/release_1_1.rst``): one ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder in a fresh checkout of
commit ``aaca31a``, with nothing done by hand. The release commit adds the
figures that run recorded (``runs/signoff.csv``) and the records.
The block is signed off: that run ended in ``SIGNOFF PASS`` with every
project script passed, and ``signoff/pending`` is empty.

What changed since release 1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - Clock gates are cloned by register groups no wider than 30 um (50 um
       before)
     - One H-tree tap below a gate drove 17 registers over 21 x 12 um on M2
       and M3 and gave 73.3 ps of clock-pin slew at TT. The trees below the
       copies are shallower and their taps smaller.
   * - The tree stage routes globally and runs ``check_clock_tree`` at SS and
       TT on those parasitics (``reports/4_cts_clock_tree.txt``)
     - The placement estimate read 20 ps of clock-pin slew where the routed
       tree gave 73 ps, so the tree could not be judged before routing.
   * - SRAM branches are balanced 50 ps ahead of the registers, and then no
       SRAM pin may lead the latest register by more than 40 ps
     - SRAM data inputs were the worst hold paths at FF, and SRAM paths have
       146 ps or more of setup slack at SS. Routing brings the SRAM pins up to
       27 ps earlier than the tree stage's estimate, and the first release run
       missed the skew limit (82.2 ps) with the lead alone.
   * - During hold repair at global route, the clock pins of the SRAMs and
       of the registers that sample input ports carry 14 ps more hold
       uncertainty
     - Those classes moved by up to 21 ps from the global-route estimate to
       extraction, against the 10 ps margin. The sign-off constraints are
       unchanged.
   * - The route stage repairs setup a second time after the hold buffers are
       legalized
     - Legalization took setup at global route from -7.3 to -29.9 ps, under
       the stage's -25 ps floor for detailed routing.
   * - The eco stage reads parasitics from a session of its own, routes each
       attempt in a session of its own with the clock spacing rule off and
       the router's default iterations, and runs up to three rounds
     - Its incremental route left 795 markers in release 1.0, about 400 of
       them from the clock nets' spacing rule read back in a new session, the
       rest from routes stopped by DRT-1231, whose markers stay in the
       router's count for the rest of the session.
   * - A setup repair in the eco stage that stops with RSZ-0074 keeps its
       changes and is followed by a repair by sizing alone
     - The resizer takes net shapes from global routes on a routed design,
       and a route that misses a pin stopped the stage on a trial build.
   * - ``make signoff`` prints the command's verdict last and fails unless it
       is ``SIGNOFF PASS``
     - It reported ``every step passed`` and returned 0 on an open block.
   * - The clock gating test (``tests/clock_gating``) runs in ``make ci``
     - No test checked that a gated clock stops while its unit is idle, so
       two mutants of the clock gates survived the testbench. The test fails
       on both.

The records of this work are ``runs/clock_tree_1_1.rst``,
``runs/hold_repair_1_1.rst``, ``runs/release_1_1_first_run.rst`` and
``runs/skew_1_1.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``aaca31a``
     - ``SIGNOFF PASS``: 29 checks passed, among them ``slack`` (36 of 36),
       ``clocks`` (16 of 16), ``rebuilt`` (3 of 3) and ``faults`` (11 of
       11). Every project script passed, ``check_clock_tree`` at SS, TT and
       FF among them (skew 47.5, 45.0 and 45.1 ps). The target printed the
       verdict last and returned 0.
   * - ``signoff run signoff/oxt_ntt.toml --release`` on the same build
     - ``SIGNOFF PASS``: 30 checks passed, ``record`` among them (19 of 19
       figures equal to ``runs/signoff.csv``)
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``1288276`` (first run)
     - ``SIGNOFF FAIL``: the skew over flops and SRAM pins was 82.2 ps at SS,
       ``faults`` could not judge its SRAM clock fault while that failed, and
       ``rebuilt`` compared release 1.0's Liberty models
       (``runs/release_1_1_first_run.rst``)

Hand-off set
------------

``make views`` builds the set into ``build/oxt_ntt/views``, as for release
1.0 (``doc/release_1_0.rst``). The abstract and the two Liberty models that
the release run rebuilt are committed in ``views/``. They were built by the
same flow on the same inputs before the release run, and the ``rebuilt``
check compared them with the release run's own.

The abstract is unchanged since release 1.0. The Liberty models changed
with the clock tree.

Known weaknesses
----------------

The hold buffers grew to 5,025 (366.3 um2), 471 more than in release 1.0,
against the aim of no growth. Against the first release 1.1 run, buffers on
SRAM inputs rose from 46 to 119, since one delay buffer at an SRAM gate (31
to 35 ps) takes back most of the lead, and buffers on functional register
paths rose from 436 to 884, which was not traced to a cause. Scan and port
buffers fell. A finer delay step at the SRAM gates would give some of the
SRAM hold room back. Four mutants survive the sign-off command's mutant
run. The clock gating test catches two of them (the SRAM gate's test enable
inverted, the butterfly gate's enable stuck at 1) outside the command, and
the other two are the Montgomery step's zero test held at 1, equivalent for
canonical operands, and the activate condition inverted for ``config_id``
alone, which no test kills. The eco stage's repair can stop with RSZ-0074 on
a global route that misses a pin. It then goes on by sizing alone, which
repaired the trial build where it happened, but the cause was not found. The
SRAM-path slack, the macro power and the IR figures are estimates on the
macro's typical view.

Correction
----------

The hold-buffer classes in this note come from a report that classed each
buffer by its first load. Classed by the worst hold path through each
buffer, release 1.1 has 844 buffers on SRAM input paths and 192 between
registers, so the register-to-register paths did not grow: the SRAM bound's
single buffer took back the SRAM inputs' hold room (``runs/sram_lead_steps.rst``).
Release 1.2 changes that report and the bound (``doc/release_1_2.rst``).
