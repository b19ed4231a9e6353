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
bank 1, and one select of the group maximum in bank 2. The check stays open
in the pending list with this score.
