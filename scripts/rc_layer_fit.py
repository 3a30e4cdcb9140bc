#!/usr/bin/env python3
# =============================================================================
# rc_layer_fit.py : per-layer wire RC fitted to an extracted SPEF
# =============================================================================
"""Fit resistance and capacitance per um of each routing layer, and per via,
to the totals of an extracted SPEF, from the routed wires of the same DEF.

usage: rc_layer_fit.py DEF SPEF [--clock-prefix clk_]
"""
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Stock platform values for the estimate (kohm/um and fF/um, kohm a via)
PLATFORM = {
    "M1": (7.04175e-02, 1e-10), "M2": (4.62311e-02, 1.84542e-01), "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01), "M5": (1.93005e-02, 1.71593e-01), "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01), "V1": (1.72e-02, 0), "V2": (1.72e-02, 0), "V3": (1.72e-02, 0),
    "V4": (1.18e-02, 0), "V5": (1.18e-02, 0), "V6": (8.20e-03, 0),
}


def read_def(path):
    """Wire length per layer (um) and via count per cut layer, by net."""
    nets = {}
    dbu = None
    name = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = [0.0] * (len(LAYERS) + len(VIAS))
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d)\b(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            if " RECT " in f" {rest} ":
                continue
            rest = re.sub(r"TAPER(RULE \S+)?", "", rest)
            points = point.findall(rest)
            tail = point.sub(" ", rest).split()
            record = nets[name]
            if len(points) >= 2:
                x0, y0 = points[0]
                for x1, y1 in points[1:]:
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                    if layer in LAYERS:
                        record[LAYERS.index(layer)] += length / dbu
                    x0, y0 = x1, y1
            for word in tail:
                via = re.match(r"VIA(\d)(\d)", word)
                if via:
                    low = int(via.group(1))
                    if 1 <= low <= len(VIAS):
                        record[len(LAYERS) + low - 1] += 1
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) by net."""
    names = {}
    totals = {}
    c_scale = 1.0
    r_scale = 1.0
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*") and not line.startswith("*D_NET") and net is None and " " in line.strip():
                key, value = line.split(None, 1)
                if key[1:].isdigit():
                    names[key] = value.strip()
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * r_scale
    return totals


def fit(rows, values, columns):
    matrix = np.array(rows)[:, columns]
    target = np.array(values)
    coefficients, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ coefficients
    error = (predicted - target) / np.maximum(target, 1e-9)
    return coefficients, float(np.median(np.abs(error))), float(np.percentile(np.abs(error), 95))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    nets = read_def(sys.argv[1])
    totals = read_spef(sys.argv[2])
    rows = []
    caps = []
    resistances = []
    for name, record in nets.items():
        key = name.replace("\\", "")
        if key not in totals or sum(record[: len(LAYERS)]) < 2.0:
            continue
        rows.append(record)
        caps.append(totals[key][0])
        resistances.append(totals[key][1])
    if len(rows) < 1000:
        sys.exit(f"rc_layer_fit: only {len(rows)} nets matched between the DEF and the SPEF")

    length = np.array(rows)[:, : len(LAYERS)].sum(axis=0)
    cap_columns = [i for i in range(1, len(LAYERS)) if length[i] > 100.0]
    res_columns = cap_columns + [len(LAYERS) + i for i in range(len(VIAS))
                                 if np.array(rows)[:, len(LAYERS) + i].sum() > 100]
    cap, cap_median, cap_p95 = fit(rows, caps, cap_columns)
    res, res_median, res_p95 = fit(rows, resistances, res_columns)

    print(f"Nets fitted: {len(rows)} (DEF {len(nets)}, SPEF {len(totals)})")
    print(f"Capacitance fit error: median {cap_median:.1%}, 95th percentile {cap_p95:.1%}")
    print(f"Resistance fit error:  median {res_median:.1%}, 95th percentile {res_p95:.1%}")
    print()
    print(f"{'layer':6} {'wire um':>10} {'vias':>8} {'R ohm/um fit':>13} {'platform':>9} "
          f"{'C fF/um fit':>12} {'platform':>9}")
    for index, layer in enumerate(LAYERS):
        if index == 0:
            continue
        r_fit = res[res_columns.index(index)] if index in res_columns else float("nan")
        c_fit = cap[cap_columns.index(index)] if index in cap_columns else float("nan")
        print(f"{layer:6} {length[index]:10.0f} {'':>8} {r_fit:13.2f} {PLATFORM[layer][0] * 1e3:9.2f} "
              f"{c_fit:12.4f} {PLATFORM[layer][1]:9.4f}")
    counts = np.array(rows)[:, len(LAYERS):].sum(axis=0)
    for index, via in enumerate(VIAS):
        column = len(LAYERS) + index
        r_fit = res[res_columns.index(column)] if column in res_columns else float("nan")
        print(f"{via:6} {'':>10} {counts[index]:8.0f} {r_fit:13.2f} {PLATFORM[via][0] * 1e3:9.2f}")


if __name__ == "__main__":
    main()
