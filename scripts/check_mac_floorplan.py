#!/usr/bin/env python3
"""Holds the top's layout to its floorplan targets: partition stack, channels, SRAM rows and pin sides."""

import argparse
import re
import sys

from check_floorplan import DEF_ORIENTATIONS, check_spares, read_def, read_lef_sizes, read_settings, report_spares

SUPPLY_NETS = {"VDD", "VSS"}

# Pin sides by pattern, first match wins. N is the ringlet's index.
PIN_SIDES = [
    (r"r(\d)_(rx_clk|rxd|rx_ctl|los)", "receive"),
    (r"r(\d)_(tx_clk|txd|tx_ctl)", "transmit"),
    (r"(ring_clk|rr_in_|rr_out_)", "north"),
    (r".*", "south"),
]


def ringlet_sides(index):
    """Receive and transmit edges of ringlet N: even ringlets receive on the west."""
    return ("east", "west") if index % 2 else ("west", "east")


def check(design, settings, sizes, args):
    failures = []
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    orientations = dict(zip(settings["ringlet_orientations"].split()[0::2], settings["ringlet_orientations"].split()[1::2]))

    # PARTITION STACK
    ringlets = {n: p for n, (m, p) in design["components"].items() if m == settings["ringlet_master"]}
    if sorted(ringlets) != [f"u_ringlet{i}" for i in range(4)]:
        failures.append(f"partitions: found {sorted(ringlets)}, not u_ringlet0 to u_ringlet3")
        return failures, {}
    ringlet_width, ringlet_height = sizes[settings["ringlet_master"]]
    for name, place in sorted(ringlets.items()):
        wanted = DEF_ORIENTATIONS[orientations[name]]
        if place is None or place[2] != wanted:
            failures.append(f"partition orientation: {name} is {place and place[2]}, not {wanted}")
    columns = {round(p[0], 3) for p in ringlets.values() if p}
    if len(columns) != 1:
        failures.append(f"partition stack: the partitions stand at x {sorted(columns)}, not in one column")
    channels = []
    for lower, upper in zip(range(3), range(1, 4)):
        gap = ringlets[f"u_ringlet{upper}"][1] - (ringlets[f"u_ringlet{lower}"][1] + ringlet_height)
        channels.append(gap)
        if gap > args.channel_limit or gap < 0:
            failures.append(f"channel: u_ringlet{lower} to u_ringlet{upper} is {gap:.2f} um, limit {args.channel_limit} um")
    for side, edge in (("west", ringlets["u_ringlet0"][0] - x0), ("east", x1 - ringlets["u_ringlet0"][0] - ringlet_width)):
        if edge > args.channel_limit:
            failures.append(f"side margin: {edge:.2f} um on the {side} of the stack, limit {args.channel_limit} um")

    # SRAM ROWS
    # The lower row is R0 with its pins facing the south band, the upper row MX
    # facing the partitions, back to back.
    srams = sorted((p[1], p[0], n, p[2]) for n, (m, p) in design["components"].items() if m == settings["buffer_master"] and p)
    if len(srams) != 6:
        failures.append(f"SRAMs: {len(srams)} placed, not 6")
    else:
        lower, upper = srams[:3], srams[3:]
        for row, wanted in ((lower, "N"), (upper, "FS")):
            for y, x, name, orient in row:
                if orient != wanted:
                    failures.append(f"SRAM orientation: {name} is {orient}, not {wanted}")
            if len({round(y, 3) for y, *_ in row}) != 1:
                failures.append(f"SRAM row: {', '.join(n for _, _, n, _ in row)} do not share one row")
        sram_height = sizes[settings["buffer_master"]][1]
        if upper[0][0] < lower[0][0] + sram_height:
            failures.append("SRAM rows: the upper row overlaps the lower one")
        if max(y for y, *_ in upper) + sram_height > ringlets["u_ringlet0"][1]:
            failures.append("SRAM rows: the upper row reaches into the partition stack")

    # PIN SIDES
    for name, shapes in sorted(design["pins"].items()):
        if name in SUPPLY_NETS:
            continue
        if not shapes:
            failures.append(f"pins: {name} is not placed")
            continue
        _, px0, py0, px1, py1 = shapes[0]
        cx, cy = (px0 + px1) / 2, (py0 + py1) / 2
        distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
        side = min(distances, key=distances.get)
        for pattern, kind in PIN_SIDES:
            match = re.match(pattern, name)
            if match:
                break
        if kind in ("receive", "transmit"):
            index = int(match.group(1))
            receive, transmit = ringlet_sides(index)
            wanted = receive if kind == "receive" else transmit
            low = ringlets[f"u_ringlet{index}"][1]
            if not low <= cy <= low + ringlet_height:
                failures.append(f"pin place: {name} at y {cy:.1f} is outside u_ringlet{index}")
        else:
            wanted = kind
        if side != wanted:
            failures.append(f"pin side: {name} is on the {side} edge, not the {wanted}")

    # SPARE CELLS
    # The south band lies below the lower SRAM row, the north band between the
    # upper row and the partition stack.
    if len(srams) == 6:
        lower_y = srams[0][0]
        upper_top = srams[3][0] + sizes[settings["buffer_master"]][1]
        stack_y = ringlets["u_ringlet0"][1]

        def band(place):
            if place[1] < lower_y:
                return "south"
            return "north" if upper_top <= place[1] < stack_y else "no band"

        spare_failures, counts = check_spares(design, settings, settings["cell_lef"], band)
        failures += spare_failures
        report_spares(counts)

    figures = {
        "die": f"{width:.2f} x {y1 - y0:.2f} um",
        "channels": ", ".join(f"{gap:.2f}" for gap in channels) + " um",
        "partition orientations": ", ".join(f"{n} {p[2]}" for n, p in sorted(ringlets.items())),
    }
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ringlet-lef", required=True)
    parser.add_argument("--channel-limit", type=float, default=40.0)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([args.ringlet_lef, f"{settings['sram_views']}/lef/{settings['buffer_master']}.lef"])
    failures, figures = check(read_def(args.def_file), settings, sizes, args)
    for name, value in figures.items():
        print(f"{name}: {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
