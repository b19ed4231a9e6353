Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a failing case, the fix that the
specification now carries, and the test or run that covers it. Rows R1 to R14
come from the first review of the plan. Rows L1 to L5 come from a second
review of the plan and the requirements, in which no design was run. Rows C1
to C4 come from a paper review of the Revision A clock changes (two-buffer
SRAM feeds, the banks' clock pins balanced after routing, the tree's 60 ps
aim and the order of parasitics and constraints in the routed repair), by a
reviewer who had no part in them and was given the requirements, the
specification and the change. Severity
is high where the fault loses or corrupts data or stops the slice, and medium
where it costs throughput or a target.

Bench runs are named by their ``+test=`` plusarg in the sign-off
configuration of ``llc_slice``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A request waiting in B0 for an in-flight line blocks the fill it
       waits for, and all fills stop.
     - high
     - Fills enter B1 from their own buffer with priority. Matching requests
       and requests without a free miss entry wait in the replay queue.
     - Bank pipeline model (deadlock). Runs ``collide`` and ``stress``.
   * - R2
     - Two misses of one line within four cycles install it twice.
     - high
     - B0 compares the line with B1 to B4, the live miss entries, the
       writeback buffer and the replay queue.
     - Bank pipeline model (one copy per set). Run ``collide``.
   * - R3
     - The single-port tag SRAM is read and written in one cycle.
     - high
     - No operation issues into B1 in a cycle in which B4 writes the tag row.
     - Assertions in the tag SRAM wrapper and model, in every run. Run
       ``collide``.
   * - R4
     - Registering both sides of the bank edge makes the hit latency 9
       cycles and doubles the top's flip-flops.
     - high
     - Bank edges are registered on the bank side only, and the data SRAM is
       addressed from the B2 compare. Eight registers give 7 cycles.
     - Hit-latency assertion in run ``latency``. First synthesis counts in
       the synthesis record.
   * - R5
     - A one-deep rank bypass loses updates at a spacing of two or three.
     - high
     - Rank rows are kept in B3, B4 and B5 and the youngest matching one is
       forwarded into B2.
     - Bank pipeline model (victims against a sequential reference). Run
       ``victims`` with the reference model's cases.
   * - R6
     - A bank whose root gate is closed is never reset, and busy is X at
       power-up.
     - high
     - The root gate is held on during reset, and busy resets to 1 until the
       sweep ends.
     - Run ``reset``. Four-state reset simulation.
   * - R7
     - The root gate closes before the bank's busy flag reaches it.
     - high
     - The gate stays on for three cycles after the top last launched
       anything toward the bank, and its enable is set in the launch cycle.
     - Run ``latency`` (single requests to idle banks).
   * - R8
     - A fill waits on ``mem_req`` through a full writeback buffer.
     - high
     - Writebacks carry their address on ``mem_wb`` and drain whatever the
       fills do. The memory side must accept them without waiting.
     - Message model (deadlock, data). Run ``stress`` with ``mem_req_ready``
       held low.
   * - R9
     - ``rst_n`` alone during a register read runs the read again.
     - medium
     - The clk-side handshake flip-flops are reset by ``reg_rst_n``
       synchronized into ``clk``. ``rst_n`` only stops new accesses.
     - Run ``regreset`` (each reset in every cycle of a transfer).
   * - R10
     - A central merge point cannot be routed in the spine.
     - high
     - Responses and writebacks merge by halves, facing banks first, and the
       request, write data, fill and factor buses are shared along the spine.
     - Top global route overflow in the placement record: 381,752 tracks
       with every bank's bus running to one merge point, 20,006 with column
       merges and cleared channels. Still open.
   * - R11
     - Four miss entries per bank cap the fill rate below one line every two
       cycles beyond a 53-cycle round trip.
     - medium
     - Eight miss entries per bank. The interface states the 100-cycle round
       trip.
     - Run ``workload`` with a 100-cycle memory, at most 2.0 cycles per line.
   * - R12
     - SRAM-input hold repair breaks the hold-buffer cap and Revision B.
     - high
     - SRAM clock pins get an early arrival of about 30 ps, hold repair uses
       delay cells, and room is kept beside every SRAM pin edge.
     - Hold-buffer area script on the routed bank (not yet run).
   * - R13
     - The victim stages do not close at SS with a four-level compare tree.
     - high
     - Two levels of 4-way all-pairs compares in B3.
     - Placed timing at SS in the placement record. SLVT share script.
   * - R14
     - Part of the bank's IR drop falls between the two levels' checks.
     - medium
     - The bank's IR run is fed where the top's M7 straps meet its M6 pins.
     - Bank sign-off IR figure with those feed points (not yet run).
   * - L1
     - Line X is absent. Read R1 misses, write W2 waits in the replay
       queue, the fill lands, and a newer write W3 compares only with the
       pipeline and the miss entries, so it writes first and X keeps W2's
       older data.
     - high
     - A new request is also compared with every replay queue entry and
       queues behind a match. The replay head has priority over new requests
       into B1, so a request held in B0 never blocks it.
     - Bank pipeline model (order). Run ``collide``.
   * - L2
     - A fill requested before ``rst_n`` arrives after the sweep with a tag
       that a new miss has reused, and installs the wrong line.
     - high
     - The interface makes the core and memory sides drop every transfer in
       flight when ``rst_n`` is asserted, and the minimum reset length of 16
       cycles covers it.
     - Run ``reset``: the bench's memory drops its misses at reset and
       checks that every fill matches a miss accepted since the reset.
   * - L3
     - A write miss has no defined way into the cache and no storage for its
       data.
     - high
     - A write is looked up only when both beats are in one of the bank's
       two write line slots. A miss installs the line as Modified from the
       slot, like a fill, without a memory read.
     - Runs ``basic`` and ``workload``.
   * - L4
     - The top's IR run sees no bank current, so the drop that the banks
       cause in M7 is never checked.
     - high
     - The top's IR run must give each ``llc_bank`` its full-load power at
       its M6 supply pins, and a bank with no power fails it.
     - Top sign-off IR run (not yet run).
   * - L5
     - Two reads of one set find one tag parity error and both invalidate
       the way, so one error makes two eviction events and the class
       counter wraps.
     - high
     - Reads never write the tag row. The next install in the set removes the
       entry, once. Occupancy counters saturate at 0 and 8,192.
     - Bank pipeline model. Run ``parity``.
   * - C1
     - The buffers ahead of a bank's clock pin are chosen on the extraction of
       the old wires, at SS only, and then legalized and routed. A bank can
       end off the top's mean, and top-to-bank paths lose the hold that an
       early bank clock gave them, which Revision B must then pay with hold
       buffers.
     - medium
     - The routed repair reports every bank's offset from the top's mean
       after each extraction, and its second round adds a buffer where a bank
       is still more than half a buffer short. Flat skew and flat timing at
       SS and FF judge the result.
     - ``make measure-skew-llc_slice`` (flat), ``make flat-timing``, the
       ``clock balance`` lines of the routed repair's logs. Revision B
       estimate.
   * - C2
     - The two-buffer SRAM feed is not bounded in arrival, so an SRAM whose
       near tree nets are all late clocks after the registers and needs more
       hold buffers at its inputs.
     - medium
     - The arrival as built is given in the specification, and sign-off's
       slack at the SRAM pins judges it. The 80 um reach bounds the branch's
       transition.
     - ``make measure-skew-llc_bank`` (SRAM clock offsets),
       ``make measure-clock-transition``, bank sign-off slack.
   * - C3
     - Without the bank's routed register mean, the balancing would be
       skipped and the top built unbalanced, with nothing to show it. A
       Revision B ECO that reused the routed repair would add clock buffers
       to a frozen tree.
     - medium
     - The routed repair stops when a hardened block has a clock pin and no
       register mean is found (seen to fail with the views folder empty).
       Revision B's ECO must not run the balancing, and its frozen clock
       tree is checked by sign-off's ``frozen`` check.
     - Routed repair of ``llc_slice``. Revision B sign-off.
   * - C4
     - The routed repair sets propagated clocks only after the constraints,
       so the port budgets' reference register could be chosen on ideal
       clocks.
     - low
     - None needed: the sign-off's ``at_mean_arrival`` propagates every
       clock itself before it measures, and the flow and sign-off then read
       the same worst input hold within 0.13 ps.
     - Comparison in the closure record (input hold and the flow's reading).
