Expected failures of the simulator runs held to the first reset
================================================================

``make sim-released`` runs every bench run of the released levels in four
states in the project's simulator, and its summary lists ``resets`` of each
``cfar`` level as an expected failure. The reason given for the list is that
two released assertions, ``one_access_a_macro`` (line buffer) and
``edge_slots_empty`` (output unit), judge the pipeline before its first
reset, so they fail at the ``clk`` edges before ``rst_n`` first falls and
never after it.

The summary did not hold the runs to that reason. For a listed run it took
every failure of a listed assertion as expected whenever the bench ended with
BENCH PASS, and read the failure times only to print them. A planted log with
``one_access_a_macro`` failing at 75 ns, before the reset, and again at
2.5 ms, with ``edge_slots_empty`` at 2.6 ms, gave "cfar resets fail,
expected" and "SIM RELEASED PASS: 1 runs, 0 passed, 1 failed as expected".
The four-state ``resets`` runs, which carry design review DR-5 in CI and in
``make signoff``, could therefore not fail on a read meeting a write on a
line-buffer macro, or on a lost right-edge beat, after a reset.

Fix
---

- ``tests/reset_mark.sv`` is bound into ``cfar_tb`` in every released run
  and prints the time of the run's first ``rst_n`` assertion (low 1 ps into
  the run counts as asserted from time zero, since the bench sets ``rst_n``
  twice at time zero).
- The summary takes a listed failure as expected only when its time lies
  before that mark. A listed failure at or after it, a failure whose time it
  cannot read, or a log without the mark fails the summary.
- Release 1.4 joins the levels (``cfar_r14``), with its ``resets`` run
  listed for the same released assertions.

Runs
----

``make sim-released`` after the fix, at 93dbda8 and again with release 1.4
in it:

.. code-block:: text

   cfar_metal/resets: one_access_a_macro failed 215 times, from 0.355 to 152.295 ns, before rst_n first fell at 152.380 ns
   cfar_metal/resets: edge_slots_empty failed 215 times, from 0.355 to 152.295 ns, before rst_n first fell at 152.380 ns
   cfar_r14/resets: one_access_a_macro failed 215 times, from 0.355 to 152.295 ns, before rst_n first fell at 152.380 ns
   cfar_r14/resets: edge_slots_empty failed 215 times, from 0.355 to 152.295 ns, before rst_n first fell at 152.380 ns
   SIM RELEASED PASS: 41 runs, 37 passed, 4 failed as expected

The ``cfar`` and ``cfar_eco`` lines are the same. Every listed failure lies
before the first reset, so the check is met and no run is a miss.

The planted log is ``tests/cases/sim_summary`` (written by hand; the two
assertions fail at 75 ns only, the reset mark is at 152.38 ns), and
``make sim-summary-planted`` runs the summary on a copy of it.

.. list-table::
   :header-rows: 1

   * - Log
     - Summary
   * - as committed
     - SIM RELEASED PASS: 1 runs, 0 passed, 1 failed as expected
   * - with failures at 2.5 and 2.6 ms added (``tests/faults/late_assertion_log.py``)
     - FAIL cfar_r14/resets: 2 listed failures at or after rst_n first fell
       at 152.380 ns, the first one_access_a_macro at 2500000.000 ns
   * - with the reset mark removed (by hand)
     - FAIL cfar_r14/resets: no time of the first rst_n assertion in the log

The damaged log is the planted fault ``sim_summary_failure_after_reset`` of
release 1.4's sign-off, so sign-off's ``faults`` check runs it on every
``make signoff``.

Not covered
-----------

- The mark is bound into ``cfar_tb`` and reads its ``rst_n``, so a bench
  with another top or reset name would lack it, and its listed runs would
  fail the summary for the missing mark rather than pass.
- The planted log is written by hand in the simulator's log format; the
  real runs were judged only as above.
