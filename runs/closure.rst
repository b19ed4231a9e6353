Closure of Revision A
=====================

These records follow the misses that were left after the first full pass, one
class at a time: the cause, the fix and the figures before and after. The
layouts named "before" were built from commit 75da34e, which has the layout
scripts of 5138deb. Those named "after" were built with the layout scripts of
commit ca98522 and measured with the own checks of that commit; the whole
sign-off runs of those layouts are in ``signoff.rst``.

Input hold and the flow's reading
---------------------------------

Sign-off read hold 6.4 ps worse than the flow at ten ``core_wd_data``
inputs in slice run 4, and the flow's routed repair was given 10 ps of hold
margin to cover it. The cause is the reference of the port budget.
``at_mean_arrival`` picks the register whose
clock arrives nearest the mean, and the input delay counts from that
register's clock. The routed repair sourced the constraints before it read
the extracted parasitics, so the register was chosen on arrivals without
wires (mean 453 ps at SS), and once the wires were read it clocked 14.2 ps
after the routed mean (649 ps). Sign-off chooses it on the routed arrivals.
Every input then arrived 14.2 ps later in the flow than in sign-off at SS,
and 8.9 ps later at FF, which is hold read that much better::

  before spef slow: mean 453.11, reference u_memory_merge.wb_column[936]$_DFFE_PP_/CLK at 453.23 (+0.12)
  after spef slow: mean 649.38, reference u_memory_merge.wb_column[936]$_DFFE_PP_/CLK at 663.54 (+14.16)
  after spef fast: mean 404.72, reference u_memory_merge.wb_column[936]$_DFFE_PP_/CLK at 413.61 (+8.89)
  re-read slow: mean 649.38, reference u_fill_router.slot_beat[132]$_DFFE_PP_/CLK at 649.41 (+0.03)

The routed repair and its report now read the parasitics first, and the
clock tree step estimates the placed parasitics before it sources the
constraints. On the same layouts (75da34e) the flow then reads the worst
hold as +2.53 ps at ``core_req_data[60]`` into
``u_request_router.u_input.entry[52]``, and sign-off's slack check (slice run
5) reads +2.4 ps at that same path. The rest of the path (input
transition, net parasitics, derates and capture clock) was not compared stage
by stage, since the two readings agree within 0.13 ps once the reference is
chosen alike. With the readings that close, the
slice's hold margin in the routed repair goes from 10 to 5 ps, which is kept
for flat timing, where the mean that the budgets count from takes in the
banks' registers.

.. list-table::
   :header-rows: 1

   * - Reading of the 75da34e slice at SS
     - Reference register's offset from the mean
     - Worst input hold
   * - Flow, constraints before parasitics
     - +14.2 ps
     - +21.6 ps (``core_wd_data[1]``)
   * - Flow, parasitics first
     - +0.03 ps
     - +2.53 ps (``core_req_data[60]``)
   * - Sign-off, slice run 5
     - chosen on routed arrivals
     - +2.4 ps (``core_req_data[60]``)

Clock transition at every clock pin
-----------------------------------

The own check now walks every clock net from its port (``own_checks.rst``).
On the layouts of 75da34e it failed at ten bank pins, all buffer inputs: the
SRAM clock buffers, fed over 79 to 98 um of wire from a tree net chosen for
its arrival, reached 102.7 ps at SS, and three tree buffers whose input nets
carried such branches reached 78.0 ps. Register and SRAM clock pins stayed at
57.6 ps and 28.4 ps. The fix was reached in four steps, each judged in the
routed repair's own extraction:

.. list-table::
   :header-rows: 1

   * - Bank layout
     - Worst clock pin at SS
     - Over 70 ps
   * - One buffer beside each SRAM (75da34e)
     - 102.7 ps at ``clkbuf_sram_16/A``
     - 10
   * - One buffer at the tree net, driving the branch to the SRAM
     - 114.0 ps at an SRAM clock pin
     - 17
   * - Two buffers, one at each end, branches up to 134 um
     - 84.8 ps at a second buffer's input
     - 3
   * - Two buffers, branches within 80 um
     - 72.8 ps at a leaf that drives 16 clock gates
     - 2
   * - The tree aimed at 60 ps
     - 72.1 ps at ``clkbuf_leaf_54_clk/A``
     - 1
   * - Clock nets over 70 ps split in the routed repair (ca98522)
     - 68.2 ps at ``clkbuf_sram_feed_2/A``
     - 0

A single buffer cannot drive both a long branch and the SRAM's large clock
pin, so each SRAM is fed by two: the one at the tree end keeps the branch
off the tree net, and the one beside the SRAM drives the pin. The tree
builder aims its leaves under the limit on placement estimates, and routed
nets read up to 20% over them, so it now aims at 60 ps. The routed repair
split data nets only, and a clock net over its limit had no repair; it now
splits clock nets too, with the buffer allowed near the driver, where it
takes the far loads' wire off the driver. The flat slice, with the eight
banks' own netlists, had 81 pins over the limit before and none after (68.2
ps). At FF the worst pin is well under the limit.

Flat skew and flat hold
-----------------------

Flat, the banks' registers clocked 20 to 45 ps ahead of the top's, because
the tree builder balances each bank's clock pin by the insertion delay of the
bank's timing view on placement estimates. The registers' spread ran from
581 ps (bank 5) to 692 ps (the response merge's output registers), 111.3 ps
at SS. The port budgets count from the register nearest the mean arrival,
and flat that mean is drawn down by the banks' 70,016 registers, so the top's
input registers, clocked late against it, missed hold by 25.6 ps at SS.

Moving the bank pins at the clock tree step, on placement estimates, did not
serve: the estimate put the banks' registers 2 to 23 ps after the top's mean
where extraction later put them 20 to 45 ps before it, since the estimate
overstates the long top-level branches to the bank pins (bank pins by 62 ps,
the top's registers by 40 ps). The balancing therefore runs in the routed
repair, on the extraction, with the bank's routed register mean at SS from
its views (325.3 ps with the late derate). In the layouts of ca98522 it added
three buffers, at banks 3, 4 and 7, and left every bank within 8.0 ps of the
top's mean::

  clock balance: round 0, u_bank3 registers at 661.7 ps, 13.9 ps short of the top's 675.6
  clock balance: round 1, u_bank3 registers at 682.0 ps, -6.4 ps short of the top's 675.6

The 256 unannotated drivers of the flat run all drive nothing (adder
outputs without loads, unused input ports), so there is no wire to annotate.
The measurement session now stops on any unannotated driver that has a load;
with one bank's parasitics left out it stopped on 57,041 such drivers.

.. list-table::
   :header-rows: 1

   * - Flat slice with its banks
     - 75da34e
     - ca98522
   * - Skew at SS
     - 111.3 ps
     - 79.8 ps
   * - Skew at FF
     - 87.1 ps
     - 51.4 ps
   * - Hold, worst of func and shift, SS
     - -25.6 ps
     - +6.3 ps
   * - Hold, worst of func and shift, FF
     - -16.6 ps
     - +5.8 ps
   * - Setup, func, SS
     - +45.8 ps
     - +31.2 ps
   * - Top alone, skew at SS
     - 71.7 ps
     - 79.8 ps
   * - Bank alone, skew at SS
     - 77.1 ps
     - 48.5 ps

The top's own spread did not come down (79.8 ps at SS). Its latest registers
are the response merge's head registers and its earliest the request queues;
the flat figure now equals the top's own, with the banks inside it.

SRAM clock arrival
------------------

The plan put the SRAM clocks 30 ps ahead of the registers' mean. The two-
buffer feeds of ca98522 clock them from 17.0 ps before to 14.1 ps after the
mean at SS (6.0 ps before on average) and from 7.6 ps before to 16.3 ps
after at FF. The bank's routed repair reads setup +62.1 ps and hold +9.35 ps
on those layouts, so the specification now gives the arrival as built and
the 30 ps only ranks the tree nets. The bank's sign-off run judges the
slack at the SRAM pins (``signoff.rst``).

Bank utilization
----------------

The floorplan figure is now taken after placement and its repair, before the
clock tree (``own_checks.rst``): 52.43% against 53% +/- 2, passing. Routed,
the bank of ca98522 stands at 57.98%, of which the clock tree and the repair
that follows it add 4.11 points, the repair at global routing 1.43 and the
routed repair under 0.01.

Idle power of the whole slice
-----------------------------

The idle figure now takes every bank's clock from the slice's idle trace, in
which all eight root gates stay closed (``own_checks.rst``). On the layouts
of ca98522 the slice draws 10.957 mW in idle against 90.351 mW at full load,
12.13% at SS (limit 15%): the top 6.801 mW (7.53 points) and each bank
0.519 mW of leakage alone (0.57 points each). On 75da34e the figure was
10.71%; the rise is leakage, with more SLVT cells in the new layouts (8.1%
in the bank, 9.4% flat).

Revision B's room
-----------------

``revb_estimate.rst`` times the routed layouts of 75da34e under Revision B's
constraints. The bank needed about 27 instances against its 1,623 (3%); the
slice about 439 against 3,498 with no blanket hold margin, but 6,877 with
the routed repair's 10 ps margin. On the layouts of ca98522, whose slice
repair keeps 5 ps, ``make revb-estimate`` passes both levels: the bank's
estimate is 23 instances and its trial repairs 25 and 93, against 1,643; the
slice's estimate is 470 and its trials 890 and 2,086, against 3,460. The SRAM
inputs that miss hold had room for their buffers within 10 um on 75da34e.

The crossing nets are not settled. On 75da34e, 286 of the slice's nets
across a bank row read over 90 ps in the flow's extraction and met it with a
stronger driver, which Revision B allows, and ten already had a BUFx16f
driver and read 90 to 104 ps (about 99 to 115 ps in sign-off's extraction);
they start beside the outer banks and are the longest (3.1 to 3.6 kOhm). On
ca98522, 441 crossing pins read over 90 ps, 13 of them behind BUFx16f
drivers (90.8 to 119.9 ps, the worst a net that runs the 190 um of the
channel between banks 2 and 3), and 16 pins stay over after a trial repair.
Three ways were weighed:

* Five times the M7 spacing (in place since bf44a37) brought the coupling
  down, and what is left is the wire's resistance.
* A 0.16 um M7 width, from the layer's width table, left 1,607 rect-only
  markers at the tapers near pins in an earlier run. The router tapers
  non-default wires near pins and does not honour an instruction to stop
  (its help says so).
* M9, unused and without a width table, would cut the resistance about five
  times at 0.16 um, but the top's routing layers end at M7 by the
  requirements and the locked limits.

Feedthrough repeaters inside the banks need bank ports and an RTL change
after the freeze, and repeater rows in the channels a floorplan change; none
of these was built. The ten nets stay open for Revision B in the pending
list.

Records and continuous integration
----------------------------------

Stages are now redone when the content of their inputs changes
(``rebuilds.rst``). The last landing's CI ran in 1,158 s, under the
20-minute aim, so no check was dropped or trimmed.
