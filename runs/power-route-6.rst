power-route-6: busy and idle power by group on route-6
======================================================

ECO database of run route-6 (commit cfcd10e, ``eco/6_final.odb`` with sha256 ``6be937225d4f``), reports written by
``make power-reports`` within ``make signoff``, from signoff-6's busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated (259,531 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.33
     - 6.77
   * - sequential
     - 33.60
     - 2.41
   * - combinational
     - 19.01
     - 0.01
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.26
     - 9.19

.. code-block:: text

   idle over busy standard-cell power: 9.1839 / 81.9303 mW = 11.21 % (target 15 %, met)

Within 0.1% of route-5 (83.24 and 9.18 mW). Glitch power is left out, since the activity comes from a run without cell
delays.
