#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from check_table import CannotRun, need

parser = argparse.ArgumentParser(description="Write a scan shift bench for a level's netlist, with the kit's cell models.")
parser.add_argument("--top", required=True, help="module of the level")
parser.add_argument("--netlist", required=True, nargs="+", help="netlists of the level and of the partitions in it")
parser.add_argument("--models", required=True, nargs="+", help="the kit's cell models")
parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as macro models")
parser.add_argument("--chains", required=True, type=int)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Each cell has the same function at every threshold, and the kit models only the RVT set, so the
# models are copied under the LVT and SLVT names too.
FLAVOURS = ("L", "SL")

# shift clock period, ns, and compared bits behind each chain's latency
PERIOD = 10
COMPARED = 256


def modules():
    """{module: text} of every netlist."""
    found = {}
    for netlist in arguments.netlist:
        text = Path(need(netlist, "netlist")).read_text()
        for name, body in re.findall(r"^module (\w+)\b.*?;(.*?)^endmodule", text, re.M | re.S):
            found[name] = body
    return found


def scan_flops(bodies, name):
    """Scan flops in a module and the modules that it instantiates."""
    body = bodies[name]
    count = len(re.findall(r"^\s*SDFH\w+\s", body, re.M))
    for child in bodies:
        copies = len(re.findall(rf"^\s*{child}\s", body, re.M)) if child != name else 0
        if copies:
            count += copies * scan_flops(bodies, child)
    return count


def ports(bodies, top):
    if top not in bodies:
        raise CannotRun(f"no netlist holds the module {top}")
    found = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", bodies[top], re.M)
    if not found:
        raise CannotRun(f"no ports found in {top}")
    return found


def models(out):
    text = []
    for path in arguments.models:
        source = Path(need(path, "cell model")).read_text()
        text.append(source)
        for flavour in FLAVOURS:
            text.append(re.sub(r"^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", source, flags=re.M))
    (out / "cells.v").write_text("\n".join(text))


def bench(out, found, cycles):
    chains = arguments.chains
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;"]
    for direction, width, name in found:
        lines.append(f"  logic {width or ''}{name};")
    lines += ["", f"  {arguments.top} dut (.*);", ""]
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "tck": "1'b0"}
    for direction, width, name in found:
        if direction == "input" and name != "scan_in":
            lines.append(f"  initial {name} = {held.get(name, chr(39) + '0')};")
    lines += [
        "",
        f"  always #{PERIOD / 2} tck = ~tck;",
        "",
        "  // one pseudo-random sequence a chain, shifted in on the falling edge, with the output",
        "  // sampled at the same moment",
        f"  logic [15:0] state [{chains}];",
        f"  string sent [{chains}];",
        f"  string seen [{chains}];",
        "",
        "  initial begin",
        f"    for (int chain = 0; chain < {chains}; chain++) begin",
        "      state[chain] = 16'hace1 ^ 16'(chain * 40503);",
        "      sent[chain] = \"\";",
        "      seen[chain] = \"\";",
        "    end",
        f"    repeat ({cycles}) begin",
        "      @(negedge tck);",
        f"      for (int chain = 0; chain < {chains}; chain++) begin",
        "        logic bit_out;",
        "        bit_out = scan_out[chain];",
        "        seen[chain] = {seen[chain], bit_out === 1'b1 ? \"1\" : bit_out === 1'b0 ? \"0\" : \"x\"};",
        "        scan_in[chain] = state[chain][0];",
        "        sent[chain] = {sent[chain], state[chain][0] ? \"1\" : \"0\"};",
        "        state[chain] = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5], state[chain][15:1]};",
        "      end",
        "    end",
        f"    for (int chain = 0; chain < {chains}; chain++) begin",
        "      $display(\"SCAN %0d IN %s\", chain, sent[chain]);",
        "      $display(\"SCAN %0d OUT %s\", chain, seen[chain]);",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (out / "scan_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    bodies = modules()
    found = ports(bodies, arguments.top)
    flops = scan_flops(bodies, arguments.top)
    names = {name for _, _, name in found}
    if not {"scan_in", "scan_out", "scan_en", "scan_mode", "tck"} <= names:
        raise CannotRun(f"{arguments.top} lacks scan ports")
    # A chain may hold twice its share of the scan flops before the bench runs out of cycles.
    cycles = 2 * flops // arguments.chains + 2 * COMPARED
    models(out)
    bench(out, found, cycles)
    files = [str(out / "cells.v"), *arguments.extra, *arguments.netlist, str(out / "scan_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan bench for {arguments.top}: {arguments.chains} chains, {flops} scan flops, {cycles} shift cycles")


try:
    main()
except (CannotRun, OSError) as error:
    raise SystemExit(f"scan_bench: {error}")
