#!/usr/bin/env python3
"""Tables of the hold and repair buffers of a routed design, from the rows that buffer_breakdown.tcl writes, and the
hold buffer counts judged against their limits (exit 1 on a miss, 2 on missing or unreadable rows).

A hold buffer mends a mode and corner when the worst hold path through it would miss without the delay that the hold
buffers on that path add (slack less that delay below 0 ps); it holds margin only when that figure lies between 0 and
the repair's 10 ps margin. Each buffer is counted once, at the endpoint below it with the least slack so figured.
"""
import argparse
import collections
import csv
import os
import re
import sys

MODES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MARGIN_PS = 10.0


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def stage_names(path):
    """instance names in a DEF's COMPONENTS section"""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    return names


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print("  " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with hold_<mode><corner>.tsv and repair.tsv")
    parser.add_argument("--hold-limit", type=int, required=True)
    parser.add_argument("--scan-limit", type=int, required=True)
    parser.add_argument("--stages", nargs="*", default=[], help="NAME=DEF of each stage in flow order")
    args = parser.parse_args()

    try:
        by_mode = {(m, c): read_rows(os.path.join(args.dir, f"hold_{m}{c}.tsv")) for m, c in MODES}
        repair = read_rows(os.path.join(args.dir, "repair.tsv"))
    except (OSError, csv.Error) as error:
        print(f"MISS rows: {error}")
        return 2

    # per buffer: class, and per mode the worst endpoint
    buffers = {}
    for (mode, corner), rows in by_mode.items():
        for row in rows:
            name = row["buffer"]
            entry = buffers.setdefault(name, {"classes": set(), "modes": {}, "trees": None})
            entry["classes"].add(row["class"])
            if row["slack_ps"] in ("untimed", "-"):
                continue
            try:
                without = float(row["slack_ps"]) - float(row["added_ps"])
            except ValueError:
                print(f"MISS unparsed row: {row}")
                return 2
            best = entry["modes"].get((mode, corner))
            if best is None or without < best[0]:
                entry["modes"][(mode, corner)] = (without, row["launch_tree"], row["capture_tree"])
    if not buffers:
        print("MISS rows: no hold buffer rows")
        return 2

    def kind(entry):
        classes = entry["classes"]
        return classes.pop() if len(classes) == 1 else " + ".join(sorted(classes))

    by_class = collections.Counter()
    by_need = collections.Counter()
    by_pair = collections.Counter()
    need_by_class = collections.defaultdict(collections.Counter)
    for name, entry in buffers.items():
        cls = kind(dict(entry, classes=set(entry["classes"])))
        by_class[cls] += 1
        need = [f"{m} {c}" for (m, c), (w, _, _) in sorted(entry["modes"].items()) if w < 0]
        margin = [f"{m} {c}" for (m, c), (w, _, _) in sorted(entry["modes"].items()) if 0 <= w < MARGIN_PS]
        if need:
            label = " + ".join(need)
        elif margin:
            label = "margin only: " + " + ".join(margin)
        elif entry["modes"]:
            label = "not needed at any mode and corner"
        else:
            label = "untimed"
        by_need[label] += 1
        need_by_class[cls][label] += 1
        if entry["modes"]:
            worst = min(entry["modes"].items(), key=lambda item: item[1][0])
            (mode, corner), (without, launch, capture) = worst
            same = "same tree" if launch == capture else "across trees"
            by_pair[(cls, f"{mode} {corner}", launch, capture, same)] += 1

    total = len(buffers)
    scan = sum(count for cls, count in by_class.items() if cls == "scan link")
    print(f"hold buffers: {total}, {scan} on scan links only")
    table("hold buffers by what they drive", ["drives", "buffers", "share"],
          [[cls, n, f"{100.0 * n / total:.1f}%"] for cls, n in by_class.most_common()])
    table("hold buffers by the modes and corners that miss hold without them", ["drives", "mended", "buffers"],
          [[cls, label, n] for cls in sorted(need_by_class) for label, n in need_by_class[cls].most_common()])
    table("hold buffers by launching and capturing tree, at their worst mode and corner (20 largest)",
          ["drives", "worst at", "launch tree", "capture tree", "", "buffers"],
          [[*key, n] for key, n in by_pair.most_common(20)])
    # functional mode and shift mode apart: the tree pair at each mode's worst corner, for buffers that it needs
    split = collections.Counter()
    pairs_by_mode = {"func": collections.Counter(), "shift": collections.Counter()}
    for name, entry in buffers.items():
        cls = kind(dict(entry, classes=set(entry["classes"])))
        needed = []
        for wanted in ("func", "shift"):
            rows = [(w, launch, capture) for (m, c), (w, launch, capture) in entry["modes"].items() if m == wanted]
            if not rows:
                continue
            without, launch, capture = min(rows)
            if without < MARGIN_PS:
                needed.append(wanted)
                pairs_by_mode[wanted][(cls, launch, capture)] += 1
        split[(cls, " and ".join(needed) if needed else "neither")] += 1
    table("hold buffers by the modes that need them (below the 10 ps margin without them)", ["drives", "needed in", "buffers"],
          [[*key, n] for key, n in sorted(split.items(), key=lambda item: -item[1])])
    for wanted in ("func", "shift"):
        table(f"{wanted} mode: tree pairs of the buffers that it needs (15 largest)", ["drives", "launch tree", "capture tree", "buffers"],
              [[*key, n] for key, n in pairs_by_mode[wanted].most_common(15)])
    across = collections.Counter()
    for (cls, _, launch, capture, same), n in by_pair.items():
        across[(cls, same)] += n
    table("hold buffers within one tree and across trees", ["drives", "", "buffers"],
          [[cls, same, n] for (cls, same), n in sorted(across.items())])

    # repair buffers
    stages = []
    for item in args.stages:
        stage, _, path = item.partition("=")
        stages.append((stage, stage_names(path)))
    first_stage = collections.Counter()
    by_reason = collections.Counter()
    roots = collections.Counter()
    for row in repair:
        name = row["buffer"]
        seen = next((stage for stage, names in stages if name in names), "later" if stages else "-")
        first_stage[seen] += 1
        try:
            fanout = int(row["fanout"])
            span = float(row["span_um"])
            slack = float(row["slack_ps"])
        except ValueError:
            print(f"MISS unparsed repair row: {row}")
            return 2
        if row["root_driver"].startswith(("input", "port")):
            reason = "input port net"
        elif slack < 50.0:
            reason = f"setup, {row['group']} paths under 50 ps"
        elif fanout > 16:
            reason = "fanout over 16"
        elif span > 60.0:
            reason = "net over 60 um (slew, capacitance)"
        else:
            reason = "short net, slack 50 ps or more"
        by_reason[(seen, reason)] += 1
        roots[row["root_driver"]] += 1
    table("repair buffers by the stage that added them", ["stage", "buffers"], first_stage.most_common())
    table("repair buffers by stage and by what their net shows now", ["stage", "net now", "buffers"],
          [[*key, n] for key, n in sorted(by_reason.items(), key=lambda item: -item[1])])
    table("repair buffer trees with the most buffers, by the driver above them", ["driver", "buffers"],
          roots.most_common(15))

    misses = 0
    for label, value, limit in (("hold buffers", total, args.hold_limit), ("scan link hold buffers", scan, args.scan_limit)):
        verdict = "PASS" if value <= limit else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} {label} {value} <= {limit}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
