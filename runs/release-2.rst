release-2: the release bars on route-11 (release 1.1)
=====================================================

After ``make signoff`` at commit f6a2f2a (run route-11, sign-off run signoff-11) had ended with status 0, in the same clean
checkout and on the same database, with ``runs/signoff.csv`` as signoff-11's ``--record`` had written it. Two runs were made
side by side from 07:32 UTC:

.. code-block:: text

   signoff run signoff/amc.toml --release -j 6 -D work=build/flow -D variant=eco --out build/signoff/release
   signoff run signoff/amc.toml --release -j 6 -D work=build/flow -D variant=eco --out build/signoff/release-lock

The first ran in the checkout as cloned, where the locked limits do not lie beside it, so ``lock`` had nothing to compare.
For the second the locked limits were put beside the checkout as they lie beside the working tree (outside the repository),
so that ``lock`` compared them; ``signoff lock`` alone gave LOCK PASS there first.

.. code-block:: text

   release        SIGNOFF PASS amc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      ended 07:51
   release-lock   SIGNOFF PASS amc: 30 passed; not applicable: frozen, rebuilt, levels, faults            ended 07:53
   both           report.json: verdict PASS, release true, nothing left out
                  PASS  record  21 of 21 items passed (the run's figures within 2% of runs/signoff.csv)
                  database  eco/6_final.odb sha256 2d23391f0b0b...,  GDS 52760d90c274...,  synthesized netlist abb9a7ac24b7...

Every check that signoff-11 passed passed again in both, ``lock`` passed in the second, and ``record`` passed on all 21
figures. The release bars read no project's own row of ``signoff/pending``; the one own target open there (register skew 0.385
ns against the plan's 0.3 ns) is a listed miss of release 1.1 (see ``signoff/pending`` and ``runs/route-11.rst``).

Release 1.1 is commit f6a2f2a, tagged ``v1.1``. The commits after it hold the records of its runs, ``runs/signoff.csv`` from
signoff-11, the layout picture and documents.
