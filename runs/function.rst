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
disagree with the broadcast in that simulation only. The banks' pin registers
sit behind the root clock gates and capture the factors from registers on the
ungated clock. A zero-delay ordering in which the gated edge sees the new
value, and so captures a broadcast beat one edge early, before the gate has
opened, is suspected. It was not confirmed, and no design change was made.
The check stays open with this cause in the pending list.
