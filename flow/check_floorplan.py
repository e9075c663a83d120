#!/usr/bin/env python3
"""Floorplan and scan check of a placed bank."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

BANK = {
    "design": "vsc_bank",
    # frozen at RTL freeze, die width and height in um
    "outline_um": (98.874, 99.090),
    "utilization_pct": 54.0,
    # Placement adds port buffers and repair on top of the outline's
    # estimate; outside this band the outline is derived again.
    "utilization_tolerance_pct": 2.0,
    "sram": "fakeregfile_64x64",
    "srams": 4,
    "hold_buffers_per_input": 5,
    "hold_buffer": "BUFx2_ASAP7_75t_R",
    "halo_um": (0.5, 0.25),
    "pin_edge": "south",
    "west": ("beat_", "credit_"),
    "east": ("drain_", "ready_", "grant_"),
    "middle": ("cfg_", "stat_", "wake", "rst_n", "scan_", "test_mode", "clk"),
    "chains": 2,
    "signal_layers": ("M2", "M6"),
    "settings": "flow/bank/5_place.tcl",
    # cluster: clock port and the unit registers it stands by
    "clusters": {
        "cam": ("clk", ["u_cam.*"], ["u_cam.write_*"]),
        "close": ("clk", ["u_close.*"], []),
        "drain": ("clk", ["u_drain.*"], []),
        "write": ("clk", ["u_cam.write_*", "u_queue.*"], []),
    },
    "buffer_row": None,
    "revision_ties": 0,
}

TOP = {
    "design": "vsc_top",
    "own_chains": (16, 17, 18, 19),
    "unscanned": ("u_reset_sync.*",),
    "clusters": {
        "lanes": ("clk", ["u_lane_queue.*", "u_unstripe.*"], []),
        "descriptors": ("clk", ["u_desc_queue.*"], []),
        "distributor": ("clk", ["u_distributor.*"], []),
        "columns01": ("clk", ["u_column0.*", "u_column1.*"], []),
        "columns23": ("clk", ["u_column2.*", "u_column3.*"], []),
        "gather": ("clk", ["u_gather*"], []),
        "arbiter": ("clk", ["u_arbiter.*"], []),
        "l2": ("clk", ["u_l2_port.*"], []),
        "counters": ("clk", ["u_counters.*", "u_flush_control.*"], []),
        "crossings": ("clk", ["u_cfg_cdc.*", "u_stat_cdc.*"], []),
        "ahb": ("hclk", ["u_ahb.*"], []),
        "ahb_crossings": ("hclk", ["u_cfg_cdc.*", "u_stat_cdc.*"], []),
    },
    # name, pairs, pitch and master of the spine's buffer row
    "buffer_row": ("spine_buffer", 9, 50.0, "BUFx4_ASAP7_75t_R"),
    "revision_ties": 4,
}

# Cell mix of one spare cluster, as the placement stage lays it
SPARE_MIX = {
    "INVx2_ASAP7_75t_R": 2, "BUFx2_ASAP7_75t_R": 2, "NAND2x1_ASAP7_75t_R": 3, "NOR2x1_ASAP7_75t_R": 3,
    "AND3x1_ASAP7_75t_R": 1, "AND4x1_ASAP7_75t_R": 1, "OR3x1_ASAP7_75t_R": 1, "OR4x1_ASAP7_75t_R": 1,
    "AOI22x1_ASAP7_75t_R": 2, "OAI22x1_ASAP7_75t_R": 2, "XOR2x2_ASAP7_75t_R": 1, "XNOR2x2_ASAP7_75t_R": 1,
    "SDFHx1_ASAP7_75t_R": 3, "TIELOx1_ASAP7_75t_R": 4, "TIEHIx1_ASAP7_75t_R": 1,
}
# A spare cell stands within this distance of a control register of its units.
SPARE_REACH_UM = 20.0

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SUPPLY = {"VDD", "VSS"}


class Failed(Exception):
    pass


def read_lef_files(paths):
    """Return {macro: {"size": (w, h), "pins": {pin: direction}}}."""
    macros = {}
    for path in paths:
        with open(path, encoding="ascii", errors="replace") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failed("the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for words in section(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
                status = word
        components[name.replace("\\", "")] = {"master": master, "place": place, "status": status}
    design["components"] = components

    pins = {}
    for words in section(text, "PINS"):
        name = words[1]
        pin = {"use": "SIGNAL", "layers": [], "place": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                numbers = [int(value) for value in words[index + 3:index + 9] if re.fullmatch(r"-?\d+", value)]
                pin["shapes"].append(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for words in section(text, "NETS"):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                routed_layers.add(words[position + 1])
        nets[name] = members
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", statement)]
            if len(numbers) >= 4:
                blockages.append({"soft": "SOFT" in statement, "box": tuple(numbers[-4:])})
    design["blockages"] = blockages
    return design


def box_of(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, profile):
    x0, y0, x1, y1 = design["die"]
    width, height = profile["outline_um"]
    detail = f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, frozen outline {width:.3f} x {height:.3f} um"
    if abs(x1 - x0 - width) > 0.001 or abs(y1 - y0 - height) > 0.001:
        raise Failed(detail)
    return detail


def check_utilization(design, macros, profile):
    rows = design["rows"]
    if not rows:
        raise Failed("no rows")
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + 0.27
    core = (right - left) * (top - bottom)
    used = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Failed(f"no LEF for {component['master']}")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core
    target = profile["utilization_pct"]
    tolerance = profile["utilization_tolerance_pct"]
    detail = f"{utilization:.1f}% of a {right - left:.1f} x {top - bottom:.1f} um core, target {target:.0f} +/- {tolerance:.0f}"
    if abs(utilization - target) > tolerance:
        raise Failed(detail)
    return detail


def srams_of(design, profile):
    found = {name: component for name, component in design["components"].items()
             if component["master"] == profile["sram"]}
    if len(found) != profile["srams"]:
        raise Failed(f"{len(found)} {profile['sram']} instances, expected {profile['srams']}")
    return found


def pin_side(orient):
    # The SRAM's pins sit on its west edge; mirrored about the y axis they face east.
    return {"N": "west", "FN": "east", "S": "east", "FS": "west"}.get(orient)


def check_macros(design, macros, profile):
    srams = srams_of(design, profile)
    rows = design["rows"]
    core_top = max(row[1] for row in rows) + 0.27
    ordered = sorted(srams.items(), key=lambda item: item[1]["place"][0])
    notes = []
    for name, component in ordered:
        if component["place"] is None:
            raise Failed(f"{name} is not placed")
        box = box_of(component, macros)
        if core_top - box[3] > 1.0:
            raise Failed(f"{name} stands {core_top - box[3]:.2f} um below the north edge")
        if pin_side(component["place"][2]) is None:
            raise Failed(f"{name} is turned {component['place'][2]}, so its supply bars no longer run across M5")
    for west, east in zip(ordered[0::2], ordered[1::2]):
        west_side = pin_side(west[1]["place"][2])
        east_side = pin_side(east[1]["place"][2])
        if (west_side, east_side) != ("east", "west"):
            raise Failed(f"{west[0]} and {east[0]} face {west_side} and {east_side}, not each other")
        notes.append(f"{west[0].split('.')[0]}/{east[0].split('.')[0]}")
    return "pairs " + ", ".join(notes) + " face each other along the north edge"


def check_keepouts(design, macros, profile):
    srams = srams_of(design, profile)
    sram_pins = macros[profile["sram"]]["pins"]
    inputs = [pin for pin, direction in sram_pins.items() if direction == "INPUT" and "clk" not in pin]
    buffer_size = macros[profile["hold_buffer"]]["size"]
    needed = len(inputs) * profile["hold_buffers_per_input"] * buffer_size[0] * buffer_size[1]
    halo_x, halo_y = profile["halo_um"]
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    for name, component in srams.items():
        box = box_of(component, macros)
        side = pin_side(component["place"][2])
        edge = box[0] if side == "west" else box[2]
        facing = [b for b in soft if b[1] < box[3] and b[3] > box[1]
                  and (abs(b[2] - edge) <= 1.0 if side == "west" else abs(b[0] - edge) <= 1.0)]
        room = sum((b[2] - b[0]) * (min(b[3], box[3]) - max(b[1], box[1])) for b in facing)
        if room < needed:
            raise Failed(f"{name} has {room:.1f} um2 kept free before its pins, {needed:.1f} needed")
        inner = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for other, placed in design["components"].items():
            if placed["place"] is None or placed["master"] == profile["sram"]:
                continue
            cell = box_of(placed, macros)
            if cell[0] < inner[2] and cell[2] > inner[0] and cell[1] < inner[3] and cell[3] > inner[1]:
                raise Failed(f"{other} stands inside the halo of {name}")
    return f"each SRAM keeps {needed:.1f} um2 before its pins for {profile['hold_buffers_per_input']} hold buffers on each of {len(inputs)} inputs, and a halo of {halo_x} by {halo_y} um"


def check_pins(design, profile):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    counts = {"west": 0, "middle": 0, "east": 0}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in SUPPLY:
            continue
        if pin["place"] is None:
            raise Failed(f"{name} is not placed")
        x, y = pin["place"]
        distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        if edge != profile["pin_edge"]:
            raise Failed(f"{name} is on the {edge} edge")
        if name.startswith(profile["west"]):
            group = "west"
            good = x < middle
        elif name.startswith(profile["east"]):
            group = "east"
            good = x > middle
        elif name.startswith(profile["middle"]):
            group = "middle"
            good = abs(x - middle) < 0.2 * (x1 - x0)
        else:
            raise Failed(f"{name} belongs to no interface")
        if not good:
            raise Failed(f"{name} lies outside the {group} part of the edge")
        counts[group] += 1
    return f"all on the {profile['pin_edge']} edge: {counts['west']} west, {counts['middle']} middle, {counts['east']} east"


def check_chains(design, macros, profile):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def loads(net, depth=0):
        """Pins and ports that a net reaches through buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = components[inst]["master"]
            direction = macros[master]["pins"].get(pin)
            if direction == "OUTPUT":
                continue
            if PASS_THROUGH.match(master) and depth < 16:
                outputs = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
                for output in outputs:
                    if (inst, output) in net_of:
                        found.extend(loads(net_of[(inst, output)], depth + 1))
            else:
                found.append((inst, pin))
        return found

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for member_inst, pin in nets[net]:
                if member_inst == "PIN":
                    if design["pins"].get(pin, {}).get("use") != "POWER":
                        return pin
                    continue
                master = components[member_inst]["master"]
                if macros[master]["pins"].get(pin) == "OUTPUT":
                    driver = (member_inst, master)
            if driver is None:
                return None
            member_inst, master = driver
            source = "CLK" if CLOCK_GATE.match(master) else "A"
            net = net_of.get((member_inst, source))
        return None

    flops = {name for name, component in components.items() if FLOP.match(component["master"])}
    flops = {name for name in flops if not any(fnmatch.fnmatchcase(name, pattern) for pattern in profile.get("unscanned", ()))}
    unscanned = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"]))
    if unscanned:
        raise Failed(f"{len(unscanned)} flops have no scan twin, such as {unscanned[0]}")

    if "own_chains" in profile:
        chains = [f"scan_in[{number}]" for number in profile["own_chains"]]
        absent = [name for name in chains if name not in design["pins"]]
        if absent:
            raise Failed(f"no port {absent[0]}")
    else:
        chains = sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
        if len(chains) != profile["chains"]:
            raise Failed(f"{len(chains)} scan inputs, expected {profile['chains']} chains")
    design["chain_of"] = {}

    on_chain = {}
    lengths = []
    for chain_port in chains:
        chain = int(re.search(r"\d+", chain_port).group(0))
        net = net_of.get(("PIN", chain_port))
        if net is None:
            raise Failed(f"{chain_port} drives nothing")
        length = 0
        roots = set()
        while True:
            reached = loads(net)
            inputs = [inst for inst, pin in reached if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in reached:
                if inputs:
                    raise Failed(f"chain {chain} goes on past scan_out[{chain}]")
                break
            if len(inputs) != 1:
                raise Failed(f"chain {chain} splits or ends after {length} flops ({len(inputs)} scan inputs follow)")
            flop = inputs[0]
            if flop in on_chain:
                raise Failed(f"{flop} stands on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
            design.setdefault("chain_position", {})[flop] = length
            roots.add(clock_root(flop))
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                raise Failed(f"chain {chain} stops at {flop}, whose QN is open")
        if len(roots) != 1 or None in roots:
            raise Failed(f"chain {chain} holds flops of clocks {sorted(str(root) for root in roots)}")
        root = roots.pop()
        for flop, number in on_chain.items():
            if number == chain:
                design["chain_of"][flop] = (chain, root)
        lengths.append(f"{length} on {root}")
    missing = sorted(flops - set(on_chain))
    if missing:
        raise Failed(f"{len(missing)} flops on no chain, such as {missing[0]}")
    return f"{len(chains)} chains ({', '.join(lengths)}), every one of {len(flops)} flops on a chain"


def bus_of(name):
    """A register's bus: its name without the cell suffix and bit indices."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def centre_of(component, macros):
    box = box_of(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def control_registers(design, clock, includes, excludes):
    """Scan flops of the units on the given clock, in buses of 32 bits or fewer."""
    buses = {}
    for name, component in design["components"].items():
        if not SCAN_FLOP.match(component["master"]) or name.startswith("spare_"):
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in includes):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in excludes):
            continue
        if design["chain_of"].get(name, (None, None))[1] != clock:
            continue
        buses.setdefault(bus_of(name), []).append(name)
    return [name for members in buses.values() if len(members) <= 32 for name in members]


def within_reach(centre, places):
    return any(math.hypot(centre[0] - x, centre[1] - y) <= SPARE_REACH_UM for x, y in places)


def check_spares(design, macros, profile):
    if "chain_of" not in design:
        raise Failed("the scan chains were not traced")
    components = design["components"]
    notes = []
    for cluster, (clock, includes, excludes) in profile["clusters"].items():
        registers = control_registers(design, clock, includes, excludes)
        if not registers:
            raise Failed(f"cluster {cluster}: no control registers on {clock}")
        places = [centre_of(components[name], macros) for name in registers]
        cells = {name: component for name, component in components.items()
                 if re.fullmatch(rf"spare_{cluster}_[A-Z][A-Z0-9]*x\d+_\d+", name)}
        for master, count in SPARE_MIX.items():
            found = sum(1 for component in cells.values() if component["master"] == master)
            if found != count:
                raise Failed(f"cluster {cluster} holds {found} {master}, expected {count}")
        if len(cells) != sum(SPARE_MIX.values()):
            raise Failed(f"cluster {cluster} holds {len(cells)} cells, expected {sum(SPARE_MIX.values())}")
        for name, component in sorted(cells.items()):
            if component["status"] != "FIXED":
                raise Failed(f"{name} is {component['status']}, not fixed")
            if not within_reach(centre_of(component, macros), places):
                raise Failed(f"{name} stands more than {SPARE_REACH_UM:.0f} um from every control register of cluster {cluster}")
            if SCAN_FLOP.match(component["master"]):
                chain = design["chain_of"].get(name)
                if chain is None:
                    raise Failed(f"{name} is on no scan chain")
                if chain[1] != clock:
                    raise Failed(f"{name} is on chain {chain[0]} of {chain[1]}, not of {clock}")
        notes.append(cluster)
    detail = f"{len(notes)} clusters of {sum(SPARE_MIX.values())} cells, fixed, within {SPARE_REACH_UM:.0f} um of their units' control registers, flops on chains of their clocks"

    if profile["buffer_row"]:
        row, pairs, pitch, master = profile["buffer_row"]
        banks = {name: box_of(component, macros) for name, component in components.items()
                 if re.fullmatch(r"u_bank\d", name)}
        if len(banks) != 8:
            raise Failed(f"{len(banks)} banks placed, expected 8")
        middle_y = (banks["u_bank4"][3] + banks["u_bank0"][1]) / 2
        middle_x = (banks["u_bank1"][2] + banks["u_bank2"][0]) / 2
        for pair in range(pairs):
            slot = middle_x + (pair - pairs // 2) * pitch
            names = [f"spare_{row}_{2 * pair}", f"spare_{row}_{2 * pair + 1}", f"spare_{row}_TIELOx1_{pair}"]
            for name in names:
                component = components.get(name)
                if component is None:
                    raise Failed(f"{name} of the buffer row is missing")
                expected = "TIELOx1_ASAP7_75t_R" if "TIELO" in name else master
                if component["master"] != expected:
                    raise Failed(f"{name} is a {component['master']}, not a {expected}")
                if component["status"] != "FIXED":
                    raise Failed(f"{name} is {component['status']}, not fixed")
                x, y = centre_of(component, macros)
                if abs(x - slot) > 5.0 or abs(y - middle_y) > 3.0:
                    raise Failed(f"{name} at ({x:.1f}, {y:.1f}) is off its place ({slot:.1f}, {middle_y:.1f}) on the spine")
        extra = [name for name in components if name.startswith(f"spare_{row}_")]
        if len(extra) != 3 * pairs:
            raise Failed(f"the buffer row holds {len(extra)} cells, expected {3 * pairs}")
        detail += f"; buffer row of {2 * pairs} {master} every {pitch:.0f} um along the spine"

    if profile["revision_ties"]:
        registers = control_registers(design, "hclk", ["u_ahb.*"], [])
        places = [centre_of(components[name], macros) for name in registers]
        net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                net_of[member] = net
        for bit in range(profile["revision_ties"]):
            pair = []
            driving = 0
            for side, master, pin in (("u_high", "TIEHIx1_ASAP7_75t_R", "H"), ("u_low", "TIELOx1_ASAP7_75t_R", "L")):
                name = f"u_ahb.u_revision{bit}.{side}"
                component = components.get(name)
                if component is None or component["master"] != master:
                    raise Failed(f"revision tie {name} is missing")
                if component["status"] != "FIXED":
                    raise Failed(f"{name} is {component['status']}, not fixed")
                centre = centre_of(component, macros)
                if not within_reach(centre, places):
                    raise Failed(f"{name} stands outside the AHB slave's region")
                pair.append(centre)
                net = net_of.get((name, pin))
                if net is not None and len(design["nets"][net]) > 1:
                    driving += 1
            if math.hypot(pair[0][0] - pair[1][0], pair[0][1] - pair[1][1]) > 2.0:
                raise Failed(f"the ties of revision bit {bit} do not stand side by side")
            if driving != 1:
                raise Failed(f"revision bit {bit} is driven by {driving} of its two ties")
        detail += f"; {2 * profile['revision_ties']} revision ties in pairs beside the AHB slave"
    return detail


def check_layers(design, profile):
    low, high = profile["signal_layers"]
    settings = profile["settings"]
    if not os.path.exists(settings):
        raise Failed(f"no settings file {settings}")
    with open(settings, encoding="ascii") as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers\s+.*-signal\s+(M\d+)-(M\d+)", text)
    if not match:
        raise Failed(f"{settings} sets no signal layers")
    if match.groups() != (low, high):
        raise Failed(f"{settings} routes signals on {match.group(1)} to {match.group(2)}, not {low} to {high}")
    number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in SUPPLY:
            continue
        for layer in pin["layers"]:
            if not number(low) <= number(layer) <= number(high):
                raise Failed(f"pin {name} is on {layer}")
    wires = [layer for layer in design["routed_layers"] if number(layer) > number(high)]
    if wires:
        raise Failed(f"signal wires on {', '.join(sorted(wires))}")
    return f"signals on {low} to {high} in {os.path.basename(settings)}, pins and wires within them"


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan, scan and spare-cell targets.")
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("--level", choices=("vsc_bank", "vsc_top"), default="vsc_bank",
                        help="the top is held to its own chains and spare cells alone")
    parser.add_argument("--settings", help="the flow script that sets the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default: the kit's cells and SRAM")
    args = parser.parse_args()

    profile = dict(BANK if args.level == "vsc_bank" else TOP)
    if args.settings:
        profile["settings"] = args.settings
    lefs = args.lef
    if not lefs:
        home = os.environ.get("FLOW_HOME")
        if not home:
            print("FAIL setup: FLOW_HOME is not set")
            return 1
        kit = os.path.join(home, "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(kit, "fakeregfile_64x64.lef"))

    print(f"check_floorplan: {args.def_file}", flush=True)
    try:
        macros = read_lef_files(lefs)
        design = read_def(args.def_file)
    except (OSError, Failed, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    checks = [
        ("outline", lambda: check_outline(design, profile)),
        ("utilization", lambda: check_utilization(design, macros, profile)),
        ("macros", lambda: check_macros(design, macros, profile)),
        ("keep-outs", lambda: check_keepouts(design, macros, profile)),
        ("pins", lambda: check_pins(design, profile)),
        ("scan chains", lambda: check_chains(design, macros, profile)),
        ("routing layers", lambda: check_layers(design, profile)),
        ("spare cells", lambda: check_spares(design, macros, profile)),
    ]
    if args.level == "vsc_top":
        checks = [check for check in checks if check[0] in ("scan chains", "spare cells")]
    passed = failed = 0
    for name, check in checks:
        try:
            detail = check()
            print(f"ok   {name}: {detail}", flush=True)
            passed += 1
        except (Failed, KeyError, ValueError, IndexError, TypeError) as error:
            print(f"FAIL {name}: {error}", flush=True)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
