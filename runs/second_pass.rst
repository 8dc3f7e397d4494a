Second full pass
================

The second pass rebuilt the design from synthesis with every layout fix committed after the first pass: the outline fixed at the RTL freeze's coordinates, the stronger grid and the bump model of runs/ir_grid.rst, the 2.16 um step between SRAM rows, a clock buffer per SRAM, a buffer behind each ``scan_out`` gate, repair margins (20 ps of setup, 15% inside the slew and capacitance limits) and the threshold-swap repair of the final step. The RTL is that of commit ce8be5a. ``make route`` ran at 8 threads from synthesis, in the build folder that still held the first pass under another variant name, and ``make signoff SIGNOFF_FLAGS=--record`` followed twice, once at flow commit 40e293d and once at 0074b7e after the fix below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own estimate)
     - Time
   * - placement
     - 52.5% utilization, 24,809 um2 die
     - 12 min
   * - clock tree and repair
     - setup +22.1 ps, hold -1.9 ps after legalization
     - 7 min 50 s
   * - global route and repair
     - no overflow; M5 to M7 offer 535,332, 405,222 and 409,274 tracks against 536,620, 405,178 and 410,201 in the first pass; setup +20.2 ps; 817 hold buffers
     - 11 min 48 s
   * - detailed route
     - 19,108 violations after the first pass, 3,280, 2,285, then 62, 4, 3 and 0
     - 2 h 16 min 46 s
   * - final repair
     - 13 setup and 2 hold endpoints under target, 77 threshold swaps in two rounds (55 to LVT, 20 to SLVT, 2 to RVT), none left under target
     - about 5 min

The grid's wider M8 and M9 took no signal track: the routing resources of M5 to M7 are within 0.3% of the first pass's.

Router patches lost by the repair
---------------------------------

The first sign-off of this pass failed routing, DRC and LVS on faults that the router had not left:

::

   fail rules/Min_Area/M2: 16290 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS

The repair extracted the routed database inside the final report's session before that session wrote the final database and DEF, and extraction drops the detailed router's patches. The repair now runs in a child session that writes its swaps to ``6_eco_swaps.tcl``, and the final report's session only repeats them (``flow/final_rc.tcl``). The second sign-off ran on the database written that way and ended SIGNOFF OPEN with 24 checks passed. Every layout, timing and drop check passed; what stays open is signal slew and the testbench items in signoff/pending. Timing, drop and power came out the same in both sign-offs of the pass.

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - First pass
     - Second pass
   * - setup, SS
     - -31.7 ps, 19 endpoints
     - +8.8 ps (``u_ls0_port.lookup_ea[14]`` to a slot register); TT +213.8 ps, FF +286.5 ps
   * - hold, FF
     - -1.5 ps, one endpoint
     - +3.3 ps (``u_arbiter.dhit_ea[1]`` to ``u_apb.dhit_address[1]``); SS +20.8 ps, TT +12.3 ps
   * - static drop
     - 3.56% VDD, 3.99% VSS
     - 0.870% VDD (6.09 mV), 0.850% VSS (5.95 mV), at the lower SRAM row of bank 1
   * - drop at the sensor pins
     - 0.53%
     - 0.823% on VSS, 0.659% on VDD
   * - clock slew, TT
     - 104 ps on 45 pins
     - 53.5 ps, no pin over 60 ps
   * - port buffers
     - 8 ``scan_out`` ports unbuffered
     - passed
   * - routing
     - 8 M4 spacing faults
     - 0 violations; DRC, LVS and the GDS check passed
   * - signal slew
     - up to 337 ps on 30 pins at SS
     - up to 354.5 ps on 40 pins at SS (373.3 ps on 64 at FF), two nets (below)

Slew
----

Every pin over the slew limit lies on one of two nets:

::

   _65060_/B net net6605 driver place6609/Y BUFx10_ASAP7_75t_L fanout 100
   _65060_/B                             320.00  374.51  -54.51 (VIOLATED)

``net6605`` is a BUFx10 from placement repair with 99 loads in the logic above bank 1, spread over about 27 by 9 um. On the global-route estimate its farthest pin had 253 ps (26 fF of wire), well inside the 272 ps that the 15% margin aims at, and after detailed routing 374 ps, so no margin on the estimate would have caught it. The other net is the 33-load broadcast of ``sa_compare_tag[18]`` to the variable-size comparators, at 325 ps. The final repair found both drivers but could not give either a faster flavour without taking its output's hold margin below 15 ps, and a faster flavour would not have closed 54 ps anyway. The fix is a repair fanout limit of 24 loads, set by the floorplan hook so that the flow alone keeps it. In a trial of it from synthesis (its own worktree and build folder), global placement's repair found 463 fanout violations and inserted 2,866 buffers in 793 nets, against 2,635 in 715 without the limit. The trial then went through the clock tree (setup +21.2 ps and hold +2.9 ps after repair, against +22.1 and -1.9 ps in the pass) and global routing: no overflow, setup +17.2 ps, no slew, fanout or capacitance miss on the estimate, 2 hold buffers at global routing against 817, and 45,988 cells at 55% utilization. Its placement passed ``signoff run --early`` and ``make check-floorplan``.

Not checked
-----------

The fanout limit has not been through detailed routing. In the recorded sign-off the ``scan_mode`` run failed on the RTL and on both netlists, for reasons of the bench simulator and of the bench (doc/plan.rst, Testbench); the bench mended since passed it in ``signoff run --only design,bench`` and ``--only gatesim``, each with an ``--out`` of its own, on the same netlists, but not in a whole ``make signoff``. The build folder was not emptied before the pass, so this is not the closing run from an empty folder that the closure asks for.
