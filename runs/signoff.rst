First sign-off of the routed levels
===================================

Both levels were taken from placement through the clock tree, routing,
antenna repair, fill and the GDS merge, and then through the whole sign-off
command, the bank first and the slice on the bank's views. The figures of
each whole run are in ``signoff.csv`` (written by ``--record``). The SRAM
views are typical only, so every slack and power figure that involves an
SRAM is an estimate.

Bank
----

.. list-table:: Whole sign-off runs of ``llc_bank``
   :header-rows: 1

   * - Run
     - Layout
     - Passed
     - Failed
   * - 1
     - 7cb005c, with the scan net names of 49c1138
     - 20
     - rtl, equiv, structure, gatesim, electrical, ir, mutants
   * - 2
     - 49c1138
     - 24
     - design, ir, mutants
   * - 3
     - 88fda4c
     - 24
     - electrical, ir, mutants
   * - 4
     - ac8b3ec
     - 24
     - electrical, ir, mutants
   * - 5
     - b66e408 (routed repair, register-file straps)
     - 26
     - routing
   * - 6
     - 23db472
     - 27
     - none: ``SIGNOFF PASS``

Run 1 found four layout faults and one bench fault::

  FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
  FAIL  equiv        fail registers: 1 of 8752 registers' next states differ ...: u_data.u_exec.dh_error_q
  FAIL  electrical   fail slew/func/SS: 9265 pins over; worst scan_en_branch_13/A 0.9622 ns (at most 0.12)
  FAIL  ir           fail drop/VSS: 43.554 % (at most 1.5), 274 mV at hold32989 (211.275, 0)
  FAIL  gatesim      fail synth/test=workload: fails from seed3, ones: ... llc_top_memory_merge.sv:279

The scan stitching disconnected ``scan_out[0]`` from its tie net but left that
net under the port's name, so the written netlist drove the port twice and fed
the register ``dh_error_q``, whose input is that constant, from the chain. The
net is now renamed. The ``scan_en`` tree's nets were marked not to be touched,
so no repair buffered the long root net; the mark is gone. The rail on the
die's port edge had no via to the M5 straps, which stop 0.25 um short of the
pins there, and so hung on one via stack at the west end; the core now leaves
two rows free along that edge (and along the slice's north and south edges).
The gate-level workload from all ones failed at the first clock edge, where a
registered reset starts high over arbitrary state; the bench now holds the
design's assertions off until the first reset ends.

Run 2 passed timing in both modes at SS, TT and FF (setup +63.6 ps at SS,
hold +9.9 ps at FF), electrical, clocks, equivalence with the RTL and with the
synthesized netlist, gate-level simulation, coverage (98.6% of lines, 95.8%
of branches), LVS, DRC (no marker in the judged rules), routing (no violation)
and power (100.1 mW at SS, of which 46.1 mW are the SRAMs' stated power).
What failed::

  FAIL  design       fail bench/inside: 1 places where the bench reaches inside the design: tb/llc_assert_control.sv:14 bind llc_slice_tb
  ERROR ir           error drop/VDD: power.sources: ['M6', 3.584, 0.897] lies on no wire of VDD
  FAIL  mutants      fail all: 50 % (at least 85), 15 of 30 caught
                     fail control: 55 % (at least 70), 11 of 20 caught

The IR feed points had been written from the layout before the core moved up
by 0.54 um, so none lay on a strap; they are now written from the final
layouts by ``make power-sources-llc_bank``. The bind that turned the
assertions off counts as reaching inside the design.

Runs 3 and 4 took the bench's assertion control into the bench itself, and
run 4 the bank with its clock gates of six registers again (runs 3 had 64 a
gate, which left the bank at 50.8% utilization at global placement). Run 4,
on the layouts of commit ac8b3ec, took 24 min 48 s on 8 threads::

  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed          (100% of lines and branches)
  FAIL  electrical   fail slew/func/SS: 2 pins over; worst clkbuf_sram_5/A 0.1355 ns (at most 0.12)
  FAIL  ir           fail drop/VDD: 1.5597 % (at most 1.5), 9.83 mV at u_lookup.g_rank[0].u_sram.u_macro (102.73, 35.184)
  FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL llc_bank-reva (not signed off): 24 passed; failed: mutants, ir, electrical

.. list-table:: Bank run 4 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +53.4 ps
   * - Hold slack, FF (func and shift)
     - +9.5 ps
   * - Clock latency, skew, port skew
     - 287 ps, 74.6 ps, 48.5 ps
   * - Cells placed, cell area
     - 56,441, 7,381 um2
   * - Power at SS, of which SRAMs
     - 100.3 mW, 94.5 mW
   * - Static drop, VDD
     - 1.56%
   * - Router and deck markers
     - 0 and 0

The two slew misses are the inputs of SRAM clock buffers fed from tree nets
far from their SRAMs: the feed is chosen by estimated arrival, and its wire
is longer than the clock repair sees. The VDD drop peaks on the first rank
file, whose M4 supply pins meet few M5 straps. Six mutants survive; two of
them only keep the bank's clock gate open longer (``busy`` terms), and the
others need bench runs that reach a write that holds a writeback, the replay
queue's second entry, a response's last beat and the shadow factor reset.

Runs 5 and 6 are on layouts with two rounds of repair on the routed
database and with M5 straps over the register files. Run 5 passed IR,
electrical, slack and mutants (26 of 30 and 18 of 20, with the bench's
collide cases), and failed routing on two end-of-line markers::

  FAIL  routing      fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt:
                     inst:u_lookup.u_factors.shadow[87]$_SDFFE_PP0P_ and net32559 at 19.495 163.998 um

The router had left them in the first route already, and its report
(``5_route_drc.rpt``) named them. Routing ``net32559`` again alone left them
where they were, three times. The repair now moves each cell named in a
violation by a site, with the other cells held, and routes every net of the
cells within 1.5 um of the marker again, 86 nets here, after which the
router reported none. Run 6 on the layouts of commit 23db472 took 46 min on
5 threads beside the slice's layout run and is the bank's first
``SIGNOFF PASS`` (``signoff_llc_bank_run6.txt``)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS llc_bank-reva: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Bank run 6 figures (``signoff.csv``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +72.8 ps
   * - Hold slack, FF (func and shift)
     - +2.8 ps
   * - Clock latency, skew, port skew
     - 292 ps, 77.1 ps, 36.6 ps
   * - Worst slew, SS
     - 102.6 ps at ``clkbuf_sram_16/A``
   * - Static drop, VDD
     - 0.85% (5.4 mV)
   * - Power at SS, of which SRAMs
     - 100.1 mW, 94.5 mW
   * - Cells placed, cell area
     - 54,093, 7,284 um2

Run 7 is the bank's whole run on the closure layouts of commit ca98522, with
the SRAMs clocked through two buffers and the tree aimed at 60 ps. It took
33 minutes on 12 threads beside other work and ended ``SIGNOFF PASS`` with 28
checks passed (``signoff_llc_bank_run7.txt``); its figures replace run 6's in
``signoff.csv``. Setup is +61.6 ps and hold +9.3 ps, so the SRAM clocks as
built (6.0 ps early on average at SS) keep the slack at the SRAM pins. The
design-rule deck judged no marker, the worst data slew is 106.2 ps, and the
IR drop 0.85%::

  PASS  slack        36 of 36 items passed, 274 s
  PASS  drc          3 of 3 items passed, 1680 s
  PASS  ir           2 of 2 items passed, 1950 s
  SIGNOFF PASS llc_bank-reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slice
-----

.. list-table:: Sign-off runs of ``llc_slice``
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Failed
   * - 1
     - 49c1138, with the bank of 49c1138
     - whole, stopped in the design-rule deck after 217 of 864 windows
     - size, structure, design, crossings, electrical, slack, mutants, routing
   * - 2
     - ac8b3ec, with the bank of ac8b3ec
     - every check but drc, structure and levels, which ran apart
     - electrical, slack; levels open
   * - 3
     - ac8b3ec, with the bank of ac8b3ec
     - whole, with ``--record``
     - electrical, slack, drc, levels (all on the pending list)
   * - 4
     - bf44a37, with the bank of 23db472
     - whole, with ``--record``
     - slack (hold); electrical, drc and levels only on their stale pending rows

Run 1 showed the slice's own faults. Its synthesis had 48,665 cells against
its limit of 48,000, with 3,520 clock gates of about six registers; with at
most 64 registers a gate it has 45,297. The reserved and unused port bits
were not listed, nor were the clock and reset crossings of the register port.
Tie cells drove four output ports at 0.6 ns of slew, and ``reg_rst_n`` met a
synchronizer with no buffer. Setup missed by 140 ps on ``core_wd_valid``,
because the layout's own mode took the shift budgets (222 ps) at the core and
memory ports. The routing check found 3,754 end-of-line markers on M5 where
the slice's wires end on bank pins: the bank's abstract listed each pin's
shape again as obstruction. Each of these has its fix in commit 88fda4c.

The design-rule deck checks a fifth of the slice's 10 um windows, 864 of
them, at two to four windows a minute on this machine, which is about three
and a half hours. Run 1 was stopped after 217 windows, before the deck's
verdict, and run 2 leaves the deck out.

Run 2 on the final layouts took 1 h 54 min on 5 threads, most of it in the
routing check, and passed 24 checks (``signoff_llc_slice_run2.txt``)::

  PASS  size         2 of 2 items passed           (45,297 cells)
  PASS  crossings    7 of 7 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   fail slew/func/SS: 193 pins over; worst rebuffer31240/A 0.287 ns (at most 0.12)
  FAIL  slack        fail hold/func/SS: -0.00263 ns (at least 0), core_req_data[41] to u_request_router.u_input.entry[33]$_DFFE_PP_/D; 2 of 48857 endpoints miss

Setup is met in both modes at every corner. The slew misses lie on long
spine nets whose extracted load is higher than the flow's estimate, even with
a 25% slew margin in repair. A run of structure and levels alone on the same
layouts passes structure and leaves levels open, since the bank's own run
fails.

Run 3 is the first whole run of the slice. On the layouts of commit ac8b3ec,
with 11 cores, it took 1 h 41 min and 26.9 GB, of which the design-rule deck
took 84 minutes for its 864 windows and the routing check 101 minutes beside
it (``signoff_llc_slice_run3.txt``). It ended ``SIGNOFF OPEN`` with 25 checks
passed, and its figures are in ``signoff.csv``::

  OPEN  electrical   fail slew/func/SS: 193 pins over; worst rebuffer31240/A 0.287 ns (at most 0.12)
  OPEN  slack        fail hold/func/SS: -0.00263 ns (at least 0), core_req_data[41] to u_request_router.u_input.entry[33]$_DFFE_PP_/D
  OPEN  drc          fail rule/V4.S.1-2-3: 98 of 'Min. spacing between V4 : 33nm' at (324.20, 280.84) in llc_slice ...
                     fail rule/V5.S.1-2-3: 24 of 'Min. spacing between V5 : 33nm' at (367.69, 194.35) in llc_slice ...
  OPEN  levels       fail llc_bank: build/signoff/llc_bank-reva/report.json says FAIL

Electrical and slack repeat run 2. The deck's two rules fail only at the
banks' pin edges (y = 280.84 um in the north row and 194.35 um in the south
row). The bank's abstract lists no cut shapes, so the slice's router dropped
V4 and V5 vias onto the M5 pin stubs beside the bank's own vias. The power
figure of run 3 (827 mW) counts the banks, where run 2's (25 mW) did not.

Run 4 is the slice's whole run on the layouts of commit bf44a37, with the
ports over the middle 60% of their edges and the bank of run 6. With 12
threads beside other runs it took 2 h 32 min, most of it in the routing check (``signoff_llc_slice_run4.txt``)::

  PASS  routing      6 of 6 items passed, 9008 s
  FAIL  drc          fail pending/*: nothing fails under the pending row llc_slice:drc: remove the row
  FAIL  electrical   fail pending/*: nothing fails under the pending row llc_slice:electrical: remove the row
  OPEN  slack        fail hold/func/SS: -0.002318 ns (at least 0), core_wd_data[28] to u_write_steering.u_beats.entry[284]$_DFFE_PP_/D; 10 of 48857 endpoints miss
  FAIL  levels       fail pending/*: nothing fails under the pending row llc_slice:levels: remove the row
  SIGNOFF FAIL llc_slice-reva (not signed off): 25 passed; failed: drc, electrical, levels; open: slack

Electrical passes: no pin is over the slew limit, and the check fails only
because its pending row still stood. The design-rule deck found no judged
marker in its 864 windows, so closing V4 and V5 over the bank's abstract
cleared run 3's spacing markers at the bank pin edges. Hold missed by 2.3 ps
at ten ``core_wd_data`` inputs, where the flow's extraction had read
+4.1 ps after repair with 2 ps of margin. Where the 6.4 ps between the two
readings comes from was not traced. Commit 5138deb raises the slice's repair margin to 10 ps. A
run of the parasitics, slack and electrical checks on the layouts it makes
passed all three::

  figures: period_ns=1.111 setup_slack_ns=0.066834 hold_slack_ns=0.002373

Run 5 was started on the layouts of commit 75da34e (the layout scripts of
5138deb) with 8 threads beside the closure work. It passed the 25 checks it
finished, slack among them (hold +2.4 ps at ``core_req_data[60]``, setup met
in both modes), electrical, IR, LVS, clocks and mutants, and was stopped after
2 h 45 min with the design-rule deck at 267 of its 864 windows and the routing
check still running, because the closure layouts of ca98522 were ready and a
whole run of the slice takes the machine. Its hold figure is the one that the
closure record compares with the flow's reading.

Run 6 is the slice's whole run on the layouts of commit ca98522 (the closure
layouts, with their bank). It passed all 24 checks that it finished before it
was stopped at 57 minutes, with the IR check, the design-rule deck (62 of 864
windows) and the routing check still running, so that the bank's whole run
on its new layout could finish within the session (``signoff_llc_slice_run6.txt``).
It wrote no row into ``signoff.csv``. Hold is +6.1 ps at FF and +8.3 ps at SS
in both modes, and a run of the parasitics, slack and electrical checks on
the same layouts read setup +31.1 ps and hold +6.1 ps, against +31.2 ps and
+5.8 ps in the flow's extraction::

  PASS  electrical   13 of 13 items passed, 1153 s
  PASS  slack        36 of 36 items passed, 1165 s
  PASS  mutants      2 of 2 items passed, 1596 s
  PASS  lvs          7 of 7 items passed, 2685 s
  figures: period_ns=1.111 setup_slack_ns=0.031124 hold_slack_ns=0.006139

A later run of the IR, levels and goals checks alone on the same layouts
passed IR (1.01% on VDD, 1.02% on VSS) and levels, which reads the bank's
run 7; goals failed only because such a partial run measures none of the
bench and area figures that the goals name
(``signoff_llc_slice_ir_ca98522.txt``). The slice is therefore not signed off
on any layout: the design-rule deck and the routing check of the closure
layouts have not run to the end.

Nets across the bank rows
-------------------------

After two rounds of repair on the routed layouts of commit b66e408, a run of
the parasitics, slack, electrical and clocks checks on the slice passed slack
and left nine pins over the slew limit, exactly as the flow's own extraction
had read them::

  OPEN  electrical   fail slew/func/SS: 9 pins over; worst rebuffer58766/A 0.1289 ns (at most 0.12), rebuffer52745/A 0.1247 ns

All nine are single loads at the far end of a net from a strip across a bank
row, driven by ``BUFx16f`` with no room for a repeater over the bank. Of the
23 fF on the worst of them, 13 fF couples to other nets, 12 fF of it to its
two M7 neighbours, which are crossings too. Its wire was 233 um for 195 um
between its pins: with the ports in the middle third of their edges, M7 over
the four central banks carried about 85 crossings in every 20 um, and the
router ran many of them on M6 sideways to a free track. A stronger driver
alone gains little (``BUFx24`` of the same threshold: 126.3 ps, in SLVT:
122.9 ps). The layouts below were each repaired in two rounds and read by
the flow's extraction, which matched sign-off on the nine pins.

.. list-table:: Crossing nets, after the routed repair
   :header-rows: 1

   * - Layout
     - Data pins over 120 ps
     - Worst data slew
     - Hold, setup
   * - Ports in the middle third, 3 times the M7 spacing (b66e408)
     - 9
     - 128.9 ps
     - +0.2 ps, +12.2 ps
   * - As above, 5 times the spacing given in repair to the 100 nets that
       had no room for a buffer
     - 6
     - 448 ps
     - +2.1 ps, +25.3 ps
   * - Middle third, 4 times the spacing
     - 31 pins before the last route, clocks included (not read after it)
     - not read
     - +5.0 ps, +5.7 ps before the last route
   * - Middle 60%, 5 times the spacing
     - 1
     - 123.1 ps
     - +8.0 ps, +8.3 ps
   * - Middle 70%, 5 times the spacing
     - 5
     - 140.2 ps
     - +2.8 ps, +12.0 ps
   * - Middle 60%, 5 times the spacing, with the bank of 23db472 (bf44a37)
     - 0
     - under 120 ps
     - +4.1 ps, +66.7 ps (sign-off run 4: -2.3 ps, +66.8 ps)

Spacing given in repair alone sent the widened nets around the full tracks:
one ran 411 um, 125 um of it on M6, and read 448 ps. With the ports over the
middle 60%, M7 carries about 50 crossings in every 20 um from x = 180 to
700 um, and five times the spacing fits. Over the middle 70%, the five worst
crossings stood at the channels beside the outer banks (x = 225 to 230 um
and 667 to 675 um), each 232 to 261 um long for about 195 um between its
pins, and read up to 140 ps. The repair rounds also stopped placing split
buffers beside their drivers, where a buffer leaves the crossing as it is.
The last row differs from the row above it only in the bank's layout (one
register moved by a site and 86 nets routed again, run 6) and so in its
views. The flow's slack moves by tens of picoseconds with such small
changes, and sign-off judges the last row (run 4).

Revision B
----------

The Revision B configurations (``signoff/llc_bank_revb.toml`` and
``signoff/llc_slice_revb.toml``) include the same locked limits, read
``constraints/revb.sdc`` after each level's constraints in both modes, name
``clk`` (and at the slice ``reg_clk``) with 10 ps of hold uncertainty, and
compare the layout with Revision A's routed DEF under ``[frozen]``: ports,
logic, clock tree, pins, pin order and outline at both levels, and placement
at the bank. The slice's placement is left out, because upsized buffers in
the full strips move their neighbours (163 cells, counted by ``make
eco-count``). The slice's configuration takes the Revision B bank's views,
GDS and sign-off report.

The slice's Revision B run 1 took the frozen, equivalence and timing
checks on the layouts of repair 5 (``revb.rst``), with 4 threads beside
Revision A's slice run 7. Nine passed and electrical failed
(``signoff_llc_slice_revb_run1.txt``). Its slew items show that the 90 ps
of ``constraints/revb.sdc`` binds, since the locked limits' 120 ps would pass
every one of these pins::

  PASS  equiv        6 of 6 items passed, 174 s
  PASS  frozen       6 of 6 items passed, 391 s
  FAIL  electrical   7 of 13 items passed, 998 s
          fail slew/func/SS: 25 pins over; worst input349/A 0.1231 ns (at most 0.09), rebuffer52297/A 0.1099 ns (at most 0.09)
          fail slew/func/FF: 17 pins over; worst input349/A 0.1166 ns (at most 0.09), rebuffer52297/A 0.103 ns (at most 0.09)
  PASS  slack        36 of 36 items passed, 1014 s
  figures: period_ns=1.111 setup_slack_ns=0.030162 hold_slack_ns=0.005147 timed_endpoints=99162

Sign-off's extraction read the same 25 pins at SS as the repair's own
(``revb.rst``), and setup (+30.2 ps) and hold (+5.1 ps with 10 ps of
uncertainty) within 0.1 ps of it.

Slice run 7 is the slice's whole run on the closure layouts of commit
ca98522, with 12 threads, the first to finish its design-rule deck (864
windows, about 2 h 20 min beside other runs) and routing check on these
layouts. It ended ``SIGNOFF PASS`` with 29 checks passed
(``signoff_llc_slice_run7.txt``): setup +31.1 ps, hold +6.1 ps at FF, IR
1.02%, power 828.3 mW with the banks, skew 79.8 ps. The routing check's
markers of its first tiling (17 um) matched none of its second (21.3 um),
and it judged none::

  PASS  ir           2 of 2 items passed, 4563 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS llc_slice-reva: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's Revision B run 1, a whole run on the layouts of the Revision B
repair with 14 threads, took 29 minutes and ended ``SIGNOFF PASS`` with 29
checks passed, frozen among them (``signoff_llc_bank_revb_run1.txt``): setup
+61.6 ps, hold +4.3 ps at FF with 10 ps of uncertainty, no data pin over
90 ps, IR 0.85%::

  PASS  frozen       7 of 7 items passed, 320 s
  PASS  electrical   13 of 13 items passed, 222 s
  SIGNOFF PASS llc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's Revision B run 2 took the other checks but the deck and the
routing check, with 6 threads, beside Revision A's run 7 and before the
bank's Revision B run existed (``signoff_llc_slice_revb_run2.txt``). Thirteen
passed. LVS found 9 shorts between nets that the repair routed again, which
the router had not marked, and power and IR could not run without the bank's
Revision B report. The shorts are traced in ``revb.rst`` (section Shorts at
the banks' edges)::

  FAIL  lvs          6 of 7 items passed, 1754 s
          fail shorts: 9 shorts: clknet_0__027135_ to net14180 to net17584 to net35348, net17377 to net17542 to net20093 to net28296, ...

Make rebuilt every layout from an empty build folder at commit 9a0ba03, the
slice's Revision B repair now routed against the bank's Revision B abstract
(``revb.rst``). The build took 32 minutes, and each repair's report gives
the figures of the earlier build.

The bank's Revision B run 2, a whole run on the rebuilt layouts with 14
threads, took 24 minutes and ended ``SIGNOFF PASS`` with 29 checks passed
and the same figures as its run 1: setup +61.6 ps, hold +4.3 ps at FF with
10 ps of uncertainty, 100.39 mW (``signoff_llc_bank_revb_run2.txt``)::

  PASS  frozen       7 of 7 items passed, 194 s
  SIGNOFF PASS llc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's Revision B run 3 is a whole run on the rebuilt layouts with 12
threads, which took 2 h 11 min (``signoff_llc_slice_revb_run3.txt``). Its LVS
found no short. LVS, power and IR failed only because the pending list still
held their rows, which the command asks to remove, and electrical stayed open
on the 25 pins of its pending row. The design-rule deck (864 windows) and the
routing check passed, and so did the other 24 checks: setup +30.2 ps, hold
+5.1 ps with 10 ps of uncertainty::

  OPEN  electrical   7 of 13 items passed, 641 s
          fail slew/func/SS: 25 pins over; worst input349/A 0.1231 ns (at most 0.09), rebuffer52297/A 0.1099 ns (at most 0.09) [open: ...]
  FAIL  lvs          7 of 8 items passed, 1712 s
          fail pending/shorts: nothing fails under the pending row llc_slice_revb:lvs:shorts: remove the row
  FAIL  power        4 of 5 items passed, 1768 s
          fail pending/*: nothing fails under the pending row llc_slice_revb:power:*: remove the row
  FAIL  ir           2 of 3 items passed, 2303 s
          fail pending/*: nothing fails under the pending row llc_slice_revb:ir:*: remove the row
  PASS  drc          3 of 3 items passed, 5915 s
  PASS  routing      6 of 6 items passed, 7521 s
  SIGNOFF FAIL llc_slice-revb (not signed off): 26 passed; failed: power, ir, lvs; open: electrical; not applicable: antenna, rebuilt, faults, record

Run 4 took LVS, power and IR alone beside run 3, with 3 threads, from a
checkout whose pending list no longer held those three rows. All three
passed: IR 1.02% on VSS and 1.01% on VDD, 828.5 mW
(``signoff_llc_slice_revb_run4.txt``)::

  PASS  power        4 of 4 items passed, 522 s
  PASS  lvs          7 of 7 items passed, 744 s
  PASS  ir           2 of 2 items passed, 1211 s

The three rows are now out of the pending list, which keeps the slew row of
the 25 pins. Run 5, a whole run on the same layouts with that list and 12
threads, took 2 h 3 min and ended ``SIGNOFF OPEN`` with 29 checks passed and
electrical open alone (``signoff_llc_slice_revb_run5.txt``): setup +30.2 ps,
hold +5.1 ps with 10 ps of uncertainty, IR and power as in run 4. The
slice's Revision B is not signed off::

  OPEN  electrical   7 of 13 items passed, 732 s
  PASS  lvs          7 of 7 items passed, 2069 s
  PASS  drc          3 of 3 items passed, 5592 s
  PASS  routing      6 of 6 items passed, 7212 s
  SIGNOFF OPEN llc_slice-revb (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

Release runs (make signoff)
---------------------------

``make signoff`` ran at commit 4705171 on the layouts that make had built
from an empty build folder at commit 9a0ba03 (no stage's key had changed
since, so nothing was built again). It ran the four whole sign-offs one
after another with 11 threads each, with ``--record``, and the project's own
checks of both revisions beside them (``own_checks.rst``, section
Release 1.0). A stray dry run
of the target had emptied the report folders of the earlier runs first, so
every configuration ran again. The figures that ``--record`` wrote equal
those already in ``signoff.csv`` to the last digit.

The bank's run 8 took 17 minutes and ended ``SIGNOFF PASS`` with 28 checks
passed: setup +61.6 ps, hold +9.3 ps at FF, 100.39 mW, IR 0.85%
(``signoff_llc_bank_run8.txt``)::

  PASS  electrical   13 of 13 items passed, 146 s
  PASS  slack        36 of 36 items passed, 148 s
  SIGNOFF PASS llc_bank-reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's run 8 took 2 h 0 min and ended ``SIGNOFF PASS`` with 29 checks
passed: setup +31.1 ps, hold +6.1 ps at FF and +8.3 ps at SS, 828.3 mW with
the banks, IR 1.02%, skew 79.8 ps, the deck judging no marker in its 864
windows (``signoff_llc_slice_run8.txt``)::

  PASS  lvs          7 of 7 items passed, 1386 s
  PASS  drc          3 of 3 items passed, 5939 s
  PASS  routing      6 of 6 items passed, 7032 s
  SIGNOFF PASS llc_slice-reva: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's Revision B run 3 took 17 minutes and ended ``SIGNOFF PASS`` with
29 checks passed, the frozen table among them: setup +61.6 ps, hold +4.3 ps
at FF with 10 ps of uncertainty, the worst data pin 80.9 ps against 90 ps,
IR 0.85% (``signoff_llc_bank_revb_run3.txt``)::

  PASS  electrical   13 of 13 items passed, 150 s
  PASS  frozen       7 of 7 items passed, 189 s
  SIGNOFF PASS llc_bank-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's Revision B run 6 took 2 h 3 min and ended ``SIGNOFF OPEN`` with
29 checks passed and electrical open alone, as run 5 on the same layouts:
25 pins over 90 ps at SS and 17 at TT and FF, the worst ``input349/A`` at
123.1 ps, setup +30.2 ps, hold +5.1 ps with 10 ps of uncertainty, IR 1.02%,
828.5 mW (``signoff_llc_slice_revb_run6.txt``). The slice's Revision B is
not signed off. The four runs took 4 h 38 min together::

  PASS  frozen       6 of 6 items passed, 444 s
  OPEN  electrical   7 of 13 items passed, 714 s
          fail slew/func/SS: 25 pins over; worst input349/A 0.1231 ns (at most 0.09), rebuffer52297/A 0.1099 ns (at most 0.09) [open: ...]
  PASS  lvs          7 of 7 items passed, 2109 s
  PASS  drc          3 of 3 items passed, 6412 s
  PASS  routing      6 of 6 items passed, 7371 s
  SIGNOFF OPEN llc_slice-revb (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

Release bars (make release)
---------------------------

``make release`` runs each configuration with ``--release``, which fails any
item that is open and adds the release-only checks, into
``build/signoff/release/CONFIG``. It ran on the same layouts as release 1.0's
``make signoff`` (no stage's key had changed), one configuration after
another with 11 threads each: the first three from commit 8a5b823, the
slice's Revision B from commit d7119a3, whose only change that the sign-off
reads is the text of the slice's Revision B rows in ``signoff/pending``.
The ``record`` check, which holds a run's main figures within 2% of
``signoff.csv``, passed in each of the first three runs.

The bank's Revision A release run took 18 minutes and ended ``SIGNOFF PASS``
with 29 checks passed (``release_llc_bank.txt``)::

  PASS  ir           2 of 2 items passed, 1074 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's Revision A release run took 1 h 56 min and ended ``SIGNOFF
PASS`` with 30 checks passed, levels among them (``release_llc_slice.txt``)::

  PASS  drc          3 of 3 items passed, 5763 s
  PASS  routing      6 of 6 items passed, 6942 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS llc_slice-reva: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's Revision B release run took 18 minutes and ended ``SIGNOFF PASS``
with 30 checks passed, the frozen table among them
(``release_llc_bank_revb.txt``)::

  PASS  frozen       7 of 7 items passed, 170 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

None of the three configurations lists a fault for its release run, so
faults is not applicable in each.

The slice's Revision B release run took 1 h 51 min and ended ``SIGNOFF
FAIL``, as it must while its slew rows are open: 30 checks passed and
electrical failed on the same 25 pins at SS and 17 at TT and FF as whole
run 6, the worst ``input349/A`` at 123.1 ps, with setup +30.2 ps, hold
+5.1 ps with 10 ps of uncertainty and 828.5 mW (``release_llc_slice_revb.txt``).
``make release`` therefore ends with ``failing the release bars:
llc_slice_revb``::

  FAIL  electrical   7 of 13 items passed, 788 s
          fail slew/func/SS: 25 pins over; worst input349/A 0.1231 ns (at most 0.09), rebuffer52297/A 0.1099 ns (at most 0.09) [open: ...]
  PASS  lvs          7 of 7 items passed, 1494 s
  PASS  drc          3 of 3 items passed, 5677 s
  PASS  routing      6 of 6 items passed, 6665 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL llc_slice-revb (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The new text of the slice's Revision B rows changes that configuration's
run key, so a later ``make signoff`` runs its whole sign-off again; the other
three keys stand.

Occupancy and reset bound
-------------------------

The slice's top took two repairs: the class occupancy counters grew from 13
to 14 bits and saturate at 8,192 (commit 44cf566), and the bound from
``rst_n`` to the outputs became one per side, so that ``mem_req_valid``,
``mem_wb_valid`` and ``mem_fill_ready`` get one core cycle with the memory
side's output delay of 450 ps instead of 1,211 ps built with the core side's
550 ps (commit 25eacb8). The bank did not change. Synthesis of the slice's
top gave 46,496 cells and 21,758 registers.

The first layout of the new RTL lost the buffer ahead of ``reg_rst_n``: the
setup repair after detailed placement removed it, and a whole run started on
that layout failed electrical on ``port_buffers`` (``reg_rst_n`` meets logic
with no buffer) after 10 minutes; it was stopped, since the layout had to
change. The slice's port step now holds its buffers (commit bcc4efa), and
make built both revisions of the slice again at commit b31c4fe. In the
flow's extraction of that Revision A layout, setup is +22.1 ps, hold
+6.57 ps, no pin is over a limit, and the bound from ``rst_n`` is met with
442 ps to spare on the memory side (``mem_fill_ready``, bound 2,471.9 ps
with the reference register's arrival) and 440 ps on the core side
(``core_wd_ready``, bound 2,571.9 ps), at SS in the flow mode. The top
registers' mean clock arrival is 688.2 ps at SS, and each bank's lies
within 9.2 ps of it.

Each run used 10 or 11 threads, one whole run at a time, with ``--record``.

.. list-table:: Runs on the layouts of commit b31c4fe
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold
     - Time
   * - Bank run 9
     - ``SIGNOFF PASS``, 28 passed
     - +61.6 ps
     - +9.3 ps
     - 18 min
   * - Bank Revision B run 4
     - ``SIGNOFF PASS``, 29 passed, frozen among them
     - +61.6 ps
     - +4.3 ps (10 ps uncertainty)
     - 18 min
   * - Slice run 9
     - ``SIGNOFF PASS``, 29 passed
     - +28.7 ps (func, SS)
     - +6.5 ps (FF), +14.3 ps (SS)
     - 1 h 55 min
   * - Slice Revision B run 7, partial (electrical and slack, 2 threads)
     - ``SIGNOFF PARTIAL``, electrical open on 15 pins at SS, 5 at TT, 3 at
       FF, the worst 119.2 ps
     - +30.9 ps
     - +4.2 ps (10 ps uncertainty)
     - 11 min

The bank's runs read the changed bench and the top's feedback RTL, which
its bench simulates, so both ran again; their figures equal those of runs 8
and 3 to the last digit (``signoff_llc_bank_run9.txt``,
``signoff_llc_bank_revb_run4.txt``). Slice run 9 is in
``signoff_llc_slice_run9.txt``. It passed the design-rule deck, LVS and
the routing check, with the worst data pin at 107.9 ps against 120 ps, IR
drop 1.01% on VDD and 1.02% on VSS, and 827.7 mW at full load. The size
check counted 46,469 cells against at most 48,000 (1.5 times the limits'
32,000), and synthesis recorded 46,496. Its mutants caught 29 of 30 and 20
of 20, and coverage passed with the occupancy saturation branch open::

  PASS  size         2 of 2 items passed, 34 s
  PASS  slack        36 of 36 items passed, 584 s
  PASS  lvs          7 of 7 items passed, 1647 s
  PASS  drc          3 of 3 items passed, 5596 s
  PASS  routing      6 of 6 items passed, 6451 s
  SIGNOFF PASS llc_slice-reva: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partial run 7 recorded nothing, so ``signoff.csv`` kept the slice's
Revision B figures of whole run 6 on release 1.0's layouts until run 9
below. No whole run of the slice's Revision B read this layout.

The bank's release bars then ran again with these sources (``make release
signoff_configs="llc_bank llc_bank_revb"``, 10 threads, 18 minutes each).
Both end ``SIGNOFF PASS``, the record check holding every figure within 2%
of ``signoff.csv`` (``release_llc_bank_b31c4fe.txt``,
``release_llc_bank_revb_b31c4fe.txt``)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slice's release runs were not made on the new layouts.

Revision B with threshold swaps first
-------------------------------------

The slice's Revision B repair now swaps drivers to SLVT in place before it
resizes any (``revb.rst``, section Threshold swaps first), and make built
both levels' Revision B again at commit 9ac6420. A whole run of the slice's
Revision B on the layout of commit b31c4fe (run 8, 11 threads) had passed
every check up to LVS and left the slew rows open as run 7 read them; it was
stopped after 25 minutes, before the deck and the routing check, since the
layout was to change, and wrote no report.

The bank's Revision B database came out equal to the one of run 4, but its
GDS carries the time of its merge, so its run's key no longer matched and the
bank's Revision B ran again (run 5). Both runs used 11 threads, one at a
time, with ``--record``.

.. list-table:: Runs on the Revision B layouts of commit 9ac6420
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold
     - Time
   * - Bank Revision B run 5
     - ``SIGNOFF PASS``, 29 passed, frozen among them
     - +61.6 ps
     - +4.3 ps (10 ps uncertainty)
     - 19 min
   * - Slice Revision B run 9
     - ``SIGNOFF OPEN``, 29 passed, electrical open on 4 pins at SS, 3 at TT,
       3 at FF, the worst 103.2 ps
     - +30.0 ps (func, SS)
     - +3.2 ps at FF, +8.9 ps at SS (10 ps uncertainty)
     - 1 h 59 min

Bank run 5's figures equal run 4's, and ``--record`` left ``signoff.csv``
unchanged (``signoff_llc_bank_revb_run5.txt``). Slice run 9
(``signoff_llc_slice_revb_run9.txt``) passed the design-rule deck with no
marker, LVS, the routing check, the frozen table, IR drop (1.01% on VDD,
1.02% on VSS) and power (827.9 mW at full load), and wrote its figures to
``signoff.csv`` in place of run 6's. Its one open check is electrical, on
the four crossings of the pending list:

.. list-table:: Data pins over 90 ps, slice Revision B run 9
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``rebuffer53738/A``
     - 103.2 ps
     - 100.1 ps
     - 99.2 ps
   * - ``rebuffer53363/A``
     - 97.1 ps
     - 93.6 ps
     - 92.0 ps
   * - ``rebuffer29962/A``
     - 95.9 ps
     - 92.4 ps
     - 90.9 ps
   * - ``rebuffer30263/A``
     - 90.5 ps
     - under 90 ps
     - under 90 ps

The flow's extraction had read the same four pins at SS to 0.1 ps. Hold is
3.2 ps at FF against the flow's 3.39 ps; the flat timing of the own checks
reads +4.4 ps at FF with the banks (``own_checks.rst``)::

  OPEN  electrical   7 of 13 items passed, 642 s
          fail slew/func/SS: 4 pins over; worst rebuffer53738/A 0.1032 ns (at most 0.09), rebuffer53363/A 0.0971 ns (at most 0.09)
  PASS  slack        36 of 36 items passed, 653 s
  PASS  ir           2 of 2 items passed, 1483 s
  PASS  lvs          7 of 7 items passed, 1587 s
  PASS  drc          3 of 3 items passed, 5879 s
  PASS  routing      6 of 6 items passed, 7108 s
  SIGNOFF OPEN llc_slice-revb (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

After these runs the keys of all four configurations are current
(``scripts/signoff_current.py check``), so ``make signoff`` runs none of
them again until an input changes.

The bank's Revision B release key had gone stale with its GDS, so its
release bars ran again (``make release signoff_configs=llc_bank_revb``, 11
threads, 19 minutes) and ended ``SIGNOFF PASS`` with 30 checks, the record
check holding every figure within 2% of ``signoff.csv``
(``release_llc_bank_revb_9ac6420.txt``)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slice's release bars were not run on these layouts; with the slew rows
open its Revision B release run must fail.

Revision B with the clock wires held
------------------------------------

The Revision B repair now holds the clock network's wires and keeps the
free tracks beside them (``revb.rst``, section Clock wires held), and make
built both levels' Revision B again at commit 160dc04. The bank's layout
changed (its ``rst_n`` keeps out of the slice's clock wires), so both
levels ran again, one at a time, with 11 threads and ``--record``. A whole
run of the bank on the layout of commit 198d63e was stopped after 10
minutes, while the deck ran, when the repair was to change again; it wrote
no report.

.. list-table:: Runs on the Revision B layouts of commit 160dc04
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold
     - Time
   * - Bank Revision B run 6
     - ``SIGNOFF PASS``, 29 passed, frozen among them
     - +61.4 ps
     - +4.2 ps at FF (10 ps uncertainty)
     - 20 min
   * - Slice Revision B run 10
     - ``SIGNOFF OPEN``, 29 passed, electrical open on 5 pins at SS, 2 at TT,
       2 at FF, the worst 103.2 ps
     - +32.4 ps (func, SS)
     - +3.4 ps at FF, +9.1 ps at SS (10 ps uncertainty)
     - 1 h 59 min

Bank run 6 (``signoff_llc_bank_revb_run6.txt``) wrote its figures to
``signoff.csv``: setup 61.4 ps (61.6 in run 5), hold 4.2 ps (4.3), cell
area 7,323.0 um2, power 100.39 mW; its worst data transition is 80.9 ps at
``rebuffer22084/A`` and its IR drop 0.85% on VDD. Slice run 10
(``signoff_llc_slice_revb_run10.txt``) passed the design-rule deck
with no marker, LVS, the routing check, the frozen table (clock tree
among them), IR drop (1.01% on VDD, 1.02% on VSS) and power (827.9 mW at
full load), and wrote its figures to ``signoff.csv`` in place of run 9's
(1,126 nets routed again, against Revision A, by its count). Its one open
check is electrical, on the five pins of the pending list:

.. list-table:: Data pins over 90 ps, slice Revision B run 10
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``rebuffer53738/A``
     - 103.2 ps
     - 100.1 ps
     - 99.2 ps
   * - ``rebuffer29962/A``
     - 95.9 ps
     - 92.4 ps
     - 90.9 ps
   * - ``rebuffer40073/A``
     - 95.4 ps
     - under 90 ps
     - under 90 ps
   * - ``rebuffer53363/A``
     - 93.1 ps
     - under 90 ps
     - under 90 ps
   * - ``rebuffer30263/A``
     - 90.4 ps
     - under 90 ps
     - under 90 ps

The flow's extraction had read the same five pins at SS to 0.1 ps. Against
run 9, ``rebuffer53363/A`` and ``rebuffer30263/A`` fell under 90 ps at TT
and FF, ``rebuffer40073/A`` is new, and setup gained 2.4 ps while hold at
FF gained 0.2 ps::

  OPEN  electrical   7 of 13 items passed, 685 s
          fail slew/func/SS: 5 pins over; worst rebuffer53738/A 0.1032 ns (at most 0.09), rebuffer29962/A 0.0959 ns (at most 0.09)
  PASS  slack        36 of 36 items passed, 702 s
  PASS  lvs          7 of 7 items passed, 1664 s
  PASS  drc          3 of 3 items passed, 6341 s
  SIGNOFF OPEN llc_slice-revb (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

After these runs the keys of all four configurations are current
(``scripts/signoff_current.py check``), so ``make signoff`` runs none of
them again until an input changes.

The bank's Revision B release key went stale with its new layout, so its
release bars ran again (``make release signoff_configs=llc_bank_revb``, 11
threads, 17 minutes) and ended ``SIGNOFF PASS`` with 30 checks, the record
check holding every figure within 2% of ``signoff.csv``
(``release_llc_bank_revb_160dc04.txt``)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS llc_bank-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slice's release bars were not run on these layouts; with the slew row
open its Revision B release run must fail.
