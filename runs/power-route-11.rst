power-route-11: busy and idle power by group on route-11 (release 1.1)
======================================================================

ECO database of run route-11 (commit f6a2f2a, ``eco/6_final.odb`` with sha256 ``2d23391f0b0b``), reports written by
``make power-reports`` within ``make signoff``, from signoff-11's busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated (259,787 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.14
     - 6.72
   * - sequential
     - 33.60
     - 2.40
   * - combinational
     - 19.01
     - 0.02
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.09
     - 9.14

.. code-block:: text

   idle over busy standard-cell power: 9.1422 / 81.7633 mW = 11.18 % (target 15 %, met)

Within 0.2% of route-10 (83.21 and 9.15 mW). Glitch power is left out, since the activity comes from a run without cell
delays.
