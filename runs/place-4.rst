place-4: decision push registered
=================================

Commit baa66b7, ``make place`` with four threads, after the decision push was registered in the configuration unit. Synthesis
gave 125,159 cells, 64,486 of them logic without buffers and ties, and 7,832 flops. ``make count``'s three-lane synthesis of the
same commit gave 170,772 cells and 82,669 logic cells, so two lanes remain the count nearest the planned 31,000. The outline was
unchanged from place-3 (core 2,426.88 x 1,213.38 um), at 51.8% utilization at synthesis and 58.9% after placement. The rule
check found 9,322 padded cells with no pair too close and 736 reserved tracks with no Metal5 shape on them.

.. code-block:: text

   wns max -1.21
   tns max -5.50
   Startpoint: u_cfg.decision_count[0]
   Endpoint:   u_cfg.decision_count[31]

The push path was gone, but the counter still failed inside itself: the lower half's all-ones term fed the upper half's
increment in the same cycle, and synthesis built the two as one 32-bit ripple. Fix that followed: the lower half's wrap is
registered and the upper half counts one cycle later (place-5).
