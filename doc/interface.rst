LLC slice interface
===================

The slice connects to the core's mesh stop on its north edge, to the memory
controller on its south edge, and to the register host, clocks, resets and scan
on its west edge. Every data channel is a valid/ready pair: a transfer happens
on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. Once
you raise ``valid`` you must hold it and the payload until the transfer, and
the slice does the same on its outputs. While a channel's ``valid`` is low,
its payload is undefined, and that includes ``core_rsp_last``,
``core_rsp_error`` and ``mem_wb_last``, which can be unknown after a reset until
the first beat.

Ports
-----

.. list-table:: Clock, reset and test (west)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.111 ns (900 MHz). 10 ns in shift mode.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion at the pin.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 10 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous assertion at the pin.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs. Chain 0: top ``clk`` registers. Chain 1: top
       ``reg_clk`` registers. Chain 2: banks 0 to 3. Chain 3: banks 4 to 7.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, in the same order.

.. list-table:: Core side (north)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_req_valid``, ``core_req_ready``
     - in, out
     - 1, 1
     - Request handshake.
   * - ``core_req_data``
     - in
     - 96
     - Request: opcode [95:92], class [91:88], request ID [87:56], byte
       address [55:0].
   * - ``core_wd_valid``, ``core_wd_ready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``core_wd_data``
     - in
     - 256
     - One beat of write data. Bytes 0 to 31 of the line are beat 0.
   * - ``core_rsp_valid``, ``core_rsp_ready``
     - out, in
     - 1, 1
     - Response handshake.
   * - ``core_rsp_data``
     - out
     - 256
     - One beat of read data. Zero on completions.
   * - ``core_rsp_id``
     - out
     - 32
     - Request ID of the request that this beat answers.
   * - ``core_rsp_last``
     - out
     - 1
     - High on the last beat of a response.
   * - ``core_rsp_error``
     - out
     - 1
     - High on every beat of a response that reports an error.

.. list-table:: Memory side (south)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - Miss request handshake.
   * - ``mem_req_data``
     - out
     - 64
     - Line address [49:0] (byte address [55:6]), class [53:50], fill tag
       [59:54] (bank [59:57], miss entry [56:54]). Bits [63:60] are zero and
       reserved.
   * - ``mem_wb_valid``, ``mem_wb_ready``
     - out, in
     - 1, 1
     - Writeback handshake.
   * - ``mem_wb_data``
     - out
     - 256
     - One beat of a dirty line.
   * - ``mem_wb_addr``
     - out
     - 54
     - Line address [49:0] and class [53:50] of the beat's line.
   * - ``mem_wb_last``
     - out
     - 1
     - High on beat 1, the second beat of the line.
   * - ``mem_fill_valid``, ``mem_fill_ready``
     - in, out
     - 1, 1
     - Fill handshake.
   * - ``mem_fill_data``
     - in
     - 256
     - One beat of a fill.
   * - ``mem_fill_tag``
     - in
     - 6
     - Fill tag copied from the miss request: bank [5:3], miss entry [2:0].

.. list-table:: Register port (west, ``reg_clk`` domain)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request, four-phase.
   * - ``reg_write``
     - in
     - 1
     - High for a write, low for a read.
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge, four-phase.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.

Requests
--------

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Effect
     - Response
   * - 0
     - Read
     - Returns the line. A miss sends a miss request on ``mem_req`` and
       installs the fill as Exclusive.
     - Two beats. The beat that holds byte address [5] comes first.
   * - 1
     - Write
     - Writes the whole line, whose two beats follow on ``core_wd``. A hit
       makes the line Modified. A miss installs the line as Modified without
       a memory read.
     - One beat, ``core_rsp_last`` high, data zero.
   * - 2
     - Flush
     - Writes a Modified line back on ``mem_wb`` and invalidates any copy.
       A miss changes nothing.
     - One beat, ``core_rsp_last`` high, data zero.
   * - 3 to 15
     - Reserved
     - Changes nothing.
     - One beat, ``core_rsp_last`` and ``core_rsp_error`` high.

The bank is byte address [8:6] and the set in the bank is [14:9]. The tag is
[55:15]. Address bits [4:0] are not read, because the slice moves whole beats.
The class [91:88] is the capacity class that a line installed by the request
belongs to. A hit leaves the line's class unchanged.

Write data
~~~~~~~~~~

Each accepted write owns the next two beats on ``core_wd``, beat 0 first, in
the order in which the writes were accepted on ``core_req``. ``core_wd_ready``
stays low while no accepted write is waiting for beats, so you cannot send a
beat ahead of its request. You can send the beats at any time after the
request, and requests to other lines can go on meanwhile, but a write and
every later request to the same bank wait in that bank until both beats have
arrived. The slice takes up to five later requests to that bank. The next
holds ``core_req_ready`` low, for every bank, until the beats arrive, so send
the beats without waiting for a response or a later request.

Responses
---------

Every request gets exactly one response. Responses to requests of one line
come back in the order in which the requests were accepted. Responses to
different lines can come back in any order. The beats of one response are
contiguous on ``core_rsp``. You must take responses on ``core_rsp`` without
waiting for a request or a write beat to be taken.

``core_rsp_error`` is high on a reserved opcode, and on a request that misses
in a set in which the tag lookup found a way with a parity error whose state
field does not read Exclusive. Such a way may have held a Modified copy of the
requested line, so its data may be lost. The request is still carried out as a
miss, and a read returns the memory's data. An install can remove a way with a
parity error that no lookup has found, and then no response reports it.
PARITY_ERRORS counts every removal.

Ordering and collisions
-----------------------

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line, any opcodes, any spacing
     - They take effect in acceptance order. A read returns the data of the
       last write accepted before it, or the memory's data if there was none.
   * - A request to a line whose miss is outstanding
     - It waits in the bank's replay queue and is carried out after the fill
       has been installed. A read then hits.
   * - A request to a line that is in the bank's writeback buffer
     - It waits until ``mem_wb`` has accepted the line's last beat, then
       misses. The memory returns the written data.
   * - Requests to different lines of one set
     - Order is free. Each sees the rank updates of every earlier hit and
       fill to the set.
   * - A write miss and a read miss in one set at once
     - Order is free. Each chooses its own victim, and no victim is chosen
       twice.
   * - A writeback and a later read of the same line on the memory side
     - The memory must return the written data for a read that it accepts
       after the writeback's last beat.
   * - A fill and a request for the same line
     - The request waits until the fill is installed, so it sees the fill.
   * - A fill and a request for another line of the same set
     - Order is free. The later one sees the other's tag write.
   * - A register write to TARGET and an epoch end in the same cycle
     - The epoch uses the old target. The new target applies from the next
       epoch end.
   * - A register write to EPOCH_LENGTH during an epoch
     - The current epoch ends at the first install at which the count
       reaches the new length or has passed it.
   * - A register write to PARITY_INJECT and a tag write in the same cycle
     - The injection applies to the next qualifying tag write after the
       arming reaches the bank, a few cycles later.
   * - A reset in the middle of any transfer
     - See Resets.

Memory side
-----------

Each miss request gets exactly one fill of two beats, beat 0 first, with the
same fill tag on both. ``mem_fill_valid`` can be low between the two beats of
one fill, but no beat of another fill may come between them. Fills can return
in any order. The slice sustains one line every two cycles in each direction
for a memory round trip of up to 100 cycles from ``mem_req`` to the first fill
beat.

You must accept writebacks on ``mem_wb`` without waiting for any fill to be
taken, and without waiting for ``mem_req``. The two beats of a writeback are
contiguous, beat 0 first. A writeback needs no reply.

``mem_fill_ready`` can be low for a while when a bank's fill buffer is busy or
its writeback buffer is full.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. You set ``reg_write``,
``reg_addr`` and ``reg_wdata`` and then raise ``reg_req``, and you hold all
four until ``reg_ack`` rises. The slice performs the access in the ``clk``
domain and raises ``reg_ack``. After a read, ``reg_rdata`` is valid and stable
while ``reg_ack`` is high. You then lower ``reg_req``, and the slice lowers
``reg_ack``. You must not raise ``reg_req`` again until ``reg_ack`` is low.
``reg_ack`` rises within five ``reg_clk`` edges after ``reg_req`` rises, and
falls within five after ``reg_req`` falls. Each way, ``reg_req`` is
registered on ``reg_clk``, passes two synchronizer stages and two registers
on ``clk``, which take less than one ``reg_clk`` cycle, and returns through
two synchronizer stages and the ``reg_ack`` register on ``reg_clk``.
``reg_clk`` must run while ``reg_rst_n`` is low, and can stop between
accesses while ``reg_req`` and ``reg_ack`` are low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - EPOCH_LENGTH
     - [15:0]
     - RW
     - 1024
     - Installs per epoch. 0 means 65,536.
   * - 0x004
     - PARITY_ERRORS
     - [15:0]
     - RO
     - 0
     - Tag entries with a parity error that the slice has removed, counted
       once each, saturating.
   * - 0x008
     - PARITY_INJECT
     - [0] arm, [3:1] bank
     - RW
     - 0
     - Writing 1 to arm makes the next tag write in that bank that installs
       a line or makes it Modified store the way entry with its parity bit
       inverted. Arm reads 1 until that write has happened. Every write,
       hit or miss, uses a pending arming, even on a line that is already
       Modified. Each bank keeps its own arming, and writing 0 to arm
       cancels none. The bank field reads the bank last written, and arm
       shows that bank's arming.
   * - 0x040 + 4c
     - TARGET[c]
     - [13:0]
     - RW
     - 512
     - Target occupancy of class c in lines, c = 0 to 15.
   * - 0x080 + 4c
     - FACTOR[c]
     - [7:0]
     - RO
     - 64
     - Futility factor of class c as last broadcast to the banks.
   * - 0x0C0 + 4c
     - OCCUPANCY[c]
     - [13:0]
     - RO
     - 0
     - Lines of class c in the slice.

Unused bits read 0. Other addresses read 0 and ignore writes. Writes to RO
registers are ignored.

Resets
------

``rst_n`` resets everything in the ``clk`` domain except the ``clk`` side of
the register handshake: the banks, the queues, the feedback and the register
file. While ``rst_n`` is low and until every bank has swept its tags,
``core_req_ready``, ``core_wd_ready`` and ``mem_fill_ready`` are low, and
``core_rsp_valid``, ``mem_req_valid`` and ``mem_wb_valid`` are low. The sweep
takes 64 cycles. ``core_req_ready`` and ``mem_fill_ready`` rise at the 72nd
rising edge of ``clk`` after ``rst_n`` rises, so the first request can
transfer at the 73rd: two synchronizer stages, the reset distribution
register and the bank's reset register take four edges, the sweep 64, and
the bank's sweep flag, the top's two registers of it and the ready register
the last four. A register access that is in progress when ``rst_n`` falls
completes normally, and an access that has not started in the ``clk`` domain
waits until ``rst_n`` rises. A register write that is in progress when
``rst_n`` falls may be lost to the reset values, so repeat it after the
reset.

When you assert ``rst_n``, the core side and the memory side must drop every
transfer in flight: the core forgets its outstanding requests and write beats,
and the memory forgets its outstanding miss requests and sends no fill for
them. The slice expects no fill and no write beat that belongs to a request
from before the reset.

``reg_rst_n`` resets the ``reg_clk`` side of the register handshake and, through
a synchronizer, the ``clk`` side of it. An access in progress is abandoned:
``reg_ack`` falls and no register changes after the reset reaches the ``clk``
side. ``reg_ack`` falls within three ``reg_clk`` edges after ``reg_rst_n``
falls, and stays low while ``reg_rst_n`` is low. The register file keeps its
contents.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Two synchronizer stages, the distribution register, the bank reset
       register and the deepest pipeline (B0 to D1, eight stages), with
       margin for the neighbours to drop their transfers.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Two synchronizer stages on ``reg_clk``, and the two-stage
       synchronizer into ``clk``, which is far faster.

Both resets can be asserted and released together or apart in any order.

Bank link
---------

Each bank (``llc_bank``) talks to the top over the links below. Every bank
input is captured by a bank register at its pin, and every bank output comes
from a bank register. The top launches from its own registers and captures
into its own registers, so each link has one wire and no logic at each end of
the boundary. Credits start at the count shown after reset and return as one
pulse per freed entry.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Gated root clock from the top, and the top's synchronized reset,
       active low, synchronous.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan enable and two chains.
   * - ``req_valid``, ``req_data``
     - in
     - 1, 88
     - Request: opcode [87:84], class [83:80], ID [79:48], tag [47:7], set
       [6:1], first beat [0].
   * - ``req_credit``
     - out
     - 1
     - Request buffer entry freed. Two credits.
   * - ``wd_valid``, ``wd_data``
     - in
     - 1, 256
     - Write data beat, beat 0 then beat 1 of each write, in the bank's
       write order.
   * - ``wd_credit``
     - out
     - 1
     - Write line slot freed. Two credits, one per line. The top takes a
       credit before beat 0.
   * - ``fill_valid``, ``fill_data``, ``fill_entry``
     - in
     - 1, 256, 3
     - Fill beat and miss entry, beat 0 then beat 1 on consecutive cycles.
   * - ``fill_credit``
     - out
     - 1
     - Fill buffer freed. One credit, one line.
   * - ``rsp_valid``, ``rsp_data``, ``rsp_id``, ``rsp_last``, ``rsp_error``
     - out
     - 1, 256, 32, 1, 1
     - Response beat. Both beats of a read are sent on consecutive cycles.
       The fields change only with a beat, so that the response wires
       across the top stay quiet between beats.
   * - ``rsp_credit``
     - in
     - 1
     - Top response buffer entry freed. Four credits, one per beat.
   * - ``miss_valid``, ``miss_data``
     - out
     - 1, 54
     - Miss request: class [53:50], miss entry [49:47], tag [46:6], set
       [5:0].
   * - ``miss_grant``
     - in
     - 1
     - The miss request transfers in a cycle with both ``miss_valid`` and
       ``miss_grant`` high.
   * - ``wb_valid``, ``wb_data``, ``wb_addr``, ``wb_last``
     - out
     - 1, 256, 51, 1
     - Writeback beat: class [50:47], tag [46:6], set [5:0]. ``wb_valid``
       rises only when both beats are in the bank's buffer.
   * - ``wb_grant``
     - in
     - 1
     - The beat transfers in a cycle with both ``wb_valid`` and ``wb_grant``
       high. The top grants one bank at a time until its last beat.
   * - ``fac_valid``, ``fac_class``, ``fac_value``, ``fac_commit``
     - in
     - 1, 4, 8, 1
     - Factor broadcast into the shadow copy, and the pulse that makes all
       16 shadow factors take effect at once.
   * - ``evt_fill_valid``, ``evt_fill_class``
     - out
     - 1, 4
     - One line of this class was installed.
   * - ``evt_evict_valid``, ``evt_evict_class``
     - out
     - 1, 4
     - One line of this class left the bank (victim, flush or parity
       removal).
   * - ``evt_parity``
     - out
     - 1
     - A way entry with a parity error was removed.
   * - ``inj_arm``, ``inj_done``
     - in, out
     - 1, 1
     - Parity injection arming pulse, and the pulse when it has been used.
   * - ``busy``
     - out
     - 1
     - The bank has work in flight or state to drain, and is high in every
       cycle in which ``rsp_valid``, ``miss_valid`` or ``wb_valid`` is high.
       Resets to 1.
   * - ``swept``
     - out
     - 1
     - The post-reset sweep is done. Resets to 0.
