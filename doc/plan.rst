Martos-TLB specification
========================

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E core. Three translation ports (fetch and two load-store) are served in one cycle by micro-TLBs held in flip-flops. A micro-TLB miss is looked up in two second-level arrays searched in parallel: a 2,048-entry, 8-way set-associative array of 4 KB pages held in sixteen 128x64 SRAMs, and a 32-entry fully associative variable-size array whose tags are in flip-flops and whose real pages are in one 32x46 SRAM. A miss in both is answered as a miss and raises an exception to the core, whose handler fills entries through the instruction port and the assist registers. A thermal and droop sensor, read over APB, sits in the middle of the block.

The block is implemented flat in ASAP7 as the single level ``martos_tlb``, with the core clock at 933 MHz (1071.8 ps), a quarter of the LPDDR4X-3733 data rate, so that core and memory share one PLL. The ports, registers and the outcome of every collision are specified in doc/interface.rst. This document gives the structure behind them, the clocking, the floorplan and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - translation ports
     - ``translation_port`` (3)
     - request register, in-order response queue of 8, response register, sync fence
   * - instruction micro-TLB
     - ``micro_tlb`` (8 entries, 1 port)
     - fully associative, any page size, flip-flops
   * - data micro-TLB
     - ``micro_tlb`` (``DATA_UTLB_ENTRIES``, 2 ports)
     - as above, 12 to 24 entries
   * - set-associative array
     - ``set_assoc_array``, ``set_assoc_bank`` (2), ``set_assoc_way`` (16)
     - SRAM wrapper, tag, ID and parity compare beside each way, way merge per bank
   * - variable-size array
     - ``variable_size_array``
     - 32 tag entries in flip-flops, two search ports, 32x46 SRAM for real page and attributes
   * - lookup arbiter
     - ``lookup_arbiter``
     - up to one request per bank per cycle, the lookup pipeline, the purge epoch
   * - invalidate engine
     - ``invalidate_engine``
     - by address, by ID, all, reset walk and boot entry, sync acknowledge
   * - assist registers
     - ``assist_registers``
     - MAS0 to MAS3, MAS6, MAS7, PID0 to PID2, instruction decode
   * - APB slave
     - ``apb_slave``
     - configuration, parity and double-hit logs, sensor control and readout, alarm
   * - wrappers
     - ``sram_128x64``, ``sram_32x46``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - the only modules that instantiate kit cells or macros

Searching several page sizes at once follows the two usual designs described in "Address translation with multiple pagesize-specific TLBs": a set-associative structure for the one small page size, indexed by the bits above the 4 KB offset, beside a fully associative structure whose comparators are masked per entry for the larger sizes. Both are searched in parallel, and a hit in both (which correct software avoids) is resolved by taking the variable-size entry.

Clocks, resets and modes
------------------------

``clk`` runs at 933 MHz (1071.8 ps) and ``pclk`` at 100 MHz, asynchronous to it. Everything but the APB side and the sensor is on ``clk``. The only crossings are inside ``apb_slave`` (see APB slave clocks and crossings), and each uses a two-flop ``synchronizer`` or data held stable under a synchronized request and acknowledge.

``rst_n`` and ``presetn`` assert asynchronously and are released through a ``reset_synchronizer`` in their own domain. Every other flip-flop is reset synchronously from the synchronizer's output, because the ASAP7 scan flip-flops have no reset pin. Ready outputs are the AND of their ready register and the synchronized reset, so they fall in the cycle in which the reset asserts and no transfer is taken at the edge where the logic behind it resets. The SRAMs keep their contents through a reset, so the core side clears both arrays by the reset walk before any ready rises.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``test_mode``, ``scan_en``
     - Use
   * - ``func``
     - 1071.8 ps
     - 10 ns
     - 0, 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1
     - scan shift through eight chains

Full scan has eight chains, seven on ``clk`` and one on ``pclk``, stitched west to east by location after global placement. No chain ends on the first stage of a synchronizer. Clock gates are ``ICGx1`` cells behind ``clock_gate``, with ``scan_en`` on their test enable, so every gated register shifts. In ``test_mode`` the reset synchronizers pass the raw reset through, and their own flip-flops, which have an asynchronous clear, stay off the chains. ``scan_out`` is forced low while ``test_mode`` is low.


Translation ports and micro-TLBs
--------------------------------

Each translation port (``translation_port``) holds a request register, an in-order queue of eight slots, a miss register towards the lookup arbiter and a response register. The request register feeds its micro-TLB lookup port directly, so every accepted request is compared in the micro-TLB in the cycle after the edge that accepts it (stage P). The fetch port uses the instruction micro-TLB (8 entries, 1 lookup port). The two load-store ports share the data micro-TLB (``DATA_UTLB_ENTRIES`` entries, 2 lookup ports, ``ls0`` on port 0).

Port operation
~~~~~~~~~~~~~~

At the end of P the request is handled as follows.

.. list-table::
   :header-rows: 1

   * - Queue at P
     - Micro-TLB
     - Action at the end of P
   * - empty
     - hit
     - response register loaded from the micro-TLB (latency 1)
   * - empty
     - miss
     - written to the tail slot as a waiting miss and loaded into the miss register
   * - not empty
     - hit
     - written to the tail slot with its result
   * - not empty
     - miss
     - written to the tail slot as a waiting miss

The queue answers in order, one response per cycle. The head slot is answered when it holds a result, or in the cycle in which the back end returns the result for it (``result_tag`` equal to the head). A result for any other slot is stored in that slot. A waiting miss keeps its EA and address space in the slot's data field until the result overwrites it. A miss result is stored and answered with RPN and attributes of zero.

``req_ready`` is the AND of an internal ready register, ``reset_n`` and ``ready_enable``. The register is low while eight requests are held (the request register and the queue together), so a port that hits on every request accepts one request per cycle indefinitely. Because ``reset_n`` is part of the AND, ``req_ready`` falls in the cycle in which the reset asserts. The register resets high, so a port is ready in the first cycle after the reset ends if ``ready_enable`` is high.

A queue that has filled behind a miss drains by one slot per cycle only, so under a request in every cycle it keeps its depth. Later hits are then answered with the latency of that backlog until a cycle without a request lets the queue empty. Throughput is not affected. The hit latency of 1 is measured with an empty queue.

Responses
~~~~~~~~~

Every output of the port comes from a register. With ``rsp_valid`` low, ``rsp_miss``, ``rsp_rpn`` and ``rsp_attr`` are zero.

.. list-table::
   :header-rows: 1

   * - Answer
     - ``rsp_miss``
     - ``rsp_rpn``, ``rsp_attr``
     - ``miss_exception``
     - ``parity_exception``
   * - micro-TLB hit
     - 0
     - entry, page offset from the EA
     - 0
     - 0
   * - second-level hit
     - 0
     - ``result_rpn``, ``result_attr``
     - 0
     - 0
   * - second-level miss
     - 1
     - zero
     - 1
     - ``result_parity_error``

Miss issue
~~~~~~~~~~

The miss register (``miss_valid``, ``miss_ea``, ``miss_as``, ``miss_tag``) holds the oldest waiting miss of the port, with its slot number as the tag. It reloads when it is empty or when the arbiter asserts ``miss_ready``, from the oldest waiting slot counted from the head, or else from a miss in P. A miss therefore reaches the arbiter in the cycle after P without any logic between the register and the arbiter. Misses are issued in queue order. With the arbiter taking it at once and the back end answering at its fixed depth, a miss is answered six cycles after the request is accepted.

Purge fence
~~~~~~~~~~~

At an edge with ``purge`` asserted the port loads a fence counter with the number of requests held after that edge, which includes a request accepted at that edge and excludes one answered at it. Each later response decrements the counter, and ``fence_busy`` is high while it is not zero. A further purge reloads the counter, which extends the fence. A purge with nothing held leaves ``fence_busy`` low. Because responses leave in order, the fence ends with the response of the last request held at the purge.

Micro-TLB
~~~~~~~~~

A micro-TLB (``micro_tlb``) is fully associative and held in flip-flops. Each entry holds the fields below. The mask is stored decoded, so that no size decode lies in the compare.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - valid
     - 1
     - cleared by reset and by ``purge``
   * - TS
     - 1
     - compared with the request's address space bit
   * - EPN
     - 20
     - EA[31:12] of the page
   * - mask
     - 20
     - bit i set when EA[12+i] lies in the page offset
   * - RPN
     - 24
     - real page, low bits under the mask replaced by the EA
   * - attributes
     - 15
     - as ``rsp_attr``

A lookup matches an entry when it is valid, its TS equals the address space bit and EA[31:12] equals the EPN in every bit that the mask leaves clear. The lowest matching entry index answers, and the result is always one whole entry, also when entries overlap. The page offset bits of the RPN are merged from the EA for every entry beside the compare, and the answering entry is selected by a prefix OR over the match vector followed by an AND-OR mux. ``lookup_hit`` is ``lookup_valid`` and any match.

A refill is written at the edge at the end of its cycle. A refill is dropped when a valid entry of the same address space already translates its page (the request's EA[31:12], compared under the held entry's own size mask), because several misses of one page that are in flight together would otherwise fill several entries with the same page and evict others. Of the refills in one cycle that are not dropped so, the lowest port index is taken and the others are dropped. A taken refill is written into the entry named by a round-robin victim pointer, which then advances. ``purge`` clears every valid bit at the next edge, and a refill in that cycle is not written. Entry fields load through one ``clock_gate`` per entry, and the port's request, slot and miss registers through their own gates.

Timing budget
~~~~~~~~~~~~~

The micro-TLB path of stage P runs from the request register through the compare, select and mux to the port's response and slot registers. The figures below come from a block-level run of the two load-store ports with a 16-entry data micro-TLB, synthesized with RVT and LVT cells, placed and repaired, and timed at SS (0.63 V, 100 C) with ideal clocks, 5% late derate and 32 ps uncertainty. They are estimates until the block is timed in place with its clock tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Delay (ps)
   * - request register clock to output, EA fanout to 16 entries
     - 300
   * - compare (XOR, mask, AND tree)
     - 200
   * - priority select and result mux
     - 375
   * - port answer select and slot write mux
     - 135
   * - setup and uncertainty
     - 62
   * - total, against a period of 1071.8
     - 1072

The slack of that run is 0.5 ps with RVT and LVT cells and 108 ps when SLVT cells may also be used. A refill that arrives 250 ps after the clock edge meets the setup of the entry clock gates with 111 ps to spare.

Size
~~~~

Cell counts after synthesis at SS (RVT and LVT, before placement) are given below. ASAP7 flip-flops have inverted outputs only, and their inverters are counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Cells
   * - ``micro_tlb``, 8 entries, 1 port
     - 656
     - 8
     - 2,100
   * - ``micro_tlb``, 12 entries, 2 ports
     - 984
     - 12
     - 4,753
   * - ``micro_tlb``, 16 entries, 2 ports
     - 1,312
     - 16
     - 6,293
   * - ``micro_tlb``, 24 entries, 2 ports
     - 1,968
     - 24
     - 9,246
   * - ``translation_port``
     - 478
     - 10
     - 2,591

Second level
------------

The second level is built from five modules. ``lookup_arbiter`` takes misses from the three translation ports and array operations from two owners, the invalidate engine and the assist registers, and runs the lookup pipeline. ``set_assoc_array`` holds two ``set_assoc_bank`` instances of eight ``set_assoc_way`` instances each. Each way contains its 128x64 SRAM, its tag, TS, TID and parity compare, and the register that holds the compare result beside the macro. ``variable_size_array`` holds the 32 tag entries in flip-flops, the two masked search ports and the 32x46 SRAM. ``invalidate_engine`` owns the fabric port, the reset walk and the sync acknowledge, and ``assist_registers`` owns the instruction port.

Lookup pipeline
~~~~~~~~~~~~~~~

Edges are counted from the edge that accepts a request (edge 0). Without contention a micro-TLB miss is answered at edge 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge that ends it
     - Logic in the stage
     - Registered at the end
   * - P
     - 1
     - micro-TLB compare on the port's request register
     - the miss in the port's queue, presented to the arbiter from the port's registers
   * - A
     - 2
     - arbitration, at most one lookup per bank
     - lookup register at the centre: EA, AS, port, queue slot, fresh bit, compare mode and IDs
   * - S
     - 3
     - bank row, chip and write enables to the eight ways, variable-size compare on both search ports, priority select, 32x46 address
     - SRAM inputs (inside the macros), compare key per bank, variable-size hit, index and EA per port
   * - C
     - 4
     - SRAM read, tag, TS, TID and parity compare beside each way, 32x46 read, page mask read from the registered index, row parity and page offset
     - hit, parity error, RPN and attributes beside each way, checked 32x46 row per port at the centre
   * - M
     - 5
     - priority merge of eight ways per bank, variable-size result wins, port steering
     - answer register per port, search answer, parity and double-hit log events
   * - R
     - 6
     - answer to the port, refill to the micro-TLB
     - port response register, micro-TLB entry

The lookup register is loaded with the compare mode already decoded, so the S-stage compare starts from registers. The arbiter drives the set-associative SRAM pins and the variable-size search ports straight from the lookup register.

Entry formats
~~~~~~~~~~~~~

A set-associative entry is one 64-bit word. Parity is even over each half: the exclusive or of bits 63 to 40 is zero, and so is the exclusive or of bits 39 to 0. An invalidated word is all zeros, which has good parity.

.. list-table:: Set-associative word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - V
   * - 62:51
     - EPN[31:20] (the tag, EA[31:20])
   * - 50
     - TS
   * - 49:42
     - TID
   * - 41
     - reserved, written 0
   * - 40
     - tag-half parity
   * - 39:16
     - RPN[23:0]
   * - 15:1
     - attributes, as ``*_rsp_attr[14:0]``
   * - 0
     - data-half parity

A variable-size entry keeps its tag in flip-flops and its translation in the 32x46 row of the same index. Mask bit k covers EA bits 12 + 2k and 13 + 2k. A TSIZE of n sets mask bits 0 to n - 2, so TSIZE is 1 plus the number of mask bits set.

.. list-table:: Variable-size tag entry (flip-flops)
   :header-rows: 1

   * - Field
     - Width
   * - V
     - 1
   * - IPROT
     - 1
   * - TS
     - 1
   * - TID
     - 8
   * - EPN (EA[31:12], stored whole)
     - 20
   * - MASK
     - 10

.. list-table:: 32x46 row
   :header-rows: 1

   * - Bits
     - Field
   * - 45:40
     - reserved, written 0
   * - 39:16
     - RPN[23:0]
   * - 15:1
     - attributes
   * - 0
     - parity (the exclusive or of bits 45 to 0 is zero)

Parity checking
~~~~~~~~~~~~~~~

Parity is checked only by lookups and searches, and only while CONFIG[0] is set. A way reports a tag-half error for every word that a lookup reads, because the bad bit may be in the tag. It reports a data-half error only when its tag, TS and TID match. A way with either error misses. A 32x46 row is checked only when its entry hits, and a bad row makes the whole lookup a miss. ``exc_parity`` rises with the miss response of a lookup that found an error. A lookup that found an error but hits in another entry answers normally and raises no exception. One parity event and one double-hit event are logged per cycle. Bank 0's lookup goes first, and within a lookup a 32x46 error goes before a way error. For a 32x46 error PARITY_LOG gives bank 0 and row 0. A micro-TLB does not check parity, so a CONFIG write that turns checking on purges both micro-TLBs (Purge and refill), and every translation that a micro-TLB answers after it was loaded by a lookup that checked parity.

Arbiter
~~~~~~~

The arbiter has five requesters: the invalidate engine, the assist registers and the three ports' oldest misses. The fixed order is invalidate engine, assist registers, data misses, fetch misses. ``ls0`` and ``ls1`` take turns when both miss in the same bank, and the turn passes at each such conflict. A requester that has waited 8 cycles is aged, and aged requesters go before all others, in the same fixed order. Each bank takes at most one lookup per cycle, so misses to different banks are issued together.

The invalidate engine and the assist registers reach the arrays through array operations. An owner's first accepted operation locks both banks to it, and the lock holds until the owner drops its hold, so no lookup shares a cycle with an instruction or an invalidation. One operation is taken per cycle. The arbiter tells the owner when its last accepted operation has reached the arrays with none behind it (``ops_done``, one cycle after that edge).

.. list-table:: Array operations
   :header-rows: 1

   * - Operation
     - Owner
     - Arrays
   * - SA read
     - assist registers
     - one bank, one row, raw read for read entry and search read-back
   * - SA write
     - assist registers
     - one way of one row
   * - VSA read
     - assist registers
     - one 32x46 row
   * - VSA write
     - assist registers
     - one tag entry and its 32x46 row
   * - search
     - assist registers
     - one bank and one variable-size port, as a lookup with SPID and SAS
   * - address read
     - invalidate engine
     - one bank row and one variable-size port, compared with any TID, protected entries excluded
   * - address clear
     - invalidate engine
     - the matched ways of that row and the matched variable-size entries
   * - ID read
     - invalidate engine
     - the same row of both banks and the variable-size tags, compared by exact TID
   * - ID clear
     - invalidate engine
     - the matched ways of that row in both banks and the matched variable-size entries
   * - all clear
     - invalidate engine
     - all eight ways of the same row in both banks, every unprotected variable-size entry
   * - boot
     - invalidate engine
     - variable-size entry 0 and 32x46 row 0

A clear writes only the ways whose compare, registered beside the way, matched. The compare of a read is still registered when the clear reaches the arrays, because no other read is taken in between.

Purge and refill
~~~~~~~~~~~~~~~~

The purge pulse is high in the cycle whose ending edge makes a change's last array write: an entry write, an address clear, the last ID clear, the last all clear and the boot write. A PID write purges in the cycle whose ending edge writes the PID, and so does a CONFIG write that sets the parity check enable from 0 to 1 in the cycle whose ending edge writes CONFIG: ``apb_slave`` raises ``parity_enable_purge`` for a CONFIG write whose bit 0 is 1 while the enable is 0, and the top level ORs it with ``pid_purge`` into the arbiter's register purge. At that edge the micro-TLBs clear their valid bits, every lookup then in the pipeline loses its fresh bit, and so does a lookup loaded into the lookup register at that edge. A refill is written only for a lookup that hits and is still fresh. A stale lookup is still answered.

Invalidate engine
~~~~~~~~~~~~~~~~~

The engine runs one invalidation at a time, fabric first. A fabric invalidation is held in the fabric register from acceptance until it finishes, and ``fab_ready`` is low meanwhile. Edges below are counted from the edge that accepts the fabric invalidation. A local invalidation starts one edge later than a fabric one, counted from the edge that accepts the instruction, so its last write and purge come at edges 7, 259 and 131, one edge after the fabric figures, and its ``cmd_rsp_valid`` comes two edges after the fabric figure for the sync acknowledge.

.. list-table::
   :header-rows: 1

   * - Type
     - Array writes
     - Purge and last write
     - ``fab_sync_ack`` registered
     - Local response
   * - by address
     - read at 3, clear at 6
     - 6
     - 7
     - 9
   * - by ID
     - rows in pairs, two reads then two clears: pair p reads at 4p + 3 and 4p + 4 and clears at 4p + 5 and 4p + 6
     - 258
     - 259
     - 261
   * - all
     - row r of both banks at 3 + r
     - 130
     - 131
     - 133
   * - reserved (fabric type 3)
     - none
     - none
     - 1
     - not used

The acknowledge figures hold when ``fab_sync`` is first sampled high no later than the acceptance edge, without contention, and with no requests held in the ports at the purge.

Reset walk and boot entry
~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the first edge that samples ``rst_n`` high (edge 1). The internal reset is released after edge 2. The walk writes row r of all 16 ways at edge 4 + r (4 to 131), every variable-size valid bit having been cleared by the reset. The boot entry is written into variable-size entry 0 and 32x46 row 0 at edge 132. ``*_req_ready``, ``cmd_ready`` and ``fab_ready`` rise at edge 133. A ``fab_sync`` that is high during the reset or the walk is acknowledged at edge 133.

Sync acknowledge
~~~~~~~~~~~~~~~~

The engine keeps two sync trackers, one for ``fab_sync`` and one for instruction 6. When a tracker starts, it records which of these are outstanding: the fabric invalidation in the fabric register (including one accepted at the same edge), a local invalidation that the assist registers have handed over or are about to, and the reset walk. Each record clears in the cycle in which that invalidation finishes, which is the cycle after its purge edge. The sync completes in the first cycle in which no record is left and every port's ``fence_busy`` is low, and the acknowledge (or ``cmd_rsp_valid``) is registered at the end of that cycle. Because ``fence_busy`` is a register that takes a purge at the purge edge, the tracker reads a fence that already includes the last purge. ``fab_sync_ack`` falls at the edge after ``fab_sync`` is sampled low.

Double hit in the variable-size array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a pair of lookups loaded into the lookup register at edge 2 that both hit the variable-size array.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3
     - both hit indices and EAs are registered, the hold flag is set, and the 32x46 reads the bank 0 lookup's row
   * - 4
     - the first row is caught in bank 0's 46-bit row register, and the 32x46 reads the second row from the registered index. The lookup register and the arbiter hold, and the set-associative SRAMs are not accessed.
   * - 5
     - the second row is caught in bank 1's row register. The way results registered at 4 are unchanged, since nothing read the ways at 4.
   * - 6
     - both answers are registered at M
   * - 7
     - both responses are loaded, latency 7

Every request behind the pair is delayed by one cycle, so a second double-hit pair issued right behind the first is answered at 8.

Decisions
~~~~~~~~~

- ``exc_parity`` is the OR of four registers, the three ports' parity exceptions and the instruction port's, each rising with its own miss response.
- A search also logs a double hit, leaves NV alone, and on a set-associative hit sets ESEL[18:16] to the way and ESEL[20:19] to 0. A search miss that found a parity error raises ``exc_parity`` with ``cmd_rsp_valid``.
- A lookup loaded at the edge of a PID write is answered but not refilled.
- Local invalidations run in the invalidate engine and share its priority, ahead of instructions.
- A sync tracker also waits for a fabric invalidation accepted at the edge at which ``fab_sync`` is first sampled high.
- Parity inject is sampled and cleared at the edge that decodes an entry write (``parity_inject_taken``), unless the write ends in an error, which leaves it for the next write. An inject written while the entry write waits for the banks is therefore kept for the next entry write, and a CONFIG write at the decoding edge wins.
- The 32x46 is read for every lookup in S, whether it hits or not, which keeps the compare out of the chip enable at a small cost in power.
- No read of SRAM data relies on the output holding past the cycle after the access.

APB slave clocks and crossings
------------------------------

The APB slave keeps ID, SENSOR_CTRL, SENSOR_CODES, ALARM_LIMITS and ALARM_STATUS on ``pclk``. CONFIG, PARITY_LOG, PARITY_COUNT, DHIT_EA and DHIT_COUNT are kept on ``clk`` beside the units that use them, and are reached by a request and acknowledge handshake. Every crossing is listed below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Crossing
   * - ``presetn``
     - port to ``pclk``
     - reset synchronizer ``u_apb_reset_sync``, asserted asynchronously and released at the second ``pclk`` edge
   * - core reset
     - ``clk`` to ``pclk``
     - asynchronous clear of ``u_core_reset_seen``, then the two-flop ``u_core_running_sync``
   * - ``core_running``
     - ``pclk`` to ``clk``
     - two-flop ``u_running_echo_sync``
   * - ``core_request``
     - ``pclk`` to ``clk``
     - two-flop ``u_request_sync``
   * - ``core_acknowledge``
     - ``clk`` to ``pclk``
     - two-flop ``u_acknowledge_sync``
   * - register index, direction and CONFIG[2:0] write data (7 bits)
     - ``pclk`` to ``clk``
     - held stable while the request is high and used only at the ``clk`` edge that raises the acknowledge
   * - read data (32 bits)
     - ``clk`` to ``pclk``
     - loaded at that same edge, unchanged until the next request, and taken once the synchronized acknowledge is seen

A core reset of any length, down to one ``clk`` cycle, is caught on ``pclk`` because it clears ``u_core_reset_seen`` asynchronously. After a core reset the ``clk`` side serves requests only once ``core_running`` has been seen low and then high, so a request that was in flight at the reset never takes effect after it.

Handshake timing
~~~~~~~~~~~~~~~~

At the ``pclk`` edge that samples the setup phase, the slave loads the hold registers and raises the request. The ``clk`` side sees the request after its synchronizer, and within three ``clk`` cycles it writes or reads the register and raises the acknowledge. Two ``pclk`` edges later the acknowledge is seen, the request falls and ``apb_pready`` is driven high for one cycle. A new request is raised only after the acknowledge has been seen low again. With ``clk`` at 933 or 1066.5 MHz and ``pclk`` at 100 MHz, a transfer takes the wait states below. Near a reset of either side it takes those given in "Martos-TLB interface", Resets.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
     - pclk cycles in the transfer
   * - APB-side register, unmapped address, or write to a read-only register
     - 0
     - 2
   * - core-side register, with one or more idle cycles after the previous core-side transfer, or directly after one that ended with an error (a write to a read-only register, or an access during a core reset)
     - 3
     - 5
   * - core-side register, with its setup phase directly after a core-side transfer that was carried out
     - 4
     - 6

``presetn`` alone resets the APB side, SENSOR_CODES included. ``apb_pready`` and ``sensor_alarm`` fall in the cycle in which ``presetn`` asserts. A core-side write whose request was already raised either completes on the ``clk`` side or is dropped, and no other register changes.

``rst_n`` alone resets the core-side registers. The APB side learns of the fall through ``u_core_reset_seen`` and ``u_core_running_sync`` at the second ``pclk`` edge after it, and no clean crossing can learn of it sooner, so an access that is set up or waiting near the fall ends as "Martos-TLB interface", Resets, gives. A core-side access whose setup phase begins five ``pclk`` cycles or more after ``rst_n`` rises is carried out. APB-side registers and the sensor keep working throughout.

A write of SENSOR_CTRL with bit 0 set, completing at edge C, drives ``start`` from C to C+1. The sensor samples ``start`` at C+1, and its codes are captured into SENSOR_CODES at C+2, which also updates the alarm status. A read whose setup phase is sampled at C+1 still returns the previous codes.

Sensor views
~~~~~~~~~~~~

The sensor's views are written from its figures: a 10 by 8 um black box that blocks M1 to M5, runs on ``pclk``, needs 150 ps of setup and 30 ps of hold on ``start`` and ``trim``, gives valid codes 400 ps after the clock edge and draws 3 mA.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 10.000 by 8.000 um, CLASS BLOCK, R0 only, origin on the 0.048 um grid
   * - Signal pins
     - 28 pins on M5 at the north edge, each 0.024 by 0.240 um, centred on the M5 tracks (x = 0.012 + 0.048 n um) from x = 2.220 to 7.788 um, 0.192 um apart, with 0.384 um on either side of ``clk`` (x = 4.908 um)
   * - Pin order, west to east
     - ``temp_code[9:0]``, ``trim[5:3]``, ``clk``, ``start``, ``trim[2:0]``, ``droop_code[0:9]``
   * - Power pins
     - M5 stripes 0.6 um wide from y = 0.24 to 7.44 um: VDD at x = 0.72 to 1.32 and 6.048 to 6.648 um, VSS at x = 3.36 to 3.96 and 8.688 to 9.288 um
   * - Obstructions
     - M1 to M4 over the whole block, and M5 except 0.1 um around the power stripes and 0.048 um beside and 0.096 um below each signal pin
   * - Liberty units
     - 1 ps, 1 fF, 1 V, 1 mA, 1 pW
   * - Corners
     - SS ``PVT_0P63V_100C``, TT ``PVT_0P7V_25C``, FF ``PVT_0P77V_0C``
   * - Input capacitance
     - ``clk`` 2.0 fF, ``start`` and ``trim`` 1.5 fF
   * - ``start`` and ``trim`` against ``clk`` rising
     - setup 150 ps, hold 30 ps, at every corner
   * - ``clk`` to ``temp_code`` and ``droop_code``
     - 400 ps at every corner, for loads up to 20 fF
   * - Output transition at 1, 5, 10 and 20 fF
     - 18, 28, 40 and 64 ps at TT, scaled by 1.25 at SS and 0.85 at FF
   * - Supply current
     - 3 mA, given as leakage of 1.89, 2.10 and 2.31 mW at SS, TT and FF

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) with 32 ps of uncertainty and a 5% late derate on cells and nets, 10% on the SRAMs, whose views are typical only. Of the 1071.8 ps period, 1039.8 ps remain after uncertainty, and 1039.8 / 1.05 = 990 ps of underated delay, clock-to-output and setup included. With about 30 ps of clock skew, about 960 ps is left per stage. The SRAM clock-to-output is 218 ps (240 ps derated) and its setup about 50 ps. Hold is closed at SS and FF with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (ps)
     - Note
   * - P: micro-TLB compare and priority select, two ports, 24 entries
     - 875 to 1010
     - the block's longest stage, in the request register's own cell area
   * - S: broadcast to 64 masked comparators, encode, 32x46 address setup
     - 520
     - from registers at the centre
   * - C: SRAM read, tag, TS, TID and parity compare beside each way
     - 500
     - registered beside the way
   * - M: up to 93 um from the far way to the centre, 8-way merge, variable-size select
     - 400
     - one repeated wire of about 93 um
   * - port register to pin, 375 ps outside
     - 640 left inside
     - every port is registered

The translation ports have 375 ps of budget outside the block on both input and output, the instruction port and exceptions 480 ps, the fabric port 535 ps, and the APB port and ``sensor_alarm`` 5 ns. Port budgets are counted from the mean clock arrival at the registers. The sensor's ``start`` and ``trim`` need 150 ps of setup and 30 ps of hold against ``pclk``, and its codes are valid 400 ps after the edge, leaving 9.6 ns at the 10 ns ``pclk`` period.

Speed grade 1066 MHz
--------------------

A second grade of the block runs ``clk`` at 1066.5 MHz (937.6 ps), a quarter of the LPDDR4X-4266 data rate, with the same function, the same latencies in cycles, the same ports and the same outline, pin map and power grid, so that it takes the 933 MHz block's place on the chip. ``pclk`` and scan shift stay at 100 MHz. Its limits are locked beside the 933 MHz block's, its sign-off level is ``martos_tlb_1066`` and its design file is ``design_1066.json``. The data micro-TLB size is stated once, in the package ``martos_tlb_config``, which the top's ``DATA_UTLB_ENTRIES`` and the testbench both read, so a grade with another size names its own package file.

Of the 937.6 ps period, 905.6 ps remain after uncertainty, 862 ps of underated delay after the 5% derate, and about 832 ps per stage after 30 ps of clock skew, against 960 ps at 933 MHz. Every register-to-register path therefore loses 134 ps of slack against the 933 MHz block, and every endpoint with less than 134 ps there must gain. The port budgets keep their share of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (ps)
     - Lost against 933 MHz (ps)
   * - ``if_``, ``ls0_``, ``ls1_``
     - 328
     - 87
   * - ``cmd_``, ``exc_``
     - 420
     - 74
   * - ``fab_``
     - 468
     - 67
   * - ``apb_``, ``sensor_alarm``
     - 5000
     - 0

The SRAM loads for the drop scale with the clock to 1.38 mW for each 128x64 SRAM and 0.58 mW for the 32x46, and the sensor still draws 3 mA.

The held register index, direction and write data of the APB handshake are bounded by two ``clk`` periods (1875.2 ps) in both modes, and the request, acknowledge and running flag by one. The bound is safe because the held data is stable from the ``clk`` edge that first samples the rising request until the edge that uses it, and ``clk`` uses it no earlier than the second edge after that sample. ``make formal`` proves both by k-induction on ``apb_slave`` with both clocks free (``tests/formal/apb_crossing.sby``), and fails on a design that loads the held data one ``pclk`` edge after the request rises (``tests/cases/apb_hold_early.patch``, a planted fault of the grade's sign-off). The proof assumes that ``pclk`` rises at most once in two ``clk`` periods. With a faster ``pclk``, a ``presetn`` that withdraws a request which ``clk`` has already sampled lets the next setup phase reload the held data before ``clk`` reads it. At 100 MHz against 1066.5 MHz there are more than ten ``clk`` periods between ``pclk`` edges. In shift mode ``scan_en`` holds every scan flop on its scan input and every clock gate open, so the held data reaches no capture through functional logic, and the same bound is kept there.

Power and drop
--------------

The grid carries VDD and VSS at 0.7 V (typical corner). The limits are a static drop of 2% per rail (14 mV) and 1% at the sensor's pins (7 mV). The block draws its logic power from the workload run, plus 1.2 mW for each 128x64 SRAM, 0.5 mW for the 32x46 and 3 mA (2.1 mW) for the sensor. The sixteen SRAMs alone give 19.2 mW over about 2 x 83 x 43 um, about 2.7 W/mm2 over the banks, so the M8 and M9 mesh is denser there. The chip feeds M9 through bumps, modelled as 16 um pads on the M9 straps at 25 um steps in two rows, with VDD and VSS alternating so that each rail has a pad every 50 um. The sensor lies midway between a VSS pad 12.5 um west of its centre and a VDD pad 12.5 um east of it, so that its 3 mA crosses little of the mesh. The pad rows are placed in "Martos-TLB floorplan, power grid and scan", Supply bumps and static drop. The drop at the sensor's pins is read by the project's own script from the drop that sign-off writes. In a hierarchy the drop limit would be shared out between the levels; this block is one level and takes the whole 2%.

Floorplan
---------

The floorplan, the pin placement, the power grid and the scan chains are derived in "Martos-TLB floorplan, power grid and scan" (doc/floorplan.rst). In short, the core is sized from the synthesized area at 52% utilization and an aspect of 4:1, each bank is folded into two rows of four ways facing shared pin channels, and the sensor stands at the middle of the south edge between the banks with the 32x46 SRAM above it.

.. code-block:: text

   north:       if  |  ls0  ls1  |  cmd exc          (port registers, micro-TLBs)
           logic | way logic 0 | arbiter VSA merge | way logic 1 | logic
           logic | W4 W5 W6 W7 |      [32x46]      | W4 W5 W6 W7 | logic
   south:  logic | W0 W1 W2 W3 |     [sensor]      | W0 W1 W2 W3 | logic
                          fab and APB pins around the sensor

Size
----

The plan was about 50,000 standard cells. The first synthesis of the full RTL gave 35,944 cells with 16 data micro-TLB entries and 38,973 with 24, so ``DATA_UTLB_ENTRIES`` is set to 24, the top of the accepted range and the nearest to the plan. Placement with the scan swap and repair gave 40,628 cells. The run records give the figures by run.

Testbench
---------

The top-level testbench ``martos_tlb_tb`` drives every port of one ``martos_tlb`` with ``clk`` at the period given by ``+period_ns`` and ``pclk`` at 10 ns. It checks every output against the reference model ``tlb_reference_model``, which is written from this specification and doc/interface.rst, not from the RTL. The model holds both arrays, the assist registers, PID0 to PID2, CONFIG and the logs. It gives the translation of a request and the effect of each instruction and invalidation.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - three ports hitting installed pages with page-crossing streams; measures ``hit_translations_per_kcycle`` and gives the activity for power
   * - ``bank_lookups``
     - ``ls0`` missing into bank 0 and ``ls1`` into bank 1 on every request; measures ``bank_lookups_per_kcycle``
   * - ``latency``
     - hit, refill and miss latencies without contention, and invalidate-all to sync acknowledge
   * - ``instructions``
     - every opcode, register and error case, both arrays, backpressure, and three ports missing before a handler sequence
   * - ``invalidate``
     - invalidations and syncs from both ports, lookups racing each change, the sync fence in every port, the four protocol model counterexamples at their edges, refills racing entry writes, PID changes and purges, and the micro-TLB refill drop from one port and from two
   * - ``variable_size``
     - all page sizes, paired variable-size hits, overlapping entries, refills of overlapping pages and the double-hit log
   * - ``parity``
     - injected tag, data and 32x46 errors, a good protected entry over a bad way, two errors in one cycle, both log counters at saturation, and the micro-TLB purge of a CONFIG write that turns checking on
   * - ``core_reset``, ``apb_reset``
     - each reset alone in traffic, with an access in the first cycle after it, and the sensor's start timing and trim
   * - ``scan_mode``
     - ``scan_en`` and ``test_mode`` at the ports under reset, and leaving reset in ``test_mode``
   * - ``random``
     - constrained-random traffic on all ports (``+seed=1`` and ``+seed=2``)

Each port's responses are matched with its requests in the order of acceptance. A miss must carry zero RPN and attributes, and ``exc_imiss``, ``exc_dmiss`` and ``exc_parity`` must accompany exactly the responses that call for them. No port may hold more than eight requests, and its ready output must be high while it holds fewer. A request not answered within 2,000 cycles fails the run, and so does any request still unanswered at the end. Instruction responses are checked for error, hit and data. ``cmd_ready`` must be low from acceptance through the response cycle and high in the cycle after. No ready output may be high while ``rst_n`` is low or within 128 cycles of its release. ``apb_pready`` and ``sensor_alarm`` must be low while ``presetn`` is low.

The model keeps every state of the arrays and registers that an outstanding request may still see, and a response passes if it matches the translation in any state from its oldest allowed state to the newest change accepted:

* A request accepted after an instruction that changes translations has completed must see that change.
* After a sync is acknowledged, by ``fab_sync_ack`` or instruction 6, no response may come from a state before the invalidations it covers, and every request accepted before such an invalidation must already have been answered.
* A lookup racing an unsynced change may return the old or the new translation.
* With overlapping entries, the whole translation of any one matching entry is accepted, because the entry that answers depends on what each micro-TLB holds ("Martos-TLB interface", Requests that meet).
* The fields of an entry that an invalidation matched are undefined, and the first read-back of them is taken as their value.

The model reports a tag-half parity error for every word that a lookup or search reads and a data-half error only in a way that matches, as doc/interface.rst gives, and an invalidation clears the injected errors of the words it removes. The ``parity`` run reads a way with a bad tag half without matching it, once beside a hit and once in a miss, and checks the count, the log and ``exc_parity``. When the lookups of both banks reach M at one edge and both find an error, PARITY_COUNT goes up by one and PARITY_LOG takes bank 0's error, whichever port issued it, and ``exc_parity`` is high for the one cycle of their miss responses. A bad data half in a word with V clear is not reported, because the word cannot match. A stream of 65,538 lookups, each hitting both arrays beside a way with a bad tag half, brings PARITY_COUNT and DHIT_COUNT to 0xFFFF, where they stay while PARITY_LOG and DHIT_EA follow the last event. The counters are driven there by traffic, because the testbench does not reach inside the design. The run ends by refilling a page with a bad data half into the instruction micro-TLB and one with a bad tag half into the data micro-TLB while checking is off, and then setting CONFIG[0]: the next lookup of each page must miss from the second level with ``exc_parity``, counted and logged. Before that, CONFIG writes that keep the enable at 1 or at 0, change only the inject field, or clear the enable, and a PARITY_COUNT write with bit 0 set while checking is off, must leave a page held in each micro-TLB answering at latency 1. Last, an entry write held behind an invalidation by ID takes the inject pending at its decode, and an inject written while it waits must stay pending (CONFIG is read at each step), pass a write that ends in an error, and invert the tag half of the next entry write, which a lookup of that set must report with ``exc_parity``.

The ``apb_reset`` run follows a start write (ending at edge C) directly with a read of SENSOR_CODES, which must return the previous codes. The sensor model's codes are changed just after C and again just after C+1, so the captured codes show that the sensor sampled ``start`` at C+1. The sensor model records the ``trim`` value at its pins whenever it samples ``start`` high, and counts those edges. After each start write the run checks that the sensor saw exactly one start, with the trim value just written to SENSOR_CTRL. The testbench reads these records from the sensor model and does not reach inside the design.

The ``scan_mode`` run raises ``scan_en`` and then ``test_mode`` with both resets asserted, and checks that ``scan_out`` stays low while ``test_mode`` is low and that every ready output stays low. Because the reset synchronizers pass the raw resets in ``test_mode``, the run expects the ready outputs to rise at edge 131 after ``rst_n`` is released, two edges before the functional 133, and an APB-side transfer set up one edge after ``presetn`` rises to take no wait state. What the other ports do during scan shift is not specified for the RTL, and clock gates that pass their clock under ``scan_en`` are seen only by the scan shift check on the placed netlist.

The bench passes ``rst_n``, ``presetn`` and ``test_mode`` to the block through a module-level process. Verilator 5.046, which sign-off's bench uses, does not evaluate the reset synchronizer's test-mode bypass again when the bench's class tasks write those signals directly: the RTL then left reset one edge late, and the synthesized netlist, whose bypass is split into gates, left reset while ``rst_n`` was still low. ``scripts/reset_edges`` checks edges 133 and 131 under Icarus as well, in CI. The monitors of responses, exceptions and ``fab_sync_ack`` do not judge the outputs while ``scan_en`` is high or at the first edge after it falls, because on the scan netlist the chains load every flop during the shift and the synchronous reset reloads them only at that edge.

Each counterexample of the protocol models is a case in the ``invalidate`` run. The case of an entry write inside a by-address invalidation's read-to-clear window accepts the write at edges 0 to 3 after the invalidation, and it fails on a copy of the design that lets entry writes into the window.

One control mutant of sign-off's draw survives: ``~compare_tag_as`` stuck at 0 in the second search port of the variable-size array. ``compare_tag_as`` is low only for an invalidation by ID, whose walk searches through the first port alone, so the second port never sees it low while it searches, and no test can tell the mutant apart. This is proven by ``make formal`` (``tests/formal/run.sh``, SymbiYosys with yosys-smtbmc and Yices), which asserts that ``compare_tag_as`` is high in every cycle in which the second port's ``search_valid`` is high, on every trace that starts in reset. The property is 1-inductive on the arbiter's a-stage registers. It closes by k-induction at depth 4 on the lookup arbiter with all of its inputs free (about 1 s), and again on martos_tlb with both clocks free and with the SRAM macros, the clock-gate cells and the sensor replaced by cells whose outputs are free (depth 4, two clock cycles, about 10 s). A cover on the arbiter reaches both a second-port search and a first-port search with ``compare_tag_as`` low, two cycles after reset. No cover is run on martos_tlb, where the reset walk keeps both ports idle for more than 128 cycles. The mutated term equals the original while ``compare_tag_as`` is high, so the mutant is equivalent from the first reset on. Sign-off keeps it as a survivor because its own equivalence attempt ran out of time. The ``invalidate`` run carries a by-ID invalidation whose address and space are those of an entry that must survive, which catches the same mutation in the first port. It also invalidates a nonzero ID, once from the fabric and once from the instruction port, over three rows of each bank in which every way holds a global entry, an entry of that ID and an entry of another ID, and checks by lookup that only the entries of that ID are gone. This catches a way that takes a global entry for the invalidated ID, which an earlier draw left alive in way 6 of bank 1.

Protocol model
--------------

The invalidation, sync and refill rules are a coherence protocol, and they are model-checked in Murphi by ``make model`` (outside CI). The two models, what they leave out, their sizes and run times, the decisions their writing forced, and their counterexamples written as testbench cases are given in "Protocol models" (doc/protocol_model.rst). The decisions are part of this specification. One of them is that a by-address invalidation holds both banks from its read to its clear mainly for the sake of entry writes: without the hold, the fence alone keeps stale lookups from being answered after a sync, but an entry write landing between the read and the clear would be erased.

RTL freeze
----------

The RTL was frozen at commit ce8be5a. The first full pass to GDS and the whole sign-off run on it called for no RTL change. One change followed, at commit bf28b3b, for a failing testbench case of design review row 16: the data micro-TLB skips a duplicate refill when it chooses the port to write. Release 1.0 carries the RTL of bf28b3b. A second change came after release 1.0, for release 1.1: a CONFIG write that sets the parity check enable from 0 to 1 purges both micro-TLBs. Before it, translations already held in a micro-TLB were answered unchecked after parity checking was turned on, which a safety check that is switched on must not allow. The change is one AND term in ``apb_slave`` and one OR at the top level, and it was made in the layout of release 1.0 as an engineering change order. A third change came after release 1.1, for release 1.2: the parity inject is cleared at the edge that decodes the entry write that takes it, not after that write has reached the arrays. Before it, an inject written while an entry write waited behind an invalidation was cleared by that write and lost, and CONFIG showed the earlier inject as pending until the write ended. The change makes ``parity_inject_taken`` a decode term in ``assist_registers`` in place of a register, and release 1.2 is a new run of the flow from its RTL. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message, and coverage (90% of lines and branches) is part of the checks that CI runs.
