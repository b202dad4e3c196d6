#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_PATTERN = re.compile(r"sg13g2_inv_")
SUPPLY_NETS = {"VDD", "VSS"}
DEF_ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}

# Pin sides of the unmirrored view, first match wins.
PIN_SIDES = [
    (r"rx_clk$|rxd\[|rx_ctl\[", "west"),
    (r"tx_clk_fwd$|txd\[|tx_ctl\[", "east"),
    (r"rr_in_", "north"),
    (r".*", "south"),
]

# Stretches of the south edge, as shares of the width.
SOUTH_BANDS = [
    (r"rcv_", 0.0, 1 / 3),
    (r"add_", 2 / 3, 1.0),
    (r"(core|tx|ring)_clk$", 0.45, 0.55),
]


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file, with $name and $::env(NAME) resolved."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), m.group(0))), value)
        values[name] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_inputs(path, masters):
    """Input pins of the named cells, from their LEF."""
    inputs, macro, pin = {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT":
            inputs.setdefault(macro, set()).add(pin)
        elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            inputs.get(macro, set()).discard(pin)
    return inputs


SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)$")


def check_spares(design, settings, cell_lef, region_of=None):
    """Failures and counts of the spare cells: every region of the settings holds
    each kind of the kit, inputs are tied and outputs open. region_of, if given,
    names the region that a spare's place lies in."""
    failures = []
    kit = settings["spare_kit"].split()
    kinds = {re.sub(r"^sg13g2_(.*)_\d+$", r"\1", master): master for master in kit[0::2]}
    regions = settings["spare_regions"].split()
    inputs = read_lef_inputs(cell_lef, set(kit[0::2]))
    netlist = Netlist(design)
    pins_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pins_of.setdefault(owner, []).append((pin, net))
    counts = {region: {kind: 0 for kind in kinds} for region in regions}
    spares = [(name, master, place) for name, (master, place) in design["components"].items()
              if name.startswith("spare_") and not name.endswith("_tie")]
    if not spares:
        failures.append("spares: none in the layout")
    strangers = []
    for name, master, place in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in regions or match.group(3) not in kinds:
            strangers.append(name)
            continue
        region, kind = match.group(1), match.group(3)
        counts[region][kind] += 1
        if master != kinds[kind]:
            failures.append(f"spares: {name} is a {master}, not {kinds[kind]}")
        if region_of and place and region_of(place) != region:
            failures.append(f"spare place: {name} lies in {region_of(place)}, not in {region}")
        connected = dict(pins_of.get(name, []))
        for pin in sorted(inputs.get(master, ())):
            net = connected.get(pin)
            driver = netlist.driver(net) if net else None
            if driver is None or not design["components"].get(driver, ("",))[0].startswith("sg13g2_tie"):
                failures.append(f"spare tie: {name} {pin} is {'open' if net is None else 'not on a tie cell'}")
        for pin, net in connected.items():
            others = [f"{owner} {other}" for owner, other in design["nets"][net] if owner != name]
            if pin in OUTPUT_PINS and others:
                failures.append(f"spare output: {name} {pin} drives {others[0]}")
    if strangers:
        failures.append(f"spares: {len(strangers)} name no region of {regions} or kind of the kit, first {strangers[0]}")
    for region in regions:
        if not sum(counts[region].values()):
            failures.append(f"spares: region {region} has none")
        else:
            missing = [kind for kind, count in counts[region].items() if not count]
            if missing:
                failures.append(f"spares: region {region} has no {', '.join(missing)}")
    return failures, counts


def report_spares(counts):
    kinds = list(next(iter(counts.values())))
    print("spares: " + "; ".join(f"{region} " + ", ".join(f"{count[kind]} {kind}" for kind in kinds)
                                  for region, count in counts.items()))


def read_def(path):
    """Die, components, pins and net connections of a DEF file."""
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = [float(v) / design["dbu"] for v in die]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = None if status is None else (float(x) / design["dbu"], float(y) / design["dbu"], orient)
            design["components"][name] = (master, place)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py = (float(v) / design["dbu"] for v in place.groups()[:2])
            for layer in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (float(v) / design["dbu"] for v in layer.groups()[1:])
                shapes.append((layer.group(1), px + x0, py + y0, px + x1, py + y1))
        design["pins"][name.group(1)] = shapes

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                design["routed_layers"].add(layer)
    return design


class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.connections = design["nets"]
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net

    def driver(self, net):
        for owner, pin in self.connections.get(net, []):
            if owner != "PIN" and pin in OUTPUT_PINS:
                return owner
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in self.connections[net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver(net)
            # A bank gate passes its clock from CLK to GCLK.
            input_pin = "CLK" if driver is not None and (driver, "GCLK") in self.net_of else "A"
            net = None if driver is None else self.net_of.get((driver, input_pin))
        return None

    def loads_through_buffers(self, net):
        """(owner, pin, inverted) loads of a net, looking through buffers and inverters."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in self.connections.get(current, []):
                master = self.components.get(owner, ("",))[0]
                if owner != "PIN" and BUFFER_PATTERN.match(master) and pin == "A":
                    queue.append((self.net_of.get((owner, "X")), inverted))
                elif owner != "PIN" and INVERTER_PATTERN.match(master) and pin == "A":
                    queue.append((self.net_of.get((owner, "Y")), not inverted))
                elif owner == "PIN" or pin not in OUTPUT_PINS:
                    found.append((owner, pin, inverted))
        return found


def check(design, settings, sizes, args):
    failures = []
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    macros = {n: (m, p) for n, (m, p) in design["components"].items() if m.startswith("RM_IHPSG13")}

    # MACROS
    stq = sorted((p[0], n) for n, (m, p) in macros.items() if m == settings["stq_master"] and p)
    ptq = [(p[0], n) for n, (m, p) in macros.items() if m == settings["ptq_master"] and p]
    if len(stq) != 2 or len(ptq) != 1:
        failures.append(f"macros: expected two placed {settings['stq_master']} and one {settings['ptq_master']}")
    for name, (master, place) in macros.items():
        if place is None:
            continue
        wanted = DEF_ORIENTATIONS[settings["sram_orientation"]]
        if place[2] != wanted:
            failures.append(f"macro orientation: {name} is {place[2]}, not {wanted} with its pins facing south")
        top = place[1] + sizes[master][1]
        if abs(top - (y1 - margin)) > 0.5:
            failures.append(f"macro row: {name} ends at y {top:.2f}, not at the north core edge {y1 - margin:.2f}")
    if len(stq) == 2 and len(ptq) == 1 and ptq[0][0] < max(x for x, _ in stq):
        failures.append("macro order: the PTQ is not the easternmost SRAM")

    # UTILIZATION AND KEEP-OUTS
    cell_area = 0.0
    keepouts = []
    for name, (master, place) in macros.items():
        if place:
            w, h = sizes[master]
            keepouts.append((name, place[0] - halo, place[1] - halo, place[0] + w + halo, place[1] + h + halo))
    unplaced = 0
    intruders = []
    for name, (master, place) in design["components"].items():
        if name in macros or "fill" in master:
            continue
        if master not in sizes:
            failures.append(f"cells: {name} is a {master}, which no LEF gives")
            continue
        w, h = sizes[master]
        cell_area += w * h
        if place is None:
            unplaced += 1
            continue
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if place[0] < kx1 and place[0] + w > kx0 and place[1] < ky1 and place[1] + h > ky0:
                intruders.append(f"{name} in the keep-out of {macro}")
    if unplaced:
        failures.append(f"placement: {unplaced} cells are not placed")
    if intruders:
        failures.append(f"keep-out: {len(intruders)} cells within {halo} um of an SRAM, first {intruders[0]}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, p in macros.values())
    core_area = (width - 2 * margin) * (height - 2 * margin)
    utilization = cell_area / (core_area - macro_area)
    target = float(settings["utilization"])
    if abs(utilization - target) > args.utilization_tolerance:
        failures.append(f"utilization: {utilization:.3f} against {target:.2f} +- {args.utilization_tolerance}")

    # PIN SIDES
    for name, shapes in design["pins"].items():
        if name in SUPPLY_NETS:
            continue
        if not shapes:
            failures.append(f"pins: {name} is not placed")
            continue
        _, px0, py0, px1, py1 = shapes[0]
        cx, cy = (px0 + px1) / 2, (py0 + py1) / 2
        distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
        side = min(distances, key=distances.get)
        wanted = next(s for pattern, s in PIN_SIDES if re.match(pattern, name))
        if side != wanted:
            failures.append(f"pin side: {name} is on the {side} edge, not the {wanted}")
        for pattern, low, high in SOUTH_BANDS:
            if side == "south" and re.match(pattern, name) and not low <= (cx - x0) / width <= high:
                failures.append(f"pin place: {name} at x {cx:.1f} is outside {low:.2f} to {high:.2f} of the width")

    # REGISTER RING
    # rr_out must stand at the mirror image of rr_in, so that R0 and MY copies
    # stacked in turn meet pin for pin.
    for name, shapes in design["pins"].items():
        twin = design["pins"].get(name.replace("rr_in_", "rr_out_"))
        if name.startswith("rr_in_") and shapes and twin:
            x_in = (shapes[0][1] + shapes[0][3]) / 2
            x_out = (twin[0][1] + twin[0][3]) / 2
            if abs(x_in + x_out - (x0 + x1)) > 0.01:
                failures.append(f"ring pins: {name} at x {x_in:.2f} and its rr_out twin at {x_out:.2f} are no mirror pair")

    # SUPPLY STRAPS
    # Each strap must have a twin of its own net in the mirror image about the
    # vertical centre line.
    middle = (x0 + x1) / 2
    for net in SUPPLY_NETS:
        straps = [s for s in design["pins"].get(net, []) if s[0] == settings["strap_layer"]]
        if not straps:
            failures.append(f"supply: {net} has no {settings['strap_layer']} pins")
        centres = [round((s[1] + s[3]) / 2, 2) for s in straps]
        for centre in centres:
            if not any(abs(2 * middle - centre - other) < 0.01 for other in centres):
                failures.append(f"supply symmetry: the {net} strap at x {centre} has no mirror twin")
                break

    # ROUTING LAYERS
    if settings["max_route_layer"] != "Metal5":
        failures.append(f"routing: the top signal layer is {settings['max_route_layer']}, not Metal5")
    above = {layer for layer in design["routed_layers"] if layer.startswith("Top")}
    if above:
        failures.append(f"routing: signal wires on {sorted(above)}")

    # SCAN CHAINS
    netlist = Netlist(design)
    chains = dict(zip(settings["scan_chains"].split()[1::2], settings["scan_chains"].split()[0::2]))
    scan_flops = {n for n, (m, _) in design["components"].items() if re.match(r"sg13g2_sdf", m) and not n.startswith("spare_")}
    latches = [n for n, (m, _) in design["components"].items() if re.match(r"sg13g2_dl[lh]", m)]
    if latches:
        failures.append(f"scan: {len(latches)} latches, first {latches[0]}")
    plain = [n for n, (m, _) in design["components"].items() if re.match(r"sg13g2_dfr", m)]
    if plain:
        failures.append(f"scan: {len(plain)} flops were not swapped, first {plain[0]}")
    stitched = set()
    for index, clock in sorted(chains.items()):
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        while True:
            loads = netlist.loads_through_buffers(net)
            following = [owner for owner, pin, _ in loads if pin == "SCD"]
            ends = [pin for owner, pin, _ in loads if owner == "PIN" and pin == f"scan_out[{index}]"]
            if any(inverted for owner, pin, inverted in loads if pin == "SCD" or pin == f"scan_out[{index}]"):
                failures.append(f"scan chain {index}: inverts after {members[-1] if members else 'scan_in'}")
            if len(following) > 1:
                failures.append(f"scan chain {index}: {net} feeds {len(following)} scan inputs")
                break
            if not following:
                if not ends:
                    failures.append(f"scan chain {index}: does not reach scan_out[{index}]")
                break
            inst = following[0]
            if inst in stitched:
                failures.append(f"scan chain {index}: {inst} is stitched twice")
                break
            stitched.add(inst)
            members.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        if not members:
            failures.append(f"scan chain {index}: empty")
            continue
        domains = {netlist.clock_port(inst) for inst in members}
        if domains != {clock}:
            failures.append(f"scan chain {index}: clocked by {sorted(map(str, domains))}, not {clock} alone")
        if "stage1_q" in members[-1]:
            failures.append(f"scan chain {index}: ends on the synchronizer first stage {members[-1]}")
        print(f"scan chain {index}: {len(members)} flops on {clock}")
    loose = scan_flops - stitched
    if loose:
        failures.append(f"scan: {len(loose)} scan flops on no chain, first {sorted(loose)[0]}")

    # SPARE CELLS
    spare_failures, counts = check_spares(design, settings, settings["cell_lef"])
    failures += spare_failures
    report_spares(counts)

    print(f"utilization {utilization:.3f}, cell area {cell_area:.0f} um2, die {width:.1f} x {height:.1f} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + [f"{settings['sram_views']}/lef/{settings[m]}.lef" for m in ("stq_master", "ptq_master")]
    sizes = read_lef_sizes(lefs)
    failures = check(read_def(args.def_file), settings, sizes, args)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
