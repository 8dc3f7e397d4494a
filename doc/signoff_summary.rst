Timing and IR summary
=====================

Every figure below is release 1.2's, the second new run of the flow from the RTL of release 1.2, with the pins of release 1.1's pin map (runs/release_1_2.rst, Second run). The figures come from ``make signoff SIGNOFF_FLAGS=--record`` at commit db38db1 on the final database of that run, whose verdict was SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, record), and the project's own checks (xcheck, scan_shift, vt_share, check-floorplan, sensor_ir) passed on the same database. The figures by interface and at the sensor come from ``scripts/port_slack`` on that database with sign-off's libraries, parasitics and constraints. Release 1.1's figures, where they are compared below, come from its own recorded sign-off. "Martos-TLB integration notes", Not checked, lists what the checks leave out. Timing is sign-off's own, with parasitics extracted from the routed database, 5% OCV, 32 ps of setup and 8 ps of hold uncertainty. Paths that touch an SRAM use the kit's typical-only SRAM views with a 10% derate and are estimates. The drop and the power use the SRAMs' Liberty power plus the specified macro power and are estimates as well.

Setup and hold
--------------

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +9.3
     - ``u_ls1_port.lookup_ea[28]`` to ``u_ls1_port.rsp_rpn[9]``
     - +15.7
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``
   * - func, TT
     - +220.2
     - ``fab_valid`` to ``u_invalidate.u_fabric_gate.u_icg`` (ENA)
     - +12.1
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``
   * - func, FF
     - +295.7
     - ``fab_valid`` to ``u_invalidate.u_fabric_gate.u_icg`` (ENA)
     - +4.7
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``
   * - shift, SS
     - +105.7
     - ``u_apb.hold_index[2]`` to ``u_dmicro.entry_valid[1]``
     - +15.7
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``
   * - shift, TT
     - +375.1
     - ``u_apb.hold_index[2]`` to ``u_dmicro.entry_valid[4]``
     - +12.1
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``
   * - shift, FF
     - +523.3
     - ``u_apb.hold_index[2]`` to ``u_dmicro.entry_valid[4]``
     - +4.7
     - ``fab_addr[30]`` to ``u_invalidate.fab_addr_held[30]``

Output setup from the block's registers to its ports has +190.2 ps or more at SS (``u_core_reset_sync.second_stage`` to ``fab_ready``), and recovery of the reset synchronizers 297.1 ps. The worst setup path at SS is a data micro-TLB hit path of ``ls1``, as in earlier releases. The flow's final step swapped the threshold flavour of 87 cells on the routed database in four rounds of timing repair, and left no setup endpoint under its +5 ps target and no hold endpoint under its +3 ps target. No change was made to the routed database after the flow.

Ports
-----

Each budget is counted from the mean clock arrival at the port registers. The slack below is what remains inside the block after the budget outside it, in functional mode.

.. list-table:: Worst slack at each interface (ps)
   :header-rows: 1

   * - Interface
     - Budget outside
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``if_*``, ``ls0_*``, ``ls1_*``
     - 375 ps
     - +49.8
     - +47.6
     - +14.5
   * - ``cmd_*``, ``exc_*``
     - 480 ps
     - +204.0
     - +73.0
     - +23.4
   * - ``fab_*``
     - 535 ps
     - +81.8
     - +15.7
     - +4.7
   * - ``apb_*``, ``sensor_alarm``
     - 5 ns
     - +4311.1
     - +45.9
     - +11.9

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival of ``clk`` at its port registers
     - 365.7 ps
     - 274.5 ps
     - 223.7 ps
   * - worst port register from that mean (limit 53.6 ps)
     - 35.2 ps
     - 30.3 ps
     - 28.1 ps
   * - mean arrival of ``pclk`` at its port registers
     - 176.9 ps
     - 136.3 ps
     - 114.0 ps

The clock tree was built anew in this run, with every leaf buffer of two sinks or more that stood over 10 um from the centre of its sinks moved there before repair (96 buffers). The widest spread of ``clk`` arrivals over all registers is 58.7 ps, and the worst clock pin slew at TT is 34.7 ps against the limit of 60 ps (``u_arbiter.refill_rpn[64]``). The 42 spare flops have their clock pins tied low and are not on the tree. The worst port register is ``u_ls1_port.rsp_rpn[21]``. Each SRAM clock pin has a buffer of its own, which clocks the SRAMs later than the registers around them. The set-associative and variable-size read paths close with that delay in the setup figures above.

Sensor interface
----------------

The sensor's ``start`` and ``trim`` inputs carry their 150 ps setup and 30 ps hold as Liberty constraints, and its codes are valid 400 ps after the ``pclk`` edge.

.. list-table:: Slack at the sensor (ps)
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup into ``start`` and ``trim``
     - +9649.7
     - +9731.5
   * - hold into ``start`` and ``trim``
     - +59.6
     - +12.8
   * - codes into the APB registers, setup
     - +9067.7
     - +9304.7

Static drop
-----------

The drop is taken at the workload's power (74.1 mW at TT, 68.8 mW of it in the macros as sign-off loads them) with the bump model of doc/floorplan.rst, Supply bumps and static drop. Power and drop are within 0.1 mW and 0.001 points of release 1.1's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Limit
   * - VDD
     - 0.871% (6.09 mV)
     - bank 1, way 1, lower SRAM row
     - 2%
   * - VSS
     - 0.850% (5.95 mV)
     - bank 1, way 0, lower SRAM row
     - 2%
   * - sensor pins
     - 0.823% on VSS (5.76 mV), 0.659% on VDD (4.61 mV)
     - ``u_sensor``
     - 1%

.. image:: ../runs/ir_vdd.png

.. image:: ../runs/ir_vss.png

The maps show the drop of release 1.1 at every cell and macro pin, from blue (none) to red (14 mV, the 2% limit), and have not been drawn again for release 1.2. Grey has no pin. The drop at the sensor pins is read by ``scripts/sensor_ir`` from sign-off's voltage file.

Power, size and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the workload, TT
     - 74.1 mW (internal 46.1, switching 1.8, leakage 4.4, clock 2.9)
   * - cells without fill, tap and decap
     - 48,210 (504 spare cells and 63 tie cells among them), with 7,194 clocked registers
   * - cells synthesized from the RTL of release 1.2
     - 38,837
   * - SLVT share
     - 11.1% (5,332 of 48,210 cells), limit 35%
   * - standard cell area
     - 7,003 um2
   * - utilization of the core
     - 56.3%
   * - die
     - 308.605 by 80.391 um, 24,809 um2 (goal at most 24,810)
   * - signal wire
     - 467,000 um, 572,403 vias, no wire above M7
