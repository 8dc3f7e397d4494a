Timing and IR summary
=====================

Every figure below comes from one run: ``make signoff SIGNOFF_FLAGS=--record`` at commit caf1cf7 (RTL of commit bf28b3b), the sign-off of the closing pass (runs/closing_pass.rst), built from an empty build folder. Its verdict was SIGNOFF PASS with 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, record), and the project's own checks (xcheck, scan_shift, vt_share, check-floorplan, sensor_ir) passed on the final database. The release run (``signoff run --release`` on the same database) gave SIGNOFF PASS with 30 checks passed (not applicable: frozen, antenna, rebuilt, levels). The block is signed off only as far as SIGNOFF PASS and those checks cover, and doc/integration.rst, Not checked, lists what they leave out. Timing is sign-off's own, with parasitics extracted from the routed database, 5% OCV, 32 ps of setup and 8 ps of hold uncertainty. Paths that touch an SRAM use the kit's typical-only SRAM views with a 10% derate and are estimates; the drop and the power use the SRAMs' Liberty power plus the specified macro power and are estimates as well.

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
     - +9.5
     - ``u_assist.readback`` to ``u_assist.mas1_tsize[2]``
     - +14.6
     - ``u_if_port.g_slot[2].data[32]`` to ``u_if_port.g_slot[5].data[38]`` (SI)
   * - func, TT
     - +161.0
     - ``u_core_reset_sync.second_stage`` to ``fab_ready``
     - +9.9
     - as at SS
   * - func, FF
     - +241.7
     - as at TT
     - +4.1
     - ``scan_in[0]`` to ``u_imicro.g_entry[2].rpn[19]`` (SI)
   * - shift, SS
     - +529.3
     - ``u_apb.hold_index[0]`` to ``u_apb.parity_log_row[0]``
     - +14.6
     - as in func
   * - shift, TT
     - +698.1
     - as at SS
     - +9.9
     - as in func
   * - shift, FF
     - +795.2
     - as at SS
     - +4.1
     - as in func

Into registers, the worst setup at TT and FF is from ``fab_valid`` to the fabric port's clock-gate enable (+188.0 and +272.8 ps). Output setup from the block's registers to its ports has 17.2 ps or more at SS (``ls1_req_ready``, launched by the core reset synchronizer), and recovery of the reset synchronizers 509.0 ps. The final step of the flow swapped the threshold flavour of 38 cells on the routed database to reach these figures: 37 on the paths of the five setup endpoints under its target and the driver of one net over the slew limit, 18 of them to LVT and 20 to SLVT. No hold endpoint was under its target.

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
     - +17.2
     - +38.0
     - +13.3
   * - ``cmd_*``, ``exc_*``
     - 480 ps
     - +135.2
     - +44.8
     - +13.8
   * - ``fab_*``
     - 535 ps
     - +17.9
     - +24.4
     - +11.2
   * - ``apb_*``, ``sensor_alarm``
     - 5 ns
     - +4334.1
     - +41.4
     - +10.1

The worst setup at the translation, instruction and fabric ports is on a ready output (``ls1_req_ready``, ``cmd_ready`` and ``fab_ready``), launched by the core reset synchronizer.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival of ``clk`` at its port registers
     - 357.6 ps
     - 268.1 ps
     - 218.2 ps
   * - worst port register from that mean (limit 53.6 ps)
     - 18.4 ps
     - 19.5 ps
     - 20.5 ps
   * - mean arrival of ``pclk`` at its port registers
     - 175.3 ps
     - 135.5 ps
     - 113.4 ps

The widest spread of ``clk`` arrivals over all registers is 59.2 ps, and the worst clock pin slew at TT is 49.1 ps (limit 60 ps) on 7,196 clock pins. The worst port register is ``u_ls1_port.rsp_rpn[23]`` at every corner. Each SRAM clock pin has a buffer of its own, which clocks the SRAMs later than the registers around them; the set-associative and variable-size read paths close with that delay in the setup figures above.

Sensor interface
----------------

The sensor's ``start`` and ``trim`` inputs carry their 150 ps setup and 30 ps hold as Liberty constraints, and its codes are valid 400 ps after the ``pclk`` edge.

.. list-table:: Slack at the sensor (ps)
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup into ``start`` and ``trim``
     - +9,653
     - +9,734
   * - hold into ``start`` and ``trim``
     - +61.3
     - +12.7
   * - codes into the APB registers, setup
     - +9,414
     - +9,476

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
     - 74.1 mW (internal 46.1, switching 1.8, leakage 4.4, clock 2.9)
   * - cells without fill, tap and decap
     - 46,100 (39,167 synthesized, 7,196 registers)
   * - SLVT share
     - 11.5% (5,285 cells), limit 35%
   * - standard cell area
     - 6,832.1 um2
   * - utilization of the core
     - 55.5%
   * - die
     - 308.605 by 80.391 um, 24,809 um2 (goal at most 24,810)
   * - signal wire
     - 462,140 um, 557,861 vias, no wire above M7
