eco-status-2: status counters ECO with its sign-off run, failing equiv and rtl on bit 0 of two counters
=======================================================================================================

Development run at commit eb9a140 with the fixes of eco-status-1 in the working tree (later fa628d7), in the same work area.
``make`` ran the ECO stage (``status_counters.tcl``, 17 minutes) and the flow's final report and GDS (4 minutes), then
``make signoff-run NUM_CORES=8`` (10:10 to 10:55 UTC). The placement and routing equal eco-status-1's second try.

.. code-block:: text

   SIGNOFF FAIL amc_status (not signed off): 27 passed; failed: equiv, rtl, frozen; not applicable: rebuilt, levels, faults, record
   FAIL  equiv   2 of 7921 registers' next states differ from the synthesised netlist: u_cfg.cfg_err_count[0], u_cfg.framing_count[0]
   FAIL  rtl     2 of 8069 registers' next states differ from the RTL: u_cfg.cfg_err_count[0], u_cfg.framing_count[0]
   FAIL  frozen  2 frozen.except names that match no change: FILLER_*, status_fill_*
   PASS  drc 2572 s, lvs, antenna, routing, parasitics, slack (setup +0.028 ns, hold +0.032 ns), electrical, clocks, ir,
         power (83.091 mW), gatesim (24 of 24), bench (16 of 16), coverage, mutants (2 survivors, as in release 1.1)

Cause of the equivalence failure: bit 0 took its restart value from the parser's flops ``u_parser.framing_q`` and
``u_parser.cfg_err_q``. The parser runs on the FIFO side's reset, and its outputs are ``framing_err = rst_n ? framing_q :
in_block`` and ``cfg_err = cfg_err_q & rst_n`` on that reset, so the flops alone miss a partial block counted as a framing
error under ``eq_rst_n``. The no-signal counter, whose event is a flop of the configuration unit, passed. Fix (fa628d7): the
event is recovered from the old next state, since out of reset bit 0 of ``D_old`` is bit 0 of the count XOR the event, so an
xnor2_1 of the flop's Q and its old D replaces the inverter of the event.

The frozen comparison leaves fillers out, so the exception list that named them matched nothing; it was removed. The run's
frozen figures were not read, since the check failed. With the fix, a run of ``equiv``, ``frozen`` and ``goals`` on the new
database passed ``equiv`` (6 of 6) and ``frozen`` (6 of 6) with cells_added 92, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 315; the targets were then set from the patch's gate count (92 added, none removed), since
fillers and diodes do not count. Next: eco-status-3.
