#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

DESIGN = "bulbul_hr"
CORNERS = ("slow", "typical", "fast")
EDGES = {
    "notch_west": "the notch's west edge",
    "notch_south": "the notch's south edge",
    "east": "the east edge below the notch",
    "south": "the south edge",
    "west": "the west edge",
}


def fail(message):
    sys.exit(f"integration_figures: {message}")


def lines_of(path, pattern):
    if not path.exists():
        fail(f"{path} is missing")
    found = [match for line in path.read_text().splitlines() if (match := re.fullmatch(pattern, line))]
    if not found:
        fail(f"{path} has no line like '{pattern}'")
    return found


def number(value, digits=2):
    return f"{float(value):,.{digits}f}"


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


def figures_of(build, report):
    handoff = build / "handoff"
    rows = []

    # outline
    (outline,) = lines_of(handoff / "slow.log", r"views: abstract (\S+) x (\S+) um, notch corner at (\S+) (\S+) um, "
                          r"core margin (\S+) um")
    width, height, notch_x, notch_y, margin = map(float, outline.groups())
    notch_area = (width - notch_x) * (height - notch_y)
    rows.append(("die rectangle", f"{number(width)} × {number(height)} um, {width * height / 1e6:.2f} mm2"))
    rows.append(("notch, north-east", f"{number(width - notch_x)} × {number(height - notch_y)} um, inner corner at "
                 f"({number(notch_x)}, {number(notch_y)}) um"))
    rows.append(("footprint, the L", f"{(width * height - notch_area) / 1e6:.2f} mm2"))
    rows.append(("core margin from every edge, the notch included", f"{number(margin)} um"))

    # pins
    pins = handoff / f"{DESIGN}.pins"
    if not pins.exists():
        fail(f"{pins} is missing")
    counts = {edge: 0 for edge in EDGES}
    for line in pins.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[1] not in counts:
            fail(f"{pins}: cannot read '{line}'")
        counts[fields[1]] += 1
    for edge, count in counts.items():
        rows.append((f"signal pins on {EDGES[edge]}", f"{count}"))

    # supply straps
    straps = lines_of(handoff / "slow.log", r"views: straps (\S+) TopMetal1 (\d+), width (\S+) to (\S+) um, x (\S+) to (\S+) um, "
                      r"pitch (\S+) to (\S+) um, bottom (\S+) um, tops (\S+) um")
    for strap in straps:
        net, count, narrow, wide, first, last, short, long, bottom, tops = strap.groups()
        width_text = f"{number(narrow)} um" if narrow == wide else f"{number(narrow)} to {number(wide)} um"
        pitch_text = f"{number(short)} um" if short == long else f"{number(short)} to {number(long)} um"
        tops = [float(top) for top in tops.split("/")]
        south = [top for top in tops if top < notch_y]
        west = [top for top in tops if top >= notch_y]
        ends = []
        if south:
            ends.append(f"{span(south)} um below the notch")
        if west:
            ends.append(f"{span(west)} um in the west leg")
        rows.append((f"``{net}`` straps on TopMetal1", f"{count}, {width_text} wide, every {pitch_text} from x = "
                     f"{number(first)} to {number(last)} um, from y = {number(bottom)} um up to " + " and ".join(ends)))

    # clock insertion delay at each corner
    clocks = {}
    for corner in CORNERS:
        for match in lines_of(handoff / f"{corner}.log", r"views: insertion (\S+) (\S+) (\S+) (\d+) pins, "
                              r"min (\S+) mean (\S+) max (\S+) ns"):
            clock, _, sinks, count, low, mean, high = match.groups()
            clocks.setdefault((clock, sinks, int(count)), {})[corner] = f"{mean} ({low} to {high})"
    for key, corners in clocks.items():
        if set(corners) != set(CORNERS):
            fail(f"the insertion delay of {key[0]} at its {key[1]} is missing at a corner")

    # static drop and power from a sign-off report on the same layout
    if report.exists():
        signoff = json.loads(report.read_text())
        checks = signoff.get("checks", {})
        drops = {item["name"]: item["text"] for item in checks.get("ir", {}).get("items", [])}
        for net in ("VDD", "VSS"):
            text = drops.get(f"drop/{net}", "")
            match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV", text)
            if not match:
                fail(f"{report} has no static drop of {net}")
            rows.append((f"static drop on ``{net}``, sign-off's ir check",
                         f"{float(match[1]):.3f}% of the supply ({match[3]} mV), limit {match[2]}%"))
        power = signoff.get("figures", {}).get("power_mw")
        rows.append(("power, sign-off's power check", f"{power:.1f} mW" if power is not None
                     else "not run in that sign-off run"))
    else:
        rows.append(("static drop and power", "no sign-off report for this layout"))
    return rows, clocks


def table_text(rows, clocks, commit, run):
    lines = [
        ".. generated by scripts/integration_figures.py from the hand-off run of a build folder "
        "(make integration-figures), not edited by hand",
        "",
        f".. list-table:: Layout figures, {run}, commit {commit}",
        "   :header-rows: 1",
        "   :widths: 45 55",
        "",
        "   * - Figure",
        "     - Value",
    ]
    for figure, value in rows:
        lines += [f"   * - {figure}", f"     - {value}"]
    lines += [
        "",
        f".. list-table:: Clock insertion delay in ns, mean (least to largest), {run}, commit {commit}",
        "   :header-rows: 1",
        "   :widths: 28 24 24 24",
        "",
        "   * - Clock and sinks",
    ]
    lines += [f"     - {corner}" for corner in CORNERS]
    for (clock, sinks, count), corners in clocks.items():
        kind = "SRAMs" if sinks == "srams" else sinks
        lines.append(f"   * - ``{clock}``, {count:,} {kind}")
        lines += [f"     - {corners[corner]}" for corner in CORNERS]
    return "\n".join(lines) + "\n"


def main(arguments):
    if len(arguments) != 5:
        sys.exit("usage: integration_figures.py BUILD_DIR REPORT COMMIT RUN OUTPUT")
    build, report, commit, run, output = arguments
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        fail(f"'{commit}' is not a commit")
    rows, clocks = figures_of(Path(build), Path(report))
    Path(output).write_text(table_text(rows, clocks, commit, run))
    print(f"integration_figures: {len(rows)} figures from {build} to {output}")


if __name__ == "__main__":
    main(sys.argv[1:])
