# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Routed design](runs/final.png)

The picture shows the routed design of run 22 (`make picture`), drawn with its routing layers and without cell outlines: the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner with their 140 um channels, and the plane SRAMs along the south edge. [runs/final_zoom.png](runs/final_zoom.png) is a window at the west end of the `row2` SRAM.

## Targets and results

The design is routed and **not signed off**. Run 22, `make signoff` in a clean clone at commit 4a4bad3 (flow from 85df6ea, RTL frozen at 89a5844) on 8 threads, ran the full `signoff run` in both modes and every corner ([runs/run22_signoff.txt](runs/run22_signoff.txt)): 27 checks passed and only `electrical` failed, at 4 pins, which now stand in [signoff/pending](signoff/pending). Setup and hold are met at every corner in both modes, and every own check passes. Release 1.0 has not been cut: the `--release` run was not run, and it cannot pass while `electrical` is open.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253 | bench `workload`, sign-off `bench` and `goals` |
| Core clock setup, slow corner, 5% OCV | met at 8.417 ns | met, +0.118 ns | sign-off `slack` |
| Hold, every mode and corner | met | met, worst +0.054 ns (shift mode, fast corner) | sign-off `slack` |
| Core insertion delay and skew, every flop and SRAM clock pin | at most 2.7 ns and 0.6 ns | 2.529 ns and 0.582 ns (late, slow corner, 5% derate, extracted) | `scripts/check_clock_tree.tcl` |
| SRAM clock ahead of its interface registers | 0 to 0.25 ns | 0.052 to 0.145 ns | `scripts/check_clock_tree.tcl` |
| Hold buffers | under 8% of cell area | 1.00% (1,292 cells, SRAM delay cells included) | `scripts/check_hold_cells.tcl` |
| Cell list | zero instances outside the approved list | 0, and no drive-16 cell off the clock tree ([runs/run22_cell_list.txt](runs/run22_cell_list.txt)) | `scripts/check_cells.tcl` |
| Outline | 3:2, long sides north and south | core 2,736.0 x 1,825.7 um (1.499), die 2,756.2 x 1,848.4 um | `scripts/check_floorplan.tcl` |
| Die area, fixed at RTL freeze | at most 5,100,000 um2 | 5,094,540 um2 | sign-off `goals` |
| Starting utilization | 52% | 51.9% at the start, 60.0% final, no cell in an SRAM halo | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail | 0.345% on VDD, 0.373% on VSS, every TopMetal2 pin an ideal source | sign-off `ir` |
| Layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required | sign-off `routing`, `scripts/check_floorplan.tcl` |
| Cells, buffers and ties aside | about 94,000, as first synthesized (locked ceiling 188,000) | 94,172 | sign-off `size` |
| Scan | full scan, 16 chains, one clock each | 15,796 flops in 16 chains, 3,072 bits shifted through with no mismatch | `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | none, on the synthesized and the final netlist | `scripts/reset_x_sim.sh` |
| DRC | no marker | 0 markers in the kit's main deck; the extra rules and the density rules were not run | sign-off `drc` |
| LVS, antennas, placement, routing | clean | clean | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | slew met; **capacitance 370.7 fF at 1 pin** (limit 300); fanout met (worst 8, limit 8); clock pin slew met | sign-off `electrical`, `clocks` |
| Bench, coverage, mutants, gate-level, equivalence | sign-off bars | 12 of 12 runs; coverage passes; 29 of 30 and 20 of 20 mutants caught, the survivor proved equivalent; gate-level and equivalence pass | sign-off |

The figures come from run 22 ([runs/run22_closure.rst](runs/run22_closure.rst)), with the own checks in [runs/run22_own_checks.txt](runs/run22_own_checks.txt), the clock report in [runs/run22_clock_slow.txt](runs/run22_clock_slow.txt) and the views' read-back in [runs/run22_views_readback.txt](runs/run22_views_readback.txt).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL (frozen from 89a5844), the testbench with twelve runs, its coverage and a rule for `cmd_ready` inside a packet, constraints for both modes, and the flow from synthesis to GDS and the hand-off views. In run 22 the clock trees meet their limits and the clock pin slew limit, setup and hold are met in both modes at every corner, and the sign-off run passes every check but `electrical`.

Open, in [signoff/pending](signoff/pending) or listed here:

- `electrical`: the input buffer of `m_axi_rdata[48]` drives 370.7 fF (limit 300) on a 1.3 mm net that the second ECO round routed again after listing it under its margin. Fanout passed at sign-off (antenna diodes aside; an earlier listing that counted the diodes had named three fanout misses in error).
- The clock tree stage misses its own aims (0.5 ns of skew and 2.5 ns of insertion on placement estimates: 0.647 and 2.931 ns); routed, the limits hold with 18 ps of skew to spare. The row SRAMs' band leaves hang up to 970 um from the buffer above them.
- The flow's final setup figure (-0.052 ns, scaled) lies 0.170 ns from sign-off's (+0.118 ns), 2.02% of the period against the 2% asked for.
- Release 1.0, its `--release` run and its record are not done.
- `drc` runs the kit's main deck only (`decks.extra_rules = false`); the density rules are not checked and no metal fill is drawn.
- Run 22 stopped twice and make went on from the changed stage (run record); one `make signoff` without a stop has not been run on this flow.
- The flow's `read_scaled_spef` writes its scaled copy beside the SPEF, so two sessions that scale the same file at once collide.
- The IR figure feeds every TopMetal2 pin as an ideal source, because the SoC's bump plan is not known, so it understates the drop.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. A clean clone with an empty HOME ran it in 9 minutes on 4 threads, with `lock` not applicable there because nothing beside the clone held the locked limits.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/vdec.toml --record` in full into `build/signoff/vdec/` (writing runs/signoff.csv) and then the project's own checks (`make own-checks`). Every stage runs on 8 threads (`FLOW_THREADS` in flow/flow.mk), and the sign-off run with `-j 8`. In run 22 the stages took about 10 minutes to placement, 6 for the clock trees, 8 for global routing, 46 for detailed routing, 47 and 42 for the two ECO rounds, 6 for the final database, GDS and views, 18 for the sign-off run and 6 for the own checks. It ends with an error while any own check fails. `make cases` regenerates the bench cases from the model, the flow runs stage by stage (`make synth floorplan global_place place cts global_route detailed_route eco final gds views`), and doc/flow.rst describes every stage and check.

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
