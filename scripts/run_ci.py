#!/usr/bin/env python3
"""Runs the CI steps, in parallel where they are independent, and prints one line per step."""

import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

# step name, command, the steps it waits for
STEPS = [
    ("model-tests", "python3 -m pytest -q model", []),
    ("check-scripts", "make check-scripts", []),
    ("reg-port-meta", "make check-reg-port-meta", []),
    ("function-dim_probe", "signoff run signoff/dim_probe.toml --only lock,design,bench,mutants,coverage -j 4 "
                           "--out build/signoff/ci_dim_probe", []),
    ("function-kirtle_bsf", "signoff run signoff/kirtle_bsf.toml --only lock,design,bench,mutants,coverage -j 4 "
                            "--out build/signoff/ci_kirtle_bsf", []),
    ("flow-dim_probe", "make dim_probe-gpl", []),
    ("early-dim_probe", "make dim_probe-early", ["flow-dim_probe"]),
    ("synth-kirtle_bsf", "make kirtle_bsf-synth", []),
    ("early-kirtle_bsf", "make kirtle_bsf-early", ["synth-kirtle_bsf"]),
]


def run(name, command, log_dir):
    log = log_dir / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        code = subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
    return code, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these steps (and what they wait for)")
    args = parser.parse_args()

    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    steps = {name: (command, needs) for name, command, needs in STEPS}
    wanted = set(args.only or steps)
    for name in list(wanted):
        wanted |= set(steps[name][1])

    results = {}
    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(steps)) as pool:
        pending = [name for name, _, _ in STEPS if name in wanted]
        while pending or futures:
            for name in list(pending):
                needs = steps[name][1]
                if all(need in results for need in needs):
                    pending.remove(name)
                    if any(results[need][0] != 0 for need in needs):
                        results[name] = (1, 0.0, None)
                        print(f"FAIL  {name}: skipped because a step it needs failed", flush=True)
                    else:
                        futures[pool.submit(run, name, steps[name][0], log_dir)] = name
            if not futures:
                continue
            done, _ = concurrent.futures.wait(futures, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name = futures.pop(future)
                code, seconds, log = future.result()
                results[name] = (code, seconds, log)
                verdict = "PASS" if code == 0 else "FAIL"
                print(f"{verdict}  {name}  ({seconds:.0f} s, log {log})", flush=True)
                if code != 0:
                    tail = log.read_text(errors="replace").splitlines()[-25:]
                    print("\n".join("    " + line for line in tail), flush=True)

    failed = sum(1 for code, _, _ in results.values() if code != 0)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
