# vdec: VC-1 macroblock reconstruction block

`vdec` rebuilds VC-1 macroblocks for a media player SoC. The codec DSP on its west side sends picture settings, bitplanes, macroblock headers with motion vectors and dequantized coefficients. The block fetches reference samples over a 128-bit AXI4 read port, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on its east side. It is built flat on IHP SG13G2 at 118.8 MHz with a yield-approved cell list and eight single-port SRAMs.

![Placed design](runs/place.png)

The picture shows the placed design of run 9 (`make place`, then `make picture`): the window SRAMs along the north edge with the AXI pins between them, the row SRAMs in the south-east corner and the plane SRAMs along the south edge.

## Targets and results

The design has reached placement. The clock trees, routing and sign-off are not built yet, so nothing here is signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, worst-case 1080p stream | 448 cycles a macroblock or fewer | 253 | bench `workload`, `make bench` |
| Core clock, setup at the slow corner with 5% OCV | 8.417 ns, trial target WNS -0.42 ns at placement | WNS -0.207 ns, ideal clocks | run 9 |
| Fabric clock, setup at the slow corner with 5% OCV | 7.518 ns, trial target WNS -0.38 ns at placement | WNS +1.044 ns, ideal clocks | run 9 |
| Cells, buffers and ties aside | about 32,000, locked ceiling 64,000 (96,000 in synthesis) | 94,080 by signoff's `size` check (PASS, at most 96,000); 119,647 instances after placement | run 9, `signoff run --only size` |
| Outline | 3:2, long sides north and south | 2,739.36 x 1,829.52 um core (1.497) | run 9 |
| Starting utilization | 52% | 51.9% at the start, 55.6% after placement repair | run 9 |
| Scan | full scan, 16 chains, one clock domain each | 15,804 flops in 16 chains (14 on clk_core, 2 on clk_fab) | run 9 |
| Bench, mutants | all runs pass, mutant bars | 11 of 11 runs, 29 of 30 and 19 of 20 mutants caught | `make bench` |
| Hold, insertion delay and skew, hold-buffer area, IR drop, DRC, LVS, cell-list check | the specification's targets (doc/spec.rst) | not run yet | |

The figures come from commit 973e91b (RTL unchanged since 70e5b75). The runs are recorded in [runs/runs.rst](runs/runs.rst).

## What is closed and what is open

Closed: the specification with the interface, arithmetic and unit chapters (doc/), the bit-exact reference model and its generated cases, the RTL of all six units and the eight SRAM wrappers, the top-level testbench with eleven runs, constraints for both modes, and the flow through placement with scan stitching and the floorplan check. signoff's `lock`, `design`, `bench` and `mutants` checks pass, and its early run on the globally placed database passes `sdc`, `constrained` and `exceptions`.

Open:

- The design is about three times the planned cell count (see runs/run01_first_synthesis.rst). It is within the locked ceiling.
- Clock trees, hold repair, routing, GDS, the full `signoff run` and the project's own checks (cell list, insertion delay and skew, hold-buffer area, four-state reset simulation, scan shift simulation) are the next stage of work.
- Two mutants survive. One changes a bit of the bicubic 2-D sum that only negative sums set, where the result clips to 0 either way. The other only adds a bubble to `cmd_ready` while the intake waits inside a packet, which no port behaviour in the specification bounds.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, signoff's `lock`, `design`, `bench` and `mutants` checks, synthesis, floorplan and global placement with the floorplan check, and signoff's early run on the globally placed database. It takes about 30 minutes on 8 threads.

Other targets: `make cases` regenerates the bench cases from the model, `make setup synth floorplan global_place place` runs the flow stage by stage into `build/vdec/`, and `make check-floorplan` checks a placed database. doc/flow.rst describes every stage.

The project needs these installed tools: `signoff` (the machine's sign-off command, which is the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module for the layout picture, Python 3.11 and GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. The build folder `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | Top-level testbench and AXI memory model |
| model/ | Bit-exact reference model and the case generator |
| tests/cases/ | Bench cases written by model/gen_cases.py |
| constraints/ | SDC of the functional and shift modes, pin order |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their make rules |
| scripts/ | Floorplan and scan check, layout picture |
| signoff/ | signoff configuration and the locked limits |
| doc/ | Specification, interface, design review, floorplan and flow |
| runs/ | Run table, run records and the layout picture |
