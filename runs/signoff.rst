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
