status-bench-2: each status packet judged on its own counts
===========================================================

The event counters (framing errors, configuration errors, no-signal blocks) report the events since the previous status
packet. Until now the bench summed each counter over the packets since the core reset and held the sum to bounds that
ran from the read to the next drain. The bounds were exact only at some reads, so a double count in one packet and a
lost event in a later packet of the same stretch gave the right sum and passed (status-bench-1, weaknesses).

What changed
------------

``tests/gen_cases.py`` now gives each packet a window for its own framing and configuration count. An error belongs to a
packet when it is counted after the previous packet was sampled and before this packet's read, or before a settle point
that the packet started after. A packet counts as sampled at a drain, or at a settle with no decision since the last
drain, since then nothing can hold it back. Any other error may meet the sampling edge. The generator allows at most one
such error in a packet, and only when that packet has no error of its own and the packet before has none on its edge.
Every other packet gets an exact count. A case that breaks these rules stops the generator. Two hand-made cases, each
with an error of the first read's own and one or two errors between two back-to-back reads, gave ``an error on a
sampling edge is not isolated``.

``tb/amc_tb.sv`` checks each packet against its window. When a packet leaves its edge error unreported, the next packet
owes it, and that packet's window is exact. A double count or a lost error therefore fails in the packet where it
happens. The no-signal count is still held exactly to the no-signal decisions seen on the port since the previous
packet, and the case's no-signal window is now per packet too. A saturated count (0xFFFF) still needs an exact window.

The cases were regenerated. Windows changed in ``counter_wrap``, ``decision_wrap``, ``errors``, ``nosig_saturation``,
``ordering``, ``reset_eq``, ``resets`` and ``status_counters``, and the stimulus changed only in ``status_counters``. In
the sweep of ``status_counters``, read A (parked on the held port) is now exact at 0 and read B may report the swept
error or leave it to the next read A. In this run B reported it at 9 of the 25 points for each kind of error, and the
next read at the other 16, so the sweep still crosses the edge both ways. We also added a stretch between two drains
with four reads and one error of each kind in its own packet, clear of every edge: a block without tlast on its
2,048th symbol, a block cut by a status read's tuser beat, a block with an early tlast, a lone tlast on a header and
malformed configuration packets.

The mutant
----------

``tests/mutant_cancel.py`` copies ``rtl/`` to a scratch folder and moves one line in the copy of ``amc_parser.sv``. The
framing flag of a block cut by a tuser beat (state BLOCK) goes to the tlast exit of state BLOCK_DISCARD. A block cut by a
tuser beat is then never counted, and a block without tlast on its 2,048th symbol is counted twice when its discard
ends on tlast. The script builds the bench with Verilator (``--binary --timing``, the SRAM models from ``$PDK_ROOT``,
a clock gate model) for the clean and the mutated copy. The script requires ``BENCH FAIL`` on the mutant and ``BENCH
PASS`` on the clean copy, and exits non-zero when a tool, a model, the text to mutate or a verdict line is missing.

.. list-table::
   :header-rows: 1

   * - Bench and cases
     - Clean RTL
     - Mutant
   * - sum check, previous cases (all twelve runs)
     - 12 pass
     - 12 pass
   * - sum check, previous generator with the new stretch added
     - status_counters, errors pass
     - status_counters, errors pass
   * - per-packet check, new cases (all twelve runs)
     - 12 pass
     - status_counters fails, 11 pass

With the previous cases the mutant's two errors sit in one packet of ``errors``, where no count can see them. With the new
stretch and the sum check, the double count in read 35 and the lost error in read 36 cancel at read 36. The
per-packet check reports both:

.. code-block:: text

   ERROR 283434.820 ns: status 15: framing errors 2, expected 1
   ERROR 291625.420 ns: status 16: framing errors 0, expected 1

``python3 tests/mutant_cancel.py /var/cache/amc/bench13/new_check --test status_counters`` exits 0 on the current tree.
The script also exited non-zero when verilator was missing from ``PATH`` and when the text to mutate was changed. With
Debian's Verilator 5.032 (``/usr/bin``) in place of 5.046 the clean copy fails the bench at its first decision, so the
script must run with the Verilator that the sign-off command uses.

Sign-off runs
-------------

``signoff run signoff/amc.toml --only lock,design,bench -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 23 s
   SIGNOFF PARTIAL amc (not signed off): 3 passed; not run: coverage, mutants, ...

``signoff run signoff/amc.toml --only coverage,mutants -j 4``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 226 s
           note: survivor 4 (all): rtl/amc_prune.sv:211: u_prune.state[1] stuck at 0 in 'state == CUMULANT', ...
           note: survivor 7 (all): rtl/amc_buffer.sv:128: u_buf.sym_count[1] stuck at 1 in 'write_sram == 2'(i)', ...

.. list-table::
   :header-rows: 1

   * - Figure
     - status-bench-1
     - status-bench-2
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.08%
     - 99.08% (1,397 of 1,410)
   * - branches covered
     - 96.33%
     - 96.33% (498 of 517)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - Verilator time of the twelve runs
     - 11 s
     - 17.1 s

The two survivors are the ones already proved equivalent with ``scripts/prove_mutant.py``, so no test was added. The
twelve runs took 17.1 s of Verilator time in the sign-off run, and run one after another the previous bench took 16.2 to
16.5 s and the new one 16.8 to 18.1 s on this machine. Most of the rise from 11 s is the machine, and the new stretch adds
37 us of simulated time. ``seconds`` in ``design.json`` is now 17.

``python3 model/amc_model.py --selftest`` gives 44 passed, 0 failed, and ``python3 tests/gen_cases.py --check`` gives 56
passed, 0 failed.

Not run
-------

- The long cases ``decision_wrap`` and ``nosig_saturation`` have new windows and were not run on the new bench. The
  model's own packet counts lie within every window of every case, including these two.
- gatesim was not run.
- The survivors were not proved again. They are the same two mutants as before, on unchanged RTL.
