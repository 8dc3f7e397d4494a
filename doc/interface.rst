Martos-TLB interface
====================

Martos-TLB translates effective addresses for one Book-E core. It has three translation ports (fetch and two load-store), an instruction port through which the core's TLB instructions reach the assist registers and the arrays, a fabric port for invalidations broadcast by other cores, and an APB slave for configuration, logs and the thermal and droop sensor. Every input is registered before it is used and every output comes from a register, so no combinational path runs from an input to an output.

Bits are numbered from the least significant bit (bit 0). An address is 32 bits (EA[31:0]); pages are named by EA[31:12]. A real page number (RPN) is 24 bits, naming a 4 KB page of a 36-bit real address.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 933 MHz (1071.8 ps); every port except APB, ``sensor_alarm`` and ``scan_out[7]`` is timed to it
   * - ``rst_n``
     - in
     - core reset, active low; asserts asynchronously, released through a two-flop synchronizer
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low; asserts asynchronously, released through a two-flop synchronizer
   * - ``scan_en``
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - high in scan modes; the reset synchronizers pass the raw reset through
   * - ``scan_in[7:0]``
     - in
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``scan_out[7:0]``
     - out
     - chain outputs; low in functional mode

In functional mode (``func``) ``test_mode`` and ``scan_en`` are low. In scan shift (``shift``) both clocks run at 100 MHz with ``test_mode`` and ``scan_en`` high.

Translation ports
-----------------

The three translation ports share one form. The prefix is ``if_`` for fetch and ``ls0_`` and ``ls1_`` for the two load-store ports.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``*_req_valid``
     - in
     - a request is offered
   * - ``*_req_ready``
     - out
     - the port accepts a request at the next edge
   * - ``*_req_ea[31:0]``
     - in
     - effective address
   * - ``*_req_as``
     - in
     - address space bit
   * - ``*_rsp_valid``
     - out
     - a response is presented for one cycle
   * - ``*_rsp_miss``
     - out
     - no translation was found; RPN and attributes are zero
   * - ``*_rsp_rpn[23:0]``
     - out
     - real page number of the 4 KB page that holds the address
   * - ``*_rsp_attr[14:0]``
     - out
     - attributes of the translation, below

A request is accepted at a rising edge of ``clk`` at which ``*_req_valid`` and ``*_req_ready`` are both high. Responses cannot be stalled. Each port answers its requests in the order in which they were accepted, and holds up to eight requests that are accepted but not yet answered. ``*_req_ready`` is low while eight are held, and the port accepts one request per cycle otherwise. The order of responses between different ports is free.

.. list-table:: Response attributes
   :header-rows: 1

   * - Bits
     - Field
   * - ``attr[14:11]``
     - U0, U1, U2, U3 (bit 14 is U0)
   * - ``attr[10:6]``
     - W, I, M, G, E (bit 10 is W)
   * - ``attr[5:0]``
     - UX, SX, UW, SW, UR, SR (bit 5 is UX)

The TLB only returns the permissions. Checking them against the access is the core's work.

Matching
~~~~~~~~

An entry translates a request when all of the following hold:

- the entry is valid;
- its TS equals the request's address space bit;
- its TID is 0, or equals PID0, PID1 or PID2;
- EA[31:12] equals the entry's EPN in every bit that the page size does not place in the page offset.

A page of TSIZE ``n`` (1 to 11) is 4\ :sup:`n-1` times 4 KB, so it ignores EA bits 12 to 12 + 2(n - 1) - 1 in the compare. For such a page, the same low bits of the returned RPN are taken from the EA, and the upper bits from the entry.

Latency
~~~~~~~

Latency is counted in edges of ``clk`` from the edge that accepts a request to the edge that loads its response register (``*_rsp_valid`` is high in the cycle after that edge). Without contention:

.. list-table::
   :header-rows: 1

   * - Case
     - Latency
   * - hit in the micro-TLB
     - 1
   * - micro-TLB miss, answered from the second level (hit or miss)
     - 6 (at most 7)

A request that hits the micro-TLB while older requests of the same port wait for the second level is answered after them.

Miss exceptions
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``exc_imiss``
     - high for one cycle with each ``if_rsp_valid`` that has ``if_rsp_miss`` set
   * - ``exc_dmiss[1:0]``
     - bit 0 with each miss response of ``ls0``, bit 1 with each of ``ls1``
   * - ``exc_parity``
     - high for one cycle with a miss response, on any port or the instruction port, whose lookup found a parity error

Instruction port
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - an instruction is accepted at an edge where both are high
   * - ``cmd_op[2:0]``
     - in
     - opcode, below
   * - ``cmd_addr[31:0]``
     - in
     - effective address, or the assist register number in bits 3:0
   * - ``cmd_data[31:0]``
     - in
     - write data or operation fields
   * - ``cmd_rsp_valid``
     - out
     - the instruction has completed (one cycle)
   * - ``cmd_rsp_data[31:0]``
     - out
     - read data of opcode 1, else zero
   * - ``cmd_rsp_hit``
     - out
     - opcode 4 found an entry
   * - ``cmd_rsp_error``
     - out
     - the instruction was not carried out

One instruction is executed at a time. ``cmd_ready`` falls at the edge that accepts an instruction and rises again in the cycle after its ``cmd_rsp_valid``. An instruction's latency is not fixed.

.. list-table:: Opcodes
   :header-rows: 1

   * - ``cmd_op``
     - Instruction
     - Effect
   * - 0
     - write assist register
     - register ``cmd_addr[3:0]`` takes ``cmd_data``
   * - 1
     - read assist register
     - ``cmd_rsp_data`` returns register ``cmd_addr[3:0]``
   * - 2
     - read entry
     - MAS1, MAS2, MAS3 and MAS7 are loaded from the entry that MAS0 and MAS2 select
   * - 3
     - write entry
     - the entry that MAS0 and MAS2 select is written from MAS1, MAS2, MAS3 and MAS7
   * - 4
     - search
     - both arrays are searched for ``cmd_addr`` with MAS6's ID and space; on a hit the MAS registers describe the entry
   * - 5
     - local invalidate
     - by address, by ID or all, as ``cmd_data`` gives
   * - 6
     - sync
     - completes once every earlier invalidation is complete, as for the fabric sync
   * - 7
     - illegal
     - ``cmd_rsp_error`` is set and nothing changes

An assist register number that is not in the table below, a TSIZE of 0 or above 11 in a write to the variable-size array, and local invalidate type 3 also set ``cmd_rsp_error`` and change nothing.

Assist registers
~~~~~~~~~~~~~~~~

Assist registers change only by instruction. A translation miss loads nothing into them. Every field not listed reads as zero and ignores writes. All reset to zero.

.. list-table::
   :header-rows: 1

   * - Number
     - Register
     - Fields
   * - 0
     - MAS0
     - [28] TLBSEL (0 set-associative, 1 variable-size); [20:16] ESEL (way in bits 18:16, or variable-size index); [2:0] NV, the next victim way
   * - 1
     - MAS1
     - [31] V; [30] IPROT; [23:16] TID; [12] TS; [11:8] TSIZE
   * - 2
     - MAS2
     - [31:12] EPN; [4:0] WIMGE (bit 4 is W)
   * - 3
     - MAS3
     - [31:12] RPN[19:0]; [9:6] U0 to U3 (bit 9 is U0); [5:0] UX, SX, UW, SW, UR, SR (bit 5 is UX)
   * - 6
     - MAS6
     - [23:16] SPID; [0] SAS
   * - 7
     - MAS7
     - [3:0] RPN[23:20]
   * - 8, 9, 10
     - PID0, PID1, PID2
     - [7:0] process ID

Entry selection. With TLBSEL 0 the entry is way ESEL[2:0] of set EPN[19:12] of MAS2 (EA[12] is the bank, EA[19:13] the row). With TLBSEL 1 it is variable-size entry ESEL[4:0].

Write entry. A set-associative entry always holds a 4 KB page, so its TSIZE and IPROT are not stored and read back as 1 and 0. A write of the variable-size array stores every field. Each write with TLBSEL 0 advances NV by one, modulo 8, whichever way it wrote. An entry written with V clear is invalid, IPROT entries included.

Read entry. MAS1, MAS2 (EPN and WIMGE), MAS3 and MAS7 are loaded from the entry. A set-associative entry gives EPN[31:20] from its tag and EPN[19:12] from the set. An invalid entry reads with V clear, and its other stored fields are free. Parity is not checked.

Search. Entries are matched as for a translation, with the single ID SPID in place of the three PIDs and SAS as the address space. On a hit, MAS0 (TLBSEL and ESEL), MAS1, MAS2, MAS3 and MAS7 describe the entry and ``cmd_rsp_hit`` is set. On a miss the MAS registers keep their values.

Local invalidate. ``cmd_data[1:0]`` is the type (0 by address, 1 by ID, 2 all), ``cmd_data[4]`` the address space for type 0 and ``cmd_data[15:8]`` the ID for type 1. The address is ``cmd_addr``.

Fabric invalidate port
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``fab_valid``, ``fab_ready``
     - in, out
     - an invalidation is accepted at an edge where both are high
   * - ``fab_type[1:0]``
     - in
     - 0 by address, 1 by ID, 2 all, 3 reserved (accepted, no effect)
   * - ``fab_addr[31:0]``, ``fab_as``
     - in
     - address and space of a type 0 invalidation
   * - ``fab_tid[7:0]``
     - in
     - ID of a type 1 invalidation
   * - ``fab_sync``
     - in
     - sync request, a level independent of ``fab_valid``
   * - ``fab_sync_ack``
     - out
     - sync acknowledge

Invalidation
~~~~~~~~~~~~

Every invalidation, from the fabric or the instruction port, spares variable-size entries whose IPROT is set.

.. list-table::
   :header-rows: 1

   * - Type
     - Entries invalidated
   * - by address
     - every entry, in either array, that translates the address in the given space, whatever its TID
   * - by ID
     - every entry whose TID equals the ID (ID 0 names the global entries)
   * - all
     - every entry

An entry write and any invalidation purge both micro-TLBs at the edge of their last array write, a write of PID0, PID1 or PID2 at the edge that writes the PID, and a CONFIG write that sets the parity check enable from 0 to 1 at the ``clk`` edge that writes CONFIG. A lookup that started before a purge is answered normally, but its translation is not kept in a micro-TLB after the purge: if it is answered after the purge it is not written, and if it was written before the purge the purge clears it.

Sync
~~~~

The fabric raises ``fab_sync`` and holds it until ``fab_sync_ack`` rises. The block raises ``fab_sync_ack`` once all of the following hold:

- every invalidation, fabric or local, accepted before the edge at which ``fab_sync`` was first sampled high has made its last array write;
- the micro-TLBs have been purged after that write;
- every translation request that was accepted before that purge has been answered.

From the cycle in which ``fab_sync_ack`` is first high, no response carries a translation that those invalidations removed. An invalidation accepted at the very edge that first samples ``fab_sync`` high may or may not be covered, and the fabric must not rely on either. ``fab_sync_ack`` stays high until ``fab_sync`` is sampled low and falls at the next edge. The fabric must not raise ``fab_sync`` again until ``fab_sync_ack`` is low. Instruction 6 completes under the same three conditions, counted from the edge that accepts it.

Without contention the acknowledge of an invalidate-all comes within 132 edges of its acceptance. Under traffic the sync has no fixed bound: every purge restarts the wait for the requests then held, so a stream of purges from other invalidations, entry writes, PID writes or CONFIG writes that turn parity checking on, with requests held in a port, delays it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lookup and invalidation or entry write of the same page
     - An invalidation or write holds both banks from its first array access to its last, so a lookup reads the array wholly before or wholly after it. A lookup issued before the change can return the old translation but is not written into a micro-TLB. Only a sync orders the change against later responses.
   * - two ports missing in one bank in one cycle
     - One lookup per bank per cycle. The other port waits. Data misses alternate between ``ls0`` and ``ls1``, and a miss that has waited 8 cycles goes first.
   * - both lookups of one cycle hit the variable-size array
     - Both are answered. The second row of the 32x46 memory is read one cycle later, which delays every lookup behind them by one cycle.
   * - an instruction or invalidation against lookups
     - They never share a cycle of the arrays. The instruction or invalidation holds both banks from its first array access to its last, while lookups wait. Arbiter order is fabric invalidation, instruction, data misses, fetch misses.
   * - a hit in both arrays
     - The variable-size entry answers, and the EA is logged with a count.
   * - two hits within one array, or overlapping micro-TLB entries
     - A software error. One matching entry answers whole, never a mixture. It is the lowest way or index of the array or micro-TLB that answers, so a micro-TLB that holds only one of the entries answers with that one.
   * - a parity error in one way
     - That way misses, and the error is logged. If another entry answers, the lookup is a hit and refills normally; otherwise it is a miss and ``exc_parity`` is raised.
   * - a parity error in the 32x46 row of a variable-size hit
     - The lookup is a miss, nothing is refilled, ``exc_parity`` is raised and the error is logged. No double hit is logged.
   * - entry write and invalidation of the same entry
     - They take effect in the order in which they reach the arrays, not the order in which they were accepted. An invalidation holds both banks from its read to its clear, so a write that reaches the arrays during that window waits and lands after the clear.
   * - two refills of one micro-TLB in one cycle
     - One is written: ``ls0``'s, unless its page is already held, then ``ls1``'s. Both are answered.
   * - sync against lookups in flight
     - See Sync. Responses to requests accepted after the purge are not waited for.

Resets
------

``rst_n`` alone. The core side is reset. Every ready output of the core side falls in the cycle in which ``rst_n`` asserts, and requests and responses in flight are dropped. The SRAMs keep their contents, so after ``rst_n`` is released the block clears the set-associative array by an invalidate-all walk (128 cycles), clears every variable-size entry and then writes the boot entry below. ``*_req_ready``, ``cmd_ready`` and ``fab_ready`` stay low until the walk ends. A ``fab_sync_ack`` that is high when ``rst_n`` asserts falls during the reset. A ``fab_sync`` that is high during the reset or the walk is acknowledged when the walk ends. The assist registers, PIDs, logs and configuration are reset to their reset values.

The APB side keeps running and learns of the reset through a two-flop crossing, at the second ``pclk`` edge after ``rst_n`` falls. A core-side access whose setup phase is sampled after that edge, and before the APB side has seen the release, ends with ``apb_pslverr`` and read data zero without wait states. One sampled at the first edge after the fall ends with the same error after two wait states, and one sampled at the second edge after one. An access that is waiting when ``rst_n`` falls ends with ``apb_pslverr`` at the fourth ``pclk`` edge after the fall or later, unless its acknowledge has already crossed to ``pclk``. It then ends normally by the third edge, and the reset undoes a write that it made.

.. list-table:: Boot entry (variable-size entry 0)
   :header-rows: 1

   * - Field
     - Value
   * - V, IPROT, TS, TID
     - 1, 1, 0, 0
   * - EPN, TSIZE
     - 0xFFFFF (4 KB at 0xFFFFF000), 1
   * - RPN
     - 0x0FFFFF
   * - permissions
     - SX, SW, SR (``attr[5:0]`` = 0b010101)
   * - WIMGE
     - I and G (``attr[10:6]`` = 0b01010)

``presetn`` alone. The APB side is reset. ``apb_pready`` stays low while ``presetn`` is low, the sensor is idle and ``sensor_alarm`` is low. The core side keeps translating, and core-side registers keep their values. The core side does not need ``pclk``, so ``pclk`` may be stopped while ``presetn`` is low. The APB side leaves reset at the second ``pclk`` edge after ``presetn`` rises, through its reset synchronizer. A transfer whose setup phase is sampled at the first ``pclk`` edge after ``presetn`` rises takes two more wait states than "Martos-TLB specification", Handshake timing, gives, and one sampled at the second edge takes one more.

If ``presetn`` cut a core-side transfer in its access phase, that handshake's acknowledge can still be high on the ``clk`` side when the APB side leaves reset. The first core-side transfer after it may then take one more wait state than the rule above gives if its setup phase is sampled at the first, second or third ``pclk`` edge after ``presetn`` rises.

APB slave
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - read data, ready, error
   * - ``sensor_alarm``
     - out
     - high while either alarm status bit is set and enabled

Registers on the APB side answer in the access phase with no wait state. Core-side registers cross to ``clk`` by a request and acknowledge handshake, so ``apb_pready`` rises some cycles later. An unmapped address, or a write to a read-only register, ends with ``apb_pslverr`` and changes nothing. Fields not listed below read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Side
     - Access
     - Fields
   * - 0x000
     - ID
     - APB
     - RO
     - 0x4D540001
   * - 0x004
     - CONFIG
     - core
     - RW
     - [0] parity check enable (reset 1), whose write from 0 to 1 purges both micro-TLBs; [2:1] parity inject (0 off, 1 tag half, 2 data half, 3 both), cleared by the next entry write, which it affects
   * - 0x010
     - PARITY_LOG
     - core
     - RO
     - last error: [31] valid; [24] array (0 set-associative, 1 variable-size); [20] bank; [14:8] row; [4:0] way or variable-size index
   * - 0x014
     - PARITY_COUNT
     - core
     - RW
     - [15:0] errors, saturating; any write clears the count and PARITY_LOG
   * - 0x018
     - DHIT_EA
     - core
     - RO
     - EA of the last double hit
   * - 0x01C
     - DHIT_COUNT
     - core
     - RW
     - [15:0] double hits, saturating; any write clears the count and DHIT_EA
   * - 0x020
     - SENSOR_CTRL
     - APB
     - RW
     - [0] start, written 1 to start a measurement, reads 0; [13:8] trim (reset 0x20)
   * - 0x024
     - SENSOR_CODES
     - APB
     - RO
     - [31] valid; [25:16] droop code; [9:0] temperature code
   * - 0x028
     - ALARM_LIMITS
     - APB
     - RW
     - [25:16] droop limit (alarm below it); [9:0] temperature limit (alarm above it); reset 0x000003FF
   * - 0x02C
     - ALARM_STATUS
     - APB
     - RW
     - [1] droop alarm; [0] temperature alarm; [9] droop alarm enable, [8] temperature alarm enable (reset 0b11). A status bit is set by a capture beyond its limit whatever its enable, and stays set until a write of 1 clears it.

A way reports a tag-half parity error for every word that a lookup or search reads, because the bad bit may lie in the tag, and a data-half error only when its tag, TS and TID match. A 32x46 row is checked only when its variable-size entry hits. A way with an error never takes part in a double hit. A CONFIG write that sets the parity check enable from 0 to 1 purges both micro-TLBs at the ``clk`` edge that writes CONFIG, under the same rules as a PID write (see Invalidation): a lookup in flight at that edge is answered, but its translation is not kept, and the purge restarts a sync's wait for the requests then held. So every translation answered from a micro-TLB after that edge was loaded by a lookup that checked parity. A CONFIG write that leaves the enable as it was, or clears it, purges nothing.

Parity inject writes the next entry with the selected parity bits inverted. For a variable-size entry any nonzero value inverts the parity of its 32x46 row. A parity error is counted and logged at the lookup that finds it.

Sensor
~~~~~~

A write of 1 to SENSOR_CTRL[0] drives the sensor's ``start`` high for one ``pclk`` cycle, with ``trim`` held from SENSOR_CTRL. The sensor's codes are valid 400 ps after that edge and are captured into SENSOR_CODES at the next edge, which also sets its valid bit and updates the alarm status. SENSOR_CODES is cleared by ``presetn``.

Scan
----

Full scan has eight chains, seven on ``clk`` and one on ``pclk``, stitched west to east. No chain ends on the first stage of a synchronizer. Every clock gate passes its clock while ``scan_en`` is high.
