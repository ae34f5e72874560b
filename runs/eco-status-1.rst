eco-status-1: first status counters ECO on release 1.1's database, stopped by two placement and four sign-off set-up faults
=========================================================================================================================

Development run at commits 50a229d and eb9a140, in a work area copied from route-11's (release 1.1's base and ECO databases,
unchanged), with ``make`` file targets for the ECO stage and ``make signoff-run`` for the ECO's configuration. Threads: 8.

The start's sign-off extraction (``signoff run signoff/amc.toml --only parasitics -D variant=eco``) took 6 minutes.

First try of the ECO script
---------------------------

The script placed and routed the patch and stopped at its final placement check:

.. code-block:: text

   status ECO: 92 cells added
   status ECO: 185 fillers taken out, 204 put back
   status ECO: worst setup 0.028 ns, worst hold 0.032 ns before routing
   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

Each cell had kept one site of fillers on each side, which is rule 2's padding. The placer's check also keeps a padded
cell's padding clear of a padded neighbour's, so two padded cells need two sites between them. A padded patch cell (nand4_1,
or4_1) now keeps two sites (eb9a140). Earlier tries by hand had stopped at the script's own checks: status beat 1's bit 51
is a constant and has no register, and the first netlist change broke the fanout limit of eight (one hold gate drove 15
bits, and the reset taps added loads to buffers that already drove eight). The script now skips missing registers, splits
each hold gate by byte, and gives each counter its own reset buffer.

Second try and the sign-off run
-------------------------------

.. code-block:: text

   status ECO: 97 cells of the patch, 205 fillers taken out, 228 put back, 200 nets routed again
   status ECO round 2: 0 antenna nets, 0 open nets, 0 routing violations

The sign-off run was stopped after its first checks, which named four faults of the set-up, not of the layout:

- ``files.synth`` was missing, since the patched copy had been synthesized in another work area;
- every new net had the name of its driving cell, which a netlist cannot hold (Yosys: "Cannot add cell
  ``\status_first_cfg_err_count`` because a signal with the same name was already created"), so ``rtl``, ``structure``,
  ``crossings``, ``frozen`` and ``gatesim`` could not read the layout, and the extraction left 86 such nets without
  parasitics;
- ``power.workload`` named the run by its plusargs, but the run's name shortens ``+cases=build/eco/src/tests/cases`` to
  ``cases=cases``;
- the four-state check of the ECO's netlist did not compile, for the same names.

Fixes: new nets take their driver's name with ``_net``, the workload is named ``test=workload,cases=cases``, and
``make status-synth`` runs in the work area. Next: eco-status-2.
