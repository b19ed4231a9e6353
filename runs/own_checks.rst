Own checks of the routed levels
===============================

These are the project's checks of what the sign-off command does not measure,
run on the layouts built with the layout scripts of commit ca98522, with the
targets of ``scripts/measure/README.rst`` and ``tb/scan/README.rst``, each
with ``MEASURE_*`` and ``SIM_*`` pointing at those layouts. Each target was
seen to fail once on a bad input or a limit set below its figure. The
layouts of bf44a37, with the checks of that time, gave the figures in
brackets.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Verdict
   * - ``measure-skew-llc_bank``
     - 48.5 ps at SS, 35.8 ps at FF over 8,752 registers (77.1, 59.9)
     - 100 ps
     - pass
   * - ``measure-skew-llc_slice``
     - top alone 79.8 ps at SS, 44.4 ps at FF (71.7); flat over 91,703
       registers 79.8 ps at SS, 51.4 ps at FF (111.3, 87.1)
     - 100 ps
     - pass
   * - SRAM clock arrival, from the skew targets
     - bank at SS: 17.0 ps early to 14.1 ps late, 6.0 ps early on average;
       at FF 7.6 ps early to 16.3 ps late (19.9 early on average)
     - as built, given in the specification
     - reported
   * - ``measure-clock-transition``
     - every clock network pin at SS: 68.2 ps at ``clkbuf_sram_feed_2/A``
       in the bank, 0 of 14,876 pins over; flat 68.2 ps, 0 of 145,346 over
       (layouts of 75da34e: 102.7 ps, 10 and 81 pins over)
     - 70 ps
     - pass
   * - ``measure-slvt-LEVEL``
     - 8.09% of the bank's cells, 9.35% flat (5.66, 6.90)
     - 28%
     - pass
   * - ``measure-hold-buffers-LEVEL``
     - 5.78% of the bank's cell area, 6.46% flat (5.51, 6.27)
     - 10%
     - pass
   * - ``measure-utilization-llc_bank``
     - 52.43% placed, before the clock tree; 57.98% routed, reported
     - 53% +/- 2
     - pass
   * - ``measure-idle-power``
     - 12.13% at SS (10.957 mW idle, 90.351 mW at full load) with every
       bank's clock from the idle trace; top 7.53 points, each bank 0.57
       (10.49% with the banks' clocks estimated)
     - 15%
     - pass
   * - ``flat-timing``
     - setup +31.2 ps, hold +6.3 ps at SS and +5.8 ps at FF, both modes; no
       driver with a load lacks parasitics (hold -25.6 ps at SS, -16.6 ps at
       FF)
     - 0 ps
     - pass
   * - ``scan-sim-llc_bank``
     - 2 chains of 4,376 stages, every stage in order, every output bit
     - pass or fail
     - pass
   * - ``scan-sim-llc_slice``
     - 4 chains (21,687, 55, 35,008 and 35,008 stages, the last two through
       the banks)
     - pass or fail
     - pass
   * - ``reset-sim-LEVEL``
     - no control output unknown after reset; ``core_rsp_error`` and
       ``mem_wb_last`` stay unknown until the first beat, as the interface
       allows
     - pass or fail
     - pass

The causes and fixes of the changes since bf44a37 are in ``closure.rst``.
The paragraphs below describe the earlier layouts.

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

Release 1.0
-----------

``make signoff``, started at commit 4705171 on the layouts that make built
from an empty build folder at commit 9a0ba03, ran every own check of both
revisions beside the sign-off runs (``make signoff-own``, ``make
signoff-own-revb``, ``make eco-count`` and the equivalence of each
Revision B netlist with Revision A's). All passed in 27 minutes, with the
figures above and in ``own_checks_revb.rst`` to the last digit: skew
48.5/35.8 ps in the bank and 79.8/51.4 ps flat, SLVT 8.09% and 9.35%, hold
buffers 5.78% and 6.46%, placed utilization 52.43%, idle power 12.13%, flat
setup +31.2 ps and hold +6.3/+5.8 ps, and every scan chain and reset check;
in Revision B, flat setup +30.2 ps and hold +7.8/+4.4 ps with 10 ps of
uncertainty, idle power 12.11%, and the change counts of 19 and 303
instances. The pass lines are in ``own_checks_release.txt``.

Layouts of commit b31c4fe
-------------------------

After the slice was laid out again for its occupancy counters and its reset
bound, ``make signoff-own``, ``make signoff-own-revb``, ``make eco-count``
and ``make equiv-revb-LEVEL`` ran one after another on the layouts that make
built at commit b31c4fe, beside the sign-off runs. The bank's figures equal
those of release 1.0. The lines are in ``own_checks_b31c4fe.txt``.

.. list-table:: Own checks of both revisions
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Skew at SS and FF, bank
     - 48.5 and 35.8 ps
     - 48.4 and 35.8 ps
   * - Skew at SS and FF, top alone and flat
     - 57.1 and 35.2 ps; 68.5 and 53.5 ps
     - 57.3 and 35.3 ps; 68.8 and 53.8 ps
   * - Clock network transition, worst at SS (70 ps)
     - 68.2 ps, a bank's SRAM feed buffer, no pin over
     - **fails**: 70.4 ps at ``clkbuf_leaf_2__027377_/A``, 1 of 145,756
       pins over
   * - SLVT share, bank and slice (28%)
     - 8.09% and 8.95%
     - 8.14% and 9.02%
   * - Hold buffers over cell area, bank and slice (10%)
     - 5.78% and 6.28%
     - 5.79% and 6.32%
   * - Idle standard-cell power over full load (15%)
     - 11.70% (10.444 of 89.295 mW)
     - 11.68% (10.464 of 89.559 mW)
   * - Flat setup and hold, func at SS and FF
     - +21.7 ps; +12.7 ps at SS, +6.6 ps at FF
     - +22.5 ps; +8.0 ps at SS, +4.3 ps at FF (10 ps of uncertainty)
   * - Scan shift and reset simulations of the routed netlists
     - pass
     - pass
   * - Change count, added and moved (3%)
     - n/a
     - bank 19 of 54,774; slice 492 of 114,721 (0.43%)
   * - Equivalence with Revision A
     - n/a
     - proved at both levels

The one miss is the clock pin of Revision B. No clock cell moved or changed
size, but the repair's incremental route rerouted the net that feeds it,
``clknet_0__027377_``, from 204.9 um to 205.6 um, and the pin's transition
rose past 70 ps in the flow's extraction. The repair holds the clock network
against resizing, not its wires. Sign-off's partial run 7 read no slew
violation on that pin, and its clocks check has not run on this layout.
The pin stands as an own row in ``signoff/pending``. Placed utilization of
the bank (52.43%) was measured only for Revision A, as before.

Revision B of commit 9ac6420
----------------------------

The slice's Revision B repair was changed to swap drivers to SLVT in place
before any resize (``revb.rst``, section Threshold swaps first), and make
built both levels' Revision B again at commit 9ac6420; the bank's database
came out unchanged. ``make signoff-own-revb``, ``make eco-count`` and ``make
equiv-revb-LEVEL`` then ran one after another beside the bank's Revision B
sign-off run. Revision A did not change, so its column above stands. The
lines are in ``own_checks_9ac6420.txt``.

.. list-table:: Own checks of Revision B, layouts of commit 9ac6420
   :header-rows: 1

   * - Check
     - Revision B
   * - Skew at SS and FF, bank
     - 48.4 and 35.8 ps
   * - Skew at SS and FF, top alone and flat
     - 57.2 and 35.3 ps; 68.5 and 53.5 ps
   * - Clock network transition, worst at SS (70 ps)
     - **fails**: 73.7 ps at ``clkbuf_leaf_2__027377_/A``, 1 of 145,756
       pins over
   * - SLVT share, bank and slice (28%)
     - 8.14% and 9.13%
   * - Hold buffers over cell area, bank and slice (10%)
     - 5.79% and 6.30%
   * - Idle standard-cell power over full load (15%)
     - 11.86% (10.616 of 89.519 mW)
   * - Flat setup and hold, func at SS and FF
     - +29.5 ps; +6.9 ps at SS, +4.4 ps at FF (10 ps of uncertainty)
   * - Scan shift and reset simulations of the routed netlists
     - pass
   * - Change count, added and moved (3%)
     - bank 19 of 54,774; slice 171 of 114,721 (0.15%)
   * - Equivalence with Revision A
     - proved at both levels

The one miss is still the clock pin, now at 73.7 ps. No clock cell moved or
changed, but its net ``clknet_0__027377_`` was routed again beside the
repair's nets (204.9 um in Revision A, 205.2 um after) and carries 31.8 fF
of wire capacitance, against 31.1 fF in the repair of commit b31c4fe. The
repair holds the clock network against resizing, not its wires. The pin
stands as an own row in ``signoff/pending``.

Revision B of commit 160dc04
----------------------------

The Revision B repair now holds the clock network's wires and keeps the
free tracks beside them (``revb.rst``, section Clock wires held), and make
built both levels' Revision B again at commit 160dc04. ``make
signoff-own-revb`` (with its new first check, ``measure-clock-routes``),
``make eco-count`` and ``make equiv-revb-LEVEL`` then ran one after another
beside the bank's Revision B sign-off run 6, in 14 minutes. Revision A did
not change, so its column above stands. The lines are in
``own_checks_160dc04.txt``.

.. list-table:: Own checks of Revision B, layouts of commit 160dc04
   :header-rows: 1

   * - Check
     - Revision B
   * - Clock routes against Revision A's, bank and slice
     - equal: 0 of 3,051 and 0 of 2,500 clock nets differ (9 of the
       slice's differed on the layouts of commit 9ac6420)
   * - Skew at SS and FF, bank
     - 48.5 and 35.8 ps
   * - Skew at SS and FF, top alone and flat
     - 58.9 and 36.5 ps; 68.7 and 53.6 ps
   * - Clock network transition, worst at SS (70 ps)
     - bank 68.2 ps at ``clkbuf_sram_feed_2/A``; flat slice 69.4 ps at
       ``clkbuf_leaf_3__027377_/A``, 0 of 145,756 pins over
   * - SLVT share, bank and slice (28%)
     - 8.14% and 9.14%
   * - Hold buffers over cell area, bank and slice (10%)
     - 5.80% and 6.30%
   * - Idle standard-cell power over full load (15%)
     - 11.86% (10.618 of 89.539 mW)
   * - Flat setup and hold, func at SS and FF
     - +32.1 ps; +7.2 ps at SS, +4.2 ps at FF (10 ps of uncertainty)
   * - Scan shift and reset simulations of the routed netlists
     - pass
   * - Change count, added and moved (3%)
     - bank 20 of 54,774 (0.04%); slice 175 of 114,721 (0.15%)
   * - Equivalence with Revision A
     - proved at both levels (exit 0, 3 and 4 s)

Every check passes. The net ``clknet_0__027377_``, whose leaf buffer
input missed at 73.7 ps on the layouts of commit 9ac6420, keeps Revision
A's wire, and its coupling is 13.2 fF against 11.8 fF in Revision A. Its
four leaf buffer inputs read 69.4, 68.5, 68.3 and 54.9 ps (66.2, 65.5, 66.2
and 53.0 ps in Revision A); the worst, ``clkbuf_leaf_3__027377_/A``, is
0.6 ps under the limit. The pending row of the clock transition is taken
out.
