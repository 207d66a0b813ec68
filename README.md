# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Routed design](runs/final.png)

The picture shows the routed design of run 38, release 1.3 (`make picture`), drawn with its routing layers and without cell outlines: the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner with their 140 um channels, and the plane SRAMs along the south edge. [runs/final_zoom.png](runs/final_zoom.png) is a window at the west end of the `row2` SRAM.

## Targets and results

| Release | Build | Commit | `make signoff` | Release run | Own checks | Power at the workload |
|---|---|---|---|---|---|---|
| 1.0 | run 23 | 21a1d12 | `SIGNOFF PASS` | `SIGNOFF PASS` | clock tree check failed (`clk_core` skew 0.611 ns against 0.6) | 153.0 mW |
| 1.1 | run 24 | 3ebd8ed | `SIGNOFF PASS` | `SIGNOFF PASS` | all pass | 153.7 mW |
| 1.2 | run 36 | 7c23ddc | `SIGNOFF PASS` | `SIGNOFF PASS` | all pass | 90.9 mW |
| 1.3 | run 38 | 5d113ab | `SIGNOFF PASS` | `SIGNOFF PASS` | clock tree check failed (`row0` clocked 0.006 ns after its earliest interface register; skew 0.551 ns and insertion 2.502 ns met) | 91.5 mW |

Each release builds from its commit with `make signoff` in a clean clone (run 38's stages up to the first ECO round ran in that clone at aaef869, whose inputs to them are the same), `build/` linked to an empty folder, every stage on 8 threads, in one go from synthesis to the own checks, followed by `signoff run signoff/vdec.toml --release --out build/signoff/release` on the same build. The table of targets below is that of **release 1.3**, which is not signed off: one own check fails.

**Release 1.3** is the build of run 38 ([runs/run38_signoff.rst](runs/run38_signoff.rst)). It mends two decoding faults: a row-skip bit of 1 in a Norm-6 residual row with no columns made the bitplane decoder read 128 flag bits, and a configuration that loaded while the last Cr rows of a picture that stopped early were still in flight made the overlap unit send Cr row 7 as a one-word group. The bench's `edges` run has two new cases for them, which fail on release 1.2's RTL. The own clock tree check now reads the slow corner with sign-off's capacitance scaling (1.12), at which release 1.2's flow left the skew over its limit, and the ECO rounds size early clock subtrees down (doc/flow.rst, section Second ECO round). `make signoff` ended **`SIGNOFF PASS`** (28 passed; [runs/run38_signoff.txt](runs/run38_signoff.txt)) and `signoff run signoff/vdec.toml --release` on the same build ended **`SIGNOFF PASS`** (29 passed, `record` among them; [runs/run38_release.txt](runs/run38_release.txt)), with the same figures. Every own check passed but the clock tree check ([runs/run38_own_checks.txt](runs/run38_own_checks.txt)): `clk_core` insertion (2.502 ns) and skew (0.551 ns) meet their limits, but `row0.macro` is clocked 0.006 ns after its earliest interface register, outside the lead of 0 to 0.25 ns. That row stands in signoff/pending, and `make signoff` exits with an error. Setup is thinner than in release 1.2 (+0.016 against +0.183 ns), and the workload draws 91.5 mW.

**Release 1.2** is the build of run 36: `make signoff` in a clean clone of commit 7c23ddc, `SIGNOFF PASS` in it and in the release run, every own check passing as the check then read (nominal capacitance: `clk_core` skew 0.580 ns, which the run's third ECO round read as 0.603 ns with the capacitance scaled), at 90.9 mW; its records are in [runs/run36_signoff.rst](runs/run36_signoff.rst).

Worst path of each mode and check in the release run of run 38 ([runs/run38_worst_paths.txt](runs/run38_worst_paths.txt), scripts/worst_paths.py, slack over the three corners):

| Mode | Check | Slack | Corner | From | To |
|---|---|---|---|---|---|
| func | setup | +0.0156 ns | slow | `u_ovl.g_horiz[5].filter[0]_reg` | `u_ovl.g_horiz[5].partial[13]_reg` |
| func | hold | +0.0498 ns | fast | `u_rdf.mem[684]_reg` | `u_axi.in_beat[29]_reg` |
| shift | setup | +3.940 ns | slow | `u_rdf.mem[107]_reg` | `u_ref.b0_data[107]_reg` |
| shift | hold | +0.0498 ns | fast | `u_rdf.mem[684]_reg` | `u_axi.in_beat[29]_reg` |

**Release 1.1** is the build of run 24 (commit 3ebd8ed, RTL frozen at 89a5844): `SIGNOFF PASS` in `make signoff` (28 passed; [runs/run24_signoff.txt](runs/run24_signoff.txt)) and in the release run (29 passed; [runs/run24_release.txt](runs/run24_release.txt)), every own check passing ([runs/run24_own_checks.txt](runs/run24_own_checks.txt)), at 153.7 mW; its records are in [runs/run24_signoff.rst](runs/run24_signoff.rst). Runs 25 to 35 led from it to release 1.2 (runs/runs.rst): the tree and its power at the tree stage (runs 25 to 31), the gated RTL and its builds (runs 32 and 34, which missed sign-off on two split clock buffers over the fanout limit and on one hold path by 3.9 ps), and run 35, the later ECO rounds of 33a261d on run 34's first-round database, which passed sign-off with the figures that run 36 repeats.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253, with coded headers sent up to five macroblocks ahead of their coefficients, at a read latency of 96 fabric cycles; a stream that sends each header directly before its own coefficients takes 518 and does not reach 448 (throughput chapter, section Look-ahead) | bench `workload`, sign-off `bench` and `goals` |
| Core clock setup, slow corner, 5% OCV | met at 8.417 ns | met, +0.016 ns | sign-off `slack` |
| Hold, every mode and corner | met | met, worst +0.050 ns (functional and shift mode, fast corner) | sign-off `slack` |
| Core insertion delay and skew, every flop and SRAM clock pin | at most 2.7 ns and 0.6 ns | 2.502 ns and 0.551 ns (late, slow corner, 5% derate, extracted with capacitance x1.12 as sign-off) | `scripts/check_clock_tree.tcl` |
| SRAM clock ahead of its interface registers | 0 to 0.25 ns | **missed**: -0.006 ns at `row0` (0.070 to 0.142 ns at the other seven); listed in signoff/pending | `scripts/check_clock_tree.tcl` |
| Hold buffers | under 8% of cell area | 1.18% (1,521 cells) | `scripts/check_hold_cells.tcl` |
| Cell list | zero instances outside the approved list | 0, and no drive-16 cell off the clock tree ([runs/run38_cell_list.txt](runs/run38_cell_list.txt)) | `scripts/check_cells.tcl` |
| Outline | 3:2, long sides north and south | core 2,736.0 x 1,825.7 um (1.499), die 2,756.2 x 1,848.4 um | `scripts/check_floorplan.tcl` |
| Die area, fixed at RTL freeze | at most 5,100,000 um2 | 5,094,500 um2 | sign-off `goals` |
| Starting utilization | 52% | 52% at the start, 60.0% final (sign-off `utilisation_pct` 60.02%), no cell in an SRAM halo | `scripts/check_floorplan.tcl`, sign-off `utilisation_pct` |
| Static IR drop | 3% per rail | 0.382% on VDD, 0.374% on VSS, every TopMetal2 pin an ideal source | sign-off `ir` |
| Power at the workload, typical corner | 130 mW from release 1.2 on | 91.5 mW (release 1.2: 90.9 mW, release 1.1: 153.7 mW) | sign-off `power`, `goals` |
| Layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Cells, buffers and ties aside | about 94,000, as first synthesized (locked ceiling 188,000) | 93,749 synthesized, 93,234 final | sign-off `size` |
| Scan | full scan, 16 chains, one clock each | 15,801 flops in 16 chains, 3,072 bits shifted through with no mismatch | `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | none, on the synthesized and the final netlist | `scripts/reset_x_sim.sh` |
| DRC | no marker | 0 markers in the kit's main deck (590 rules); the extra rules were not run on run 38's GDS (on run 36's, five of their six parts ended with 0 markers and the first, 179 rules, had not ended after 66 minutes); the density rules were not run | sign-off `drc`, signoff/vdec_extra_drc.toml |
| LVS, antennas, placement, routing | clean | clean | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode (fanout 8); clock pin slew 72.1 ps (limit 150) | sign-off `electrical`, `clocks` |
| Bench, coverage, mutants, gate-level, equivalence | sign-off bars | 12 of 12 runs; coverage passes; 28 of 30 and 18 of 20 mutants caught (bars 85% and 70%), four survivors listed in doc/clock_gating.rst; gate-level and equivalence pass | sign-off |
| Flow against sign-off | within 2% of the period | setup +0.016 against +0.0156 ns (slow), hold +0.050 against +0.0498 ns (fast) | run record |

The figures come from run 38, `make signoff` of commit 5d113ab ([runs/run38_signoff.rst](runs/run38_signoff.rst)): sign-off's from its `make signoff` run ([runs/run38_signoff.txt](runs/run38_signoff.txt)) and its release run ([runs/run38_release.txt](runs/run38_release.txt)), the own checks from [runs/run38_own_checks.txt](runs/run38_own_checks.txt), the clock reports in runs/run38_clock_slow.txt, _typ.txt and _fast.txt (capacitance scaled by corner), and the views' read-back in [runs/run38_views_readback.txt](runs/run38_views_readback.txt).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the testbench with twelve runs (only its `workload` case is held as released), its coverage and a rule for `cmd_ready` inside a packet, constraints for both modes, the flow from synthesis to GDS and the hand-off views, release 1.1 (run 24) and release 1.2 (run 36), both `SIGNOFF PASS` with every own check passing as the checks then read. For release 1.3 (run 38): the Norm-6 residual row and the early-stopping picture are mended in the RTL, with bench cases that fail on release 1.2's RTL; the own clock tree check and the clock report scale the extracted capacitance as sign-off does; `clk_core` skew (0.551 ns) and insertion (2.502 ns) meet their limits at that corner; `make signoff` gave `SIGNOFF PASS`; the bench passes all twelve runs at 253 cycles a macroblock, and coverage and mutants pass their bars.

Open:

- Release 1.3 is not signed off: the own clock tree check fails because `row0.macro` is clocked 0.006 ns after its earliest interface register (lead aim 0 to 0.25 ns), listed in signoff/pending under `check_clock_tree`. The routed tree had that lead before the ECO rounds; their clock steps keep every lead no worse than they find it and do not move one into range. Sign-off's setup and hold at the SRAM pins pass.
- Setup slack is +16 ps in release 1.3 (worst path in the overlap unit's horizontal filter), against 183 ps in release 1.2. The third ECO round repairs no setup, and its routing of the second round's changes took 0.19 ns from the second round's estimate.
- `clk_core` skew is 49 ps under its limit at the slow corner with scaled capacitance. The second ECO round's early-subtree steps were kept one buffer at a time, because each batch moved the worst setup path (then -0.801 ns, before that round's repair) by 6 ps.
- Four mutants survive on the gated RTL (doc/clock_gating.rst, section Surviving mutants). Two of them are gaps of the bench: mutant 92 moves the ports' timing in runs with intra macroblocks, and mutant 106 changes pixels under an east-port stall that no bench run reaches, as `scripts/mutants/mutant_witness.sh 92` and `106` show. Mutant 20 is not analysed in full. No test was added for them.
- The RTL simulation of the reset orders at power-on that the integration notes quote (section Resets) was run on the frozen RTL of release 1.1 and not repeated on the RTL of releases 1.2 and 1.3.
- The clock gates' own branches still use `sg13g2_buf_16`, because the tree builder names no other buffer for them; sizing them after the builder put the skew over its limit (run 26).
- The clock tree stage misses its own aims (0.5 ns of skew and 2.5 ns of insertion on placement estimates); the routed figures meet their limits. With the gated design the placement estimate no longer bounds the routed figures (run 29: 3.111 ns estimated, 3.214 ns routed), so tree changes are to be judged at global route.
- `drc` runs the kit's main deck only (`decks.extra_rules = false`); signoff/vdec_extra_drc.toml runs the extra rules on their own. On run 32's GDS they ended with 862 rules and 0 markers in 64 minutes ([runs/run32_extra_drc.txt](runs/run32_extra_drc.txt)). On run 36's GDS, release 1.2, five of their six parts ended with 0 markers (93 rules), and the first part (179 rules from NW.a on) had not ended after 66 minutes beside the sign-off and release runs, when the run was stopped ([runs/run36_extra_drc.txt](runs/run36_extra_drc.txt)). They were not run on run 38's GDS. The density rules are not checked and no metal fill is drawn.
- `flow/eco_clock.tcl`, a clock ECO that no make rule runs, ran on the first-round database of run 16 (flow of 833ee85, RTL 89a5844) as run 19; the flow no longer needs it.
- The IR figure feeds every TopMetal2 pin as an ideal source, because the SoC's bump plan is not known, so it understates the drop.
- Each ECO round reroutes a few dozen nets but takes 43 minutes on an idle machine (run 24) and 71 to 92 minutes in runs 36 and 38 beside other runs, most of it in the router's first passes over the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. A clean clone of 0b1a8a6 with an empty HOME ran it in 509 s (8.5 minutes) on 8 threads beside other runs, with `lock` not applicable there because nothing beside the clone held the locked limits.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/vdec.toml --record` in full into `build/signoff/vdec/` (writing runs/signoff.csv) and then the project's own checks (`make own-checks`). Every stage runs on 8 threads (`FLOW_THREADS` in flow/flow.mk), and the sign-off run with `-j 8`. In run 36, on a 15-core machine that also built run 37 at low priority until 05:14 UTC, the stages took 3 minutes to placement, 3 for the clock trees, 5 for global routing, 58 for detailed routing, 73, 92 and 71 for the three ECO rounds, and about 8 for the final database, GDS and views; the sign-off run took 23 minutes and the own checks about 5 minutes more, about 5 hours 40 minutes for `make signoff` in all. Run 24, release 1.1, took 3 hours 25 minutes on an otherwise idle machine. In run 38 detailed routing took 57 minutes and the three ECO rounds 74, 81 and 71, beside the bench, CI and probes on up to 8 further threads. It ends with an error while any own check fails. `make stage-power STAGE_DB=build/vdec/4_cts.odb` gives the workload's power by class on a stage's database (netlist simulation of the bench's workload run, typical corner), and `make gating-equiv` proves the gated RTL equal to release 1.1's with every clock gate as a wire. `make cases` regenerates the bench cases from the model, the flow runs stage by stage (`make synth floorplan global_place place cts global_route detailed_route eco eco_size eco_electrical final gds views`), and doc/flow.rst describes every stage and check.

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
