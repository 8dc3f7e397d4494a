Release 1.2: a new run of the flow
==================================

Release 1.2 carries one RTL change: the parity inject of CONFIG is cleared at the ``clk`` edge that decodes the entry write that takes it, so an inject written while an entry write waits for the banks stays pending for the next entry write (runs/parity_inject_pending.rst). The change makes ``parity_inject_taken`` a decode term in place of a register. It was not made as a second engineering change on release 1.1, because the build folder of release 1.1 was gone and its start, release 1.0 rebuilt from its commit, and the change of release 1.1 take about 3 h 30 min at 8 threads before a new change could start. The block was therefore built anew from its RTL with the flow of release 1.0, into an empty build folder, at 8 threads, with one addition: the spare cells of release 1.1 (21 clusters, 504 cells and 63 ties) are now added by the flow after detailed placement (``flow/spares.tcl``), so that the clock tree, the repairs and the router see them.

Stages
------

Figures are the flow's own estimates, at SS, from the logs of the run at commit 9612efe.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Closing pass of release 1.0
     - Time
   * - synthesis
     - 38,855 cells
     - 39,167 cells
     - 1 min
   * - placement
     - -12.5 ps with ideal clocks; 21 spare clusters, every logic cell within 21.0 um of one; 52.9% utilization
     - -6.6 ps
     - 8 min
   * - clock tree and repair
     - setup +20.4 ps, hold +6.4 ps; 4,921 hold buffers
     - setup +20.6 ps, hold +6.2 ps
     - 20 min
   * - global route and repair
     - no overflow; setup -0.25 ps on the data micro-TLB hit path (``u_ls0_port.lookup_ea[15]`` to ``u_ls0_port.g_slot[7].data[8]``); 372 hold buffers
     - no overflow; setup +20.9 ps; 611 hold buffers
     - 20 min
   * - detailed route
     - 20,004 violations after the first pass, then 3,480, 2,748, 115, 2 and 0
     - 19,420, then 3,262, 2,420, 90, 3, 3 and 0
     - 1 h 46 min
   * - final repair and report
     - 134 setup and 4 hold endpoints under target in the first round, 88 threshold swaps in all (one of them a slew driver); setup +5.2 ps
     - 37 swaps and one slew driver; setup +9.5 ps
     - 5 min

The run from synthesis to GDS took 2 h 41 min.

First sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on that final database, at commit 9612efe, failed two checks and passed the rest::

   FAIL  slack        37 of 39 items passed, 161 s
   FAIL  clocks       14 of 16 items passed, 486 s
   SIGNOFF FAIL martos_tlb (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

The slack items that failed were hold at FF in both modes, -3.8 ps on one endpoint (``scan_in[0]`` through three hold buffers to ``u_imicro.victim[5]`` SI, against the budget of the port registers' mean clock arrival). The final repair had seen it under its 3 ps hold target, but it had no slower flavour to give, since the buffers were already RVT. The clock items were the clock pin slew at TT in both modes, 74.8 ps against 60 ps on 15 of 7,194 pins: 10 on the leaf net of ``clkbuf_2_0__f_u_variable_size.stage_clk``, whose buffer sat at the west end of its 11 sinks and drove them over a 50 um wire, and 5 at 60.1 to 60.5 ps on the leaf net of ``clkbuf_3_1__f_pclk_regs``, whose buffer sat 28 um from the centre of its 16 sinks. Setup at SS was +5.2 ps (the data micro-TLB hit path), hold at SS +15.1 ps, and every other check passed, the planted faults among them (the new ``utilization_over`` too).

Closing change on the routed database
-------------------------------------

``make closing`` runs ``flow/eco_closing.tcl`` on the final database: it puts a BUFx2 (RVT) in front of each listed hold pin and moves each listed clock leaf buffer to the centre of its sinks. The fill gives way, only the new and moved cells are legalized, the nets touched lose their wires and are routed again by incremental global and then detailed routing, and finishing follows as in the flow, with the same threshold-swap repair.

On the final database of the run at 9612efe, ``make closing`` at commit 0d66243 placed and moved the cells as planned::

   [INFO FLW-0941] eco_hold_0 in front of u_imicro.victim[5]/SI
   [INFO FLW-0943] clkbuf_2_0__f_u_variable_size.stage_clk moved from 104.1 68.6 to 142.4 56.8 um, the centre of 11 sinks
   [INFO FLW-0943] clkbuf_3_1__f_pclk_regs moved from 181.0 49.7 to 157.4 34.3 um, the centre of 16 sinks
   [INFO FLW-0944] 1 cells added, 2 moved, 6 nets routed again

Detailed routing of the change did not stay local. Its first pass went over the whole block and left 1,107 violations, the second 986, and the run was stopped in its third pass, 52 minutes after the change started, to free the machine for CI, so the change has no result and no sign-off yet. The first two tries of the stage stopped before any edit, because the hold pin was named in a form that did not match the database (the database escapes the brackets of register names).

Pin map
-------

``make pin-def``'s script, run on the final database of 9612efe and compared with the committed DEF of release 1.1's pins, found 224 of the 487 ports moved within their spans, by up to 62 um (``apb_prdata[28]``). ``flow/pins.tcl`` keeps each interface on its edge and span but lets the placer order the pins, so a new run does not keep the pin map of the release before it. A chip routed to release 1.1's pins would need new routes, and the 1066 MHz grade's frozen check, which starts from release 1.1's pins, would fail against a grade built with these. A later run should place the pins from the committed pin map.

Views
-----

``make views`` on the final database of 9612efe, into a folder of its own (``VIEWS_DIR=build/views_base``, with ``-o closing`` so that the closing change was not remade), wrote every view, and its read-back passed all 28 checks. The largest differences are the loaded clock-to-output arcs of ``fab_sync_ack``, with the model early by 3.2 ps at SS, 3.6 ps at TT and 4.0 ps at FF. The netlist holds 46,856 instances and 487 ports.

Planted faults and own checks
-----------------------------

Sign-off's fault check passed all 10 faults run outside a release, the new ``utilization_over`` among them. On a placed database of the same flow, ``tests/cases/raise_utilization.tcl`` added 3,738 buffers and ``make check-floorplan`` failed with ``FAIL utilization 60.0% is not within 6 points of 52%``. On the final database the check passed with 55.9%. xcheck, scan_shift (8 chains, 7,188 flops), vt_share (11.8% SLVT) and sensor_ir (0.823%) passed.

What was not run
----------------

The closing change was not carried through routing, finishing and sign-off. The release run (``make release``) was not made. No second run from an empty build folder was made, so the exact repetition of this run at 8 threads was not seen. The figures by interface and at the sensor in "Timing and IR summary" come from ``scripts/port_slack`` on this database, not from sign-off.
