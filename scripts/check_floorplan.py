#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan plan.

Exit status 0 when every check passes, 1 when one fails, 2 when an input
cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, pin directions and class of every cell in the LEF files."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {match.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            block = re.search(r"CLASS BLOCK", body) is not None
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins, block)
    return cells


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()] if die else None
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)
    design["components"] = components

    pins = {}
    for item in section(text, "PINS", path):
        name = re.match(r"- (\S+)", item).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        shapes = []
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            for layer, lx, ly, ux, uy in layers:
                shapes.append((layer, (x + int(lx)) / scale, (y + int(ly)) / scale,
                               (x + int(ux)) / scale, (y + int(uy)) / scale))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for item in (match.group(1).split(";") if match else []):
        if "PLACEMENT" not in item:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        hard = "PARTIAL" not in item and "SOFT" not in item
        blockages.append(([int(value) / scale for value in rect.groups()], hard))
    design["blockages"] = blockages

    supply_layers = defaultdict(set)
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for item in match.group(1).split(";"):
            net = re.match(r"\s*- (\S+)", item)
            if net:
                supply_layers[net.group(1)].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", item))
    design["supply_layers"] = supply_layers

    nets = {}
    for item in section(text, "NETS", path):
        name = re.match(r"- (\S+)", item).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    design["nets"] = nets
    return design


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def core_box(design):
    heights = sorted({row[1] for row in design["rows"]})
    if len(heights) < 2:
        raise Unreadable(f"{design['path']}: too few rows")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in design["rows"]), heights[0],
            max(row[2] for row in design["rows"]), heights[-1] + row_height)


def check_outline(checker, settings, cells, netlist, floorplan):
    cell_area = 0.0
    for name, (master, _) in netlist["components"].items():
        if master not in cells:
            raise Unreadable(f"{netlist['path']}: no LEF for {master}")
        width, height, _, _ = cells[master]
        cell_area += width * height
    lx, ly, ux, uy = core_box(floorplan)
    core_area = (ux - lx) * (uy - ly)
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION_TARGET"])
    checker.result("utilization", abs(utilization - target) <= 1.0,
                   f"{cell_area:.1f} um2 of cells and macros in a {ux - lx:.3f} x {uy - ly:.3f} um core "
                   f"is {utilization:.2f}%, target {target:.0f} +-1")
    aspect = (ux - lx) / (uy - ly)
    wanted = float(settings["CORE_ASPECT_WIDTH"])
    checker.result("aspect", abs(aspect - wanted) <= 0.02, f"width over height {aspect:.3f}, target {wanted}")


def macro_box(cells, master, location):
    width, height, _, _ = cells[master]
    x, y, orientation = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(checker, settings, cells, placed):
    lx, ly, ux, uy = core_box(placed)
    column = (ux - lx) / 4.0
    payload = settings["PAYLOAD_MACRO"]
    checkpoint = settings["CHECKPOINT_MACRO"]
    macros = {name: (master, location) for name, (master, location) in placed["components"].items()
              if master in (payload, checkpoint)}
    payload_count = sum(1 for master, _ in macros.values() if master == payload)
    checkpoint_count = sum(1 for master, _ in macros.values() if master == checkpoint)
    checker.result("macro count", payload_count == 16 and checkpoint_count == 1,
                   f"{payload_count} payload and {checkpoint_count} checkpoint SRAMs")

    wrong_side, no_channel, wrong_column = [], [], []
    row_heights = set()
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            no_channel.append(name)
            continue
        # pins are on the west edge of the macro in N and FS
        if location[2] not in ("N", "FS"):
            wrong_side.append(f"{name} {location[2]}")
        box = macro_box(cells, master, location)
        channel = [rect for rect, hard in placed["blockages"]
                   if hard and abs(rect[2] - box[0]) < 0.002 and rect[1] <= box[1] + 0.002
                   and rect[3] >= box[3] - 0.002 and rect[2] - rect[0] >= 1.0]
        if not channel:
            no_channel.append(name)
        if master == payload:
            queue = re.search(r"u_queue(\d+)", name)
            if not queue or not (lx + int(queue.group(1)) * column - 0.01 <= box[0]
                                 and box[2] <= lx + (int(queue.group(1)) + 1) * column + 0.01):
                wrong_column.append(name)
            row_heights.add(round(box[1], 3))
        else:
            strip = float(settings["RENAME_STRIP_UM"])
            if box[1] < uy - strip or box[2] < ux - 0.1:
                wrong_column.append(name)
    checker.result("macro orientation", not wrong_side,
                   "pins of every SRAM face west" if not wrong_side else "pins turned away: " + ", ".join(wrong_side))
    checker.result("keep-outs", not no_channel,
                   "a routing-only channel on the pin side of every SRAM" if not no_channel
                   else "no channel blockage at: " + ", ".join(no_channel))
    checker.result("macro places", not wrong_column and len(row_heights) == 1,
                   "payload SRAMs in one row, each in its queue's column, checkpoint SRAM at the north-east"
                   if not wrong_column and len(row_heights) == 1
                   else f"misplaced: {', '.join(wrong_column)}; payload rows at {sorted(row_heights)}")


def pin_side(shapes, die):
    _, lx, ly, ux, uy = shapes[0]
    sides = []
    if abs(uy - die[3]) < 0.002:
        sides.append("north")
    if abs(ly - die[1]) < 0.002:
        sides.append("south")
    if abs(ux - die[2]) < 0.002:
        sides.append("east")
    if abs(lx - die[0]) < 0.002:
        sides.append("west")
    return sides[0] if len(sides) == 1 else None


def planned_side(name):
    base = name.split("[")[0]
    if base.startswith(("disp_", "crd_")) or base in ("clk", "rst_n"):
        return "north"
    if base.startswith("iss_"):
        return "south"
    if base.startswith(("ld_", "fl_", "rt_")):
        return "east"
    if base.startswith(("ring_", "scan_")) or base == "test_mode":
        return "west"
    return None


def check_pins(checker, settings, placed):
    die = placed["die"]
    lx, ly, ux, uy = core_box(placed)
    column = (ux - lx) / 4.0
    layers = {"north": settings["PIN_LAYER_NORTH_SOUTH"], "south": settings["PIN_LAYER_NORTH_SOUTH"],
              "east": settings["PIN_LAYER_EAST_WEST"], "west": settings["PIN_LAYER_EAST_WEST"]}
    widths = defaultdict(int)
    for name in placed["pins"]:
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            widths[bit.group(1)] = max(widths[bit.group(1)], int(bit.group(2)) + 1)

    misplaced, signal_pins = [], 0
    for name, (use, shapes) in sorted(placed["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        wanted = planned_side(name)
        if not shapes:
            misplaced.append(f"{name} unplaced")
            continue
        side = pin_side(shapes, die)
        layer = shapes[0][0]
        if wanted is None or side != wanted:
            misplaced.append(f"{name} on {side}, planned {wanted}")
        elif layer != layers[side] or not 1 <= (layer_number(layer) or 0) <= 7:
            misplaced.append(f"{name} on {layer}")
        centre_x = (shapes[0][1] + shapes[0][3]) / 2.0
        centre_y = (shapes[0][2] + shapes[0][4]) / 2.0
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit and bit.group(1).startswith(("disp_", "iss_", "crd_")):
            lane = int(bit.group(2)) // (widths[bit.group(1)] // 4)
            if not lx + lane * column <= centre_x <= lx + (lane + 1) * column:
                misplaced.append(f"{name} outside column {lane}")
        if name in ("clk", "rst_n") and abs(centre_x - (lx + ux) / 2.0) > 3.0:
            misplaced.append(f"{name} away from the middle of the north edge")
        if name.startswith(("fl_", "rt_")) and centre_y < uy - float(settings["RENAME_STRIP_UM"]):
            misplaced.append(f"{name} below the rename strip")
    checker.result("pins", not misplaced and signal_pins > 0,
                   f"{signal_pins} signal pins on their planned edges and layers" if not misplaced
                   else f"{len(misplaced)} misplaced, such as " + "; ".join(misplaced[:5]))


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of_net = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_of_net[net].append(pin)
                    continue
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance][0]

    def direction(self, instance, pin):
        master = self.master(instance)
        if master not in self.cells or pin not in self.cells[master][2]:
            raise Unreadable(f"{self.design['path']}: no LEF pin {master}/{pin}")
        return self.cells[master][2][pin][0]

    def is_scan_flop(self, instance):
        pins = self.cells.get(self.master(instance), (0, 0, {}, False))[2]
        return "SI" in pins and "SE" in pins

    def clock_source(self, instance, pin):
        """Port that a clock pin traces back to through buffers and clock gates."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None
            if self.port_of_net.get(net):
                return self.port_of_net[net][0]
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                pin = "CLK"
            elif BUFFER.match(master):
                pin = "A"
            else:
                return None
        return None

    def through_buffers(self, net):
        """Loads of a net, looking through buffers and inverters."""
        found, ports, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend(self.port_of_net.get(current, []))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if BUFFER.match(master) and pin == "A":
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        stack.append(output)
                else:
                    found.append((instance, pin))
        return found, ports

    def crossing_capture(self, instance):
        """True when a register of another clock feeds the D pin within a few gates."""
        own = self.clock_source(instance, "CLK")
        nets, seen = [self.net_of.get((instance, "D"))], set()
        for _ in range(4):
            following = []
            for net in nets:
                if net is None or net in seen or net not in self.driver:
                    continue
                seen.add(net)
                driver, _ = self.driver[net]
                pins = self.cells[self.master(driver)][2]
                if "CLK" in pins:
                    if self.clock_source(driver, "CLK") != own:
                        return True
                    continue
                following += [self.net_of.get((driver, pin)) for pin, (direction, use) in pins.items()
                              if direction == "INPUT" and use == "SIGNAL"]
            nets = following
        return False


def check_scan(checker, settings, cells, placed):
    netlist = Netlist(placed, cells)
    chains = int(settings["SCAN_CHAINS"])
    ring = settings["SCAN_RING_CLOCK"]
    core = settings["SCAN_CORE_CLOCK"]
    scan_flops = {name for name in placed["components"] if netlist.is_scan_flop(name)}
    on_chain = set()
    lengths, problems = [], []
    for k in range(chains):
        start = f"scan_in[{k}]"
        nets = [net for net, ports in netlist.port_of_net.items() if start in ports]
        if not nets:
            problems.append(f"no net on {start}")
            lengths.append(0)
            continue
        loads, ports = netlist.through_buffers(nets[0])
        chain, ended = [], False
        for _ in range(len(scan_flops) + 1):
            shift = [(instance, pin) for instance, pin in loads if pin == "SI"]
            if len(shift) != 1:
                ended = f"scan_out[{k}]" in ports and not shift
                break
            flop = shift[0][0]
            if flop in on_chain:
                problems.append(f"{flop} is on two chains")
                break
            chain.append(flop)
            on_chain.add(flop)
            loads, ports = netlist.through_buffers(netlist.net_of.get((flop, "QN")))
        if not ended:
            problems.append(f"chain {k} does not reach scan_out[{k}]")
        lengths.append(len(chain))
        wanted = ring if k == chains - 1 else core
        domains = {netlist.clock_source(flop, "CLK") for flop in chain}
        if domains != {wanted}:
            problems.append(f"chain {k} is clocked by {sorted(str(d) for d in domains)}, planned {wanted}")
        if chain and netlist.crossing_capture(chain[-1]):
            problems.append(f"chain {k} ends on the synchronizer stage {chain[-1]}")
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core_lengths = lengths[:chains - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1 + max(core_lengths) // 100:
        problems.append(f"core chains uneven: {core_lengths}")
    checker.result("scan chains", not problems and len(scan_flops) > 0,
                   f"{chains} chains of {lengths} flops, every scan flop on one" if not problems
                   else "; ".join(problems[:6]))


def check_layers(checker, settings, placed):
    low = layer_number(settings.get("MIN_ROUTING_LAYER"))
    high = layer_number(settings.get("MAX_ROUTING_LAYER"))
    clock_low = layer_number(settings.get("MIN_CLK_ROUTING_LAYER"))
    signals = low is not None and high is not None and 1 <= low <= high <= 7 \
        and (clock_low is None or low <= clock_low <= 7)
    checker.result("signal layers", signals,
                   f"signals routed on M{low} to M{high}, within M1 to M7")
    problems = []
    for net in ("VDD", "VSS"):
        layers = placed["supply_layers"].get(net, set())
        for wanted in ("M8", "M9"):
            if wanted not in layers:
                problems.append(f"{net} has no {wanted} mesh")
        use, shapes = placed["pins"].get(net, (None, []))
        pin_layers = {shape[0] for shape in shapes}
        if not pin_layers or not pin_layers <= {"M8", "M9"}:
            problems.append(f"{net} pins on {sorted(pin_layers)}")
    for name, (use, shapes) in placed["pins"].items():
        if use not in ("POWER", "GROUND") and any((layer_number(shape[0]) or 99) > 7 for shape in shapes):
            problems.append(f"signal pin {name} above M7")
    checker.result("supply layers", not problems,
                   "VDD and VSS meshes on M8 and M9, their pins on them" if not problems else "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--netlist-def", required=True, help="DEF of the netlist that enters floorplanning")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed-def", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        settings = read_config(arguments.config)
        needed = ["CORE_UTILIZATION_TARGET", "CORE_ASPECT_WIDTH", "PAYLOAD_MACRO", "CHECKPOINT_MACRO",
                  "RENAME_STRIP_UM", "PIN_LAYER_NORTH_SOUTH", "PIN_LAYER_EAST_WEST", "SCAN_CHAINS",
                  "SCAN_CORE_CLOCK", "SCAN_RING_CLOCK", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
        absent = [name for name in needed if name not in settings]
        if absent:
            raise Unreadable(f"{arguments.config}: no setting {', '.join(absent)}")
        cells = read_lefs(arguments.lef)
        netlist = read_def(arguments.netlist_def)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed_def)
        check_outline(checker, settings, cells, netlist, floorplan)
        check_macros(checker, settings, cells, placed)
        check_pins(checker, settings, placed)
        check_scan(checker, settings, cells, placed)
        check_layers(checker, settings, placed)
    except (Unreadable, KeyError, ValueError, AttributeError, ZeroDivisionError) as error:
        print(f"ERROR cannot check: {error}")
        return 2
    print(f"{checker.failures} failed" if checker.failures else "floorplan and scan checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
