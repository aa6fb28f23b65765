#!/usr/bin/env python3
"""Compare the tree stage's wire estimates with the routed extraction."""
import statistics
import sys


def read_table(path, columns):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != columns + 1:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            table[fields[0]] = [float(value) for value in fields[1:]]
    if not table:
        sys.exit(f"{path}: empty")
    return table


def summary(label, errors):
    values = [error for error, _ in errors]
    worst = max(errors, key=lambda item: abs(item[0] - statistics.mean(values)))
    print(f"{label:34s} {len(values):6d} {statistics.mean(values):+7.3f} {statistics.pstdev(values):6.3f} "
          f"{min(values):+7.3f} {max(values):+7.3f}  {worst[1]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_estimates.py PREFIX LEVEL (reads PREFIX/LEVEL_MODEL.arrival and .slack)")
    prefix, level = sys.argv[1:]
    routed_arrival = read_table(f"{prefix}/{level}_routed.arrival", 1)
    routed_slack = read_table(f"{prefix}/{level}_routed.slack", 2)
    print(f"{'estimate minus routed, ns':34s} {'pins':>6s} {'mean':>7s} {'sd':>6s} {'min':>7s} {'max':>7s}  "
          "furthest from the mean")
    for model in ("placement", "global_route"):
        arrival = read_table(f"{prefix}/{level}_{model}.arrival", 1)
        slack = read_table(f"{prefix}/{level}_{model}.slack", 2)
        summary(f"{level} {model}, clock arrival",
                [(arrival[pin][0] - routed_arrival[pin][0], pin) for pin in routed_arrival if pin in arrival])

        # Slacks of the endpoints within 1 ns of failing once routed
        for column, kind in ((0, "setup"), (1, "hold")):
            errors = [(slack[pin][column] - routed_slack[pin][column], pin) for pin in routed_slack
                      if pin in slack and routed_slack[pin][column] < 1.0 and abs(slack[pin][column]) < 1e3]
            summary(f"{level} {model}, {kind} slack", errors)


if __name__ == "__main__":
    main()
