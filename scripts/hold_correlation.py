#!/usr/bin/env python3
"""Hold slack of the same endpoints on the global route's estimate and on the
routed extraction, by endpoint class and corner (make hold-correlation)."""
import argparse
import json
import statistics
import sys


def load(path):
    with open(path) as file:
        checks = json.load(file)["checks"]
    paths = {}
    for check in checks:
        paths.setdefault(check["endpoint"], check)
    if not paths:
        sys.exit(f"FAIL: {path} holds no path")
    return paths


def clock_arrival(check, side):
    pins = check.get(side) or []
    return pins[-1]["arrival"] * 1e12 if pins else 0.0


def endpoint_class(check):
    start = check["startpoint"]
    if "/" in start:
        return "register"
    return "port " + start.split("[")[0]


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="prefix of the global route's JSON files")
    parser.add_argument("routed", help="prefix of the routed extraction's JSON files")
    parser.add_argument("--pins", help="write the routed list's endpoints here and stop")
    args = parser.parse_args()

    if args.pins:
        names = []
        for corner in ("ss", "ff"):
            for name in load(f"{args.routed}_{corner}.json"):
                if name not in names:
                    names.append(name)
        with open(args.pins, "w") as file:
            file.write("\n".join(names) + "\n")
        return

    print("Hold slack change from the global route's estimate to the routed extraction (ps)")
    print(f"{'corner':6} {'class':22} {'count':>5} {'mean':>7} {'5%':>7} {'worst':>7} "
          f"{'routed worst':>12} {'clock':>7}")
    for corner in ("ss", "ff"):
        routed = load(f"{args.routed}_{corner}.json")
        estimate = load(f"{args.estimate}_{corner}.json")
        missing = [name for name in routed if name not in estimate]
        if missing:
            sys.exit(f"FAIL: {len(missing)} routed endpoints have no estimated path, first {missing[0]}")
        classes = {}
        for name, check in routed.items():
            before = estimate[name]
            change = (check["slack"] - before["slack"]) * 1e12
            capture = clock_arrival(check, "target_clock_path") - clock_arrival(before, "target_clock_path")
            classes.setdefault(endpoint_class(check), []).append((change, check["slack"] * 1e12, capture))
        for name in sorted(classes, key=lambda key: (key != "register", key)):
            rows = classes[name]
            changes = [row[0] for row in rows]
            print(f"{corner:6} {name:22} {len(rows):5d} {statistics.mean(changes):7.1f} "
                  f"{quantile(changes, 0.05):7.1f} {min(changes):7.1f} "
                  f"{min(row[1] for row in rows):12.1f} {statistics.mean(row[2] for row in rows):7.1f}")
    print("\nclock: mean change of the capture clock's arrival at the register")


if __name__ == "__main__":
    main()
