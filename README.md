# Martos-TLB

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E embedded PowerPC core. Fetch and two load-store ports are translated in one cycle by micro-TLBs held in flip-flops (8 entries for instructions, 24 for data with two lookup ports). Their misses are looked up in parallel in a 2,048-entry, 8-way set-associative array of 4 KB pages, held in sixteen 128x64 SRAMs in two banks, and in a 32-entry fully associative array of eleven page sizes from 4 KB to 4 GB, whose real pages are in one 32x46 SRAM. Software fills and invalidates entries through the core's instruction port and the assist registers; other cores invalidate through the fabric port; an APB slave on its own clock gives the configuration, the parity and double-hit logs and the readout of a thermal and droop sensor that sits in the middle of the block. The block is built flat in ASAP7 for 933 MHz.

![routed layout](runs/final.png)

The routed block: two banks of eight SRAMs, each folded into two rows, flank the sensor at the middle of the south edge, with the 32x46 SRAM above it and the logic along the north edge under the translation ports.

## Status

**Not signed off.** The first full pass is complete: the design was routed, filled and streamed to GDS, and `make signoff` ran the whole sign-off (both modes, SS, TT and FF) and the project's own checks on it. The verdict was SIGNOFF FAIL with 23 checks passed and six failed (routing, IR drop, slack, clock slew, electrical and exceptions). The exceptions and the shift-mode output timing were constraint faults and have been mended (runs/first_signoff.rst). The other misses need a new layout and are listed with their figures and causes in `signoff/pending`. Every own check passed on the final database. The RTL is frozen at commit ce8be5a.

## Targets and results

The results come from the `make signoff` run of the routed design at commit 1c1e2a4 (RTL of commit ce8be5a), recorded in runs/first_signoff.rst and runs/signoff.csv. Bench figures are the testbench on the RTL within that run. Timing through the SRAMs, power and drop rest on the SRAMs' typical-only views and the specification's power figures, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz | slack >= 0 with 32 ps uncertainty | -31.7 ps at SS, 19 endpoints (missed) | `make signoff`, runs/first_signoff.rst |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | -1.5 ps at FF, one endpoint (missed); met at SS | same |
| SLVT share | at most 35% of cells | 12.9% (5,898 of 45,770) | same, `scripts/vt_share` on the final database |
| starting utilization | 52% | 52.4% placed, 55.5% routed, core 304.2 by 75.9 um | same, `make check-floorplan` |
| routing layers | M1 to M7 signals, M8 and M9 power | held; 8 M4 spacing faults at abutted SRAM rows (missed) | same, sign-off routing check |
| static IR drop | 2% per rail, 1% at the sensor pins | 3.56% VDD, 3.99% VSS (missed); 0.53% at the sensor pins | same, sign-off IR check and `scripts/sensor_ir` |
| sensor interface timing | met at SS and FF | met: setup slack 9.56 ns or more, hold slack +16.0 ps at FF and +66.6 ps at SS | same, functional mode |
| micro-TLB hit latency | 1 cycle | 1 | bench `test=latency` in `make signoff` |
| miss to refill latency | at most 7 cycles | 6 | same |
| invalidate-all to sync acknowledge | at most 132 cycles | 131 | same |
| hit throughput, three ports | 3000 per 1000 cycles | 3000 | bench `test=workload`, same |
| second-level lookups, two ports to alternate banks | 2000 per 1000 cycles | 2000 | bench `test=bank_lookups`, same |
| standard cells | about 50,000 (estimate) | 38,955 synthesized with 24 data micro-TLB entries, 45,770 routed without fill, tap and decap | `make signoff` (synth_cells), `scripts/vt_share` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 | same, sign-off mutants check |
| coverage | 90% of lines and branches | 99.8% of lines (1,001 of 1,003), 98.1% of branches (420 of 428) | same, sign-off coverage check |

The locked limits state 100,000 planned cells, where the specification gives about 50,000. Sign-off's size check holds the synthesized netlist to 1.5 times the locked figure, so it does not bind here.

## What is open

Each miss below stands in `signoff/pending` with its figure. Fixes for all the layout misses are committed since the recorded run and have been tried at placement, clock tree, global routing or on the first pass's database, but not yet through a full pass, so `make signoff` at the current commit rebuilds the layout from synthesis on.

- Routing: the two SRAM rows of each bank abutted, which left 8 M4 spacing faults. The upper row now stands 2.16 um higher; a trial of that floorplan routed with no violation (runs/row_step_trial.rst).
- SRAM clocks: each SRAM clock pin hung on a register-tree leaf (104 ps of slew at TT, 60 ps allowed). Each SRAM now has its own clock buffer (runs/sram_clock_buffers.rst).
- `scan_out` ports had no buffer behind their test_mode gates; each now has one.
- Timing after routing: routing cost about 33 ps at the 32x46 SRAM's address. Repair now aims 20 ps past zero before routing, and the final step swaps threshold flavours on the routed database; on the first pass's database that left no setup endpoint under +5 ps in the flow's view (runs/route_repair.rst).
- Static drop: 3.56% on VDD and 3.99% on VSS against 2%. Nearly all of it was lost in the thin M8 and M9 mesh; the grid and the bump model are rebuilt, and a study on a placed database gives 0.87% and 0.85% (runs/ir_grid.rst).
- Slew after routing (up to 337 ps against 320 ps on scan enable pins): repair now aims 15% inside the limits.
- Testbench: two runs fail on the RTL and are listed misses, and while they fail the mutant and coverage checks cannot run (doc/plan.rst, Testbench; doc/design_review.rst, row 16).

The outline is fixed at the RTL freeze's coordinates (die area 24,809 um2, a goal of at most 24,810 um2 in the locked limits). The clock gates were once expected to break the port registers' spread: sign-off's check of the port registers passed at every corner (at most 37.3 ps from the mean at SS, 53.6 ps allowed). `make views` now reads every view back; on the first pass's database it passed.

## Using it

The test command, which CI runs:

    make ci

It runs, as three parallel jobs: `signoff run signoff/martos_tlb.toml --only lock,design,bench,mutants,coverage`; `make formal` (the SymbiYosys proof that the one surviving control mutant is equivalent); and the flow through placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply) followed by the project's floorplan and scan check, `signoff run --early` on the placed database, and the project's own checks (four-state reset check, ready edges after a reset in functional and test mode, SLVT share, scan shift through every chain).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (threshold-swap repair on the routed database, then GDS), `make signoff` (every stage from a clean checkout to GDS, then the whole sign-off and the own checks on the final database; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make views` (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes, GDS and the sensor's views in build/views, each then read back by `make views-readback`), `make ir-study` (static drop of a placed or routed database at the bump pads, with drop maps by layer), `make bump-sources` (the feed points of the sign-off configuration, from the floorplan), and `make model` (the protocol model check, outside CI). Results go to `build/`, which may be a link to a folder kept elsewhere.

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
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | bad inputs that each own check must fail on |
| `tests/formal/` | the proof of the surviving control mutant |
