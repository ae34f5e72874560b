eco-4: routing the ECO stage's nets in a session of their own, on route-4's base database
=========================================================================================

Development runs of the routing session that commit fd30a78 adds (``flow/eco_route.tcl``, ``flow/eco_wiring.tcl``), on the
base database of run route-4, with eco.tcl started by hand in the way ``make eco`` starts pass 1 (route-4's sign-off
extraction of the base, 9 threads, the flow files copied aside so that edits could not reach the running session). No run
reached sign-off; the figures below are the router's own.

Harness, 28 nets unrouted by hand (one trunk among them), same base: the session held 83,170 nets as 1,140,206 fixed shapes
(1,016,944 before patches were read as well; the path iterator passes them over), routed the 28 in 46 s with one Metal2
spacing violation left between a routed net and a held one; freeing the pair and routing again left none. The extraction
open check (``flow/eco_opens.tcl``) found no open net in the result, the rerouted trunk included. ``make eco-wiring-test``
on that wiring: the copy passes, and with one coordinate moved by one unit it stops on FLW-0949.

ECO pass 1, repair routing (103 cells new or resized, 193 nets without wires):

.. code-block:: text

   run  held nets freed                           iterations   violations after attempt 1, 2, 3, ...   nets routed
   A    none                                      20           91 at the 11th iteration, then stopped  197
   B    over new or moved cells, then the named   20           49, 7, 3 (then stopped)                 437, 82, ...
   C    as B, and within 2 um of each violation   6            51, 43 (then stopped)                   437, 575
   D    as B, and within 1 um on Metal1 to Metal3 6            51, 14, 15, 10, 9                       437, 253, 88, 88, 48

Run A showed the need to free held nets over the new cells (62 Metal2 shorts where held wires covered their pins); run B was
stopped by an edit of its own script during attempt 3, with 3 violations left for twenty iterations; run C freed so many
nets that it did no better. In every run an attempt took 5 to 25 minutes, most of it in router iterations past the sixth,
which cleared few violations (B: 57 after six, 49 after twenty). The leftovers are Metal2 spacing violations in boxes of
about 0.2 um, most between x = 2,217 and 2,256 um, several at the same spot from one attempt and run to the next (for example
between ``_026934_`` and ``u_cfg.head[0]`` at 2,239.4 um, 236.4 um). Their cause was not found.

In run D the first round found 20 antenna nets, 6 cells beside padded cells and no open net (the extraction
open check and the SPEF resistor check both read the copied wiring); its routing left 6 violations after one attempt. The run
was stopped there to free the cores for the full run of commit 03204d6, which routes with named nets freed at six
iterations, and a last attempt at twenty with the nets within 1 um of each violation freed.
