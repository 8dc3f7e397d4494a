Martos-TLB floorplan, power grid and scan
=========================================

Martos-TLB is placed as one flat block in ASAP7 by OpenROAD-flow-scripts, driven from the project Makefile with the design settings in ``flow/config.mk`` and hook scripts in ``flow/``. The hooks find every macro, port and flip-flop by query (master name, port name, bank and way in the instance name), so a renamed instance or a changed cell count moves the layout with it.

Floorplan
---------

The core was sized from the synthesized area at 52% utilization, counting standard cells and macros over the core area, with an aspect of 4:1. The figures below are from the synthesis of the full RTL with ``DATA_UTLB_ENTRIES`` at 24. At RTL freeze this outline was fixed: ``flow/config.mk`` gives the die and core as coordinates (``DIE_AREA``, ``CORE_AREA``), the die area of 24,809 um2 is a goal of the specification (at most 24,810 um2), and the outline no longer follows synthesis. Utilization rises above 52% as repair and the clock tree add cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized (38,955 cells, 7,190 flip-flops)
     - 5,586
   * - the same after the scan swap
     - 6,110
   * - sixteen ``fakeram7_128x64`` (16.72 by 21.6 um)
     - 5,778
   * - one ``fakeram_32x46`` (6.08 by 11.2 um)
     - 68
   * - ``thermal_droop_sensor`` (10 by 8 um)
     - 80
   * - total
     - 12,037
   * - core at 52%
     - 23,082

At 4:1 the core is then 304.2 by 75.9 um. A margin of 2.16 um separates core and die on every side. It is a whole number of rows (8 of 0.27 um) and of M4 tracks (45 of 0.048 um), so a macro whose lower edge is flush with the core has its M4 pins on track. Macro rows stack on the same 2.16 um pitch.

Macros
------

Each bank is folded into two rows of four ways, since one row of sixteen SRAMs with their channels would be about 330 um long. Every SRAM has all its signal pins on its west edge on M4, so the ways pair off: an MY copy (pins east) and an R0 copy (pins west) face each other across an 8 um pin channel, and each pair stands back to back with the next. A bank row is then 4 x 16.72 + 2 x 8 = 82.88 um wide and the two rows with the step between them are 45.36 um tall. Ways 0 to 3 form the lower row, flush with the south edge of the core, and ways 4 to 7 stand one 2.16 um step above them. The step is needed because the lowest M4 pin of an SRAM lies 48 nm above its lower edge. With the rows abutted, that pin stands 48 nm from the M4 blockage of the way below it, where the kit asks for 72 nm beside wide metal, and the router could not clear the eight such pins (one in each column).

The sensor is placed at the middle of the south edge. Its 3 um keep-out is a hard placement blockage, and the rows under it are cut before the taps are inserted. The banks stand 20 um apart, which is the sensor (10 um), its keep-out on both sides (6 um) and the 2 um row halo of each bank. Bank 0 is west of the sensor and bank 1 east, so the farthest way edge is 92.9 um from the centre. The 32x46 SRAM is centred above the sensor on the first macro row above the keep-out, 12.96 um over the core edge.

.. list-table:: Macro positions (core coordinates, um)
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
   * - sensor
     - centre - 5
     - 0
     - R0
   * - ``fakeram_32x46``
     - centre - 3.04
     - 12.96
     - R0
   * - bank 0 ways 0 and 4, 1 and 5, 2 and 6, 3 and 7
     - centre - 92.88, - 68.16, - 51.44, - 26.72
     - 0 and 23.76
     - MY, R0, MY, R0
   * - bank 1 ways 0 and 4, 1 and 5, 2 and 6, 3 and 7
     - centre + 10, + 34.72, + 51.44, + 76.16
     - 0 and 23.76
     - MY, R0, MY, R0

Row pieces narrower than 5.4 um are dropped, because their rails could miss every M5 strap. This empties the 8 um pin channels, which keep only 4 um of rows between the 2 um macro halos, and leaves them to the SRAM pin escapes. The logic is left to the timing-driven placer. It fills the band above the upper rows, the column between the banks above the 32x46 SRAM and the two ends of the strip (59 um each), while the south corners at both ends stay partly empty at the placement density of 0.62. A trial global route of the placed design showed no overflow, so the channel mouths get no soft blockage.

Pins
----

Pins of the north and south edges are on M5 and those of the short edges on M4. Each interface keeps to a span of its edge, as the table below gives. Every signal pin stands where the block's committed pin map puts it (``signoff/martos_tlb_933_pins.def``, written by ``make pin-def`` from release 1.1's final database): ``flow/pins.tcl`` places and fixes each pin from the map at the floorplan, and fails on a port that the map lacks, a map pin that the design lacks or an entry that it cannot read. The flow's own pin placement then has nothing to place, so a new run keeps the pins of the release before it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (fraction of the die width)
   * - north
     - ``if_*``
     - 0.30 to 0.44
   * - north
     - ``ls0_*``, ``ls1_*``
     - 0.44 to 0.50, 0.50 to 0.56
   * - north
     - ``cmd_*``, ``exc_*``
     - 0.56 to 0.72
   * - south
     - ``fab_*``
     - 0.28 to 0.47
   * - south
     - ``apb_*``, ``sensor_alarm``
     - 0.53 to 0.74
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - whole edge
   * - east
     - ``pclk``, ``presetn``, ``scan_out[7:0]``
     - whole edge

Power grid
----------

The grid carries VDD and VSS only. Signals route on M2 to M7, and M8 and M9 carry power alone. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps; 2.16 over each 128x64 SRAM and 1.08 over the 32x46
     - 0.12
     - 5.4
   * - M6
     - straps; 1.6 over the 32x46 and the sensor
     - 0.288
     - 5.4
   * - M7
     - straps joining M6 to the mesh; 2.4 over the sensor
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 2.0
     - 6.0
   * - M9
     - mesh and supply pins
     - 2.0
     - 6.0

Three macro grids join the macros to the core grid. Over each 128x64 SRAM the core M5 straps give way to M5 straps on a 2.16 um pitch that meet every M4 supply pin, and the core's M6 to M9 pass over the macro. The 32x46 is only 6.08 um wide, too narrow for more than one or two of the core's M6 and M7 straps, so its grid has M5 at 1.08 um and M6 straps of its own at 1.6 um, joined to the core's M7. Over the sensor, M6 straps on a 1.6 um pitch meet its M5 supply pins and M7 straps at 2.4 um join them to the core's M8. The sensor grid has no M8 of its own, because a macro grid's layer cuts the core's straps of that layer around the macro's halo, and the sensor's current would then reach the mesh only through M9. The M9 offset is taken from the sensor position so that an M9 pair is centred on it. Via arrays between M6 and M7 and between M8 and M9 are given a cut pitch of 0.078 and 0.114 um, because the stock arrays break the cut spacing of the kit's rules.

The grid is derived from the current it carries and a drop budget per layer. Sign-off draws each macro's Liberty power and adds the specification's macro power to it, so it loads each 128x64 SRAM with 3.84 mW (5.5 mA; the specification's 1.2 mW alone is 1.7 mA), the 32x46 with 3.14 mW (4.5 mA) and the sensor with 4.2 mW (6.0 mA). The logic draws about 5.2 mW (7.5 mA) in the workload run, so each rail carries about 106 mA, 88 mA of it into the two banks. The grid is sized for these figures, since they are what sign-off judges. The limit is 2% of 0.7 V (14 mV) per rail, and the budget aims at 1.7% (11.9 mV) to leave room for the final repair.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - Part of the path
     - Budget (mV)
     - Study (mV)
   * - bump pad to the M9 and M8 mesh over the worst SRAM
     - 5
     - 2.2 to 3.2
   * - M8 down through M7 and M6 to the macro grid's M5
     - 3
     - 1.7
   * - M5 to the SRAM's M4 pins
     - 3
     - 1.2
   * - worst SRAM pin
     - 11
     - 6.1

The study column comes from ``make ir-study`` on the previous placement with this grid, at the first pass's power (see :doc:`../runs/ir_grid`). Most of the drop lies in the lateral spread of each pad's current through the mesh. For a pad of half-width a feeding a sheet of resistance R over a distance b, the drop is about I R ln(b/a) / 2 pi. Each rail has 11 pads, about 9.6 mA each, and the farthest load of a pad is about 25 um away. With a strap of 1.6 um at a 21.6 um pitch per rail, as in the first pass, only one strap lay under each pad (a of about 0.8 um), and M9 had 7.4% of its width per rail (5.4 ohm per square at 0.401 ohm per square of metal), which gives about 21 mV, close to the 22 to 25 mV that the first pass lost on M9. For 5 mV at a of 8 um, R must be below about 2.9 ohm per square. M8 and M9 are therefore filled to a third per rail, with straps 2 um wide, the widest the deck allows, 1 um apart, as wide metal needs, so that each 16 um pad covers three straps of its rail and each layer has about 1.2 ohm per square per rail.

Scan
----

Scan is inserted by the flow. Before the floorplan is initialized, every plain flip-flop (DFFHQN, DFFLQN) is rebuilt as the SDFH or SDFL of the same drive, with SE on ``scan_en``, so the core is sized with the scan flops in it. The reset synchronizer flops have an asynchronous clear, have no scan twin and stay off the chains, and ``test_mode`` bypasses them. Synthesis never uses DFFHQx4, which has no scan twin. Every clock gate already takes ``scan_en`` on SE in the RTL.

The chains are stitched by location after global placement. Chains 0 to 6 take the flops clocked from ``clk``, split into seven bands of equal count from south to north. Chain 7 takes every flop clocked from ``pclk``. Each chain is walked from west to east in columns 5.4 um wide, alternately up and down, from ``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. A flop whose D input is driven by a flop of the other clock is a first synchronizer stage, and when the walk would end a chain on one, the last other flop of the chain is moved to the end. SDFH has only QN, so every chain inverts at each flop.

The last flop of each chain drives ``scan_out[n]`` through an AND2 whose other input is ``test_mode``, so every ``scan_out`` is low in functional mode, as the interface requires. The scan script inserts the gate and places it at the port, and detailed placement legalizes it. The chain checks follow a chain through this gate only when its B input is on ``test_mode``.

Clock tree
----------

Both clocks enter on the short edges (``clk`` on the west, ``pclk`` on the east), and the tree builder takes each from its port along the strip. Clock buffers are BUFx12 in LVT, with a buffer every 60 um on the trunk, and clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) because the platform's clock estimate has nearly three times the M5 resistance. The tree builder keeps the 129 clock gates of ``clk`` on a tree of their own, each with its gated flops below it, and the ungated flops on the register tree.

The 17 SRAM clock pins are taken off ``clk`` before the tree is built (``flow/cts_pre.tcl``). Left on, they would be put on the clock gates' tree and clocked well before the flops that read them. After the tree is built, each SRAM clock pin gets a BUFx12 of its own, placed 2.5 um from the pin in the pin channel and fed from the register tree leaf whose buffer is nearest (``flow/cts_post.tcl``), so an SRAM is clocked with the flops around it and its 25 fF pin does not slow a whole leaf. The buffer delays the SRAM clock: at global routing of the second pass the 32x46 was clocked 145 ps after the mean register arrival at SS, which its read path (269 ps of slack) could afford and its address setup needed, while its write-data hold kept only 10 ps, so that clock gets no further delay.

The tree builder does not balance the gated branches against the register tree. In the first run the gated flops were clocked up to about 150 ps before the register tree flops at the slow corner (see :doc:`../runs/global_route`), and this has still to be closed.

The tree step does not repair timing itself (``SKIP_CTS_REPAIR_TIMING``). Its hook marks the tree as built and reads the flow constraints again, so that the port delays are taken from the register nearest the mean clock arrival at every corner. Before that, each leaf buffer of the tree with two sinks or more that stands more than 10 um from the centre of its sinks is moved there, because a leaf buffer at one end of its sinks drives the far ones over a long wire: in one run a ``stage_clk`` leaf at the west end of its sinks and a ``pclk`` leaf 28 um from their centre broke the clock pin slew limit at TT (runs/release_1_2.rst). It then repairs setup and hold at the slow and the fast corner, with a hold margin of 10 ps over the 8 ps hold uncertainty, and legalizes the result. The SRAMs use their typical view at both corners, and the sensor its SS and FF views. Because the fakeram views are typical only, every figure that involves an SRAM pin is an estimate.

Sign-off holds ``scan_en`` constant in both modes, so after the tree the flow repairs only its hold. Its setup budget from the mean arrival cannot be met at the clock gates, whose clock pins are early in the tree, nor under the crossing bound at the ``pclk`` flops (see :doc:`../runs/cts_scan_enable`).

Routing and finishing
---------------------

Repair before routing aims 20 ps past zero for setup and 15% inside the slew and capacitance limits, because detailed routing cost the first pass 33 ps of setup and pushed scan-enable pins over the slew limit. Global routing uses M2 to M7 with the platform's layer adjustments, and repairs slew, capacitance and timing with global-route parasitics at both corners, with a hold margin of 15 ps (``flow/grt_pre.tcl``), since detailed routing took 10.5 ps from one input path that global routing had left at 10 ps. Detailed routing uses M1 to M7 for pin access and signals. M8 and M9 carry only the supply mesh. The kit has no antenna rules, so no antenna repair is run. Filler and decap cells fill every row before the GDS is written. The final report gets the M8 and M9 resistance of the extraction rules (8.4e-3 and 8.9e-3 ohm per square), because the platform leaves them at zero and the drop analysis then stops. The same hook then repairs the routed database by threshold-voltage swaps alone (``flow/final_eco.tcl``): it extracts the routed nets, reads the SPEF at both corners and the functional constraints, and gives faster flavours to cells on setup paths under +5 ps, slower ones on hold paths under +3 ps, and faster ones to drivers of nets over the slew limit, each only where the other check keeps its margin. A flavour swap keeps the cell's layout, so no wire moves, and the final database, DEF and GDS are written after it.

Supply bumps and static drop
----------------------------

In the chip the block is fed through bumps on M9. They are modelled as 16 um pads at 25 um steps in two rows, 10 and 55 um above the die edge, with VDD and VSS alternating along each row and the two rows swapped, so that each rail has a pad every 50 um along a row and every bank lies under pads of both rails. The rows are placed so that the sensor lies midway between a VSS pad (12.5 um west of its centre) and a VDD pad (12.5 um east) of the lower row. Each pad feeds every M9 strap of its rail under it at points 3.5 um apart, because a single point per pad overstates the drop in the thin M9. ``make bump-sources`` (``flow/bumps.tcl``) prints these points from the floorplan's M9 straps for the sign-off configuration, and ``flow/ir_study.tcl`` feeds its own drop study from the same procedure.

.. list-table:: Pad centres (die coordinates, um)
   :header-rows: 1

   * - Row (y)
     - VDD (x)
     - VSS (x)
   * - 10
     - 16.97, 66.97, 116.97, 166.97, 216.97, 266.97
     - 41.97, 91.97, 141.97, 191.97, 241.97, 291.97
   * - 55
     - 41.97, 91.97, 141.97, 191.97, 241.97, 291.97
     - 16.97, 66.97, 116.97, 166.97, 216.97, 266.97

Sign-off computes the drop with the workload run of the testbench and the macro power of the specification. The drop at the sensor pins is read from sign-off's voltage files by ``scripts/sensor_ir``, against 1% of the supply.

Engineering change order
------------------------

Release 1.1 was made in the routed layout of release 1.0 by an engineering change order, and release 1.2 by a new run of the flow from its RTL. The scripts of release 1.1's change stay in the tree, outside the build, and run from the Makefile of commit 58129cd: ``make start`` rebuilds release 1.0 from its commit, ``make eco-probe`` and ``scripts/eco_points.py`` find the points of the change in that layout, ``flow/eco_change.tcl`` and ``flow/eco_fill.tcl`` place and route the change with every start cell locked, and ``make eco-report`` draws it. runs/release_1_1.rst records that change.

No tool computes a functional patch, so such a change is written in points of the start design. The start RTL is synthesized again with the points kept by name, and ``scripts/eco_points.py`` simulates that netlist and the layout's netlist with the same 16,384 random values on every register output, macro output and input (``scan_en`` and ``test_mode`` at 0). Every net whose signature equals a point's, or its complement, is a match, and the roots of the matches are taken. The match is only a search, and the proof is sign-off's equivalence check of the final netlist against the synthesis of the changed RTL. Each new gate is placed at the mean of its loads, and detailed placement legalizes only the new cells. The nets whose pins changed, and the signal nets of the start cells beside a new cell, are routed again, because the router has access points only for the pins of the nets that it is asked to route (DRT-1231).

Spare cells
-----------

The flow adds spare cells for later metal-only fixes after detailed placement (``flow/spares.tcl``, with the mix and the clusters of ``flow/eco_spares.tcl``), so that the clock tree, the repairs and the router see them. Every other cell is locked while the spares are legalized. The clusters start on a grid of 9 by 3 over the core, each moved onto the nearest logic cell and dropped if none lies within 12 um, and a further cluster goes to the logic cell farthest from any cluster until every logic cell lies within 24 um of one. In the second run of release 1.2 the grid alone gives 21 clusters and reaches every logic cell within 21.1 um. Each cluster holds the cells below, in LVT, named ``spare_NN_KIND_N`` (``spare_07_nand2_2``, for example).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - INVx1
     - 4
   * - BUFx2
     - 2
   * - NAND2x1, NOR2x1
     - 3 each
   * - AOI21x1, OAI21x1
     - 2 each
   * - AOI22x1, OAI22x1
     - 1 each
   * - AO22x1
     - 2
   * - SDFHx1
     - 2
   * - TIEHIx1, TIELOx1
     - 1 each

That is 24 spares a cluster and 504 in all, about 1.1% of the block's cells. The kit has no two-input multiplexer, so an AO22 with a spare inverter on its select makes one. Every input of a spare is tied low by one of the cluster's three tie cells (``spare_NN_tie_N``, 20 inputs each), and every output is left open. The spare flops' clock, data, scan-enable and scan-in pins are tied low as well, so they are off the clock tree and off the scan chains.

.. image:: ../runs/release_1_2_spares.png

The map shows the 21 clusters of spare cells of release 1.2 highlighted over the placement (``flow/eco_pictures.tcl``, from the final database of the second run in runs/release_1_2.rst).

A metal-only fix uses a spare of the nearest cluster. Its input pins are taken off the tie net and joined to the signals of the fix, its output is joined to the loads, and the nets touched are routed again. A spare flop gets its clock from the nearest leaf net of the clock tree of its domain, which adds one sink to that leaf, and the skew and hold of the new register must be judged at sign-off. Its SE pin goes to ``scan_en`` and its SI to the QN of the flop before it in a chain, with its own QN to the next flop's SI as well as to its loads. The project's scan checks (``scripts/scan_shift`` and ``make check-floorplan``) accept off the chains only a flop named as a spare whose D, SI, SE and CLK pins are all on tie-low nets and whose QN is open, so a spare flop in use that is left out of a chain fails them. A spare tie cell gives a new constant. The unused cells stay tied, and the spare cells that are used keep their names, so the next change record shows them.

Constraints
-----------

Times are in ps and capacitances in fF. The flow reads ``constraints/martos_tlb.sdc``, which leaves ``scan_en`` free so that shift paths get hold repair. Sign-off reads one file per mode.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Contents
   * - ``martos_tlb.sdc``
     - flow
     - clk at 1071.8 ps, pclk at 10 ns, port budgets, derates, crossings, resets
   * - ``func.sdc``
     - func
     - ``test_mode`` and ``scan_en`` held at 0, then ``martos_tlb.sdc``
   * - ``shift.sdc``
     - shift
     - both clocks at 10 ns, ``test_mode`` and ``scan_en`` held at 1, 5 ns on every port

Port delays count from the mean clock arrival (``at_mean_arrival``), with the specification's budgets: 375 ps on the translation ports, 480 ps on the instruction port and exceptions, 535 ps on the fabric port and 5 ns on APB and ``sensor_alarm``. Every input is driven by BUFx2_ASAP7_75t_R and every output loaded with 4 fF. Uncertainty is 32 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and late, and the SRAMs by 10%, since their views are typical only. In the flow SDC the scan inputs and outputs and ``scan_en`` are timed at half the period of their chain's clock, and ``test_mode`` gets no delay, since it changes only between modes.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` 1071.8 ps and ``set_false_path -hold`` from ``rst_n``
     - asynchronous reset, released through a synchronizer, reaching every synchronizer clear and every bypassed reset within a core cycle
   * - the same from ``presetn`` with 10 ns
     - as above on the APB side
   * - ``set_max_delay -ignore_clock_latency`` 1071.8 ps and ``set_false_path -hold`` between clk and pclk, each way
     - crossings pass through two-flop synchronizers or carry data held by a synchronized handshake, and the bound keeps the bits of one crossing within a core cycle
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - mode selection in ``func.sdc`` and ``shift.sdc``

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make synth``
     - Yosys through ORFS at the slow corner (``CORNER = WC``), slang front end, LVT, RVT and SLVT
   * - ``make floorplan``
     - scan swap, core, pins from the pin map, macros, taps and grid
   * - ``make place``
     - global placement, scan stitching, repair and detailed placement, spare cells, then ``flow/check_place.tcl``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the placed database and ``flow/config.mk``
   * - ``make model``
     - the Murphi models (``model/run.sh``)
   * - ``make cts``
     - clock tree, leaf buffers to the centre of their sinks, SRAM clock pins, constraints read again, setup and hold repair at both corners
   * - ``make route``
     - global route with repair, then detailed route
   * - ``make final``
     - fill, threshold-swap repair of the routed database (``flow/final_rc.tcl`` and ``flow/final_eco.tcl``), final report and GDS (``6_final.odb``, ``6_final.gds``, ``6_final.v``)
   * - ``make signoff``
     - ``signoff run`` on ``signoff/martos_tlb.toml``, then ``make own-checks-final``, on the database of ``make final``
   * - ``make own-checks-final``
     - ``scripts/xcheck`` on the final netlist, ``scripts/scan_shift``, ``scripts/vt_share`` and ``make check-floorplan`` on the final database, ``scripts/sensor_ir`` on the drop written by sign-off

Every run uses 8 threads and writes under ``build/flow``. The RTL, design.json, constraints and sensor views are mirrored into ``build/flow/source`` and a file is copied only when its content differs, so its date moves only with its content. Each stage also keeps a hash of its own scripts and settings (``flow/config.mk`` for synthesis, the floorplan hooks with ``flow/pins.tcl`` and the pin map for the floorplan, ``flow/cts.mk`` for the clock tree, ``flow/route.mk`` and ``flow/grt_pre.tcl`` for routing), and a stage whose hash changed loses its results, which the flow's own dates then carry into the later stages. Every stage writes its database, and a later run starts from the last one that is still valid.

``flow/check_place.tcl`` stops ``make place`` with an error when the placed design has any of the following:

- a name in the constraints that matches nothing, or a constraint that fails to read;
- an unconstrained endpoint, or a register pin with no clock;
- a macro that is not fixed, lies outside the core, overlaps another or is turned other than R0, MY, MX or R180, or a placement that fails ``check_placement``;
- a supply pin without a net, or a supply net that ``check_power_grid`` finds broken.

``scripts/check_floorplan.tcl`` holds the placed design and the flow settings to the floorplan and scan targets. A missing database, settings file or macro is a failure.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M7, ``MIN_ROUTING_LAYER`` is M1 or M2, no signal wire on M8 or M9, and M8 and M9 hold the supply mesh
   * - core
     - ``DIE_AREA`` and ``CORE_AREA`` fix the outline at the 52% outline of the RTL freeze, the die area is at most the goal of 24,810 um2, placed utilization is within 6 points of 52% (repair buffers, the clock tree, taps and spare cells add a few), and the aspect is within 0.2 of 4
   * - sensor
     - at the middle of the south edge within 1 um, no cell within 3 um, the 32x46 SRAM within 3 um above the keep-out
   * - macros
     - each bank row holds four ways flush with the south edge or 2.16 um above the lower row, turned MY, R0, MY, R0 from west to east, with 8 +/- 0.5 um channels between facing pins and abutting backs, bank 0 west and bank 1 east of the keep-out
   * - pins
     - every port on its interface's edge and span, on M2 to M7, and every signal pin on the layer, at the place and with the shape that the committed pin map gives (an unread line of the map is a failure)
   * - scan
     - eight chains from ``scan_in[n]`` to ``scan_out[n]`` through buffers only, chains 0 to 6 on clk and 7 on pclk, every scan flop on exactly one chain, and no chain ending on a first synchronizer stage
