Timing and IR summary
=====================

Every figure below is release 1.2's, a new run of the flow from the RTL of release 1.2, in which placement, clock tree and routing are all new. They come from ``make signoff SIGNOFF_FLAGS=--record`` at commit 9612efe on the final database of that run (runs/release_1_2.rst). Its verdict was SIGNOFF FAIL with 27 checks passed (not applicable: frozen, antenna, rebuilt, levels, record) and two failed: hold at FF in both modes (-3.8 ps on one endpoint) and the clock pin slew at TT (74.8 ps on 15 pins), both listed in signoff/pending. The project's own checks (xcheck, scan_shift, vt_share, check-floorplan, sensor_ir) passed on that database. Release 1.2 is therefore not signed off. Release 1.1's figures, where they are compared below, come from its own recorded sign-off. "Martos-TLB integration notes", Not checked, lists what the checks leave out. Timing is sign-off's own, with parasitics extracted from the routed database, 5% OCV, 32 ps of setup and 8 ps of hold uncertainty. Paths that touch an SRAM use the kit's typical-only SRAM views with a 10% derate and are estimates. The drop and the power use the SRAMs' Liberty power plus the specified macro power and are estimates as well.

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
     - +5.2
     - ``u_ls0_port.lookup_ea[15]`` to ``u_ls0_port.g_slot[4].data[4]``
     - +15.1
     - ``u_if_port.g_slot[1].data[33]`` to ``u_if_port.g_slot[3].data[16]`` (SI)
   * - func, TT
     - +208.2
     - ``fab_valid`` to ``u_invalidate.u_fabric_gate.u_icg`` (ENA)
     - +4.9
     - ``scan_in[0]`` to ``u_imicro.victim[5]`` (SI)
   * - func, FF
     - +288.1
     - ``fab_valid`` to ``u_invalidate.u_fabric_gate.u_icg`` (ENA)
     - -3.8
     - ``scan_in[0]`` to ``u_imicro.victim[5]`` (SI)
   * - shift, SS
     - +48.5
     - ``u_apb.hold_index[0]`` to ``u_dmicro.entry_valid[4]``
     - +15.1
     - ``u_if_port.g_slot[1].data[33]`` to ``u_if_port.g_slot[3].data[16]`` (SI)
   * - shift, TT
     - +370.8
     - ``u_apb.hold_index[0]`` to ``u_dmicro.entry_valid[4]``
     - +4.9
     - ``scan_in[0]`` to ``u_imicro.victim[5]`` (SI)
   * - shift, FF
     - +544.0
     - ``u_apb.hold_index[0]`` to ``u_ls1_port.fence_busy``
     - -3.8
     - ``scan_in[0]`` to ``u_imicro.victim[5]`` (SI)

Output setup from the block's registers to its ports has +119.7 ps or more at SS (``u_if_port.parity_exception`` to ``exc_parity``), and recovery of the reset synchronizers 608.7 ps. The flow's final step swapped the threshold flavour of 88 cells on the routed database, 87 of them in three rounds of timing repair and one a driver of a net over the slew limit, and it left one hold endpoint under its 3 ps target. That one endpoint is the hold miss at FF in the table above. The closing change of ``make closing`` (a hold buffer in front of it, and two clock leaf buffers moved to the centre of their sinks) has not yet been carried to a sign-off.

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
     - +98.0
     - +23.4
     - +7.8
   * - ``cmd_*``, ``exc_*``
     - 480 ps
     - +119.7
     - +51.9
     - +8.8
   * - ``fab_*``
     - 535 ps
     - +75.2
     - +31.1
     - +8.6
   * - ``apb_*``, ``sensor_alarm``
     - 5 ns
     - +4307.6
     - +34.3
     - +8.8

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival of ``clk`` at its port registers
     - 384.5 ps
     - 288.1 ps
     - 234.2 ps
   * - worst port register from that mean (limit 53.6 ps)
     - 37.8 ps
     - 31.2 ps
     - 28.1 ps
   * - mean arrival of ``pclk`` at its port registers
     - 179.4 ps
     - 138.6 ps
     - 116.3 ps

The clock tree was built anew in this run. The widest spread of ``clk`` arrivals over all registers is 69.1 ps, and the worst clock pin slew at TT is 74.8 ps against the limit of 60 ps, on 15 of 7,194 clock pins: 10 behind the ``stage_clk`` leaf buffer of ``u_variable_size``, which sits at the west end of its sinks, and 5 at up to 60.5 ps behind a ``pclk`` leaf buffer. The 42 spare flops have their clock pins tied low and are not on the tree. The worst port register is ``u_ls1_port.lookup_valid``. Each SRAM clock pin has a buffer of its own, which clocks the SRAMs later than the registers around them. The set-associative and variable-size read paths close with that delay in the setup figures above.

Sensor interface
----------------

The sensor's ``start`` and ``trim`` inputs carry their 150 ps setup and 30 ps hold as Liberty constraints, and its codes are valid 400 ps after the ``pclk`` edge.

.. list-table:: Slack at the sensor (ps)
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup into ``start`` and ``trim``
     - +9548.0
     - +9687.2
   * - hold into ``start`` and ``trim``
     - +51.2
     - +9.2
   * - codes into the APB registers, setup
     - +9054.9
     - +9298.3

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
     - 74.1 mW (internal 46.1, switching 1.8, leakage 4.4, clock 3.0)
   * - cells without fill, tap and decap
     - 46,838 (504 spare cells and 63 tie cells among them), with 7,194 clocked registers
   * - cells synthesized from the RTL of release 1.2
     - 38,837
   * - SLVT share
     - 11.8% (5,526 of 46,838 cells), limit 35%
   * - standard cell area
     - 6,911 um2
   * - utilization of the core
     - 55.9%
   * - die
     - 308.605 by 80.391 um, 24,809 um2 (goal at most 24,810)
   * - signal wire
     - 464,063 um, 560,273 vias, no wire above M7
