LLC slice specification
=======================

The slice is one 512 KB last-level cache slice of a 64-slice server processor.
It holds 8,192 lines of 64 bytes in eight banks (``llc_bank``, instances
``u_bank0`` to ``u_bank7``) of 64 sets and 16 ways each. A shared top
(``llc_slice``) splits core requests over the banks, merges their responses and
memory traffic, and runs the futility-scaling feedback that keeps each of 16
capacity classes near its target occupancy. It is built in ASAP7 at 900 MHz.
The ports, opcodes, registers and ordering rules that you see from outside are
in the LLC slice interface document. This document gives the design behind
them.

The RTL is frozen at commit a8a5467. A later change of the RTL needs a reason
from a sign-off report, a row of the design review table or a failing test,
and coverage is part of every landing's checks.

Addresses and way entries
-------------------------

.. list-table:: Address fields
   :header-rows: 1

   * - Field
     - Bits
   * - Byte in beat (not read)
     - [4:0]
   * - Beat
     - [5]
   * - Bank
     - [8:6]
   * - Set
     - [14:9]
   * - Tag
     - [55:15], 41 bits

A way entry has 48 bits: tag [40:0], state [42:41], class [46:43] and parity
[47]. The parity bit makes the XOR of all 48 bits zero. An all-zero entry is
therefore Invalid with good parity, which is what the sweep writes.

.. list-table:: States
   :header-rows: 1

   * - Code
     - State
     - Use
   * - 00
     - Invalid
     - Empty way.
   * - 01
     - Exclusive
     - Clean line, installed by a read fill.
   * - 10
     - Modified
     - Dirty line, written by the core.
   * - 11
     - Shared
     - Reserved. This revision never writes it.

Exclusive is two bits away from Modified, so one flipped bit cannot turn a
Modified entry into one that reads Exclusive. A way whose parity fails and
whose state reads anything but Exclusive may have been Modified.

Each way also has an 8-bit rank, an age: a read or write hit, or an install,
sets the way's rank to 0 and increments every other rank of the set,
saturating at 255. A flush leaves the ranks as they are.

Victim choice
-------------

A fill or a write miss takes one way of its set, chosen in this order:

1. the lowest way whose entry has a parity error,
2. otherwise the lowest Invalid way,
3. otherwise the way with the highest scaled rank, rank times the factor of
   the way's class (a 16-bit product), ties going to the lowest way.

A victim that was valid sends an eviction event with its class, and a
Modified victim is written back. A victim with a parity error is removed and
counted in PARITY_ERRORS. It sends an eviction event with its stored class
unless its state reads Invalid. It is never written back, because its tag
cannot be trusted.

Reads never write the tag row. A parity error found by a read is left in
place, the way is treated as a miss, and the entry is removed by the next
install in its set. Each error is therefore removed and counted exactly once.

Bank pipeline
-------------

Each bank accepts at most one operation per cycle into its lookup pipeline. An
operation is a request from the bank's input buffer, a request from the replay
queue, or a fill.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - Choose the operation to issue, check its line, reserve its resources.
   * - B1
     - Read the tag row (3 SRAMs of 64x256) and the rank row (2 register
       files of 64x64). Register the set compares with B2 to B5.
   * - B2
     - Compare 16 tags, check 16 parities, pick the hit way. Apply the rank
       bypass. Compute the hit's new rank row. Look up each way's factor and
       form 16 scaled ranks.
   * - B3
     - Take the maximum of the scaled ranks in two levels of 4-way
       all-pairs compares and register the victim way. Compute an install's
       new rank row.
   * - B4
     - Write the tag row and the rank row, send events, allocate or free miss
       entries, queue the data commands.
   * - B5
     - Hold the rank row written in B4 for the bypass.
   * - D0
     - Read or write one beat of the data array.
   * - D1
     - Select the beat from the eight SRAM pairs and register the response.

Issue rules
~~~~~~~~~~~

B0 offers the fill buffer first, then the head of the replay queue, then the
head of the input buffer. The first one that may issue enters B1. An
operation may issue only if all of these hold:

* No operation in B4 writes the tag row in this cycle, because the tag SRAMs
  have a single port.
* No older operation in B1 to B4 writes the tag row of the same set. Writes,
  flushes and fills write the tag row. Reads never do. This is the only set
  interlock.
* The data command queue has a place for the operation's command, and the
  writeback buffer line and miss entry that it may need are free. A read
  reserves a miss entry. A write, flush or fill reserves a writeback line.
  What an operation does not use is released in B4. Response credits are not
  part of issue: the data side starts a response only when it holds them,
  two for a read or a fill and one for a completion.
* For a write, both beats are in its write line slot.

A request at the head of the input buffer is first compared with every
operation in B1 to B4, every live miss entry, every line in the writeback
buffer and every entry of the replay queue. If its line matches, it moves to
the tail of the replay queue instead of issuing. If the replay queue is full
it waits at the head. A read that finds no free miss entry moves to the
replay queue the same way.

The head of the replay queue is compared with B1 to B4, the live miss entries
and the writeback buffer, but not with the queue itself, since nothing in it
is older. It stays at the head until it no longer matches and its resources
are free, and only then issues. Entries behind it wait. Requests to one line
therefore keep their order, because a later one either queues behind an
earlier one or finds it in flight.

Rank bypass
~~~~~~~~~~~

Every rank row written by a hit or an install is kept with its set in B3, B4
and B5. In B2 the youngest of them whose set matches replaces the row read
from the register file. The set compares are registered in B1, so the select
is ready at the start of B2. The register file captures its read address at
the edge that ends B0 and a hit writes its row at the edge that ends B4,
three edges later. An operation that reads at that same edge gets the old
row and finds the hit's row in B5, and one that reads later gets the new row,
so B5 is the last stage the bypass needs. The pipeline model gives B1 a cycle
of its own, which moves the write one edge later and makes it need B6 (see
Model checking). A read hit computes its new row in B2, so two
back-to-back reads of one set see each other's update through B3: that is the
one-cycle loop. An install computes its new row in B3, once the victim is
known. The set interlock keeps any operation from reading the set until the
install's row has been written, so its row needs no bypass from B3.

Data array
~~~~~~~~~~

The data array is 16 SRAMs of 256x128 in eight pairs. Pair p holds ways p and
p + 8, and each SRAM holds half of a 256-bit beat. The SRAM address is
{set, way [3], beat}. The array reads or writes one beat a cycle, so a bank
moves one line every two cycles. Read responses also need response credits:
a bank holds four, one per beat of the top's buffer, and their loop through
the top takes five cycles, so one bank alone returns read lines at one every
3 cycles, because it holds two credits before a read's first beat. The slice
reaches one line every two cycles across banks.

B4 queues data commands, one per beat, in a four-line command queue that
runs one beat a cycle: read to response, read to writeback buffer, write from
a write line slot, write from the fill buffer, response beat from the fill
buffer, and completion beat. A read hit in B2 whose command queue is empty and
whose array is free drives the SRAM address and enables straight from the B2
compare, so its first beat is read in the cycle after B2. Otherwise it is
queued.

.. list-table:: Data commands by operation
   :header-rows: 1

   * - Operation
     - Commands
   * - Read hit
     - Read the requested beat, then the other, to the response.
   * - Read miss
     - None. A miss request goes out from the miss entry.
   * - Write hit
     - Write both beats from the write line slot, then a completion.
   * - Write miss
     - Read both beats of a Modified victim to the writeback buffer, write
       both beats from the write line slot, then a completion.
   * - Flush hit
     - Read both beats of a Modified line to the writeback buffer, then a
       completion.
   * - Flush miss
     - A completion.
   * - Fill
     - Read a Modified victim to the writeback buffer, write both beats from
       the fill buffer, and send both beats from the fill buffer to the
       response, requested beat first.
   * - Reserved opcode
     - An error completion.

Miss entries, buffers and queues
--------------------------------

.. list-table:: Bank storage
   :header-rows: 1

   * - Item
     - Entries
     - Held from
     - Freed at
   * - Input buffer
     - 2 requests
     - Arrival
     - Issue or move to the replay queue
   * - Replay queue
     - 4 requests
     - Move from the input buffer
     - Issue
   * - Write line slots
     - 2 lines
     - First beat
     - Last write command
   * - Fill buffer
     - 1 line
     - First beat
     - Last command that reads it
   * - Miss entries
     - 8
     - Issue of a read
     - B4 of its hit, or B4 of its fill
   * - Writeback buffer
     - 2 lines
     - Issue of a write, flush or fill
     - B4 if unused, else the last beat's transfer to the top
   * - Data command queue
     - 4 lines
     - B4, or B2 for a queued hit
     - Execution

A miss entry holds the line, class, request ID, first beat and the error flag.
Its miss request goes to the top as soon as the entry has left B4 as a miss.
Eight entries hold one line every two cycles across the slice for a memory
round trip of up to 100 cycles: a miss entry is busy for the round trip plus
about 12 cycles, and 64 entries cover 112 cycles at one fill every two cycles
only if at most 56 are busy, which holds up to about 100 cycles.

Hit latency
~~~~~~~~~~~

From the rising edge at which ``core_req`` transfers to the one at which the
first response beat is valid at ``core_rsp``, a hit passes eight registers:
the input register in the north strip, the bank queue in the spine, the bank
input buffer (B0), the tag SRAM (B1), the data SRAM (D0, addressed from the
B2 compare), D1, the column's response head register in the spine and the
output register in the north strip. The first captures at the transfer edge
and the output register at the seventh rising edge after it. The first beat
can transfer at the eighth rising edge after the request's transfer edge, a
hit latency of 8 cycles against the limit of 8.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Work
   * - Request router
     - Decodes the bank, keeps a two-entry queue for each bank, holds two
       request credits per bank, and steers write beats to the bank of the
       oldest write still owed beats.
   * - Response merge
     - A four-beat queue for each bank, returned as credits, which a beat
       skips when it is empty. The two facing banks of a column share one
       head register beside them, and the four column heads go to the output
       register, round robin, one whole response at a time. Only four column
       buses then run along the spine.
   * - Memory merge
     - Round robin grants over the banks' miss requests and, separately,
       their writebacks. Writebacks are registered between the facing banks
       of each column and again in each half, before a seven-beat output
       queue.
   * - Fill router
     - Sends each fill beat to the bank that its tag names, when that bank
       has a fill credit.
   * - Feedback
     - 16 occupancy counters, the epoch counter, the factor step and the
       factor broadcast.
   * - Register file
     - The registers of the interface document, in the ``clk`` domain.
   * - Register port
     - The ``reg_clk`` side of the four-phase handshake, with two-stage
       synchronizers both ways.
   * - Clock control
     - One root clock gate per bank.
   * - Reset synchronizers
     - One for ``rst_n`` into ``clk``, one for ``reg_rst_n`` into
       ``reg_clk``, and one for ``reg_rst_n`` into ``clk``.

Feedback
~~~~~~~~

The 16 occupancy counters are 14 bits wide. In each cycle counter c adds the
number of banks that report a fill event of class c and subtracts the number
that report an eviction event of class c. The result saturates at 0 and at
8,192, the slice's line count, so a class that holds every line counts all of
them, and a corrupt class field in a removed entry cannot make a counter
wrap.

The epoch counter counts fill events from all banks, that is installs by
read fills and by write misses. When it reaches
EPOCH_LENGTH it restarts at 0, and each factor steps once toward its target:

.. list-table:: Factor rule
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 8 bits, unsigned
   * - Reset value
     - 64
   * - Step
     - 8
   * - Bounds
     - 1 to 255
   * - Rule
     - If OCCUPANCY[c] > TARGET[c] the factor rises by the step, if it is
       lower it falls by the step, else it stays. The result is clamped to
       the bounds. The step compares the occupancy that includes the fill
       and the eviction of the epoch's last install.

A class above its target gets a larger factor, so its lines look older and
are evicted sooner. After a step the top broadcasts the 16 factors to every
bank, one class per cycle, and then sends a commit pulse. Each bank loads them
into a shadow copy and copies all 16 into its active factors at the commit. An
operation in B2 uses the active factors of that cycle. New factors therefore
take effect in every bank within 20 cycles of the epoch's last install.

Clocks and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` reaches each bank through its root gate at the top. The gate is on
while the synchronized ``rst_n`` is asserted, while the bank reports
``busy``, and for three cycles after the top last launched anything toward
the bank (a request, a write beat, a fill beat, a credit, a grant, a factor or
an injection). The enable is set in the cycle of the launch, so the edge that
captures it always passes. ``busy`` is high while anything is in the bank's
pipeline, buffers, queues or command queue, while a credit is owed, while a
miss request or writeback waits, and during the sweep. A bank with only miss
entries waiting for fills is idle, since the fill's launch opens the gate.

Every root gate must be closed once no port of the slice has shown a valid,
a request or a low ready for 33 cycles, while every outstanding request is a
read that waits only for its own fill. The bound
adds up the latest work that can follow the last port transfer: two cycles
from a port to the bank pins, the eight stages of the bank pipeline (B0 to
D1) up to the last install, the 20 cycles in which the factor broadcast that
this install may start reaches every bank, and the three cycles that the gate
stays on after that last launch.

``reg_clk`` clocks only the ``reg_clk`` side of the register handshake.
Registers in units are gated by synthesis with the ICG cell, whose test enable
is ``scan_en``, with up to 64 registers behind one gate.

Each level's clock tree is built by the router's tree builder with buffers on
M5 wires. The builder aims at 60 ps of clock transition, 10 ps under the
limit, because routed leaves that drive many clock gates read up to 72.8 ps
where it had estimated less. In the bank, the SRAM clock pins are taken off
the tree before it is built. Afterwards each SRAM clock pin is fed from the
ungated tree net, within 80 um of the pin, whose arrival through two buffers
comes nearest 30 ps ahead of the registers' mean. One buffer stands at the
tree net's nearest pin and drives the branch, and the other stands beside
the SRAM and drives its clock pin, so no tree net carries a long branch and
no SRAM runs on a separate macro tree. The 30 ps only ranks the tree nets.
As built, the SRAM clocks arrive from 17.0 ps before to 14.1 ps after the
registers' mean at SS (6.0 ps before on average) and from 7.6 ps before to
16.3 ps after at FF. Sign-off's setup and hold at the SRAM pins are met with
that arrival, so it is the arrival that the design takes, and the SRAMs'
50 ps input hold is met by hold buffers where the clock is not early.

At the top, each bank's clock pin stays on the tree behind its root gate, and
the tree builder balances it by the clock tree path of the bank's timing
view. Extracted, that left the banks' registers 20 to 45 ps ahead of the
top's. After routing, each bank's clock pin therefore gets buffers beside it
(up to four, about 20 ps each) until the mean arrival at its registers, the
pin's arrival plus the bank's routed register mean from its views, lies
within half a buffer of the mean of the top's own registers. The buffers sit
after the root gate, so an idle bank's clock still stops. Core skew is held
to 100 ps within each level and flat across the slice.

Resets
~~~~~~

Each reset is synchronized in its own domain by two flip-flops, and the logic
behind it uses synchronous reset, because the kit's scan flip-flops have no
asynchronous reset. The top registers the synchronized ``rst_n`` once more
before it reaches the banks, and each bank registers it again.

After ``rst_n`` rises each bank writes all 64 tag rows with zeros and all 64
rank rows with zeros, one set a cycle, then raises ``swept``. The top keeps
``core_req_ready``, ``core_wd_ready`` and ``mem_fill_ready`` low until every
bank has swept. The clk-side flip-flops of the register handshake are reset by
``reg_rst_n`` synchronized into ``clk``, never by ``rst_n``: ``rst_n`` alone
only stops the clk side from starting an access, so a read in flight cannot run
twice or change its data while ``reg_clk`` samples it.

Floorplan
---------

The slice is about 890 um wide and 475 um tall. The banks stand in two rows of
four with at most 12 um between them, and a horizontal spine of about 86 um
between the rows holds the top logic. A spine of 60 um left the global route
overflowing in its middle, where the port units meet the column merges. North-row banks are placed R0 with their
port edge facing south, and south-row banks are mirrored (MX) so that their
port edge faces north. Strips along the north and south edges hold the port
registers. Core buses run from the north strip through the channels of the
north row to the spine, and memory buses through the south row. The register
port, clocks, resets and scan are on the west edge. The east edge has no pins.

Each bank is about 210 um by 190 um. Its 16 data SRAMs stand in two rows of
eight, with pairs of columns mirrored so that their pin edges face a shared
channel that holds the beat mux and write registers of those SRAMs. The tag
and rank SRAMs sit next to the port edge beside the lookup and victim logic.
The SRAMs block M1 to M4, so the bank routes over them on M5 and M6. Banks
route on M1 to M6 and the top on M1 to M7.

The bank's outline comes from its standard cells at 53% of the core outside
the SRAMs and their halos, after placement and its repair and before the
clock tree. The layouts of the closure runs place them at 52.4%. The clock
tree and the repair that follows it add 4.1 points (tree buffers 206 um2,
hold buffers 278 um2), the hold and timing repair at global routing 1.4
points and the routed repair less than 0.1, so the routed bank stands at
58.0%.

The bank's grid has M1 and M2 rails and M5 and M6 straps, which also reach the
SRAM supply pins, and its supply pins are on M6. The top adds M7 straps over
the banks and joins their M6 pins. The static drop limit of 3% is shared, 1.5%
in the bank and 1.5% in the top, because the two levels' drops add. The
bank's IR run is fed where the top's M7 straps cross its M6 pins, so no drop
falls between the two checks. The top's IR run draws each bank's full-load
power, its SRAMs (16 x 2.5 + 3 x 1.5 + 2 x 0.8 = 46.1 mW) and its standard
cells, at that bank's M6 pins, taken from the bank's own sign-off run. A bank
without a power figure fails the top's run, because M7 would otherwise carry
only the top's own current.

Sizes and margins
-----------------

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Period
     - 1,111 ps
     - 900 MHz
   * - Stage budget from a flip-flop
     - about 900 ps
     - Period less 30 ps uncertainty, 5% derate and clock-to-output and setup
   * - Stage budget from an SRAM
     - about 800 ps
     - SRAM clock-to-output 218 ps, 240 ps with the 10% derate
   * - Core-side budget inside the slice
     - 580 ps in, 530 ps out
     - Period less 500 ps and 550 ps of outside delay and the uncertainty
   * - Macro area per bank
     - 27,608 um2
     - 16 x 1,404 + 3 x 1,556 + 2 x 234
   * - Bank cells
     - about 24,000
     - Planned; the first synthesis figure is in the run records
   * - Static IR drop
     - 1.5% in the bank, 1.5% in the top
     - The levels' drops add up to the 3% limit

Bank port budgets
-----------------

Every bank input is captured by a register at its pin and every bank output
is launched by one. The wire between the two levels therefore belongs to the
top, which launches and captures in its own registers in the spine. The
bank's constraints give each port the delay outside the bank that the top may
use, counted from the mean clock arrival at the bank's registers, with a
minimum of 0. The same figures hold in shift mode.

.. list-table:: Bank port delays
   :header-rows: 1

   * - Ports
     - Delay outside the bank
     - Derivation
   * - Inputs, all but ``clk``
     - 400 ps
     - The top's clock to output (80 ps), up to 450 um of buffered spine
       wire from a bus driver in the middle of the spine to a bank at its
       end (250 ps) and 50 ps of skew between the two levels' registers,
       380 ps in all, with the 5% derate
   * - Outputs
     - 500 ps
     - The same wire and skew, up to two levels of merge select (100 ps)
       and the top's setup time (30 ps), 430 ps in all, with the 5% derate
       and rounded up

Of the period less the 30 ps uncertainty, the bank keeps 681 ps from an input
pin to its register and 581 ps from its register to an output pin, against
about 200 ps that a register next to the pin needs. A top path to a bank pin
that needs more than its share must take another register stage in the top,
not time from the bank.

Model checking
--------------

Two Murphi models in ``model/`` check the ordering and replay rules of this
document before the lookup, miss and memory merge RTL is written. You run
them with ``make model``, which generates each checker, compiles it and fails
on any error, counterexample, deadlock or time-out. They are not part of CI.
A message that a state does not expect is an error in both.

The message model (``slice_messages.m``) treats the slice as one bank and
the core and memory as its neighbours. It exchanges requests (write data
folded into the write), responses, miss requests, writebacks and fills, and
checks one copy of a line, no line both cached and in the writeback buffer,
clean lines equal to memory, read data against the last accepted write,
responses of one line in acceptance order, and that every request can still
finish from every reached state. The pipeline model (``bank_pipeline.m``)
advances B0 to B6 once per clock rule with the tag row, rank row, miss
entries, replay queue, writeback buffer and an occupancy count for the data
command queue, and only the issue rules, line checks, set interlock, tag-port
rule and rank bypass given above. It checks one copy of a line in a set,
read data, acceptance order, every rank row used in B2 and every victim
against a sequential reference, the tag SRAM never read and written in one
cycle, every parity error removed and counted once, and deadlock.

.. list-table:: Model sizes and runs (two threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Messages
     - 1 set of 1 way, 3 lines, 2 requests in flight, 2 miss entries,
       1 writeback line, 2 reads at the memory, data values 0 and 1
     - 222,386
     - 4 s
   * - Pipeline
     - 1 set of 2 ways, 3 lines, 2 requests in flight, 2 miss entries,
       replay queue of 2, 2 writeback lines, command queue of 4 lines
       draining one beat a cycle, 1-bit ranks, factors 1, one parity
       injection, data values 0 and 1
     - 16,808,714
     - 146 s

The pipeline model with three requests in flight passed 40 million states
without an error but did not finish in five minutes, so ``make model`` runs
two. The broken copy for the replay queue compare below was run with three,
which its case needs. The models leave out response credits, write line slots and beat
timing, the fill and request credits, classes, factors and occupancy
events, reserved opcodes, parity errors on Modified lines, resets and the
top's merges. With one set the tag-port rule is implied by the set
interlock, so it is checked only together with it.

Decisions
~~~~~~~~~

The models rest on these choices where this document leaves room:

* An operation reads the tag row and the rank row at the clock edge at which
  it enters B1, and writes them at the edge at which it leaves B4. The tag
  SRAM and the rank register file return the old row when a row is read
  and written at the same edge.
* The set interlock is decided by opcode (write, flush, fill). The tag-port
  rule looks at the real write, so a flush miss in B4 does not block issue.
* A write hit updates the rank row, and a flush does not.
* Every issued operation reserves one command queue line, and a read miss
  returns it in B4. A read hit on the direct path is counted as queued.
* The input head can move to the replay queue in the cycle in which another
  operation issues.
* Parity is injected only into a clean install, so that the model's data
  check stays exact.
* The memory reads a line when it accepts the miss request. A writeback
  that reaches the memory while a read of its line is outstanding there is
  an error, because the memory may then return old data.
* Writes store the opposite of the line's current value, so a read that
  misses the last write always returns wrong data.

Rank bypass at a spacing of four
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rows kept only in B3, B4 and B5 (Rank bypass), the pipeline model
finds a lost update. A read hit of line A issues, the bank issues nothing
for three cycles, and a read of line B in the same set issues four cycles
after A. B reads the rank row at the edge at which A writes it and gets the
old row, while A's row has left B5 by the time B is in B2. The set compares
registered in B1 with B2 to B5 already see A in B5, so the fix is to
register A's row with that compare, which is the same as keeping the row one
stage more, in B6. The model forwards from B3 to B6 and passes. A rank
register file that returns the new row on a same-edge read and write would
also close the hole, but the SRAM views do not promise it.

The model also shows that the line compare with B1 to B4 is never the only
check that stops a request. A same-line write, flush or fill there is held
off by the set interlock, and a same-line read holds a miss entry from its
issue. Removing the compare alone left the model passing, and it fails only
when the miss entry is also allocated in B4. The compare is kept, because it
keeps ordering independent of when the entry is allocated.

Counterexamples and bench tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule was removed once in a copy of its model to show that the checks
catch its loss. Every counterexample is a directed bench test.

.. list-table:: Broken rules and the tests that cover them
   :header-rows: 1

   * - Rule removed
     - Model result
     - Bench test
   * - Rank rows forwarded from B6
     - Rank row differs from the reference
     - Read hits of two ways of one set issued four cycles apart, then a
       miss to the set. The victim must be the way that the reference model
       picks.
   * - Input head compared with the replay queue (three requests in flight)
     - Acceptance order broken
     - Hold ``mem_wb_ready`` low. Write and flush line A, read A, read B
       (a miss), return B's fill, read B, then write B. The second read of
       B must return the fill's data before the write's completion.
   * - Compare with B1 to B4, with miss entries allocated in B4
     - Acceptance order broken
     - Two reads of one absent line 1 to 5 cycles apart. Exactly one miss
       request, responses in order with the same data, one fill event.
   * - Reads never write the tag row (a read removes the error instead)
     - Victim differs from the reference
     - Arm PARITY_INJECT, install a line by a read miss, then read two other
       absent lines of the set back to back. PARITY_ERRORS rises by exactly
       1 and ``evt_parity`` pulses once.
   * - Set interlock
     - Victim differs from the reference
     - A write miss of a line followed 1 to 4 cycles later by reads of that
       line and of another line of the set. The read returns the written
       data and no line is installed twice.
   * - Set interlock and tag-port rule
     - Tag SRAM read and written in one cycle
     - A fill, a write hit or a flush hit followed 3 cycles later by a
       lookup to another set. Its result must be correct.
   * - A request waits while its line is in the writeback buffer
     - Writeback reaches a memory that has accepted a read of its line
     - Hold ``mem_wb_ready`` low, flush a Modified line, then read it. No
       miss request for the line appears until the writeback's last beat,
       and the read returns the written data.
   * - Memory accepts writebacks while it holds a fill
     - Deadlock
     - Keep fills back and fill the writeback buffer with dirty victims.
       ``mem_wb_valid`` must rise and drain without any fill.
   * - A request waits while its line's miss is outstanding
     - Two miss entries for one line
     - Two reads of one line during its miss. Exactly one miss request.
   * - A request waits behind an older one of its line
     - Responses out of acceptance order
     - A write and a read of one line while the line's miss is outstanding.
       The write's completion comes first and the read returns its data.

Bank lookup implementation
--------------------------

The choice in B0 and the row read in B1 take one cycle. The chosen operation
presents its set to the tag SRAMs and the rank register files in the cycle in
which it is chosen, the rows are read at the end of that cycle, and the B2
compare works on the SRAM outputs in the next cycle, which keeps the hit
latency at 8 cycles. An operation therefore writes its rows three edges after
it reads them, not four as in the pipeline model, which gives B1 a cycle of
its own. The older operations that have read their rows and not yet written
them are those in B2 to B4, and the line check, the set interlock and the
tag-port rule compare with exactly these. An operation that issues three
cycles after a hit reads the rank row at the edge at which the hit writes it
and takes the hit's row from B5. The rows kept in B3 to B5 thus cover every
spacing, and the RTL has no B6 register.

A read records its line, class, request ID and first beat in its miss entry
when it issues, as in the pipeline model, and the line check compares with
every entry in use. Every issued operation holds one line of the data command
queue. A read miss returns it in B4, and so does a read hit that took the
direct path, because the data side sends no completion for that hit. The
lookup does not count response credits. The data side holds them and starts
a command or a direct hit only when it has them.

A flush hit writes the way as all zeros, which is Invalid with good parity,
and a flush miss writes nothing. A reserved opcode passes the line check and
the pipeline like any request, so that it keeps its place among the requests
of its line. It holds only a command queue line and ends in an error
completion. An arming of parity injection that arrives while one is still
pending merges with it.

The bank registers ``miss_grant`` at its pin and learns of a transfer one
cycle late, so ``miss_valid`` and ``miss_data`` still show the granted request
in the cycle after the grant. The top must not grant the bank in that cycle.
A grant in a cycle in which ``miss_valid`` is low transfers nothing.
