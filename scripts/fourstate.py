#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge the four-state run: no control output unknown once reset has acted.")
parser.add_argument("--log", required=True)
parser.add_argument("--status", required=True, help="file with the simulator's exit code")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

CONTROLS = [f"die{port}_{name}" for port in range(4) for name in ("flit_ready", "retry_valid", "credit_valid")] \
    + [f"pcs{port}_tx_valid" for port in range(4)] + ["ahb_hreadyout", "ahb_hresp"]


def body(table):
    status = need(arguments.status, "simulator exit code").read_text().strip()
    text = need(arguments.log, "four-state log").read_text()
    if not re.search(r"^FOURSTATE (PASS|FAIL)$", text, re.M):
        raise CannotRun(f"the bench did not reach its summary (simulator exit {status}); see {arguments.log}")
    found = {name: (int(checked), int(unknown))
             for name, checked, unknown in re.findall(r"^FOURSTATE (\w+) checked (\d+) unknown (\d+)$", text, re.M)}
    for name in CONTROLS:
        if name not in found:
            raise CannotRun(f"the bench printed nothing for {name}")
        checked, unknown = found[name]
        table.add(f"{name} cycles unknown", f"{unknown} of {checked}", "0", unknown == 0 and checked > 0)
    ports = re.findall(r"^FOURSTATE port (\d) credits (\d+) ready (\S+)$", text, re.M)
    if len(ports) != 4:
        raise CannotRun("the bench printed no activity of the four ports")
    for port, credits, ready in ports:
        table.add(f"port {port} initial credits and ready", f"{credits}, ready {ready}", "credits, ready 1",
                  int(credits) > 0 and ready == "1")
    table.add("simulator exit code", status, "0", status == "0")


run("fourstate", arguments.report, body)
