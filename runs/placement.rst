Placement of the bank and the slice
===================================

Both levels are floorplanned, given their pins, power grid, taps and scan
chains, and placed by the router in OpenROAD-flow-scripts, from the netlists of
synthesis and the constraints in functional mode at the slow corner (SS,
0.63 V, 100 C) with 5% OCV derates and the SDC's uncertainty. Detailed
placement ends with setup repair. Clocks are still ideal and hold is left for
the clock tree. The slice places the banks as abstracts written from the
placed bank. SRAM timing comes from typical-only views, so every slack below
is an estimate.

.. list-table:: Placed results with the committed netlists
   :header-rows: 1

   * - Level
     - Step
     - WNS (ps)
     - TNS (ns)
     - Cells
     - SLVT
     - Utilization
   * - ``llc_bank``
     - Global placement
     - +4
     -
     -
     -
     - 53.1%
   * - ``llc_bank``
     - Detailed placement, before setup repair
     - -40.5
     - -0.18
     -
     -
     -
   * - ``llc_bank``
     - Placed
     - +58.1
     - 0
     - 47,813
     - 11.1%
     - 51.7%
   * - ``llc_slice``
     - Detailed placement, before setup repair
     - -439.1
     - -15.3
     -
     -
     -
   * - ``llc_slice``
     - Placed
     - +30.0
     - 0
     - 93,821
     - 17.0%
     - 19.3% (no target)

Utilization is the standard-cell area, taps and fill left out, over the core
area that macros leave free. The slice's figure is the spine, strips and
channels, which the banks leave free. The global placement figure of WNS is
the placer's own estimate. The worst paths are in the placement path
excerpt kept with this record.

Running the flow
----------------

You run the flow from the repository's root. Each stage keeps its own
database in ``build/LEVEL/place/``, and a change of netlist, constraints or
layout scripts starts that level again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make gplace-llc_bank``
     - Bank through global placement, ``3_3_place_gp.def`` and the checks of
       the placed flow (constraints that match nothing, unconstrained
       endpoints, macro legality, supply pins)
   * - ``make place-llc_bank``
     - Placed bank, ``3_place.def`` and ``reports/placed.rpt``
   * - ``make views-llc_bank``
     - ``build/llc_bank/views/``: ``llc_bank.lef``, ``llc_bank_SS.lib`` and
       ``llc_bank_FF.lib``, each corner written in a session of its own from
       the constraints without port drivers
   * - ``make place-llc_slice``
     - Placed slice on those views, with its report
   * - ``make groute-llc_slice``
     - Global route of the placed slice: ``reports/groute.rpt`` (timing on
       the routes), ``groute_layers.rpt`` (overflow by layer),
       ``groute_congestion.rpt`` and ``groute_congestion.png``
   * - ``make check-floorplan-llc_bank``
     - Floorplan and scan check of the bank's global placement
   * - ``make check-floorplan-llc_slice``
     - The same for the placed slice
   * - ``make picture-llc_bank``, ``make picture-llc_slice``
     - ``runs/LEVEL_placed.png``

Bank floorplan
--------------

The bank is 211.68 um by 190.08 um, core equal to the die. Its 16 data SRAMs
stand in two rows of eight, 168 um tall together, so the tag column cannot
also sit along the port edge (168 + 46.8 > 190). The tags therefore stand in
one column in the middle of the bank, from the top down, with the two rank
files under them next to the port strip.

.. list-table:: Bank sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Height
     - 190.08 um
     - Two data rows (168 um) and the port strip, rounded to whole pairs of
       rows on the M4 pitch (2.16 um)
   * - Port strip
     - 22.03 um
     - What the data rows leave, with the rank files standing 0.4 um into it
   * - Data channel
     - 6.5 um
     - Two pin edges of 0.5 um halo and 1 um soft strip each, and 3.5 um of
       free rows between them
   * - Column unit
     - 39.94 um
     - Two data columns of 16.72 um around one channel
   * - Lookup channel
     - 18.67 um
     - Width less four units and the 33.25 um tag column
   * - Width
     - 211.68 um
     - Placed cell area 6,523 um2 at 53% needs 12,307 um2 free beside
       27,608 um2 of macros, which is 210.0 um at this height. Global
       placement, where CI checks the bank, reads 1.4 points higher, so
       211.68 um on the 0.432 um site and M5 grid keeps both within
       1.3 points of 53%
   * - Utilization
     - 51.7% placed, 53.1% at global placement
     - Setup repair removes more buffers than it adds

Low halves of the beats go to the west half and high halves to the east
half, and pairs 0 to 3 take the outer unit of each half. In every unit the
west column has its pins east and the east column its pins west, so the two
face a shared channel. The north row is turned upside down (R180 and MX),
because the SRAMs keep their address and enable pins at one end: the hit
decode in the lookup channel then reaches both rows' controls along the
middle of the bank. The tags face west into the lookup channel, with the tag
compare, factor selects and multiplies beside them.

Every SRAM has a 0.5 um halo across and 0.54 um along, the same on both sides
because the row cutter sorts each pair of halo values. A soft placement
blockage beyond the halo covers each pin edge (1 um at the data SRAMs and
rank files, 1.5 um at the tags), where hold buffers can go after the clock
tree and in Revision B. These strips give 1,600 um2 of rows for about
3,300 SRAM inputs.

The 1,303 pins are all on the south edge on M5. Clock, reset and scan take
the west end (0.5 to 2 um). The four beat buses follow bit by bit, low halves
under the west columns, the lookup ports and the data handshakes in the
middle, high halves under the east columns.

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um
at a 5.4 um pitch, vias from M5 onto the SRAMs' M4 supply bars, and the M6
straps as the bank's supply pins. Fed at the points where the slice's M7
straps cross them, with the SRAM powers of the specification and default
switching activity (65.5 mW on VDD), the placed bank dropped at most 5.1 mV
(0.81%) in the router's static analysis, against the bank's 1.5%. Other
placements of the same floorplan read 0.68% and 1.08%, the worst in the
east outer data channel, so the figure moves with placement. It is an
estimate for the grid's pitch, not the sign-off figure.

Taps follow the platform's distance (25 um). The 8,752 flip-flops are swapped
for SDFH after the floorplan and all 1,407 clock gates take ``scan_en`` on
SE. Two chains of 4,376 registers each are stitched after global
placement, west and east, each starting and ending next to its ports. SDFH
has only QN, so a chain of odd length ends in an inverter and every chain
shifts its input unchanged. The flow writes each chain's order and the
inversion at each register to ``scan_chains.tsv``. Timing-driven placement
had strung ``scan_en`` out in buffers up to 49 deep, so the stitching step
replaces them with a tree of one root, 19 branch and 411 leaf buffers (at
most 32 loads a leaf), which repair leaves alone.

Slice floorplan
---------------

The slice is 892.08 um by 449.28 um: a 10.08 um west margin, four banks of
211.68 um 10.03 um apart, a 5.18 um east margin, and in height two rows of
190.08 um around a 60.48 um spine with 4.32 um strips at the north and south
edges. North banks are R0 and south banks MX, so every port edge faces the
spine. The banks are found by master and number, 0 to 3 in the north row and
4 to 7 in the south row, which keeps scan chains 2 and 3 each in one row.

Core pins take the middle third of the north edge, memory pins the middle
third of the south edge, each with its handshakes in the centre, and the
register port, clocks, resets and scan the west edge level with the spine.
M7 straps of 0.544 um at a 10.8 um pitch cross the banks and join their M6
pins with vias at a 0.078 um cut pitch. Chain 0 holds the top's 20,495
``clk`` registers and chain 1 its 55 ``reg_clk`` registers, and ``scan_en``
reaches its 23,881 pins through a tree like the bank's. A register that
samples another clock or an asynchronous reset never ends a chain.

Runs that decided the floorplan
-------------------------------

The first runs used a bank netlist synthesized from the same RTL before the
committed one existed. The slice runs used the bank views of those runs.

.. list-table:: Bank runs, detailed placement before setup repair
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Utilization
   * - 1
     - 211.25 um wide, 8 um channels, 1 um halos, 2 and 3 um soft strips
     - -190
     - -8.3
     - 55.3%
   * - 2
     - Halos 0.5 um, soft strips 1 and 1.5 um
     - -272
     - -9.6
     - 55.8%
   * - 3
     - 6.5 um data channels, 214.7 um wide, 21.7 um lookup channel
     - -215
     - -5.2
     - 52.8%
   * - 4
     - North data row upside down
     - +4.8
     - 0
     - 52.1%
   * - 5
     - Committed netlist, setup repair after placement, 211.68 um wide,
       scan enable tree
     - -40.5 (+58.1 repaired)
     - -0.18 (0 repaired)
     - 51.7%

In run 1 the keep-outs took 5,100 um2 of the 12,500 um2 that the macros
leave, so global placement worked at 93% density, and the direct-hit path
from the tag SRAMs to the data SRAM enables missed by 190 ps. Smaller
keep-outs gave the placer room but moved the tag compare and the multiplies
into the east data channels, 50 um from the tag pins (run 2). Narrower data
channels and a wider lookup channel kept that logic beside the tags (run 3),
and the worst paths became the SRAM enables of the outer pairs in the north
row: the SRAM controls are at the top of the macro, 84 um above those of the
south row.

.. code-block:: text

   run 3  u_data.g_pair[0].u_hi.u_macro/ce_in (fakeram_256x128) 1031.00 1245.53 -214.53
   run 4  u_lookup.s2_scaled[253]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1039.34 1034.56 4.78

Turning the north row over put both rows' controls on the bank's middle line
and closed the bank (run 4). The rest of the bank's misses before repair
were weak cells from synthesis driving long wires (an ``A2O1A1Ixp33`` with a
284 ps transition), which only placement sees. Setup repair after detailed
placement resizes them.

.. list-table:: Slice runs, detailed placement before setup repair
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - 1
     - Pins spread along whole edges, density 0.5
     - -597
     - -259
   * - 2
     - Handshakes in the middle of their edges
     - -416
     - -83
   * - 3
     - Output registers fenced into the edge strips
     - -1,170
     - -571
   * - 4
     - Ports in the middle third of their edges, density 0.5, 0.7, 0.85
     - -554, -977, -387
     - -100, -223, -73
   * - 5
     - Setup repair after placement, density 0.85
     - +40.5
     - 0
   * - 6
     - Committed netlists, as run 5
     - -439.1 (-15.8 repaired)
     - -15.3 (-0.018 repaired)

In run 1 ``mem_wb_ready``, at 805 um on the south edge, reached the clock
gates of the writeback output registers 1,175 ps after the pin, nearly all of
it buffered wire. Centred handshakes took that path off the top of the list
(run 2). Fencing the output registers into the strips pulled the queues behind
them along the edges and failed by 1.2 ns, so it was dropped. Gathering the
ports into the middle thirds keeps each input queue compact. Density moved the
result by several hundred picoseconds without a trend, so the slice's raw
placement is judged after setup repair. A high density was kept because it
kept each unit compact in a spine that is a quarter full, until the merges
were split by column and the global route runs below lowered it to 0.6.

Global route of the slice
-------------------------

You run ``make groute-llc_slice`` on a placed slice. The router routes it
globally with the platform's adjustment of 0.25 on M2 to M7, finishes with
whatever overflow is left, and times the slice on the routes. The picture
draws the banks grey, horizontal overflow red, vertical overflow blue, the
response merge registers green and the writeback merge registers yellow. Its
colour saturates at 120 tracks a pixel, so pictures of different runs compare.
The router lists at most 20,000 congested gcells, so the first picture below
shows only the worst of them.

.. image:: llc_slice_congestion_before.png

The committed slice overflowed by 381,752 tracks, 95% of it on the horizontal
layers of the spine, between x = 300 and 500 um. Every bank's response buffer
(1,168 registers) and writeback holding register (308) was placed in the
middle third of the spine, banks 0, 3, 4 and 7 included, and nothing of the
top was left beside the outer banks. Synthesis had flattened the eight-way
tree select into AND-OR gates whose grouping ignores the RTL's order. In the
cone of response bit 5 the first gates pair banks 0 and 5, 1 and 4, and 3, 6
and 7. A per-bank register with 290 nets to its bank and 290 to the merge is
pulled equally both ways, so the placer kept it near the middle, and each
bank's whole response and writeback ran along the spine. The two central
channels held about 6,300 cells (repair buffers, write data beats and output
queue registers), which overflowed vertically there while M7 over the banks
was 8% used.

.. list-table:: Nets whose pins lie on both sides of a channel between
   columns, from the placed DEF
   :header-rows: 1

   * - Channel at
     - Committed
     - Merges by column, channels cleared, density 0.6
   * - x = 226.7 um (columns 0 and 1)
     - 2,132
     - 1,541
   * - x = 446.0 um (middle)
     - 4,106
     - 2,480
   * - x = 665.4 um (columns 2 and 3)
     - 2,083
     - 1,524

Before the change, the 2,132 nets at x = 226.7 um held 512 response data,
512 writeback data, 102 writeback address and 108 miss request nets of
banks 0 and 4 alone. After it, the response and writeback buses there are
each one column's bus, and the shared write data, fill, request and factor
buses make up most of the rest, as the design review planned.

Four changes were made, each judged at global route:

#. Responses merge by column. The two facing banks of a column share one
   head register in the spine beside them, and each bank keeps a four-beat
   queue that a beat skips when it is empty. A credit returns when a beat
   reaches the head. The head register is the merge register of the hit
   path, so a hit still passes eight registers. A column passes one whole
   response at a time and alternates between its banks. Only the four column
   buses run to the output register.
#. Writebacks are registered at the column, between the facing banks, and
   at the half, before the output queue. The queue grows from five to seven
   beats to cover the longer grant loop. Lines are counted for the miss
   ordering rule from the column stage, which is where the holding register
   counted them before.
#. The rows, taps and end caps of the six channels between banks are
   removed after the tap step, so no cell can stand there.
#. The slice places at a target density of 0.6 instead of 0.85, to spread
   the port units that remain in the middle of the spine.

.. list-table:: Global route of the placed slice (overflow in tracks, slack
   in ps at the slow corner)
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Horizontal (M2, M4, M6)
     - Vertical (M3, M5, M7)
     - Placed WNS
     - Routed WNS, TNS (ns)
     - SLVT
   * - 1
     - Committed netlist and layout
     - 381,752
     - 362,359
     - 19,393
     - -15.8
     - -334.9, -53.4
     - 12.3%
   * - 2
     - Merges by column
     - 105,837
     - 57,592
     - 48,245
     - +30.3
     - -241.5, -8.94
     - 13.3%
   * - 3
     - Channels cleared
     - 28,204
     - 28,184
     - 20
     - +18.9
     - -64.6, -1.08
     - 12.6%
   * - 4
     - Density 0.6
     - 20,006
     - 19,986
     - 20
     - +30.0
     - -89.0, -0.62
     - 17.0%

"Routed" is the timing on the global routes before any repair. In run 2
the merge registers moved beside their banks, and the congestion moved into
the central channels (the worst gcell at 261% in the south channel). Clearing
the channels sent the port buses over the banks on M7 and left only
horizontal overflow in the middle of the spine, where the port units stand.
The router's closing lines for runs 1 and 4:

.. code-block:: text

   run 1  Total  16326042  5057339  30.98%  16 / 14 / 381752
          Tightest area (440.0, 165.3) (442.3, 167.6) um: 340% of what detailed routing can fill; 8.2% of the die is above 100%.
   run 4  Total  16386852  3800452  23.19%   7 /  3 / 20006
          Tightest area (440.0, 215.5) (442.3, 217.7) um: 113% of what detailed routing can fill; 1.6% of the die is above 100%.

.. image:: llc_slice_congestion.png

.. list-table:: Bench figures in the simulator (Verilator), all twelve runs
   :header-rows: 1

   * - Figure
     - Committed
     - Merges by column
   * - Hit latency, maximum (cycles)
     - 8
     - 8
   * - Cycles per request
     - 1.53
     - 1.53
   * - Cycles per line
     - 1.82
     - 1.85

The committed figures come from the same testbench on the committed RTL, in
which the victims run could not be run (its case file was not in that copy).
With the change all twelve runs pass.

Still open: 20,006 tracks of horizontal overflow between x = 370 and 510 um,
where the writeback output queue (7 beats of 311 bits), the fill router, the
write steering and the response select stand. On the global routes the worst
paths are the factor broadcast to bank 7 (-89.0 ps) and the column select into
the response output register (-65.2 ps), and no repair was run there. The
miss requests still merge from eight per-bank registers (54 bits each). Not
run: detailed routing, the bench in the four-state simulator, and an
equivalence check of the slice's netlist, for which the flow has no target.
These runs were made in copies of the slice's build folder, and
``build/llc_slice/place`` was not rebuilt.

Open items
----------

The slice still overflows its global route by 20,006 tracks, all of it
horizontal in the middle of the spine (see the global route runs below). The
bank's global route ended with 86 tracks of overflow, 68 of them on M6.

Before the column merges, the slice's worst endpoints before repair were the
scan outputs of the bank chains (-447 ps), its core outputs (-442 ps), the
fill router's beat slots (-270 ps) and its memory outputs (-186 ps), and
setup repair closed all but the scan outputs of chains 3 (-15.8 ps) and 2
(-2.7 ps), with 12.3% SLVT. The placed slice now meets setup, and the scan
outputs of chains 2 (+30.0 ps) and 3 (+54.3 ps) are still its worst
endpoints. Chains 2 and 3 run through their banks from west to east in the
RTL, so each leaves its last bank about 700 um from its port on the west
edge. Running each chain through its row east to west, or placing the chain's
last bank at the west end, would shorten that wire.

Not run here: hold repair and shift-mode timing, which wait for the clock
tree (synthesis notes that the kit's clock gate model leaves shift-mode
endpoints untimed in the flow), routing, extraction and sign-off. The views
are written from the placed bank with ideal clocks, so the slice sees no
bank insertion delay yet.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed DEF, the platform's LEF files
(with ``--lef`` for the bank abstract) and the level's ``config.mk``, prints a
line per check and ends with PASS or FAIL and its exit status. It holds the
bank to a utilization of 53% within 2 points, every macro to a halo of at
least 0.5 um at its pins with no row (and, on a legal placement, no cell)
inside, every SRAM pin edge to a soft strip of at least 1 um, the pins to
their sides, every data SRAM to a mirrored partner across a channel of at
most 12 um, the tag and rank pins to free room, each chain from ``scan_in``
to ``scan_out`` through registers of one clock that it never ends on a first
synchronizer stage, every scan register to a chain, and
``MAX_ROUTING_LAYER`` and the pins and grid to M6 (bank) or M7 (slice). It
passes on both placed levels and on the bank's global placement. To see it
fail, turn one data SRAM, or change the layer setting in a copy of the
configuration:

.. code-block:: text

   sed 's/\(g_pair\\\[5\\\].u_lo.u_macro .* )\) FN/\1 N/' build/llc_bank/place/3_place.def > turned.def
   python3 scripts/check_floorplan.py --level llc_bank --def turned.def --config flow/llc_bank/config.mk --legal
   FAIL soft strips at SRAM pins: none beside ['u_data.g_pair\\[5\\].u_lo.u_macro']
   FAIL data SRAM pairs: 16 found, unpaired ['u_data.g_pair\\[5\\].u_lo.u_macro', 'u_data.g_pair\\[7\\].u_lo.u_macro']
   floorplan check: FAIL

   FAIL routing layers: MAX_ROUTING_LAYER is M7, expected M6
   floorplan check: FAIL

Both exit with status 1. The bad inputs are not kept, since a placed DEF is
13 MB.

Stage times
-----------

Wall times on 4 threads, measured when the machine was otherwise quiet. With
other jobs running, the bank's global placement took 21 s and the slice's
120 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``llc_bank`` (s)
     - ``llc_slice`` (s)
   * - Netlist to database
     - 0.6
     - 0.4
   * - Floorplan, scan swap and pins
     - 2.6
     - 2.9
   * - Macro placement
     - 0.4
     - 0.4
   * - Taps
     - 0.5
     - 0.5
   * - Power grid and its check
     - 0.6
     - 1.7
   * - Global placement, stitching and the scan enable tree
     - 11.0
     - 28.3
   * - Resizing
     - 2.1
     - 4.8
   * - Detailed placement and setup repair
     - 7.1
     - 16.0

From a clean build folder, ``make gplace-llc_bank check-floorplan-llc_bank``
took 44 s with synthesis of the bank included, which is what CI runs. The
rest of the bank's placement adds about 15 s, and the slice takes about
90 s.
