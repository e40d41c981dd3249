#!/usr/bin/env python3
"""Hold buffers by the classes that issue 16 counts, from the rows that buffer_breakdown.tcl writes for one stage.

Classes: all hold buffers, those on scan links only, those on macro pins only, and those whose worst hold path (over
the four modes and corners) launches in a core_clk tree and captures in the csr_clk tree. Each class is split by what
the buffer mends on these rows: a mode and corner that misses hold without it, only the 10 ps margin, or none.
On a stage before routing the rows come from placement estimates, as the flow's own repair saw them.
"""
import argparse
import collections
import csv
import os
import sys

MODES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MARGIN_PS = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with hold_<mode><corner>.tsv")
    parser.add_argument("--label", default="")
    parser.add_argument("--list", help="write one line a core_clk to csr_clk or macro buffer to this file")
    args = parser.parse_args()

    buffers = {}
    for mode, corner in MODES:
        path = os.path.join(args.dir, f"hold_{mode}{corner}.tsv")
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            print(f"MISS rows: {error}")
            return 2
        for row in rows:
            entry = buffers.setdefault(row["buffer"], {"classes": set(), "modes": {}, "sinks": set()})
            entry["classes"].add(row["class"])
            entry["sinks"].add(row["sink"])
            if row["slack_ps"] in ("untimed", "-"):
                continue
            without = float(row["slack_ps"]) - float(row["added_ps"])
            best = entry["modes"].get((mode, corner))
            if best is None or without < best[0]:
                entry["modes"][(mode, corner)] = (without, row["launch_tree"], row["capture_tree"], row["sink"])

    def need(entry):
        if not entry["modes"]:
            return "untimed"
        worst = min(w for w, *_ in entry["modes"].values())
        if worst < 0:
            return "needed"
        if worst < MARGIN_PS:
            return "margin only"
        return "needed by none"

    classes = collections.defaultdict(list)
    for name, entry in buffers.items():
        classes["total"].append(name)
        if entry["classes"] == {"scan link"}:
            classes["scan links"].append(name)
        if entry["classes"] == {"macro"}:
            classes["macro pins"].append(name)
        if entry["modes"]:
            without, launch, capture, sink = min(entry["modes"].values())
            if launch.startswith("core") and capture.startswith("csr"):
                classes["core_clk->csr_clk"].append(name)

    print(f"hold classes{(' ' + args.label) if args.label else ''}:")
    for cls in ("total", "scan links", "core_clk->csr_clk", "macro pins"):
        names = classes[cls]
        split = collections.Counter(need(buffers[n]) for n in names)
        parts = ", ".join(f"{k} {split[k]}" for k in ("needed", "margin only", "needed by none", "untimed") if split[k])
        print(f"  {cls:18s} {len(names):6d}   ({parts})")

    # core_clk to csr_clk and macro buffers: the mode and corner that needs them most, and the tree pair
    for cls in ("core_clk->csr_clk", "macro pins"):
        worst_at = collections.Counter()
        for name in classes[cls]:
            entry = buffers[name]
            if not entry["modes"]:
                continue
            (mode, corner), (without, launch, capture, sink) = min(entry["modes"].items(), key=lambda item: item[1][0])
            worst_at[(f"{mode} {corner}", launch, capture)] += 1
        print(f"\n  {cls}, worst mode and corner and tree pair (10 largest):")
        for (where, launch, capture), n in worst_at.most_common(10):
            print(f"    {where:9s} {launch:28s} {capture:24s} {n}")
    if args.list:
        with open(args.list, "w") as out:
            for cls in ("core_clk->csr_clk", "macro pins"):
                for name in sorted(classes[cls]):
                    entry = buffers[name]
                    figures = " ".join(f"{m}{c}={entry['modes'][(m, c)][0]:.1f}" for m, c in MODES if (m, c) in entry["modes"])
                    out.write(f"{cls}\t{name}\t{','.join(sorted(entry['sinks']))}\t{figures}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
