#!/usr/bin/env python3
import os
import sys


def lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def counts(path):
    return {key: int(value) for key, value in lines(path)}


def main(directory):
    failures = []

    expected = lines(os.path.join(directory, "exp_inputs.txt"))
    actual = lines(os.path.join(directory, "act_inputs.txt"))
    if len(actual) != len(expected):
        failures.append(f"{len(actual)} groups committed, expected {len(expected)}")
    for want, got in zip(expected, actual):
        group = int(want[0])
        fluid = int(want[1], 16)
        if int(got[1], 16) != fluid:
            failures.append(f"group {group}: fluid mask {got[1]}, expected {want[1]}")
            continue
        lane_mask = sum(0xFFFF << (16 * lane) for lane in range(4) if fluid >> lane & 1)
        for direction in range(19):
            if int(got[2 + direction], 16) & lane_mask != int(want[2 + direction], 16):
                failures.append(f"group {group} direction {direction}: input {got[2 + direction]}, "
                                f"expected {want[2 + direction]} (fluid {fluid:x})")

    expected = sorted(tuple(int(field, 16) if index == 5 else int(field) for index, field in enumerate(line))
                      for line in lines(os.path.join(directory, "exp_writes.txt")))
    actual = sorted(tuple(int(field, 16) if index == 5 else int(field) for index, field in enumerate(line))
                    for line in lines(os.path.join(directory, "act_writes.txt")))
    if expected != actual:
        missing = sorted(set(expected) - set(actual))
        extra = sorted(set(actual) - set(expected))
        failures.append(f"lane writes: {len(actual)} written, {len(expected)} expected, "
                        f"{len(missing)} missing (first {missing[:3]}), {len(extra)} unexpected (first {extra[:3]})")
        if not missing and not extra:
            failures.append("some lane written more than once")

    expected = sorted(lines(os.path.join(directory, "exp_marks.txt")))
    actual = sorted(lines(os.path.join(directory, "act_marks.txt")))
    if expected != actual:
        failures.append(f"markers {actual}, expected {expected}")

    want = counts(os.path.join(directory, "exp_counts.txt"))
    got = counts(os.path.join(directory, "act_counts.txt"))
    if got["saturation"] != min(want["saturation"], 15):
        failures.append(f"saturation {got['saturation']}, expected {min(want['saturation'], 15)}")
    for key in ("slip", "error"):
        if want[key] != got[key]:
            failures.append(f"{key} {got[key]}, expected {want[key]}")
    if got["slip_register"] != min(want["slip"], 63):
        failures.append(f"free-slip candidate register {got['slip_register']}, expected {want['slip']}")

    for text in failures[:20]:
        print(f"MISMATCH {directory}: {text}")
    if failures:
        print(f"FAIL {directory}: {len(failures)} mismatches")
        return 1
    print(f"PASS {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
