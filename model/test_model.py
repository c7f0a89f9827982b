#!/usr/bin/env python3
"""Thaw-CHK reference model tests."""

import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import thaw_chk_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# RVC words and their 32-bit equivalents
RVC_PAIRS = [
    (0x4505, 0x00100513),
    (0x852E, 0x00B00533),
    (0x8082, 0x00008067),
    (0x1141, 0xFF010113),
    (0xE406, 0x00113423),
    (0x60A2, 0x00813083),
    (0x411C, 0x00052783),
    (0xA001, 0x0000006F),
    (0xC101, 0x00050063),
    (0x1101, 0xFE010113),
    (0x8105, 0x00155513),
    (0x2505, 0x0015051B),
]

# Multiply and divide residue checks: operation, a, b, rd value, store data, passes
M = model.MASK64
MULDIV = [
    ("mul", 6, 7, 42, 0, True),
    ("mul", 6, 7, 43, 0, False),
    ("mul", M, 2, M - 1, M, True),
    ("mulhu", M, M, M - 1, 1, True),
    ("mulw", 0x7FFFFFFF, 2, model.sext(0xFFFFFFFE, 32), 0xFFFFFFFE, True),
    ("div", 7, 2, 3, 1, True),
    ("div", 7, 2, 2, 3, False),
    ("div", (-7) & M, 2, (-3) & M, (-1) & M, True),
    ("div", (-7) & M, 2, (-4) & M, 1, False),
    ("divu", 5, 0, M, 5, True),
    ("div", 1 << 63, M, 1 << 63, 0, True),
    ("rem", 7, 2, 1, 3, True),
    ("remuw", 7, 2, 1, 3, True),
]


def normal(value):
    if isinstance(value, str) and value.startswith("0x"):
        return int(value, 16)
    if isinstance(value, list):
        return [normal(item) for item in value]
    if isinstance(value, dict):
        return {key: normal(item) for key, item in value.items()}
    return value


def compare(name, expected, actual, problems):
    if normal(expected) != normal(actual):
        problems.append("%s: expected %s, got %s" % (name, json.dumps(expected), json.dumps(actual)))


def run_case(path):
    with open(path) as handle:
        case = json.load(handle)
    output, state = model.run_case(case)
    expect = case["expect"]
    problems = []
    if len(expect["output"]) != len(output):
        problems.append("expected %d records, got %d" % (len(expect["output"]), len(output)))
    for index, (wanted, got) in enumerate(zip(expect["output"], output)):
        compare("record %d" % index, wanted, got, problems)
    for name, value in expect.get("counters", {}).items():
        compare("counter %s" % name, value, state["counters"][name], problems)
    if "registers" in expect:
        compare("registers", expect["registers"], state["registers"], problems)
    if "lines" in expect:
        compare("lines", expect["lines"], state["lines"], problems)
    if "epoch" in expect:
        compare("epoch", expect["epoch"], state["epoch"], problems)
    return problems


def main(arguments):
    cases_folder = arguments[0] if arguments else CASES
    passed = 0
    failed = 0

    # Check RVC expansion
    for half, full in RVC_PAIRS:
        got = model.expand_rvc(half)
        if got == full:
            passed += 1
        else:
            failed += 1
            print("FAIL rvc %#06x: expected %#010x, got %s" % (half, full, None if got is None else hex(got)))
    print("rvc expansion: %d pairs" % len(RVC_PAIRS))

    # Check residue equations
    for name, a, b, result, other, expected in MULDIV:
        if model.muldiv_ok(name, a, b, result, other) == expected:
            passed += 1
        else:
            failed += 1
            print("FAIL %s %#x %#x -> %#x %#x: expected %s" % (name, a, b, result, other, expected))
    print("residue checks: %d cases" % len(MULDIV))

    # Run the JSON cases
    paths = sorted(glob.glob(os.path.join(cases_folder, "model_*.json")))
    cases = 0
    for path in paths:
        with open(path) as handle:
            case = json.load(handle)
        if "events" not in case or "expect" not in case:
            continue
        cases += 1
        try:
            problems = run_case(path)
        except Exception as error:
            problems = ["model raised %s: %s" % (type(error).__name__, error)]
        label = os.path.basename(path)
        if problems:
            failed += 1
            print("FAIL %s" % label)
            for problem in problems:
                print("    " + problem)
        else:
            passed += 1
            print("pass %s" % label)
    if cases == 0:
        failed += 1
        print("FAIL no model cases found in %s" % os.path.normpath(cases_folder))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
