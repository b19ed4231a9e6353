Own checks of the routed levels
===============================

These are the project's checks of what the sign-off command does not measure,
run on the layouts of commit ac8b3ec with the targets of
``scripts/measure/README.rst`` and ``tb/scan/README.rst``. Each target was
seen to fail once on a bad input or a limit set below its figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Verdict
   * - ``measure-skew-llc_bank``
     - 80.8 ps at SS, 47.9 ps at FF over 8,752 registers
     - 100 ps
     - pass
   * - ``measure-skew-llc_slice``
     - top alone 60.0 ps at SS; flat over 91,703 registers 86.4 ps at SS,
       53.9 ps at FF
     - 100 ps
     - pass
   * - SRAM clock arrival, from the skew targets
     - bank at SS: 14.4 ps early on average, 46.6 ps early to 18.1 ps late
     - about 30 ps early (plan)
     - open
   * - ``measure-clock-transition``
     - both constraint files set 70 ps on the clock paths; largest clock pin
       slew 67.3 ps at SS
     - 70 ps
     - pass
   * - ``measure-slvt-LEVEL``
     - 8.68% of the bank's cells, 9.75% flat
     - 28%
     - pass
   * - ``measure-hold-buffers-LEVEL``
     - 6.82% of the bank's cell area, 7.09% flat
     - 10%
     - pass
   * - ``measure-utilization-llc_bank``
     - 58.45% routed (7,381 um2 of cells outside the SRAMs); 52.8% at global
       placement by the floorplan check
     - 53% +/- 2
     - fail
   * - ``measure-idle-power``
     - 12.4% for the top's own cells (11.4 mW idle, 91.8 mW workload); each
       bank alone 59.4% with its clock port running in both runs
     - 15%
     - open
   * - ``flat-timing``
     - setup met in both modes at SS and FF (worst +54.7 ps); hold -28.5 ps
       at SS (TNS -0.90 ns) and -3.5 ps at FF
     - 0 ps
     - fail
   * - ``scan-sim-llc_bank``
     - 2 chains of 4,376 stages, every stage in order, every output bit
     - pass or fail
     - pass
   * - ``scan-sim-llc_slice``
     - 4 chains (20,495, 55, 35,008 and 35,008 stages, the last two through
       the banks), 373 s
     - pass or fail
     - pass
   * - ``reset-sim-LEVEL``
     - no control output unknown after reset; ``core_rsp_error`` and
       ``mem_wb_last`` stay unknown until the first beat, as the interface
       allows
     - pass or fail
     - pass

The flat hold misses are at the top's input registers behind
``mem_fill_data`` and ``core_wd_data``. Flat, the mean clock arrival that the
port budgets count from is taken over the banks' registers too, so the
inputs' minimum delay of 0 lands earlier than in the slice's own run, where
hold at those inputs misses by 2.6 ps at two endpoints. The flat run also
found 258 drivers without parasitics.

The idle figure covers the top's cells alone. In idle the top's root gates
stop each bank's clock, but the bank's power was taken from the bank on its
own, whose clock port runs, so the slice-wide figure is still to be measured
with the gates closed.
