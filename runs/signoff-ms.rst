signoff-ms: a bench case for the surviving moment-unit mutant
==============================================================

The mutant check of signoff-2 left mutant 18 alive: bit 5 of one carry term in the squarer that forms a² in the moment unit
(``rtl/amc_moments.sv``, ``u_mom.a_square_carry``) inverted. Rebuilt in Python, the mutated squarer gives a² either exact or
exactly 64 too high, the latter whenever bit 5 of a² is set. The fourth-order terms are rounded down at 2^16 a symbol before
they are summed, so on random blocks the error reaches a reported cumulant about once in 2,048 blocks, and no existing case
showed it.

The new case ``moment_steps`` (``tests/gen_cases.py``) sends six blocks of 16-, 64- and 256-QAM just above the no-signal
floor, with the header's ``v`` chosen so that one unit of M40 or M42 moves C40n or C42n. In each block eight symbols are
moved by at most 20 LSB so that a fourth-order term lies within 32 of a multiple of 2^16, and two more bring both sums to
the edge of a step. The generator asserts that a unit more in either sum changes the cumulant, and it was seen to stop on a
block with one symbol moved 7 LSB off its place.

On a hand-mutated copy of the RTL the case failed with six differing beats, as the model predicted:

.. code-block:: text

   decision 0 beat 2: expected 00002c00f51ef464, got 00002c00f51ff465

The sign-off command's bench and mutant checks were then run alone on the RTL with the case listed in ``design.json``
(``signoff run signoff/amc.toml --only bench,mutants -j 3 --out build/signoff-ms``):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 234 s
         note: survivor 4 (all): rtl/amc_prune.sv:211: u_prune.state[1] stuck at 0 ...
         note: survivor 7 (all): rtl/amc_buffer.sv:128: u_buf.sym_count[1] stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-ms
   * - mutants caught, all
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - bench items
     - 13 of 13
     - 14 of 14

Survivors 4 and 7 are proved equivalent on their units by ``make prove-mutants``. The case checks cumulant precision only,
and all six of its blocks are classified as 16-QAM.
