#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_list(design, own_runs):
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        runs.append({"plusargs": plusargs.split(), "bench": True})
    for line in Path(own_runs).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            runs.append({"plusargs": line.split(), "bench": False})
    for run in runs:
        words = dict(re.match(r"\+(\w+)=?(.*)", word).groups() for word in run["plusargs"])
        run["name"] = f"{words.get('test', 'workload')}_{words.get('seed', '1')}"
        if "shadow_reset" in words:
            run["name"] += f"_{words['shadow_reset']}_reset"
    return runs


def verdict(run, log_text):
    mismatches = [line for line in log_text.splitlines() if line.startswith("SHADOW MISMATCH")]
    shadow = "pass" if re.search(r"^SHADOW PASS", log_text, flags=re.M) and not mismatches else "FAIL"
    bench = "pass" if re.search(r"^BENCH PASS", log_text, flags=re.M) else "FAIL"
    alone = [line for line in log_text.splitlines() if line.startswith("SHADOW RESET") and " alone" in line]
    passed = shadow == "pass" and (bench == "pass" or not run["bench"])
    if not run["bench"]:
        passed = passed and any("(forced)" in line for line in alone)
    detail = f"shadow {shadow}, bench {bench}{'' if run['bench'] else ' (not judged)'}"
    if mismatches:
        detail += f", first: {mismatches[0][len('SHADOW MISMATCH '):]}"
    return passed, detail


def simulate(run, arguments, command):
    folder = Path(arguments.out) / run["name"]
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(folder / "sim.log", "w") as log:
        status = subprocess.call(command + run["plusargs"] + [f"+period_ns={arguments.period}"], cwd=folder,
                                 stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    passed, detail = verdict(run, (folder / "sim.log").read_text(errors="replace"))
    passed = passed and status == 0
    line = f"{run['name']:<32} {'pass' if passed else 'FAIL'} in {seconds:5.1f} s: {detail}"
    print(line, flush=True)
    return passed, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the gated sources")
    parser.add_argument("--shadow", required=True, help="folder of the renamed copies and the wrapper")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--runs", required=True, help="our own runs, plusargs one run a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="0.8")
    parser.add_argument("--threads", type=int, default=8, help="threads of all runs together")
    parser.add_argument("--only", default="", help="runs whose name holds this word")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    shadow = Path(arguments.shadow)
    sources = []
    for name in ("gated", "reference"):
        sources += (shadow / f"{name}.files").read_text().split()
    sources.append(str(Path(arguments.cells).resolve()))
    sources += [str(Path(f"tb/macros/{macro}.sv").resolve()) for macro in design["macros"]]
    sources += [str(Path(name).resolve()) for name in design["bench"]["files"]]
    sources.append(str((shadow / "shadow_txagg.sv").resolve()))
    command = shlex.split(os.environ["SHADOW_SIMULATE"]) + [design["bench"]["top"]] + sources

    runs = [run for run in run_list(arguments.design, arguments.runs) if arguments.only in run["name"]]
    # a run keeps about one and a half cores busy, so two threads are counted for each
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads // 2)) as pool:
        results = list(pool.map(lambda run: simulate(run, arguments, command), runs))

    failed = sum(1 for passed, _ in results if not passed)
    with open(Path(arguments.out) / "summary.txt", "w") as summary:
        summary.write("\n".join(line for _, line in results) + "\n")
    if failed:
        print(f"SHADOW FAIL ({failed} of {len(results)} runs)")
        return 1
    print(f"SHADOW PASS ({len(results)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
