#!/usr/bin/env python3
"""Tables of the hold-repair cells of a layout, from the sessions of scripts/hold_census.tcl.

    python3 scripts/hold_census.py OUT.rst SESSION_FILE... [--margin PS] [--pattern REGEX]
"""
import argparse
import collections
import math
import re
import sys

PIN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
VAL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$")
ONE = re.compile(r"^\s*(-?[\d.]+)\s+(\S.*)$")


def inst_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def branch_of(lines, clock, hold_re):
    """Clock branch of a register whose clock path is `lines` (source first,
    register clock pin last)."""
    leaf = "-"
    for delay, time, pin, cell in reversed(lines[:-1]):
        if cell in ("in", "out"):
            break
        inst = inst_of(pin)
        if leaf == "-":
            leaf = inst
        if cell.startswith("ICG"):
            return f"{clock}:icg", inst, leaf
        if inst.startswith("sram_clkbuf"):
            return f"{clock}:sram_clkbuf", inst, leaf
    return f"{clock}:trunk", clock, leaf


def parse_report(text, hold_re):
    r = {}
    lines = text.splitlines()
    start = end = None
    for ln in lines:
        if ln.startswith("Startpoint:"):
            start = ln.split()[1]
            r["start_port"] = "(input port" in ln
        elif ln.startswith("Endpoint:"):
            end = ln.split()[1]
            r["end_port"] = "(output port" in ln
    if start is None:
        return None
    r["start"], r["end"] = start, end
    # sections
    data, capture = [], []
    section = data
    r["crpr"] = 0.0
    r["hold_time"] = None
    r["out_delay"] = None
    r["launch_clock"] = r["capture_clock"] = "-"
    r["net_latency_launch"] = None
    r["net_latency_capture"] = None
    for ln in lines:
        if "data arrival time" in ln:
            if "arrival" not in r:
                r["arrival"] = float(ln.split()[0])
            section = capture
            continue
        if "data required time" in ln:
            if "required" not in r:
                r["required"] = float(ln.split()[0])
            section = None
            continue
        if "slack (" in ln:
            r["slack"] = float(ln.split()[0])
            continue
        if section is None:
            continue
        m = PIN.match(ln)
        if m:
            section.append((float(m.group(1)), float(m.group(2)), m.group(4), m.group(5)))
            continue
        m = VAL.match(ln)
        if m:
            d, t, what = float(m.group(1)), float(m.group(2)), m.group(3)
            cm = re.match(r"clock (\S+) \((rise|fall) edge\)", what)
            if cm:
                if section is data:
                    r["launch_clock"] = cm.group(1)
                else:
                    r["capture_clock"] = cm.group(1)
            elif what.startswith("clock network delay"):
                if section is data:
                    r["net_latency_launch"] = t
                else:
                    r["net_latency_capture"] = t
            elif what.startswith("clock reconvergence pessimism"):
                r["crpr"] = -d + 0.0
            elif what.startswith("library hold time"):
                r["hold_time"] = d
            elif what.startswith("output external delay"):
                r["out_delay"] = d
            elif what.startswith("input external delay"):
                r["in_delay"] = d
    if "slack" not in r:
        return None
    # launch clock pin: first data line on the startpoint's instance
    li = None
    if not r["start_port"]:
        for i, (d, t, pin, cell) in enumerate(data):
            if inst_of(pin) == start or pin == start:
                li = i
                break
    if li is not None:
        clock_lines = data[: li + 1]
        r["launch_pin"] = data[li][2]
        r["launch_lat"] = data[li][1]
        r["start_cell"] = data[li][3]
        r["launch_branch"], r["launch_top"], r["launch_leaf"] = branch_of(clock_lines, r["launch_clock"], hold_re)
        body = data[li + 1:]
    else:
        # an input port: its delay counts from the clock arrival at a
        # reference pin (set_input_delay -reference_pin), if any
        pi = 0
        for i, x in enumerate(data):
            if x[3] == "in" and inst_of(x[2]) == start:
                pi = i
                break
        clock_lines = data[:pi]
        r["start_cell"] = "port"
        body = data[pi:]
        if clock_lines and clock_lines[-1][3] not in ("in", "out"):
            r["launch_pin"] = "ref:" + clock_lines[-1][2]
            r["launch_lat"] = clock_lines[-1][1]
            b_, t_, l_ = branch_of(clock_lines, r["launch_clock"], hold_re)
            r["launch_branch"], r["launch_top"], r["launch_leaf"] = ("port via " + b_, t_, l_)
        else:
            clock_lines = []
            r["launch_pin"] = "-"
            r["launch_lat"] = r["net_latency_launch"] or 0.0
            r["launch_branch"], r["launch_top"], r["launch_leaf"] = (f"{r['launch_clock']}:port", "-", "-")
    hd, hn = 0.0, 0
    for d, t, pin, cell in body:
        inst = inst_of(pin)
        if hold_re.match(inst) and pin != inst and not pin.endswith("/A"):
            hd += d
            hn += 1
    r["hold_delay"], r["hold_n"] = hd, hn
    r["data_delay"] = r["arrival"] - r["launch_lat"]
    if capture and capture[-1][3] not in ("out",) and not r["end_port"]:
        r["capture_pin"] = capture[-1][2]
        r["capture_lat"] = capture[-1][1]
        r["capture_branch"], r["capture_top"], r["capture_leaf"] = branch_of(capture, r["capture_clock"], hold_re)
        cp = [x[2] for x in capture]
        lp = [x[2] for x in clock_lines]
        common = "-"
        for a, b in zip(lp, cp):
            if a != b:
                break
            common = a
        r["common"] = common
    else:
        r["capture_pin"] = "-"
        r["capture_lat"] = r["net_latency_capture"] or 0.0
        r["capture_branch"], r["capture_top"], r["capture_leaf"] = (f"{r['capture_clock']}:port", "-", "-")
        r["common"] = "-"
    r["skew"] = r["capture_lat"] - r["launch_lat"]
    # required minus capture arrival: uncertainty - CRPR + hold time (or - output delay)
    r["req_extra"] = r.get("required", float("nan")) - r["capture_lat"]
    r["slack_wo"] = r["slack"] - r["hold_delay"]
    return r


def read_session(path, hold_re):
    cells, chains, sinks = {}, {}, {}
    mode = corner = "?"
    note = ""
    with open(path) as f:
        cur = None
        buf = []
        for ln in f:
            if cur is not None:
                if ln.startswith("#end"):
                    cur["path"] = parse_report("".join(buf), hold_re)
                    sinks[cur["pin"]] = cur
                    cur, buf = None, []
                else:
                    buf.append(ln)
                continue
            parts = ln.rstrip("\n").split("\t")
            if parts[0] == "#session":
                mode, corner = parts[1], parts[2]
                note = parts[3] if len(parts) > 3 else ""
            elif parts[0] == "cell":
                cells[parts[1]] = dict(ref=parts[2], cluster=parts[3], depth=int(parts[4]),
                                       sinks=[s for s in parts[5].split(",") if s])
            elif parts[0] == "chain":
                chains[parts[1]] = dict(driver=parts[2], ref=parts[3], kind=parts[4],
                                        cells=int(parts[5]), sinks=int(parts[6]))
            elif parts[0] == "sink":
                cur = dict(cluster=parts[1], pin=parts[2], kind=parts[3], depth=int(parts[4]), last=parts[5])
    return dict(mode=mode, corner=corner, note=note, cells=cells, chains=chains, sinks=sinks)


def unit_of(pin):
    if "/" not in pin:
        return "(output port)"
    inst = inst_of(pin)
    if "." not in inst:
        return "(top level)"
    return re.sub(r"\[\d+\]", "[*]", inst.split(".")[0])


def kind_group(kind):
    return kind


def table(title, header, rows, out):
    out.append("")
    out.append(title)
    out.append("~" * len(title))
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [header] + rows:
        first = True
        for c in row:
            out.append(("   * - " if first else "     - ") + (str(c) if str(c) != "" else " "))
            first = False


def fmt(x, d=1):
    if x is None or (isinstance(x, float) and math.isnan(x)):
        return "-"
    return f"{x:.{d}f}"


def median(v):
    v = sorted(v)
    if not v:
        return float("nan")
    n = len(v)
    return v[n // 2] if n % 2 else (v[n // 2 - 1] + v[n // 2]) / 2


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("sessions", nargs="+")
    ap.add_argument("--pattern", default=r"^hold\d+$")
    ap.add_argument("--margin", type=float, default=0.0,
                    help="slack without hold cells below which a sink is taken to need them")
    a = ap.parse_args()
    hold_re = re.compile(a.pattern)
    sess = [read_session(p, hold_re) for p in a.sessions]
    base = sess[0]
    cells, chains = base["cells"], base["chains"]
    names = [f"{s['mode']}/{s['corner']}" for s in sess]
    # per sink, per session
    pins = sorted(base["sinks"])
    rec = {}
    for pin in pins:
        rec[pin] = {}
        for s, n in zip(sess, names):
            x = s["sinks"].get(pin)
            rec[pin][n] = x["path"] if x else None
    sinkinfo = base["sinks"]

    def worst(pin):
        best = None
        for n in names:
            p = rec[pin][n]
            if p is None:
                continue
            if best is None or p["slack_wo"] < best[1]["slack_wo"]:
                best = (n, p)
        return best

    w = {pin: worst(pin) for pin in pins}
    # charge each hold cell
    charge = {}
    for c, info in cells.items():
        best = None
        for s in info["sinks"]:
            if s not in w or w[s] is None:
                continue
            if best is None or w[s][1]["slack_wo"] < w[best][1]["slack_wo"]:
                best = s
        charge[c] = best
    out = []
    ncell = len(cells)
    nsink = len(pins)
    untimed = [p for p in pins if w[p] is None]
    out.append("Hold-cell census")
    out.append("================")
    out.append("")
    out.append(f"Sessions: {', '.join(names)}. {ncell} hold cells in {len(chains)} chains feed {nsink} pins; "
               f"{len(untimed)} pins have no hold path in any session. Session notes: "
               + "; ".join(f"{n}: {s['note'] or 'none'}" for n, s in zip(names, sess)) + ".")
    out.append("")
    out.append("A cell is charged to the pin below it whose slack without hold cells (slack minus the hold "
               "cells' delay on the worst path) is smallest over all sessions, and to that session.")

    # 1. by endpoint kind and binding session
    by = collections.defaultdict(lambda: collections.Counter())
    sinks_by = collections.defaultdict(set)
    wo_by = collections.defaultdict(list)
    def binding(pin):
        """Sessions whose slack without cells is within 0.05 ps of the worst"""
        m = w[pin][1]["slack_wo"]
        return "=".join(n for n in names if rec[pin][n] is not None and rec[pin][n]["slack_wo"] <= m + 0.05)
    for c, s in charge.items():
        k = sinkinfo[s]["kind"] if s else "(untimed)"
        n = binding(s) if s else "-"
        by[k][n] += 1
        if s:
            sinks_by[k].add(s)
    for k, ss in sinks_by.items():
        wo_by[k] = [w[s][1]["slack_wo"] for s in ss]
    cols = sorted({n for k in by for n in by[k]}, key=lambda n: (-n.count("="), n))
    rows = []
    for k in sorted(by, key=lambda k: -sum(by[k].values())):
        rows.append([k, sum(by[k].values()), len(sinks_by[k])] + [by[k].get(n, 0) for n in cols]
                    + [fmt(median(wo_by[k])), fmt(min(wo_by[k]) if wo_by[k] else None)])
    tot = collections.Counter()
    for k in by:
        tot.update(by[k])
    rows.append(["total", ncell, nsink] + [tot.get(n, 0) for n in cols] + ["", ""])
    table("Hold cells by endpoint kind and binding session (a=b: equal within 0.05 ps)",
          ["endpoint kind", "cells", "pins", *[f"binding {n}" for n in cols],
           "median slack w/o cells", "worst slack w/o cells"], rows, out)

    # 2. by driver kind of the chain and startpoint kind
    byst = collections.Counter()
    for c, s in charge.items():
        if not s:
            continue
        p = w[s][1]
        sc = p["start_cell"]
        sk = "input port" if sc == "port" else ("SRAM output" if sc.startswith("fakeram") else
                                               ("flop " + p["launch_pin"].rsplit("/", 1)[-1] + "->" + p["start"].rsplit("/", 1)[-1] if False else "flop"))
        byst[(sk, sinkinfo[s]["kind"])] += 1
    rows = [[a, b, n] for (a, b), n in sorted(byst.items(), key=lambda x: -x[1])]
    table("Hold cells by startpoint kind and endpoint kind", ["startpoint", "endpoint", "cells"], rows, out)

    # 3. by launch/capture branch pair
    def bclass(b):
        return b
    bp = collections.Counter()
    bp_sk = collections.defaultdict(list)
    for c, s in charge.items():
        if not s:
            continue
        p = w[s][1]
        same = "same" if p["launch_top"] == p["capture_top"] else "different"
        key = (bclass(p["launch_branch"]), bclass(p["capture_branch"]), same)
        bp[key] += 1
        bp_sk[key].append(p["skew"] - p["crpr"])
    rows = [[a, b, sm, n, fmt(median(bp_sk[(a, b, sm)]))] for (a, b, sm), n in sorted(bp.items(), key=lambda x: -x[1])]
    table("Hold cells by launch and capture clock branch (binding path)",
          ["launch branch", "capture branch", "same gate/buffer", "cells", "median capture - launch - CRPR (ps)"], rows, out)

    # 4. by bins of capture - launch latency
    bins = [-1e9, -20, -10, 0, 10, 20, 30, 40, 50, 60, 1e9]
    labels = ["< -20", "-20..-10", "-10..0", "0..10", "10..20", "20..30", "30..40", "40..50", "50..60", ">= 60"]
    hb = collections.defaultdict(collections.Counter)
    kinds = set()
    for c, s in charge.items():
        if not s:
            continue
        p = w[s][1]
        x = p["skew"]
        for i in range(len(bins) - 1):
            if bins[i] <= x < bins[i + 1]:
                k = sinkinfo[s]["kind"]
                kk = "SRAM inputs" if k.startswith("sram_") else ("flop SI" if k == "flop_SI" else ("flop D" if k == "flop_D" else "other"))
                hb[labels[i]][kk] += 1
                kinds.add(kk)
                break
    kinds = sorted(kinds)
    rows = [[l, sum(hb[l].values())] + [hb[l].get(k, 0) for k in kinds] for l in labels if hb[l]]
    table("Hold cells by capture minus launch clock latency (binding path, before CRPR)",
          ["capture - launch (ps)", "cells", *kinds], rows, out)

    # 5. by unit
    bu = collections.defaultdict(collections.Counter)
    for c, s in charge.items():
        if not s:
            continue
        bu[unit_of(s)][sinkinfo[s]["kind"]] += 1
    allk = sorted({k for u in bu for k in bu[u]}, key=lambda k: -sum(bu[u].get(k, 0) for u in bu))
    topk = allk[:6]
    rows = []
    for u in sorted(bu, key=lambda u: -sum(bu[u].values())):
        rows.append([u, sum(bu[u].values())] + [bu[u].get(k, 0) for k in topk]
                    + [sum(v for k, v in bu[u].items() if k not in topk)])
    table("Hold cells by unit of the endpoint", ["unit", "cells", *topk, "other"], rows, out)

    # 5b. clock tops of launch and capture, most cells first
    tp = collections.Counter()
    tp_sk = collections.defaultdict(list)
    for c, s in charge.items():
        if not s:
            continue
        p = w[s][1]
        key = (p["launch_top"], p["capture_top"])
        tp[key] += 1
        tp_sk[key].append(p["skew"] - p["crpr"])
    rows = [[a_, b_, n, fmt(median(tp_sk[(a_, b_)]))] for (a_, b_), n in tp.most_common(25)]
    table("Clock gates and buffers at the top of the launch and capture branches, 25 pairs with most cells",
          ["launch top", "capture top", "cells", "median capture - launch - CRPR (ps)"], rows, out)

    # 5c. startpoints of port-launched chains
    sp = collections.Counter()
    for c, s in charge.items():
        if s and w[s][1]["start_cell"] == "port":
            sp[re.sub(r"\[\d+\]", "[*]", w[s][1]["start"])] += 1
    if sp:
        rows = [[k, n] for k, n in sp.most_common(15)]
        table("Hold cells on paths from input ports, by port", ["port", "cells"], rows, out)

    # 5d. slack without cells, by endpoint kind
    sb = [-1e9, -30, -20, -10, -5, 0, 5, 10, 1e9]
    sl = ["< -30", "-30..-20", "-20..-10", "-10..-5", "-5..0", "0..5", "5..10", ">= 10"]
    hk = collections.defaultdict(collections.Counter)
    ks = collections.Counter()
    for c, s in charge.items():
        if not s:
            continue
        x = w[s][1]["slack_wo"]
        k = sinkinfo[s]["kind"]
        ks[k] += 1
        for i in range(len(sb) - 1):
            if sb[i] <= x < sb[i + 1]:
                hk[sl[i]][k] += 1
    kk = [k for k, _ in ks.most_common(6)]
    rows = [[l, sum(hk[l].values())] + [hk[l].get(k, 0) for k in kk] for l in sl if hk[l]]
    table("Hold cells by slack without hold cells (binding session, ps)", ["slack w/o cells", "cells", *kk], rows, out)

    # 6. what-if: SRAM clock earlier by N ps, per SRAM input kind
    rows = []
    for N in (0, 5, 10, 15, 20, 25, 30, 40):
        freed = 0
        for c, s in charge.items():
            if not s or not sinkinfo[s]["kind"].startswith("sram_"):
                continue
            # the cell goes when every pin below it would pass without cells
            ok = all(w[x] is not None and w[x][1]["slack_wo"] + N >= a.margin
                     for x in cells[c]["sinks"] if x in w)
            if ok:
                freed += 1
        rows.append([N, freed])
    table(f"Hold cells on SRAM inputs whose pins would pass without them (slack w/o cells + N >= {a.margin:g} ps) "
          "if capture at the SRAM came N ps earlier", ["N (ps)", "cells freed"], rows, out)

    # write tsv
    tsv = re.sub(r"\.rst$", "", a.out) + ".tsv"
    with open(tsv, "w") as f:
        cols_ = ["slack", "slack_wo", "hold_delay", "hold_n", "hold_time", "req_extra", "launch_lat", "capture_lat", "skew", "crpr",
                 "data_delay", "start", "launch_branch", "launch_top", "launch_leaf", "capture_branch",
                 "capture_top", "capture_leaf", "common", "end"]
        f.write("\t".join(["pin", "kind", "chain_cells", "cells_charged", "session"] +
                          [f"{c}" for c in cols_]) + "\n")
        charged = collections.Counter(charge.values())
        for pin in pins:
            for n in names:
                p = rec[pin][n]
                vals = [pin, sinkinfo[pin]["kind"], str(sinkinfo[pin]["depth"]), str(charged.get(pin, 0)), n]
                if p is None:
                    vals += ["-"] * len(cols_)
                else:
                    vals += [fmt(p.get(c), 2) if isinstance(p.get(c), float) or p.get(c) is None else str(p[c]) for c in cols_]
                f.write("\t".join(vals) + "\n")
    with open(a.out, "w") as f:
        f.write("\n".join(out) + "\n")
    print(f"wrote {a.out} and {tsv}")


if __name__ == "__main__":
    main()
