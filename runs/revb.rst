Revision B repair
=================

Revision B takes each level's routed Revision A layout and repairs it under
the guard band: 10 ps of hold uncertainty at SS and FF in place of 5 ps, and
a 90 ps data transition limit in place of 120 ps (``constraints/revb.sdc``,
read after each level's own constraints). The repair (``eco/LEVEL.tcl`` with
``eco/revb.tcl``) times the Revision A database on its own extraction, holds
the clock network from each clock port down to the registers, SRAMs and
banks, its wires included, and then resizes and buffers for slew, setup and
hold. Only new, resized and moved cells are legalized, and only their nets
are taken up and routed again; the routers may move other signal wires to
make way, never a clock wire (section Clock wires held).
``make final-revb-LEVEL`` builds a level from Revision A's results, and the
slice's repair times its banks by the Revision B bank's views.

The figures here are the flow's timing on its own extraction, with both
modes' paths in one flow mode (scan enable free). Sign-off's figures are in
``signoff.rst``. The Revision A layouts are those of the layout scripts of
commit ca98522, and the repair scripts are those of this record's commit.

Bank
----

The bank met the guard band's hold uncertainty already (+4.35 ps at FF) and
had 55 pins over 90 ps, short nets behind small drivers. The repair resized
53 cells (14 to another size, 39 to another threshold voltage) and added 19
buffers, and no cell moved::

  revb: revision_a     slew   55  capacitance   0  hold     4.35 ps  setup    62.13 ps
  revb: repair_design  slew    0  capacitance   0  hold     4.35 ps  setup    62.13 ps
  cells new or resized: 72, nets unrouted: 136
  route markers left: 0
  slew violations 0, capacitance violations 0, worst hold 4.36 ps, worst setup 62.13 ps

Slice
-----

Under the guard band the slice read 498 pins over 90 ps and hold +0.80 ps.
Most of those pins are at the far end of the nets from the port strips
across a bank row, where no repeater can stand. Five repairs were routed and
extracted. They differ only in what the repair may do to those nets.

.. list-table:: Slice repairs (flow extraction, SS; pins over 90 ps after routing)
   :header-rows: 1

   * - Repair
     - Pins over 90 ps
     - Worst
     - Added, resized, moved
     - Result
   * - 1. Every data net free
     - 22
     - 254.0 ps
     - 624, 604, 8
     - Buffers put ahead of the crossings in the strips (``BUFx12f`` where a
       ``BUFx16f`` drove), and nets routed again with detours
   * - 2. Crossing nets held against buffering, drivers upsized
     - 24
     - 257.2 ps
     - 141, 594, 167
     - Upsized drivers' nets routed again, some with detours
   * - 3. Crossing nets held with the cells at both ends
     - 441
     - 119.9 ps
     - 141, 158, 0
     - Revision A's crossings, over 90 ps behind ``BUFx4`` drivers
   * - 4. Crossing nets and their loads held, drivers upsized
     - 25
     - 253.9 ps
     - 140, 589, 163
     - 427 drivers cured, four nets routed 22% to 72% longer
   * - 5. As 4, with the four drivers of 4 kept
     - 25
     - 123.1 ps
     - 140, 585, 163
     - No held net routed over a fifth longer

Repair 5 is the one built. The four detoured nets of repair 4 came back
longer after their upsized drivers were placed (each is now driven as in
Revision A)::

  longer route: net59869 from 196.3 to 330.2 um
  longer route: net59884 from 209.8 to 272.4 um
  longer route: net62253 from 196.0 to 336.5 um
  longer route: net63968 from 219.3 to 267.5 um

The 25 pins that stay over 90 ps are all at the far ends of crossing nets
that already have ``BUFx16f`` drivers, or of the four kept ones. The worst,
``input349/A`` at 123.1 ps, read 119.9 ps in Revision A; its neighbours' new
routes changed its coupling. Revision B cannot cure them, since the
floorplan, which leaves no rows over or between the banks, is frozen. They
are the reason that the slice's Revision B is not signed off (see the pending
list). The 160 cells that moved without a change of master are hold buffers
in the north and south strips that gave way to upsized drivers beside them.

::

  revb: revision_a     slew  498  capacitance   0  hold     0.80 ps  setup    31.20 ps
  signal nets with a routing rule held: 1987, with 1992 cells that they load or that the level holds
  revb: repair_design  slew  441  capacitance   0  hold     0.80 ps  setup    31.20 ps
  buffers upsized on pins over the limit: 427
  revb: upsize         slew   21  capacitance   0  hold     0.80 ps  setup    31.20 ps
  revb: hold           slew   21  capacitance   0  hold     5.09 ps  setup    31.20 ps
  held nets routed over a fifth longer: 0
  slew violations 25, capacitance violations 0, worst hold 5.16 ps, worst setup 30.22 ps

Trial: a wide M7 on the 25 nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 nets that stay over 90 ps carry 3.1 to 4.5 kOhm and 18 to 23 fF in
the flow's extraction (``eco_split_net93909``, the worst: 4,472 Ohm, 16.1 fF
to ground and 6.3 fF of coupling, 184 um of M7 and 39 um of M6), so their
wires' resistance binds, and the M7 width table offers 0.16 um, five times
the default width. One trial repair gave those 25 nets a rule of 0.16 um
width and 0.16 um spacing on M7 and took their wires off before the
incremental route. It ran from a copy of ``eco/revb.tcl`` outside the
repository with this block ahead of the incremental route, on the rebuilt
layouts of commit 9a0ba03, and is not part of the build::

  create_ndr -name cross_bank_wide -spacing {M7 0.16} -width {M7 0.16}
  foreach name $::env(ECO_WIDE_NETS) {
    set net [$block findNet $name]
    $net setNonDefaultRule [$block findNonDefaultRule cross_bank_wide]
    odb::dbWire_destroy [$net getWire]
  }

The router ended with no marker after one pass of rerouting (61 markers,
74 nets), unlike the Revision A trial of the width, but the wide wires did
not fit the channels beside the held crossings: 20 held nets came back over a
fifth longer, up to 366.7 um for a route of 196.0 um, and the flow's
extraction then read 46 pins over 90 ps, the worst 316.6 ps
(``hold82594/A``), and setup +10.9 ps. In that extraction the widened
``eco_split_net93909`` carried 4,240 Ohm against 4,472 Ohm before, so the
width bought little resistance there. The trial was not built; the 25 pins
stay open.

Routes of the crossing nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later look at the routed Revision B slice (the rebuilt layout of commit
9a0ba03, timed at SS on the flow's extraction under Revision B's
constraints, with each ruled net's wire decoded layer by layer) found that
the 25 nets are not limited by the straight wire's resistance but by their
routes. Of the 1,121 ruled nets with a ``BUFx16f`` driver and at least
185 um of M7, the 733 that run straight (under 2 um of M6, at most 16 vias)
read 54.6 to 79.6 ps at their far ends. The 25 pins over 90 ps sit on
routes with 27.6 um of M6 and 56 vias on average, against 3.1 um and 14 for
the 1,251 crossings at or under 90 ps. ``eco_split_net93909``, the worst,
changes M7 track 88 times over the bank row between x = 666 and 671 um,
stepping across on M6 (38.9 um of M6, 176 vias), which gives its 4,472 Ohm.

They all cross the north or south bank row near the middle of the slice,
where the ports' handshakes and their registers stand. At y = 370 um, in the
middle of the north bank row, the 8.1 um of M7 between the supply strap
pairs at x = 661 and 672 um hold 26 ruled nets at 0.32 um pitch, which is as
close as the router set the 5x spacing rule's wires anywhere, while the
columns 10 to 20 um to either side hold 10 to 16 nets in their 9.4 um. A net
routed again in the repair finds no straight track there and zigzags.

Eight trials ran from copies of ``eco/revb.tcl`` and ``eco/llc_slice.tcl``
outside the repository, on the same rebuilt layouts, each with the four
held drivers upsized like the rest (the level's list of held driver nets
emptied), and then the flow's extraction and the repair's timing report.
None was built; the counts are of pins over 90 ps at SS in that report, with
the committed repair's 25 (worst 123.1 ps) to compare:

.. list-table:: Trials on the routes of the crossing nets
   :header-rows: 1

   * - Trial
     - What changed in the repair
     - Pins over 90 ps
     - Worst
   * - A
     - M7 capacity of the incremental global route set to 0.6 of its tracks,
       since the ruled wires sit five tracks apart where the global router
       counts three
     - 22
     - 121.5 ps
   * - B
     - A, and the wires taken off all 145 ruled nets with a pin in x = 650
       to 690 um, so that they are routed together
     - 28
     - 143.5 ps
   * - C
     - The row-side buffer of each of the 157 ruled nets with a strip pin in
       x = 640 to 700 um moved under that pin (157 more cells moved) and
       the nets routed again
     - 20
     - 261.8 ps
   * - D
     - C for all 1,279 two-pin ruled nets between a strip and a row (1,212
       cells moved in all)
     - 23
     - 137.4 ps
   * - E
     - M6 closed over both bank rows before the global route, like M3 and
       M5 in Revision A, and the wires taken off the 60 nets that ran on M6
       there
     - the global route stopped: the middle column at up to 200% of its
       capacity near (666.9, 449.2) um
     -
   * - F
     - E's closure after the global route, before the detailed route (45
       nets lose their wires)
     - 19, and hold +1.25 ps
     - 275.8 ps
   * - G
     - The 158 ruled nets with a pin in x = 645 to 695 um that the repair
       leaves alone set aside (wires off) while the repair's nets are routed
       on a fresh global route, and then routed after them
     - 318, setup -76.8 ps
     - 492.6 ps
   * - H
     - The 106 ruled nets with a pin in x = 645 to 695 um that read under
       70 ps in Revision A's timing given a 3x M7 spacing in place of 5x,
       and all 176 ruled nets there routed again
     - 17
     - 123.1 ps

In trials A to F and H the nets that were routed again found M7 full in
the middle columns and detoured 30 to 100 um sideways, on M4 and M6 in the
strips and the spine or over the banks; in trials A to F the nets of the
four drivers that the repair holds as built read 125 to 276 ps once upsized
and routed again, against 89.7 to 107.5 ps on their Revision A routes. The
cause is the number of crossings that Revision A's placement brings to the
middle of each bank row, which the frozen floorplan and the registers'
places keep: trial G, which gave the repair's nets the middle columns
first, left the nets it set aside up to 250 um of sideways wire, and trial
H, which made room by a closer spacing, still left 17 pins over. The 25
pins stay open.

Shorts at the banks' edges
--------------------------

The slice's Revision B sign-off run 2 found 9 shorts in LVS, between top
nets that the repair had routed again and the banks' own nets: the clock and
reset of ``u_bank2`` (``clknet_0__027135_`` to ``net14180``), write-data nets
and channel nets near y = 280 um (``signoff.rst``). The router reported no
marker, because it routed against the wrong shapes. The slice's database
holds the banks' Revision A abstract, and the bank's own Revision B repair
had routed nets along its edges again: Revision B's abstract has 54 shapes
that Revision A's lacks and lacks 61 of Revision A's, obstructions on M1 to
M6 (and a few on the threshold layers) in the 2 um band that the abstract
keeps exact, and the M5 shape of the ``rst_n`` pin (a comparison of the
``RECT`` lines of the two LEF files of the rebuilt views). Top wires that
kept clear of Revision A's shapes could land on Revision B's, which the
merged GDS then joined.

The repair now swaps each bank to a renamed copy of the bank's Revision B
abstract and slow and fast views (``llc_bank_revb``, built by
``eco/eco.mk``) before it times and routes, and back to ``llc_bank`` before
the database is written, so that the netlist, DEF and GDS keep the bank's
name. Nothing else changed: the rebuilt slice repair reports the same
figures as before, cell for cell (added 140, resized 585, moved 163, no
held net routed over a fifth longer), and its detailed route starts from
677 violations and ends with none::

  blocks routed against their Revision B abstract: 8
  revb: legalized      slew   21  capacitance   0  hold     5.09 ps  setup    31.20 ps
  route markers left: 0
  cells added 140, resized 585, moved 163

Sign-off's LVS on these layouts is the check of the fix (``signoff.rst``,
the slice's Revision B runs 3 and 4).

The repaired database keeps the library of the renamed abstract, which
nothing places. ``make handoff`` stopped on it (``handoff: block
llc_bank_revb has no timing view``), since its check took every block master
in the database. The check now takes the masters that the layout places:
``make handoff`` then built both revisions on the rebuilt layouts in 2 min
22 s on two threads, and the slice's Revision B view without the bank's
timing view still stops with ``handoff: block llc_bank has no timing
view``.

Change count and equivalence
----------------------------

``make eco-count`` compares each level's Revision B DEF with its Revision A
DEF and fails above 3% of Revision A's instances other than fill, decap and
taps. Its hand-written cases (``make test-eco-count``, in CI) see it pass
within the budget, fail over it and fail on a DEF it cannot read.

.. list-table:: Change count, layouts of repair 5
   :header-rows: 1

   * - Level
     - Instances
     - Added
     - Resized
     - Threshold swaps
     - Moved
     - Added and moved, budget
   * - ``llc_bank``
     - 54,774
     - 19
     - 14
     - 39
     - 0
     - 19 (0.03%), 1,643
   * - ``llc_slice``
     - 115,337
     - 140
     - 532
     - 53
     - 163
     - 303 (0.26%), 3,460

No instance was removed at either level. The equivalence checker proved each
level's Revision B netlist equal to its Revision A netlist, register by
register with the SRAMs and banks compared at their pins and ``scan_en``
left free, so that the chains are compared too (``make equiv-revb-llc_bank``
in 6 s, ``make equiv-revb-llc_slice`` in 9 s, both exit 0). Its failure on a
bad input is shown by ``make test-equiv-revb-bad``, which changes one NAND2 of
the bank to a NOR2.

New Revision A layout
---------------------

The slice's Revision A was laid out again for two repairs of its top: the
occupancy counters grew to 14 bits, and ``rst_n``'s bound to the
memory-side outputs takes the memory side's output delay. The slice's port
buffers are now held through the setup repair after placement, which had
removed the one ahead of ``reg_rst_n`` on the first try. The bank did not
change. Make built both revisions of the slice at commit b31c4fe, and the
repair scripts here are those of that commit.

Revision A's routed slice had 653 pins over 90 ps in the flow's extraction,
setup +22.1 ps and hold +1.57 ps under Revision B's constraints. The held
drivers of the old layout (``eco/retired/llc_slice_held_drivers.tcl``, for
the layouts of commit 9a0ba03) name nets that the new layout does not have.
The repair was run first with no driver held, then with the drivers of the
five nets that it had detoured held as built:

.. list-table:: Slice repair on the new layout, flow's extraction at SS
   :header-rows: 1

   * - Repair
     - Data pins over 90 ps
     - Worst
     - Clock pins over 70 ps
     - Hold, setup
   * - No driver held (five nets upsized and detoured: net475 201.5 to
       317.8 um, net48427 202.3 to 298.8, net52826 198.3 to 249.1,
       net61606 202.7 to 252.4, net61724 203.7 to 312.2)
     - 12
     - 200.1 ps (``rebuffer2030/A``)
     - 1 (72.3 ps)
     - +4.60 ps, +30.86 ps
   * - Those five drivers held (``eco/llc_slice.tcl``)
     - 15
     - 119.1 ps (``load_slew92242/A``)
     - 1 (70.4 ps)
     - +4.28 ps, +30.93 ps

The repair's own log for the second::

  revb: revision_a     slew  653  capacitance   0  hold     1.57 ps  setup    22.11 ps
  revb: repair_design  slew  503  capacitance   0  hold     1.57 ps  setup    22.11 ps
  buffers upsized on pins over the limit: 505
  revb: upsize         slew    9  capacitance   0  hold     1.57 ps  setup    22.11 ps
  revb: hold           slew    8  capacitance   0  hold     5.08 ps  setup    22.11 ps
  revb: legalized      slew    8  capacitance   0  hold     5.08 ps  setup    22.11 ps
  cells new or resized: 1266, nets unrouted: 1654
  route markers left: 0
  cells added 379, resized 887, moved 113

Sign-off's electrical check (``signoff run signoff/llc_slice_revb.toml
--only electrical,slack``, 2 threads, a partial run) read the same 15 pins
at SS, 5 at TT and 3 at FF, and passed its capacitance and port buffer
items. Its slack check
passed with setup +30.9 ps and hold +4.2 ps. The 15 pins at SS, traced
through the routed database:

.. list-table:: Data pins over 90 ps at SS
   :header-rows: 1

   * - Pins
     - Nets
     - Reading
   * - ``rebuffer48662/A``, ``input251/A``, ``rebuffer67355/A``,
       ``rebuffer2030/A``, ``rebuffer52830/A``
     - Crossings of about 195 um behind the held ``BUFx4`` drivers, routed
       as in Revision A
     - 101.6 to 105.6 ps
   * - ``rebuffer48423/A``, ``rebuffer53738/A``, ``rebuffer30248/A``,
       ``rebuffer53363/A``, ``rebuffer29962/A``
     - Crossings behind ``BUFx16f``, four of them at x = 672 um, routed 232
       to 239 um for 195 um of distance
     - 92.2 to 105.3 ps
   * - ``load_slew92242/A``, ``rebuffer51808/Y``, ``load_slew58729/A``,
       ``load_slew92398/Y``, ``rebuffer5131/A``
     - Three short nets in the spine behind ``BUFx2`` buffers (net51805,
       net91409, net5130), routed 96, 82 and 94 um for 24, 23 and 60 um of
       distance
     - 94.9 to 119.2 ps

Not tried on this layout: holding fewer drivers with a stronger size, the
spacing trials of the old layout, and an upsize of the repair's own short
nets after routing. The short nets' detours come from the incremental
route, whose estimate before routing had them under the limit.

.. list-table:: Change count, layouts of commit b31c4fe (``make eco-count``)
   :header-rows: 1

   * - Level
     - Instances
     - Added
     - Resized
     - Threshold swaps
     - Moved
     - Added and moved, budget
   * - ``llc_bank``
     - 54,774
     - 19
     - 14
     - 39
     - 0
     - 19 (0.03%), 1,643
   * - ``llc_slice``
     - 114,721
     - 379
     - 796
     - 91
     - 113
     - 492 (0.43%), 3,441

No instance was removed. ``make equiv-revb-llc_bank`` and ``make
equiv-revb-llc_slice`` proved each Revision B netlist equal to its Revision
A netlist again (exit 0, 3 s each).

Threshold swaps first
---------------------

The repair of the new layout upsized 505 drivers and routed 1,654 nets
again, and 15 pins stayed over 90 ps. The threshold flavours of an ASAP7
cell share its outline and pins (the three cell LEFs differ only in the
threshold layers), so a driver swapped to SLVT in place keeps its net's
route. A timing of Revision A's routed slice (flow's extraction, Revision
B's constraints, SS) with every driver of a pin over 81 ps swapped so in
place, 834 of 928 (the others were SLVT already, or no standard cell), left
33 pins over 90 ps, with setup and hold as before (+22.1 and +1.57 ps).

The repair now does that first on the slice (``ECO_SWAP_VT_FIRST`` in
``eco/llc_slice.tcl``; commit 9ac6420): the drivers of the pins over the
repair's target take SLVT of the same size, except registers, and such
cells are neither legalized nor routed again. Buffering, upsizing, setup
and hold repair then work on what is left, as before. The bank's repair
does not swap first, and make rebuilt its Revision B database unchanged
(DEF, netlist and parasitics equal byte for byte; the GDS differs in its
time stamp).

Four repairs were routed and extracted on the slice's layouts of commit
b31c4fe, each from Revision A's database, outside the build, and timed by
the flow's report on the flow's extraction (SS):

.. list-table:: Repairs with threshold swaps first (flow's extraction, SS)
   :header-rows: 1

   * - Repair
     - Data pins over 90 ps
     - Hold, setup
     - Reading
   * - 1. Swaps first, registers too; the five held drivers of commit
       b31c4fe
     - 7 (worst 243.1 ps)
     - +1.69 ps, +22.08 ps
     - 117 upsized; three of their nets came back 92 to 138 um longer
       (``net52749``, ``net53012``, ``net53123``, far ends at 177.3 to
       243.1 ps), and four crossings in the middle columns read 95.3 to
       103.3 ps
   * - 2. As 1, with those seven drivers held too
     - 3 (worst 103.5 ps)
     - +1.69 ps, +22.08 ps
     - The worst hold path is a scan shift path from a register that the
       swap had made SLVT: its faster clock-to-output took the margin
       that the hold repair had left
   * - 3. As 2, registers keep their flavour
     - 4 (worst 103.5 ps)
     - +3.39 ps, +22.09 ps
     - Two more middle crossings, upsized and routed again, read 99.9 and
       90.9 ps, against 95.7 and 90.5 ps on their Revision A routes
   * - 4. As 3, with those two drivers held too (built)
     - 4 (worst 103.2 ps)
     - +3.39 ps, +22.09 ps
     - The four pins of the pending list

Make built repair 4 at commit 9ac6420 (``make final-revb-llc_slice``, 3 min
24 s; the bank's Revision B at the same time). Its log::

  revb: revision_a     slew  653  capacitance   0  hold     1.57 ps  setup    22.11 ps
  drivers over the limit swapped to SLVT in place: 822, held by the layout: 0
  revb: swap_vt        slew   48  capacitance   0  hold     1.57 ps  setup    22.11 ps
  revb: repair_design  slew    4  capacitance   0  hold     1.57 ps  setup    20.70 ps
  buffers upsized on pins over the limit: 108
  revb: hold           slew    4  capacitance   0  hold     5.08 ps  setup    20.70 ps
  cells new or resized: 345, nets unrouted: 355
  route markers left: 0
  held nets routed over a fifth longer: 0
  cells added 144, resized 897, moved 27

and the flow's report on its extraction::

  slew violations 5, capacitance violations 0, worst hold 3.39 ps, worst setup 22.09 ps
  rebuffer53738/A                        90.00  103.22  -13.22 (VIOLATED)
  rebuffer53363/A                        90.00   97.11   -7.11 (VIOLATED)
  rebuffer29962/A                        90.00   95.92   -5.92 (VIOLATED)
  clkbuf_leaf_2__027377_/A               70.00   73.69   -3.69 (VIOLATED)
  rebuffer30263/A                        90.00   90.49   -0.49 (VIOLATED)

The four data pins are the far ends of crossings of the north bank row at
x = 671 to 673 um, from the spine (y = 274 to 280 um) to the north strip
(y = 471 to 472 um), which Revision A routed 220 to 239 um for 195 um of
distance through the crowded middle columns (``net30301``, ``net62521``,
``net62519``, ``net59102``). Their drivers are ``BUFx12f`` SLVT and keep their
size. The clock pin is the one of the own checks' clock transition row: no
clock cell changed, but its net ``clknet_0__027377_`` was routed again
beside the repair's nets (204.9 um in Revision A, 205.2 um after) and
carries 31.8 fF of wire capacitance, against 31.1 fF in the repair of
commit b31c4fe, where the pin read 70.4 ps. Not tried: a threshold swap of
its driver ``clkbuf_0__027377_``, which an in-memory timing of repair 2 put
at 69.9 ps, too close to the limit to build on, and which would move the
arrival of its branch.

.. list-table:: Change count, layouts of commit 9ac6420 (``make eco-count``)
   :header-rows: 1

   * - Level
     - Instances
     - Added
     - Resized
     - Threshold swaps
     - Moved
     - Added and moved, budget
   * - ``llc_bank``
     - 54,774
     - 19
     - 14
     - 39
     - 0
     - 19 (0.03%), 1,643
   * - ``llc_slice``
     - 114,721
     - 144
     - 190
     - 707
     - 27
     - 171 (0.15%), 3,441

No instance was removed. ``make equiv-revb-llc_bank`` and ``make
equiv-revb-llc_slice`` proved each Revision B netlist equal to its Revision
A netlist (exit 0, 2 and 4 s).

Clock wires held
----------------

Revision B freezes Revision A's clock tree, and the repair held its cells
against resizing, but not its wires. On the layouts of commit 9ac6420, 9 of
the slice's 2,500 clock nets had routes that differ from Revision A's
(``scripts/revb/clock_routes.py``, DEF against DEF; the bank's 3,051 were
equal). ``clknet_0__027377_`` was one: its leaf buffer's input read 73.7 ps
against the 70 ps clock limit in the project's clock transition check. Two
mechanisms moved them: the global router reroutes the nets around its
overflow (the detailed router then told of 100 nets whose wires the
global router had taken up in part in the slice's repair), and the
detailed router moves sound wires to make way for new ones.

Probes ran from the slice's Revision A database outside the build, each
timed by the flow's report on the flow's extraction at SS:

* With every held clock net's wire marked FIXED while the repair routes
  (banks of commit 9ac6420), both routers left 2,499 of them as they were.
  The one left, the net above, kept a short on M6 with ``u_bank2``: the bank's Revision B
  abstract held a new M6 wire in its edge band, 10.3 to 24.1 um along its
  bottom edge, right under the slice's clock wire. It was the bank's
  ``rst_n``, which the bank's repair had routed again there. The first
  marker pass then took the clock wire up.
* ``global_route -end_incremental -allow_congestion`` changed nothing: the
  global router still rerouted 100 nets around its overflow.

The repair of commit 198d63e holds the wires (``eco/revb.tcl``): every held
clock net's wire is FIXED while the repair routes, no step takes a clock
net's wire up, each net gets its wire type back before the database is
written, and the repair stops if a clock net's wire data then differs from
Revision A's. The bank's repair keeps out of the slice's Revision A clock
wires over its eight instances: ``eco/clock_keepouts.tcl`` writes them in
the bank's coordinates (152 shapes on M2 to M6; shapes on the bank's own
pins left out), and the repair makes them routing obstructions while it
routes. Built, both levels kept every clock wire, but the slice's pin read
70.25 ps with its wire unchanged: the net's coupling had grown from 11.8 to
13.8 fF. The clock nets carry a rule of twice the spacing, which the router
keeps around a clock wire that it routes but not around a FIXED one (the
router's warning counted 425 to 430 such places in these probes), so the
repair's nets, and nets that the router moved to make way for them, took
the tracks next to clock wires (``net18269`` 1.2 fF, ``net17596`` 0.8 fF,
``net91285`` 0.5 fF).

Ways to keep those tracks free were probed, each from the same start, with
the banks of commit 198d63e:

.. list-table:: Probes against the coupling of held clock wires (slice, flow's extraction, SS)
   :header-rows: 1

   * - Probe
     - Pins over the limits
     - Hold, setup
     - Reading
   * - Clock wires held alone (commit 198d63e, built)
     - 7: ``clkbuf_leaf_2__027377_/A`` 70.25 ps; 6 data pins, worst 103.2 ps
     - +3.45 ps, +22.86 ps
     - The coupling of the paragraph above
   * - The repair's nets routed first and giving way last
       (``detailed_route -first_nets``)
     - 7: three clock pins, worst 79.3 ps; 4 data pins
     - +5.20 ps, +32.94 ps
     - Setup gained, but the clock net's coupling grew to 19.2 fF
       (``net16520`` alone 4.0 fF)
   * - The repair's 237 nets without a rule given twice the spacing
     - 11: three clock pins, worst 79.3 ps; 8 data pins, worst 110.0 ps
     - +3.01 ps, +33.64 ps
     - They kept away (13 left beside clock wires, against 63), but nets
       that the router moved took the tracks (``net18360`` 3.2 fF)
   * - Every other signal wire FIXED as well
     - none: the route stopped
     - n/a
     - Ten new buffers' pins had no access, and the router stopped
   * - The nets newly beside clock wires routed again with twice the
       spacing, twice
     - not extracted
     - n/a
     - 169 such nets after the first route, 396 after the second: the
       nets that make way for them land beside clock wires in turn
   * - The free track on each side of every clock wire under the global
       routes of the repair's nets blocked, in pieces of a micron, where
       no other shape lies within spacing
     - 17: clock pins up to 80.0 ps
     - +2.14 ps, +20.14 ps
     - 1,309 markers stood between the blockages and the FIXED clock
       wires (end-of-line and corner spacing), and each marker pass took
       up the 21,680 nets of the cells under them
   * - As the last, with the markers between a blockage and held clock
       wires alone left where they are (they go with the blockage)
     - 4 data pins, worst 103.2 ps; no clock pin
     - +3.96 ps, +22.79 ps
     - ``clknet_0__027377_`` at 12.6 fF of coupling; route markers 0

The last is the repair of commit 160dc04, at both levels. The bank's and
the slice's repairs were built again (``make final-revb-llc_slice``, 5 min
39 s for both, with the bank's views); lines of the slice's log::

  blocks routed against their Revision B abstract: 8
  revb: revision_a     slew  653  capacitance   0  hold     1.57 ps  setup    22.11 ps
  clock network held: 2500 nets, 2498 cells
  clock nets whose wires are held: 2500
  drivers over the limit swapped to SLVT in place: 822, held by the layout: 0
  keep-outs of the parent's clock wires: 0
  buffers upsized on pins over the limit: 108
  revb: hold           slew    4  capacitance   0  hold     5.08 ps  setup    20.76 ps
  cells new or resized: 345, nets unrouted: 355
  tracks beside clock wires blocked: 11290 pieces, 1064 left open beside other shapes
  route markers left: 0, and 1320 between blockages and held clock wires alone
  held nets routed over a fifth longer: 0
  clock nets whose wires differ from Revision A: 0
  cells added 144, resized 897, moved 31

and the flow's report on its extraction::

  slew violations 5, capacitance violations 0, worst hold 3.96 ps, worst setup 23.11 ps
  rebuffer53738/A                        90.00  103.22  -13.22 (VIOLATED)
  rebuffer29962/A                        90.00   95.92   -5.92 (VIOLATED)
  rebuffer40073/A                        90.00   95.52   -5.52 (VIOLATED)
  rebuffer53363/A                        90.00   93.11   -3.11 (VIOLATED)
  rebuffer30263/A                        90.00   90.48   -0.48 (VIOLATED)

The bank's log: 3,051 clock nets held, 152 keep-outs, 222 pieces blocked
(16 left open), route markers 0 (55 between blockages and held clock wires
alone), clock nets that differ 0, 20 cells added, 52 resized, none moved.
Its ``rst_n`` now runs clear of the slice's clock wire. In the built slice,
``clknet_0__027377_`` carries 13.2 fF of coupling (11.8 fF in Revision A),
and the project's clock transition check reads its leaf buffers' inputs at
69.4 ps at most (``own_checks.rst``, section Revision B of commit 160dc04).

Four of the five data pins are the crossings of the pending list. The
fifth, ``rebuffer40073/A``, is the far end of ``net40069``, 61 um along the
spine at y = 264 to 266 um from a ``BUFx2`` SLVT driver (Revision A's route
read 89.3 ps in the repair's timing, over its 81 ps target, so the driver
took SLVT in place); the router moved it from M2 to M4 and M6 beside new
neighbours (coupling 5.3 to 10.8 fF) while it routed the repair's nets.
In all, 982 of the slice's nets differ from Revision A in the DEF (355 taken
up by the repair, the rest moved by the routers or with a changed
connection) and 166 of the bank's.

Why the clock transition cannot move again with the next repair: no clock
wire can change, since the repair keeps them FIXED and stops if one
differs, and the project's clock routes check compares every clock net of
both levels with Revision A's. What can still change is the coupling from
their neighbours: the tracks beside the clock wires are blocked only under
the global routes of the nets that the repair takes up, and not where a
piece was left open beside another shape (1,064 on the slice), so a net
that the router moves elsewhere may still come beside a clock wire. The
project's clock transition check reads that, and it passes on these
layouts.
