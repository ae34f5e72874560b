release-4: the release bars on route-16 (release 1.3)
=====================================================

After route-16's second sign-off run and own checks had ended with status 0, in the same clean checkout at c15877f and on
the same database, with ``runs/signoff.csv`` as that run's ``--record`` had written it, and with the locked limits put beside
the checkout as they lie beside the working tree (outside the repository), so that ``lock`` compared them:

.. code-block:: text

   signoff run signoff/amc.toml --release -j 7 -D work=build/flow --out build/signoff/release     17:22 to 17:34 UTC

It ran beside the hand-off, power and clock reports (``make -k handoff handoff-check spare-list power-reports clock-final``).

.. code-block:: text

   SIGNOFF PASS amc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   report.json: verdict PASS, release true, nothing left out
   PASS  lock    0 of 1 locked files are missing or changed
   PASS  record  the run's figures within 2% of runs/signoff.csv (bench_busy_end_ns 1.1599e+05 against 1.1599e+05, ...)
   PASS  drc     530 s (590 KLayout rules), lvs 690 s, and every other check that the sign-off run passed
   setup +0.03212 ns, hold +0.030471 ns, power 83.518 mW, clock_skew_ns 0.445
   database  eco/6_final.odb sha256 6e2db37ed562...,  GDS 3100bb4d18dc...,  synthesis 1_2_yosys.v a6224fd38630...

Every check that route-16's second sign-off run passed passed again, ``lock`` passed with the limits beside, and ``record``
passed. The release bars read no project's own row of ``signoff/pending``; the one own target open there (register skew
0.467 ns against the plan's 0.3 ns) is a listed miss of release 1.3 (``runs/route-16.rst``).

Release 1.3 is commit c15877f, tagged ``v1.3`` in the working repository. The commits after it hold the records of its runs,
``runs/signoff.csv``, the layout picture and documents.

Before and after (release 1.2 against release 1.3)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 (route-12, release 1.2)
     - release-4 (route-16, release 1.3)
   * - Verdict with the limits beside
     - SIGNOFF PASS amc_status, 31 passed (``frozen`` among them)
     - SIGNOFF PASS amc, 30 passed (no ``frozen`` table)
   * - Setup, hold
     - +0.028 ns, +0.032 ns
     - +0.032 ns, +0.030 ns
   * - Busy power
     - 83.09 mW
     - 83.52 mW
   * - Time of the release bars
     - 20 and 22 minutes
     - 12 minutes
