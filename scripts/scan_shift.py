#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shifts a pattern through every scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build" / "orfs" / "results" / "asap7"
REPORTS = ROOT / "build" / "orfs" / "reports" / "asap7"

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")

# The ICG's statetable gives Yosys no function, so its model is written here
ICG_MODEL = """module ICG{size}_ASAP7_75t_{tag} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}:\n" + "\n".join(tail))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def netlist_of(source, work, name):
    """Verilog of a database or netlist, without physical-only cells."""
    source = Path(source)
    if source.suffix == ".v":
        return source
    target = work / f"{name}.v"
    script = work / f"{name}_write.tcl"
    script.write_text(
        f"read_db {source}\n"
        f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {target}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / f"{name}_write.log")
    return target


def chain_lengths(report):
    """Chain lengths by port index from a stitch report."""
    lengths = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        fail(f"no chains in {report}")
    return lengths


def module_cells(netlist, module):
    """Cell types instantiated in one module of a netlist, with counts."""
    counts = {}
    inside = False
    for line in Path(netlist).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1].split("(")[0] == module
        elif words[0] == "endmodule":
            inside = False
        elif inside and len(words) >= 2 and re.match(r"^[A-Za-z]\w*$", words[0]) \
                and words[0] not in ("input", "output", "inout", "wire", "assign", "reg"):
            counts[words[0]] = counts.get(words[0], 0) + 1
    if not counts:
        fail(f"module {module} not found in {netlist}")
    return counts


def scan_flops(counts):
    return sum(count for cell, count in counts.items() if cell.startswith("SDF"))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work, cells):
    models = work / "cells.v"
    if not models.exists():
        libraries = []
        for vt in VT_TAGS:
            for group in LIBERTY_GROUPS:
                found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
                if not found:
                    fail(f"no {group} {vt} Liberty file under {PLATFORM}")
                libraries.append(found[0])
        commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
        commands.append(f"write_verilog -noattr {models}.tmp")
        run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log")
        Path(f"{models}.tmp").rename(models)

    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    extra = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        match = re.match(r"^ICG(x\w+)_ASAP7_75t_(\w+)$", cell)
        if match:
            extra.append(ICG_MODEL.format(size=match.group(1), tag=match.group(2)))
        elif PHYSICAL_CELLS.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
    stubs = work / "cells_extra.v"
    stubs.write_text("// ICG models and empty physical cells, written by scan_shift.py\n" + "".join(extra))
    return [models, stubs]


# ----------------------------------------------------------------------------
# Tile stand-in
# ----------------------------------------------------------------------------

def tile_standin(work, lengths):
    """Scan-only cfr_tile: the ports of its RTL and two inverting shift
    registers of the stitched chain lengths, functional outputs low."""
    header = (ROOT / "rtl" / "cfr_tile.sv").read_text().split(");", 1)[0]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    if not ports:
        fail("no ports found in rtl/cfr_tile.sv")
    lines = ["// Scan-only stand-in of cfr_tile, written by scan_shift.py", "module cfr_tile ("]
    lines.append(",\n".join(f"  {direction} logic {width or ''} {name}" for direction, width, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for chain in range(2):
        length = lengths[chain]
        lines.append(f"  logic [{length - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) "
                     f"chain_{chain} <= {{~chain_{chain}[{length - 2}:0], scan_in[{chain}]}};")
        lines.append(f"  assign scan_out[{chain}] = ~chain_{chain}[{length - 1}];")
    lines.append("endmodule")
    target = work / "cfr_tile_standin.v"
    target.write_text("\n".join(lines) + "\n")
    return target


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift test of a stitched netlist")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--variant", default="base", help="flow variant of the level")
    parser.add_argument("--tile-variant", default="base", help="flow variant of the tile model at the top")
    parser.add_argument("--netlist", help="netlist or database, default the variant's 3_place.odb")
    parser.add_argument("--chains", help="stitch report, default the variant's 3_3_scan_chains.rpt")
    parser.add_argument("--tile-netlist", help="tile netlist or database at the top, in place of the stand-in")
    parser.add_argument("--tile-chains", help="tile stitch report at the top")
    parser.add_argument("--work", help="build directory")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    arguments = parser.parse_args()

    started = time.time()
    design = "cfr_tile" if arguments.level == "tile" else "cfr_top"
    work = Path(arguments.work or ROOT / "build" / "scan" / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    source = arguments.netlist or RESULTS / design / arguments.variant / "3_place.odb"
    report = arguments.chains or REPORTS / design / arguments.variant / "3_3_scan_chains.rpt"
    for path in (source, report):
        if not Path(path).exists():
            fail(f"{path} does not exist")
    netlist = netlist_of(source, work, design)
    lengths = chain_lengths(report)
    counts = module_cells(netlist, design)

    # Expected length of every scan port
    flops = scan_flops(counts)
    if sum(lengths.values()) != flops:
        fail(f"{design} has {flops} scan flops, its chains hold {sum(lengths.values())}")
    expected = dict(lengths)
    sources = [netlist]
    defines = []
    config = []
    if arguments.level == "top":
        tile_report = arguments.tile_chains or REPORTS / "cfr_tile" / arguments.tile_variant / "3_3_scan_chains.rpt"
        if not Path(tile_report).exists():
            fail(f"{tile_report} does not exist")
        tile_lengths = chain_lengths(tile_report)
        for lane in range(16):
            for chain in range(2):
                expected[2 * lane + chain] = tile_lengths[chain]

        # Each tile is its stitched netlist, compiled once for the 16
        # instances, or by default a scan-only stand-in with its chain lengths
        if arguments.tile_netlist:
            tile_netlist = netlist_of(arguments.tile_netlist, work, "cfr_tile")
            tile_counts = module_cells(tile_netlist, "cfr_tile")
            if sum(tile_lengths.values()) != scan_flops(tile_counts):
                fail(f"cfr_tile has {scan_flops(tile_counts)} scan flops, its chains hold "
                     f"{sum(tile_lengths.values())}")
            for cell, count in tile_counts.items():
                counts[cell] = counts.get(cell, 0) + count
            sources.append(tile_netlist)
            vlt = work / "scan_shift.vlt"
            vlt.write_text('`verilator_config\nno_inline -module "cfr_tile"\n')
            config.append(str(vlt))
        else:
            sources.append(tile_standin(work, tile_lengths))
        sources.append(PLATFORM / "verilog" / "fakeram7_256x32.v")
        defines.append("+define+SCAN_TOP")

    ports = 44 if arguments.level == "top" else 2
    if sorted(expected) != list(range(ports)):
        fail(f"chain reports cover ports {sorted(expected)}, expected 0 to {ports - 1}")
    max_length = 2 * max(expected.values())

    # Build and run
    models = cell_models(work, counts)
    binary = work / "obj" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "--Mdir", str(work / "obj"), "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"-GMaxLength={max_length}", *defines, *config,
               str(ROOT / "tb" / "scan_shift_tb.sv"), *map(str, sources), *map(str, models)]
    run(command, work / "verilator.log")
    built = time.time()

    log = work / "shift.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    output = log.read_text()
    print(output, end="")

    measured = {int(chain): int(length)
                for chain, length in re.findall(r"^chain (\d+) length (\d+)$", output, re.M)}
    problems = re.findall(r"^chain \d+ broken.*$", output, re.M)
    for port in range(ports):
        if port not in measured:
            if not any(line.startswith(f"chain {port} ") for line in problems):
                problems.append(f"chain {port} has no result")
        elif measured[port] != expected[port]:
            problems.append(f"chain {port} shifts through {measured[port]} flops, "
                            f"{expected[port]} expected")
    if result.returncode != 0 and not problems:
        problems.append(f"simulation stopped with status {result.returncode}")
    if "PASS" not in output and not problems:
        problems.append("simulation ended without a result")

    print(f"scan_shift: {design}, {ports} chains, {sum(expected.values())} flops, "
          f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if problems:
        fail("\n  " + "\n  ".join(problems))
    print(f"scan_shift: PASS every chain delivers the pattern after its expected length")


if __name__ == "__main__":
    main()
