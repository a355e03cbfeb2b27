# Port slack through each timing model against the flat layout, one session for each side
# python3 scripts/model_vs_flat.py [--views DIR] [--odb FILE] [--out DIR]
#
# The chip times the block through its models, so a model may be pessimistic at a port but
# never optimistic by more than BOUND. A port that has a path on one side only fails too,
# because then the model lost or invented a check.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Largest model slack over flat slack, at any port, mode, corner and check
BOUND = 0.010

# Ports outside the bound
# The frame syncs are asynchronous. Flat timing bounds each by a maximum delay of one clock
# period to its synchronizer, which the model can only carry as a setup arc, and neither a
# setup nor a hold check at the chip means anything for them.
ASYNCHRONOUS = {"fs_in", "fs_out"}

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/asrc/views")
parser.add_argument("--odb", default="build/asrc/results/6_final.odb")
parser.add_argument("--out", default="build/asrc/reports/model_vs_flat")
parser.add_argument("--slow-libs", default=os.environ.get("FLOW_SLOW_LIBS", ""))
parser.add_argument("--fast-libs", default=os.environ.get("FLOW_FAST_LIBS", ""))
parser.add_argument("--shown", type=float, default=0.010, help="list pessimism larger than this, in ns")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


libraries = {"slow": arguments.slow_libs.split(), "fast": arguments.fast_libs.split()}
for corner, files in libraries.items():
    if not files:
        fail(f"no {corner} Liberty, give --{corner}-libs")
os.makedirs(arguments.out, exist_ok=True)
tech = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
runs = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
for mode, corner in runs:
    for kind in ("", "_hold"):
        model = os.path.join(arguments.views, f"asrc_{mode}_{corner}{kind}.lib")
        if not os.path.isfile(model):
            fail(f"no model {model}")


def session(mode, corner, side):
    log = os.path.join(arguments.out, f"{mode}_{corner}_{side}.log")
    environment = dict(os.environ, MODEL_SIDE=side, MODEL_MODE=mode, MODEL_CORNER=corner,
                       MODEL_VIEWS=arguments.views, MODEL_ODB=arguments.odb, MODEL_TECH_LEF=tech,
                       MODEL_LIBS=" ".join(libraries[corner]))
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                 "scripts/model_ports.tcl"], env=environment, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status or not re.search(r"^PASS:", text, re.M):
        fail(f"{side} session of {mode} at {corner} did not finish, see {log}")
    ports = {port: (setup, hold) for port, setup, hold in
             re.findall(r"^port (\S+) setup (\S+) hold (\S+)$", text, re.M)}
    if not ports:
        fail(f"no port figures in {log}")
    return ports


with ThreadPoolExecutor(4) as pool:
    futures = {(mode, corner, side): pool.submit(session, mode, corner, side)
               for mode, corner in runs for side in ("flat", "model")}
results = {key: future.result() for key, future in futures.items()}

findings = []
table = open(os.path.join(arguments.out, "ports.txt"), "w")
table.write("mode corner port check flat model model-flat\n")
for mode, corner in runs:
    flat = results[(mode, corner, "flat")]
    model = results[(mode, corner, "model")]
    if set(flat) != set(model):
        findings.append(f"{mode} {corner}: ports differ ({sorted(set(flat) ^ set(model))})")
    worst = {}
    pessimistic = []
    asynchronous = []
    without = set()
    for port in sorted(set(flat) & set(model)):
        for index, check in enumerate(("setup", "hold")):
            a, b = flat[port][index], model[port][index]
            if (a == "none") != (b == "none"):
                findings.append(f"{mode} {corner}: {port} {check} only {'flat' if b == 'none' else 'in the model'}")
                continue
            if a == "none":
                without.add(f"{port} {check}")
                continue
            difference = float(b) - float(a)
            table.write(f"{mode} {corner} {port} {check} {float(a):.4f} {float(b):.4f} {difference:+.4f}\n")
            if port in ASYNCHRONOUS:
                asynchronous.append(f"{port} {check} {float(a):.3f} flat, {float(b):.3f} model")
                continue
            for side, value in (("optimism", difference), ("pessimism", -difference)):
                key = (check, side)
                if key not in worst or value > worst[key][0]:
                    worst[key] = (value, port)
            if difference > BOUND:
                findings.append(f"{mode} {corner}: {port} {check} {float(a):.3f} flat, {float(b):.3f} model, "
                                f"optimistic by {difference:.3f} ns")
            elif -difference > arguments.shown:
                pessimistic.append(f"{port} {check} {float(a):.3f} flat, {float(b):.3f} model")
    summary = ", ".join(f"{check} {side} {value:.3f} ns ({port})" if value > 0 else f"{check} {side} none"
                        for (check, side), (value, port) in sorted(worst.items()))
    print(f"{mode} {corner}: {len(flat)} ports, worst model - flat slack: {summary}")
    print(f"  no check in this mode: {' '.join(sorted(without)) or 'none'}")
    for line in pessimistic:
        print(f"  pessimistic: {line}")
    for line in asynchronous:
        print(f"  asynchronous, outside the bound: {line}")
table.close()
if findings:
    for finding in findings:
        print(f"finding: {finding}")
    fail(f"{len(findings)} port checks optimistic by more than {BOUND:.3f} ns or timed on one side only")
print(f"PASS: {len(runs)} pairs of models within {BOUND:.3f} ns of flat timing at every synchronous port")
