# Tables for the measure record from the sessions' TSV files in OUT (argument): power, hold buffers by class, hold correlation.
import csv, math, os, statistics, sys
from pathlib import Path

out = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
WORST = 200
TARGET = 6.0


def rows(name):
    with open(out / name) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def num(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def table(header, body):
    cells = [header] + [[str(c) for c in row] for row in body]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    line = lambda row: " ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(r) for r in cells[1:]] + [rule])


def fmt(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}" if digits >= 0 else str(value)


text = []

# 1. power by group
power = rows("power_instances.tsv")
groups = ["clock", "register", "combinational", "hold", "sram"]
labels = {"clock": "clock network", "register": "registers", "combinational": "combinational (no hold buffers)",
          "hold": "hold buffers", "sram": "SRAMs (Liberty)"}
sums = {g: [0, 0.0, 0.0, 0.0, 0.0] for g in groups}
for r in power:
    s = sums[r["group"]]
    s[0] += 1
    for i, k in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
        s[i] += float(r[k])
body = [[labels[g], sums[g][0]] + [f"{v * 1e3:.3f}" for v in sums[g][1:]] for g in groups]
total = [sum(sums[g][i] for g in groups) for i in range(5)]
body.append(["total (Liberty)", total[0]] + [f"{v * 1e3:.3f}" for v in total[1:]])
stated = float(os.environ.get("MACRO_MW") or 0)
if stated:
    body.append([f"SRAMs, stated power ({stated:g} mW a copy)", sums["sram"][0], "", "", "", f"{stated * sums['sram'][0]:.3f}"])
    body.append(["total as sign-off counts it", total[0], "", "", "", f"{total[4] * 1e3 + stated * sums['sram'][0]:.3f}"])
text += ["Power by group (mW)", "", table(["group", "cells", "internal", "switching", "leakage", "total"], body), ""]
(out / "power_groups.csv").write_text("group,cells,internal_mw,switching_mw,leakage_mw,total_mw\n" + "".join(
    f"{g},{sums[g][0]},{sums[g][1]*1e3:.4f},{sums[g][2]*1e3:.4f},{sums[g][3]*1e3:.4f},{sums[g][4]*1e3:.4f}\n" for g in groups))
srams = {r["instance"] for r in power if r["group"] == "sram"}

# 2. hold buffers by the endpoint they serve
ends = {c: {r["endpoint"]: r for r in rows(f"ends_signoff_{c}.tsv")} for c in ("SS", "FF")}
chains = {c: {r["endpoint"]: r for r in rows(f"chains_signoff_{c}.tsv")} for c in ("SS", "FF")}
holdmap = rows("holdmap_signoff_SS.tsv")


def endpoint_class(e):
    inst, _, pin = e.rpartition("/")
    if inst in srams:
        return "sram"
    if pin == "SI":
        return "scan"
    start = ends["SS"].get(e)
    if (start and start["start_is_port"] == "1") or chains["SS"].get(e, {}).get("source", "").startswith("port:"):
        return "port"
    return "other"


order = ["sram", "scan", "port", "other"]
names = {"sram": "SRAM input pin", "scan": "scan input (SI)", "port": "from an input port", "other": "flop D / other"}
buffers = {c: [] for c in order}
served = {c: set() for c in order}
mixed = 0
for r in holdmap:
    targets = [e for e in r["ends"].split(",") if e]
    classes = {endpoint_class(e) for e in targets}
    if len(classes) > 1:
        mixed += 1
    c = min(classes, key=order.index) if classes else "other"
    buffers[c].append(r)
    for e in targets:
        served[endpoint_class(e)].add(e)


def stat(values):
    values = [v for v in values if v is not None]
    if not values:
        return "n/a"
    return f"{statistics.median(values):.0f} ({min(values):.0f} .. {max(values):.0f})"


body, timing, detail = [], [], []
for c in order:
    es = sorted(served[c])
    checked = [e for e in es if e in ends["SS"]]
    shared = sum(1 for r in buffers[c] if len({endpoint_class(e) for e in r["ends"].split(",") if e}) > 1)
    body.append([names[c], len(buffers[c]), shared, len(es), len(es) - len(checked)])
    for corner in ("SS", "FF"):
        skew, slack, bypass = [], [], []
        for e in es:
            r = ends[corner].get(e)
            if not r:
                continue
            if num(r["launch_clk_ps"]) is not None:
                skew.append(num(r["capture_clk_ps"]) - num(r["launch_clk_ps"]))
            slack.append(num(r["slack_ps"]))
            if e in chains[corner]:
                bypass.append(num(r["slack_ps"]) - num(chains[corner][e]["hold_delay_ps"]))
        timing.append([names[c], corner, stat(skew), f"{min(slack):.1f}" if slack else "n/a",
                       f"{statistics.median(slack):.0f}" if slack else "n/a",
                       f"{statistics.median(bypass):.0f}" if bypass else "n/a", f"{min(bypass):.0f}" if bypass else "n/a",
                       f"{sum(b < 0 for b in bypass)} of {len(bypass)}" if bypass else "n/a"])
    for e in es:
        detail.append([c, e, *(ends[k].get(e, {}).get(f, "") for k in ("SS", "FF") for f in ("slack_ps", "launch_clk_ps", "capture_clk_ps", "startpoint")),
                       *(chains[k].get(e, {}).get("hold_delay_ps", "") for k in ("SS", "FF")), chains["SS"].get(e, {}).get("hold_buffers", "")])
combos = {}
for r in holdmap:
    key = "+".join(sorted({endpoint_class(e) for e in r["ends"].split(",") if e}, key=order.index))
    combos[key] = combos.get(key, 0) + 1
text += ["Hold buffers by the endpoint they serve", "",
         table(["class", "hold buffers", "of them also serving another class", "endpoints served", "of them without a func hold check"], body), "",
         "by endpoint class: " + ", ".join(f"{k} {v}" for k, v in sorted(combos.items(), key=lambda kv: -kv[1])),
         f"hold buffers whose chain passes a logic gate before its endpoints: {sum(r['via_logic'] == '1' for r in holdmap)}",
         f"hold buffers in all: {len(holdmap)}", "",
         "Clock arrivals and slack of the endpoints served (ps)", "",
         table(["class", "corner", "capture - launch, median (range)", "worst slack", "median slack",
                "bypassed, median", "bypassed, min", "bypassed < 0"], timing), ""]
with open(out / "hold_endpoints.csv", "w", newline="") as handle:
    w = csv.writer(handle)
    w.writerow(["class", "endpoint", "SS_slack_ps", "SS_launch_ps", "SS_capture_ps", "SS_startpoint", "FF_slack_ps", "FF_launch_ps",
                "FF_capture_ps", "FF_startpoint", "SS_hold_delay_ps", "FF_hold_delay_ps", "hold_buffers_in_chain"])
    w.writerows(detail)

# 3. correlation of the worst hold endpoints: flow after GRT and after the routed ECO against sign-off
worst_opt = {}
summary = []
for corner in ("SS", "FF"):
    so = sorted(ends[corner].values(), key=lambda r: float(r["slack_ps"]))[:WORST]
    flows = {stage: {r["endpoint"]: num(r["slack_ps"]) for r in rows(f"ends_{stage}_{corner}.tsv")} for stage in ("grt", "eco")}
    table_rows = []
    for r in so:
        e, s = r["endpoint"], float(r["slack_ps"])
        g, k = flows["grt"].get(e), flows["eco"].get(e)
        table_rows.append([e, s, g, k, None if g is None else g - s, None if k is None else k - s, endpoint_class(e), r["startpoint"]])
    with open(out / f"correlation_{corner}.csv", "w", newline="") as handle:
        w = csv.writer(handle)
        w.writerow(["endpoint", "signoff_ps", "grt_ps", "eco_ps", "grt_minus_signoff_ps", "eco_minus_signoff_ps", "class", "signoff_startpoint"])
        w.writerows([[x if not isinstance(x, float) else f"{x:.3f}" for x in row] for row in table_rows])
    for stage, col in (("GRT", 4), ("routed ECO", 5)):
        d = [row[col] for row in table_rows if row[col] is not None]
        missing = sum(row[col] is None for row in table_rows)
        worst_opt[(corner, stage)] = max(d) if d else None
        summary.append([corner, stage, len(d), missing, f"{statistics.mean(d):+.1f}", f"{max(d):+.1f}", f"{min(d):+.1f}",
                        sum(x > 2 for x in d), sum(x > 5 for x in d), sum(x > 10 for x in d)])
    text += [f"15 worst hold endpoints at {corner} (ps)", "",
             table(["endpoint", "class", "sign-off", "GRT", "routed ECO", "GRT - s/o", "ECO - s/o"],
                   [[row[0], row[6], f"{row[1]:.1f}", fmt(row[2]), fmt(row[3]), fmt(row[4]), fmt(row[5])] for row in table_rows[:15]]), ""]
text += [f"Flow minus sign-off over the {WORST} worst sign-off hold endpoints (ps)", "",
         table(["corner", "stage", "found", "missing", "mean", "max", "min", "> 2", "> 5", "> 10"], summary), ""]
for stage in ("GRT", "routed ECO"):
    found = [worst_opt[(c, stage)] for c in ("SS", "FF") if worst_opt[(c, stage)] is not None]
    if len(found) == 2:
        text.append(f"margin on the {stage} figure: {TARGET:.0f} + max(0, {max(found):+.1f}) = {TARGET + max(0.0, max(found)):.1f} ps")
    else:
        text.append(f"margin on the {stage} figure: not measured (a corner's figures are missing)")
(out / "tables.rst").write_text("\n".join(text) + "\n")
print("\n".join(text))
