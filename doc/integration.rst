Integration notes
=================

Martos-TLB is delivered as one hard block, ``martos_tlb``, for each of the eight cores of the chip. This note collects what chip integration needs beyond the port list in doc/interface.rst and the floorplan in doc/floorplan.rst. Its figures and views are release 1.2's, a new run of the flow at commit 3aebef9. They come from ``make signoff SIGNOFF_FLAGS=--record`` at commit db38db1, which gave SIGNOFF PASS with 29 checks passed, and ``make views`` wrote the views from the same final database. Not checked below lists what the sign-off and the project's own checks leave out.

Release 1.2
-----------

Release 1.2 changes one rule of the APB register map. The parity inject of CONFIG (bits [2:1]) is taken and cleared at the ``clk`` edge that decodes an entry write, so CONFIG no longer shows an inject as pending once the write that takes it has been decoded. Software sees the difference only when it writes an inject while an entry write waits, for example behind an invalidation. That inject is now kept for the next entry write ("Martos-TLB interface", APB slave).

A CONFIG write that sets the parity check enable (bit 0) from 0 to 1 purges both micro-TLBs at the ``clk`` edge that writes CONFIG, as a PID write does. Translations held in a micro-TLB are not checked for parity, so after such a write every translation that the block answers comes from a lookup that checked parity. A lookup in flight at that edge is answered, but its translation is not kept, and the purge restarts a sync's wait for the requests then held. A CONFIG write that keeps or clears the enable purges nothing. Software that turns checking on in traffic sees one second-level lookup for each page it uses next, at the latency of a micro-TLB miss.

Release 1.2 is a new layout. Placement, clock tree and routing were made anew from the RTL, so the timing figures and the views are new, and views of release 1.1 should be replaced as a set. The pins are release 1.1's: the flow places every signal pin where the committed pin map of release 1.1 puts it, on the same layer and with the same shape, and the project's floorplan check compares all 487 ports of the final database with that map. A chip routed to release 1.1's pins needs no new routes to them. The block carries 504 spare cells in 21 clusters for later metal-only fixes ("Martos-TLB floorplan, power grid and scan", Spare cells), with 63 tie cells. Their inputs are tied low and their outputs are open, and they appear in the netlist and the GDS under names that begin with ``spare_``. The 42 spare flops have their clock pins tied low and are on no scan chain, so a chip-level clock or scan check finds 42 flops without a clock, which it should accept by that name.

Placement in the chip
---------------------

The block is a strip of about 4:1 (304.2 by 75.9 um of core, with a 2.16 um margin on every side) between the core's load-store unit on the north edge and its bus interface on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - north
     - ``if_*`` west of centre, ``ls0_*`` and ``ls1_*`` at the centre, ``cmd_*`` and ``exc_*`` east of it
     - M5
   * - south
     - ``fab_*`` west of the sensor, ``apb_*`` and ``sensor_alarm`` east of it
     - M5
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - M4
   * - east
     - ``pclk``, ``presetn``, ``scan_out[7:0]``
     - M4

The thermal and droop sensor is placed by the block at the middle of its south edge, beside the SRAM banks, as the chip's thermal plan requires. The block routes signals on M1 to M7 and uses M8 and M9 only for its supply mesh. The chip may route over the block on layers above M9 only.

Timing
------

Each interface is budgeted from the mean clock arrival at the block's port registers. The block's side of every path is closed against these external delays, so the chip must meet them on its side.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay outside the block
   * - ``if_*``, ``ls0_*``, ``ls1_*``
     - ``clk``
     - 375 ps
   * - ``cmd_*``, ``exc_*``
     - ``clk``
     - 480 ps
   * - ``fab_*``
     - ``clk``
     - 535 ps
   * - ``apb_*``, ``sensor_alarm``
     - ``pclk``
     - 5 ns

The block's budgets refer to the mean clock arrival at its port registers, so the chip balances its clock at the block's ``clk`` port against that arrival: 365.7 ps at SS, 274.5 ps at TT and 223.7 ps at FF after the port, and 176.9, 136.3 and 114.0 ps for ``pclk`` (doc/signoff_summary.rst, Clock tree). ``clk`` runs at 933 MHz (1071.8 ps) and ``pclk`` at 100 MHz, asynchronous to it. Every port is registered inside the block, and no combinational path runs from an input to an output. ``rst_n`` and ``presetn`` are asynchronous and are synchronized inside the block. The block's timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and the uncertainties of the specification (32 ps setup, 8 ps hold). Timing that involves an SRAM rests on the kit's typical-only SRAM views and is an estimate.

Resets and modes
----------------

Each clock domain has its own reset, and either may be asserted alone. doc/interface.rst, Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core side is reset and every ready output falls in the cycle in which ``rst_n`` asserts. After release through the two-flop synchronizer, the block walks the set-associative array for 128 cycles and writes the boot entry, and the ready outputs rise at the 133rd ``clk`` edge after ``rst_n`` rises, as the testbench counts. The SRAM contents survive. The APB side keeps running, and a core-side access that meets the reset ends with ``apb_pslverr`` or completes, by the rules of "Martos-TLB interface", Resets.
   * - ``presetn`` alone
     - The APB side is reset, ``apb_pready`` and ``sensor_alarm`` stay low, and the sensor is idle. The core side keeps translating. The APB side leaves reset at the second ``pclk`` edge after ``presetn`` rises.

``test_mode`` and ``scan_en`` are low in functional mode. For scan shift, the tester raises ``test_mode`` and ``scan_en`` with both resets held inactive, and runs both clocks at 100 MHz. ``test_mode`` makes the reset synchronizers pass the raw reset ports, so a reset asserted during test reaches the flip-flops at once. ``scan_en`` is also the test enable of every clock gate, so every gated register shifts. ``scan_out`` is held low while ``test_mode`` is low. Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode (``scan_en`` is 0 in ``func`` and 1 in ``shift``), and neither is timed inside the block. In full scan ``scan_en`` changes at every capture, and the delay from ``scan_en`` to the scan flip-flops and clock gates is not bounded by the block's sign-off.

.. list-table:: Scan chains (placement of the current floorplan, ``scan_chains.rpt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - From, to
   * - 0 to 6
     - ``clk``
     - 1,012 or 1,013
     - ``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge
   * - 7
     - ``pclk``
     - 101
     - ``scan_in[7]`` to ``scan_out[7]``

SDFH has only an inverted output, so every chain inverts at each flip-flop: a chain of an even length returns its input, and one of an odd length its complement. The reset synchronizers' own flip-flops have an asynchronous clear and are on no chain.

Sensor
------

The thermal and droop sensor stands at the middle of the south edge, its lower edge on the core edge, between the two SRAM banks. It keeps 3 um of every side free of standard cells, and it blocks M1 to M5 over its 10 by 8 um. Its supply pins are on M5 and are joined by the block's grid, and it runs on ``pclk``. The chip needs no routing to it, but its bump plan must keep the pads beside it (see Power).

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V nominal, whose pins are the M9 straps of its mesh: 2 um wide, one VDD and one VSS strap in every 6 um, running north to south over the whole block. The block's drop figures assume the chip's bumps as 16 um pads on these straps, at 25 um steps in two rows 10 and 55 um above the south die edge, with VDD and VSS alternating along each row and the rows swapped, so that each rail has a pad every 50 um. The sensor lies midway between a VSS pad 12.5 um west of its centre and a VDD pad 12.5 um east of it. doc/floorplan.rst, Supply bumps and static drop, lists every pad centre. A bump plan with fewer pads per rail over the block, or pads farther from the sensor, raises the block's own drop.

The limit of 2% per rail covers the whole path from the bumps to the cells. The block's own drop at these bumps is given in doc/signoff_summary.rst, and the chip may spend the rest of the 2% (and of the 1% at the sensor's pins) above the bumps, in the package and its own grid, since the two drops add.

Views
-----

``make views`` writes the hand-off views of the final database into ``build/views`` and then reads every one of them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``martos_tlb.gds``
     - the layout, as streamed by the flow
   * - ``martos_tlb.lef``
     - abstract of the block, with every layer that it uses blocked over its area
   * - ``martos_tlb.v``
     - gate netlist without fill, tap and decap cells
   * - ``martos_tlb_ss.spef``, ``martos_tlb_tt.spef``, ``martos_tlb_ff.spef``
     - parasitics extracted from the routed database with the platform's RC rules
   * - ``martos_tlb_func.sdc``, ``martos_tlb_shift.sdc``
     - the functional and scan shift constraints as read after the clock tree
   * - ``martos_tlb_ss.lib``, ``martos_tlb_tt.lib``, ``martos_tlb_ff.lib``
     - timing models of the functional mode at SS, TT and FF
   * - ``thermal_droop_sensor.lef``, ``thermal_droop_sensor_ss.lib``, ``thermal_droop_sensor_tt.lib``, ``thermal_droop_sensor_ff.lib``, ``thermal_droop_sensor.sv``
     - the sensor's abstract, timing models and stub, as the block was built with them (from ``views/`` and ``models/``)
   * - ``readback.txt``
     - the record of the read-back

The platform's extraction rules hold a single RC set, so the three SPEF files carry the same extraction under the name of each corner.

Each timing model is written in a session that has only its own corner loaded, because with several corners loaded the fast model would take its clock-to-output delays from the slow corner. The inputs are left undriven and the outputs unloaded while the models are written. A driving cell would add its delay on the clock port to every arc. OpenSTA sets the SDC's output load aside while it measures clock to output, but keeps the parasitics that it reduced with that load, and the table then adds the load again, so it would be counted twice. The models are nominal for their corner: they carry neither the 5% OCV derate nor the clock uncertainty, which the chip applies itself. The arcs include the block's clock insertion delay (309 to 471 ps at SS in the model of release 1.2), and each output has one clock-to-output table, the late one, so hold at a receiver outside the block is judged pessimistically. A clock-to-output table applies the external load at the output driver, without the resistance of the wire from the driver to the pin, so on the longest port wires it is a few picoseconds early against flat timing. When a model is read as a cell with an ideal clock, OpenSTA also subtracts the model's minimum clock tree delay from the setup requirement, which makes setup into the block about that much too strict. The SDCs' port budgets refer to a register clock pin inside the block, so they are meant to be read with this netlist.

Read-back
~~~~~~~~~

``make views-readback`` repeats the read-back on its own. Every check runs, each result is written to ``readback.txt`` as a line that begins with ``pass`` or ``FAIL``, and any failure, or a view that cannot be read, fails the target. Intermediate files (the design figures, the netlist that instantiates the model, the flat arcs) are kept in ``build/views/readback``.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Check
   * - ``martos_tlb.lef``
     - OpenROAD, beside the final database
     - the outline equals the die; there is one pin of the same direction for every signal port and no other; every pin lies on its edge and layer of the pin plan in doc/floorplan.rst (north and south on M5, west and east on M4); obstructions cover the whole outline on each of M1 to M7; VDD and VSS have shapes on M8 and M9 only
   * - ``martos_tlb.gds``
     - KLayout
     - ``martos_tlb`` is the only top cell, and its bounding box equals the die
   * - ``martos_tlb_<corner>.spef``, ``martos_tlb_func.sdc``
     - OpenROAD, with the final database and the corner's libraries
     - both are read to time the flat design at each corner, as below
   * - ``martos_tlb_<corner>.lib``
     - OpenSTA, as the one cell of a netlist with the block's ports
     - the cell links to every port; setup, hold or clock-to-output arcs exist on exactly the ports that the flat design times; selected arcs agree with the flat timing
   * - ``thermal_droop_sensor_<corner>.lib``
     - OpenSTA
     - the library holds ``thermal_droop_sensor``
   * - ``martos_tlb.v``
     - OpenSTA, with the SS libraries
     - the netlist links, every instance is a library cell, and the instance and port counts equal those of the database without fill, tap and decap cells
   * - ``martos_tlb_shift.sdc``
     - OpenSTA, on the netlist
     - the constraints read and define ``clk`` and ``pclk``

The flat design is timed as the models are written, with its inputs undriven and without derates. The setup arc of an input is its largest data delay less the capture clock latency plus the setup time over the registers that it reaches, and its hold arc the largest latency less the data delay plus the hold time. The clock-to-output arc of an output is its latest arrival after the launching edge. Setup and hold are compared, for rise and fall, on ``if_req_ea[31]``, ``ls1_req_valid``, ``cmd_data[0]``, ``fab_addr[31]`` and ``apb_pwdata[0]``, and clock to output on ``if_rsp_rpn[23]``, ``ls0_req_ready``, ``cmd_rsp_data[31]``, ``fab_sync_ack`` and ``apb_prdata[31]``, both unloaded and at the SDC's load.

.. list-table::
   :header-rows: 1

   * - Arc
     - Tolerance
     - Reason
   * - setup, hold, unloaded clock to output
     - 0.5 ps
     - the model stores the same sums of delays, so only rounding separates them
   * - clock to output at the SDC's load
     - 5 ps
     - the model adds the load at the output driver, without the port wire's resistance that the flat design sees between driver and load

On the final database of release 1.2, ``make views`` wrote every view and its read-back passed all 28 checks, with the 40 compared arcs of each corner in agreement. The largest difference at each corner is a clock-to-output arc at the SDC's output load, with the model early, which differs from the flat timing by 1.85 ps at SS (``fab_sync_ack``), 1.86 ps at TT and 2.16 ps at FF (``apb_prdata[31]``). The netlist holds 48,228 instances (18 of them macros, and 567 of them the spare and tie cells) and 487 ports, as the database does. The sensor's own views are kept in ``views/`` and ``models/``.

Not checked
-----------

The block's timing was not checked flat with the chip, and its timing models were not read at a chip level. The kit has no antenna rules and no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins but extracted no devices. The SRAMs have typical-only timing views, and they and the sensor are black boxes in the layout checks. The DRC deck ran on 56 of the die's 279 windows, and 51,836 markers in 19 rules that stock blocks also break were not judged. Equivalence was proved with ``scan_en`` and ``test_mode`` low and without the scan outputs, which the scan shift simulation exercises instead, and against the RTL 3 of 23,992 compare points rest on 20,000 random cycles rather than a proof. Clock-domain crossings were searched in functional mode only and for their structure, and Gray coding, pulse widths and data stability are left to the testbench. The power comes from activity without cell delays, so glitch power is left out. Current density and dynamic drop were not analysed; the static drop assumes the bump plan above with ideal supplies at the pads. The recorded sign-off compared the locked limits.
