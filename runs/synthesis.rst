First synthesis of the bank and the slice
=========================================

Both levels were synthesized with ``make synth-llc_bank`` and
``make synth-llc_slice`` as soon as their RTL built, to check their size
against the plan before the floorplans are fixed. The tool-specific script,
its settings and log excerpts are in ``tools/``.

.. list-table:: Synthesis settings
   :header-rows: 1

   * - Setting
     - Value
   * - Cells
     - ASAP7 slow corner (SS), LVT, RVT and SLVT, LVT read first
   * - Macros
     - The three SRAM views, read last. At the top, ``llc_bank`` is a black
       box, timed by the placed bank's SS view once that exists.
   * - Cells kept out
     - ``DFFHQx4``, which has no scan twin, and the scan flip-flops, which
       the scan step swaps in
   * - Registers
     - Kept under their RTL names, constant and equal ones included, each
       storing its own polarity
   * - Clock gating
     - Register enables become ``ICGx1_ASAP7_75t_R`` gates, with the test
       enable tied low until the scan step connects it to ``scan_en``
   * - Constraints
     - Functional mode
   * - Threads
     - 4, which does not change the netlist

Results
-------

.. list-table:: First synthesis
   :header-rows: 1

   * - Level
     - Standard cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - SLVT share
     - Plan
   * - ``llc_bank``
     - 32,000
     - 8,751
     - 1,407
     - 4,657
     - 5.3%
     - 24,000 cells
   * - ``llc_slice``
     - 35,434
     - 14,561
     - 2,324
     - 6,261
     - 0.6%
     - 16,000 cells

The bank figures are for the RTL at commit 1a3b938. The first bank build, on
the lookup pipeline as first committed, gave 31,856 cells and the same
flip-flops. The slice's RTL was still changing, and its figures are from the
build with the placed bank's view. The cell area leaves out the 21 SRAMs of a bank and the eight
banks of the top. Both levels stay under the SLVT cap of 28% without any
steering, so no threshold is kept out. Placement and repair will move this
share, so it must be measured again on the placed design.

The slice was first synthesized with the bank as a black box without timing,
and again once the placed bank had written its SS view. Without timing at
the bank pins, synthesis could not judge the enables that come from the
banks, so it kept their multiplexers and did not gate those registers:

.. list-table:: Slice before and after the bank view
   :header-rows: 1

   * - Bank model
     - Standard cells
     - Clock gates
     - Register bits left ungated for an untimed enable
     - SLVT share
   * - Black box without timing
     - 42,873
     - 1,540
     - 4,640
     - 2.5%
   * - Placed bank's SS view
     - 35,434
     - 2,324
     - 0
     - 0.6%

By synthesis's own estimate of the layout, the bank meets 1,111 ps with 1 ps
to spare, its latest path running from a tag SRAM's read data to a data SRAM's
chip enable (the direct hit from the B2 compare), and the slice meets it with
0 ps to spare. Timed as written, with ideal clocks, both netlists miss by far
(-2,513 ps in the bank, -1,379 ps at the top), because synthesis leaves the
buffer trees of high-fanout nets to placement at this size. Those figures
mean nothing until placement has buffered the nets.

Ways and size
-------------

The bank is a third over its plan of 24,000 cells and the slice more than
twice over its plan of 16,000. Both stay inside the locked limits, which
allow a synthesized netlist 1.5 times the limits' cell counts of 48,000 and
32,000.

The RTL has no way count at the bank's top and its SRAMs are organized for
16 ways, so 12 ways was not synthesized. A scratch build with the hierarchy
kept (33,454 cells) gives the logic that scales with the ways:

.. list-table:: Bank logic that scales with the ways
   :header-rows: 1

   * - Part
     - Cells
   * - Scaled ranks, 16 multiplies
     - 4,886
   * - Tag compares and parity checks
     - 2,306
   * - Five 4-way maxima
     - 852
   * - Rank update and bypass
     - 644
   * - Victim select
     - 290
   * - Tag rows, scaled ranks and rank rows in the pipeline
     - about 2,240 flip-flops
   * - All
     - about 11,200, a third of the bank

Twelve ways would remove a quarter of this, about 2,700 cells, and bring the
bank to about 29,300. That is the nearest the accepted range of 12 to 16
ways comes to 24,000, so 24,000 cannot be reached by the way count alone. The
rest of the bank is storage that does not scale with the ways: the write line
slots, writeback buffer and fill buffer hold 3,261 flip-flops and the eight
miss entries 753. The slice has no logic that scales with the ways. Its size
comes from the per-bank storage of the response merge (5,264 flip-flops) and
the memory merge (4,692 flip-flops).

Equivalence
-----------

``make equiv-llc_bank`` proved the synthesized bank equal to the RTL in
9.6 s on 4 threads, with ``scan_en`` held low and the scan outputs taken off
both sides. To show that the check can fail, the same job was run on a copy
of the netlist in which one ``NAND2xp33`` was changed to ``NOR2xp33``. It
ended not equivalent (exit 1) after 1 min 33 s, with a difference at the
``busy`` output and the changed gate named first among the suspects.

Constraint checks
-----------------

Both netlists were read with their constraints in OpenSTA 3.1.0 in both
modes, the slice with the placed bank's SS view, and ``check_setup`` was
clean in functional mode on both. An early sign-off run on each synthesized
netlist passed the slice's lock, sdc, constrained and exceptions checks. The
bank failed only its sdc check, because its sign-off configuration gives no
port budgets yet. It needs an
entry with inputs at 0.4 ns, outputs at 0.5 ns, ``BUFx4_ASAP7_75t_R`` as
driver and 4 fF of load, as the specification's bank port budgets derive.

Shift mode was checked on a copy of the bank netlist in which every clock
gate's test enable was tied to ``scan_en``, as the scan step does. With the
kit's sequential Liberty, OpenSTA left 4,870 endpoints of the bank and 5,294
of the slice unconstrained, because a gate held open by ``SE`` loses its
rising arc to the condition on its falling arc. At the slice these are the
bank pins behind the root gates and all that they feed. With a run-time copy
of that Liberty without the condition, which is how sign-off reads it,
``check_setup`` was clean in shift mode on both levels. The layout
flow must read the same copy, or it cannot repair hold in shift mode.

The clock transition limit is set with ``set_max_transition -clock_path``.
Synthesis, the router and OpenSTA accept it, and the router reports clock
pins against it, but ``report_check_types`` in OpenSTA 3.1.0 and OpenROAD
does not, so the 70 ps limit must be read from the router's reports.

Not run
-------

No build at 12 or 14 ways was made. The slice's equivalence with its RTL was
not run, and neither level's SLVT share has been measured after placement.
