#!/usr/bin/env python3
# Asynchronous resets on held crossing data

import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
PASS_THROUGH = {"$buf", "$pos"}


def fail(message):
    print(f"crossing_reset: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("config", nargs="?", default="signoff/ppi_top_fix.toml")
parser.add_argument("--rtl", default=os.environ.get("CROSSING_RTL", "build/fix/rtl"))
parser.add_argument("--out", default=os.path.join(os.environ.get("IO_BUILD", "build/io"), "crossing_reset"))
args = parser.parse_args()
os.chdir(Path(__file__).resolve().parents[2])

# read the qualified crossings
try:
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(config["design"]) as handle:
        design = json.load(handle)
    top = design["top"]
    sources = [Path(name).name for name in design["files"]]
    macros = [macro["name"] for macro in config.get("macro", [])]
    registers = [name for crossing in config.get("crossing", []) if crossing.get("scheme") == "qualified"
                 for name in crossing["from"]]
except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
    fail(f"cannot read {args.config} or its design: {error!r}")
if not registers:
    fail(f"no qualified crossing in {args.config}")
print(f"crossing_reset: {len(registers)} held registers of qualified crossings in {args.config}")

# elaborate the top from the RTL folder
rtl = Path(args.rtl)
files = [rtl / name for name in sources]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    fail(f"missing in {rtl}: {' '.join(missing)}")
modules = {path.stem for path in files}
blackboxes = " ".join(f"--blackboxed-module {name}" for name in macros if name in modules)
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
libraries += [kit / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in macros if name not in modules]
for library in libraries:
    if not library.is_file():
        fail(f"missing library {library}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = out / "proc.json"
netlist.unlink(missing_ok=True)
script = out / "elaborate.ys"
script.write_text("".join(f"read_liberty -lib {library}\n" for library in libraries) +
                  f"read_slang -j 2 -D FUNCTIONAL -I {rtl} --top {top} {blackboxes} {' '.join(map(str, files))}\n"
                  f"hierarchy -check -top {top}\n"
                  "proc\n"
                  "memory_collect\n"
                  f"write_json {netlist}\n")
print(f"crossing_reset: elaborating {top} from {rtl}, log in {out}/yosys.log")
try:
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=300)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"yosys did not finish: {error!r}")
if result.returncode != 0 or not netlist.is_file():
    print(result.stdout + result.stderr)
    fail(f"yosys stopped with status {result.returncode}")

# map every bit to the cell that drives it
module = json.loads(netlist.read_text())["modules"][top]
nets = module["netnames"]
drivers = {}
for cell_name, cell in module["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                drivers[bit] = (cell, port, index)
bit_names = {}
for net_name, net in sorted(nets.items(), key=lambda item: item[1]["hide_name"]):
    for index, bit in enumerate(net["bits"]):
        bit_names.setdefault(bit, net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")
memories = {cell["parameters"]["MEMID"].lstrip("\\"): cell for cell in module["cells"].values()
            if cell["type"] == "$mem_v2"}


def register_bits(name):
    if name in nets:
        return nets[name]["bits"]
    base, _, select = name.partition("[")
    if base in nets and select.endswith("]") and select[:-1].isdigit():
        net = nets[base]
        offset = int(select[:-1]) - net.get("offset", 0)
        if net.get("upto", 0):
            offset = len(net["bits"]) - 1 - offset
        if 0 <= offset < len(net["bits"]):
            return [net["bits"][offset]]
    return None


def flop_of(bit):
    # Follow buffers back to the storage cell, since a port of a flattened instance can be a copy.
    while bit in drivers and drivers[bit][0]["type"] in PASS_THROUGH:
        cell, port, index = drivers[bit]
        bit = cell["connections"]["A"][index]
    return drivers.get(bit, (None, None, None))[0]


def async_control(cell):
    for port in ("ARST", "ALOAD", "SET", "CLR"):
        if port in cell["connections"]:
            bit = cell["connections"][port][0]
            return f"{port} {bit_names.get(bit, bit)}"
    return "?"


# check each held register
flagged = 0
broken = 0
for name in registers:
    if name in memories:
        print(f"  clean   {name}: memory, no reset on its words")
        continue
    bits = register_bits(name)
    if bits is None:
        print(f"  missing {name}: no such register in {top}")
        broken += 1
        continue
    cells = [flop_of(bit) for bit in bits]
    async_cells = [cell for cell in cells if cell is not None and cell["type"] in ASYNC_TYPES]
    sync_count = sum(1 for cell in cells if cell is not None and cell["type"] in SYNC_TYPES)
    if async_cells:
        types = sorted({cell["type"] for cell in async_cells})
        controls = sorted({async_control(cell) for cell in async_cells})
        print(f"  async   {name}: {len(async_cells)} of {len(bits)} bits cleared or set asynchronously "
              f"({', '.join(types)}, {'; '.join(controls)})")
        flagged += 1
    elif sync_count != len(bits):
        others = sorted({cell["type"] if cell else "no driver" for cell in cells} - SYNC_TYPES)
        print(f"  unknown {name}: {len(bits) - sync_count} of {len(bits)} bits not held in a flop ({', '.join(others)})")
        broken += 1
    else:
        print(f"  clean   {name}: {len(bits)} bit{'s' if len(bits) > 1 else ''}, no asynchronous reset")

if flagged or broken:
    print(f"crossing_reset: FAIL: {flagged} held registers with an asynchronous reset, {broken} not found as registers")
    sys.exit(1)
print(f"crossing_reset: PASS: {len(registers)} held registers without an asynchronous reset")
