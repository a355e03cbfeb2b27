# Slack of the binding paths at the slow corner with the platform's and with the kit's Liberty copies,
# and worst setup and hold of each mode at the slow and fast corners with both
# python3 scripts/liberty_copies.py [--odb FILE] [--spef FILE] [--fast-spef FILE] [--out DIR] [--both-met]
# --both-met fails the report when a mode's setup or hold misses with either copy.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/asrc/results/6_final.odb")
parser.add_argument("--spef", default="build/asrc/views/asrc_slow.spef")
parser.add_argument("--fast-spef", help="default: --spef with slow replaced by fast in its name")
parser.add_argument("--out", default="build/asrc/reports/liberty_copies")
parser.add_argument("--both-met", action="store_true")
arguments = parser.parse_args()
fast_spef = arguments.fast_spef or os.path.join(os.path.dirname(arguments.spef),
                                                os.path.basename(arguments.spef).replace("slow", "fast"))

copies = {
    "platform": os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib"),
    "kit": os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"),
}
for path in [arguments.odb, arguments.spef, fast_spef] + [os.path.join(folder, "sg13g2_stdcell_slow_1p08V_125C.lib")
                                                for folder in copies.values()]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(arguments.out, exist_ok=True)


def session(copy, script, extra=None):
    environment = dict(os.environ, OWN_ODB=arguments.odb, OWN_SPEF=arguments.spef, OWN_CORNER="slow",
                       OWN_CELL_LIBERTY=copies[copy], **(extra or {}))
    log = os.path.join(arguments.out, f"{copy}_{os.path.basename(script)[:-4]}.log")
    with open(log, "w") as out:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                       env=environment, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if not re.search(r"^standard cells from " + re.escape(copies[copy]), text, re.M):
        fail(f"{log} does not show the {copy} copy loaded")
    return log, text


def slacks(log, text):
    """Slack by path name from the loop and SRAM read lines."""
    found = {}
    for name, rest in re.findall(r"^(\S+ (?:accumulate loop|read))[^:]*: (.*)$", text, re.M):
        for check, value in re.findall(r"(setup|hold) (-?[\d.]+) ns", rest):
            found[f"{name} {check}"] = float(value)
    if not found:
        fail(f"no loop or SRAM read figures in {log}")
    return found


def worst(log, text, label):
    match = re.search(rf"^{label}: slack (-?[\d.]+) ns from (\S+) to (\S+)$", text, re.M)
    if not match:
        fail(f"no {label} in {log}")
    return float(match.group(1)), match.group(2), match.group(3)


# Worst setup and hold of each mode and corner, one session each, as the flow's stage reports
sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
conditions = {"slow": ("1p08V_125C", "1p08V_125C"), "fast": ("1p32V_m40C", "1p32V_m55C")}


def mode_timing(copy, mode, corner):
    cell_condition, sram_condition = conditions[corner]
    libs = [os.path.join(copies[copy], f"sg13g2_stdcell_{corner}_{cell_condition}.lib")]
    libs += [os.path.join(sram_folder, f"RM_IHPSG13_1P_{size}_c2_bm_bist_{corner}_{sram_condition}.lib")
             for size in ("256x64", "64x64")]
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_LIBS=" ".join(libs),
                       TIMING_ODB=arguments.odb, TIMING_PARASITICS="spef", TIMING_TREE="1",
                       TIMING_SPEF=arguments.spef if corner == "slow" else fast_spef)
    log = os.path.join(arguments.out, f"{copy}_{mode}_{corner}.log")
    with open(log, "w") as out:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "flow/timing_report.tcl"],
                       env=environment, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    found = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^worst {check} slack (-?[\d.]+) ns$", text, re.M)
        if not match:
            fail(f"no worst {check} slack in {log}")
        found[check] = float(match.group(1))
    return found


# The platform's worst setup path is timed again with the kit's copy.
with ThreadPoolExecutor(11) as pool:
    modes = {(copy, mode, corner): pool.submit(mode_timing, copy, mode, corner)
             for copy in copies for mode in ("func", "shift") for corner in ("slow", "fast")}
    loops = {copy: pool.submit(session, copy, "scripts/loop_slack.tcl") for copy in copies}
    platform_worst = worst(*session("platform", "scripts/worst_path.tcl"), "worst setup path")
log, text = session("kit", "scripts/worst_path.tcl", {"OWN_FROM": platform_worst[1], "OWN_TO": platform_worst[2]})
kit_given = worst(log, text, "given path")
kit_worst = worst(log, text, "worst setup path")

figures = {copy: slacks(*future.result()) for copy, future in loops.items()}
missing = set(figures["platform"]) ^ set(figures["kit"])
if missing:
    fail(f"figures only in one copy: {', '.join(sorted(missing))}")
order = sorted(figures["platform"], key=lambda name: ("loop" not in name, name))
rows = [(name, figures["platform"][name], figures["kit"][name]) for name in order]
rows.append((f"worst setup path, to {platform_worst[2]}", platform_worst[0], kit_given[0]))

print(f"slow corner, {arguments.odb}, {arguments.spef}")
print(f"platform copy {copies['platform']}")
print(f"kit copy      {copies['kit']}")
width = max(len(name) for name, _, _ in rows)
print(f"{'path':<{width}}  platform      kit  kit - platform")
for name, platform, kit in rows:
    print(f"{name:<{width}}  {platform:8.3f} {kit:8.3f}  {kit - platform:+8.3f}")
print(f"worst setup path with the kit copy: {kit_worst[0]:.3f} ns from {kit_worst[1]} to {kit_worst[2]}")

print(f"slow corner {arguments.spef}, fast corner {fast_spef}")
print(f"{'mode':<6} {'corner':<6} {'check':<6} {'platform':>8} {'kit':>8}")
misses = []
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        figures_by_copy = {copy: modes[(copy, mode, corner)].result() for copy in copies}
        for check in ("setup", "hold"):
            print(f"{mode:<6} {corner:<6} {check:<6} {figures_by_copy['platform'][check]:8.3f} "
                  f"{figures_by_copy['kit'][check]:8.3f}")
            misses += [f"{copy} copy {mode} {corner} {check} {figures_by_copy[copy][check]:.3f} ns"
                       for copy in copies if figures_by_copy[copy][check] < 0]
largest = max(rows, key=lambda row: abs(row[2] - row[1]))
summary = (f"{len(rows)} paths and 8 mode timings with both copies, largest path difference "
           f"{largest[2] - largest[1]:+.3f} ns ({largest[0]})")
if misses and arguments.both_met:
    fail(f"{summary}; misses: {', '.join(misses)}")
if misses:
    print(f"misses: {', '.join(misses)}")
print(f"PASS: {summary}")
