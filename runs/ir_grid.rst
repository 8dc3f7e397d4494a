Static drop: grid and bump model
================================

The first full pass (flow at commit 1c1e2a4) missed the drop limit on both rails, and the row step trial missed it by more:

::

   Net              : VDD
   Worstcase IR drop: 2.49e-02 V
   Percentage drop  : 3.56 %
   ...
   Net              : VSS
   Percentage drop  : 3.99 %

Both worst points lay at the lower SRAM row of bank 0, against 2% per rail.

Where the drop was lost
-----------------------

``make ir-study`` runs OpenROAD's ``analyze_power_grid`` on a placed database with the bump sources of the sign-off configuration and the power of a sign-off run per instance, and dumps the drop of each layer on a 1 um grid. On the placement of the row step trial, at the first pass's workload power, it gave 3.69% on VDD and 4.10% on VSS, within 0.05 points of the trial's sign-off figures (3.70% and 4.15%). The drop by layer over the worst SRAM of each rail was:

.. list-table:: Drop over the worst SRAM, first-pass grid and bumps (mV, lowest to highest over the macro)
   :header-rows: 1

   * - Rail, SRAM
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4 (pins)
   * - VDD, bank 0 way 1
     - 22.3 to 24.6
     - 23.3 to 24.6
     - 18.4 to 24.7
     - 18.4 to 24.8
     - 22.1 to 25.6
     - 22.6 to 25.9
   * - VSS, bank 0 way 2
     - 22.2 to 27.2
     - 25.6 to 27.3
     - 25.9 to 27.3
     - 25.1 to 27.7
     - 25.7 to 28.3
     - 25.9 to 28.7

About 90% of the drop was already on M9. The stack from M9 down to the SRAM's M4 pins added only 1 to 3 mV. The loss lay in the lateral spread of each bump's current: a pad fed one M9 strap 1.6 um wide, M9 held 7.4% of its width per rail at 0.401 ohm per square, and the VSS bumps stood in the middle row only, so the lower SRAM rows drew VSS current over 20 um or more of thin mesh. Sign-off also loads each 128x64 SRAM with 3.84 mW, its Liberty power plus the specified 1.2 mW, so the banks draw about three times the current that the specification's figure alone gives.

Fix
---

Each step below was judged with ``make ir-study`` on the same placement and power before it was kept:

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
     - Sensor pins
   * - first-pass grid and bumps
     - 3.69%
     - 4.10%
     - 0.28% VDD, 0.52% VSS
   * - M8 and M9 at 2 um on a 6 um pitch per pair, SRAM grids without M8, pads of both rails at 25 um steps in two rows (a VDD pad over the sensor)
     - 0.97%
     - 2.28%
     - 0.25% VDD, 2.28% VSS
   * - pads shifted so that the sensor lies between a VSS and a VDD pad
     - 2.38%
     - 2.24%
     - 2.4% VDD, 2.2% VSS
   * - sensor grid without an M8 of its own, so that the core's M8 passes over it
     - 1.12%
     - 1.27%
     - 0.66% VDD, 0.87% VSS
   * - a grid of its own for the 32x46 (M5 at 1.08 um, M6 at 1.6 um)
     - 0.87%
     - 0.89%
     - 0.66% VDD, 0.89% VSS
   * - lower pad row at 10 um instead of 12 um (committed)
     - 0.87%
     - 0.85%
     - 0.66% VDD, 0.83% VSS

The sensor's own grid had an M8 of its own, and a macro grid's layer cuts the core's straps of that layer around the macro's halo. The sensor's 6 mA therefore reached the mesh only up its M9 straps, 10 to 14 um to the nearest core M8, which cost 13 mV on M9 over the sensor. Without it, the sensor's M7 straps land on the core's M8. Swapping the rails of the pads beside the sensor changed its worst pin by 0.2 mV, so the committed order was kept.

With the committed grid the drop by layer over the worst SRAM is:

.. list-table:: Drop over the worst SRAM, committed grid and bumps (mV)
   :header-rows: 1

   * - Rail, SRAM
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4 (pins)
   * - VDD, bank 1 way 1
     - 2.3 to 2.8
     - 2.2 to 2.9
     - 2.5 to 3.8
     - 3.3 to 4.9
     - 3.6 to 5.8
     - 3.8 to 6.1
   * - VSS, bank 1 way 0
     - 2.4 to 3.0
     - 2.4 to 3.3
     - 2.4 to 3.5
     - 2.8 to 5.0
     - 3.1 to 5.7
     - 3.2 to 6.0
   * - VSS, sensor
     - 2.4 to 3.4
     - 1.9 to 3.4
     - 2.5 to 3.9
     - 2.9 to 5.2
     - 3.0 to 5.8
     - (pins on M5)

The derivation of the strap density from the pad current is in "Martos-TLB floorplan, power grid and scan", Power grid.

Not yet checked
---------------

These figures are from the study on the previous placement, not from sign-off. Sign-off extracts only routed nets, so the drop of the new grid is judged after the next detailed route. The grid takes no signal track below M8, except the M6 straps over the 32x46 and the sensor, so global routing of M5 to M7 is expected to be unchanged. That, and the deck's rules on the 2 um M8 and M9 straps (widest 2 um, 1 um spacing beside wide metal), are checked in the next full pass. The old grid with the new bumps gave 9.5% on VDD in the study, since its M9 straps at 21.6 um no longer lie under most pads, so grid and bump model are changed together.
