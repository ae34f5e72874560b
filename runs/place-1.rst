place-1: first placement at the real clock
==========================================

Commit 072e144, ``make place`` with four threads. The outline came from 831,416 um\ :sup:`2` of synthesized cells and
616,288 um\ :sup:`2` of macros at 52% and 2:1: a core of 2,366.40 x 1,183.14 um and a die of 2,386.56 x 1,205.82 um. The nine
macros sit as the plan draws them, 718 Metal5 tracks are reserved, and 5,419 of the 7,275 rail stacks step in Metal4 to a free
band. ``check_power_grid`` passed for VDD and VSS, and the rule, floorplan and flow checks passed.

Timing at the slow corner with scan flops, clock gates, 5% derates and 0.22 ns uncertainty, ideal clocks and placement
parasitics:

.. code-block:: text

   wns max -0.57
   tns max -21.76
   Startpoint: u_score.lane[1].u_lane.gain4[5]
   Endpoint:   u_score.lane[1].u_lane.product5[0][28]

The target is -0.37 ns, so this run failed it. 158 endpoints failed, in three groups: the lanes' gain products (a ``gain4`` bit
drives four multipliers and took 1.9 ns of buffer tree before a 16 x 16 product in the same stage), the moment unit's squares
and accumulators (up to -0.37 ns), and pruning's step-decoded cumulant registers and multiplier partial products (up to
-0.36 ns).

Two flow findings: post-placement repair with buffering put rebuffer chains on the critical path after legalization (WNS
-0.73 to -1.50 ns), so repair after placement is sizing only; and ``scan_replace`` empties every exception that names a swapped
flop, so the scan step reads the SDC again.

Global placement ended at a weighted congestion of 1.15 and grew the cell area by 10.8%. No global routing was run.

Fix that followed: the three groups are pipelined or restructured in the RTL (place-2).
