Oxtongue-NTT release 1.0
========================

Release 1.0 of ``oxt_ntt`` is commit ``d1d6123``. Its layout comes from the
release run (``runs/release_1_0.rst``): the flow of commit ``a151980`` from an
empty build folder in a fresh checkout to GDS, then ``make signoff`` at
``7e41859``, whose flow inputs are the same. Commit ``d1d6123`` adds only the
recorded figures (``runs/signoff.csv``) and the renewed open rows. The block is
**not signed off**: four sign-off items stay open, in two classes.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - ``make signoff`` at ``7e41859``
     - ``SIGNOFF FAIL``: 27 checks passed, ``clocks`` open, and ``slack``
       failed on its open items and on the two rows for hold at TT, under
       which nothing failed any more and which were then removed. All eleven
       project scripts passed on the final layout.
   * - ``signoff run signoff/oxt_ntt.toml --release`` at ``d1d6123``
     - ``SIGNOFF FAIL``: 28 checks passed, and ``slack`` and ``clocks``
       failed on exactly the four listed items below; ``record`` found all 19
       figures within their tolerance of ``runs/signoff.csv``, and
       ``faults`` caught 11 of 11.

The release bars allow nothing open, so the ``--release`` run cannot pass
while the items below are listed.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Item
     - Figure
     - Cause
   * - ``slack:hold/func/FF``, ``slack:hold/shift/FF``
     - -7.6 ps on 44 of 10,739 endpoints
     - The worst paths are SRAM data inputs, timed on the macro's typical view
       (an estimate); the worst other path is ``in_valid`` at -5.6 ps. Hold
       moved by up to 17 ps between global route and extraction. The eco
       stage repaired it with 142 buffers (+4.0 ps at FF, +11.0 ps setup at
       SS), but its detailed route left 795 markers, so the routed database
       was kept.
   * - ``clocks:slew/func/TT``, ``clocks:slew/shift/TT``
     - 73.3 ps on 16 of 4,867 clock pins against 60 ps
     - One leaf net of 17 registers over 29 x 16 um, routed on M2 and M3.
       Three attempts have missed the limit (74.9, 74.2 and 73.3 ps).

Hand-off set
------------

``make views`` builds the set into ``build/oxt_ntt/views``. The abstract and
the two Liberty models are committed in ``views/`` and the sign-off command's
``rebuilt`` check found them equal to the ones built in the release run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``6_final.gds``
     - Layout, M1 to M7 only
   * - ``6_final.v``, ``6_final_physical.v``
     - Routed netlist without taps and fillers, and with them and the supply
       pins
   * - ``6_final_ss.spef``, ``6_final_ff.spef``
     - Extracted parasitics
   * - ``oxt_ntt_func.sdc``, ``oxt_ntt_shift.sdc``
     - Constraints of each mode as the timer holds them
   * - ``oxt_ntt.lef``
     - Abstract, pins on the south and west edges, obstructions on M1 to M7
   * - ``oxt_ntt_ss.lib``, ``oxt_ntt_ff.lib``
     - Timing models, each written in a session of its own
   * - ``asap7_tech_7m.lef``, ``make_stack.log``
     - The seven-layer technology derived from the installed kit, and the
       stack script's log

Checks of the release
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on the release layout
   * - ``check_scan``
     - 25 passed, 0 failed
   * - ``check_clock_tree``
     - pass at SS, TT and FF: insertion 279.8 to 339.1 ps at SS, skew 59.3,
       52.4 and 47.3 ps
   * - ``check_slvt_share``, ``check_utilization``, ``check_outline``
     - pass: 0% SLVT, 46.1% placed, die 246.24 x 164.16 um
   * - ``check_gds_layers``, ``check_handoff_gds``
     - pass: no shape on M8, M9, V7 or V8
   * - ``x-check``
     - pass
   * - ``check_abstract``, ``check_timing_model``, ``check_views_annotation``
     - pass: abstract of the die's size with every pin on the south or west
       edge; the models' setup and hold within 0.01 ps of the block and clock
       to output within 2.28 ps at SS and 0.85 ps at FF; all 70,347 nets of
       the hand-off netlist annotated at SS and FF
   * - Planted faults
     - 11 of 11 caught (the sign-off command's ``faults`` check)

Known weaknesses
----------------

Four mutants survive the testbench, as in the third pass: ``step2_nonzero``
stuck at 1 in the twiddle multiplier, the test enable of a lane clock gate
inverted, ``activate`` inverted in the configuration unit, and
``transform_busy`` stuck at 1 in the butterfly gate's enable. The mutant scores
(93% of all, 90% in control) meet their bars. The sign-off command's DRC ran
on 85 of the die's 425 windows, as it does by default. The timer carries only
the falling clock edge through the clock gates when ``scan_en`` is 1, so the
project's own timing in shift mode leaves most registers untimed; the sign-off
command times them.
