#!/usr/bin/env python3
# Simulation models for a vdec netlist

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the cell and SRAM model list for an Icarus run on a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--clk-to-q", default="0.1", help="flop and latch output delay in ns")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cell_file = os.path.join(cell_dir, "sg13g2_stdcell.v")
    udp_file = os.path.join(cell_dir, "sg13g2_udp.v")
    for path in (cell_file, udp_file):
        if not os.path.isfile(path):
            sys.exit(f"sim_models: missing kit model {path}")

    # collect modules and cell types of the netlist
    with open(args.netlist) as handle:
        netlist = handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
    used = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", netlist, re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            continue
        empty = match.group(3) is not None
        used[cell] = used.get(cell, True) and empty

    # copy the kit cells, without any the netlist defines itself
    with open(cell_file) as handle:
        cells = handle.read()
    kit_cells = set(re.findall(r"^module\s+(\w+)", cells, re.M))
    blocks = re.split(r"(?=^//\s*type:)", cells, flags=re.M)
    kept = []
    for block in blocks:
        names = re.findall(r"^module\s+(\w+)", block, re.M)
        if names and names[0] in defined:
            continue
        kept.append(block)
    cells = "".join(kept)

    # Give every flop and latch output a clock-to-Q delay. In a zero-delay run a flop behind
    # more clock buffers or a clock gate would otherwise sample its neighbour's new value.
    cells, count = re.subn(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #({args.clk_to_q}) (\2,", cells, flags=re.M)
    if count == 0:
        sys.exit("sim_models: no flop outputs found in the kit model")

    os.makedirs(args.out_dir, exist_ok=True)
    cells_out = os.path.abspath(os.path.join(args.out_dir, "sg13g2_stdcell_q.v"))
    with open(cells_out, "w") as handle:
        handle.write(cells)
    files = [cells_out, udp_file]

    # add the SRAM models in use
    srams = sorted(cell for cell in used if cell.startswith("RM_IHPSG13_") and cell not in defined)
    for cell in srams:
        path = os.path.join(sram_dir, cell + ".v")
        if not os.path.isfile(path):
            sys.exit(f"sim_models: no kit model for {cell}")
        files.append(path)
    if srams:
        files.append(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    # stub cells without pins that nothing models, fail on any other unknown cell
    missing = sorted(cell for cell in used if cell not in defined and cell not in kit_cells and cell not in srams)
    stubs = [cell for cell in missing if used[cell]]
    unknown = [cell for cell in missing if not used[cell]]
    if unknown:
        sys.exit("sim_models: no model for " + " ".join(unknown))
    if stubs:
        stub_out = os.path.abspath(os.path.join(args.out_dir, "stubs.v"))
        with open(stub_out, "w") as handle:
            for cell in stubs:
                handle.write(f"module {cell} ();\nendmodule\n")
        files.append(stub_out)

    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"sim_models: {len(used)} cell types, {count} delayed outputs, {len(srams)} SRAM types, {len(stubs)} stubs")


if __name__ == "__main__":
    main()
