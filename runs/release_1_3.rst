Release 1.3
===========

Release 1.3 is commit ``2592c5b``. ``make signoff THREADS=8`` ran in a clean clone of that commit, with an empty
``build/`` and an empty ``HOME``, and rebuilt both revisions from the RTL to GDS: synthesis, run K's layout stages, the
revision's patched sources, synthesis, gate-level reference, ECO, repair and final stages. All 26 of its steps passed,
in 2 h 26 min (8,740 s), and it ended with ``26 passed, 0 failed``.

.. code-block:: text

    == signoff-full
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == signoff-full took 3140 s
    PASS  drc          3 of 3 items passed, 835 s
    == signoff-drc-sample took 840 s
    regs_reset: 0 faults at 35237836 ns, PASS
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence took 80 s
    compare_views: 0 failed of 2380 arcs, bar 10 ps
    == signoff-eco-full
    PASS  frozen       6 of 6 items passed, 471 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == signoff-eco-full took 3189 s
    PASS  drc          3 of 3 items passed, 788 s
    == signoff-eco-drc-sample took 795 s
    clamp_mutants: 3 of 3 as expected
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence-eco took 189 s
    compare_views: 0 failed of 2436 arcs, bar 10 ps
    26 passed, 0 failed

The steps and their times, in seconds. A step's time includes the stages that it needed first: that of ``signoff-full``
includes synthesis and the base's layout, that of ``signoff-eco-full`` the revision's sources, synthesis, reference
and layout stages.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``signoff-full``
     - 3,140
     - SIGNOFF PASS ``spce``, 28 checks, goals 4 of 4, record 18 of 18
   * - ``signoff-drc-sample``
     - 840
     - DRC on seed 7's draw of windows (108 of 540): pass
   * - ``check-floorplan``, ``check-clock-trial``, ``check-layout``, ``check-clock``
     - 5, 13, 22, 17
     - pass (check-floorplan with its one open row, the start utilization of 57.5%); each fails on its bad case
   * - ``scan-sim``, ``reset-sim``, ``gate-sim``
     - 28, 9, 66
     - 16 chains of 22,789 scan flops shifted, no unknown output after reset, 0 of 24 gate runs failed; each fails on
       its bad case
   * - ``regs-reset-sim``
     - 3
     - 0 faults; the boundary exact in ``pclk`` edges at all 34 phases, three periods before the completing edge
   * - ``equivalence``, ``views``, ``check-views``
     - 80, 43, 33
     - EQUIVALENT; 0 of 2,380 arcs over the 10 ps bar
   * - ``signoff-eco-full``
     - 3,189
     - SIGNOFF PASS ``spce_eco``, 29 checks, frozen 6 of 6, goals 6 of 6, record 19 of 19
   * - ``signoff-eco-drc-sample``
     - 795
     - DRC on seed 7's draw of windows: pass
   * - ``check-eco``, ``check-layout-eco``, ``check-clock-eco``
     - 11, 20, 15
     - pass; each fails on its bad case
   * - ``scan-sim-eco``, ``reset-sim-eco``, ``gate-sim-eco``
     - 27, 9, 104
     - 16 chains of 22,836 scan flops shifted, no unknown output after reset, 0 of 24 gate runs failed; each fails
       on its bad case
   * - ``regs-reset-sim-eco``, ``clamp-mutants``
     - 4, 3
     - 0 faults; 3 of 3 copies as expected (two mutants fail the bench, the unchanged copy passes)
   * - ``equivalence-eco``, ``views-eco``, ``check-views-eco``
     - 189, 43, 32
     - EQUIVALENT; 0 of 2,436 arcs over the 10 ps bar

Both final DEFs came out bit for bit as run K's, whose whole sign-off runs with ``--record`` give the README's figures:
the base's SHA-256 ``fc7bb44b...`` and the revision's ``6dd49890...``. The record check held both revisions to
``runs/signoff.csv``. The lock check is not applicable in the clone's folder, which has no locked limits beside it;
CI runs it on landing.

``make regs-reset-sim`` and ``make regs-reset-sim-eco`` run no bad case inside ``make signoff``. The bench's failure on
the register file before the repair (54,740 faults on each revision) is in ``runs/register_reset_run_k.rst``.

What this run did not cover: sign-off's seed-7 draw of mutants is not a step of ``make signoff`` (its runs are in
``runs/mutants_seed7.rst``), and ``make mutant-proofs`` is not a step either; it fails on its control, which stays
undecided (``runs/mutants_seed7_proofs.rst``).
