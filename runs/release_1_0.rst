Release 1.0
===========

Release 1.0 is commit ``5f77cb8``. ``make signoff THREADS=8`` ran in a clean clone of that commit, with an empty
``build/``, and rebuilt both revisions from the RTL to GDS: synthesis, the base layout, the ECO stages on it, and the
revision's patched sources, synthesis and gate-level reference. All 18 of its steps passed, in 2 h 58 min
(10,709 s), and it ended with ``18 passed, 0 failed``. Each own check also failed on its bad case, as it must.

.. code-block:: text

    == signoff-full
    SIGNOFF PASS spce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == signoff-full took 4152 s
    == signoff-drc-sample
    PASS  drc          3 of 3 items passed, 1158 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
    == signoff-drc-sample took 1163 s
    == check-floorplan took 5 s
    == check-layout took 28 s
    == check-clock took 17 s
    == scan-sim took 29 s
    == reset-sim took 8 s
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence took 82 s
    == views took 26 s
    == signoff-eco-full
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == signoff-eco-full took 3767 s
    == signoff-eco-drc-sample
    PASS  drc          3 of 3 items passed, 1149 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
    == signoff-eco-drc-sample took 1156 s
    check_eco: pass
    == check-eco took 13 s
    == check-layout-eco took 21 s
    == check-clock-eco took 19 s
    scan_shift: 0 failed, PASS
    == scan-sim-eco took 32 s
    reset_xsim: 0 failed at 3601.0 ns, PASS
    == reset-sim-eco took 10 s
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence-eco took 141 s
    == views-eco took 39 s
    18 passed, 0 failed

The lock check is not applicable outside the project's workspace, where the clone ran; CI runs it on every landing.
``record`` passed in both configurations: every recorded figure lies within 2% of ``runs/signoff.csv``. The run rebuilt
run G's final DEF and the revision's bit for bit (the same SHA-256 as the databases of the separate sign-off runs), and
its sign-off figures equal theirs in every value but the simulator's run time, so the README's table holds for this run.

At release 1.0, ``equivalence-eco`` proved the patched RTL's own synthesis against the patched RTL. After the release,
the step was changed to prove the revision's final netlist itself against the patched RTL, with hints made from both
syntheses, and passes on the same layout (run record "Row-clamping ECO", section Equivalence); the release's run of
``make signoff`` did not include that proof.

DRC windows
-----------

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows of 540
     - markers in stock rules (not judged)
   * - run F (base, commit ``2ebda97``)
     - 0
     - 108
     - 95,514
   * - run G and release 1.0, base
     - 0
     - 108
     - 99,313
   * - release 1.0, base, ``signoff-drc-sample``
     - 7
     - 108
     - 99,080
   * - release 1.0, revision
     - 0
     - 108
     - 99,631
   * - release 1.0, revision, ``signoff-eco-drc-sample``
     - 7
     - 108
     - 99,434

Each run found no violation. The whole runs keep seed 0, since a seed also redraws the mutants, and seed 7's mutant
draw of the base fails the mutant bar on six survivors that no input shows (run record "Sign-off's second draw").
