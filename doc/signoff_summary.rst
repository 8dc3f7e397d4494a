Timing and IR summary
=====================

Every figure below is release 1.1's and comes from one run: ``make signoff SIGNOFF_FLAGS=--record`` at commit 9fb306e, the sign-off of the engineering change on the layout of release 1.0 (runs/release_1_1.rst). Its verdict was SIGNOFF PASS with 30 checks passed (not applicable: antenna, rebuilt, levels, record), and the project's own checks (xcheck, scan_shift, vt_share, check-floorplan, sensor_ir) passed on the final database. The release run (``make release``, ``signoff run --release`` on the same database) gave SIGNOFF PASS with 31 checks passed (not applicable: antenna, rebuilt, levels) at commit 2e59cf3. A second ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit e1d3036 gave the same verdict and figures. runs/release_1_1.rst compares each figure with release 1.0's, whose closing run is runs/closing_pass.rst. The block is signed off only as far as SIGNOFF PASS and those checks cover, and doc/integration.rst, Not checked, lists what they leave out. Timing is sign-off's own, with parasitics extracted from the routed database, 5% OCV, 32 ps of setup and 8 ps of hold uncertainty. Paths that touch an SRAM use the kit's typical-only SRAM views with a 10% derate and are estimates; the drop and the power use the SRAMs' Liberty power plus the specified macro power and are estimates as well.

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
     - +8.7
     - ``u_arbiter.sa_address[9]`` to the address of the 32x46 SRAM (``addr_in[2]``)
     - +14.2
     - ``u_if_port.g_slot[2].data[32]`` to ``u_if_port.g_slot[5].data[38]`` (SI)
   * - func, TT
     - +161.1
     - ``u_core_reset_sync.second_stage`` to ``fab_ready``
     - +9.7
     - as at SS
   * - func, FF
     - +241.6
     - as at TT
     - +3.6
     - ``scan_in[0]`` to ``u_imicro.g_entry[2].rpn[19]`` (SI)
   * - shift, SS
     - +39.3
     - ``u_apb.hold_index[1]`` to ``u_dmicro.entry_valid[1]``, through the change, under the 1071.8 ps bound of the APB crossing
     - +14.2
     - as in func
   * - shift, TT
     - +350.7
     - as at SS
     - +9.7
     - as in func
   * - shift, FF
     - +511.5
     - as at SS
     - +3.6
     - as in func

Into registers, the worst setup at TT and FF is from ``fab_valid`` to the fabric port's clock-gate enable (+188.3 and +273.2 ps). Output setup from the block's registers to its ports has 17.0 ps or more at SS (``ls1_req_ready``, launched by the core reset synchronizer), and recovery of the reset synchronizers 508.8 ps. The worst paths through the gates of the change keep +39.3 ps (``pclk`` to ``clk``) and +32.9 ps (``clk`` to ``clk``) at SS, and +96.5 ps of hold at FF (runs/release_1_1.rst, Paths through the change). Release 1.0's final step swapped the threshold flavour of 38 cells on the routed database (18 to LVT, 20 to SLVT), and those cells are kept. The same step after the change found no setup endpoint under its target and one hold endpoint under its 3 ps target that no swap could help, and swapped no cell.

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
     - +17.0
     - +37.2
     - +13.6
   * - ``cmd_*``, ``exc_*``
     - 480 ps
     - +135.7
     - +44.4
     - +14.3
   * - ``fab_*``
     - 535 ps
     - +18.5
     - +23.5
     - +11.2
   * - ``apb_*``, ``sensor_alarm``
     - 5 ns
     - +4335.0
     - +41.3
     - +10.2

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
     - 358.0 ps
     - 268.4 ps
     - 218.5 ps
   * - worst port register from that mean (limit 53.6 ps)
     - 18.8 ps
     - 19.9 ps
     - 20.9 ps
   * - mean arrival of ``pclk`` at its port registers
     - 175.8 ps
     - 135.9 ps
     - 113.8 ps

The clock tree is release 1.0's, unchanged. The widest spread of ``clk`` arrivals over all registers is 59.0 ps, and the worst clock pin slew at TT is 49.3 ps (limit 60 ps) on 7,196 clock pins. The 42 spare flops have their clock pins tied low and are not on the tree. The worst port register is ``u_ls1_port.rsp_rpn[23]`` at every corner. Each SRAM clock pin has a buffer of its own, which clocks the SRAMs later than the registers around them; the set-associative and variable-size read paths close with that delay in the setup figures above.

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
     - +61.2
     - +12.6
   * - codes into the APB registers, setup
     - +9,413
     - +9,475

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
     - 0.823% on VSS (5.76 mV), 0.659% on VDD (4.61 mV)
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
     - 46,671 (release 1.0's 46,100, the 4 gates of the change, 504 spare cells and 63 tie cells), with 7,196 clocked registers
   * - cells synthesized from the RTL of release 1.1
     - 38,933
   * - SLVT share
     - 11.3% (5,285 cells), limit 35%
   * - standard cell area
     - 6,891.7 um2
   * - utilization of the core
     - 55.8%
   * - die
     - 308.605 by 80.391 um, 24,809 um2 (goal at most 24,810)
   * - signal wire
     - 462,740 um, 559,225 vias, no wire above M7
