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
     - every clock network pin at SS, layouts of 75da34e: 102.7 ps in the
       bank (10 pins over), 102.7 ps flat (81 over); see below. The register
       and SRAM clock pins alone reach 57.6 ps and 60.5 ps, as before
     - 70 ps
     - fail
   * - ``measure-slvt-LEVEL``
     - 5.66% of the bank's cells, 6.90% flat (8.68, 9.75)
     - 28%
     - pass
   * - ``measure-hold-buffers-LEVEL``
     - 5.51% of the bank's cell area, 6.27% flat (6.82, 7.09)
     - 10%
     - pass
   * - ``measure-utilization-llc_bank``
     - 52.43% placed, before the clock tree, layouts of 75da34e; 57.68%
       routed, reported; see below
     - 53% +/- 2
     - pass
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

Clock network transition and placed utilization
-----------------------------------------------

The two targets were changed in c54f49a and run on the layouts built from
75da34e, with ``MEASURE_BANK``, ``MEASURE_SLICE``, ``MEASURE_BANK_VIEWS``,
``MEASURE_BANK_PLACE`` and ``MEASURE_BANK_ECO`` set to those layouts.

The clock transition check used to read only the register and SRAM clock
pins, so it passed at 57.6 ps while the bank's routed repair reported tree
pins up to 102.7 ps. It now walks each clock from its port through every
buffer, inverter and clock gate to the sinks and judges every pin on the
way, in one router session per view and corner. The walk found exactly the
clock nets that the timer counts (2,686 in the bank, 23,714 flat), and no
clock driver lacks parasitics. A first version stopped at the banks'
hierarchical pins and found 2,234 flat nets, which that comparison failed.

.. list-table::
   :header-rows: 1

   * - Session
     - Pins
     - Worst pin
     - Over 70 ps
     - Time
   * - bank at SS
     - 14,146
     - 102.7 ps at ``clkbuf_sram_16/A``
     - 10
     - 4 s
   * - flat slice at SS
     - 139,368
     - 102.7 ps at ``u_bank0/clkbuf_sram_16/A``
     - 81
     - 39 s
   * - bank at FF (noted)
     - 14,146
     - 96.5 ps at ``clkbuf_sram_16/A``
     - 8
     - 3 s
   * - flat slice at FF (noted)
     - 139,368
     - 96.5 ps at ``u_bank0/clkbuf_sram_16/A``
     - 64
     - 40 s

Every pin over the limit is a buffer input. In the bank, seven are the
inputs of the SRAM clock buffers that the clock tree step adds, each fed
from a tree net 79 to 98 um away, so that the wire alone takes the driver's
47 ps to 102.7 ps at ``clkbuf_sram_16/A`` and ``clkbuf_sram_17/A`` (the rank
SRAM's two clocks, 98 um from ``clknet_leaf_3_clk``). The other three are
the leaf buffers ``clkbuf_leaf_0_clk`` to ``clkbuf_leaf_2_clk`` on
``clknet_4_0__f_clk`` at 76.8 to 78.0 ps. The flat slice has these ten in
every bank and one top pin, ``clkbuf_leaf_0__027263_/A`` at 76.2 ps. Clock
gate inputs reach 65.7 ps, register clock pins 57.6 ps in the bank and
60.5 ps flat, and SRAM clock pins 28.4 ps. The failing run printed::

    llc_bank clk 6 196 7
         102.7 ps  clkbuf_sram_16/A (buffer BUFx12f_ASAP7_75t_L) on clknet_leaf_3_clk
         102.7 ps  clkbuf_sram_17/A (buffer BUFx12f_ASAP7_75t_L) on clknet_leaf_3_clk
          85.9 ps  clkbuf_sram_14/A (buffer BUFx12f_ASAP7_75t_L) on clknet_leaf_3_clk
    FAIL llc_bank clock network transition at SS: worst 102.7 ps at clkbuf_sram_16/A, 10 of 14146 pins over 70 ps
    FAIL llc_slice_flat clock network transition at SS: worst 102.7 ps at u_bank0/clkbuf_sram_16/A, 81 of 139368 pins over 70 ps

The utilization target used to judge the routed layout against the
floorplan's 53%. It now judges the placed and repaired layout
(``3_place.odb``) with the floorplan check's denominator, the die less the
SRAMs (12,628 um2), and reports what each later stage added. The floorplan
check gives 52.8% at global placement on the same build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Utilization
     - Added by
   * - placed (judged)
     - 6,620.9
     - 52.43%
     -
   * - clock tree with its repair
     - 7,010.3
     - 55.51%
     - tree cells 164.3, hold buffers 226.7, other new cells 126.6, resizing
       71.0, less 199.2 removed
   * - global route with its repair
     - 7,283.5
     - 57.68%
     - hold buffers 155.4, other new cells 36.3, resizing 105.4, less 23.8
       removed
   * - routed, repair round 1, round 2
     - 7,283.8
     - 57.68%
     - one slew buffer and four resized cells in round 1 (0.3 um2)

You can see the utilization check fail with
``make measure-utilization-llc_bank UTILIZATION_TARGET_PCT=57``, which
printed ``FAIL llc_bank utilization placed: 52.43% ... target 57% +/- 2``,
and on a copy of the placed DEF with 6,000 buffers copied into it, which
gave ``FAIL llc_bank utilization placed: 56.91%``. A missing stage database
fails the target before any figure is printed.

Not run here: the other own checks on these layouts, and a repair of the
eleven clock pins, which belongs to the clock tree step.
