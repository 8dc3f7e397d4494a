# Martos-TLB

Martos-TLB is the two-level, software-managed translation lookaside buffer of one Book-E embedded PowerPC core. Fetch and two load-store ports are translated in one cycle by micro-TLBs held in flip-flops (8 entries for instructions, 24 for data with two lookup ports). Their misses are looked up in parallel in a 2,048-entry, 8-way set-associative array of 4 KB pages, held in sixteen 128x64 SRAMs in two banks, and in a 32-entry fully associative array of eleven page sizes from 4 KB to 4 GB, whose real pages are in one 32x46 SRAM. Software fills and invalidates entries through the core's instruction port and the assist registers; other cores invalidate through the fabric port; an APB slave on its own clock gives the configuration, the parity and double-hit logs and the readout of a thermal and droop sensor that sits in the middle of the block. The block is built flat in ASAP7 for 933 MHz.

![routed layout](runs/final.png)

The routed block of the second full pass (signal routing; supply mesh and fill hidden): two banks of eight SRAMs, each folded into two rows, flank the sensor at the middle of the south edge, with the 32x46 SRAM above it and the logic along the north edge under the translation ports.

## Status

**Not signed off.** The second full pass (RTL of commit ce8be5a, flow at commit 0074b7e) was routed, repaired, filled and streamed to GDS, and `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF OPEN with 24 checks passed: every timing, clock, drop, routing, DRC, LVS and sensor check passed in both modes at SS, TT and FF, and every own check passed on the final database. Open, each with its figure and cause in `signoff/pending`: signal slew on two high-fanout nets, one testbench case that fails on the RTL (a micro-TLB refill lost beside a duplicate, design review row 16) on the RTL and both netlists, and, while it fails, mutants and coverage. The scan-mode run failed in that sign-off for reasons of the bench simulator and the bench, and has been mended since (below). The record is runs/second_pass.rst, and doc/signoff_summary.rst gives its timing and drop figures. The build folder was not emptied before this pass: it was rebuilt from synthesis because its settings had changed, beside results of earlier runs under other names. The RTL is frozen at commit ce8be5a.

## Targets and results

The results come from the `make signoff` run at commit 0074b7e (runs/second_pass.rst, runs/signoff.csv) unless the row says otherwise. Bench figures are the testbench on the RTL within that run. Timing through the SRAMs, power and drop rest on the SRAMs' typical-only views and the SRAMs' Liberty power plus the specified macro power, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz | slack >= 0 with 32 ps uncertainty | +8.8 ps (met) | `make signoff`, sign-off slack check |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | +20.8 ps at SS, +3.3 ps at FF (met) | same |
| SLVT share | at most 35% of cells | 12.8% (5,879 of 45,770) | same, `scripts/vt_share` on the final database |
| starting utilization | 52% | core fixed at the 52% outline (304.2 by 75.9 um, die 24,809 um2); 52.5% placed, 55.5% routed | same, `make check-floorplan` |
| routing layers | M1 to M7 signals, M8 and M9 power | held; 0 routing violations, DRC and LVS passed | same, sign-off routing, DRC and LVS checks |
| static IR drop | 2% per rail, 1% at the sensor pins | 0.870% VDD, 0.850% VSS; 0.823% at the sensor pins (met) | same, sign-off IR check and `scripts/sensor_ir` |
| sensor interface timing | met at SS and FF | met: setup slack 9.55 ns or more, hold slack +53.9 ps at SS and +9.4 ps at FF | same, functional mode |
| micro-TLB hit latency | 1 cycle | 1 | bench `test=latency` in `make signoff` |
| miss to refill latency | at most 7 cycles | 6 | same |
| invalidate-all to sync acknowledge | at most 132 cycles | 131 | same |
| hit throughput, three ports | 3000 per 1000 cycles | 3000 | bench `test=workload`, same |
| second-level lookups, two ports to alternate banks | 2000 per 1000 cycles | 2000 | bench `test=bank_lookups`, same |
| standard cells | about 50,000 (estimate) | 38,955 synthesized with 24 data micro-TLB entries, 45,770 routed without fill, tap and decap | `make signoff` (synth_cells), `scripts/vt_share` |
| signal slew | 320 ps | up to 354.5 ps at SS on 40 pins of two nets (missed) | `make signoff`, electrical check |
| mutants caught | 26 of 30, and 14 of 20 in control logic | not run while a bench run fails; 30 of 30 and 19 of 20 on the bench before the review cases, with scan_mode left out | sign-off mutants check, `--out` of its own |
| coverage | 90% of lines and branches | not run while a bench run fails; 99.8% of lines and 98.1% of branches on that bench | sign-off coverage check, `--out` of its own |

The locked limits state 100,000 planned cells, where the specification gives about 50,000. Sign-off's size check holds the synthesized netlist to 1.5 times the locked figure, so it does not bind here.

## What is open

- Signal slew: a BUFx10 with 99 loads above bank 1 reached 374 ps at FF once routed, against 253 ps on the global-route estimate, and the 33-load broadcast of one variable-size compare bit reached 325 ps. The final repair's threshold swaps cannot close it. A repair fanout limit of 24 is committed and was tried from synthesis to global routing (runs/second_pass.rst); it has not been through detailed routing.
- Testbench: `refill_duplicate_beside_new_page` (run `invalidate`) fails on the RTL (doc/design_review.rst, row 16). The fix moves the duplicate compare into the micro-TLB's entry clock-gate enables and waits for a timing run. While it fails, sign-off's mutant and coverage checks do not run.
- Scan mode: in the recorded run the `scan_mode` run failed on the RTL and both netlists, because Verilator 5.046 did not evaluate the reset synchronizer's test-mode bypass again when the bench's class tasks changed the resets, and because the bench judged outputs while the chains shift. The bench now drives those pins through a module-level process and does not judge outputs during the shift; the run then passed on the RTL and, in gate-level runs of `signoff run --only gatesim` with an `--out` of its own, on both netlists. `scripts/reset_edges` checks the test-mode reset under Icarus in CI.
- Release 1.0 and the hand-off views from a signed-off database are not made yet; `make views` and its read-back passed on the first pass's database.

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
