# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Routed design](runs/final.png)

The picture shows the routed design of run 24, release 1.1 (`make picture`), drawn with its routing layers and without cell outlines: the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner with their 140 um channels, and the plane SRAMs along the south edge. [runs/final_zoom.png](runs/final_zoom.png) is a window at the west end of the `row2` SRAM.

## Targets and results

| Release | Build | Commit | `make signoff` | Release run | Own checks | Power at the workload |
|---|---|---|---|---|---|---|
| 1.0 | run 23 | 21a1d12 | `SIGNOFF PASS` | `SIGNOFF PASS` | clock tree check failed (`clk_core` skew 0.611 ns against 0.6) | 153.0 mW |
| 1.1 | run 24 | 3ebd8ed | `SIGNOFF PASS` | `SIGNOFF PASS` | all pass | 153.7 mW |
| 1.2 | not released: run 35 (the second ECO round on of 33a261d, on run 34's first-round database) | 33a261d | `SIGNOFF PASS` (hold +0.049 ns, setup +0.183 ns; [runs/run35_signoff.txt](runs/run35_signoff.txt)) | not run | all pass (`clk_core` insertion 2.198 ns, skew 0.580 ns) | 90.9 mW (sign-off `power_mw`, run 35) |

Each release builds from its commit with `make signoff`. The table of targets below is that of **release 1.1**, the signed-off build.

**Release 1.1** is the build of run 24: `make signoff` in a clean clone of commit 3ebd8ed (RTL frozen at 89a5844), `build/` linked to an empty folder, every stage on 8 threads, in one go from synthesis to the own checks. Its sign-off run ended **`SIGNOFF PASS`** (28 checks passed, 6 not applicable; [runs/run24_signoff.txt](runs/run24_signoff.txt)), and `signoff run signoff/vdec.toml --release --out build/signoff/release` on the same build ended **`SIGNOFF PASS`** (29 passed; `lock` not applicable in the clone, which has no locked limits beside it, and passing in the repository; [runs/run24_release.txt](runs/run24_release.txt)); signoff/pending is empty. Every one of the project's own checks passed ([runs/run24_own_checks.txt](runs/run24_own_checks.txt)), so `make signoff` exited without error.

**Main, toward release 1.2**, is not yet released. Commit 33a261d moves the clock steps of the third ECO round (sizing slow clock stages above the latest `clk_core` pins, and a buffer for a clock net over the fanout limit) into the second round (flow/eco_clock_steps.tcl), so that the third round's hold repair times them on their routed wires (doc/flow.rst, section Second ECO round). Run 35 ran the second and third rounds and every later stage of 33a261d on run 34's first-round database, which the clean build of 33a261d writes byte for byte, and its sign-off ended `SIGNOFF PASS` with every own check passing: hold +0.049 ns, setup +0.183 ns, 90.9 mW, `clk_core` skew 0.580 ns ([runs/run35_signoff.txt](runs/run35_signoff.txt), [runs/run35_own_checks.txt](runs/run35_own_checks.txt), [runs/run35_worst_paths.txt](runs/run35_worst_paths.txt)). It is not a clean build of one commit; the clean `make signoff` of 33a261d and the release run are release 1.2's record. Run 34 is `make signoff` in a clean clone of 2df2109 (8 threads, `build/` linked to an empty folder). While its second ECO round ran, the clone's working tree was moved to d9f1a9a, whose only flow change is the third ECO round's script (flow/eco_electrical.tcl), so that round and every later stage ran d9f1a9a's flow on the stages before it, whose inputs are the same at both commits; it is not a clean build of one commit. Its sign-off ([runs/run34_signoff.txt](runs/run34_signoff.txt)) reads the workload at 90.9 mW (goal 130 mW, met; release 1.1 153.7 mW), setup +0.181 ns, and passes 27 checks, `electrical` included, but fails `slack` on one hold path (the release run of the same build too, [runs/run34_release.txt](runs/run34_release.txt)), 3.9 ps short at the fast corner in both modes ([runs/run34_worst_paths.txt](runs/run34_worst_paths.txt)): the third round sized up the drive-4 leaf above the launching register `row1.wdata[54]_reg` and put the capturing register's branch behind a new buffer, and repaired hold on estimated wires before routing them. Every own check passes ([runs/run34_own_checks.txt](runs/run34_own_checks.txt)): `clk_core` insertion 2.176 ns and skew 0.558 ns, SRAM leads 0.054 to 0.159 ns, the cell list, hold cells (1.05%), scan shift, and the four-state reset simulation on the synthesized and final netlists, which failed in run 32 and now passes since the request word of `u_ref` is reset (doc/clock_gating.rst, section Request word reset). Power by class ([runs/run34_power_breakdown.txt](runs/run34_power_breakdown.txt), scripts/power/signoff_breakdown.py): clock network 29.4 mW (4,141 buffers and 890 gates), flops 30.1 mW, logic 18.8 mW, SRAMs 12.5 mW; in run 23, release 1.0, sign-off's classes read clock network 64.7 mW, flops 57.4 mW, logic 18.4 mW and SRAMs 12.5 mW. The layout of run 34 is [runs/run34_final.png](runs/run34_final.png). Open for release 1.2: the hold path (a hold-only ECO round on the third round's extraction), then a clean `make signoff` of one commit and the release run, the integration notes' tables from that build (scripts/integration_tables.py ran on run 32's build), and release 1.1's per-instance baseline.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253 | bench `workload`, sign-off `bench` and `goals` |
| Core clock setup, slow corner, 5% OCV | met at 8.417 ns | met, +0.077 ns | sign-off `slack` |
| Hold, every mode and corner | met | met, worst +0.034 ns (functional mode, fast corner) | sign-off `slack` |
| Core insertion delay and skew, every flop and SRAM clock pin | at most 2.7 ns and 0.6 ns | 2.421 ns and 0.441 ns (late, slow corner, 5% derate, extracted) | `scripts/check_clock_tree.tcl` |
| SRAM clock ahead of its interface registers | 0 to 0.25 ns | 0.049 to 0.121 ns | `scripts/check_clock_tree.tcl` |
| Hold buffers | under 8% of cell area | 0.75% (971 cells) | `scripts/check_hold_cells.tcl` |
| Cell list | zero instances outside the approved list | 0, and no drive-16 cell off the clock tree ([runs/run24_cell_list.txt](runs/run24_cell_list.txt)) | `scripts/check_cells.tcl` |
| Outline | 3:2, long sides north and south | core 2,736.0 x 1,825.7 um (1.499), die 2,756.2 x 1,848.4 um | `scripts/check_floorplan.tcl` |
| Die area, fixed at RTL freeze | at most 5,100,000 um2 | 5,094,540 um2 | sign-off `goals` |
| Starting utilization | 52% | 51.9% at the start (59.9% final in run 23), no cell in an SRAM halo | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail | 0.349% on VDD, 0.377% on VSS, every TopMetal2 pin an ideal source | sign-off `ir` |
| Power at the workload, typical corner | 130 mW from release 1.2 on | 153.7 mW | sign-off `power`, `goals` |
| Layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Cells, buffers and ties aside | about 94,000, as first synthesized (locked ceiling 188,000) | 94,172 synthesized, 93,657 final | sign-off `size` |
| Scan | full scan, 16 chains, one clock each | 15,796 flops in 16 chains, 3,072 bits shifted through with no mismatch | `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | none, on the synthesized and the final netlist | `scripts/reset_x_sim.sh` |
| DRC | no marker | 0 markers in the kit's main deck; the extra rules and the density rules were not run | sign-off `drc` |
| LVS, antennas, placement, routing | clean | clean | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode (fanout 8); clock pin slew 39.5 ps (limit 150) | sign-off `electrical`, `clocks` |
| Bench, coverage, mutants, gate-level, equivalence | sign-off bars | 12 of 12 runs; coverage passes; 29 of 30 and 20 of 20 mutants caught, the survivor proved equivalent; gate-level and equivalence pass | sign-off |
| Flow against sign-off | within 2% of the period | setup +0.077 against +0.0773 ns, hold +0.034 against +0.0343 ns (functional, fast) | run record |

The figures come from run 24 on commit 3ebd8ed ([runs/run24_signoff.rst](runs/run24_signoff.rst)), with the own checks in [runs/run24_own_checks.txt](runs/run24_own_checks.txt), the clock reports in runs/run24_clock_slow.txt, _typ.txt and _fast.txt and the views' read-back in [runs/run24_views_readback.txt](runs/run24_views_readback.txt); the final utilization is run 23's, not read again for run 24.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the testbench with twelve runs (held as released), its coverage and a rule for `cmd_ready` inside a packet, constraints for both modes, the flow from synthesis to GDS and the hand-off views, and release 1.1: run 24 passes every check of the sign-off command, in the full run and in the release run, with nothing pending, and every own check.

Open:

- Release 1.2 and the power goal of 130 mW: run 35 (33a261d's second ECO round on, on run 34's first-round database) passes sign-off at 90.9 mW with every own check; the clean `make signoff` of 33a261d and its release run are not yet recorded. Run 34 missed sign-off hold by 3.9 ps on one path (above). The RTL changed after its freeze for the clock gating (14c6f22) and the request word reset (2df2109); the bench passes all twelve runs at 253 cycles a macroblock, coverage and mutants pass their bars, and `make gating-equiv` proves the gated RTL equal to release 1.1's with every gate as a wire and the reset applied to the reference as a patch.
- `clk_core` skew stands 20 ps under its limit of 0.6 ns in run 35 (0.580 ns). Its latest pins are `row0.wdata` registers behind the clock gate copy `u_ovl.u_low_cg.u_icg_split4`, fed by `clkbuf_leaf_143_clk_core`, which the second round sized from drive 4 to 8 (0.552 ns predicted on the first round's extraction, 0.579 ns read after that round's routing). The clock fanout buffer that the round adds is timed on a placement estimate in that round; in run 34 its routed stage was 75 ps longer than that estimate.
- Release 1.1's power by class is known from its tree stage (runs/run25_power_cts.txt) and from run 23's sign-off classes, not from sign-off's per-instance report: no sign-off build of release 1.1 was repeated to read its power/instances.tsv. scripts/power/signoff_breakdown.py ran on runs 32 and 34 (runs/run32_power_breakdown.txt, runs/run34_power_breakdown.txt); scripts/integration_tables.py wrote all six tables from run 32's build and has not yet written doc/release/, since no 1.2 release build exists.
- Four mutants survive on the gated RTL (listed in doc/clock_gating.rst). The testbench is held as released, so no test was added for them.
- The clock gates' own branches still use `sg13g2_buf_16`, because the tree builder names no other buffer for them; sizing them after the builder put the skew over its limit (run 26).
- The clock tree stage misses its own aims (0.5 ns of skew and 2.5 ns of insertion on placement estimates: 0.531 and 2.879 ns in run 24); the routed figures of release 1.1 meet their limits. With the gated design the placement estimate no longer bounds the routed figures (run 29: 3.111 ns estimated, 3.214 ns routed), so tree changes are to be judged at global route.
- `drc` runs the kit's main deck only (`decks.extra_rules = false`); signoff/vdec_extra_drc.toml runs the extra rules on their own: on run 32's GDS they ran to their end for the first time, 862 rules with 0 markers in 64 minutes on 3 jobs ([runs/run32_extra_drc.txt](runs/run32_extra_drc.txt)); they have not run on run 34's GDS. The density rules are not checked and no metal fill is drawn.
- The worst setup and hold paths of each mode are read from run 34's `make signoff` run (runs/run34_worst_paths.txt, scripts/worst_paths.py; func setup +0.181 ns, hold -0.004 ns, shift setup +4.133 ns), not yet from a release run of 1.2; run 34's final utilization is 59.94% (sign-off `utilisation_pct`, die 5,097,203 um2). The integration notes keep run 23's tables.
- The IR figure feeds every TopMetal2 pin as an ideal source, because the SoC's bump plan is not known, so it understates the drop.
- The third ECO round takes about 43 minutes for a few dozen nets, most of it in the router's first passes over the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. A clean clone with an empty HOME ran it in 9 minutes on 4 threads, with `lock` not applicable there because nothing beside the clone held the locked limits.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/vdec.toml --record` in full into `build/signoff/vdec/` (writing runs/signoff.csv) and then the project's own checks (`make own-checks`). Every stage runs on 8 threads (`FLOW_THREADS` in flow/flow.mk), and the sign-off run with `-j 8`. In run 24, on a 15-core machine, the stages took about 3 minutes to placement, 3 for the clock trees, 5 for global routing, 36 for detailed routing, 43 for each of the three ECO rounds, and 29 for the final database, GDS, views, the sign-off run and the own checks, about 3 hours 25 minutes in all. It ends with an error while any own check fails. `make stage-power STAGE_DB=build/vdec/4_cts.odb` gives the workload's power by class on a stage's database (netlist simulation of the bench's workload run, typical corner), and `make gating-equiv` proves the gated RTL equal to release 1.1's with every clock gate as a wire. `make cases` regenerates the bench cases from the model, the flow runs stage by stage (`make synth floorplan global_place place cts global_route detailed_route eco eco_size eco_electrical final gds views`), and doc/flow.rst describes every stage and check.

The project needs these installed tools: `signoff` (the machine's sign-off command, which is the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`), Python 3.11 and GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. The build folder `build/` may be a link to a folder elsewhere.

## Hand-off

`make views` writes the views from the final database, each timing model and SPEF in an OpenROAD session of its own corner, with the wire capacitance scaled by corner as sign-off scales it (x1.12 slow, x1.0 typical, x0.88 fast). `make views-readback` links a small top that instances `vdec` from its abstract and each corner's model and reports every interface against its budget. doc/integration.rst gives what the SoC provides and can rely on.

| File | Contents | Make target |
|---|---|---|
| `constraints/vdec.pins` | Pin order that the floorplan reads, each edge with its ports in order | read by `make floorplan` |
| `build/vdec/final.gds` | Layout, with the kit's cell and SRAM layouts | `make gds` |
| `build/vdec/views/vdec.lef` | Abstract: signal pins on their edges, `VDD` and `VSS` on TopMetal2, blockages on Metal1 to Metal5, TopMetal1 and TopMetal2 | `make views` |
| `build/vdec/views/vdec.v`, `vdec_pg.v` | Netlist without supplies and fill cells, and with supplies and every cell | `make views` |
| `build/vdec/views/vdec_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | Timing models of the functional mode, written without the SDC's input driving cell | `make views` |
| `build/vdec/views/vdec_*.spef` | Parasitics of each corner | `make views` |
| `build/vdec/views/vdec_func.sdc`, `vdec_shift.sdc` | Constraints of each mode as the tool reads them, without `set_driving_cell`; sources in `constraints/` | `make views` |
| `build/vdec/readback/views_readback.txt` | Interface timing of the models against the port budgets | `make views-readback` |
| `build/vdec/cells_approved.txt` | Approved cell list | `make setup` |
| Cell-list report | Count and approval of each cell master, fill and tie cells included | `make cell-report CELL_REPORT=path` |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | Top-level testbench, AXI memory model, scan shift and four-state reset benches |
| model/ | Bit-exact reference model and the case generator |
| tests/cases/ | Bench cases written by model/gen_cases.py |
| constraints/ | SDC of the functional and shift modes, pin order |
| flow/ | Yosys and OpenROAD scripts, one a stage, GDS streaming, views and their make rules |
| scripts/ | Own checks: floorplan and scan, cell list, clock tree, hold cells, scan shift and reset simulations, layout picture |
| signoff/ | signoff configuration, the locked limits, coverage exclusions and the pending list |
| doc/ | Specification, interface, design review, verification, floorplan and flow |
| runs/ | Run table, run records, report excerpts and the layout picture |
