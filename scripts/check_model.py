import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_bench_cases as cases

REPORT_LINE = re.compile(r"^REPORT (-?\d+) ([0-9a-f]{10}) ([0-9a-f]{10}) cycle (\d+)$")
READ_LINE = re.compile(r"^APB ([0-9a-f]{3}) ([0-9a-fxz]{8}) ([01xz]) cycle (\d+)$")


def run_bench(binary, test, seed, lanes, period, timeout):
    arguments = [binary, "+test=" + test]
    if seed is not None:
        arguments.append("+seed=%d" % seed)
    arguments.append("+lanes=%d" % lanes)
    arguments.append("+period_ns=%s" % period)
    start = time.time()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.time() - start
    return result.stdout.splitlines() + result.stderr.splitlines(), time.time() - start


def compare_reports(received, script):
    """Own reports in order; a report lost to a reset may be missing, no other."""
    problems = []
    expected = [report["words"] for report in script.macro.reports]
    index = 0
    for first, last in received:
        while index < len(expected) and expected[index] != [first, last] and index in script.optional:
            index += 1
        if index >= len(expected):
            problems.append("unexpected report %010x %010x" % (first, last))
            continue
        if expected[index] != [first, last]:
            problems.append("report %d: %010x %010x, model %010x %010x" % (index, first, last, *expected[index]))
        index += 1
    for missing in range(index, len(expected)):
        if missing not in script.optional:
            problems.append("report %d missing: model %010x %010x" % (missing, *expected[missing]))
    return problems


def compare_reads(received, script):
    problems = []
    if len(received) != len(script.reads):
        problems.append("%d register reads, model has %d" % (len(received), len(script.reads)))
    for number, ((address, value, error), (model_address, model_value, mask, model_error)) in enumerate(
            zip(received, script.reads)):
        if address != model_address:
            problems.append("read %d at %03x, model reads %03x" % (number, address, model_address))
        elif value is None or (value & mask) != model_value or error != model_error:
            problems.append("read %d of %03x: %s error %s, model %08x error %d under mask %08x" % (
                number, address, "unknown" if value is None else "%08x" % value, error, model_value,
                model_error, mask))
    return problems


def parse_runs(text):
    runs = []
    for item in text.split():
        test, _, seed = item.partition(":")
        runs.append((test, int(seed) if seed else None))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--runs", required=True, help="test or test:seed, separated by spaces")
    parser.add_argument("--lanes", type=int, default=2, choices=[2, 4], help="lane count of the design under test")
    parser.add_argument("--period", default="0.941")
    parser.add_argument("--timeout", type=float, default=300)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.binary):
        print("check-model: no bench binary at %s" % arguments.binary)
        return 1
    cases.follow_lanes(arguments.lanes)
    pool = cases.build_pool()
    failures = 0
    print("%-12s %8s %8s %7s %s" % ("run", "reports", "reads", "seconds", "result"))
    for test, seed in parse_runs(arguments.runs):
        if test not in cases.RUNS:
            print("%-12s unknown run" % test)
            failures += 1
            continue
        lines, seconds = run_bench(arguments.binary, test, seed, arguments.lanes, arguments.period, arguments.timeout)
        problems = []
        reports = []
        reads = []
        if lines is None:
            problems.append("timed out after %.0f s" % seconds)
            lines = []
        for line in lines:
            match = REPORT_LINE.match(line)
            if match:
                reports.append((int(match.group(2), 16), int(match.group(3), 16)))
                continue
            match = READ_LINE.match(line)
            if match:
                value = match.group(2)
                reads.append((int(match.group(1), 16), None if re.search("[xz]", value) else int(value, 16),
                              match.group(3) == "1"))
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts:
            problems.append("the run did not finish")
        elif verdicts[-1] != "BENCH PASS":
            problems.append("the bench says: " + verdicts[-1])
        script = cases.build(test, pool)
        problems += compare_reports(reports, script)
        problems += compare_reads(reads, script)
        print("%-12s %8d %8d %7.1f %s" % (test, len(reports), len(reads), seconds,
                                          "match" if not problems else "DIFFERENT"))
        for problem in problems[:20]:
            print("    " + problem)
        failures += bool(problems)
    print("check-model: %s" % ("PASS" if failures == 0 else "FAIL, %d runs differ from the model" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
