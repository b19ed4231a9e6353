Own checks of the routed levels
===============================

These are the project's checks of what the sign-off command does not measure,
run on the layouts of commit bf44a37 (bank of 23db472, unchanged since) with
the targets of ``scripts/measure/README.rst`` and ``tb/scan/README.rst``, by
``make signoff-own`` and, for the targets after the first failure,
``make -k``. Each target was seen to fail once on a bad input or a limit set
below its figure. The layouts of ac8b3ec gave the figures in brackets.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Verdict
   * - ``measure-skew-llc_bank``
     - 77.1 ps at SS, 59.9 ps at FF over 8,752 registers (80.8, 47.9)
     - 100 ps
     - pass
   * - ``measure-skew-llc_slice``
     - top alone 71.7 ps at SS (60.0); flat over 91,703 registers 111.3 ps
       at SS (86.4), 87.1 ps at FF (53.9)
     - 100 ps
     - fail at SS, flat
   * - SRAM clock arrival, from the skew targets
     - bank at SS: 19.9 ps early on average, 32.9 ps early to 12.0 ps late
       (14.4, 46.6 early to 18.1 late)
     - about 30 ps early (plan)
     - open
   * - ``measure-clock-transition``
     - both constraint files set 70 ps on the clock paths; largest clock pin
       slew 57.6 ps in the bank, 60.5 ps flat, at SS (67.3)
     - 70 ps
     - pass
   * - ``measure-slvt-LEVEL``
     - 5.66% of the bank's cells, 6.90% flat (8.68, 9.75)
     - 28%
     - pass
   * - ``measure-hold-buffers-LEVEL``
     - 5.51% of the bank's cell area, 6.27% flat (6.82, 7.09)
     - 10%
     - pass
   * - ``measure-utilization-llc_bank``
     - 57.68% routed (7,284 um2 of cells outside the SRAMs) (58.45); 52.8% at
       global placement by the floorplan check
     - 53% +/- 2
     - fail
   * - ``measure-idle-power``
     - 10.49% for the top's own cells (9.3 mW idle, 88.6 mW workload) (12.4);
       each bank alone 60.0% with its clock port running in both runs
     - 15%
     - open
   * - ``flat-timing``
     - setup met in both modes at SS and FF (worst +45.8 ps); hold -25.6 ps
       at SS (TNS -3.82 ns) and -16.6 ps at FF (-28.5, -3.5)
     - 0 ps
     - fail
   * - ``scan-sim-llc_bank``
     - 2 chains of 4,376 stages, every stage in order, every output bit
     - pass or fail
     - pass
   * - ``scan-sim-llc_slice``
     - 4 chains (21,687, 55, 35,008 and 35,008 stages, the last two through
       the banks), 550 s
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
hold at those inputs misses by 2.3 ps at ten endpoints (slice run 4). The
flat run also found 256 drivers without parasitics. The flat skew at SS is
the spread from the banks' earliest registers (581 ps) to the top's latest
(693 ps, the response merge's output registers), where the top alone spreads
by 72 ps. The later layouts of 5138deb, with more hold margin in the slice's
routed repair, have not been measured by these targets.

The idle figure covers the top's cells alone. In idle the top's root gates
stop each bank's clock, but the bank's power was taken from the bank on its
own, whose clock port runs, so the slice-wide figure is still to be measured
with the gates closed.
