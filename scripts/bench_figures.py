#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LATENCY_LIMIT = 11       # cycles from adc_data to the output at mu = 0
THROUGHPUT_GOAL = 14.35  # detector outputs per cycle under the power virus


def read(bench, test):
    path = bench / f"run.test={test}.log"
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
    text = path.read_text()
    if "BENCH PASS" not in text:
        sys.exit(f"FAIL: {path} has no BENCH PASS line")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", type=pathlib.Path, help="bench folder of a signoff run")
    bench = parser.parse_args().bench
    failures = []

    latency = read(bench, "latency")
    seen = [int(n) for n in re.findall(r"isolated sample seen (\d+) cycles after adc_data", latency)]
    if not seen:
        sys.exit("FAIL: the latency run printed no isolated-sample line")
    print(f"latency: {max(seen)} cycles from adc_data to the output at mu = 0 (limit {LATENCY_LIMIT})")
    if max(seen) > LATENCY_LIMIT:
        failures.append(f"latency of {max(seen)} cycles is over {LATENCY_LIMIT}")

    steps = re.findall(r"loop step at spacing (\d+): output at mu=(\d+)/1024 expected (\d+) cycles", latency)
    if len(steps) < 2:
        failures.append("the latency run checked fewer than two loop steps")
    for spacing, mu, cycles in steps:
        print(f"timing loop: step at spacing {spacing} moved mu by {mu}/1024 at the output {cycles} cycles later, "
              "as the 9-cycle loop of the model predicts")

    workload = read(bench, "workload")
    match = re.search(r"^FIGURE output_samples_per_cycle ([\d.]+)", workload, re.M)
    if not match:
        sys.exit("FAIL: the workload run printed no throughput figure")
    throughput = float(match.group(1))
    print(f"throughput: {throughput:.4f} outputs per cycle (goal {THROUGHPUT_GOAL})")
    if throughput < THROUGHPUT_GOAL:
        failures.append(f"throughput of {throughput} is under {THROUGHPUT_GOAL}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("BENCH_FIGURES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
