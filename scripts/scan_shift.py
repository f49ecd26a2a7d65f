#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

CHAIN = re.compile(r"^SCAN chain (\d+): (\d+) flops$", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the chain description {path}: {error}")
    chains = {int(index): int(length) for index, length in CHAIN.findall(text)}
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} describes no complete set of chains")
    return [chains[index] for index in range(len(chains))]


def kit_libs(kit, corner):
    script = f'source {{{kit}}}; puts [join $kit_libs({corner}) "\\n"]'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot read the kit file {kit}: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line]


def rvt_logic_libs(libs, corner):
    """The RVT logic and flop libraries beside the kit's RVT buffers, which the routing ECO may use."""
    buffers = [lib for lib in libs if "INVBUF_RVT" in lib]
    if not buffers:
        fail("the kit lists no RVT buffer library")
    folder = os.path.dirname(buffers[0])
    found = []
    for name in (f"asap7sc7p5t_AO_RVT_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_OA_RVT_{corner}_nldm_211120.lib.gz",
                 f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"):
        matches = glob.glob(os.path.join(folder, name))
        if len(matches) != 1:
            fail(f"no single library {name} in {folder}")
        found += matches
    return found


def cell_models(kit, work):
    """Write Verilog models of every kit cell from its Liberty functions."""
    models = os.path.join(work, "cells.v")
    script = []
    libs = kit_libs(kit, "SS")
    for lib in libs + rvt_logic_libs(libs, "SS"):
        if lib.endswith(".gz"):
            plain = os.path.join(work, os.path.basename(lib)[:-3])
            with gzip.open(lib, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
            lib = plain
        script.append(f"read_liberty -ignore_miss_func {lib}")
    # Clock gates are statetable cells, which read_liberty leaves without logic, so they come from
    # their own model.
    script.append("delete ICG*")
    script.append(f"write_verilog -noattr {models}")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True, env=env)
    if result.returncode or not os.path.exists(models):
        fail(f"yosys could not write the cell models: {result.stderr.strip()[-2000:]}")
    return models


def physical_cells(netlist, work):
    """Write empty modules for cells that are instantiated without connections, such as taps and fill."""
    text = open(netlist).read()
    names = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)))
    path = os.path.join(work, "physical.v")
    with open(path, "w") as handle:
        for name in names:
            handle.write(f"module {name};\nendmodule\n")
    return path


def cut_chain(netlist, work):
    """Copy the netlist with the scan input of one mid-chain flop tied low."""
    text = open(netlist).read()
    pattern = re.compile(r"(SDFH\w+\s+\S+\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) < 2:
        fail(f"{netlist} has no scan flop to cut")
    match = matches[len(matches) // 2]
    name = re.match(r"SDFH\w+\s+(\S+)", match.group(1)).group(1)
    print(f"CUT scan input of {name} ({match.group(2).strip()}) tied low")
    broken = os.path.join(work, "cut_" + os.path.basename(netlist))
    with open(broken, "w") as handle:
        handle.write(text[:match.start(2)] + "1'b0" + text[match.end(2):])
    return broken


def testbench(netlist, top, lengths, cycles, seed, work):
    header = open(netlist).read(400000)
    start = header.find(f"module {top}")
    if start < 0:
        fail(f"{netlist} has no module {top}")
    ports = []
    for direction, msb, lsb, name in PORT.findall(header[start:]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    names = {name for _, name, _ in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{netlist} has no port {needed}")

    chains = len(lengths)
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in lengths]
    lines = ["module scan_shift_tb;", "  logic clk = 1'b0;", f"  logic [{chains - 1}:0] scan_in;",
             f"  wire [{chains - 1}:0] scan_out;"]
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CYCLES = {cycles};")
    for chain, (length, pattern) in enumerate(zip(lengths, patterns)):
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain} = {cycles}'h{pattern:x};")
    lines.append(f"  int errors [{chains}];")
    lines.append(f"  int checked [{chains}];")
    lines.append("  initial begin")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++) begin errors[chain] = 0; checked[chain] = 0; end")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #2;")
    # After the rising edge of cycle n, the chain's output holds the bit shifted in at cycle
    # n - length + 1, inverted once for each QN stage.
    for chain, length in enumerate(lengths):
        inverted = length % 2
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        checked[{chain}]++;")
        lines.append(f"        if (scan_out[{chain}] !== (PATTERN_{chain}[cycle - {length - 1}] ^ 1'b{inverted})) errors[{chain}]++;")
        lines.append("      end")
    lines.append("      #3 clk = 1'b0;")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++)")
    lines.append('      $display("SCAN chain %0d: %0d mismatches in %0d bits", chain, errors[chain], checked[chain]);')
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++)")
    lines.append('      if (errors[chain] != 0 || checked[chain] == 0) $fatal(1, "FAIL scan chain %0d", chain);')
    lines.append('    $display("PASS every scan chain shifts its pattern");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for chain, length in enumerate(lengths):
        print(f"CHAIN {chain}: {length} flops, {'inverting' if length % 2 else 'not inverting'}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="log of the scan stitching, one line a chain")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="rename_stage")
    parser.add_argument("--icg", nargs="+",
                        default=["tests/cases/ICGx2_ASAP7_75t_L.v", "tests/cases/ICGx8DC_ASAP7_75t_L.v",
                                 "tests/cases/ICGx8DC_ASAP7_75t_SL.v"])
    parser.add_argument("--sram", default="tb/fakeram7_128x64.sv")
    parser.add_argument("--cut", action="store_true", help="tie one scan input low first; the run must then fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lengths = read_chains(args.chains)
    netlist = cut_chain(args.netlist, args.work) if args.cut else args.netlist
    cycles = max(lengths) + 256
    bench = testbench(netlist, args.top, lengths, cycles, args.seed, args.work)
    models = cell_models(args.kit, args.work)
    physical = physical_cells(netlist, args.work)

    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--Mdir", build, "--build-jobs", str(args.jobs),
               "-o", "scan_shift", bench, netlist, models, physical, *args.icg, args.sram]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        fail(f"verilator could not build the bench: {result.stderr.strip()[-3000:]}")
    result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode:
        print(result.stderr.strip()[-2000:])
        fail(f"scan shift of {netlist}")
    if "PASS every scan chain" not in result.stdout:
        fail(f"the scan shift bench of {netlist} ended without a verdict")
    print(f"PASS scan shift of {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
