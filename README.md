# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Routed design](runs/final.png)

The picture shows the routed design of run 20 (`make picture`), drawn with its routing layers and without cell outlines: the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner with their 140 um channels, and the plane SRAMs along the south edge. [runs/final_zoom.png](runs/final_zoom.png) is a window at the west end of the `row2` SRAM, where the nets that pass the SRAM run round its end.

## Targets and results

The design is routed and **not signed off**. Run 20, `make signoff` from a clean checkout, ran the full `signoff run` in both modes and every corner ([runs/run20_signoff.txt](runs/run20_signoff.txt)): it ended `SIGNOFF OPEN`, with 27 checks passed and only `clocks` (clock pin slew at 11 pins) and `electrical` (slew or capacitance at 17 pins) open. Setup and hold are met at every corner in both modes. Of the own checks only the clock tree check fails: `clk_core` skew is 3 ps over its limit and `row0`'s SRAM clock is 33 ps late. Every miss stands in [signoff/pending](signoff/pending) with its figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253 | bench `workload`, sign-off `bench` and `goals` |
| Core clock setup, slow corner, 5% OCV | met at 8.417 ns | met, +0.320 ns | sign-off `slack` |
| Fabric clock setup, slow corner, 5% OCV | met at 7.518 ns | met, +0.640 ns | sign-off's `timing/func/slow_1p08V_125C/setup.rpt` |
| Hold, every mode and corner | met | met, worst +0.058 ns (shift mode, fast corner) | sign-off `slack` |
| Core insertion delay and skew, every flop and SRAM clock pin | at most 2.7 ns and 0.6 ns | 2.451 ns and **0.603 ns** (late, slow corner, 5% derate, extracted) | `scripts/check_clock_tree.tcl` |
| SRAM clock ahead of its interface registers | 0 to 0.25 ns | 0.084 to 0.121 ns, but **`row0` 33 ps late** | `scripts/check_clock_tree.tcl` |
| Hold buffers | under 8% of cell area | 1.06% (1,358 cells, SRAM delay cells included) | `scripts/check_hold_cells.tcl` |
| Cell list | zero instances outside the approved list | 0, and no drive-16 cell off the clock tree | `scripts/check_cells.tcl` |
| Outline | 3:2, long sides north and south | core 2,736.0 x 1,825.7 um (1.499), die 2,756.2 x 1,848.4 um | `scripts/check_floorplan.tcl` |
| Starting utilization | 52% | 51.9% at the start, 59.6% final, no cell in an SRAM halo | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail | 0.39% on VDD, 0.41% on VSS, every TopMetal2 pin an ideal source | sign-off `ir` |
| Layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Cells, buffers and ties aside | about 94,000, as first synthesized (locked ceiling 188,000) | 93,657 | sign-off `size` |
| Die area, fixed at RTL freeze | at most 5,100,000 um2 | 5,094,540 um2 | sign-off `goals` |
| Scan | full scan, 16 chains, one clock each | 15,796 flops in 16 chains, 3,072 bits shifted through with no mismatch | `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | none, on the synthesized and the final netlist | `scripts/reset_x_sim.sh` |
| DRC | no marker | 0 markers in the kit's main deck; the extra rules and the density rules were not run (see below) | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| Antennas | none | none | sign-off `antenna` |
| Placement | legal | legal | sign-off `placement` |
| Routing | no violation, open or short | none | sign-off `routing` |
| Slew, capacitance, fanout | Liberty and SDC limits | **10 slew and 7 capacitance misses** at the slow corner, 1 capacitance miss at typical (17 pins, 11 of them SRAM data and address pins); clock pin slew **373 ps** at 11 pins (limit 150) | sign-off `electrical`, `clocks` |
| Bench, coverage, mutants, gate-level, equivalence | sign-off bars | 12 of 12 runs; 99.8% of lines and 99.7% of branches (the coverage check of the frozen RTL); 29 of 30 and 19 of 20 mutants caught (2 and 2 more equivalent); gate-level and equivalence pass | sign-off |

The figures come from run 20 in [runs/runs.rst](runs/runs.rst) ([runs/run20_clean_rebuild.rst](runs/run20_clean_rebuild.rst)): flow commit 8c3ff64, RTL frozen at commit 89a5844, built by `make signoff` from an empty build folder. The worst paths are in [runs/run20_worst_paths.txt](runs/run20_worst_paths.txt), the clock report in [runs/run20_clock_tree.txt](runs/run20_clock_tree.txt) and the own checks in [runs/run20_own_checks.txt](runs/run20_own_checks.txt).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL (frozen from 89a5844), the testbench with twelve runs and its coverage, constraints for both modes, and the flow from synthesis through the clock trees, global and detailed routing, two ECO rounds on the routed database, GDS and the hand-off views. `make signoff` has run from an empty build folder to the verdict and the own checks in one go (run 20), and its checkpoints through detailed routing matched the earlier runs' bit for bit on another machine. Setup and hold are met in both modes at every corner. The full `signoff run` of run 20 passes `lock`, `design`, `size`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `rtl`, `structure`, `crossings`, `grid`, `macros`, `placement`, `antenna`, `routing`, `lvs`, `drc` (main deck), `power`, `ir`, `corners`, `parasitics`, `slack`, `sdc`, `constrained`, `exceptions` and `goals`. The own checks for the cell list, hold-buffer area, utilization and outline, scan chains and four-state reset pass.

Open, each in [signoff/pending](signoff/pending) with its figure:

- `drc` runs the kit's main deck only. The extra rules are left out (`decks.extra_rules = false`), as the release bar leaves them out above 10,000 cells: in an earlier run of run 16's GDS their first part (181 rules from NW.a on) ran for over 115 minutes without ending, while five other extra-rule parts ended with no marker. The density rules are not checked, and no metal fill is drawn.
- Slew and capacitance at 17 pins (`electrical`): 11 are SRAM pins, inputs driven by delay cells and outputs, on nets whose interface cells stand far from their pins, and 6 are logic pins. The second ECO round changed none of their drivers, and why it did not list them is not yet found.
- Many SRAM interface registers stand far from their pins: up to 367 um at the window and row SRAMs after placement (`scripts/band_distance.tcl`). The band that the floorplan deals these cells into places each cell at the first SRAM pin that any of its nets reaches, and for most registers that net is the clock, a supply or a shared tie net, so they are dealt to the SRAM's centre or east end and pushed apart along the row. `BAND_PINS=1` places them by their data nets (doc/floorplan.rst). Run 21 took it through detailed routing: before the ECO rounds no SRAM pin was over a slew or capacitance limit (run 20: 114 violations there) and setup read -0.447 ns on the flow's extraction (run 20: -1.444 ns). Through both ECO rounds, sign-off (`--only slack,electrical,clocks`) then found no SRAM pin over a limit, 11 electrical pins in all and 198 ps of clock slew at 7 pins, but a -10.038 ns shift-mode output path to `scan_out[15]` that is not yet read, so it is off by default.
- `clk_core` skew (0.603 ns): the first ECO round moved leaf clock buffers to their sinks, which cut the clock slew misses from 88 to 11 pins but left long wires above some of them. A clock ECO with repeaters and leaf splits (run 19) read 0.615 ns and is not in the make rules.
- Clock pin slew at 11 sinks of one leaf of `u_ovl.high_gclk`, whose sinks the tree builder clustered up to 1 mm apart.
- `row0`'s clock is 33 ps behind its earliest interface register, after the first ECO round's delay buffer.
- The first ECO round and the final stage still time on nominal wire capacitance; only the second ECO round reads the extraction scaled as sign-off scales it (doc/flow.rst, correlation with sign-off).
- Setup repair after the clock tree can string a chain of about 40 `rebuffer` cells on one path and fail on it: run 21 met this at -0.923 ns on `u_ovl.vert_tag[5]_reg` to `u_ovl.read_mbx[0]_reg`, and the flow has no step that removes such chains. Run 20 did not meet it.
- Two mutants survive, described in doc/verification.rst.
- The IR figure feeds every TopMetal2 pin as an ideal source, because the SoC's bump plan is not known, so it understates the drop.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. A clean clone with an empty HOME ran it in 9 minutes on 4 threads, with `lock` not applicable there because nothing beside the clone held the locked limits.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/vdec.toml --record` in full into `build/signoff/vdec/` (writing runs/signoff.csv) and then the project's own checks (`make own-checks`). From an empty build folder it took 3 h 30 min on 8 and then 12 threads (run 20): 1 h 7 min to detailed routing, 1 h 3 min and 41 min for the two ECO rounds, 9 minutes for the final database, GDS and views, 24 minutes for the sign-off run and 6 for the own checks. It ends with an error while any own check fails. `make cases` regenerates the bench cases from the model, the flow runs stage by stage (`make synth floorplan global_place place cts global_route detailed_route eco final gds views`), and doc/flow.rst describes every stage and check.

The project needs these installed tools: `signoff` (the machine's sign-off command, which is the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`), Python 3.11 and GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. The build folder `build/` may be a link to a folder elsewhere.

## Hand-off

| View | File |
|---|---|
| GDS | `build/vdec/final.gds` (`make gds`) |
| Netlist | `build/vdec/views/vdec.v`, with supplies `vdec_pg.v` (`make views`) |
| Abstract | `build/vdec/views/vdec.lef` |
| Timing models | `build/vdec/views/vdec_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` |
| Parasitics | `build/vdec/views/vdec_*.spef` |
| Constraints | `build/vdec/views/vdec.sdc`; sources `constraints/vdec_func.sdc`, `constraints/vdec_shift.sdc` |
| Pin order | `constraints/vdec.pins` |
| Cell-list report | `build/vdec/reports/check_cells.txt` (`make check-cells`) |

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
