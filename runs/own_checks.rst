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
     - 10.49% flat (9.3 mW idle, 88.6 mW workload) (12.4), with the banks'
       clocks estimated from the root gates' enables; 10.71% with the traced
       gates on the layouts of 75da34e (see below)
     - 15%
     - pass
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

Idle power with the banks' clocks gated
---------------------------------------

These figures come from ``make measure-idle-power`` with the scripts of
commit 665ff7f, with ``MEASURE_BANK``, ``MEASURE_SLICE`` and
``MEASURE_BANK_VIEWS`` set to the final layouts and views built from commit
75da34e. The traces are the idle run (3,000 cycles from 373 ns, after the
sweep) and the workload run (4,000 cycles from 8,432 ns) of the same RTL.
Power is at SS in the func mode, on the flat slice with each bank's own
netlist and parasitics.

The earlier flat figure of 10.49% was recorded as the top's cells alone, but
that session already held the banks' cells. In it the timer derived each
bank's clock from its root gate's enable duty, which gave about 1.99
transitions a cycle at full load where the trace has 1.82 to 1.93, and about
0.0002 in idle. The bank-alone figure of 60% came from sessions in which the bank's
clock port is a clock, and the timer gives a clock's port the clock's own
activity whatever the trace says, so those banks always ran.

The root gates' outputs now take their traced toggle counts, and one session
sums the top and each bank from their leaf cells. It reads back the clock
activity at each bank's ``clk`` pin and at every register and SRAM clock pin
behind it, and the check compares them with the bank's own ``clk`` net in
the trace. In idle every bank reads 0 at its entry and at all 8,773 clock
pins::

  clock u_bank0 entry 0.000000 registers 8773 largest 0.000000 mean 0.000000
  clock u_bank0 entry 1.921252 registers 8773 largest 1.921252 mean 0.290223
  PASS llc_slice idle standard-cell power: 9.295 mW against 86.780 mW at full load, 10.71% (limit 15%)

.. list-table::
   :header-rows: 1

   * - Level
     - Idle (mW)
     - Idle leakage (mW)
     - Full load (mW)
     - Idle over own full load
     - Share of the slice figure
   * - Top
     - 6.341
     - 3.269
     - 32.624
     - 19.44%
     - 7.31%
   * - ``u_bank0``
     - 0.369
     - 0.369
     - 7.009
     - 5.27%
     - 0.43%
   * - ``u_bank1``
     - 0.369
     - 0.369
     - 6.646
     - 5.56%
     - 0.43%
   * - ``u_bank2``
     - 0.369
     - 0.369
     - 6.568
     - 5.62%
     - 0.43%
   * - ``u_bank3``
     - 0.369
     - 0.369
     - 7.030
     - 5.25%
     - 0.43%
   * - ``u_bank4``
     - 0.369
     - 0.369
     - 6.815
     - 5.42%
     - 0.43%
   * - ``u_bank5``
     - 0.369
     - 0.369
     - 6.404
     - 5.77%
     - 0.43%
   * - ``u_bank6``
     - 0.369
     - 0.369
     - 6.783
     - 5.44%
     - 0.43%
   * - ``u_bank7``
     - 0.369
     - 0.369
     - 6.901
     - 5.35%
     - 0.43%
   * - Slice
     - 9.295
     - 6.223
     - 86.780
     - 10.71%
     - 10.71%

An idle bank costs its leakage alone. Beside its leakage, the top's idle
power is the clock that keeps running in the top, through its tree, the root
gates and the registers that no gate stops (0.095 transitions a cycle on
average over its register clock pins).

.. list-table::
   :header-rows: 1

   * - Session
     - Idle (mW)
     - Full load (mW)
     - Figure
   * - Flat, gated clocks from the enables (75da34e scripts)
     - 9.298
     - 88.606
     - 10.49%
   * - Flat, gated clocks from the trace (665ff7f)
     - 9.295
     - 86.780
     - 10.71%

The check was seen to fail twice on bad inputs. With the ``u_bank3`` scope
cut out of a copy of the idle trace, the target stopped with
``FAIL u_bank3 has no idle activity: no net under power_trace.bench.dut.u_bank3
in the trace`` and exit 2. The slice still read 10.71% there, because the
bank's registers fell back to the timer's propagated activity, so only the
scope check showed the gap. With root gate 5's ``GCLK`` set to 2 transitions
a cycle in a copy of the idle activity, run through ``power.tcl`` and
``idle_power.py`` by hand, the check gave ``FAIL u_bank5 clock entry reads
2.0000 transitions a cycle in idle, the trace has 0.0000``, and
bank 5 alone drew 4.216 mW, which took the slice to 15.15%.

The SRAMs' power is left out, as the target asks for standard cells, and
their views are typical only. The gates that synthesis inferred inside the
banks are not traced, so at full load the timer derives their outputs from
the bank clock and the enable duty. A net that is high when the trace starts
counts one toggle there. Only SS, one idle window and one workload window
were run. From an empty build folder the traced bench took 39 minutes to
compile and run on the shared machine, nearly all of it compiling, and the
activity and power steps took 58 seconds in 2.5 GB.
