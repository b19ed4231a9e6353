LLC slice integration
=====================

The LLC slice is one 512 KB last-level cache slice in ASAP7, and the server
processor carries 64 of them, one in each core tile. You place it as a hard
block (``llc_slice``) that holds eight hardened banks (``llc_bank``) around a
shared top. It faces the mesh stop of the core on its north edge and
the memory controller on its south edge, and takes its register port, clocks,
resets and scan on its west edge. Its east edge abuts the next tile. The
ports and their protocol are given in the LLC slice interface, and the design
behind them in the LLC slice specification.

The slice is delivered in two revisions. Revision A tapes out first.
Revision B, the next stepping, keeps the outline, pins, power grid, clock tree
and scan chains of Revision A, so you integrate both in the same way.

Outline and layers
------------------

The outline is a rectangle 892.08 um wide and 475.20 um tall. Its width lies
on the 0.432 um site and M5 pin grid, and its height on the 2.16 um grid of
row pairs and M4 tracks. The slice routes on M1 to M7 and uses no layer above
M7, which leaves M8 and M9 over it to the chip.

Inside, the banks (211.68 um by 190.08 um) stand in two rows of four from
10.08 um off the west edge, 10.03 um apart. Banks 0 to 3 are placed R0 in the
north row and banks 4 to 7 mirrored (MX) in the south row, so that all port
edges face the 86.4 um spine of top logic between the rows. Strips of 4.32 um
along the north and south edges hold the port registers.

Pins
----

The signal pins are spread evenly over the tracks of their layer. On the
north and south edges the handshakes stand in the middle of the group, so
that each reaches all of its registers within a cycle, and the two beat buses
of each edge are interleaved bit by bit. The LEF gives the exact places.

.. list-table:: Pin sides and layers
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Ports
   * - North
     - M5
     - 178.4 to 713.7 um from the west corner, the middle 60% of the edge
     - Core side (``core_req``, ``core_wd``, ``core_rsp``), 648 pins
   * - South
     - M5
     - The same span as the north edge
     - Memory side (``mem_req``, ``mem_wb``, ``mem_fill``), 643 pins
   * - West
     - M4
     - 209.6 to 265.6 um from the south corner, level with the spine
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register port,
       ``scan_en``, ``scan_in`` and ``scan_out``, 96 pins

East edge
---------

The east edge abuts the next tile and carries no pins. Banks 3 and 7 end
5.18 um short of it. The rows of the top, with their M1 and M2 rails, run to
the east and west edges, so cells of the top can stand right at the east
edge. Along the north and south edges the rows stop 0.54 um short, because a
rail there would get no via to the M5 straps. Where the rows of the next tile
meet those of the slice, its rails must carry the same supply on the same
rows, or stop short of the shared edge.

Clocks and resets
-----------------

``clk`` is the core clock at 900 MHz (1,111 ps) in functional mode and runs
at 100 MHz while the chains shift. ``reg_clk`` runs at 100 MHz and needs no
phase relation to ``clk``, because the register port crosses into ``clk``
through two-flop synchronizers. The clock transition limit is 70 ps at each
pin of the clock network.

Inside, ``clk`` feeds the registers of the top through a tree and each bank
through a root clock gate. Where needed, buffers beside a bank clock pin bring
the mean arrival at the bank registers within half a buffer of the mean at
the top registers. In the routed repair of the layouts of commit b31c4fe the
top mean was 688.2 ps after the ``clk`` pin at SS, and each bank lay within
9.2 ps of it (the run record Sign-off, section Occupancy and reset bound). The
port budgets count from this mean arrival, so your clock tree must bring
``clk`` to the slice that much earlier than to the registers of the mesh stop
and the memory controller.

``rst_n`` and ``reg_rst_n`` are active low. Each asserts asynchronously at the
pin and is released through a two-flop synchronizer in the domain of its
clock, and ``reg_rst_n`` also through one into ``clk``. Hold is not checked
from the reset pins, and each must reach its synchronizers within one core
cycle after its input delay in the table below. Keep ``rst_n`` low for at
least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
You can assert and release the two together or apart, in any order.

While ``rst_n`` is low the slice holds its readies and valids low. The reset
forces them low straight from the pin, without waiting for its synchronizer,
and those paths are timed to one core cycle between the input delay of
``rst_n`` and the output delay of the port. After ``rst_n`` rises each bank
sweeps its tags, and the readies rise when the sweep ends (the LLC slice
interface, section Resets). When you assert
``rst_n``, the core side and the memory side must drop the transfers in
flight (the LLC slice interface, section Resets).

Port budgets
------------

The table gives the delay outside the slice that the constraints allow at
each port. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output
loads 4 fF. The delays count from the mean clock arrival at the registers of
the slice, and the minimum is 0, so an input must hold until that arrival and
an output can change from it on. The data transition limit of 120 ps applies
at the ports as well.

.. list-table:: Input and output delays outside the slice
   :header-rows: 1

   * - Ports
     - Clock
     - Func, in and out
     - Shift, in and out
   * - Core side, ``core_*``
     - ``clk``
     - 500 ps and 550 ps
     - 2 ns
   * - Memory side, ``mem_*``
     - ``clk``
     - 450 ps and 450 ps
     - 2 ns
   * - Register port, ``reg_*`` except ``reg_clk`` (``reg_rst_n`` among
       them)
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``scan_en``, chains 0, 2 and 3
     - ``clk``
     - 222 ps
     - 2 ns
   * - Chain 1, ``scan_in[1]`` and ``scan_out[1]``
     - ``reg_clk``
     - 2 ns
     - 2 ns

The budgets of ``rst_n`` and the scan ports, and those of the core and memory
sides in shift mode, are 20% of the period of their clock.

Power grid
----------

The supply pins of the slice are its M7 straps, VDD and VSS, which run across
the whole slice and over the banks. Your chip grid meets the slice there,
with vias from your M8 straps onto the M7 straps where they cross. Inside,
the M7 straps join the M6 supply pins of each bank with vias at a 0.078 um
cut pitch. The M5 and M6 straps of the top feed its cells and stop at the
banks, which carry straps of their own. Rails of 0.018 um on M1 and M2 run
along the rows at both levels.

.. list-table:: Rails and straps
   :header-rows: 1

   * - Layer
     - Width, VDD to VSS spacing
     - Pitch
     - Use
   * - M5
     - 0.12 um, 0.072 um
     - 5.4 um
     - Straps in the top and in the banks, with vias onto the SRAMs' M4
       supply bars
   * - M6
     - 0.288 um, 0.096 um
     - 5.4 um
     - Straps in the top, and the supply pins of the banks
   * - M7
     - 0.544 um, 0.32 um
     - 10.8 um, offset 2.0 um
     - Straps over the whole slice, and the supply pins of the slice

The static drop limit is 3% on each rail. Because the drops of the levels
add, the specification shares it, 1.5% in the bank and 1.5% in the top. The
bank's check is fed where the M7 straps cross its M6 pins, and the top's check
draws the full-load power of each bank at those pins, so no drop falls
between the two. The slice thus takes the whole limit below its M7 pins. The
drop of your grid down to those pins is not part of that share, and you must
budget it at chip level.

Idle behaviour
--------------

The clock of each bank passes through a root clock gate in the top. The gate
is open while the synchronized ``rst_n`` is asserted, while the bank reports
that it is busy, and for three cycles after the top last launched anything
toward the bank. Its enable is set in the cycle of the launch, so a bank wakes
without losing a cycle and you see no added latency. A bank whose only work is
reads waiting for their fills counts as idle, and the fill's launch opens the
gate.

Once no port has shown a valid, a request or a low ready for 33 cycles, and
each outstanding request is a read that waits only for its fill, all eight
root gates are closed. An idle bank then draws its leakage alone. The clock
of the top keeps running through its tree, the root gates and the registers
that no gate stops, so the top takes most of the idle power. The
specification derives this bound (section Clocks and clock gating), and the
testbench checks it in each quiet stretch of its runs under ``make bench``.
The idle figure is standard-cell power with the clock running and no
requests, over that at full load, from the idle and workload runs of the
testbench. Only SS, one idle window and one workload window were run.

Scan
----

The slice has full scan. Each flip-flop is a scan flip-flop (``SDFH``), and
each clock gate, the root gates included, passes the clock while ``scan_en``
is high. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Each bank holds
two chains of 4,376 stages, which the RTL strings into chains 2 and 3.

.. list-table:: Scan chains on the layouts of b31c4fe
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Stages
   * - 0
     - ``clk``
     - The top's ``clk`` registers
     - 21,703
   * - 1
     - ``reg_clk``
     - The register port's ``reg_clk`` registers
     - 55
   * - 2
     - ``clk``
     - Banks 0 to 3, the two chains of each bank in turn
     - 35,008
   * - 3
     - ``clk``
     - Banks 4 to 7, in the same way
     - 35,008

Shift with ``scan_en`` high, both resets released and both clocks at the
shift rate. A full load of chains 2 and 3 then takes 350 us. ``SDFH`` has only
an inverted output, so each stage inverts, and a chain of odd length ends in
an inverter. Each chain therefore shifts its input to its
output unchanged. The layout writes the order of each chain and the inversion
at each stage to ``build/LEVEL/place/scan_chains.tsv``.

Keep ``scan_en`` low in functional mode. Sign-off takes it as a constant in
each mode, so its transitions are not timed at the functional period, and you
change it only at the shift rate. The shift simulation of both routed
netlists passes all chains with all stages in order. No capture or test
pattern has been simulated.

Revision B
----------

Revision B carries the aging guard band that the foundry brought from the
silicon of the lead product. Its constraints are read after those of each
level and add two settings, a hold uncertainty of 10 ps on all clocks at SS
and FF in place of 5 ps, and a data transition limit of 90 ps. The clock
period and the clock transition limit stay as they are. The RTL, the macros,
the pins, the floorplan, the clock tree and its gates and the scan chains are
frozen. The repair may only buffer, resize and swap thresholds within the
SLVT cap of 28%, and may add or move at most 3% of each level's instances.

For you, Revision B has the same outline, pins, power grid, clock entry, port
budgets and scan chains as Revision A. Its netlists, parasitics, timing views
and constraints differ, and its data transitions, at the ports too, are held
to 90 ps. The nets from the port strips across a bank row are the tightest
against that limit (the run record Closure of Revision A, section Revision
B's room).

Figures
-------

The figures are those of the layouts that make built at commit b31c4fe
(Revision A's slice with 14-bit occupancy counters and its reset bound per
side; the bank as in release 1.0) and at commit 160dc04 (Revision B of both
levels, with Revision A's clock wires). Sign-off runs are named by level and number as in the run records,
and the other checks by their make target, run on that build folder. The
SRAM views are typical only, so each slack and power figure that involves an
SRAM is an estimate. Both levels of Revision A are signed off (bank run 9,
slice run 9), and so is Revision B's bank (its run 6). Revision B's slice is
not: its whole run 10 passes every check but electrical, which reads five
data pins over 90 ps at SS, the worst 103.2 ps.

.. list-table:: Timing, IR and power by level and revision
   :header-rows: 1

   * - Figure
     - Revision A, ``llc_bank``
     - Revision A, ``llc_slice``
     - Revision B, ``llc_bank``
     - Revision B, ``llc_slice``
   * - Setup slack, worst of func and shift at SS, TT and FF
     - +61.6 ps (bank run 9)
     - +28.7 ps (slice run 9), flat +21.7 ps (``make flat-timing``)
     - +61.4 ps (bank Revision B run 6)
     - +32.4 ps (slice Revision B run 10), flat +32.1 ps
       (``make signoff-own-revb``)
   * - Hold slack, worst of func and shift at SS, TT and FF
     - +9.3 ps (bank run 9)
     - +6.5 ps at FF, +14.3 ps at SS (slice run 9), flat +6.6 ps at FF, +12.7 ps at SS
       (``make flat-timing``)
     - +4.2 ps with 10 ps of uncertainty (bank Revision B run 6)
     - +3.4 ps at FF and +9.1 ps at SS with 10 ps of uncertainty (slice
       Revision B run 10), flat +7.2 ps at SS and +4.2 ps at FF (``make
       signoff-own-revb``)
   * - Core clock skew at SS and FF
     - 48.5 ps and 35.8 ps (``make measure-skew-llc_bank``)
     - Top alone 57.1 ps and 35.2 ps, flat 68.5 ps and 53.5 ps (``make
       measure-skew-llc_slice``)
     - 48.5 ps and 35.8 ps (``make signoff-own-revb``)
     - Top alone 58.9 ps and 36.5 ps, flat 68.7 ps and 53.6 ps (same run)
   * - Worst data transition at SS
     - 106.2 ps against 120 ps (bank run 9)
     - 107.9 ps against 120 ps at ``rebuffer1984/A`` (slice run 9)
     - 80.9 ps against 90 ps (bank Revision B run 6)
     - 5 pins over the 90 ps limit, the worst 103.2 ps at ``rebuffer53738/A``
       (slice Revision B run 10)
   * - Worst clock network transition at SS
     - 68.2 ps at the input of an SRAM feed buffer (``make
       measure-clock-transition``)
     - Flat, the same pin in a bank (same run)
     - 68.2 ps at the same pin (``make signoff-own-revb``)
     - Flat, 69.4 ps against 70 ps at a top clock buffer (same run)
   * - Static IR drop
     - 0.85% on VDD (bank run 9)
     - 1.01% on VDD, 1.02% on VSS (slice run 9)
     - 0.85% on VDD (bank Revision B run 6)
     - 1.01% on VDD, 1.02% on VSS (slice Revision B run 10)
   * - Power at full load at SS, SRAMs included
     - 100.39 mW (bank run 9)
     - 827.7 mW with the banks (slice run 9)
     - 100.39 mW (bank Revision B run 6)
     - 827.9 mW with the banks (slice Revision B run 10)
   * - Idle standard-cell power over full load at SS
     - 0.519 mW of leakage, 0.58 points of the slice figure (``make
       measure-idle-power``)
     - 11.70%, 10.444 mW against 89.295 mW, the top 6.288 mW and 7.04
       points (same run)
     - counted in the slice figure
     - 11.86%, 10.618 mW against 89.539 mW (``make signoff-own-revb``)

Hand-off views
--------------

``make handoff`` builds the views of each revision in ``build/handoff/reva/``
and ``build/handoff/revb/``, one set for each level. The slice's netlist
instantiates ``llc_bank`` eight times, and its parasitics cover the nets of
the top, so a flat analysis reads the bank's netlist with it and the bank's
parasitics once for each instance.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The layout of the level. The slice's contains the eight banks.
   * - LEF
     - Abstract with the outline, the pins and the supply pins (M7 for the
       slice, M6 for the bank)
   * - Liberty
     - Timing models at SS, TT and FF
   * - Netlist
     - Verilog netlist of the routed level, with its scan chains
   * - SPEF
     - Extracted parasitics of the routed level
   * - SDC
     - Constraints of the func and the shift mode, with the guard band in
       Revision B's folder
   * - Routed database
     - The router's database of the routed level, from which an ECO starts.
       The slice's Revision B database also holds an unplaced copy of the
       bank's Revision B abstract named ``llc_bank_revb``, which its repair
       routed against; nothing instantiates it
