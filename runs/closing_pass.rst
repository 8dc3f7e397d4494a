Closing pass
============

The closing pass built the block from an empty build folder at commit caf1cf7, in a worktree of its own, with the RTL of commit bf28b3b and every flow fix of the second pass plus the repair fanout limit of 24 loads. The build link pointed at a new, empty folder, and every stage ran at 8 threads. The RTL differs from the freeze (ce8be5a) in one place: the data micro-TLB now skips a duplicate refill when it chooses the port to write, so that a new page beside it is written (design review row 16). The run went in three steps on one build folder. ``make final`` came first. Then ``signoff run --only electrical`` ran with an ``--out`` of its own, to learn whether the slew row of signoff/pending still held. It did not, so the row was removed and ``make signoff SIGNOFF_FLAGS=--record`` followed. It ended with SIGNOFF PASS and 28 checks passed, and every own check passed on the final database. ``make views`` ran on the same final database beside the sign-off, and all 28 read-back checks passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own estimate)
     - Time
   * - synthesis
     - 39,167 cells
     - 2 min
   * - placement
     - repair found 480 fanout and 688 slew violations and inserted 2,926 buffers in 786 nets; -6.6 ps with ideal clocks, on the ``scan_en`` paths that the clock tree step rebuilds
     - 9 min 30 s
   * - clock tree and repair
     - setup +20.6 ps, hold +6.2 ps after legalization
     - 8 min 56 s
   * - global route and repair
     - no overflow; setup +20.9 ps; worst slew 55.5 ps inside the limit; 611 hold buffers
     - 14 min 4 s
   * - detailed route
     - 19,420 violations after the first pass, then 3,262, 2,420, 90, 3, 3 and 0
     - 2 h 22 min 38 s
   * - final repair and report
     - 5 setup endpoints under the 20 ps target and none for hold; 37 threshold swaps in the first round, none in the second, and one slew driver swapped (18 cells to LVT, 20 to SLVT); setup +9.5 ps, worst slew 316.8 ps at SS
     - 8 min 2 s

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass
     - Closing pass
   * - setup, SS
     - +8.8 ps
     - +9.5 ps (``u_assist.readback`` to ``u_assist.mas1_tsize[2]``); TT +161.0 ps and FF +241.7 ps on the ready outputs, +188.0 and +272.8 ps between registers
   * - hold, FF
     - +3.3 ps
     - +4.1 ps (``scan_in[0]`` into chain 0); SS +14.6 ps, TT +9.9 ps
   * - static drop
     - 0.870% VDD, 0.850% VSS
     - 0.870% VDD (6.09 mV), 0.850% VSS (5.95 mV), at the lower SRAM row of bank 1
   * - drop at the sensor pins
     - 0.823% on VSS
     - 0.823% on VSS, 0.659% on VDD
   * - clock slew, TT
     - 53.5 ps
     - 49.1 ps, no pin over 60 ps
   * - port skew, SS
     - 35.5 ps
     - 18.4 ps (limit 53.6 ps)
   * - signal slew
     - up to 354.5 ps on 40 pins at SS, 373.3 ps on 64 at FF
     - 316.8 ps at SS, 235.8 ps at FF, no pin over 320 ps
   * - routing, DRC, LVS
     - 0 violations, passed
     - 0 violations, passed
   * - testbench
     - ``invalidate`` failed on the RTL and both netlists; mutants and coverage not run
     - every run passed on the RTL and both netlists; mutants 30 of 30 and 19 of 20 in control logic, 99.8% of lines and 98.4% of branches
   * - power at the workload, TT
     - 74.1 mW
     - 74.1 mW
   * - cells without fill, tap and decap
     - 45,770
     - 46,100 (SLVT 11.5%)

With the fanout limit, no pin breaks the slew limit in either mode at any corner. The worst pin (``_60796_/C``) is 3.2 ps inside it at SS, and the final repair gave one driver over the limit a faster flavour. The loads of the two nets that broke the limit in the second pass were not traced in this database.

Refill choice
-------------

The refill change moved the duplicate compare into the select of the data micro-TLB's entry data. The entry clock-gate enables still need only whether some refill is new. At SS the entry data registers keep 32.7 ps of setup slack (``u_arbiter.refill_epn[48]`` to ``g_entry[8].mask[17]``), against 138 ps before the change. The gate enables keep 25.9 ps, against 52.7 ps. Neither path is among the five that the final repair swapped for.

::

   PASS  slack        39 of 39 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 893 s
   SIGNOFF PASS martos_tlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   sensor_ir: PASS worst drop at the sensor is 5.758 mV (0.823%) on VSS, limit 1%
   vt_share: PASS SLVT 5285 of 46100 cells is 11.5%, limit 35%

.. image:: final.png

The layout picture is the routed block of this pass (signal routing, with the supply mesh and fill hidden). The drop maps of both rails are in doc/signoff_summary.rst.

Release run
-----------

The release bars ran on the same final database and views with ``signoff run --release``. A first attempt, from the pass's own worktree, was stopped after its first checks because the locked limits were not beside it. It ran again from the main checkout at commit 0f4478f on the same build folder, where the lock check passed. That run ended with SIGNOFF FAIL and 29 checks passed: its output folder was the sign-off's own, which a run empties first, so the sensor drop fault found no voltage files in its clean copy.

::

   ERROR faults       8 of 9 items passed, 535 s
           error sensor_drop_over: the command fails without the fault: sensor_ir: FAIL build/signoff/martos_tlb/ir/VDD.voltage.csv does not exist

A run into a folder of its own (commit 2af2306, with the voltage files named as the fault's needs) failed the same way. The copy in which sign-off plants a fault did not hold those files. The fault now reads the sensor's own nodes of the voltage files, committed under ``tests/cases/sensor_nodes`` with their generator. ``scripts/sensor_ir`` passes on them with 5.758 mV and fails with 14.611 mV once the VDD node is lowered by 10 mV. The same command as ``make release`` at commit e56c40f then gave SIGNOFF PASS with 30 checks passed (not applicable: frozen, antenna, rebuilt, levels).

::

   PASS  faults       9 of 9 items passed, 559 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS martos_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels


Not checked
-----------

The electrical check ran once on its own before the recorded sign-off, on the same final database. ``make views`` ran beside ``make signoff`` and not after it. Both read the same final database, which neither changes. Sign-off's equivalence check rests 3 of 23,998 compare points on 20,000 random cycles and not on a proof: ``u_assist.entry_word[0]``, ``u_assist.vsa_write_row[0]`` and ``u_variable_size.g_slot[0].row_error``. The recorded sign-off ran in a separate worktree of the same commit, which has no copy of the locked limits beside it, so its lock check was not applicable. The release run compared the lock from the main checkout on the same build folder. The equivalence check compared the netlists with ``scan_en`` and ``test_mode`` low only, and not the ``scan_out`` outputs. Sign-off judged nothing under antenna (the kit has no antenna rules), frozen, rebuilt and levels (nothing of theirs is configured).
