Revision B estimate on the layouts of Revision A
================================================

Revision B keeps the RTL, macros, pins, floorplan, clock tree and scan chains
of Revision A, adds 10 ps of hold uncertainty at SS and FF and lowers the data
transition limit to 90 ps (clock paths stay at 70 ps). Its repair may buffer,
resize and swap thresholds, and may add or move at most 3% of each level's
instances. This record times both routed levels of Revision A under those
constraints and estimates the size of that repair. The bank needs about 30
changed cells (129 with the routed repair's margins) and fits its budget of
1,623 with room to spare. The slice needs about 760 where
hold is repaired to 0 ps, but 6,877 with the routed repair's own 10 ps hold
margin, which is twice its budget. Ten nets across a bank row stay over 90 ps
whatever the repair does.

Every figure below comes from ``make revb-estimate`` at commit ad71db0, run on
the final layouts, parasitics and bank views of commit 75da34e. You point it
at other layouts with ``MEASURE_BANK``, ``MEASURE_SLICE`` and
``MEASURE_BANK_VIEWS``, or with the ``REVB_`` names of the same three.
The reports are ``build/revb/LEVEL/estimate.rpt``. The whole target takes
about 2.5 minutes on 3 threads. The port names of the hold misses and the
route and RC of the ten nets that no repair cures were read from the same
run's tables (``hold_endpoints.tsv``, ``slew_pins.tsv``) with the estimate
script's own readers.

Method
------

Each level is timed in the router's own timer, one corner and one mode
(``func``, ``shift``) a session, on the final database and its extracted
SPEF, with the cell libraries of the corner, the SRAMs' typical views and, at
the slice, the bank view of that corner. The level's SDC is read as the
sign-off reads it. The script then reads back the hold uncertainty that the
SDC set on each clock (5 ps on ``clk`` and ``reg_clk``) and sets it 10 ps
higher, to 15 ps, because ``set_clock_uncertainty`` replaces a value and does
not add to it. Revision B's wording can also be read as 10 ps in all, so the
tables also give the count under that reading. ``set_max_transition 90`` is
set on the design, and the clock-path limit of 70 ps stays.

For each session the script lists every hold endpoint under 10 ps of slack
with its worst path's startpoint, and every pin over its transition limit with
its net and driver. ``scripts/revb/estimate.py`` then counts:

* hold cells: for each missing endpoint, its deficit over the delay of one
  ``BUFx2_ASAP7_75t_R``, the flow's usual hold cell, at 20 ps input slew and
  1.44 fF from the Liberty, with the early derate of 0.95 (16.3 ps at FF,
  28.4 ps at SS), rounded up, the worse corner binding;
* one change for each data net over 90 ps: a resize where the driver is not
  yet the strongest buffer, else a repeater;
* the route of each such net in the final DEF (length by layer, and length
  over a macro) and its R and C in the SPEF;
* the free row area within 10 um of every SRAM or bank input that misses hold,
  with fill alone and with fill and decap counted as free.

The repair itself is also tried twice on each level, in a session that reads
the final database with both corners loaded, as the flow's routed repair
does, in the flow's mode with ``scan_en`` free, and writes nothing back. It
frees the fill and decap, repairs slew and capacitance, then setup, then hold,
repairs slew again for the nets that the hold cells load, and legalizes. The
``bare`` trial has no margins. The ``flow`` trial has the routed repair's own
(slew and capacitance 10%, setup 5 ps, hold 2 ps in the bank and 10 ps in the
slice). The instances added, resized and moved are counted against the
database as read.

The estimate was seen to fail on bad inputs. A copy of the bank's FF hold
table with one field cut off ended it with ``FAIL llc_bank revb estimate:
.../hold_endpoints.tsv:3: 7 fields for 8 columns`` and exit status 1, and an
SDC that adds an uncertainty between two clocks stopped the timing session
with ``uncertainty between clocks is not handled``, since the guard band
would then land on the wrong value. A missing file, an unread report line or
a count that differs from the session's summary fails it the same way.

The base of the 3% is the number of instances in the final DEF other than
fill, decap and taps, because every repair takes out and puts back fill and
decap freely. Against all instances the budget would be about four times as
large at the slice (13,157) and twice at the bank (3,130).

Hold
----

.. list-table:: Hold endpoints that miss under Revision B (both modes alike)
   :header-rows: 1

   * - Level, corner
     - Revision A worst
     - Missing
     - Worst, TNS
     - At 10 ps in all
     - Where
   * - ``llc_bank`` SS
     - +19.1 ps
     - 0
     - n/a
     - 0
     - n/a
   * - ``llc_bank`` FF
     - +2.9 ps
     - 14
     - -7.1 ps, -26.4 ps
     - 1
     - 11 register to register (scan inputs ``SI``), 3 SRAM write data
       inputs (``wd_in`` of three data SRAMs)
   * - ``llc_slice`` SS
     - +2.1 ps
     - 58
     - -7.9 ps, -146.2 ps
     - 6
     - all from input ports: 42 ``mem_fill_data`` to
       ``u_fill_router.slot_beat``, 14 ``core_req_data`` to
       ``u_request_router.u_input.entry``, 2 ``core_wd_data``
   * - ``llc_slice`` FF
     - +5.6 ps
     - 82
     - -4.5 ps, -137.8 ps
     - 0
     - all from input ports: 50 ``mem_fill_data``, 28 ``core_req_data``,
       3 ``core_wd_data``, 1 ``core_wd_valid``

No bank input misses at the slice, and the SRAM inputs that miss in the bank
all miss by less than one hold cell. The deficits are small:

.. code-block:: text

   Slack histogram (ps), every mode, one count an endpoint and corner
   level      corner  -1 to 0  -2 to -1  -5 to -2  -10 to -5  under -10
   llc_bank   FF      6        3         4         1          0
   llc_slice  FF      30       24        28        0          0
   llc_slice  SS      13       17        22        6          0

Many more endpoints sit just above 0. At FF 2,343 bank endpoints (71 of them
SRAM inputs) and 5,881 slice endpoints meet by less than 10 ps, and at SS 228
slice input-port endpoints do. The flow's placement and clock tree repair
padded hold to 10 ps under Revision A, so these are the endpoints that it
left near its margin.

Transition
----------

.. list-table:: Pins over 90 ps (data) and 70 ps (clock), both modes alike
   :header-rows: 1

   * - Level, corner
     - Data pins (nets)
     - Worst data
     - Over 81.8 ps
     - Clock pins, worst
   * - ``llc_bank`` SS
     - 28 (13)
     - 100.9 ps
     - 93
     - 10, 102.7 ps
   * - ``llc_bank`` FF
     - 0
     - n/a
     - 0
     - 8, 96.5 ps
   * - ``llc_slice`` SS
     - 358 (349)
     - 107.2 ps
     - 593
     - 1, 76.2 ps
   * - ``llc_slice`` FF
     - 9 (9)
     - 100.7 ps
     - 33
     - 0

The clock pins over 70 ps do not change with Revision B. The bank's are its
SRAM clock buffer inputs, which stand on the pending list, and the slice's
one is a clock tree buffer input (``clkbuf_leaf_0__027263_/A``) that the
flow's timing reads over 70 ps under Revision A too. The bank's 13 data nets are short nets behind
small drivers (``INVxp33``, ``NOR4xp25``, register outputs), each cured by a
resize. At the slice, 286 of the 349 nets run over a bank for 190 to 220 um:
they are the nets from the port strips at the die's north and south edges,
which the router takes across a bank row on M7. The worst are driven by
``BUFx4``, so a stronger driver at the strip cures them:

.. list-table:: Worst data nets of the slice at SS (route from the DEF, RC from the SPEF)
   :header-rows: 1

   * - Net
     - Slew
     - Driver
     - Length (over a bank)
     - Layers
     - C, R
   * - ``net2451``
     - 107.2 ps
     - ``BUFx4_ASAP7_75t_R``
     - 202 um (191)
     - M7 191, M6 7 um
     - 17.6 fF, 2.76 kohm
   * - ``net59665``
     - 107.1 ps
     - ``BUFx4_ASAP7_75t_R``
     - 196 um (190)
     - M7 194, M6 1 um
     - 18.4 fF, 2.64 kohm
   * - ``net48054``
     - 107.0 ps
     - ``BUFx4_ASAP7_75t_R``
     - 196 um (190)
     - M7 190, M5 3 um
     - 18.5 fF, 2.69 kohm

Eleven crossing nets already have ``BUFx16f`` (SLVT) or ``BUFx12f`` drivers,
and ten of them stay over 90 ps after both trials. All ten start at the
channels beside the outer banks (x = 225 to 231 um and 667 to 671 um), run 30
to 59 um on M6 out of the channel and cross on M7 over the bank:

.. list-table:: Crossing nets that no repair cures (slew at SS before repair)
   :header-rows: 1

   * - Net
     - Slew
     - Length (over a bank)
     - Layers
     - C, R
   * - ``net59718``
     - 104.4 ps
     - 254 um (190)
     - M7 194, M6 41 um
     - 24.3 fF, 3.61 kohm
   * - ``net29583``
     - 103.4 ps
     - 255 um (190)
     - M7 196, M6 59 um
     - 24.6 fF, 3.36 kohm
   * - ``net29714``
     - 100.8 ps
     - 234 um (205)
     - M7 192, M6 41 um
     - 21.8 fF, 3.09 kohm
   * - ``net29589``, ``net28365``, ``net29718``, ``net1492``, ``net28220``,
       ``net82``, ``net28223``
     - 90.1 to 99.6 ps
     - 233 to 252 um (190 to 220)
     - M7 191 to 199, M6 30 to 53 um
     - 22.3 to 24.4 fF, 3.21 to 3.42 kohm

Note that the sign-off command extracts its own parasitics, whose slew read
8 to 10% higher than the flow's on the slice. The column "Over 81.8 ps"
counts the pins that such an extraction would put over 90 ps: 593 at the
slice and 93 at the bank at SS, against 358 and 28 here. The ten nets above
would then read 99 to 115 ps.

Repair and the 3% budget
------------------------

.. list-table:: Instances added or changed
   :header-rows: 1

   * - Figure
     - ``llc_bank``
     - ``llc_slice``
   * - Instances other than fill, decap and taps, and 3% of them
     - 54,114, 1,623
     - 116,616, 3,498
   * - Estimate: hold cells, resizes, repeaters
     - 14, 13, 0 = 27
     - 90, 332, 17 = 439
   * - Trial ``bare``: added, resized, moved
     - 20, 8, 1 = 29 (0.05%)
     - 384, 372, 5 = 761 (0.65%)
   * - Trial ``flow``: added, resized, moved
     - 88, 40, 1 = 129 (0.24%)
     - 5,957, 828, 92 = 6,877 (5.90%)
   * - Setup at SS after the trial (``bare``, ``flow``)
     - +73.3, +73.3 ps
     - +65.6, +23.4 ps
   * - Verdict of ``make revb-estimate``
     - pass
     - fail (``flow`` trial over 3%)

No trial took a cell out, and both trials left no hold endpoint missing in the
router's timing. The ``bare`` trial at the slice cured the crossing nets by
sizing the ``BUFx4`` drivers down and adding a ``BUFx10`` or ``BUFx12f`` in
front of the crossing (329 of its 384 new cells stand in the port strips),
two changes a net where the estimate counts one upsize. The trial's hold repair (9 cells, 39 resizes) brought 38
pins back over 90 ps, which its second slew repair mended. The ``flow`` trial
padded the 5,936 endpoints under 10 ps with 5,370 hold cells, and its 10%
slew margin cost 43 ps of setup at SS (from +66.7 to +23.4 ps).

The slice's budget is therefore spent by the routed repair's blanket hold
margin, not by Revision B. That margin covers the slice's input ports, where
sign-off read hold 6.4 ps worse than the flow in the slice's run 4. With the
margin kept at those ports alone, the count would be the ``bare`` figure plus
about one cell for each of the 228 (SS) to 476 (FF) input-port endpoints under
10 ps, between about 1,000 and 1,250 in all, which fits. That is an estimate from the counts; no
trial with a margin at the ports alone was run.

Room beside the SRAM inputs
---------------------------

Only three SRAM inputs miss, one cell each, and each has 4.5 to 5.3 um2 of
fill within 10 um of its pin (55 to 62 um2 with the decap), against 0.07 um2
for the cell. As a harder case, every SRAM input that meets by less than
10 ps was given one cell too: 74 cells in four groups, the largest 46 cells
(3.4 um2) at ``u_lookup.g_tag[0].u_sram.u_macro`` against 14.0 um2 of fill.
Every group has room, so no place was found where the bank's placement leaves
too little room for Revision B's hold cells. The slice has no bank or SRAM
input that misses.

What was not checked
--------------------

* The trials' changed nets are timed on the router's estimate of their new
  wires, not on extracted parasitics, and no net was routed again. The
  routed repair of Revision A needed a second round once the new routes were
  extracted, so the trial counts are a lower bound of a real ECO.
* Flat timing across the slice and its banks was not run under Revision B.
  Under Revision A it already misses hold by 25.6 ps at SS at the top's core
  input registers, so it will miss by about 10 ps more.
* Sign-off was not run on any trial, and the sign-off extraction's slew and
  hold are only scaled from the figures above, not read.
* The trials run in the flow's mode with ``scan_en`` free, a superset of the
  ``func`` and ``shift`` modes. The hold cell count per endpoint assumes one
  cell a fix and no sharing of cells between endpoints.
* Using decap area for hold cells lowers the decoupling beside the SRAMs, and
  no dynamic supply noise is analysed in this project. Static IR drop is not
  affected by it.
* The threshold-voltage mix after repair (28% SLVT cap) was not counted. The
  ``bare`` trial's added buffers are almost all RVT, while the ten unresolved
  nets are already driven in SLVT.
