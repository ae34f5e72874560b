power-route-3: busy and idle power by group on route-3
======================================================

Database of run route-3 (commit f6b7655, ``6_final.odb`` with sha256 ``fea375443761``), reports written by
``make power-reports`` inside ``make signoff`` from the busy window of signoff-3 and a power-only run on the idle window
(``signoff/amc_idle.toml``). Both windows come from the bench's workload run in mode ``func`` at the typical corner, with
every pin annotated.

.. list-table::
   :header-rows: 1

   * - Group
     - Busy (mW)
     - Idle (mW)
   * - clock
     - 29.18
     - 6.66
   * - sequential
     - 33.64
     - 2.41
   * - combinational
     - 18.89
     - 0.01
   * - macro
     - 1.33
     - 0.00
   * - total
     - 83.04
     - 9.07

.. code-block:: text

   idle over busy standard-cell power: 9.0698 / 81.7097 mW = 11.10 % (target 15 %, met)

Against route-1 (86 mW busy, 13.3%), the rebuilt clock tree takes 29.2 mW of busy power instead of 33, and the idle clock
power is what stays of it behind the closed gates. Glitch power is left out, since the activity comes from a run without
cell delays.
