Own checks of the Revision B layouts
====================================

Every own check passes on the Revision B layouts. Against Revision A, the
skew, transition, threshold mix, hold buffer and power figures move by 0.1 ps
or 0.05 points at most. Flat setup slack is 1 ps less, and flat hold, which
now carries 10 ps of uncertainty, keeps 7.8 ps of slack at SS and 4.4 ps at
FF.

The figures come from ``make signoff-own-revb`` (``flow/measure_revb.mk``)
on the Revision B layouts that make rebuilt from an empty build folder at
commit 9a0ba03: the bank's repair and the slice's repair 5, routed against
the bank's Revision B abstract (``revb.rst``), each with the Revision A
layout that its repair started from as the base. The target took 44 minutes
on two threads beside a sign-off run, and ended with every check passing.
On the earlier slice layout, routed against the bank's Revision A abstract
(repair scripts of commit 620d4a2), the same target gave the same figures
but flat hold at SS, 5.8 ps at the same endpoint. The scan chain tables are
Revision A's placement's, and the power traces were built from the frozen
RTL by the same target. The router sessions ran on two threads.
The Revision A figures are those of ``own_checks.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision B
     - Revision A
     - Limit
     - Verdict
   * - ``measure-skew-llc_bank``
     - 48.4 ps at SS, 35.8 ps at FF over 8,752 registers
     - 48.5, 35.8
     - 100 ps
     - pass
   * - ``measure-skew-llc_slice``
     - top alone 79.7 ps at SS, 44.5 ps at FF; flat over 91,703 registers
       79.7 ps at SS, 51.4 ps at FF
     - 79.8, 44.4; flat 79.8, 51.4
     - 100 ps
     - pass
   * - ``measure-clock-transition``
     - bank 68.2 ps at ``clkbuf_sram_feed_2/A``, 0 of 14,876 pins over;
       flat 68.2 ps, 0 of 145,346 over; at FF 57.6 ps (noted)
     - 68.2, 0 of 14,876; 68.2, 0 of 145,346
     - 70 ps
     - pass
   * - ``measure-slvt-LEVEL``
     - 8.14% of the bank's cells, 9.40% flat
     - 8.09, 9.35
     - 28%
     - pass
   * - ``measure-hold-buffers-LEVEL``
     - 5.79% of the bank's cell area, 6.48% flat
     - 5.78, 6.46
     - 10%
     - pass
   * - ``measure-idle-power``
     - 12.11% at SS (10.970 mW idle, 90.589 mW at full load)
     - 12.13% (10.957, 90.351)
     - 15%
     - pass
   * - ``flat-timing``
     - setup +30.2 ps, hold +7.8 ps at SS and +4.4 ps at FF, both modes,
       10 ps of hold uncertainty in every reported hold path
     - setup +31.2, hold +6.3 and +5.8 with 5 ps
     - 0 ps
     - pass
   * - ``scan-sim-llc_bank``
     - 2 chains of 4,376 stages, every stage in order
     - the same
     - pass or fail
     - pass
   * - ``scan-sim-llc_slice``
     - 4 chains (21,687, 55, 35,008 and 35,008 stages)
     - the same
     - pass or fail
     - pass
   * - ``reset-sim-LEVEL``
     - no control output unknown after reset
     - the same
     - pass or fail
     - pass

What the ECO added
------------------

The bank's ECO added 19 cells, ``load_slew39937`` to ``load_slew39955``, all
from slew repair. Nine of them are ``HB1xp67`` delay cells. Its hold repair
found no violation. The slice's ECO added 140 cells. Eight are hold buffers
named ``hold95719`` to ``hold95726`` and 132 are slew buffers named
``load_slew*``, eleven of them delay cells. Its own report gives 141 added
cells, one more than the layout holds against Revision A. No cell of
Revision A was removed at either level.

Because the hold buffers of Revision A were found by name, a slew buffer
built from a delay cell would have escaped the count, and so would any
buffer of the ECO that is named otherwise. The check now counts every cell
that Revision B added, 284 in the flat slice (19 in each bank, 132 in the
top and the 8 hold buffers), beside the 57,898 cells named ``hold*``::

  284 cells added since the base (284 buffers or delay cells), 20.9 um2, counted with the 57898 named hold* (4886.0 um2)
  18386 named and 132 added of them in the level alone, 1512.2 of 17114.2 um2, 8.84%
  PASS llc_slice hold-buffers: 6.48% (57898 cells named hold* and 284 added since the base, 4906.9 of 75697.6 um2), limit 10%

The added cells take 20.9 um2, 0.03 points of the slice's figure, so counting
the slew buffers as hold buffers costs little margin.

Flat timing
-----------

The worst hold endpoints at SS are the top's write steering beat registers
(``u_write_steering.u_beats.entry[506]`` at 7.82 ps, an input path whose
budget counts from the register nearest the mean clock arrival), and at FF
the scan
inputs of ``u_lookup.s2_scaled[3]`` in every bank (4.36 ps). Each session
also found 209 drivers without parasitics, all of them without a load.

Checks seen to fail
-------------------

Each new part of the targets was run once on a bad input:

* ``MEASURE_REVB_SLICE_SDC`` set to Revision A's ``constraints/llc_slice.sdc``
  failed flat timing in all four sessions, whose slack was positive::

    FAIL flat func SS: setup 30.2 ps (TNS 0.0), hold 10.8 ps (TNS 0.0), 209 drivers without parasitics
      hold uncertainty 5 ps in 20 hold paths
    flat timing: FAIL in func SS (hold uncertainty 5 ps, expected 10); func FF (hold uncertainty 5 ps, expected 10); ...

* ``HOLD_BUFFER_LIMIT_PCT=5.7`` failed the bank with ``FAIL llc_bank
  hold-buffers: 5.79%``. The report rounds that limit to 6%.
* The slice's layout as the bank's base failed with ``only 20.77% of its
  cells are in the base layout, which cannot be the layout that it was
  changed from``, and an empty ``MEASURE_REVB_BANK_BASE`` stopped the target
  before any check ran.
* ``SCAN_BREAK=swap`` and ``RESET_BREAK=rsp_valid`` failed both bank
  simulations on the Revision B netlist (``SCAN FAIL``, and ``rsp_valid`` and
  ``busy`` unknown from cycle 16 and 83).

A first run of the slice's hold buffer check failed with ``No such file or
directory`` on a log that the ECO's report step was still writing. The
check reads a list of flow logs made when make starts, so it must run after
the ECO has ended. The run above names the ECO's own log.

Not run and weaknesses
----------------------

The bank's utilization was not measured, because it is judged at placement,
which Revision B does not repeat. The 90 ps data transition limit is not one
of these checks. The slice's ECO report still counts 17 pins over its slew
limit, which the sign-off command judges. The reset simulation of the slice
leaves ``core_rsp_last``, ``core_rsp_error`` and ``mem_wb_last`` unknown
until the first beat, in both revisions, where ``own_checks.rst`` names
only the last two. The traces were built on two threads in about 45
minutes, nearly all of it compiling, and each flat session took about 2.5
minutes on one thread.
