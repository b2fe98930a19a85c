Run 019: release 1.2
====================

Release 1.2 signs off the release layouts of both grades with the
testbench and model that the lock now holds. They equal the release 1.1
copies with the end-of-run wait of the random test and the ordered
placement mixes of run 018 applied. No RTL, constraint or flow change was
needed, and the routed netlists and DEFs of both grades are byte for byte
those of run 018 (and, at 120 MHz, of runs/013).

What changed
------------

- ``tb/rbs_tb.sv`` and ``model/rbs_model.sv`` are the locked files, so
  ``signoff lock`` passes with them. The patches that waited for the lock
  and ``make lock-changes`` are gone.
- ``make model-cases`` runs ``tests/cases/model_placement_mix.sv`` against
  the project's model in ``make ci``. With the planted fault
  ``model_any_mix``, which accepts any mix of placement versions as the
  release 1.1 model did, it fails with ``model_placement_mix: FAIL, short
  frame accepted``.
- ``make seed-probe`` runs every bench test and seeds 1 to 40 of the random
  test at the grade's period on the project's testbench.
- The planted RTL faults ``last_tick_not_walked``, ``egress_last_word_held``,
  ``event_queue_kept_when_stopped``, ``event_queue_served_when_stopped`` and
  ``event_queue_full_ignored``, and ``model_any_mix``, are faults of the
  sign-off configuration. The faults check passed 10 of 10 items in both
  grades.
- ``signoff/pending`` is empty.

The release runs
----------------

Each grade was built from a fresh clone with an empty ``build/`` and 8
threads, stage by stage, and ``make signoff GRADE=... FROZEN=1
SIGNOFF_FLAGS=--release`` ran the sign-off command with the release bars and
the own checks side by side, beside the ECO's sign-off of run 020. The
clones were taken at ``e42f0de`` and moved to ``5b5c5df``, which adds only
the ECO's sign-off record, before the sign-off.

The first sign-off attempt filled the build machine's disk, and several
checks stopped with errors such as ``openroad exited with 1: no output``.
Old build folders were removed, and the sign-off ran again on the same
builds. The results below are from that second attempt.

120 MHz grade::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 1917 s
   PASS  faults       10 of 10 items passed, 293 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 4 s
   capture: 1251 of 1364 faults detected, 36 patterns, 65.0 minutes
   own-checks: scan-capture passed in 3900 s
   own-checks: mbist passed in 37 s
   own-checks: clock-report passed in 7 s
   own-checks: topmetal2 passed in 5 s

150 MHz grade::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 763 s
   PASS  coverage     3 of 3 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1917 s
   PASS  faults       10 of 10 items passed, 284 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 4 s
   capture: 1228 of 1342 faults detected, 36 patterns, 66.2 minutes
   own-checks: scan-capture passed in 3971 s
   own-checks: mbist passed in 33 s
   own-checks: clock-report passed in 3 s
   own-checks: topmetal2 passed in 2 s

The sign-off command refuses ``--record`` together with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). The record was therefore renewed by a run of its
own on commit ``48bfb47``, with the same layouts: SIGNOFF PASS with 30 checks
in both grades, and its 16 figures of each grade equal those that
``runs/signoff.csv`` already held, so the file did not change. The same run
passed every own check.

.. list-table:: Against release 1.1 (runs/017, runs/018)
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Verdict under the release bars
     - PASS, 31 checks, to PASS, 31 checks
     - FAIL, 27 checks passed, to PASS, 31 checks
   * - Bench check
     - 15 of 15 items
     - 14 of 15 items to 15 of 15
   * - Coverage of lines and branches
     - 99.85%, 99.83%
     - not measured to 99.71%, 99.66%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - not measured to 28 of 30, 20 of 20
   * - Faults check
     - 4 of 4 to 10 of 10
     - 4 of 4 to 10 of 10

Every other figure is that of run 018: setup +1.468 ns and +0.109 ns at the
slow corner, hold +0.062 ns and +0.042 ns at the fast corner, port skew
0.240 ns and 0.171 ns, 70.6 mW and 89.9 mW, IR drop 0.229% and 0.247%.

Mutants 5 and 18 survive in both grades, as in runs/013: the first holds
the MBIST controller's final-read flag at 1 in a collar's access term, the
second a BIST read enable at 1 in the descriptor memory's wrapper.

.. list-table:: Wall time of each step, in seconds
   :header-rows: 1

   * - Step
     - 120 MHz
     - 150 MHz
   * - synth, floorplan, place
     - 6, 3, 8
     - 6, 3, 7
   * - cts, route
     - 122, 129
     - 283, 117
   * - observe, eco, final
     - 4, 34, 57
     - 4, 30, 37
   * - gds, views
     - 18, 108
     - 13, 94
   * - signoff (sign-off command and own checks side by side, beside run 020's)
     - 3,959
     - 4,138

``make seed-probe FROZEN=1 GRADE=150`` on commit ``5b5c5df`` passed all 48
runs: the eight bench tests and seeds 1 to 40 of the random test at
6.666 ns.

``make ci`` passed on a fresh clone of ``e42f0de`` with an empty environment
and ``HOME``, in 7 minutes 46 seconds while both grades' runs used the
machine.
