Release 1.2
===========

Release 1.2 is commit ``9f667fb``. ``make signoff THREADS=8`` ran in a clean clone of that commit, with an empty
``build/`` and an empty ``HOME``, and rebuilt both revisions from the RTL to GDS: synthesis, run H's layout stages, the
revision's ECO, repair and final stages on it, and the revision's patched sources, synthesis and gate-level reference.
All 24 of its steps passed, in 3 h 53 min (14,004 s), and it ended with ``24 passed, 0 failed``. Each own check also failed on its bad case, as it must.

.. code-block:: text

    == signoff-full
    SIGNOFF PASS spce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == signoff-full took 4552 s
    == signoff-drc-sample took 1314 s
    == equivalence took 137 s
    compare_views: 0 failed of 2380 arcs, bar 10 ps
    == signoff-eco-full
    PASS  frozen       6 of 6 items passed, 872 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == signoff-eco-full took 5451 s
    == signoff-eco-drc-sample took 1250 s
    == check-eco took 24 s
    clamp_mutants: 3 of 3 as expected
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence-eco took 424 s
    compare_views: 0 failed of 2436 arcs, bar 10 ps
    24 passed, 0 failed

Both final DEFs came out bit for bit as the layouts whose figures the README gives: the base's as run H's (SHA-256
``c4a2f602...``, as in release 1.1) and the revision's as the one signed off with ``--record`` at commit ``84a5313``
(``0f4a7f2f...``). The record check held both revisions to ``runs/signoff.csv`` (19 of 19 figures of the revision
within 2%). The lock check is not applicable in the clone's folder, which has no locked limits beside it; CI runs it
on landing.

Sign-off's seed-7 draw of mutants is not a step of ``make signoff``; its run on the revision is in
``runs/mutants_seed7.rst``.
