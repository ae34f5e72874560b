power-route-8: busy and idle power by group on route-8
======================================================

ECO database of run route-8 (commit 43b5a00, ``eco/6_final.odb`` with sha256 ``d96217b61760``), reports written by
``make power-reports`` within ``make signoff``, from signoff-8's busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated (259,864 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.29
     - 6.73
   * - sequential
     - 33.61
     - 2.40
   * - combinational
     - 19.04
     - 0.01
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.27
     - 9.14

.. code-block:: text

   idle over busy standard-cell power: 9.1387 / 81.9412 mW = 11.15 % (target 15 %, met)

Within 0.5% of route-6 (83.26 and 9.19 mW): the balanced tree's smaller buffers take 0.04 mW off the clock when busy and
idle. Glitch power is left out, since the activity comes from a run without cell delays.
