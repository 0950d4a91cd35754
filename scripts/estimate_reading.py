#!/usr/bin/env python3
# ===========================================================================
# estimate_reading.py : tables of the global-route estimate against the
# extracted wires, from the files of estimate_reading.tcl
# ===========================================================================
#
# usage: estimate_reading.py OUT SPEF
#
# Prints the slew misses of each, the ratio of extracted to estimated wire
# capacitance by net size, the length by layer from both routers, and a
# least-squares fit of capacitance per micrometre by layer. Any missing
# file, unparsed line or empty table ends it with a failure.
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"estimate_reading: FAIL, {message}")
    sys.exit(1)


def slew_misses(path):
    misses = {}
    for line in open(path):
        match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)", line)
        if match:
            misses[match.group(1)] = float(match.group(3))
    return misses


def spef_caps(path):
    names, caps = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2]) * 1000.0
            elif not caps and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
    if not caps:
        fail(f"no D_NET in {path}")
    return caps


def main():
    if len(sys.argv) != 3:
        fail("usage: estimate_reading.py OUT SPEF")
    out, spef = sys.argv[1], sys.argv[2]
    try:
        extracted_misses = slew_misses(f"{out}/slew_extracted.rpt")
        estimate_misses = slew_misses(f"{out}/slew_estimate.rpt")
        estimate = {}
        for line in open(f"{out}/estimate_wire_cap.txt"):
            name, cap = line.split()
            estimate[name] = float(cap)
        lengths = {"grt:": {}, "drt:": {}}
        for line in open(f"{out}/lengths.txt"):
            fields = line.split()
            if fields[0] == "tool":
                if fields[5:14] != [f"{layer}_wl" for layer in LAYERS]:
                    fail(f"unexpected length header: {line.strip()}")
                continue
            if fields[0] not in lengths or len(fields) != 15:
                fail(f"unparsed length line: {line.strip()}")
            lengths[fields[0]][fields[1]] = [float(v) for v in fields[5:14]] + [float(fields[2]), float(fields[4])]
    except (OSError, ValueError) as error:
        fail(str(error))
    extracted = spef_caps(spef)

    both = sorted(set(extracted_misses) & set(estimate_misses))
    print(f"slew misses at SS: extracted {len(extracted_misses)}, estimate {len(estimate_misses)}, both {len(both)}")
    if both:
        ratio = np.array([extracted_misses[p] / estimate_misses[p] for p in both])
        print(f"  slew extracted/estimate at pins missed in both: median {np.median(ratio):.3f}")

    nets = [n for n in estimate if n in extracted and n in lengths["grt:"] and n in lengths["drt:"]]
    if len(nets) < 0.9 * len(estimate):
        fail(f"only {len(nets)} of {len(estimate)} nets found in the SPEF and the length report")
    est = np.array([estimate[n] for n in nets])
    ext = np.array([extracted[n] for n in nets])
    grt = np.array([lengths["grt:"][n] for n in nets])
    drt = np.array([lengths["drt:"][n] for n in nets])
    print(f"signal nets {len(nets)}: wire capacitance estimate {est.sum() / 1000:.1f} pF, extracted {ext.sum() / 1000:.1f} pF")
    print("estimated wire cap    nets   extracted/estimate: median  p10    p90    sum   DR/GR length")
    for low, high in ((1, 5), (5, 10), (10, 20), (20, 40), (40, 1e9)):
        sel = (est >= low) & (est < high)
        if not sel.any():
            continue
        ratio = ext[sel] / est[sel]
        print(f"  {low:>3g} to {high if high < 1e9 else '':>3} fF {sel.sum():>9}   {np.median(ratio):18.3f}"
              f" {np.percentile(ratio, 10):6.3f} {np.percentile(ratio, 90):6.3f} {ext[sel].sum() / est[sel].sum():6.3f}"
              f" {drt[sel, 9].sum() / grt[sel, 9].sum():8.3f}")
    print(f"length: global route {grt[:, 9].sum() / 1000:.0f} mm, {grt[:, 10].sum():.0f} vias;"
          f" detailed route {drt[:, 9].sum() / 1000:.0f} mm, {drt[:, 10].sum():.0f} vias")
    long_nets = est >= 10
    print("layer  share of length, nets of 10 fF and more (GR / DR)   fit fF/um on DR length: extracted")
    used = [i for i in range(1, 7) if drt[:, i].sum() > 0]
    select = drt[:, 9] > 20
    fit, *_ = np.linalg.lstsq(drt[select][:, used], ext[select], rcond=None)
    for k, i in enumerate(used):
        print(f"  {LAYERS[i]}   {grt[long_nets, i].sum() / grt[long_nets, 9].sum():.3f} / "
              f"{drt[long_nets, i].sum() / drt[long_nets, 9].sum():.3f}"
              f"                                 {fit[k]:.4f}")


if __name__ == "__main__":
    main()
