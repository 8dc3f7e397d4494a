Release 1.2: new runs of the flow
=================================

Release 1.2 carries one RTL change: the parity inject of CONFIG is cleared at the ``clk`` edge that decodes the entry write that takes it, so an inject written while an entry write waits for the banks stays pending for the next entry write (runs/parity_inject_pending.rst). The change makes ``parity_inject_taken`` a decode term in place of a register. It was not made as a second engineering change on release 1.1, because the build folder of release 1.1 was gone and its start, release 1.0 rebuilt from its commit, and the change of release 1.1 take about 3 h 30 min at 8 threads before a new change could start. The block was therefore built anew from its RTL with the flow of release 1.0, into an empty build folder, at 8 threads, with one addition: the spare cells of release 1.1 (21 clusters, 504 cells and 63 ties) are now added by the flow after detailed placement (``flow/spares.tcl``), so that the clock tree, the repairs and the router see them. The first run, at commit 9612efe, missed two sign-off items and moved the pins. The second run, at commit 3aebef9, mends the causes in the flow and is the layout of release 1.2 (Second run, below).

First run: stages
-----------------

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

First run: sign-off
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on that final database, at commit 9612efe, failed two checks and passed the rest::

   FAIL  slack        37 of 39 items passed, 161 s
   FAIL  clocks       14 of 16 items passed, 486 s
   SIGNOFF FAIL martos_tlb (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

The slack items that failed were hold at FF in both modes, -3.8 ps on one endpoint (``scan_in[0]`` through three hold buffers to ``u_imicro.victim[5]`` SI, against the budget of the port registers' mean clock arrival). The final repair had seen it under its 3 ps hold target, but it had no slower flavour to give, since the buffers were already RVT. The clock items were the clock pin slew at TT in both modes, 74.8 ps against 60 ps on 15 of 7,194 pins: 10 on the leaf net of ``clkbuf_2_0__f_u_variable_size.stage_clk``, whose buffer sat at the west end of its 11 sinks and drove them over a 50 um wire, and 5 at 60.1 to 60.5 ps on the leaf net of ``clkbuf_3_1__f_pclk_regs``, whose buffer sat 28 um from the centre of its 16 sinks. Setup at SS was +5.2 ps (the data micro-TLB hit path), hold at SS +15.1 ps, and every other check passed, the planted faults among them (the new ``utilization_over`` too).

First run: closing change on the routed database
------------------------------------------------

``make closing`` runs ``flow/eco_closing.tcl`` on the final database: it puts a BUFx2 (RVT) in front of each listed hold pin and moves each listed clock leaf buffer to the centre of its sinks. The fill gives way, only the new and moved cells are legalized, the nets touched lose their wires and are routed again by incremental global and then detailed routing, and finishing follows as in the flow, with the same threshold-swap repair.

On the final database of the run at 9612efe, ``make closing`` at commit 0d66243 placed and moved the cells as planned::

   [INFO FLW-0941] eco_hold_0 in front of u_imicro.victim[5]/SI
   [INFO FLW-0943] clkbuf_2_0__f_u_variable_size.stage_clk moved from 104.1 68.6 to 142.4 56.8 um, the centre of 11 sinks
   [INFO FLW-0943] clkbuf_3_1__f_pclk_regs moved from 181.0 49.7 to 157.4 34.3 um, the centre of 16 sinks
   [INFO FLW-0944] 1 cells added, 2 moved, 6 nets routed again

Detailed routing of the change did not stay local. Its first pass went over the whole block and left 1,107 violations, the second 986, and the run was stopped in its third pass, 52 minutes after the change started, to free the machine for CI, so the change has no result and no sign-off yet. The first two tries of the stage stopped before any edit, because the hold pin was named in a form that did not match the database (the database escapes the brackets of register names).

First run: pin map
------------------

``make pin-def``'s script, run on the final database of 9612efe and compared with the committed DEF of release 1.1's pins, found 224 of the 487 ports moved within their spans, by up to 62 um (``apb_prdata[28]``). ``flow/pins.tcl`` keeps each interface on its edge and span but lets the placer order the pins, so a new run does not keep the pin map of the release before it. A chip routed to release 1.1's pins would need new routes, and the 1066 MHz grade's frozen check, which starts from release 1.1's pins, would fail against a grade built with these. A later run should place the pins from the committed pin map.

First run: views
----------------

``make views`` on the final database of 9612efe, into a folder of its own (``VIEWS_DIR=build/views_base``, with ``-o closing`` so that the closing change was not remade), wrote every view, and its read-back passed all 28 checks. The largest differences are the loaded clock-to-output arcs of ``fab_sync_ack``, with the model early by 3.2 ps at SS, 3.6 ps at TT and 4.0 ps at FF. The netlist holds 46,856 instances and 487 ports.

First run: planted faults and own checks
----------------------------------------

Sign-off's fault check passed all 10 faults run outside a release, the new ``utilization_over`` among them. On a placed database of the same flow, ``tests/cases/raise_utilization.tcl`` added 3,738 buffers and ``make check-floorplan`` failed with ``FAIL utilization 60.0% is not within 6 points of 52%``. On the final database the check passed with 55.9%. xcheck, scan_shift (8 chains, 7,188 flops), vt_share (11.8% SLVT) and sensor_ir (0.823%) passed.

Second run
----------

The first run's misses and its pin map each had a cause in the flow, and the second run mends all three at commit 3aebef9, from an empty layout (only synthesis results were kept, and synthesis ran again because ``flow/config.mk`` changed):

- Pins: ``flow/pins.tcl`` places and fixes every signal pin from the committed pin map at the floorplan, as ``FOOTPRINT_TCL``. The flow's own pin placement then found no pin to place (``Number of I/O 0``). On a bad map it fails: with a pin left out of the map it stopped with ``FLW-0948 port apb_paddr[0] is not in the pin map``, and with an entry it could not read with ``FLW-0947 read 22 of the map's 487 signal pins``.
- ``scripts/check_floorplan.tcl`` compares every signal pin of a database with the map. On the final database of 9612efe it failed with ``FAIL 224 ports differ from the pin map, up to 62.208 um``, and with a map line it could not read with ``FAIL pin map: line 2305 ... is not read``. On the floorplan, placement and final databases of the second run it passed with 487 ports.
- Clock slew: after the tree is built, each leaf buffer with two sinks or more that stands more than 10 um from the centre of its sinks is moved there before repair and legalization (``flow/cts_post.tcl``). In the second run this moved 96 leaf buffers.
- Hold: global routing repairs hold with 15 ps of margin in place of 10 (``flow/grt_pre.tcl``), because detailed routing took 10.5 ps from the ``scan_in[0]`` path that global routing had left at 10 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second run
     - First run
     - Time
   * - synthesis
     - 38,855 cells
     - 38,855 cells
     - 1 min
   * - placement
     - -18.0 ps with ideal clocks; 21 spare clusters, every logic cell within 21.1 um of one; 52.9% utilization; 487 pins where the map puts them
     - -12.5 ps
     - 6 min
   * - clock tree and repair
     - 96 leaf buffers moved; setup +20.2 ps, hold +1.9 ps; 4,526 hold buffers
     - setup +20.4 ps, hold +6.4 ps; 4,921 hold buffers
     - 8 min
   * - global route and repair
     - no overflow; setup +17.4 ps, hold +12.5 ps at the 15 ps margin
     - setup -0.25 ps; hold repaired to the 10 ps margin
     - 16 min
   * - detailed route
     - 21,314 violations after the first pass, then 3,493, 3,037, 107, 7 and 0
     - 20,004, then 3,480, 2,748, 115, 2 and 0
     - 1 h 53 min
   * - final repair and report
     - 37 setup and 0 hold endpoints under target in the first round, 87 threshold swaps in four rounds, none for slew; setup +9.3 ps
     - 88 swaps; setup +5.2 ps
     - 5 min

The run from synthesis to GDS took 2 h 31 min at 8 threads (9,038 s in the flow's own total). The final database holds 6,650 hold buffers against 5,293 in the first run, so the 15 ps margin cost about 1,360 buffers, and the block has 48,210 cells without fill, tap and decap against 46,838. Routed utilization is 56.3% against 55.9%.

After the floorplan of this run had been written, a check that had never fired was taken out of ``flow/pins.tcl`` (a comparison of each placed pin with the map, which ``scripts/check_floorplan.tcl`` now makes). When ``make signoff`` was then started, the stage key of the floorplan had changed, and the flow wrote the floorplan and the first placement steps again before it was stopped. The rewritten databases, ``2_1_floorplan`` to ``3_2_place_iop``, have the same SHA-1 as those of the run (``3934b25de3de``, ``b7d46268ad82``, ``0e5c3a800a2b``, then ``17d7718bb497`` for the PDN, floorplan, and both pin steps). Their dates were set back to before ``3_3_place_gp``, so that the later stages of the run were kept. The log of ``3_3_place_gp`` is the stopped rewrite's, and the placement figures above come from the placement report. After the sign-off and the release run, the comment above ``FOOTPRINT_TCL`` in ``flow/config.mk`` was corrected (it said that the flow's pin placement is left out; it runs and finds no pin to place). No setting changed, but the synthesis key covers that file, so a build folder of this run would redo every stage from synthesis.

Second run: sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit db38db1, on the final database of the second run, passed every check::

   PASS  slack        39 of 39 items passed, 123 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  drc          3 of 3 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  faults       10 of 10 items passed, 100 s
   SIGNOFF PASS martos_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS is +9.3 ps (``u_ls1_port.lookup_ea[28]`` to ``u_ls1_port.rsp_rpn[9]``, a data micro-TLB hit path), hold +15.7 ps at SS, +12.1 ps at TT and +4.7 ps at FF, all three on ``fab_addr[30]`` into ``u_invalidate.fab_addr_held[30]``. The clock pin slew at TT is 34.7 ps against 60 ps, the widest spread of ``clk`` arrivals 58.7 ps, and the worst port register 35.2 ps from the mean at SS against 53.6 ps. The drop is 0.871% on VDD and 0.850% on VSS. The own checks passed on the same database: xcheck on the final netlist (902 cycles), scan_shift (8 chains, 7,188 flops), vt_share (11.1% SLVT, 5,332 of 48,210 cells), ``make check-floorplan`` (utilization 56.3%, 487 ports where the pin map puts them) and sensor_ir (0.823% on VSS). No change was made to the routed database, so ``make closing`` and ``flow/eco_closing.tcl`` left the build; they run from the Makefile of 98afe2f.

Second run: views and release run
---------------------------------

``make views`` on the same database wrote every view, and its read-back passed all 28 checks. The largest differences are loaded clock-to-output arcs with the model early, by 1.85 ps at SS (``fab_sync_ack``), 1.86 ps at TT and 2.16 ps at FF (``apb_prdata[31]``). The netlist holds 48,228 instances and 487 ports. ``scripts/port_slack`` on the same database gave the figures by interface and at the sensor in "Timing and IR summary".

``make release`` (``signoff run --release`` with the release bars, on the same database and these views, into build/signoff/release) at the same commit passed::

   PASS  faults       12 of 12 items passed, 406 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS martos_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its fault check ran the two faults that are planted only at a release as well as the ten of every run, and its record check compared 22 figures with runs/signoff.csv as written by the sign-off above.

The layout picture (runs/release_1_2_block.png) and the spare cluster map (runs/release_1_2_spares.png) were drawn from the final database of the second run by ``flow/eco_pictures.tcl``.

What was not run
----------------

The first run's closing change was not carried through routing, finishing and sign-off, and it is not needed by the second run. No third run from an empty build folder was made, so the exact repetition of the second run at 8 threads was not seen. The figures by interface and at the sensor in "Timing and IR summary" come from ``scripts/port_slack``, not from sign-off. The drop maps runs/ir_vdd.png and runs/ir_vss.png were not drawn again for release 1.2. The 1066 MHz grade was placed with the new pin script in CI's layout check only, and was not routed again.
