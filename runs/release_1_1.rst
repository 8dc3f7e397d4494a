Release 1.1: engineering change on the release 1.0 layout
=========================================================

Release 1.1 adds one rule to the specification: a CONFIG write that sets the parity check enable from 0 to 1 purges both micro-TLBs (design review row 18). It is made as an engineering change order on the routed layout of release 1.0, with spare cells for later metal-only fixes. Every run below used one build folder, empty at the start of the run, at 8 threads.

The change and its test
-----------------------

The testbench case ``config_enable_purge`` in ``test=parity`` refills a page with a bad data half into the instruction micro-TLB and one with a bad tag half into the data micro-TLB while checking is off, turns checking on, and expects the next lookup of each page to miss from the second level with ``exc_parity``. Before that it writes CONFIG six times without turning checking on (1 to 1, inject only, 1 to 0, 0 to 0, inject with checking off) and PARITY_COUNT once, and expects pages held in both micro-TLBs to keep hitting at latency 1. On a copy of the tree with the release 1.0 RTL (``apb_slave.sv`` and ``martos_tlb.sv`` of e56c40f), sign-off's bench check failed only in the ``parity`` run, with 14 errors, all in this case:

::

   FAIL  bench        15 of 16 items passed
   85508.6 ns, cycle 79766: ERROR if EA 9a0c2030 AS 0 accepted at cycle 79764: got  hit RPN 09a0c2 attr 0003, expected miss RPN 000000 attr 0000 (versions 117 to 117)
   85509.7 ns, cycle 79766: ERROR CONFIG write 0 to 1 left the bad page in the fetch micro-TLB: if EA 9a0c2030 AS 0 answered at latency 1, from the micro-TLB
   85759.5 ns, cycle 79999: ERROR CONFIG write 0 to 1 left the bad page in the data micro-TLB: ls1 EA 9a0c3030 AS 0 answered at latency 1, from the micro-TLB
   86010.3 ns, cycle 80233: ERROR CONFIG write 0 to 1 left the kept page in the fetch micro-TLB: if EA 9a0c0040 AS 0 answered at latency 1, from the micro-TLB
   14 errors
   BENCH FAIL

On the changed RTL every bench run passed (16 of 16 items). The draw of mutants held none in the new term, so three faults of it were made by hand, each in a copy of the RTL: without ``~check_enable`` (every enabling write purges), without ``hold_data[0]`` (every CONFIG write purges) and without the CONFIG decode. The case caught the first two at once. The third survived the first version of the case, which then got the PARITY_COUNT write, and now catches it as well. Mutants stayed at 30 of 30 and 19 of 20 in control logic, coverage at 99.8% of lines and 98.4% of branches.

The start
---------

``make start`` unpacks commit e56c40f into ``build/release-1.0/src`` and runs ``make final NUM_CORES=8`` there. In this run those two commands were started by hand, with the same arguments, at the beginning of the session, before the target existed. ``make final`` and ``make signoff`` later found the start complete. The stages repeated the closing pass of release 1.0 wherever both logs give a figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Closing pass of release 1.0
     - Start of release 1.1
     - Time
   * - clock tree and repair
     - setup +20.6 ps, hold +6.2 ps
     - setup +20.6 ps, hold +6.2 ps
     - 8 min 14 s
   * - global route and repair
     - 611 hold buffers
     - 611 hold buffers
     - 13 min 48 s
   * - detailed route
     - 19,420, 3,262, 2,420, 90, 3, 3 and 0 violations
     - the same
     - 1 h 46 min 19 s (2 h 22 min 38 s in the closing pass)
   * - final repair
     - 38 swaps
     - 38 swaps
     - 4 min 12 s

The whole start took 2 h 33 min.

The change in the layout
------------------------

``make final`` ran the change on the start three times in this session, each time from the start's ``6_final.odb`` at 8 threads. All three found the same points and placed the same cells.

::

   eco_points: purge is 1 in 3970 of 16384 patterns
   eco_points: purge = true _27477_ (driver _57491_ OAI22x1_ASAP7_75t_R) root
   eco_points: purge = inverted _15279_ (driver _43865_ OA22x2_ASAP7_75t_R) root
   eco_points: u_apb.config_write is 1 in 63 of 16384 patterns
   eco_points: u_apb.config_write = inverted _27658_ (driver _57813_ OR4x1_ASAP7_75t_R) root
   eco_points: u_apb.check_enable = inverted _00076_ (driver \u_apb.parity_check_enable$_SDFFE_PN1P_ SDFHx1_ASAP7_75t_L) root
   eco_points: u_apb.hold_data[0] = true _38069_ (driver _69386_ INVx1_ASAP7_75t_R) root
   eco_points: u_apb.hold_data[0] = inverted _00891_ (driver \u_apb.hold_data[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L) root
   [INFO FLW-0970] 61746 fill cells taken out
   [INFO FLW-0975] 4 cells added for the change
   [INFO FLW-0981] 21 spare clusters, every logic cell within 21.6 um of one
   [INFO FLW-0982] 504 spare cells in 21 clusters

Each polarity of ``purge`` has one root, each followed by buffer trees (four buffers on the true root, three on the inverted one), so two gates carry the change: an AO31 on ``_27477_`` and an OA31 on ``_15279_``, with inverters for ``config_write`` and ``check_enable``. Detailed placement moved the 571 new cells at most 3.7 um from their targets, and no start cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed again
     - Detailed routing
     - End
   * - first
     - 73: the changed nets and the new ones
     - 1,761 violations after the first iteration and 1,398 after the second
     - stopped 35 min in, in the third iteration, at ``u_imicro.g_entry[4].mask[17]/SI`` without an access point (DRT-1231), 8 um from spare cluster 1
   * - second
     - 3,383: also the signal nets of every cell beside a new cell (3,310)
     - 11,237, 1,605, 1,361, 22, 2, 2 and 0 violations in 1 h 11 min; no antenna violation
     - stopped in the fill step at an 8 nm gap beside a macro, which fitted no fill cell, before the database was written
   * - third
     - as the second
     - the same violations as the second run, ending at 0; no antenna violation
     - completed to GDS: 729 start fill cells gave way to new cells, 61,017 stayed where they were, 412 new fill cells closed the rest of their sites; the flow's final repair found no setup endpoint under its +5 ps target and one hold endpoint under +3 ps that no swap could help, and swapped no cell

Before the third run, the fill step was tried on the start alone, with its 61,746 fill cells taken out and put back: it added none and the placement check passed. A fill of every gap, as in the second run, would have put 12,368 fill cells into blockages and halos that the flow leaves empty.

A trial at placement, on the start's ``3_place.odb`` with the same points, gave the same four gates. Sign-off's equivalence check proved its netlist equal to the synthesis of the changed RTL (6 of 6 items), its structure check passed, and the frozen check passed with the spare flops excepted from the clock tree. The trial's frozen figures were 529 cells added and none removed, resized or moved (the 42 spare flops are excepted). At that stage, with placement parasitics and the clock tree of the start's ``4_cts.odb``, the worst setup path through the new gates at SS kept 62.5 ps (from ``u_apb.hold_index[1]`` on ``pclk``, under the 1071.8 ps crossing bound, through ``_57813_`` and the OA31 to ``u_dmicro.entry_valid[1]``), and the worst path through the true root fell from 102.1 to 73.2 ps.

On the final database of the third run, ``signoff run --only frozen,equiv,structure`` (its own ``--out``) passed all three checks:

::

   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 54 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       6 of 6 items passed, 67 s
           note: clock_tree: frozen.except allows 42 changes
   figures: cells_added=529 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3467

The 42 excepted changes are the spare flops, added off the clock tree. Fill cells are not counted by the placement item, which found no change.

Not done yet
------------

The whole sign-off of the change (``make signoff SIGNOFF_FLAGS=--record``), ``make views``, ``make eco-report`` (paths through the change at SS and FF from the views' SPEF, and the pictures) and ``make release`` have not run, so release 1.1 is not signed off. Its timing, drop, slew and power after routing have not been read.
