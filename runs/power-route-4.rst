power-route-4: busy and idle power by group on route-4
======================================================

ECO database of run route-4 (commit 840a53f, ``eco/6_final.odb`` with sha256 ``c75d06fb5ecb``), reports written by
``make power-reports`` after signoff-4, from its busy window and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated.

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.36
     - 6.79
   * - sequential
     - 33.63
     - 2.41
   * - combinational
     - 19.00
     - 0.01
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.31
     - 9.21

.. code-block:: text

   idle over busy standard-cell power: 9.2064 / 81.9859 mW = 11.23 % (target 15 %, met)

Within 0.3% of route-3 (83.04 and 9.07 mW): the ECO stage's few hundred cells change neither figure much. Glitch power is
left out, since the activity comes from a run without cell delays.
