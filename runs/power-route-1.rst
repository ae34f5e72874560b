power-route-1: busy and idle power by group on route-1
======================================================

Database of run route-1 (commit 804f2ab, base flow, ``6_final.odb`` with sha256 ``fddf5406a2dd``). We ran
``scripts/power_report.py`` on the two power-only sign-off runs made on that database earlier, ``amc_busy_base``
(``signoff/amc.toml``, busy window) and ``amc_idle_base`` (``signoff/amc_idle.toml``, idle window). We then ran
``make power-reports NUM_CORES=2`` with ``mk/power.mk``, which made two fresh power-only runs (``power_busy`` and
``power_idle``, 213 s and 212 s in the power check, 7 min in all). Both runs passed, and every figure of the fresh pair
equals the earlier pair. The full sign-off folder ``build/signoff/amc`` was not used. It holds an unfinished run on the
ECO database with no ``report.json``.

Both windows come from the same workload run (``test=workload``, mode ``func``, ``core_clk`` at 7.3 ns and ``eq_clk`` at
8.928 ns), with 100% of 260,364 pins annotated:

.. code-block:: text

   window     42747 to 115992 ns of 208593 ns (73245 ns), 6317.54 nJ
   window     187593 to 208593 ns of 208593 ns (21000 ns), 237.10 nJ
   note: activity comes from a run without cell delays, so glitch power is left out
   idle over busy standard-cell power: 11.2894 / 84.9064 mW = 13.30 % (target 15 %, met)

Split
-----

The groups are the power check's own figures in ``report.json`` (``clock_``, ``sequential_``, ``combinational_``,
``macro_`` and ``pad_power_mw``), and the script fails unless they add up to ``power_mw``. The tool does not give leakage
and dynamic power per group. The script therefore sums the check's per-instance table (``power/instances.tsv``) into
standard cells and SRAM macros, and takes the SRAM cell names from the macro Liberty files of the same run. These sums
must agree with ``power_mw`` and ``macro_power_mw`` within 0.1%, and on route-1 they agree to 1 nW. The sequential group
equals the sum over the 7,833 scan flops in both windows. We have not established which cells the tool counts as clock.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Busy
     - Idle
   * - clock
     - 33.0624 (38.3%)
     - 8.8654 (78.5%)
   * - sequential
     - 32.9175 (38.2%)
     - 2.4152 (21.4%)
   * - combinational
     - 18.9265 (21.9%)
     - 0.0088 (0.1%)
   * - macro (9 SRAMs)
     - 1.3458 (1.6%)
     - 0.0013
   * - pad
     - 0
     - 0
   * - total
     - 86.2522
     - 11.2907

.. list-table:: Internal, switching and leakage power by class (mW)
   :header-rows: 1

   * - Class, window
     - Internal
     - Switching
     - Leakage
     - Total
   * - standard cells, busy
     - 59.2484
     - 25.6403
     - 0.01774
     - 84.9064
   * - SRAM macros, busy
     - 1.2868
     - 0.0578
     - 0.00129
     - 1.3458
   * - standard cells, idle
     - 8.5286
     - 2.7430
     - 0.01783
     - 11.2894
   * - SRAM macros, idle
     - 0
     - 0
     - 0.00129
     - 0.0013

Standard-cell idle power is 13.3% of the busy figure, so the 15% target is met with 1.45 mW to spare. Most of the idle
power is the clock group (8.87 mW) and the flops (2.42 mW), while the logic behind them is quiet.

The SRAM figures rest on the kit's Liberty models at the typical corner only (``RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C``
and ``RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C``). The power run reads copies of them whose only changes are the unit
of one ``max_capacitance`` and one ``timing_type``. The standard cells are taken from the typical library as well. In the
idle window the SRAMs show leakage alone (1.29 uW for all nine), with no internal or switching power.

Not measured
------------

- Power at the slow and fast corners, because the power check runs at ``typ_1p20V_25C`` only.
- Glitch power, because the activity comes from a simulation without cell delays.
- Workloads other than ``test=workload``, and windows other than the two above.
- The SRAM models' power against any reference, and the tool's assignment of cells to the clock group.
- The ECO database, which is not adopted (run eco-1).

The script was seen to fail with exit code 1 on damaged copies of the idle run: a missing ``instances.tsv``, a value
that does not parse, a line with five fields, a truncated table, two SRAM lines removed, a missing ``macro_power_mw``,
a missing window note, no macro Liberty, a cut ``report.json`` and a database of another name or digest.
