release-1: the release bars on route-8 (release 1.0)
====================================================

After ``make signoff`` at commit 43b5a00 (run route-8, sign-off run signoff-8) had ended, in the same clean checkout and on the
same database, with ``runs/signoff.csv`` as signoff-8's ``--record`` had written it:

.. code-block:: text

   signoff run signoff/amc.toml --release -j 6 -D work=build/flow -D variant=eco --out build/signoff/release

It ran from about 13:57 to 14:11 UTC beside the end of route-8's own checks and hand-off views.

.. code-block:: text

   SIGNOFF PASS amc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   report.json: verdict PASS, release true, nothing left out
   PASS  record  21 of 21 items passed (the run's figures within 2% of runs/signoff.csv)
   database  eco/6_final.odb sha256 d96217b61760...,  GDS 818e6fb21bd0...,  synthesized netlist 0a74d28a72ad...

Every check that signoff-8 passed passed again, and the record check, not applicable in a ``--record`` run, passed on all 21
figures. The sign-off command's release bars read no project's own row of ``signoff/pending``; the two own targets that are
open there (rule 1 on 337 of 495 trunks, clock skew 0.543 ns against 0.3 ns) are listed misses of release 1.0, each after
three attempts (see ``signoff/pending`` and ``runs/route-8.rst``).

Release 1.0 is commit 43b5a00, tagged ``v1.0``. The commits after it change records, documents and the ECO stage's trunk
routing call, which is off by default and was off in route-8.
