import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FAULT = re.compile(r"^BENCH FAIL|(^|\W)Error\b|Assertion failed")


def bench_runs(design_path):
    design = json.load(open(design_path, encoding="utf-8"))
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        runs.append((name, words + [f"+period_ns={period}"]))
    return runs


def run_path(out_dir, name, suffix):
    return os.path.join(out_dir, name.replace("=", "_").replace(",", "_") + suffix)


def run(bench, name, words, out_dir, data_arg, seconds):
    log_path = run_path(out_dir, name, ".log")
    data_path = run_path(out_dir, name, ".dat")
    if os.path.exists(data_path):
        os.remove(data_path)

    start = time.monotonic()
    command = [bench] + words + [f"{data_arg}{data_path}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    elapsed = time.monotonic() - start

    lines = open(log_path, encoding="utf-8", errors="replace").read().splitlines()[1:]
    faults = [line for line in lines if FAULT.search(line)]
    if status != 0:
        verdict = f"FAIL (exit {status})"
    elif faults:
        verdict = f"FAIL ({faults[0].strip()[:60]})"
    elif "BENCH PASS" not in lines:
        verdict = "FAIL (no BENCH PASS)"
    elif not os.path.exists(data_path):
        verdict = "FAIL (no coverage data)"
    else:
        verdict = "pass"
    return name, verdict, elapsed, data_path


def main():
    parser = argparse.ArgumentParser(description="Every bench run of a design description on a built bench")
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", help="the built bench")
    parser.add_argument("--out", required=True, help="folder for each run's log and coverage data")
    parser.add_argument("--data-arg", help="plusarg that names the coverage data file")
    parser.add_argument("--list", action="store_true", help="print the data file of each run, and run nothing")
    parser.add_argument("--only", help="run only the run of this name")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=float, default=300.0, help="time-out of one run")
    args = parser.parse_args()

    runs = bench_runs(args.design)
    if args.only:
        runs = [r for r in runs if r[0] == args.only]
        if not runs:
            print(f"no run named {args.only}")
            return 1
    if args.list:
        print(" ".join(run_path(args.out, name, ".dat") for name, _ in runs))
        return 0
    if not args.bench or not args.data_arg:
        parser.error("a run needs --bench and --data-arg")
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run(args.bench, r[0], r[1], args.out, args.data_arg, args.seconds), runs))
    failed = 0
    for name, verdict, elapsed, _ in results:
        print(f"{name:<28} {elapsed:5.1f} s  {verdict}")
        failed += verdict != "pass"
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
