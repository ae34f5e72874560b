power-route-5: busy and idle power by group on route-5
======================================================

ECO database of run route-5 (commit 234ea9d, ``eco/6_final.odb`` with sha256 ``ff35140c8412``), reports written by
``make power-reports`` after signoff-5, from its busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated (259,490 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.32
     - 6.77
   * - sequential
     - 33.62
     - 2.41
   * - combinational
     - 18.97
     - 0.01
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.24
     - 9.18

.. code-block:: text

   idle over busy standard-cell power: 9.1828 / 81.9172 mW = 11.21 % (target 15 %, met)

Within 0.1% of route-4 (83.31 and 9.21 mW). Glitch power is left out, since the activity comes from a run without cell
delays.
