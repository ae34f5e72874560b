eco-9: rebuffer chains in the ECO stage's setup repair
======================================================

Run spares-2 went on through the ECO stage (commit 1257aca's flow with spares-2's names). Its second pass started at
-0.957 ns on ``u_score.lane[0].u_lane.m9[1][10]`` and could not repair it, where route-12's second pass started at +0.072
ns. The first pass had estimated +0.08 ns before routing.

Cause
-----

The worst path after the first pass, with its sign-off extraction, runs through 27 ``rebuffer`` cells in a row
(``rebuffer24456`` down to ``rebuffer24430``, 0.10 to 0.18 ns each, 3.8 ns in all) on a side branch of the lane adder:

.. code-block:: text

   5.067 ^ _210239_/Y (sg13g2_nand3_1)
   5.209 ^ rebuffer24456/X (sg13g2_buf_1)
   ...
   8.928 ^ rebuffer24430/X (sg13g2_buf_1)
   9.046 ^ rebuffer23749/X (sg13g2_buf_1)
   9.704 v u_score.lane[0].u_lane.m9[1][10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   slack -0.96

None of ``rebuffer24430`` to ``rebuffer24461`` is in the base database, so the ECO stage's own setup repair made them. It
inserted 88 buffers, and it starts from -0.533 ns on the new status counter ``u_cfg.framing_count[11]``, which route-12's
start did not have (-0.089 ns there, no buffer inserted).

Repair variants
---------------

Each variant ran the first pass's script on spares-2's base database up to its timing report before legalization
(``report_worst_slack`` after the hold repair), in a scratch copy of the script.

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Buffers inserted
     - Worst setup before legalization
   * - default moves (the stage as it was)
     - 88, of them 74 in chains
     - +0.08 ns (-0.96 ns once routed and extracted)
   * - sizing, pin swaps and buffer removal only
     - 0
     - -0.12 ns
   * - the same with gate cloning and load splitting
     - 0
     - -0.12 ns
   * - default moves with ``-max_buffer_percent 0.02``
     - 88 (the cap did not bind)
     - +0.08 ns
   * - default moves, then every new rebuffer cell that drives a new rebuffer cell alone removed with it, and setup
       repaired again by sizing, swaps and buffer removal
     - 14 kept, 74 removed
     - +0.04 ns

The last variant is now in ``flow/eco.tcl``. Only its estimate before routing was seen here. Routed in route-13, whose ECO
stage ran again on its own base database at commit 9eb216e, the first pass read -0.188 ns with the sign-off extraction at
the second pass's start (-0.957 ns with the chains), and the second pass repaired that to +0.105 ns before its routing.
Its sign-off was not reached.
