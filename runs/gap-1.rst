gap-1: flow parasitics against the sign-off extraction
======================================================

Commit 804f2ab's routed database (run route-1), measured with ``scripts/measure_gap.tcl`` in one session at four threads.
The script reads the database with the flow's libraries at the slow and fast corners and the ``func`` constraints, and takes
each endpoint's worst slack from three parasitic views in turn: the placement estimate that the flow repairs with after the
clock tree, the flow's own post-route extraction (OpenRCX with the platform rules, nominal, no via resistance), and the
sign-off extraction of route-1 (``build/signoff/base/parasitics``, slow and fast). The gap is the flow view's slack minus the
sign-off slack at the 200 worst sign-off endpoints of each check (setup at slow, hold at fast). A positive gap means the flow
is optimistic.

.. code-block:: text

   setup placement endpoints 491  gap mean -0.084  median +0.030  p90 +0.530  max +2.320 ns
   setup flow_rcx  endpoints 492  gap mean -0.129  median +0.090  p90 +0.300  max +0.910 ns
   setup signoff   worst u_mom.a_low[23]$_DFF_P_/D -0.840 ns
   hold  placement endpoints 356  gap mean +0.014  median +0.000  p90 +0.060  max +0.180 ns
   hold  flow_rcx  endpoints 400  gap mean +0.001  median +0.000  p90 +0.010  max +0.030 ns
   hold  signoff   worst u_buf.pong[3].u_sram.rdata[44]$_DFF_P_/SCD -0.020 ns

(The endpoint counts add the rise and fall lists of both views where their worst lists overlap.) The global-route estimate,
with which the flow last repaired, could not be measured on the routed database, because the router's own segments are
gone once detailed routing has run.

Diagnosis
---------

The flow's views agree with sign-off at the median, but one endpoint in ten is 0.3 ns (post-route extraction) to 0.5 ns
(placement estimate) more optimistic, and single endpoints up to 2.3 ns. Those are long nets, where the sign-off's via
resistance and its 12% capacitance corner count most. Hold agrees within 0.06 ns at one endpoint in ten and 0.18 ns at
worst.

Fix
---

- The repair margins are set from these figures: ``SETUP_SLACK_MARGIN`` 0.3 ns and ``HOLD_SLACK_MARGIN`` 0.08 ns, in every
  repair of the flow (after the tree and at global routing).
- The flow's post-route extraction takes the technology LEF's cut resistances (``flow/extraction.tcl``), as the sign-off
  extraction does. Its capacitance stays nominal, so the flow's final report stays about 0.1 ns optimistic at the median.
- Every sign-off endpoint within 0.5 ns of zero was read. The moment unit's square (``u_mom.a_low``, 11 endpoints) and the
  sixth-order sum (``u_mom.q6_sum``, ``q6_carry``) are logic depth and go to the RTL. The crossbar (``u_buf.lane_word``), the
  SRAM address and enable flops (``u_buf.ping[3].u_sram.addr_q``, ``u_cfg.sram_men``, ``sram_ren``) and the result register
  (``u_dec.m_axis_tdata``) are wire, and are met in placement: the SRAM pin flops move to their pins, and the larger margin
  repairs the rest.
