status-bench-3: the two long bench cases on the per-packet bench
================================================================

Commit b864f90 (RTL, bench and cases as at 09c8591, where the bench first judged each status packet on its own window;
run status-bench-2). Run in the development work area, one after the other, with an empty HOME:

.. code-block:: text

   make bench-long NUM_CORES=2          00:21 to 01:59 UTC
   make status-bench-long NUM_CORES=2   01:59 to 03:41 UTC

Both ran beside the route-13, route-14 and route-15 builds, so their times are longer than on an idle machine.

.. code-block:: text

   CASE decision_wrap: 10777 beats and 134277117 repeated, 5 decisions, 20 status packets, 13 directives
   SUMMARY test decision_wrap: 65538 decisions, 20 status packets, 0 core resets, 0 eq resets, 1 beats taken in the first
     cycle after reset, 0 errors
   BENCH PASS
   - Verilator: $finish at 1s; walltime 5877.103 s

   CASE nosig_saturation: 18958 beats and 134281215 repeated, 9 decisions, 5 status packets, 12 directives
   SUMMARY test nosig_saturation: 65544 decisions, 5 status packets, 0 core resets, 0 eq resets, 1 beats taken in the first
     cycle after reset, 0 errors
   BENCH PASS
   - Verilator: $finish at 1s; walltime 6082.474 s

Both long cases pass with the windows that status-bench-2 gave them: the decision counter's carry past 65,535 and the
no-signal counter's saturation after 65,536 blocks, each packet judged on its own window. Neither case runs in CI.
