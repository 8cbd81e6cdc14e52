#!/usr/bin/env python3
"""Turn the engine's abstract obstructions below M6 into whole-layer blocks.

write_abstract_lef copies every wire of the engine into the LEF as an
obstruction. On M1 to M5 that left the top's global router thousands of
small gaps over the engines, which it counted as capacity and filled, and
which no detailed route could use. Every routing and cut layer below M6 is
therefore blocked over the whole engine, except for a strip along the pin
edge, where the engine's own shapes stay so that the top can reach the pins.
M6 and the layers above keep their shapes: the band's free M6 tracks are the
crossing that the top needs.

usage: abstract_obs.py LEF_IN LEF_OUT [STRIP_UM]
"""

import re
import sys

BLOCKED = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    lef_in, lef_out = sys.argv[1], sys.argv[2]
    strip = float(sys.argv[3]) if len(sys.argv) == 4 else 1.5
    text = open(lef_in).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("abstract_obs: no SIZE in " + lef_in)
    width, height = float(size.group(1)), float(size.group(2))

    obs_start = text.find("\n  OBS\n")
    if obs_start < 0:
        sys.exit("abstract_obs: no OBS section in " + lef_in)
    obs_end = text.find("\n  END\n", obs_start)
    if obs_end < 0:
        sys.exit("abstract_obs: OBS section not closed in " + lef_in)

    # pin edge: the signal pins' extent in x
    pin_x = []
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text[:obs_start], re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+", pin.group(2)):
            pin_x += [float(rect.group(1)), float(rect.group(2))]
    if not pin_x:
        sys.exit("abstract_obs: no signal pins in " + lef_in)
    if min(pin_x) > width / 2:
        keep_lo, keep_hi = max(0.0, min(pin_x) - strip), width
    else:
        keep_lo, keep_hi = 0.0, min(width, max(pin_x) + strip)

    # obstruction shapes by layer
    layers = []
    current = None
    for line in text[obs_start + 1:obs_end].splitlines()[1:]:
        layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if layer:
            current = [layer.group(1), []]
            layers.append(current)
            continue
        rect = re.match(r"\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s*;", line)
        if rect and current is not None:
            current[1].append(tuple(float(v) for v in rect.groups()))
            continue
        if line.strip():
            sys.exit("abstract_obs: unparsed line in OBS: " + line.strip())

    out = ["  OBS"]
    blocked = 0
    for name, rects in layers:
        out.append(f"    LAYER {name} ;")
        if name in BLOCKED:
            blocked += 1
            if keep_lo > 0.0:
                out.append(f"      RECT 0 0 {keep_lo:.3f} {height:.3f} ;")
            if keep_hi < width:
                out.append(f"      RECT {keep_hi:.3f} 0 {width:.3f} {height:.3f} ;")
            rects = [r for r in rects if r[2] > keep_lo and r[0] < keep_hi]
        for x0, y0, x1, y1 in rects:
            out.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    missing = [name for name in BLOCKED if name not in [n for n, _ in layers]]
    for name in missing:
        out.append(f"    LAYER {name} ;")
        if keep_lo > 0.0:
            out.append(f"      RECT 0 0 {keep_lo:.3f} {height:.3f} ;")
        if keep_hi < width:
            out.append(f"      RECT {keep_hi:.3f} 0 {width:.3f} {height:.3f} ;")
        blocked += 1

    with open(lef_out, "w") as handle:
        handle.write(text[:obs_start + 1] + "\n".join(out) + text[obs_end:])
    print(f"abstract_obs: {blocked} layers blocked outside x {keep_lo:.3f} to {keep_hi:.3f} um")


if __name__ == "__main__":
    main()
