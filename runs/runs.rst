Runs
====

Every run uses ORFS on ASAP7 with 8 threads (detailed routing of the first pass with 12) and the flow SDC. Timing is at the slow corner (SS, 0.63 V, 100 C) and hold from the clock tree on at the slow and the fast corner. Timing at placement is with ideal clocks and placement parasitics. Routing overflow and DRC are not measured before global routing, except for one trial global route of the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - interim
     - core RTL, stand-in APB slave and sensor views, 16 micro-TLB entries
     - placed
     - -4797, +25 on clk after the SDC fix
     - -32,048,898
     - not read
     - not run
     - not run
     - 35,143 synthesized
     - 11,625 with macros
     - :doc:`place_scan_controls`
   * - base, first
     - full RTL, 24 entries
     - placed, ``check_place`` failed (VDD)
     - 0 or above
     - 0
     - not read
     - not run
     - not run
     - 39,232 synthesized
     - 12,189 with macros
     - :doc:`place_floating_rails`
   * - base
     - full RTL, 24 entries
     - placed, both checks pass
     - +9.2, -28.1 at a trial global route
     - 0, -3,120 at a trial global route
     - +9.1
     - 0 at a trial global route
     - not run
     - 38,973 synthesized, 40,628 placed
     - 12,105 with macros
     - :doc:`place_floating_rails`
   * - base, clock tree
     - full RTL, 24 entries, ``scan_out`` gated
     - clock tree, setup repair stopped
     - -367 at the start of repair, not converging
     - -47,836
     - not reached
     - not run
     - not run
     - 40,628 placed
     - not read
     - :doc:`cts_scan_enable`
   * - base, route
     - full RTL, 24 entries, ``scan_out`` gated
     - global route, detailed route started
     - +1.6 at global route (propagated clocks)
     - 0
     - +8.7 at global route (both corners)
     - 0
     - 19,930 after the first detailed route pass, 3,427 after the second
     - 47,838
     - 12,800 with macros
     - :doc:`global_route`
   * - base, final
     - RTL of ce8be5a, 24 entries
     - GDS and ``make signoff`` (SIGNOFF FAIL, 23 checks passed)
     - -31.7 at sign-off (SS)
     - -220.8 at sign-off (SS)
     - -1.5 at sign-off (FF)
     - 0
     - 8 routing faults; sign-off DRC passed
     - 45,770 without fill, tap and decap
     - 6,813 without macros (sign-off figure)
     - :doc:`first_signoff`, :doc:`route_repair`
   * - SRAM clock buffer trial
     - RTL of ce8be5a, 24 entries
     - clock tree, on the first pass's placement (4 threads)
     - +0.1 after repair (flow estimate)
     - 0
     - +6.3 after repair (flow estimate)
     - not run
     - not run
     - 4,949 hold buffers
     - not read
     - :doc:`sram_clock_buffers`
   * - row step trial
     - RTL of ce8be5a, 24 entries
     - GDS and sign-off of logic, timing, layout and decks (SIGNOFF FAIL, 17 passed)
     - -7.5 at sign-off (SS)
     - -17.8 (flow report)
     - met at sign-off
     - 0
     - 0; sign-off DRC and routing passed
     - 45,675 without fill, tap and decap
     - not read
     - :doc:`row_step_trial`, :doc:`route_repair`
   * - second pass
     - RTL of ce8be5a, 24 entries
     - GDS and ``make signoff`` at 0074b7e (SIGNOFF OPEN, 24 checks passed; slew and testbench items open)
     - +8.8 at sign-off (SS)
     - 0 at sign-off
     - +3.3 at sign-off (FF)
     - 0
     - 0; sign-off routing, DRC and LVS passed
     - 45,770 without fill, tap and decap
     - 6,823 without macros (sign-off figure)
     - :doc:`second_pass`, :doc:`ir_grid`
   * - fanout limit trial
     - RTL of ce8be5a, 24 entries
     - global route, from synthesis in a worktree of its own (4 threads)
     - +17.2 at global route (propagated clocks)
     - 0
     - +2.9 after the clock tree repair
     - 0
     - not run
     - 45,988
     - 12,804 with macros
     - :doc:`second_pass`
   * - closing pass
     - RTL of bf28b3b, 24 entries
     - GDS and ``make signoff`` at caf1cf7 from an empty build folder (SIGNOFF PASS, 28 checks passed)
     - +9.5 at sign-off (SS)
     - 0 at sign-off
     - +4.1 at sign-off (FF)
     - 0
     - 0; sign-off routing, DRC and LVS passed
     - 46,100 without fill, tap and decap
     - 6,832 without macros (sign-off figure)
     - :doc:`closing_pass`
   * - release 1.1 change
     - RTL of release 1.1 (parity-enable purge), on the layout of release 1.0 rebuilt from e56c40f
     - GDS of the change on the start; ``make signoff`` at 9fb306e SIGNOFF PASS (30 checks), views read back, release run at 2e59cf3 SIGNOFF PASS (31 checks); repeated from an empty build folder at e1d3036 with the same figures
     - +8.7 (sign-off)
     - 0
     - +3.6 at FF, +14.2 at SS (sign-off)
     - 0
     - 0; sign-off routing, DRC and LVS passed
     - 46,671 without fill, tap and decap (46,100 of the start, 571 added)
     - 6,892 without macros (sign-off figure)
     - :doc:`release_1_1`
   * - 1066 MHz grade, A
     - RTL of 8954d6c (release 1.1 with the size in ``martos_tlb_config``), 24 entries, at 937.6 ps
     - placed, with a setup repair of the placed database in functional mode; then the flow's tree and global route
     - -73.6 placed, -3.9 repaired (SS, ideal clocks); +0.1 after the tree, +10.7 after global routing
     - -9,912 placed, -4.4 repaired; 0 after global routing
     - repaired to 10 by the flow after the tree and global routing (not read)
     - 0
     - not run
     - 38,951 synthesized, 40,135 placed, 47,039 after global routing
     - 11,238 synthesized, with macros
     - :doc:`grade_1066_placement`
   * - 1066 MHz grade, B
     - as A, 16 entries
     - placed; setup repair as A
     - -10.9 placed, -2.1 repaired
     - -298 placed, -5.3 repaired
     - not read
     - not run
     - not run
     - 35,953 synthesized, 36,570 placed
     - 10,745 synthesized, with macros
     - :doc:`grade_1066_placement`
   * - 1066 MHz grade, C
     - as A, synthesized with ``ABC_AREA=1``
     - placed; setup repair as A
     - -103.7 placed, -2.8 repaired
     - -7,894 placed, -24.7 repaired
     - not read
     - not run
     - not run
     - 44,067 synthesized, 46,394 placed
     - 11,532 synthesized, with macros
     - :doc:`grade_1066_placement`
   * - 1066 MHz grade, D
     - as A, flops in SLVT (``ASAP7_USE_VT="SLVT LVT RVT"``)
     - placed, repaired as A; then the flow's tree
     - -34.4 placed, -0.9 repaired; +7.1 after the tree
     - -5,676 placed, -12.2 repaired
     - repaired to 10 by the flow after the tree (not read)
     - not run
     - not run
     - 38,950 synthesized, 39,953 placed, 48,659 after the tree
     - 11,244 synthesized, with macros
     - :doc:`grade_1066_placement`
   * - release 1.2, new run
     - RTL of 69719d1 (parity inject taken at the decode), 24 entries, spare cells added at placement
     - GDS at 9612efe; ``make signoff`` there SIGNOFF FAIL (27 checks passed; slack and clocks failed)
     - +5.2 at sign-off (SS)
     - 0 at sign-off
     - -3.8 at FF, +15.1 at SS (sign-off)
     - 0
     - 0; sign-off routing, DRC and LVS passed
     - 38,855 synthesized, 46,838 placed in sign-off's count
     - 6,911 without macros (sign-off figure)
     - :doc:`release_1_2`
   * - release 1.2, closing change
     - as above
     - detailed routing of the change, not finished (1,107 violations after the first pass, 986 after the second)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - not reached
     - :doc:`release_1_2`
   * - release 1.2, second run
     - RTL of 69719d1, 24 entries, pins from the pin map, clock leaf buffers centred, 15 ps hold margin at global route (3aebef9)
     - GDS at 3aebef9; ``make signoff`` at db38db1 SIGNOFF PASS (29 checks passed)
     - +9.3 at sign-off (SS)
     - 0 at sign-off
     - +4.7 at FF, +15.7 at SS (sign-off)
     - 0
     - 0; sign-off routing, DRC and LVS passed
     - 38,855 synthesized, 48,210 placed in sign-off's count
     - 7,003 without macros (sign-off figure)
     - :doc:`release_1_2`
