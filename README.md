# Martos-TLB

Release 1.2 of Martos-TLB, the two-level TLB of a Book-E core in ASAP7 at 933 MHz, is signed off (SIGNOFF PASS). It is release 1.1 with one change to the parity inject rule, laid out by a new run of the flow from its RTL with release 1.1's pin map, and with spare cells for later metal-only fixes.

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E embedded PowerPC core. Fetch and two load-store ports are translated in one cycle by micro-TLBs held in flip-flops (8 entries for instructions, 24 for data with two lookup ports). Their misses are looked up in parallel in a 2,048-entry, 8-way set-associative array of 4 KB pages, held in sixteen 128x64 SRAMs in two banks, and in a 32-entry fully associative array of eleven page sizes from 4 KB to 4 GB, whose real pages are in one 32x46 SRAM. Software fills and invalidates entries through the core's instruction port and the assist registers; other cores invalidate through the fabric port; an APB slave on its own clock gives the configuration, the parity and double-hit logs and the readout of a thermal and droop sensor that sits in the middle of the block. The block is built flat in ASAP7 for 933 MHz.

![routed layout](runs/release_1_2_block.png)

The routed block of release 1.2, from the final database of the run at commit 3aebef9 (signal routing; supply mesh and fill hidden): two banks of eight SRAMs, each folded into two rows, flank the sensor at the middle of the south edge, with the 32x46 SRAM above it and the logic along the north edge under the translation ports. doc/floorplan.rst, Spare cells, maps the 21 clusters of spare cells.

## Status

**Release 1.2 is signed off.** `make signoff SIGNOFF_FLAGS=--record` at commit db38db1, on the final database of the flow run at commit 3aebef9, gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, record), and every own check passed on that database (xcheck, scan_shift, vt_share, check-floorplan with the pin map, sensor_ir). `make views` wrote every view from the same database, and its read-back passed all 28 checks. The release run (`make release`) on the same database and views gave SIGNOFF PASS with 30 checks passed, the 12 planted faults and the record comparison among them (runs/release_1_2.rst). signoff/pending is empty and has been removed. The figures below come from the recorded sign-off (runs/signoff.csv).

The pins are release 1.1's: the flow places every signal pin from the committed pin map (signoff/martos_tlb_933_pins.def), and `make check-floorplan` compares each pin of the final database with it (487 ports where the map puts them).

What changed from release 1.1: the parity inject of CONFIG is cleared at the `clk` edge that decodes the entry write that takes it, so an inject written while an entry write waits for the banks stays pending for the next entry write, and CONFIG no longer shows an inject as pending once its write has been decoded (doc/interface.rst, APB register map; runs/parity_inject_pending.rst). The RTL change makes `parity_inject_taken` a decode term in `assist_registers` in place of a register. The layout is a new run of the flow of release 1.0 (placement, clock tree and routing are new; outline and grid come from the same scripts, and the pins from release 1.1's pin map), with the 504 spare cells and 63 ties of release 1.1 now added by the flow after detailed placement. A first run at commit 9612efe missed hold at FF by 3.8 ps and the clock pin slew at TT on 15 pins, and moved 224 pins. The second run, at commit 3aebef9, places the pins from the pin map, moves clock leaf buffers that stand off the centre of their sinks to that centre, and repairs hold at global routing with 15 ps of margin, and it needed no change on the routed database (runs/release_1_2.rst).

Earlier releases: release 1.1 (signed off at commit 9fb306e, an engineering change order on the layout of release 1.0, runs/release_1_1.rst) and release 1.0 (commit e56c40f, runs/closing_pass.rst). The scripts of release 1.1's change stay in the tree outside the build and run from the Makefile of commit 58129cd, where `make start`, `make eco-probe`, `make final` and `make eco-report` rebuild it. The closing change written for the first run of release 1.2 (`flow/eco_closing.tcl`) also stays outside the build and runs as `make closing` from the Makefile of commit 98afe2f. CI does not build the layout: `make ci` runs the function checks and the flow of the current RTL through placement only. From an empty build folder, `make signoff` runs every stage from synthesis to GDS (2 h 31 min at 8 threads in the run at 3aebef9) and the sign-off (10 min at 8 jobs).

The RTL was frozen at commit ce8be5a and changed three times after that: at bf28b3b, for design review row 16 (doc/design_review.rst), for release 1.1, and for release 1.2.

## Targets and results

The release 1.2 column comes from `make signoff SIGNOFF_FLAGS=--record` at commit db38db1 on the final database of the run at 3aebef9 (runs/release_1_2.rst, runs/signoff.csv), and the release 1.1 column from its recorded sign-off at commit 9fb306e (runs/release_1_1.rst). Bench figures are the testbench on the RTL within that run. Timing through the SRAMs rests on the SRAMs' typical-only views, and power and drop on the SRAMs' Liberty power plus the specified macro power, so those figures are estimates.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz | slack >= 0 with 32 ps uncertainty | +9.3 ps (met) | +8.7 ps | `make signoff`, sign-off slack check |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +15.7 ps at SS, +4.7 ps at FF (met) | +14.2 ps, +3.6 ps | same |
| SLVT share | at most 35% of cells | 11.1% (5,332 of 48,210) | 11.3% | same, `scripts/vt_share` on the final database |
| starting utilization | 52% | core fixed at the 52% outline of the RTL freeze (304.2 by 75.9 um, die 24,809 um2); 56.3% routed, 52.9% placed | 55.8% routed | same, `make check-floorplan` (52% within 6 points) |
| routing layers | M1 to M7 signals, M8 and M9 power | held; 0 routing violations, DRC and LVS passed | held | same, sign-off routing, DRC and LVS checks |
| static IR drop | 2% per rail, 1% at the sensor pins | 0.871% VDD, 0.850% VSS; 0.823% at the sensor pins (met) | 0.870%, 0.850%, 0.823% | same, sign-off IR check and `scripts/sensor_ir` |
| sensor interface timing | met at SS and FF | met: setup slack 9.6 ns or more, hold slack +59.6 ps at SS and +12.8 ps at FF | +61.2 ps, +12.6 ps hold | `scripts/port_slack` with sign-off's libraries, parasitics and constraints |
| signal slew | 320 ps | 304.0 ps at SS, 237.2 ps at FF (met) | 318.1 ps, 227.5 ps | `make signoff`, sign-off electrical check |
| clock slew at TT | 60 ps | 34.7 ps (met) | 49.3 ps | same, sign-off clock check |
| micro-TLB hit latency | 1 cycle | 1 | 1 | bench `test=latency` in `make signoff` |
| miss to refill latency | at most 7 cycles | 6 | 6 | same |
| invalidate-all to sync acknowledge | at most 132 cycles | 131 | 131 | same |
| hit throughput, three ports | 3000 per 1000 cycles | 3000 | 3000 | bench `test=workload`, same |
| second-level lookups, two ports to alternate banks | 2000 per 1000 cycles | 2000 | 2000 | bench `test=bank_lookups`, same |
| standard cells | about 50,000 (estimate) | 38,837 synthesized with 24 data micro-TLB entries; 48,210 placed and routed without fill, tap and decap, 567 of them the spare cells and their ties | 38,933 synthesized, 46,671 routed | `make signoff` (synth_cells), `scripts/vt_share` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 in control logic (the survivor is proven equivalent by `make formal`) | the same | sign-off mutant check in `make signoff` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | 99.8%, 98.4% | sign-off coverage check in `make signoff` |
| power at the workload, TT | no limit | 74.1 mW (estimate) | 74.1 mW | sign-off power check |

The worst setup path at SS is a data micro-TLB hit path (`u_ls1_port.lookup_ea[28]` to `u_ls1_port.rsp_rpn[9]`), which release 1.0 and 1.1 closed with about 9 ps. The data micro-TLB has 24 entries, the top of the allowed 12 to 24, and the design still synthesizes to fewer cells than the estimate. The locked limits state 100,000 planned cells, where the specification gives about 50,000. Sign-off's size check holds the synthesized netlist to 1.5 times the locked figure, so it does not bind here.

## 1066 MHz grade

A derivative of the block for a faster part of the chip runs `clk` at 1066.5 MHz (937.6 ps), a quarter of the LPDDR4X-4266 data rate, with the same function, latencies in cycles, ports, outline and pin map (doc/plan.rst, Speed grade 1066 MHz). Its limits are locked in signoff/martos_tlb_1066.limits.toml, and signoff/martos_tlb_1066.toml names the level `martos_tlb_1066` with design_1066.json, whose `clk` period gives every bench run `+period_ns=0.9376`. Its constraints (constraints/grade_1066) keep the port budgets of its limits and bound the held APB data by two `clk` periods, which `make formal` proves safe. Its flow (flow/grade_1066/config.mk) builds it in build/flow_1066 with the 933 MHz block's die, pins and grid, and its frozen check starts from signoff/martos_tlb_933_pins.def, the 933 MHz block's die, rows and pins written by `make pin-def` from release 1.1's final database. The grade is prepared, not closed: it has been taken through global routing, not detailed routing or sign-off.

The testbench follows the specification's ranges (runs/bench_ranges.rst). It reads the data micro-TLB size from the package `martos_tlb_config`, measures the refill latency and the ready rise at start-up and holds them to the specified bounds and between the ports, and passes at 12, 16 and 24 entries at both clock periods and on an RTL whose refill takes 7 cycles. `scripts/bench_sizes` runs it at other sizes.

At placement (runs/grade_1066_placement.rst), with 24 entries and the setup repair of `make place-repair-1066`, the worst setup slack at SS is -3.9 ps (the 32x46 address) and the hit path's -0.4 ps, with 12.5% SLVT. 16 entries gave -2.1 ps after repair, and took 34 ps off the hit path before it. The grade keeps 24 entries. Taken on through the flow's clock tree and global routing with their repairs, the 24-entry grade has +10.7 ps of worst setup slack at SS (the set-associative read), the hit path +15.3 ps, no routing overflow, 13.3% SLVT and 47,039 cells, with no RTL change. Every endpoint that had less than 134 ps at 933 MHz keeps at least +15.3 ps there. runs/route_runtime.rst gives the cause of the long detailed routes and the plan for the grade's route, about 2 h 10 min at 8 threads.

## What is open

Nothing is pending in sign-off. These points are known and not closed:

- Hold at FF has +4.7 ps (`fab_addr[30]` into `u_invalidate.fab_addr_held[30]`) and the worst signal slew at SS is 16 ps under the limit. A chip that times the block flat may read hold a few picoseconds worse than the block alone and should keep margin at the block's inputs.
- The flow's hold repair at global routing uses 15 ps of margin, chosen from one path of the first run of release 1.2. It added about 1,360 hold buffers against that run (6,650 in all), which is why the block has 1,372 more cells than the first run.
- `make pin-def` writes the pin map from the final database with a header that names release 1.1's final database. Since the flow now places the pins from that map, a new `make pin-def` would write the same pins under that header.
- Sign-off's equivalence check compares the netlists with `scan_en` and `test_mode` low only, and its RTL check rests 3 of 23,992 compare points on 20,000 random cycles rather than a proof.
- The SRAM views are typical-only, with a 10% derate at SS and FF, so every path through an SRAM and the drop and power figures are estimates. Sign-off adds the specified sensor power to the sensor's Liberty power, so the sensor's 2.1 mW may be counted twice in the 74.1 mW.
- The figures by interface and at the sensor come from `scripts/port_slack`, a query of the project's own with sign-off's libraries, parasitics and constraints, because sign-off reports only the worst input and output paths.
- The testbench finds the `clk` edge of the enabling CONFIG purge only by a sweep (design review row 18), whose window follows the ratio of the two clock periods. Its sync-restart case covers a fabric sync on `ls1`, not instruction 6, and only misses accepted two edges or more before the purge. The new parity inject case cannot place a CONFIG write at the decoding edge itself, so the rule that such a write wins is not tested.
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
| `signoff/` | sign-off configurations of both grades, the parts they share, locked limits, and the 933 MHz block's die, rows and pins, from which the flow places the pins of both grades and the grade's frozen check starts |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | bad inputs that each own check and the testbench must fail on, and one RTL whose refill takes 7 cycles, which the testbench must pass (`bench_refill_at_7.patch`); `sensor_nodes/` is generated by `sensor_nodes.py` from sign-off's voltage files (release 1.1's run gave the same rows as release 1.0's) |
| `tests/formal/` | the proofs of the surviving control mutant and of the APB crossing's held data |
