# Martos-TLB

Release 1.0 of Martos-TLB, the two-level TLB of a Book-E core in ASAP7 at 933 MHz, is signed off: `make signoff` from an empty build folder gave SIGNOFF PASS, and `signoff run --release` on its database gave SIGNOFF PASS with 30 checks passed (not applicable: frozen, antenna, rebuilt, levels).

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E embedded PowerPC core. Fetch and two load-store ports are translated in one cycle by micro-TLBs held in flip-flops (8 entries for instructions, 24 for data with two lookup ports). Their misses are looked up in parallel in a 2,048-entry, 8-way set-associative array of 4 KB pages, held in sixteen 128x64 SRAMs in two banks, and in a 32-entry fully associative array of eleven page sizes from 4 KB to 4 GB, whose real pages are in one 32x46 SRAM. Software fills and invalidates entries through the core's instruction port and the assist registers; other cores invalidate through the fabric port; an APB slave on its own clock gives the configuration, the parity and double-hit logs and the readout of a thermal and droop sensor that sits in the middle of the block. The block is built flat in ASAP7 for 933 MHz.

![routed layout](runs/final.png)

The routed block of release 1.0 (signal routing; supply mesh and fill hidden): two banks of eight SRAMs, each folded into two rows, flank the sensor at the middle of the south edge, with the 32x46 SRAM above it and the logic along the north edge under the translation ports.

## Status

**Release 1.0, signed off.** Release 1.0 is the design of commit caf1cf7 (RTL of commit bf28b3b), released at commit e56c40f. From an empty build folder at 8 threads, `make signoff SIGNOFF_FLAGS=--record` built it to GDS and gave SIGNOFF PASS with 28 checks passed, and every own check passed on the final database (`scripts/xcheck`, `scripts/scan_shift`, `scripts/vt_share`, `make check-floorplan`, `scripts/sensor_ir`). `make views` wrote the hand-off views from the same database and read all of them back (28 checks passed), and `signoff run signoff/martos_tlb.toml -j 8 --release --out build/signoff/release` (the command of `make release`) at commit e56c40f on that database and those views gave SIGNOFF PASS with 30 checks passed (not applicable: frozen, antenna, rebuilt, levels). Commit e56c40f differs from caf1cf7 only in runs/signoff.csv, the `release` target of the Makefile and the inputs of the planted sensor drop fault. signoff/pending holds no row. The record is runs/closing_pass.rst, and doc/signoff_summary.rst gives the timing, drop, power and size figures of that run. doc/integration.rst gives the pin map, budgets, clock arrival, supply model, reset and test rules and the views. The released design is rebuilt by `make signoff` from commit e56c40f.

The RTL was frozen at commit ce8be5a and changed once after that, at bf28b3b, for design review row 16 (doc/design_review.rst): the data micro-TLB no longer loses a new page's refill beside a duplicate.

## Targets and results

The results come from the closing run, `make signoff SIGNOFF_FLAGS=--record` at commit caf1cf7 (runs/closing_pass.rst, runs/signoff.csv). Bench figures are the testbench on the RTL within that run. Timing through the SRAMs rests on the SRAMs' typical-only views, and power and drop on the SRAMs' Liberty power plus the specified macro power, so those figures are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz | slack >= 0 with 32 ps uncertainty | +9.5 ps (met) | `make signoff`, sign-off slack check |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +14.6 ps at SS, +4.1 ps at FF (met) | same |
| SLVT share | at most 35% of cells | 11.5% (5,285 of 46,100) | same, `scripts/vt_share` on the final database |
| starting utilization | 52% | core fixed at the 52% outline (304.2 by 75.9 um, die 24,809 um2); 53% placed, 55.5% routed | same, `make check-floorplan` and the flow's placement report |
| routing layers | M1 to M7 signals, M8 and M9 power | held; 0 routing violations, DRC and LVS passed | same, sign-off routing, DRC and LVS checks |
| static IR drop | 2% per rail, 1% at the sensor pins | 0.870% VDD, 0.850% VSS; 0.823% at the sensor pins (met) | same, sign-off IR check and `scripts/sensor_ir` |
| sensor interface timing | met at SS and FF | met: setup slack 9.41 ns or more, hold slack +61.3 ps at SS and +12.7 ps at FF | same, functional mode |
| signal slew | 320 ps | 316.8 ps at SS, 235.8 ps at FF (met) | same, sign-off electrical check |
| clock slew at TT | 60 ps | 49.1 ps (met) | same, sign-off clock check |
| micro-TLB hit latency | 1 cycle | 1 | bench `test=latency` in `make signoff` |
| miss to refill latency | at most 7 cycles | 6 | same |
| invalidate-all to sync acknowledge | at most 132 cycles | 131 | same |
| hit throughput, three ports | 3000 per 1000 cycles | 3000 | bench `test=workload`, same |
| second-level lookups, two ports to alternate banks | 2000 per 1000 cycles | 2000 | bench `test=bank_lookups`, same |
| standard cells | about 50,000 (estimate) | 39,167 synthesized with 24 data micro-TLB entries, 46,100 routed without fill, tap and decap | `make signoff` (synth_cells), `scripts/vt_share` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 in control logic (the survivor is proven equivalent by `make formal`) | sign-off mutant check in `make signoff` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.4% of branches | sign-off coverage check in `make signoff` |
| power at the workload, TT | no limit | 74.1 mW (estimate) | sign-off power check |

The data micro-TLB has 24 entries, the top of the allowed 12 to 24, and the design still synthesizes to fewer cells than the estimate. The locked limits state 100,000 planned cells, where the specification gives about 50,000. Sign-off's size check holds the synthesized netlist to 1.5 times the locked figure, so it does not bind here.

## What is open

Nothing is open in signoff/pending. These points are known and not closed:

- Sign-off's equivalence check rests 3 of 23,998 compare points on 20,000 random cycles rather than a proof, and it compares the netlists with `scan_en` and `test_mode` low only.
- The SRAM views are typical-only, with a 10% derate at SS and FF, so every path through an SRAM and the drop and power figures are estimates. Sign-off adds the specified sensor power to the sensor's Liberty power, so the sensor's 2.1 mW may be counted twice in the 74.1 mW.
- The block's hold margin at FF is 4.1 ps. A chip that times the block flat may read hold a few picoseconds worse than the block alone and should keep margin at the block's inputs.
- The closing run's sign-off ran in a worktree without the locked limits beside it, so its lock check was not applicable there. The release run, from the main checkout on the same build folder, compared the lock.

## Using it

The test command, which CI runs:

    make ci

It runs, as three parallel jobs: `signoff run signoff/martos_tlb.toml --only lock,design,bench,mutants,coverage`; `make formal` (the SymbiYosys proof that the one surviving control mutant is equivalent); and the flow through placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply) followed by the project's floorplan and scan check, `signoff run --early` on the placed database, and the project's own checks (four-state reset check, ready edges after a reset in functional and test mode, SLVT share, scan shift through every chain).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (threshold-swap repair on the routed database, then GDS), `make signoff` (every stage from a clean checkout to GDS, then the whole sign-off and the own checks on the final database; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make release` (`signoff run --release` with the release bars, on the database of `make signoff` and the views of `make views`, into a folder of its own), `make views` (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes, GDS and the sensor's views in build/views, each then read back by `make views-readback`), `make ir-study` (static drop of a placed or routed database at the bump pads, with drop maps by layer), `make bump-sources` (the feed points of the sign-off configuration, from the floorplan), and `make model` (the protocol model check, outside CI). Results go to `build/`, which may be a link to a folder kept elsewhere.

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
| `tests/cases/` | bad inputs that each own check must fail on; `sensor_nodes/` is generated by `sensor_nodes.py` from the closing run's voltage files |
| `tests/formal/` | the proof of the surviving control mutant |
