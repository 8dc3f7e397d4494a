Timing and IR summary
=====================

Every figure below comes from one run: ``make signoff SIGNOFF_FLAGS=--record`` at commit 0074b7e (RTL of commit ce8be5a), the second sign-off of the second full pass (runs/second_pass.rst), whose verdict was SIGNOFF OPEN with 24 checks passed. The block is therefore not signed off: signal slew and the testbench items listed in signoff/pending are open. Timing is sign-off's own, with parasitics extracted from the routed database, 5% OCV, 32 ps of setup and 8 ps of hold uncertainty. Paths that touch an SRAM use the kit's typical-only SRAM views with a 10% derate and are estimates; the drop and the power use the SRAMs' Liberty power plus the specified macro power and are estimates as well.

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
     - +8.8
     - ``u_ls0_port.lookup_ea[14]`` to ``u_ls0_port.g_slot[5].data[5]``
     - +20.8
     - ``u_if_port.g_slot[4].data[1]`` to ``u_if_port.miss_ea[25]`` (SI)
   * - func, TT
     - +213.8
     - ``fab_valid`` to the fabric port's clock-gate enable
     - +12.3
     - ``u_arbiter.c_ea[63]`` to ``key_tag[11]`` of bank 1 (SI)
   * - func, FF
     - +286.5
     - ``fab_valid`` to the fabric port's clock-gate enable
     - +3.3
     - ``u_arbiter.dhit_ea[1]`` to ``u_apb.dhit_address[1]``
   * - shift, SS
     - +550.6
     - ``u_apb.hold_index[0]`` to ``u_apb.core_read_data[16]``
     - +20.8
     - as in func
   * - shift, TT
     - +707.4
     - as at SS
     - +12.3
     - as in func
   * - shift, FF
     - +795.6
     - as at SS
     - +3.3
     - as in func

Output setup from the block's registers to its ports has 96.9 ps or more at SS, and recovery of the reset synchronizers 446.2 ps. The final step of the flow swapped the threshold flavour of 77 cells on the routed database to reach these figures.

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
     - +129.3
     - +28.6
     - +10.2
   * - ``cmd_*``, ``exc_*``
     - 480 ps
     - +96.9
     - +48.5
     - +11.2
   * - ``fab_*``
     - 535 ps
     - +80.0
     - +27.6
     - +10.6
   * - ``apb_*``, ``sensor_alarm``
     - 5 ns
     - +4275.2
     - +43.5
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
     - 365.9 ps
     - 274.4 ps
     - 223.5 ps
   * - worst port register from that mean (limit 53.6 ps)
     - 35.5 ps
     - 29.0 ps
     - 25.8 ps
   * - mean arrival of ``pclk`` at its port registers
     - 176.6 ps
     - 136.2 ps
     - 114.1 ps

The widest spread of ``clk`` arrivals over all registers is 95.7 ps, and the worst clock pin slew at TT is 53.5 ps (limit 60 ps) on 7,196 clock pins. Each SRAM clock pin has a buffer of its own, which clocks the SRAMs later than the registers around them; the set-associative and variable-size read paths close with that delay in the setup figures above.

Sensor interface
----------------

The sensor's ``start`` and ``trim`` inputs carry their 150 ps setup and 30 ps hold as Liberty constraints, and its codes are valid 400 ps after the ``pclk`` edge.

.. list-table:: Slack at the sensor (ps)
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup into ``start`` and ``trim``
     - +9,555
     - +9,695
   * - hold into ``start`` and ``trim``
     - +53.9
     - +9.4
   * - codes into the APB registers, setup
     - +9,463
     - +9,499

Static drop
-----------

The drop is taken at the workload's power (74.1 mW at TT, 68.8 mW of it in the macros as sign-off loads them) with the bump model of doc/floorplan.rst, Supply bumps and static drop.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Limit
   * - VDD
     - 0.870% (6.09 mV)
     - bank 1, way 1, lower SRAM row
     - 2%
   * - VSS
     - 0.850% (5.95 mV)
     - bank 1, way 0, lower SRAM row
     - 2%
   * - sensor pins
     - 0.823% on VSS (5.76 mV), 0.659% on VDD
     - ``u_sensor``
     - 1%

.. image:: ../runs/ir_vdd.png

.. image:: ../runs/ir_vss.png

The maps show the drop at every cell and macro pin, from blue (none) to red (14 mV, the 2% limit); grey has no pin. The drop at the sensor pins is read by ``scripts/sensor_ir`` from sign-off's voltage file.

Power, size and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the workload, TT
     - 74.1 mW (internal 46.1, switching 1.8, leakage 4.4, clock 3.0)
   * - cells without fill, tap and decap
     - 45,770 (38,955 synthesized, 7,196 registers)
   * - SLVT share
     - 12.8% (5,879 cells), limit 35%
   * - standard cell area
     - 6,822.6 um2
   * - utilization of the core
     - 55.5%
   * - die
     - 308.605 by 80.391 um, 24,809 um2 (goal at most 24,810)
   * - signal wire
     - 453,739 um, 548,052 vias, no wire above M7
