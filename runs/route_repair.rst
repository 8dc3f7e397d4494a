Timing repair after detailed routing
====================================

Detailed routing of the ``base`` run (12 threads, 110 minutes for the whole route step) ended after 64 iterations with 8 violations. Extraction of the routed design with the platform's RC rules, both corners loaded, then read:

::

   [INFO FLW-0980] routed: worst setup -31.7 ps, worst hold -1.7 ps, setup TNS -220.8 ps
   u_variable_size.u_sram.u_ram/addr_in[2] (fakeram_32x46) 1370.72 1402.44  -31.71 (VIOLATED)
   u_dmicro.g_entry[19].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1228.05 1253.40  -25.35 (VIOLATED)
   u_imicro.victim[6]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  257.16  255.47   -1.70 (VIOLATED)

Global routing had closed at +1.6 ps, so routing cost about 33 ps on the address of the 32x46 SRAM and on the enables of the data micro-TLB's clock gates. Four attempts were made to repair this on the routed database, in a hook of the fill step that read ``5_2_route.odb``, extracted it, repaired with 5 ps of margin and routed the touched nets again. None of them finished, and the hook was taken out of the flow, so the final database carries the routed timing above.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``global_route -start_incremental``, then ``repair_timing``
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7563/Y' and net 'net7559' ... found route to 1 pins, expected 18``. The global routes rebuilt from the stored guides do not cover the nets that the repair changes.
   * - as above, with ``estimate_parasitics -placement`` and the SPEF read again before the repair
     - the same error, since the incremental global router stays the source of the changed nets' parasitics
   * - no global routing, placement estimates for the changed nets
     - ``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``, at the first Vt swap, because the global router's callbacks are registered on the database without its routes
   * - a full ``global_route`` first, then ``repair_timing``, incremental legalization, the wires of the 269 touched nets removed, and ``detailed_route``
     - the repair itself worked (26 cells resized, 23 of them Vt swaps, and 2 hold buffers: setup +5.6 ps, hold +5.0 ps on the router's estimate), but the detailed router then reported ``Completing 50% with 789517 violations`` in its first pass, because it routed every net again against the new guides while the old wires were still in place. It was stopped.

A scratch session on the globally routed database (``5_1_grt.odb``) then ran the same incremental repair (``global_route -start_incremental``, global-route parasitics, ``repair_timing`` with 40 ps of setup and 15 ps of hold margin) without RSZ-0074: it found 85 setup and 1,580 hold endpoints and resized 158 cells before it was stopped. The guides stored at global routing are therefore whole, and the failures above come from the routed database, whose guides no longer cover every net.

The repair that routing needs is small: Vt swaps of 23 cells keep their footprint and need no routing, and the 2 hold buffers and 3 larger cells need a few nets. The next attempt will repair inside the detailed routing step (``POST_DETAIL_ROUTE_TCL``), which loads the globally routed database with its whole guides and keeps the router's own state, so that a second ``detailed_route`` routes only the changed nets again, as the flow already does after antenna repair.

The 8 remaining routing violations are all the same M4 spacing fault, one in each column of each bank:

::

   violation type: Metal Spacing
     srcs: inst:u_set_assoc.g_bank\[1\].u_bank.g_way\[2\].u_way.u_sram.u_ram net:u_set_assoc.g_bank\[1\].u_bank.g_way\[6\].u_way.read_word\[0\]
     bbox = (222.4140, 23.7600) - (222.4380, 23.8080) on Layer M4

The lower way of each column abuts the upper one. The upper way's lowest M4 pin (``rd_out[0]``) lies 48 nm above its lower edge, so it stands 48 nm from the lower way's M4 blockage, and M4 beside wide metal needs 72 nm. No routing can clear it. The floorplan now steps the upper row 2.16 um above the lower one. A trial route of the stepped floorplan (the same scripts otherwise, 8 threads) went from 19,942 violations after its first pass to 3,196, 2,472 and 96, and had 4 left after its eighth pass, all M3 spacing against the supply rails and none at the SRAMs:

::

   violation type: Metal Spacing
     srcs: net:_03322_ net:VSS
     bbox = (272.5050, 31.8430) - (272.5200, 31.8770) on Layer M3

The ninth pass cleared them, and detailed routing ended with no violation after 2 hours 13 minutes on 8 threads (``[INFO DRT-0199] Number of violations = 0.``).

Threshold swaps in the final step
---------------------------------

The repair now runs in the final step (``flow/final_eco.tcl``, sourced from the final report's hook), on the routed and filled database, before the final database, DEF and GDS are written. It extracts the routed nets with the platform's rules, reads the SPEF at both corners and the functional constraints as sign-off reads them, and only swaps threshold flavours. A flavour swap keeps the cell's layout, so no wire moves, the global router is never started and no routing is redone. Setup paths under +5 ps at the slow corner get the next faster flavour (RVT to LVT, LVT to SLVT) on every cell whose output keeps 15 ps of hold slack, and hold paths under +3 ps at the fast corner the next slower flavour where the output keeps 40 ps of setup slack, for up to eight rounds.

Run on the first pass's filled database (``6_1_fill.odb``) in a scratch session, its own timing view matched sign-off's, endpoint for endpoint:

::

   u_variable_size.u_sram.u_ram/addr_in[2] (fakeram_32x46) 1370.72 1402.44  -31.71 (VIOLATED)
   u_variable_size.u_sram.u_ram/addr_in[0] (fakeram_32x46) 1370.72 1397.86  -27.14 (VIOLATED)
   u_dmicro.g_entry[19].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1228.05 1253.40  -25.35 (VIOLATED)

and it then swapped 79 cells in four rounds:

::

   [INFO FLW-0960] eco round 1: 27 setup and 1 hold endpoints under target, 37 cells swapped
   [INFO FLW-0960] eco round 2: 10 setup and 1 hold endpoints under target, 21 cells swapped
   [INFO FLW-0960] eco round 3: 7 setup and 1 hold endpoints under target, 14 cells swapped
   [INFO FLW-0960] eco round 4: 1 setup and 1 hold endpoints under target, 7 cells swapped
   [INFO FLW-0960] eco round 5: 0 setup and 1 hold endpoints under target, 0 cells swapped

No setup endpoint was left under +5 ps in the flow's view. The hold miss (``scan_in[0]`` into chain 0, -0.8 ps in the flow's view, -1.5 ps at sign-off) was not mended, because its path holds only three RVT hold buffers between the port and the flop, and RVT has no slower flavour. The scratch database was not signed off, since the first pass's floorplan is no longer the design's. The next full pass runs the repair in its final step.
