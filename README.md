# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Routed design](runs/final.png)

The picture shows the routed design of run 36, release 1.2 (`make picture`), drawn with its routing layers and without cell outlines: the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner with their 140 um channels, and the plane SRAMs along the south edge. [runs/final_zoom.png](runs/final_zoom.png) is a window at the west end of the `row2` SRAM.

## Targets and results

| Release | Build | Commit | `make signoff` | Release run | Own checks | Power at the workload |
|---|---|---|---|---|---|---|
| 1.0 | run 23 | 21a1d12 | `SIGNOFF PASS` | `SIGNOFF PASS` | clock tree check failed (`clk_core` skew 0.611 ns against 0.6) | 153.0 mW |
| 1.1 | run 24 | 3ebd8ed | `SIGNOFF PASS` | `SIGNOFF PASS` | all pass | 153.7 mW |
| 1.2 | run 36 | 7c23ddc | `SIGNOFF PASS` | `SIGNOFF PASS` | all pass | 90.9 mW |

Each release builds from its commit with `make signoff` in a clean clone, `build/` linked to an empty folder, every stage on 8 threads, in one go from synthesis to the own checks, followed by `signoff run signoff/vdec.toml --release --out build/signoff/release` on the same build. The table of targets below is that of **release 1.2**.

**Release 1.2** is the build of run 36: `make signoff` in a clean clone of commit 7c23ddc. It gates the clock of registers that hold their value in most cycles (doc/clock_gating.rst; RTL changed after its freeze for the gating, 14c6f22, and for the reset of the reference fetcher's request word, 2df2109) and builds a smaller clock tree, which takes the workload's power from 153.7 mW in release 1.1 to 90.9 mW against the goal of 130 mW. Its sign-off run ended **`SIGNOFF PASS`** (28 checks passed, 6 not applicable; [runs/run36_signoff.txt](runs/run36_signoff.txt)), and `signoff run signoff/vdec.toml --release --out build/signoff/release` on the same build ended **`SIGNOFF PASS`** (29 passed; `lock` not applicable in the clone, which has no locked limits beside it, and passing in the repository; [runs/run36_release.txt](runs/run36_release.txt)); signoff/pending is empty. Every one of the project's own checks passed ([runs/run36_own_checks.txt](runs/run36_own_checks.txt)), so `make signoff` exited without error. The power by class of both releases, from sign-off's per-instance report, is in [runs/run36_signoff.rst](runs/run36_signoff.rst): the clock network falls from 65.4 to 29.5 mW and the flops from 57.4 to 30.1 mW, with logic at 18.8 mW and the SRAMs at 12.5 mW in both. The flow of 7c23ddc is that of 33a261d, which moved the third ECO round's clock steps into the second round (doc/flow.rst, section Second ECO round); the commits between the two change records and documents only. [runs/run36_signoff.rst](runs/run36_signoff.rst) gives the stage times, and power, the clock trees, setup and hold against release 1.1.

Worst path of each mode and check in the release run of run 36 ([runs/run36_worst_paths.txt](runs/run36_worst_paths.txt), scripts/worst_paths.py, slack over the three corners):

| Mode | Check | Slack | Corner | From | To |
|---|---|---|---|---|---|
| func | setup | +0.183 ns | slow | `u_mc.g_hlane[0].second_reg` | `u_mc.g_hlane[1].u_hlane.sum_q[5]_reg` |
| func | hold | +0.049 ns | fast | `u_ref.store[1206]_reg` | `u_ref.store[1200]_reg` |
| shift | setup | +4.135 ns | slow | `u_rdf.mem[65]_reg` | `u_ref.b0_data[65]_reg` |
| shift | hold | +0.048 ns | fast | `scan_in[11]` | `u_ovl.g_horiz[2].filter[1]_reg` |

**Release 1.1** is the build of run 24 (commit 3ebd8ed, RTL frozen at 89a5844): `SIGNOFF PASS` in `make signoff` (28 passed; [runs/run24_signoff.txt](runs/run24_signoff.txt)) and in the release run (29 passed; [runs/run24_release.txt](runs/run24_release.txt)), every own check passing ([runs/run24_own_checks.txt](runs/run24_own_checks.txt)), at 153.7 mW; its records are in [runs/run24_signoff.rst](runs/run24_signoff.rst). Runs 25 to 35 led from it to release 1.2 (runs/runs.rst): the tree and its power at the tree stage (runs 25 to 31), the gated RTL and its builds (runs 32 and 34, which missed sign-off on two split clock buffers over the fanout limit and on one hold path by 3.9 ps), and run 35, the later ECO rounds of 33a261d on run 34's first-round database, which passed sign-off with the figures that run 36 repeats.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253, with coded headers sent up to five macroblocks ahead of their coefficients, at a read latency of 96 fabric cycles; a stream that sends each header directly before its own coefficients takes 518 and does not reach 448 (throughput chapter, section Look-ahead) | bench `workload`, sign-off `bench` and `goals` |
| Core clock setup, slow corner, 5% OCV | met at 8.417 ns | met, +0.183 ns | sign-off `slack` |
| Hold, every mode and corner | met | met, worst +0.048 ns (shift mode, fast corner; functional mode +0.049 ns) | sign-off `slack` |
| Core insertion delay and skew, every flop and SRAM clock pin | at most 2.7 ns and 0.6 ns | 2.198 ns and 0.580 ns (late, slow corner, 5% derate, extracted) | `scripts/check_clock_tree.tcl` |
| SRAM clock ahead of its interface registers | 0 to 0.25 ns | 0.054 to 0.159 ns | `scripts/check_clock_tree.tcl` |
| Hold buffers | under 8% of cell area | 1.05% (1,360 cells) | `scripts/check_hold_cells.tcl` |
| Cell list | zero instances outside the approved list | 0, and no drive-16 cell off the clock tree ([runs/run36_cell_list.txt](runs/run36_cell_list.txt)) | `scripts/check_cells.tcl` |
| Outline | 3:2, long sides north and south | core 2,737.4 x 1,825.7 um (1.499), die 2,757.6 x 1,848.4 um | `scripts/check_floorplan.tcl` |
| Die area, fixed at RTL freeze | at most 5,100,000 um2 | 5,097,203 um2 | sign-off `goals` |
| Starting utilization | 52% | 52% at the start, 59.9% final (sign-off `utilisation_pct` 59.94%), no cell in an SRAM halo | `scripts/check_floorplan.tcl`, sign-off `utilisation_pct` |
| Static IR drop | 3% per rail | 0.349% on VDD, 0.392% on VSS, every TopMetal2 pin an ideal source | sign-off `ir` |
| Power at the workload, typical corner | 130 mW from release 1.2 on | 90.9 mW (release 1.1: 153.7 mW) | sign-off `power`, `goals` |
| Layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Cells, buffers and ties aside | about 94,000, as first synthesized (locked ceiling 188,000) | 94,455 synthesized, 93,940 final | sign-off `size` |
| Scan | full scan, 16 chains, one clock each | 15,796 flops in 16 chains, 3,072 bits shifted through with no mismatch | `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | none, on the synthesized and the final netlist | `scripts/reset_x_sim.sh` |
| DRC | no marker | 0 markers in the kit's main deck (590 rules); the extra rules ended with 0 markers in five of their six parts on run 36's GDS, and their first part (179 rules) had not ended after 66 minutes; the density rules were not run | sign-off `drc`, signoff/vdec_extra_drc.toml |
| LVS, antennas, placement, routing | clean | clean | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode (fanout 8); clock pin slew 68.1 ps (limit 150) | sign-off `electrical`, `clocks` |
| Bench, coverage, mutants, gate-level, equivalence | sign-off bars | 12 of 12 runs; coverage passes; 28 of 30 and 18 of 20 mutants caught (bars 85% and 70%), four survivors listed in doc/clock_gating.rst; gate-level and equivalence pass | sign-off |
| Flow against sign-off | within 2% of the period | setup +0.183 against +0.183 ns (slow), hold +0.049 against +0.0487 ns (functional, fast) | run record |

The figures come from run 36 on commit 7c23ddc ([runs/run36_signoff.rst](runs/run36_signoff.rst)): sign-off's from its release run ([runs/run36_release.txt](runs/run36_release.txt)) and its `make signoff` run ([runs/run36_signoff.txt](runs/run36_signoff.txt)), which read the same figures, the own checks from [runs/run36_own_checks.txt](runs/run36_own_checks.txt), the clock reports in runs/run36_clock_slow.txt, _typ.txt and _fast.txt, and the views' read-back in [runs/run36_views_readback.txt](runs/run36_views_readback.txt).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the testbench with twelve runs (held as released 1.1, and locked), its coverage and a rule for `cmd_ready` inside a packet, constraints for both modes, the flow from synthesis to GDS and the hand-off views, release 1.1 (run 24), and release 1.2 (run 36): `SIGNOFF PASS` in `make signoff` and in the release run, with nothing pending, every own check passing, and the workload at 90.9 mW against the goal of 130 mW. Release 1.1's power by class from sign-off's per-instance report is known from run 37, a rebuild of 3ebd8ed that reads release 1.1's 153.72 mW ([runs/run37_power_breakdown.txt](runs/run37_power_breakdown.txt)). The RTL changed after its freeze for the clock gating (14c6f22) and the request word reset (2df2109); the bench passes all twelve runs at 253 cycles a macroblock, coverage and mutants pass their bars, and `make gating-equiv` proves the gated RTL equal to release 1.1's with every gate as a wire and the reset applied to the reference as a patch.

Open:

- `clk_core` skew stands 20 ps under its limit of 0.6 ns (0.580 ns in runs 35 and 36). Its latest pins are `row0.wdata` registers behind the clock gate copy `u_ovl.u_low_cg.u_icg_split4`, fed by `clkbuf_leaf_143_clk_core`, which the second ECO round sized from drive 4 to 8. The clock fanout buffer that the round adds is timed on a placement estimate in that round; in run 34 its routed stage was 75 ps longer than that estimate.
- Four mutants survive on the gated RTL (doc/clock_gating.rst, section Surviving mutants). Two of them are gaps of the bench: mutant 92 moves the ports' timing in runs with intra macroblocks, and mutant 106 changes pixels under an east-port stall that no bench run reaches, as `scripts/mutants/mutant_witness.sh 92` and `106` show. Mutant 20 is not analysed in full. The testbench is held as released and locked, so no test was added for them.
- The RTL simulation of the reset orders at power-on that the integration notes quote (section Resets) was run on the frozen RTL of release 1.1 and not repeated on release 1.2's RTL.
- The clock gates' own branches still use `sg13g2_buf_16`, because the tree builder names no other buffer for them; sizing them after the builder put the skew over its limit (run 26).
- The clock tree stage misses its own aims (0.5 ns of skew and 2.5 ns of insertion on placement estimates); the routed figures meet their limits. With the gated design the placement estimate no longer bounds the routed figures (run 29: 3.111 ns estimated, 3.214 ns routed), so tree changes are to be judged at global route.
- `drc` runs the kit's main deck only (`decks.extra_rules = false`); signoff/vdec_extra_drc.toml runs the extra rules on their own. On run 32's GDS they ended with 862 rules and 0 markers in 64 minutes ([runs/run32_extra_drc.txt](runs/run32_extra_drc.txt)). On run 36's GDS, release 1.2, five of their six parts ended with 0 markers (93 rules), and the first part (179 rules from NW.a on) had not ended after 66 minutes beside the sign-off and release runs, when the run was stopped ([runs/run36_extra_drc.txt](runs/run36_extra_drc.txt)). The density rules are not checked and no metal fill is drawn.
- The IR figure feeds every TopMetal2 pin as an ideal source, because the SoC's bump plan is not known, so it understates the drop.
- Each ECO round reroutes a few dozen nets but takes 43 minutes on an idle machine (run 24) and 71 to 92 minutes in run 36 beside other runs, most of it in the router's first passes over the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. A clean clone of dabe9fc with an empty HOME ran it in 698 s (12 minutes) on 4 threads beside other runs, with `lock` not applicable there because nothing beside the clone held the locked limits.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/vdec.toml --record` in full into `build/signoff/vdec/` (writing runs/signoff.csv) and then the project's own checks (`make own-checks`). Every stage runs on 8 threads (`FLOW_THREADS` in flow/flow.mk), and the sign-off run with `-j 8`. In run 36, on a 15-core machine that also built run 37 at low priority until 05:14 UTC, the stages took 3 minutes to placement, 3 for the clock trees, 5 for global routing, 58 for detailed routing, 73, 92 and 71 for the three ECO rounds, and about 8 for the final database, GDS and views; the sign-off run took 23 minutes and the own checks about 5 minutes more, about 5 hours 40 minutes for `make signoff` in all. Run 24, release 1.1, took 3 hours 25 minutes on an otherwise idle machine. It ends with an error while any own check fails. `make stage-power STAGE_DB=build/vdec/4_cts.odb` gives the workload's power by class on a stage's database (netlist simulation of the bench's workload run, typical corner), and `make gating-equiv` proves the gated RTL equal to release 1.1's with every clock gate as a wire. `make cases` regenerates the bench cases from the model, the flow runs stage by stage (`make synth floorplan global_place place cts global_route detailed_route eco eco_size eco_electrical final gds views`), and doc/flow.rst describes every stage and check.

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
