power-route-10: busy and idle power by group on route-10
========================================================

ECO database of run route-10 (commit 0ffd27a, ``eco/6_final.odb`` with sha256 ``cdb754789ae7``), reports written by
``make power-reports`` within ``make signoff``, from signoff-10's busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated (259,788 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.25
     - 6.72
   * - sequential
     - 33.61
     - 2.40
   * - combinational
     - 19.04
     - 0.02
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.21
     - 9.15

.. code-block:: text

   idle over busy standard-cell power: 9.1474 / 81.8869 mW = 11.17 % (target 15 %, met)

Within 0.1% of route-8 (83.27 and 9.14 mW). The 18,430 decaps add 13 nW of leakage (typical), which the reports do not
separate. Glitch power is left out, since the activity comes from a run without cell delays.
