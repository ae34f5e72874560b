place-3: moment and pruning units pipelined
===========================================

Commit 3f83f6c, ``make place`` with four threads, after the moment unit's and pruning's carry chains were cut to about 24 bits a
stage. Synthesis gave 125,022 cells, 64,356 of them logic without buffers and ties, and 7,830 flops. Core 2,426.88 x 1,213.38 um,
die 2,447.04 x 1,236.06 um, 51.8% utilization at synthesis and 59.0% after placement.

.. code-block:: text

   wns max -1.98
   tns max -10.63
   Startpoint: u_score.bank_release
   Endpoint:   u_cfg.decision_count[31]

Twelve endpoints failed. Ten were the top bits of the 32-bit decision counter in ``amc_config``, and two were lane metric bits
within 2 ps. Every path of the moment and pruning units met, against up to -0.85 ns in place-2. The counter's path is the
push from the scoring control, placed among the lanes, through a wire across the die and straight into the counter's carry
chain, which placement builds as a ripple of about 0.2 ns a bit.

The RTL change before this run split the counter into halves that carry in the same cycle, which was not enough. Fix that
followed: the push and its no-signal flag are registered in the configuration unit before they reach the counters (place-4).
