Function: bench, models and mutants
===================================

Bench
-----

The top-level bench runs twelve times, each with its own plusargs, through
the sign-off command (``signoff run signoff/llc_slice.toml --only bench``),
which builds it in Verilator and runs every entry of the design description.
The bank is tested where it stands, through the top's bench.

The first full run failed one run, ``latency``. A second hit to one bank
four cycles after the first took 13 cycles to its first beat, against the
limit of 8:

.. code-block:: text

   [cycle 2215] latency: hits four cycles apart to one bank
   [cycle 2236] ERROR read hit ID 666ffe5a of line 2aa042001cf06 took 13 cycles to its first beat, more than 8

With two response credits per bank, a bank had to wait for both credits of
its previous response, and the credit loop (bank register, top buffer, merge,
credit register, bank pin register) is five cycles long. The top now buffers
four beats per bank and the bank holds four credits, so one bank can return a
hit every four cycles at full latency (commit 3a09aad).

.. list-table:: Bench before and after
   :header-rows: 1

   * - Figure
     - Two credits
     - Four credits
   * - Runs passed
     - 11 of 12
     - 12 of 12
   * - Hit latency, worst over the runs (cycles)
     - 13
     - 8
   * - Cycles per request, workload
     - 1.60
     - 1.51
   * - Cycles per line, worst direction, workload
     - 1.95
     - 1.85

The twelve runs took 43 to 48 s with the build, against 40 s for the runs
alone, measured on a shared machine. The runs alone were not timed apart
from the build.

Models
------

``make model`` runs the message model in 4 s (222,386 states) and the
pipeline model in about 146 s (16,808,714 states) on two threads. The
specification's section Model checking gives their sizes, what they leave
out and the broken rule that each counterexample shows. The reference
model's self-test (``python3 model/test_llc_model.py``) passes 63 checks, and
fails 5 of them with its ``--wrong-ties`` switch.

Mutants
-------

``signoff run signoff/llc_slice.toml --only mutants`` on commit 3a09aad
caught 21 of 30 mutants over all modules (at least 85% needed) and 16 of 20 in
control logic (at least 70% needed), in 9 min 54 s. The check fails, and the
miss stands in the pending list. The survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
   * - all 0
     - Factor broadcast class bit, at reset
   * - all 2
     - Bit 11 of a miss entry's line compare
   * - all 6
     - Input buffer busy stuck at 1, which only keeps the clock gate open
   * - all 12
     - Address kept for a writeback line
   * - all 14
     - One bit of the rank row forwarded from B4
   * - all 17
     - Half priority of the miss-request arbiter
   * - all 19
     - Reset of the eviction class register
   * - all 26
     - One select of the scaled-rank maximum, ways 8 to 11
   * - all 28
     - Factor commit stuck at 1
   * - control 90
     - A flush hit updating ranks
   * - control 93
     - A parity-error victim written back
   * - control 100
     - Factor commit pulse at reset
   * - control 105
     - Factor commit condition inverted

Most survivors concern factors, because no run checks victims after the
factors have moved away from their reset value.

Mutants after the factor checks
-------------------------------

The bench then gained victim checks in every bank under factors other than
64 (1, 255, 9 and 56), victims read through the B4 rank bypass, a flush hit
between same-set hits, parity-injected Modified victims, and victims during a
factor broadcast. They pass in the bench check of the sign-off command (all
twelve runs, 55 s with the build) and in the four-state simulator for the runs that were run
there (``feedback``, ``victims``).

The next mutants run could not give a score. Before it applies any mutant it
runs every bench run on the RTL as the mutation tool reads it, and there
``test=feedback`` fails in every bank:

.. code-block:: text

   [cycle 24184] feedback: victims with factors 1, 255, 9 and 56
   [cycle 24548] ERROR bank 0 set 40: way 0 (line 15fb57cd72740) left, expected way 5 (line 3a54c7c5d2940)

Victim checks with every factor at 64 pass there, so the banks' factor copies
disagree with the broadcast in that simulation only.

Cause of the feedback failure
-----------------------------

The fault is in that simulation, not in the design. The mutation tool reads
the write of one class into the bank's shadow copy
(``shadow[load_class*8 +: 8] <= load_value``) as a shift, and writes it back
as an indexed part-select with a negative base and a width of 128 bits taken
from the 8-bit value:

.. code-block:: verilog

   assign _06552_ = - { \u_bank0.u_lookup.u_factors.load_class , 3'h0 };
   assign _06553_ = _31864_[$signed(_06552_) +: 128];

By the standard this is the value moved up by eight bits per class, with
unknown bits outside the source, and the four-state simulator and a second
event-driven simulator both return that. Verilator warns (SELRANGE, once per
bank) and ignores the base, so every write to a class other than 0 clears
that class's byte in the shadow copy. The same select alone shows it:

.. code-block:: text

   value 8'h5a, base -8      Verilator  0000...005a
                             standard   xxxx...5axx

A trace of bank 0 through the first broadcast of ``test=feedback`` gives the
same beats at the same edges in both simulations, with the bank's gate enable
high throughout, so the root clock gates play no part. Only the shadow copy
differs:

.. list-table:: Bank 0 shadow copy, classes 0 to 3, first broadcast
   :header-rows: 1

   * - Beat written
     - RTL
     - RTL as the mutation tool reads it
   * - class 0, factor 56
     - 56, 64, 64, 64
     - 56, 64, 64, 64
   * - class 1, factor 72
     - 56, 72, 64, 64
     - 56, 0, 64, 64
   * - class 2, factor 56
     - 56, 72, 56, 64
     - 56, 0, 0, 64
   * - after the commit
     - 56, 72, 56, 64
     - 56, 0, 0, 0

With classes 1 to 15 at factor 0, the class 0 way (rank 24, factor 1) is
always the highest scaled rank, which is the failure above. The class write was then rewritten as described below.

The write can be kept clear of that construct by decoding the class, with a
loop over the 16 classes in which each writes its own byte. A mutants run on
that change, then not committed, passed all twelve runs with no mutant
applied and caught 24 of 30 mutants over all modules (80%, at least 85%
needed) and 20 of 20 in control logic, in 12 min 12 s. That change is now
in the RTL. Six survivors remain,
one of them an inverted bit of the factor value in the shadow write of bank 5.

The decoded write is committed, together with the column merges of the top.
On that RTL the mutants check ran every bench run with no mutant applied and
caught 24 of 30 mutants over all modules (80%, at least 85% needed) and all
of the control draw, in 419 s on eight threads. The survivors were the input
buffer's busy stuck at 1 (only the clock gate sees it), one term of a 4-way
group maximum in bank 5, the address kept for a writeback line in bank 7,
the half priority of the miss arbiter, a reset bit of the shadow factors in
bank 1, and one select of the group maximum in bank 2. The check then stayed
open in the pending list with this score.

Tests for the last survivors
----------------------------

``signoff run signoff/llc_slice.toml --only mutants --out
build/bench_mutants/run1`` on commit b65d5e3 drew the same 30 mutants and
left the same six survivors, in 757 s on four cores:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   survivor 7 (all): rtl/llc_bank_inbuf.sv:47: u_bank0.u_lookup.u_inbuf.busy stuck at 1
   survivor 9 (all): rtl/llc_bank_max4.sv:39: '!at_least[j][i]' stuck at 0 in 'winner[i] & at_least[i][j]', in the logic of u_bank5.u_lookup.u_victim.g_group[0].u_max.winner
   survivor 12 (all): rtl/llc_bank_wbtags.sv:55: u_bank7.u_lookup.u_wbtags.line stuck at 1 in 'hold && line == 1'(i)', in the logic of u_bank7.u_lookup.u_wbtags.address
   survivor 18 (all): rtl/llc_top_tree_arbiter.sv:56: the value after 'half_priority[half] <= grant[2 * half] || grant[2 * half + 4];' stuck at 1, in the logic of u_memory_merge.u_miss_arbiter.half_priority
   survivor 25 (all): rtl/llc_bank_factors.sv:46: bit 0 of the value after 'shadow[class_index*8 +: 8] <= RESET_FACTOR;' stuck at 0, in the logic of u_bank1.u_lookup.u_factors.shadow
   survivor 27 (all): rtl/llc_bank_victim.sv:28: u_bank2.u_lookup.u_victim.g_group[2].u_max.winner[1] inverted in 'scaled[(g*4+i)*16 +: 16] & {16{group_winner[g][i]}}', in the logic of u_bank2.u_lookup.u_victim.group_maximum

Each of the five that a port can show got a test from the specification and
the interface document. The RTL was not changed.

* Survivor 9 keeps ways 1 to 3 of group 0 in bank 5 from ever winning their
  group. No earlier test left one of those ways oldest when bank 5 chose a
  victim by rank.
  The victims run now makes every ordered pair of ways of one group, and of
  two groups, the oldest and second oldest ways of a set in every bank, and
  expects the oldest to leave (caught in ``test=victims``).
* Survivor 12 writes every held writeback line's address into buffer line 1,
  so a line held in line 1 loses its address when line 0 takes the next one.
  The old tests never kept two lines in a bank's buffer, because the top's
  writeback queue took them first, and the top's own check on lines already
  in its queue hid the rest. The collide run now fills that queue, holds two
  flushed lines in the bank with the later in the line that the first left,
  lets ``mem_wb`` take exactly the three lines ahead of them, and expects no
  miss request for the held lines (caught in ``test=collide``).
* Survivor 18 makes the west half of the miss merge favour one column for
  good. The stress runs now hold four read misses in every bank, raise
  ``mem_req_ready`` once every eight cycles, and expect each group of eight
  miss requests after the two already queued to name all eight banks
  (caught in ``test=stress,seed=2``).
* Survivor 25 clears bit 0 of one shadow factor in bank 1. Only factors of
  1, 9, 255 and the like have that bit, and the factor victims drew too few
  cases to meet it. Survivor 27 ORs bit 5 of way 9's scaled rank into a group
  maximum of bank 2, a bit that is always 0 while the factor is 64. The
  feedback run now steps every factor down to 1, gives every way of a set its
  own class and leaves each way in turn oldest at rank 63, with a way of
  another group at 62, in every bank (both caught in ``test=feedback``).

Survivor 7 changes no port. The input buffer's ``busy`` only feeds the
bank's ``busy``, which only keeps the bank's root clock gate open. With the
gate open for good the bank clocks on idle cycles and every transfer is the
same, so it costs power and nothing else. No test can catch it, and the
testbench guide lists it among the mutants that no port shows.

``signoff run signoff/llc_slice.toml --only mutants --out
build/bench_mutants/run2`` on commit f01d975 passed every bench run with no
mutant applied and then caught all five, in 458 s on four cores:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   fail pending/*: nothing fails under the pending row llc_slice:mutants: remove the row

.. list-table:: Mutants before and after the new tests
   :header-rows: 1

   * - Figure
     - Commit b65d5e3
     - Commit f01d975
   * - Caught over all modules (at least 26 of 30)
     - 24 of 30
     - 29 of 30
   * - Caught in control logic (at least 14 of 20)
     - 20 of 20
     - 20 of 20
   * - Runs that catch a new survivor
     - none
     - ``collide``, ``victims``, ``stress,seed=2``, ``feedback``

The check fails in that run only because the pending list still carries its
row, which has to go. The same check on commit 86f0644, which adds the
saturation tests of the next section (``--out build/bench_mutants/run3``),
gave the same score and the same single survivor in 493 s. The idle run is not among the sign-off runs, which hold
twelve at most, so the mutants check does not run it.

Bank mutants
------------

The bank's own sign-off run draws its mutants in ``llc_bank`` alone and
runs the seven bench runs of the bank's design description on them. Its
run after RTL freeze caught 24 of 30 mutants over all modules, two short
of the 26 needed, and 17 of 20 in control logic. The survivors were:

.. code-block:: text

   survivor 0 (all): rtl/llc_bank_lookup.sv:93: 'kind == KIND_WRITE' inverted, in the logic of u_lookup.wb_hold
   survivor 4 (all): rtl/llc_bank_factors.sv:46: bit 3 of a constant inverted in 'shadow[class_index*8 +: 8] <= RESET_FACTOR;', in the logic of u_lookup.u_factors.shadow
   survivor 11 (all): rtl/llc_bank_replay.sv:57: bit 1 of a constant inverted in 'entry[i]', in the logic of u_lookup.u_replay.check_match
   survivor 19 (all): rtl/llc_bank_data_rsp.sv:31: u_data.u_rsp.rsp_last stuck at 0 in 'if (beat) begin', in the logic of u_data.u_rsp.rsp_last
   survivor 23 (all): rtl/llc_bank_data.sv:281: u_data.u_fillbuf.busy inverted in 'head_valid || exec_busy || slots_busy || fill_busy', in the logic of u_data.data_busy
   survivor 26 (all): rtl/llc_bank_data_exec.sv:379: u_data.u_exec.d1_rsp stuck at 0 in 'array_active_q || d0_rsp || dh_valid_q || d1_to_wb || d1_rsp', in the logic of u_data.u_exec.busy

Two of them change what the ports show, and each got a directed case in the
collide run. The RTL was not changed.

* Survivor 0 stops a write miss from marking its dirty victim as held in
  the writeback buffer, so a read of the victim misses at once. The top
  holds that miss only behind lines that have already left their bank. The
  collide run now fills the top's writeback queue with three lines of
  another bank while ``mem_wb`` is held, evicts a dirty line with a write
  miss, reads every line of the set and lets ``mem_wb`` take exactly the
  three lines ahead of the victim. The victim's read must still wait and
  then return the written data. On a copy of the RTL with this mutant the
  read returned the memory's old data, and the run also reported a miss
  request for the victim while its writeback waited.
* Survivor 11 compares a new request with the fourth entry of the replay
  queue in place of the second. The collide run now takes every miss entry
  of a bank with reads whose fills are held back, queues one to three more
  reads in the replay queue, and writes the line of the last of them. On the
  mutant copy the write of the second queued read's line issued at once and
  its completion overtook the read.

The other four change no port. Survivor 4 is the shadow factor's reset
value, which the testbench guide already lists. Survivor 19 clears the
bank's ``rsp_last`` only while ``rsp_valid`` is low, and the top takes it only
with a beat. Survivors 23 and 26 change the bank's ``busy``, which feeds only
its root clock gate and reaches it two cycles late. A monitor in a scratch
copy of the bench counted the cycles in which a gate was closed. With
survivor 23, every such extra cycle came while a fill was in the lookup
pipeline, and no output pulse was high in any of them, so the fill's
response only comes one cycle later, which the interface leaves free.
Survivor 26 closed the gates in a few more cycles, in none of which a bank
held a response beat or any other work. No bench check can tell either one
apart.

``signoff run signoff/llc_bank.toml --only mutants -j 3 --out
build/signoff_mutants_tb`` then passed every bank run with no mutant
applied and caught both, in 263 s:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   fail pending/*: nothing fails under the pending row llc_bank:mutants: remove the row

.. list-table:: Bank mutants before and after the new cases
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Caught over all modules (at least 26 of 30)
     - 24 of 30
     - 26 of 30
   * - Caught in control logic (at least 14 of 20)
     - 17 of 20
     - 18 of 20
   * - Runs that catch a new mutant
     - none
     - ``collide`` (mutants 0 and 11, and control mutant 96)

The check failed in that run only because the pending list still carried
the bank's mutants row. With the row removed, the same command passed with
the same score in 293 s. The new cases also run in the four-state simulator,
where ``test=collide`` passes. ``signoff run signoff/llc_bank.toml --only
bench,coverage -j 3 --out build/signoff_bench_tb`` passed all seven bank
runs and reached 100% of the bank's lines (972 of 972) and branches (309 of
309).

Survivors after RTL freeze
--------------------------

After the bank's first whole sign-off (run 6) the mutants check still left
four survivors over all modules and two in control logic in the bank, and
one in the slice. A mutants run of the slice on commit 75da34e gave the same
survivor, in 591 s:

.. code-block:: text

   survivor 7 (all): rtl/llc_bank_inbuf.sv:47: u_bank0.u_lookup.u_inbuf.busy stuck at 1
   survivor 93 (control): rtl/llc_bank_wbtags.sv:67: 'address[i] == check_b' stuck at 1, in the logic of u_lookup.u_wbtags.match_b
   survivor 107 (control): rtl/llc_bank_sweep.sv:11: u_lookup.u_sweep.sweep_set[5] inverted (Yosys's $dff, pin Q, bit 5 of 6)

Bank survivors 4, 19, 23 and 26 are the ones listed in the section above.
The RTL was not changed. Each survivor was worked through as follows.

.. list-table:: Survivors, cause and test
   :header-rows: 1

   * - Mutant
     - Why no check saw it
     - Test
   * - slice all 7, bank all 23
     - The bank's ``busy`` stays high in idle, which only keeps its root
       gate open.
     - Root gate monitor, every run
   * - bank all 26
     - ``busy`` drops while the last beat of a response waits in the bank's
       output register, so the gate may close a cycle early with no beat
       lost.
     - Bank monitor (``busy`` with ``rsp_valid``), every run
   * - bank all 19
     - ``rsp_last`` falls to 0 after each beat, and the top reads it only
       with a beat.
     - Bank monitor (response fields hold between beats), every run
   * - bank control 93
     - The replay head waits for any line in the second writeback buffer
       line. That only delays it until ``mem_wb`` drains, and no run held
       ``mem_wb`` while a replayed request of another line waited.
     - New ``collide`` case, in the sign-off bench
   * - bank all 4
     - The shadow factors' reset value never reaches the active factors.
     - None, see below
   * - bank control 107
     - The sweep writes the 64 rows in another order.
     - None, see below

The monitors are bound into the design from ``tb/llc_slice_monitors.sv``
(see the testbench guide, Monitors). The root gate check needs a bound, which
no document gave, so it was derived from the specification's section Clocks
and clock gating and added there: once no port has moved for 33 cycles and
every outstanding read waits only for its fill, every root gate must be
closed. The longest that a gate stayed open into a quiet stretch was 17
cycles, in ``test=feedback`` after the last install of an epoch. The interface
document's bank port table now states the two bank pin rules.

The ``collide`` case holds ``mem_wb`` behind three lines of another bank,
flushes two lines of the bank into both writeback buffer lines, and reads a
present line three times back to back, so that the later reads queue for
replay. All must hit before ``mem_wb`` is let go. A first version read a
missing line, which failed on the RTL, because the top keeps miss requests
behind queued writebacks. A second version held one line and caught nothing
in the sign-off run, because mutant 93 is the compare of the second buffer
line only.

The monitors were first bound from the sign-off bench itself. With them,
``signoff run signoff/llc_slice.toml --only mutants -j 4`` (commit 5282822)
caught 30 of 30 and 20 of 20 in 512 s, and ``signoff run
signoff/llc_bank.toml --only mutants -j 4`` (commit d8a5574) caught 29 of 30
and 19 of 20 in 354 s. The failing lines were:

.. code-block:: text

   7   [cycle 925] ERROR root gate of bank 0 still open (enable 1) after 33 quiet cycles with 1 reads waiting for fills
   19  [cycle 214] ERROR llc_slice_tb.dut.u_bank0.bank_monitor: response fields changed with rsp_valid 0 (rsp_last 1 to 0, ...)
   23  [cycle 925] ERROR root gate of bank 0 still open (enable 1) after 33 quiet cycles with 1 reads waiting for fills
   26  [cycle 1076] ERROR llc_slice_tb.dut.u_bank3.bank_monitor: busy 0 with rsp_valid 1, miss_valid 0, wb_valid 0
   93  [cycle 95887] ERROR bank 0: read 1 of line 3fd51068a7b70 not done after 201 cycles, while lines ... wait for mem_wb

That bench then failed the sign-off's design check, because the sign-off
bench must not reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/llc_slice_tb.sv:3445 bind ICGx1_ASAP7_75t_R, tb/llc_slice_tb.sv:3447 bind llc_bank

The monitors therefore moved into their own file, which only ``make bench``
compiles (commit 8e09a52). The sign-off's mutants check again runs without
them, and four of the survivors stay survivors there, although every
``make bench`` run catches them. The ``collide`` case stays in the sign-off
bench. On commit 8e09a52:

.. list-table:: Mutants check before and after
   :header-rows: 1

   * - Figure
     - Before (75da34e)
     - Monitors in the sign-off bench
     - After (8e09a52)
   * - Bank, over all modules (at least 26 of 30)
     - 26 of 30
     - 29 of 30
     - 26 of 30
   * - Bank, control logic (at least 14 of 20)
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - Slice, over all modules (at least 26 of 30)
     - 29 of 30
     - 30 of 30
     - 29 of 30
   * - Slice, control logic (at least 14 of 20)
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Sign-off design check
     - pass
     - fail (bench/inside)
     - pass

The bank's column before comes from run 6. The after column is from
``signoff run signoff/llc_bank.toml --only mutants -j 4`` (436 s) and
``signoff run signoff/llc_slice.toml --only mutants -j 4`` (677 s). The
survivors left in the sign-off are bank all 4, 19, 23, 26 and control 107,
and slice all 7. ``signoff run signoff/llc_slice.toml --only
lock,design,bench`` passed all three checks on commit 8e09a52, with the 12
runs in 173 s, and ``make bench-verilator`` and ``make bench-four-state``
passed all 13 runs with the monitors bound (4.9 s and 31 s for the runs). A
copy of the RTL with ``d1_rsp`` taken out of ``busy`` in every bank, built
like ``make bench``, failed ``test=workload``, ``test=basic`` and
``test=collide`` in the bank monitor.

Two survivors change no pin under any input that the top can give:

* Mutant 4 resets the shadow factors to 72 instead of 64. The shadow copy
  reaches the active factors only at a commit. The top's feedback sends a
  commit only after writing all 16 classes, and starts such a broadcast only
  at the end of an epoch, which needs a fill event from a bank. A bank leaves
  reset two cycles after the top, so no class write of a broadcast can be
  lost to its reset. Every commit therefore copies 16 values written since
  the bank's last reset. The bank monitor checks, at every bank's pins, that
  each ``fac_commit`` follows writes of all 16 classes.
* Mutant 107 inverts bit 5 of the sweep counter's register. The counter then
  visits 32, 1, 34, 3 and so on, every set once in 64 cycles, and still ends
  at 63, so the sweep writes zeros to every tag and rank row and ``swept``
  rises in the same cycle. No request issues while the sweep runs. Only the
  order of the rows differs, which the specification leaves free, so no test
  is written for it.

Neither the gate-level runs of the sign-off nor its coverage were run again
after these changes.

Coverage
--------

``signoff run signoff/llc_slice.toml --only coverage --out
build/bench_coverage/run1`` on commit 303668a, with the survivor tests in,
passed at 99.629% of lines (1,613 of 1,619) and 99.269% of branches (543 of
547), in 102 s. Four branches were not reached:

.. code-block:: text

   rtl/llc_bank_rank.sv:35          llc_bank_rank          if         end else if (ranks[w*8 +: 8] == 8'd255) begin
   rtl/llc_top_feedback.sv:109      llc_top_feedback       elsif      if (occupancy_sum[class_index][14]) begin
   rtl/llc_top_feedback.sv:111      llc_top_feedback       if         end else if (occupancy_sum[class_index][13]) begin
   rtl/llc_top_register_file.sv:109 llc_top_register_file  cond_then  parity_errors <= parity_sum[16] ? '1 : parity_sum[15:0];

Two of them got tests. The victims run now leaves two ways of a full set
alone while the other 14 are hit 260 times, so both ranks saturate at 255,
and expects the lower way to leave on the tie and the other next. The
feedback run now writes every line of the slice in one class after
``rst_n`` and expects ``OCCUPANCY`` to read 8,191, then 8,190 after one line
leaves. Each was seen to fail on a copy of the RTL with its saturation
removed: the victims run evicted way 9 instead of way 15 in bank 0, and
``OCCUPANCY[7]`` read 0.

``signoff run signoff/llc_slice.toml --only coverage --out
build/bench_coverage/run2`` on commit 86f0644 then passed at 99.876% of lines
(1,617 of 1,619) and 99.634% of branches (545 of 547), in 157 s.

.. list-table:: Coverage before and after the saturation tests
   :header-rows: 1

   * - Figure
     - Commit 303668a
     - Commit 86f0644
   * - Lines (at least 90%)
     - 99.629%
     - 99.876%
   * - Branches (at least 90%)
     - 99.269%
     - 99.634%

Two branches stay open. The floor of the occupancy counters at 0 is reached
by no input, because a counter falls only on the eviction of a line that its
fill already counted, ``rst_n`` clears the counters and the tags together,
and parity injection inverts only the parity bit, never the class. It needs
an exclusion in the sign-off configuration with that reason. The saturation
of ``PARITY_ERRORS`` at 65,535 can be reached, but only by 65,536 injected
errors, each needing its own register write of about eight ``reg_clk``
cycles. That is about 5 million ``clk`` cycles, more than all runs together
may take in the sign-off bench, so it is left uncovered. Both bars are met
without either branch.

A copy of the slice's sign-off configuration with that exclusion added
(``--out build/bench_coverage/run3_exclusion``, commit 86f0644) reached 100%
of lines (1,617 of 1,617) and 99.817% of branches (545 of 546), and the
check confirmed that the exclusion matches one point.

The bank's own check (``signoff run signoff/llc_bank.toml --only coverage
--out build/bench_coverage/bank1``, commit 86f0644) passed at 98.56% of
lines (958 of 972) and 95.793% of branches (296 of 309). Its bench runs only
``test=workload`` on ``u_bank0``, which sends no flush, no reserved opcode
and no parity injection and never saturates a rank, and those are its 13
open branches. With ``test=basic``, ``test=parity`` and ``test=victims``
added to the bank's bench in a copy of its design description
(``--out build/bench_coverage/bank2_more_runs``), every line and every
branch of the bank was reached.

Occupancy of a full class
-------------------------

The occupancy counters were 13 bits and stopped at 8,191, so a class that
held all 8,192 lines of the slice read one short and stayed one low until it
reached 0. The counters are now 14 bits and saturate at 8,192 (commit
44cf566). The feedback run writes every line of the slice in class 7 after
``rst_n``, then one write miss of class 1 into bank 0, set 0, whose victim
must be a class 7 line, then flushes one class 7 line. It expects 8,192, then
8,191 with class 1 at 1, then 8,190. The reference model's self-test runs
the same sequence.

.. list-table:: Feedback run, ``+test=feedback``, Verilator
   :header-rows: 1

   * - RTL
     - Result
   * - Counters of commit 99166b0 (13 bits)
     - ``BENCH FAIL``: ``OCCUPANCY[7] with every line in class 7 (address
       00dc) reads 00001fff, expected 00002000``; with
       ``+max_failures=10`` the two later checks read 00001ffe and
       00001ffd, each one low
   * - Counters of commit 44cf566 (14 bits)
     - ``BENCH PASS``, 138,136 cycles in 1.5 s; also with ``+monitors``

The model's self-test with its bound set back to 8,191 failed its three
checks of the sequence (8,191 for 8,192, 8,190 for 8,191, 8,189 for 8,190).

The saturation at 8,192 is now reached by no input, because the slice holds
8,192 lines and the fill and eviction events of one install reach the
counters in the same cycle. The guard stays against a corrupt class field,
and its branch is left open in coverage, within the bar. The runs do not
check which line of the full set left, only that exactly one writeback of
class 7 came back with its data, and no run has a fill and an eviction of the
full class in the same cycle at 8,192.
