#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

REGIONS = ("counters", "desc", "lookup", "segment", "stage_read", "translate")


def fail(text):
    print(f"trunk doc: {text}", file=sys.stderr)
    sys.exit(1)


def table(lines, header):
    # rows of a fixed-width table that starts with the given first column name and ends at a blank line
    rows = []
    inside = False
    for line in lines:
        if line.startswith(header + " "):
            inside = True
            continue
        if inside:
            if not line.strip():
                break
            rows.append(line.split())
    return rows


def read_trunk(path):
    lines = open(path).read().splitlines()
    head = next((line for line in lines if line.startswith("trunk report, ")), None)
    if not head:
        fail(f"{path} holds no trunk report")
    if not head.endswith("parasitics extracted"):
        fail(f"{path} was not made on extracted parasitics ({head})")

    report = {"regions": {}, "branches": {}, "domains": {}, "verdicts": {}}
    for name, _, leaves, gate_out, low, mean, high in table(lines, "region"):
        report["regions"][name] = (int(leaves), float(gate_out), float(low), float(mean), float(high))
    for name, root, leaves, root_out, low, mean, high in table(lines, "branch"):
        report["branches"][name] = (root, int(leaves), float(root_out), float(low), float(mean), float(high))
    for name, leaves, low, mean, high, skew in table(lines, "domain"):
        report["domains"][name] = (int(leaves), float(low), float(mean), float(high), float(skew))
    if sorted(report["regions"]) != sorted(REGIONS + ("ungated",)):
        fail(f"{path} lists the regions {sorted(report['regions'])}")
    if "csr" not in report["branches"] or "fab_ungated" not in report["branches"]:
        fail(f"{path} has no table of fab storage gates and csr_clk: make it again with the current trunk report")

    for line in lines:
        match = re.match(r"(PASS|MISS) (.+?)\s+(-?[\d.]+) (ps|%)\s+(<=|>=) ([\d.]+)$", line)
        if match:
            verdict, name, value, unit, relation, limit = match.groups()
            report["verdicts"][name] = (verdict, float(value), relation, float(limit))
        match = re.match(r"csr_clk_out (-?[\d.]+) ps from the csr registers' mean arrival \((-?[\d.]+) ps\)", line)
        if match:
            report["csr_offset"], report["csr_mean"] = (float(value) for value in match.groups())
        match = re.match(r"core_clk flops: (\d+) behind a regional gate, (\d+) on the ungated branch, (\d+) divider", line)
        if match:
            report["flops"] = tuple(int(value) for value in match.groups())
    for key in ("csr_offset", "flops"):
        if key not in report:
            fail(f"{path} lacks the {key.replace('_', ' ')} line")
    return report


def read_power(path):
    lines = open(path).read().splitlines()
    wires = next((line for line in lines if line.startswith("power: ")), "")
    if ", wires SPEF " not in wires:
        fail(f"{path} was not made on extracted parasitics ({wires or 'no power line'})")
    blocks = []
    for line in lines:
        match = re.match(r"\s+(Sequential|Combinational|Clock|Macro)\s+([\d.]+) mW$", line)
        if match:
            if match.group(1) == "Sequential" or not blocks:
                blocks.append({})
            blocks[-1][match.group(1)] = float(match.group(2))
    totals = next((re.search(r"idle ([\d.]+) mW, full load ([\d.]+) mW, ratio ([\d.]+)%", line)
                   for line in lines if line.startswith("standard cells at TT")), None)
    verdict = next((re.match(r"(PASS|MISS) idle power .* limit ([\d.]+)%", line)
                    for line in lines if re.match(r"(PASS|MISS) idle power", line)), None)
    if len(blocks) != 2 or not totals or not verdict:
        fail(f"{path} lacks the idle and full-load groups, the totals or the verdict")
    return {
        "idle": blocks[0], "full": blocks[1],
        "idle_mw": float(totals.group(1)), "full_mw": float(totals.group(2)), "ratio": float(totals.group(3)),
        "verdict": verdict.group(1), "limit": float(verdict.group(2)),
    }


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 78) + [""]


def list_table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def judge(value, limit, relation="<="):
    met = value <= limit if relation == "<=" else value >= limit
    return "met" if met else "missed"


def document(run, trunk, power):
    verdicts = trunk["verdicts"]
    gate_limit = verdicts["gate output counters"][3]
    leaf_limit = {domain: verdicts[f"leaf insertion {domain}"][3] for domain in ("core_clk", "fab_clk", "csr_clk")}
    skew_limit = verdicts["skew core_clk"][3]
    offset_limit = verdicts["csr_clk_out offset"][3]
    share_limit = verdicts["gated core_clk flops"][3]
    gated, ungated, divider = trunk["flops"]
    share = 100.0 * gated / (gated + ungated + divider)

    out = ["Balloch-DSF clock trunk and idle power report", "=" * 45, ""]
    out += paragraph(
        f"This report gives the clock trunk of run {run} on the routed design with extracted parasitics, at SS,",
        "and the standard-cell power of the same layout at TT, idle and at full load.",
        "It is generated by ``scripts/trunk_doc.py`` from the output of the trunk report",
        "(``scripts/trunk_report.tcl``) and of the idle power script (``scripts/power_idle.tcl``) on the routed",
        f"design of run {run}, as ``make trunk-final`` and ``make power-idle`` run them within ``make signoff``.",
        "``make trunk-doc RUN_NAME=run`` writes it again from a build.")
    out += paragraph(
        "Insertion is the late arrival of the rising edge at SS, counted from the clock pin of the block.",
        "Leaves are the clock pins of registers and macros.")
    out += ["Regional gates", "--------------", ""]
    out += paragraph(
        "Each of the six ``core_clk`` regions has its own gate, whose output must see the clock within",
        f"{gate_limit:g} ps of the pin, and every leaf must see it within {leaf_limit['core_clk']:g} ps.",
        "The ungated branch is driven from the root mux without a gate.")
    rows = []
    for name in REGIONS + ("ungated",):
        leaves, gate_out, low, mean, high = trunk["regions"][name]
        gate_text = f"{gate_out:.1f}" if name != "ungated" else "no gate"
        result = judge(high, leaf_limit["core_clk"])
        if name != "ungated" and judge(gate_out, gate_limit) == "missed":
            result = "missed"
        rows.append([f"``{name}``", f"{leaves:,}", gate_text, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", result])
    out += list_table("Regional gates, ps", ["Region", "Leaves", "Gate output", "Min", "Mean", "Max", "Targets"],
                      rows, [18, 12, 14, 12, 12, 12, 12])

    out += ["Fab storage gates and ``csr_clk``", "-" * 33, ""]
    out += paragraph(
        "The ``fab_clk`` tree carries a write-enable gate for each of the eight descriptor FIFO entries and one",
        "for the staging write counters. These gates stand deep in the fab tree by design, each hung from the",
        "level that brings its registers nearest to the others, so the limit on the regional gate outputs does",
        f"not apply to them. Their registers are fab leaves, limited to {leaf_limit['fab_clk']:g} ps.",
        "The ``csr_clk`` root is the buffer after the divider, and its leaves are limited to",
        f"{leaf_limit['csr_clk']:g} ps.")
    rows = []
    for name, (root, leaves, root_out, low, mean, high) in trunk["branches"].items():
        limit = leaf_limit["csr_clk"] if name == "csr" else leaf_limit["fab_clk"]
        if name == "csr":
            label = "``csr_clk`` from the divider"
        elif name == "fab_ungated":
            label = "``fab_clk`` registers without a gate"
        else:
            entry = re.match(r"fifo_entry(\d+)$", name)
            label = f"descriptor FIFO entry {entry.group(1)}" if entry else name.replace("_", " ")
        root_text = f"{root_out:.1f}" if name != "fab_ungated" else "no gate"
        rows.append([label, f"{leaves:,}", root_text, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", judge(high, limit)])
    out += list_table("Fab storage gates and csr_clk, ps",
                      ["Branch", "Leaves", "Gate or root output", "Min", "Mean", "Max", "Leaf target"],
                      rows, [30, 10, 14, 10, 10, 10, 12])

    out += ["Skew", "----", ""]
    out += paragraph(
        "Skew is the spread of leaf insertion within a domain, across its regions and gates, and must stay",
        f"within {skew_limit:g} ps.")
    rows = []
    for name in ("core_clk", "fab_clk", "csr_clk"):
        leaves, low, mean, high, skew = trunk["domains"][name]
        rows.append([f"``{name}``", f"{leaves:,}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}",
                     f"{leaf_limit[name]:g}", judge(high, leaf_limit[name]) if judge(skew, skew_limit) == "met" else "missed"])
    out += list_table("Leaf insertion and skew by domain, ps",
                      ["Domain", "Leaves", "Min", "Mean", "Max", "Skew", "Leaf limit", "Targets"],
                      rows, [14, 10, 10, 10, 10, 10, 12, 12])

    out += ["Forwarded clock and gated share", "-" * 31, ""]
    out += paragraph(
        "The offset of ``csr_clk_out`` is taken at the pin against the mean arrival at the ``csr_clk``",
        "registers, each arrival midway between early and late.")
    rows = [
        ["``csr_clk_out`` offset",
         f"{trunk['csr_offset']:.1f} ps (mean {trunk['csr_mean']:.1f} ps)",
         f"at most {offset_limit:g} ps either way", judge(abs(trunk["csr_offset"]), offset_limit)],
        ["``core_clk`` flops behind a regional gate",
         f"{share:.1f}% ({gated:,} gated, {ungated:,} ungated, {divider} divider)",
         f"at least {share_limit:g}%", judge(share, share_limit, ">=")],
    ]
    out += list_table("", ["Figure", "Measured", "Target", "Result"], rows, [40, 30, 18, 12])

    idle, full = power["idle"], power["full"]
    out += ["Idle power", "----------", ""]
    out += paragraph(
        "Power is that of the standard cells at TT, with the macros left out, from the activity of the routed",
        "netlist in the idle and workload runs of the testbench and the extracted parasitics. Idle means no",
        "descriptors, with every port sending idle frames. The clock group holds the clock network's buffers,",
        "inverters and gates, and its share is taken of the standard-cell total.")
    rows = []
    for label, groups, total in (("idle", idle, power["idle_mw"]), ("full load", full, power["full_mw"])):
        rows.append([label, f"{groups['Sequential']:.3f}", f"{groups['Combinational']:.3f}", f"{groups['Clock']:.3f}",
                     f"{total:.3f}", f"{100.0 * groups['Clock'] / total:.1f}%"])
    out += list_table("Standard-cell power at TT, mW",
                      ["Load", "Sequential", "Combinational", "Clock", "Total", "Clock share"],
                      rows, [16, 16, 16, 14, 14, 14])
    result = "met" if power["verdict"] == "PASS" else "missed"
    out += paragraph(f"Idle power is {power['ratio']:.2f}% of full load against a limit of {power['limit']:g}%,",
                     f"so the target is {result}.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    parser.add_argument("--trunk", required=True, help="output of the trunk report on the routed design")
    parser.add_argument("--power", required=True, help="output of the idle power script")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = document(options.run, read_trunk(options.trunk), read_power(options.power))
    with open(options.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
