Design review
=============

The architecture plan was reviewed twice against the requirements alone, before design work, for faults in normal operation, at limits, on errors and across mode changes and resets, and against the timing, area and power budgets. Each finding below held for the plan as it then stood. The fix is now part of the specification (doc/interface.rst and doc/plan.rst), and the last column names the testbench run (``test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``ls0`` misses X while ``ls1`` or a fetch misses Y. Both misses loaded MAS1 and MAS2, Y last. The handler for X keeps the hardware EPN and installs Y with X's real page.
     - high
     - Assist registers change only by instruction. A miss loads nothing. MAS0 keeps a round-robin victim hint that entry writes advance.
     - ``test=instructions``: three ports miss in the same cycles, then a handler sequence reads back MAS and checks the installed entry.
   * - 2
     - Both lookups of one cycle hit variable-size entries 4 and 9. The pipeline was held from S, which has no register outside the macros, so an index or the next pair was lost, and row 4 left the 32x46 output before it was captured.
     - high
     - Both hit indices are registered at the end of S. The arbiter and lookup register hold for one cycle, the second row is read in the next cycle, and the first row is caught in a 46-bit register.
     - ``test=variable_size``: ``ls0`` and ``ls1`` hit two different variable-size entries in the same cycle, back to back, against the reference model. Pipeline model.
   * - 3
     - A write of variable-size entry 5 shared a cycle with a lookup that hits entry 9. The 32x46 macro has one port, so the write was lost or the lookup read the written row.
     - high
     - Instructions and invalidations never share a cycle with a lookup. Each holds both bank slots from its first array access to its last.
     - ``test=variable_size``: entry reads, writes and searches of the variable-size array while both data ports miss into it.
   * - 4
     - A fabric invalidation of X reads bank 0 row r at edge 3 and clears it at edge 6. A lookup of X issued at edge 3 answers the old X at edge 7, when the sync is acknowledged. A write into the same way at edge 4 is also lost.
     - high
     - A by-address invalidation holds both banks from its read to its clear, and a by-ID walk holds them for the whole walk. The acknowledge waits for every response to a request accepted before the purge.
     - ``test=invalidate``: fabric invalidation and sync while ``ls1`` streams lookups of the page. Message and pipeline models.
   * - 5
     - A port with a request in every cycle stayed on the six-cycle path once one request missed, because later hits were sent to the second level behind it.
     - high
     - Every request is compared in the micro-TLB at P. A hit stores its result in the port's in-order queue, and only a miss goes to the second level.
     - ``test=workload``: ``FIGURE hit_translations_per_kcycle`` with page-crossing streams on all three ports.
   * - 6
     - A local invalidation by address purged the micro-TLBs at acceptance. A lookup of X that read the old row refilled after the purge, and no sync followed, so the stale entry stayed.
     - high
     - The purge and the epoch increment happen at the change's last array write. Each lookup takes the epoch at A, and a refill with an older epoch is not written.
     - ``test=invalidate``: local invalidation by address and by ID while a port misses to the page, then a later access must miss. Pipeline model.
   * - 7
     - ``rst_n`` falls during an invalidate-all with a sync pending. The acknowledge never came and rows not yet walked kept valid entries. A ready flop with a synchronous reset also took a transfer at the edge where the logic behind it reset.
     - high
     - Ready outputs are forced low by the internal reset in the cycle it asserts. After release an invalidate-all walk runs before any ready rises, and a sync pending at reset or raised during it is acknowledged when the walk ends.
     - ``test=core_reset`` and ``test=apb_reset``: each reset alone in traffic, during an invalidate-all with sync, and an access in the first cycle after release.
   * - 8
     - A real-page bit of the IPROT kernel entry flips. Only way errors made a miss, so the bad page was answered and refilled without ``exc_parity``.
     - medium
     - A 32x46 parity error turns the lookup into a miss, raises ``exc_parity``, refills nothing and is logged.
     - ``test=parity``: errors injected in the tag half, the data half and a 32x46 row through the APB parity-inject control.
   * - 9
     - About 5,600 um2 of cells and 6,000 um2 of macros give a core near 300 by 75 um at 52%, but one row of sixteen SRAMs with channels, the 32x46 and the sensor is about 330 um long.
     - high
     - Each bank is folded into two rows of four ways with 8 um pin channels, flanking the sensor. The core is sized from the synthesized area.
     - The first placed run, held to utilization and aspect ratio by the floorplan check in CI.
   * - 10
     - The sensor, the 32x46 and the nearby SRAMs draw about 4.3 mW in one 50 um bump cell. With bumps modelled as points the sensor pins would see about 3% of drop against 1%.
     - high
     - Bumps are modelled as 16 um pads on the M9 straps at 25 um steps in two rows, with VDD and VSS alternating so that each rail has a pad every 50 um. The sensor lies midway between a VSS pad 12.5 um west and a VDD pad 12.5 um east of its centre. The M8 and M9 mesh is denser over the banks.
     - Sign-off's ir check with those sources, and the project's sensor-pin drop script, at the first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - X hits the data micro-TLB and waits in ``ls0``'s queue behind an older miss A. An invalidation of X and a sync arrive before A is issued. The acknowledge waited only for lookups issued before the last array write, so X's old translation left the port after it.
     - high
     - The acknowledge also waits until every request accepted before the purge has been answered, hits waiting in the queues included (the fence).
     - ``test=invalidate``, and the message model's fence case.
   * - 12
     - After reset both arrays are empty, and a Book-E core translates every fetch. The reset vector at 0xFFFFFFFC misses, and so does the first fetch of the handler, forever.
     - high
     - The reset walk ends by writing a protected 4 KB boot entry for 0xFFFFF000 into variable-size entry 0.
     - ``test=core_reset``: a fetch of 0xFFFFFFFC hits the boot entry after reset.
   * - 13
     - A bit flips in a way of the row that the parity handler's page indexes. The handler's good protected variable-size entry hits, but the lookup raised ``exc_parity`` and refilled nothing, so the handler could never run.
     - high
     - A way with bad parity misses and is logged. A good entry still answers and refills, and ``exc_parity`` is raised only when the lookup ends in a miss.
     - ``test=parity``.
   * - 14
     - A 4 KB variable-size entry and a 64 KB one overlap. Both reach the micro-TLB, and the one-hot result mux ORed their real pages into a page that neither maps.
     - medium
     - The micro-TLB, the way merge and the variable-size select are priority selects (lowest index). Overlapping entries return one entry's translation whole.
     - ``test=variable_size``: overlapping entries loaded in both orders.
   * - 15
     - ``fab_sync`` was undefined as a transfer or a level. As a transfer, a core reset lost it. As a level with a pulsed acknowledge, the registered signal was seen high again and acknowledged twice.
     - medium
     - ``fab_sync`` is a level held until ``fab_sync_ack``, which stays high until ``fab_sync`` falls. A new sync may be raised only once the acknowledge is low.
     - ``test=invalidate`` (handshake) and ``test=core_reset`` (sync across a reset).

Micro-TLB refill drop
---------------------

A micro-TLB drops a refill when a valid entry of the same address space already translates its page ("Martos-TLB specification", Micro-TLB). The change was reviewed against that section, Purge and refill, and the rows of "Martos-TLB interface", Requests that meet, by cases worked cycle by cycle. Each case was then written as a testbench case and run on the RTL at commit ab59143 in a private copy of the testbench built as sign-off builds it (Verilator 5.046, because Icarus Verilog 13 does not parse the testbench's classes). The cases are now part of ``tb/martos_tlb_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The data micro-TLB is empty. ``ls0`` requests P at edges 0 and 1, and ``ls1`` requests S in the other bank at edge 1. P is written at edge 6. The second P and S are looked up together and both refill in the cycle that ends at edge 7. ``ls0`` is chosen first and then dropped as a duplicate of the entry written at edge 6, so nothing is written. S is lost, and its next access misses the micro-TLB again. The interface row for two refills in one cycle says that one is written.
     - low
     - A duplicate is excluded from the port choice, so that S is written ("Martos-TLB specification", Micro-TLB). The entry clock-gate enables need only whether some refill is new, which is as deep as before; the duplicate compare now also drives the select of the entry data, whose registers had 138 ps of setup slack at SS on the second full pass against 53 ps at the gate enables. In the closing pass they keep 32.7 ps at SS, and the gate enables 25.9 ps (runs/closing_pass.rst). The loss before the fix was one extra second-level lookup for S, never a wrong translation.
     - ``refill_duplicate_beside_new_page`` in ``test=invalidate``. It failed on the RTL before the fix and passes after it (bench run of sign-off).
   * - 17
     - Variable-size entry 29 maps 4 KB at 0xE0A00000, and entry 30 maps 64 KB at the same base (overlapping entries, which is a software error). Entry 29 is held, and a miss at 0xE0A01000 refills entry 30. If "its EPN" means the entry's base page, the held 4 KB entry translates it and the refill is dropped. Then 0xE0A01000 misses the micro-TLB on every access. The plan does not say which EPN is compared.
     - low
     - The specification now states that the refill's page is the request's EA[31:12], compared under each held entry's own mask. The RTL already does this.
     - ``refill_overlapping_sizes`` in ``test=variable_size``. It passes on the current RTL and fails on a copy that also applies the refill's mask.

The other cases were worked through and found sound, and they pass on the current RTL. Every response also matched the reference model. If one port issues P, Q and P, only the first P is written. The same holds for ``ls0`` P followed by ``ls1`` Q and P, and for two 4 KB pages of one 64 KB variable-size entry when one of them also has a set-associative entry. In each of these cases Q is still held, and P is evicted, after one fewer new page than the micro-TLB has entries. When both data ports miss P at one edge, or hit one 64 KB entry from opposite banks in one cycle, one entry is written and it serves both ports. The same EA in address spaces 0 and 1 keeps two entries, in either order, on the fetch port and on the data ports. In the sweeps, two misses of one page are in flight at offsets from -4 to 10 cycles around a change. The changes are a set-associative rewrite, a rewrite of a 64 KB variable-size entry to 4 KB, a PID0 move between two entries of one page with other IDs, a PID rewrite, local and fabric invalidations of a neighbouring page, and a local invalidation of the page itself. In none of these sweeps was a stale translation answered after the change completed. The page's next refill was always kept, and no request was left unanswered. A 4 KB refill under a held 64 KB entry is dropped. After that the 64 KB entry answers the 4 KB page, which the overlap rule accepts. Each case fails on at least one copy of the RTL that has a matching fault. The faults are no drop, a drop that ignores the address space, a drop that ignores the valid bit, and a refill that ignores the fresh bit. Three parts catch none of these faults, because a duplicate written right after its original leaves the same pages held at every later step. They are the same-edge miss, the same-cycle pair and the 4 KB refill under a held 64 KB entry, and they check only the answers and the later hits. The timing of the duplicate compare was not reviewed.

Parity enable and the micro-TLBs
--------------------------------

A micro-TLB answers without a parity check, so the check applies only to translations loaded after it was turned on. For an automotive part a safety check that is switched on must cover every translation answered from then on, and the specification now has a CONFIG write that turns checking on purge both micro-TLBs ("Martos-TLB interface", APB register map and its parity paragraph).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Checking is off. A page whose word has a bad data half is looked up on the fetch port and refilled into the instruction micro-TLB, and a page with a bad tag half into the data micro-TLB. CONFIG is then written with bit 0 set. The next lookup of each page is answered from its micro-TLB at latency 1 as a hit, so a translation whose word is known to be bad is used after the check was switched on, and no error is counted or raised.
     - high
     - A CONFIG write that sets the parity check enable from 0 to 1 purges both micro-TLBs at the ``clk`` edge that writes CONFIG, under the rules of a PID write. A write that keeps or clears the enable purges nothing. The RTL change is the term ``parity_enable_purge`` in ``apb_slave``, ORed with ``pid_purge`` at the top level, and release 1.1 carries it into the release 1.0 layout as an engineering change order.
     - ``config_enable_purge`` in ``test=parity``. It fails on the release 1.0 RTL (14 errors, the first at cycle 79,766: the bad fetch page answered at latency 1 as a hit) and passes on the changed RTL, in the bench run of sign-off. Three hand-made faults of the new term, each in a copy of the RTL (without the enable's old value, without the written bit, and without the CONFIG decode), are each caught by it. ``config_enable_in_flight`` places the enabling write at a fixed phase to ``clk`` and sweeps a miss of one page on the fetch and ``ls0`` ports from 12 edges before to 30 edges after the write's first ``clk`` edge. Every answer must be a correct second-level hit, and the page must stay out of the micro-TLB up to some offset and be kept from there on, with both seen (both ports change at offset 10). ``config_enable_sync_restart`` places a fabric sync ahead of the write and requires its acknowledge to follow the answer to every miss accepted two edges or more before that offset. On the release 1.0 RTL the sweep keeps the page at every offset and fails.

1066 MHz grade
--------------

The specification's section on the 1066 MHz grade (doc/plan.rst, Speed grade 1066 MHz) and the grade's locked limits were reviewed once by reading, against the budgets, at limits and at mode changes, with the 933 MHz block's run records as the facts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The grade's stage budget was taken as 862 ps against 960 ps at 933 MHz, but the 960 ps already had 30 ps of clock skew taken off and the 862 ps had not. On one basis the stage falls to 832 ps, so every register-to-register path loses 134 ps, not about 100 ps. Paths with 100 to 134 ps at 933 MHz would pass unnoticed at placement and fail after routing, and the port paths lose 87, 74 and 67 ps, which ``ls1_req_ready`` and ``fab_ready`` do not have.
     - high
     - The specification gives 832 ps per stage, the 134 ps rule and the port losses.
     - The grade's placed timing by class at 24 and 16 entries (``make timing-classes-1066``, runs/grade_1066_placement.rst), in which each of the 2,138 endpoints with less than 134 ps of setup slack in release 1.1's layout is looked up and sorted by class.
   * - 20
     - The two-port data micro-TLB compare and select, planned at 875 to 1010 ps for 24 entries against 832 ps, has no spare cycle. Its one architectural lever is the entry count (12 to 24), but the testbench fixed 24 entries, and its refill case of 23 new pages failed at 16.
     - high
     - The testbench takes the size from ``martos_tlb_config::DATA_UTLB_ENTRIES``, which the top's ``DATA_UTLB_ENTRIES`` also reads, and the entry count is the hit path's first lever.
     - ``scripts/bench_sizes``: the whole bench at 12, 16 and 24 entries at both clock periods, with mutants and coverage at 24 and 16 (runs/bench_ranges.rst). ``tests/cases/bench_size_mismatch.patch`` (the top fixed at 16 while the package says 24) fails the bench.
   * - 21
     - The 32x46 address path falls to about -125 ps at the grade. Delaying the 32x46 clock by 125 ps at SS adds about 77 ps at FF, where its write data keeps only 10 ps of hold. A register in the second-level path makes the refill 7 cycles, which the specification allows, but ``two_errors_in_one_cycle`` in ``test=parity`` checked exactly 6.
     - high
     - Useful skew on the 32x46 clock is limited. The testbench checks refill latency against the specified bound, measured once in each run and compared between the ports, not as exactly 6.
     - The bench passes on a copy of the RTL whose refill takes 7 cycles (``tests/cases/bench_refill_at_7.patch``) and fails on one that takes 8 (``tests/cases/bench_refill_at_8.patch``), both in runs/bench_ranges.rst.
   * - 22
     - The purge path from ``u_apb.hold_index[1]`` to ``u_dmicro.entry_valid[1]`` had +39.3 ps under the 1071.8 ps crossing bound, so about -95 ps under 937.6 ps, in both modes. 169 endpoints have their worst path from an APB register, and clock skew cannot help a bound that ignores latency.
     - high
     - The held register index, direction and write data are read by ``clk`` no earlier than the second edge after the request is first seen, so they are bounded by two ``clk`` periods and the request and acknowledge by one, in both modes.
     - ``make formal``: ``tests/formal/apb_crossing.sby`` proves the held data stable from the request's first sample to its use, and that use no earlier than the second edge after the sample, with ``pclk`` at most half as fast as ``clk``. The grade's planted fault ``tests/cases/apb_hold_early.patch`` fails the proof. At the grade's placement every path from ``pclk`` to ``clk`` keeps more than 790 ps. Sign-off's crossing and timing checks in both modes come with the grade's first full sign-off, which has not been run.
   * - 23
     - Only the die area was locked, so a 250 by 99 um die, or moved pins, would have passed.
     - medium
     - The die's width and height are locked as goals, and the grade's frozen check compares its pins, pin order and outline with the 933 MHz block's layout.
     - The grade's configuration: goals on die width, height and area, and ``[frozen]`` against ``signoff/martos_tlb_933_pins.def``, written by ``make pin-def`` from release 1.1's final database. Both are judged in the grade's first full sign-off, which has not been run.
