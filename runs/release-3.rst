release-3: the release bars on route-12 (release 1.2)
====================================================

After ``make signoff`` at commit b453459 (run route-12) had ended with status 0, in the same clean checkout and on the same
database, with ``runs/signoff.csv`` as route-12's ``--record`` had written it (equal, figure for figure, to the committed
file from eco-status-3). Two runs were made side by side from 17:18 UTC:

.. code-block:: text

   signoff run signoff/amc_status.toml --release -j 6 -D work=build/flow --out build/signoff/release
   signoff run signoff/amc_status.toml --release -j 6 -D work=build/flow --out build/signoff/release-lock

The first ran in the checkout as cloned, where the locked limits do not lie beside it, so ``lock`` had nothing to compare.
The second started once the first had passed its ``lock`` step, with the locked limits put beside the checkout as they lie
beside the working tree (outside the repository), so that ``lock`` compared them.

.. code-block:: text

   release        SIGNOFF PASS amc_status: 30 passed; not applicable: lock, rebuilt, levels, faults       ended 17:38
   release-lock   SIGNOFF PASS amc_status: 31 passed; not applicable: rebuilt, levels, faults             ended 17:40
   both           report.json: verdict PASS, release true, nothing left out
                  PASS  frozen  6 of 6 (cells_added 92, cells_removed 0, cells_resized 0, cells_moved 0,
                                nets_rerouted 315)
                  PASS  record  21 of 21 items passed (the run's figures within 2% of runs/signoff.csv)
                  PASS  drc     1,176 s and 1,316 s
                  setup +0.028095 ns, hold +0.031586 ns, power 83.089 mW, clock_skew_ns 0.368
                  database  status/6_final.odb sha256 a3234b13245b...,  GDS 6cad839a53dc...,
                            frozen start eco/6_final.odb aac06819b087...,  patched synthesis 8875bee7f2fb...

Every check that route-12's sign-off run passed passed again in both, ``lock`` passed in the second, and ``record`` passed
on all 21 figures. The release bars read no project's own row of ``signoff/pending``; the one own target open there
(register skew 0.387 ns against the plan's 0.3 ns) is a listed miss of release 1.2 (see ``signoff/pending`` and
``runs/route-12.rst``).

Release 1.2 is commit b453459, tagged ``v1.2``. The commits after it hold the records of its runs, the layout picture and
documents; ``runs/signoff.csv`` needed no change, since route-12's record equals the committed one.

Before and after (release 1.1 against release 1.2)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (route-11, release 1.1)
     - release-3 (route-12, release 1.2)
   * - Verdict with the limits beside
     - SIGNOFF PASS amc, 30 passed
     - SIGNOFF PASS amc_status, 31 passed (``frozen`` added)
   * - Setup, hold
     - +0.028 ns, +0.032 ns
     - +0.028 ns, +0.032 ns
   * - Busy power; idle share (route-11, route-12)
     - 83.09 mW; 11.18%
     - 83.09 mW; 11.18%
   * - Frozen figures
     - (none frozen)
     - 92 cells added, 0 removed, 0 resized, 0 moved, 315 nets routed again
   * - Time of the release bars
     - 19 and 21 minutes
     - 20 and 22 minutes
