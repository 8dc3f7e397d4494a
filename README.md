# Martos-TLB

Release 1.1 of Martos-TLB, the two-level TLB of a Book-E core in ASAP7 at 933 MHz, is signed off with SIGNOFF PASS. It is release 1.0 with one change to the parity rules, made in the routed layout of release 1.0 by an engineering change order, with spare cells for later metal-only fixes.

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E embedded PowerPC core. Fetch and two load-store ports are translated in one cycle by micro-TLBs held in flip-flops (8 entries for instructions, 24 for data with two lookup ports). Their misses are looked up in parallel in a 2,048-entry, 8-way set-associative array of 4 KB pages, held in sixteen 128x64 SRAMs in two banks, and in a 32-entry fully associative array of eleven page sizes from 4 KB to 4 GB, whose real pages are in one 32x46 SRAM. Software fills and invalidates entries through the core's instruction port and the assist registers; other cores invalidate through the fabric port; an APB slave on its own clock gives the configuration, the parity and double-hit logs and the readout of a thermal and droop sensor that sits in the middle of the block. The block is built flat in ASAP7 for 933 MHz.

![routed layout](runs/release_1_1_block.png)

The routed block of release 1.1 (signal routing; supply mesh and fill hidden): two banks of eight SRAMs, each folded into two rows, flank the sensor at the middle of the south edge, with the 32x46 SRAM above it and the logic along the north edge under the translation ports. The two gates of the change are highlighted in yellow in the logic above the sensor (runs/release_1_1.rst has close-ups and the map of the spare clusters).

## Status

**Release 1.1 is signed off.** `make signoff SIGNOFF_FLAGS=--record` at commit 9fb306e gave SIGNOFF PASS with 30 checks passed (not applicable: antenna, rebuilt, levels, record), with the frozen and equivalence checks judged, and every own check passed on the final database. `make views` read back every view, and `make release` (the release bars) gave SIGNOFF PASS with 31 checks passed (not applicable: antenna, rebuilt, levels) at commit 2e59cf3. The figures below come from the recorded sign-off (runs/release_1_1.rst, runs/signoff.csv). A second `make signoff SIGNOFF_FLAGS=--record`, from an empty build folder at 8 threads and at commit e1d3036, rebuilt release 1.0 and the change and gave the same verdict, the same runs/signoff.csv and a bit-identical final netlist, DEF and database.

What changed from release 1.0: a CONFIG write that sets the parity check enable from 0 to 1 now purges both micro-TLBs at the `clk` edge that writes CONFIG, under the rules of a PID write, so that translations held in a micro-TLB, which are not checked, are not answered after checking is turned on (doc/interface.rst, APB register map; design review row 18). A CONFIG write that keeps or clears the enable purges nothing. The RTL change is one AND term in `apb_slave` and one OR at the top level. In the layout it is 4 cells (an AO31 and an OA31 on the two roots of the purge, and two inverters), placed in free sites beside their loads, and 504 spare cells in 21 clusters with 63 tie cells are added for later metal-only fixes (doc/floorplan.rst, Engineering change order and Spare cells). No cell of release 1.0 moved, was resized or was removed, and only fill cells gave way. Sign-off's frozen check compared placement, pins, pin order, outline and clock tree with release 1.0 (529 cells added beside the 42 spare flops, which are excepted from the clock tree; 3,467 nets routed again), and its equivalence check proved the routed netlist equal to the synthesis of the changed RTL.

**Release 1.0** is the design of commit caf1cf7 (RTL of commit bf28b3b), released at commit e56c40f with SIGNOFF PASS (runs/closing_pass.rst). To rebuild it, check out e56c40f and run `make signoff` there, or run `make start` in this checkout, which unpacks that commit into `build/release-1.0/src` and builds its final database there at 8 threads, the thread count it was routed at. `make start` needs the commit in the clone's history and stops with a message if it is missing (after a shallow clone, `git fetch --unshallow` provides it). From an empty build folder `make signoff` therefore builds release 1.0 first, then the change, then runs the sign-off: 3 h 26 min in all at 8 threads in the run above (2 h 00 min for release 1.0 and 1 h 27 min for the rest, an hour of it the change's detailed routing), with other runs sharing the machine. CI does not build the start: `make ci` runs the function checks and the flow of the current RTL through placement only.

The RTL was frozen at commit ce8be5a and changed twice after that: at bf28b3b, for design review row 16 (doc/design_review.rst), and for release 1.1.

## Targets and results

The results are release 1.1's, from `make signoff SIGNOFF_FLAGS=--record` at commit 9fb306e (runs/release_1_1.rst, runs/signoff.csv), beside release 1.0's from its closing run (runs/closing_pass.rst). Bench figures are the testbench on the RTL within that run. Timing through the SRAMs rests on the SRAMs' typical-only views, and power and drop on the SRAMs' Liberty power plus the specified macro power, so those figures are estimates.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz | slack >= 0 with 32 ps uncertainty | +8.7 ps (met) | +9.5 ps | `make signoff`, sign-off slack check |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +14.2 ps at SS, +3.6 ps at FF (met) | +14.6 ps, +4.1 ps | same |
| SLVT share | at most 35% of cells | 11.3% (5,285 of 46,671) | 11.5% (5,285 of 46,100) | same, `scripts/vt_share` on the final database |
| starting utilization | 52% | core fixed at the 52% outline of release 1.0 (304.2 by 75.9 um, die 24,809 um2); 55.8% routed | 55.5% routed | same, `make check-floorplan` |
| routing layers | M1 to M7 signals, M8 and M9 power | held; 0 routing violations, DRC and LVS passed | held | same, sign-off routing, DRC and LVS checks |
| static IR drop | 2% per rail, 1% at the sensor pins | 0.870% VDD, 0.850% VSS; 0.823% at the sensor pins (met) | the same | same, sign-off IR check and `scripts/sensor_ir` |
| sensor interface timing | met at SS and FF | met: setup slack 9.41 ns or more, hold slack +61.2 ps at SS and +12.6 ps at FF | +61.3 ps, +12.7 ps hold | same, functional mode |
| signal slew | 320 ps | 318.1 ps at SS, 227.5 ps at FF (met) | 316.8 ps, 235.8 ps | same, sign-off electrical check |
| clock slew at TT | 60 ps | 49.3 ps (met) | 49.1 ps | same, sign-off clock check |
| micro-TLB hit latency | 1 cycle | 1 | 1 | bench `test=latency` in `make signoff` |
| miss to refill latency | at most 7 cycles | 6 | 6 | same |
| invalidate-all to sync acknowledge | at most 132 cycles | 131 | 131 | same |
| hit throughput, three ports | 3000 per 1000 cycles | 3000 | 3000 | bench `test=workload`, same |
| second-level lookups, two ports to alternate banks | 2000 per 1000 cycles | 2000 | 2000 | bench `test=bank_lookups`, same |
| standard cells | about 50,000 (estimate) | 38,933 synthesized with 24 data micro-TLB entries; 46,671 routed without fill, tap and decap, of which 571 are the change, the spares and their ties | 39,167 synthesized, 46,100 routed | `make signoff` (synth_cells), `scripts/vt_share` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 in control logic (the survivor is proven equivalent by `make formal`) | the same | sign-off mutant check in `make signoff` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.4% of branches | the same | sign-off coverage check in `make signoff` |
| power at the workload, TT | no limit | 74.1 mW (estimate) | 74.1 mW | sign-off power check |
| frozen layout against release 1.0 | no cell moved, resized or removed | 0 moved, 0 resized, 0 removed; 529 added (and 42 spare flops excepted from the clock tree), 3,467 nets routed again | not applicable | sign-off frozen check |

Against release 1.0 the worst setup slack fell by 0.8 ps and the worst hold slack by 0.5 ps, neither on a path through the new gates. The worst setup path at SS is now the address of the 32x46 SRAM (`u_arbiter.sa_address[9]`), several of whose nets were routed again beside the change, and the worst path through the new gates keeps +32.9 ps (runs/release_1_1.rst). The synthesis of the changed RTL has 234 cells fewer than release 1.0's, because synthesis maps the whole design afresh. The layout keeps release 1.0's cells, so that figure does not describe the layout.

The data micro-TLB has 24 entries, the top of the allowed 12 to 24, and the design still synthesizes to fewer cells than the estimate. The locked limits state 100,000 planned cells, where the specification gives about 50,000. Sign-off's size check holds the synthesized netlist to 1.5 times the locked figure, so it does not bind here.

## 1066 MHz grade

A derivative of the block for a faster part of the chip runs `clk` at 1066.5 MHz (937.6 ps), a quarter of the LPDDR4X-4266 data rate, with the same function, latencies in cycles, ports, outline and pin map (doc/plan.rst, Speed grade 1066 MHz). Its limits are locked in signoff/martos_tlb_1066.limits.toml, and signoff/martos_tlb_1066.toml names the level `martos_tlb_1066` with design_1066.json, whose `clk` period gives every bench run `+period_ns=0.9376`. Its constraints (constraints/grade_1066) keep the port budgets of its limits and bound the held APB data by two `clk` periods, which `make formal` proves safe. Its flow (flow/grade_1066/config.mk) builds it in build/flow_1066 with the 933 MHz block's die, pins and grid, and its frozen check starts from signoff/martos_tlb_933_pins.def, the 933 MHz block's die, rows and pins written by `make pin-def` from release 1.1's final database. The grade is prepared, not closed: it has been taken through global routing, not detailed routing or sign-off.

The testbench follows the specification's ranges (runs/bench_ranges.rst). It reads the data micro-TLB size from the package `martos_tlb_config`, measures the refill latency and the ready rise at start-up and holds them to the specified bounds and between the ports, and passes at 12, 16 and 24 entries at both clock periods and on an RTL whose refill takes 7 cycles. `scripts/bench_sizes` runs it at other sizes.

At placement (runs/grade_1066_placement.rst), with 24 entries and the setup repair of `make place-repair-1066`, the worst setup slack at SS is -3.9 ps (the 32x46 address) and the hit path's -0.4 ps, with 12.5% SLVT. 16 entries gave -2.1 ps after repair, and took 34 ps off the hit path before it. The grade keeps 24 entries. Taken on through the flow's clock tree and global routing with their repairs, the 24-entry grade has +10.7 ps of worst setup slack at SS (the set-associative read), the hit path +15.3 ps, no routing overflow, 13.3% SLVT and 47,039 cells, with no RTL change. Every endpoint that had less than 134 ps at 933 MHz keeps at least +15.3 ps there. runs/route_runtime.rst gives the cause of the long detailed routes and the plan for the grade's route, about 2 h 10 min at 8 threads.

## What is open

signoff/pending has no rows. These points are known and not closed:

- Sign-off's equivalence check compares the netlists with `scan_en` and `test_mode` low only, and its RTL check rests 3 of 23,998 compare points on 20,000 random cycles rather than a proof.
- The SRAM views are typical-only, with a 10% derate at SS and FF, so every path through an SRAM and the drop and power figures are estimates. Sign-off adds the specified sensor power to the sensor's Liberty power, so the sensor's 2.1 mW may be counted twice in the 74.1 mW.
- The block's hold margin at FF is 3.6 ps, and its worst signal slew at SS is 1.9 ps under the limit. A chip that times the block flat may read hold a few picoseconds worse than the block alone and should keep margin at the block's inputs.
- The testbench finds the `clk` edge of the enabling CONFIG purge only by a sweep (design review row 18), whose window now follows the ratio of the two clock periods. Its sync-restart case covers a fabric sync on `ls1`, not instruction 6, and only misses accepted two edges or more before the purge. These two cases, and the bench's change to the specification's ranges, came after the recorded sign-off. They ran in a later whole `make signoff` at commit 32dc2e0, which gave SIGNOFF PASS with 31 checks and the recorded figures (runs/release_1_1.rst, Sign-off with the later testbench).
- The 1066 MHz grade is not closed: no detailed route or sign-off has been run for it, and its frozen check, goals, crossings and timing in both modes are judged only in that sign-off. The proof behind its APB crossing bound assumes that `pclk` rises at most once in two `clk` periods. The project's own `scripts/reset_edges` still expects the ready outputs at edges 133 and 131, the 933 MHz block's figures.

## Using it

The test command, which CI runs:

    make ci

It runs, as five parallel jobs: `signoff run signoff/martos_tlb.toml --only lock,design,bench,mutants,coverage`; the same for the 1066 MHz grade's configuration; `make formal` (the SymbiYosys proofs that the one surviving control mutant is equivalent and that the APB crossing's held data is stable when `clk` reads it); and, for each grade, the flow through placement (`make place` and `make place-1066`, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply) followed by the project's floorplan and scan check, `signoff run --early` on the placed database, and the project's own checks (four-state reset check, ready edges after a reset in functional and test mode, SLVT share, scan shift through every chain).

Other targets: `make synth`, `make floorplan`, `make place` (with the spare cells added after detailed placement), `make cts`, `make route`, `make final` (the flow's finishing, with the threshold-swap repair of the routed database, and GDS), `make signoff` (every stage from a clean checkout to GDS, then the whole sign-off and the own checks on the final database; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make release` (`signoff run --release` with the release bars, on the database of `make signoff` and the views of `make views`, into a folder of its own), `make views` (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes, GDS and the sensor's views in build/views, each then read back by `make views-readback`), `make ir-study` (static drop of a placed or routed database at the bump pads, with drop maps by layer), `make bump-sources` (the feed points of the sign-off configuration, from the floorplan), and `make model` (the protocol model check, outside CI). For the 1066 MHz grade, `make synth-1066`, `make place-1066` and the other targets with `-1066` run the same rules in build/flow_1066. `make timing-classes` (and `-1066`) sorts every setup endpoint under a slack limit into the classes of the grade's closure, `make place-repair-1066` repairs the placed database in functional mode, and `make pin-def` writes the start of the grade's frozen check. Results go to `build/`, which may be a link to a folder kept elsewhere.

Tools the project needs:

- `signoff`, the installed sign-off command: the project's sign-off. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its ASAP7 platform, `yosys` and `openroad` (`openroad -gui` with an offscreen display for `make ir-study`), and KLayout's Python module for the GDS read-back.
- Verilator 5 and Icarus Verilog 13 (the checks refuse older Icarus versions).
- SymbiYosys (`sby`) with `yosys-smtbmc` and Yices for `make formal`.
- `rumur` (Debian package) for `make model`, which installs it when it is missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `martos_tlb` |
| `models/` | simulation models of the SRAM macros and the sensor |
| `views/` | the sensor's LEF and Liberty views |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the invalidation, sync and refill protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC; `grade_1066/` the same for the 1066 MHz grade |
| `flow/` | ORFS configuration, the floorplan, pin, grid, scan, spare-cell and clock scripts; `grade_1066/` the 1066 MHz grade's settings; the scripts of release 1.1's engineering change (`eco_change.tcl`, `eco_fill.tcl`, `eco_paths.tcl`, `eco_pictures.tcl`, `eco_probe.py`, `start_tree.sh`), which are outside the build and run from the Makefile of commit 58129cd |
| `scripts/` | the project's own checks, and `eco_points.py`, which finds the points of a change in a layout (release 1.1's change, run from the Makefile of commit 58129cd) |
| `signoff/` | sign-off configurations of both grades, the parts they share, locked limits, pending items, and the 933 MHz block's die and pins for the grade's frozen check |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | bad inputs that each own check and the testbench must fail on, and one RTL whose refill takes 7 cycles, which the testbench must pass (`bench_refill_at_7.patch`); `sensor_nodes/` is generated by `sensor_nodes.py` from sign-off's voltage files (release 1.1's run gave the same rows as release 1.0's) |
| `tests/formal/` | the proofs of the surviving control mutant and of the APB crossing's held data |
