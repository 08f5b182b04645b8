#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_in_cone.py : scan_in ports reach only scan flop SI pins
# ---------------------------------------------------------------------------
import argparse
import re
import sys

from port_buffer_check import NetlistError, Nets, read_netlist

# ---------------------------------------------------------------------------
# Pin directions
# ---------------------------------------------------------------------------
# Output pins by master family, every other pin listed is an input. A pin or
# master not in the table is reported, never guessed.
ASAP7 = r"_ASAP7_75t_(L|R|SL|SRAM)"
CELLS = [
    (re.compile(r"SDF[HL]x\w+" + ASAP7), {"QN"}, re.compile(r"CLK|D|SE|SI")),
    (re.compile(r"ICGx\w+" + ASAP7), {"GCLK"}, re.compile(r"CLK|ENA|SE")),
    (re.compile(r"TIE(HI|LO)x\w+" + ASAP7), {"H", "L"}, re.compile(r"(?!)")),
    (re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|BUF|INV|CKINVDC|HB)\d*x\w+" + ASAP7),
     {"Y"}, re.compile(r"[A-E]\d?")),
    (re.compile(r"fakeram7_\w+"), {"rd_out"}, re.compile(r"addr_in|ce_in|clk|wd_in|we_in|w_mask_in")),
]

BUFFER = re.compile(r"(BUF|INV)")
SCAN_FLOP = re.compile(r"SDF[HL]")


def bus_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


class Design:
    def __init__(self, top, part):
        self.part = part
        self.levels = {None: Level(Nets(top, {part.name: part}))}
        part_level = Level(Nets(part, {}))
        for master, name, _ in top.instances:
            if master == part.name:
                self.levels[name] = part_level

    def level(self, scope):
        return self.levels[scope]

    # "input", "output", or None with the reason
    def direction(self, master, pin):
        if master == self.part.name:
            kind = self.part.ports.get(bus_name(pin))
            if kind in ("input", "output"):
                return kind, None
            return None, f"{master} has no input or output port {pin}"
        for family, outputs, inputs in CELLS:
            if family.fullmatch(master):
                if pin in outputs:
                    return "output", None
                if inputs.fullmatch(pin):
                    return "input", None
                return None, f"unknown direction of pin {pin} on {master}"
        return None, f"unknown master {master}"


class Level:
    def __init__(self, nets):
        self.nets = nets
        self.pins = {}
        for root, members in nets.members.items():
            for member in members:
                if member[0] == "pin":
                    self.pins[(member[1], member[3])] = root

    def on(self, bit, entry):
        return [member for member in self.nets.on(bit) if member != entry]


def where(scope, name):
    return f"{scope}/{name}" if scope else name


def path(chain):
    hops = []
    while chain:
        hops.append(chain[0])
        chain = chain[1]
    return " > ".join(reversed(hops))


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


# ---------------------------------------------------------------------------
# Forward cone of one scan_in bit
# ---------------------------------------------------------------------------
class Cone:
    def __init__(self):
        self.scan_pins = []
        self.buffers = set()
        self.feed_throughs = set()
        self.failures = []


def trace_forward(design, port):
    cone = Cone()
    part_name = design.part.name
    start = ("port", port, "input")
    stack = [(None, port, start, (port, None))]
    seen = set()

    while stack:
        scope, bit, entry, chain = stack.pop()
        level = design.level(scope)
        root = level.nets.find(bit)
        if (scope, root) in seen:
            continue
        seen.add((scope, root))

        loads = level.on(root, entry)
        if not loads:
            cone.failures.append(f"{path(chain)} ends on a net with no load")

        for member in loads:
            if member[0] == "const":
                cone.failures.append(f"{path(chain)} shares its net with constant {member[1]}")
                continue

            if member[0] == "port":
                _, name, kind = member
                if scope is None:
                    cone.failures.append(f"{path(chain)} meets top {kind} port {name}")
                    continue
                if kind != "output":
                    cone.failures.append(f"{path(chain)} meets a second {kind} port {where(scope, name)}")
                    continue
                hop = (where(scope, name), chain)
                outside = design.level(None).pins.get((scope, name))
                if outside is None:
                    cone.failures.append(f"{path(hop)} is left open in the top")
                    continue
                cone.feed_throughs.add((scope, name))
                stack.append((None, outside, ("pin", scope, part_name, name), hop))
                continue

            _, instance, master, pin = member
            hop = (where(scope, f"{instance}/{pin}"), chain)
            direction, reason = design.direction(master, pin)

            if master == part_name and direction == "input":
                stack.append((instance, pin, ("port", pin, "input"), hop))
                continue

            if BUFFER.match(master) and direction == "input":
                output = level.pins.get((instance, "Y"))
                if output is None:
                    cone.failures.append(f"{path(hop)} ({master}) drives nothing")
                    continue
                cone.buffers.add((scope, instance))
                stack.append((scope, output, ("pin", instance, master, "Y"), hop))
                continue

            if SCAN_FLOP.match(master) and pin == "SI":
                cone.scan_pins.append((scope, instance, master, hop))
                continue

            if reason:
                cone.failures.append(f"{path(chain)} meets {hop[0]}: {reason}")
            elif direction == "output":
                cone.failures.append(f"{path(chain)} meets {hop[0]} ({master}), a second driver of the net")
            else:
                cone.failures.append(f"{path(chain)} meets {hop[0]} ({master}), not a scan flop's SI pin")

    if not cone.scan_pins:
        cone.failures.append(f"{port} reaches no SI pin, the chain is open")
    return cone


# ---------------------------------------------------------------------------
# SE back to the top's scan_en
# ---------------------------------------------------------------------------
def trace_enable(design, scope, flop, master, scan_en):
    part_name = design.part.name
    level = design.level(scope)
    bit = level.pins.get((flop, "SE"))
    chain = (where(scope, f"{flop}/SE"), None)
    if bit is None:
        return f"{chain[0]} is unconnected"
    entry = ("pin", flop, master, "SE")
    inversions = 0
    seen = set()

    while True:
        root = level.nets.find(bit)
        if (scope, root) in seen:
            return f"{path(chain)} runs in a loop"
        seen.add((scope, root))

        drivers = []
        for member in level.on(root, entry):
            if member[0] == "const":
                drivers.append(member)
            elif member[0] == "port":
                if member[2] != "output":
                    drivers.append(member)
            else:
                direction, reason = design.direction(member[2], member[3])
                if reason:
                    return f"{path(chain)} meets {where(scope, member[1] + '/' + member[3])}: {reason}"
                if direction == "output":
                    drivers.append(member)
        if len(drivers) != 1:
            return f"{path(chain)} has {len(drivers)} drivers on its net, not one"
        driver = drivers[0]

        if driver[0] == "const":
            return f"{path(chain)} is tied to constant {driver[1]}"

        if driver[0] == "port" and scope is None:
            name = driver[1]
            chain = (name, chain)
            if name != scan_en:
                return f"{path(chain)}: SE comes from port {name}, not {scan_en}"
            if inversions % 2:
                return f"{path(chain)}: SE is the complement of {scan_en} ({counted(inversions, 'inverter')})"
            return None

        if driver[0] == "port":
            name = driver[1]
            chain = (where(scope, name), chain)
            outside = design.level(None).pins.get((scope, name))
            if outside is None:
                return f"{path(chain)} is left open in the top"
            entry = ("pin", scope, part_name, name)
            scope, bit = None, outside
            level = design.level(None)
            continue

        _, instance, cell, pin = driver
        chain = (where(scope, f"{instance}/{pin}"), chain)
        if cell == part_name:
            entry = ("port", pin, "output")
            scope, bit = instance, pin
            level = design.level(scope)
            continue
        if not (BUFFER.match(cell) and pin == "Y"):
            return f"{path(chain)}: SE is driven by {cell}, not a buffer"
        bit = level.pins.get((instance, "A"))
        if bit is None:
            return f"{path(chain)} ({cell}) has no input"
        if cell.startswith("INV"):
            inversions += 1
        entry = ("pin", instance, cell, "A")
        chain = (where(scope, f"{instance}/A"), chain)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def summary(port, cone):
    names = [hop[0] for _, _, _, hop in cone.scan_pins]
    shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
    line = f"{port}: {counted(len(names), 'SI pin')}"
    if names:
        line += f" ({shown})"
    line += (f", through {counted(len(cone.buffers), 'buffer')}"
             f" and {counted(len(cone.feed_throughs), 'partition feed-through')}")
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--part", required=True, help="the partition's final netlist")
    parser.add_argument("--top-module", default="l2pc_top")
    parser.add_argument("--part-module", default="l2pc_part")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-en", default="scan_en")
    args = parser.parse_args()

    try:
        top_modules = read_netlist(args.top)
        part_modules = read_netlist(args.part)
        if args.top_module not in top_modules:
            raise NetlistError(f"{args.top} has no module {args.top_module}")
        if args.part_module not in part_modules:
            raise NetlistError(f"{args.part} has no module {args.part_module}")
        top = top_modules[args.top_module]
        part = part_modules[args.part_module]
        for name in (args.scan_in, args.scan_en):
            if top.ports.get(name) != "input":
                raise NetlistError(f"{args.top_module} has no input port {name}")
        design = Design(top, part)
    except (NetlistError, ValueError) as error:
        print(f"FAIL scan_in_cone: cannot run, {error}")
        return 2

    ports = sorted(top.bits(args.scan_in), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    failures = []
    failed_ports = 0

    for port in ports:
        cone = trace_forward(design, port)
        for scope, flop, master, _ in cone.scan_pins:
            verdict = trace_enable(design, scope, flop, master, args.scan_en)
            if verdict:
                cone.failures.append(verdict)
        line = summary(port, cone)
        if cone.failures:
            failed_ports += 1
            print(f"{line}, {counted(len(cone.failures), 'failure')}")
        else:
            print(f"{line}, SE from {args.scan_en}")
        failures += [f"{port}: {failure}" for failure in cone.failures]

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL scan_in_cone: {failed_ports} of {counted(len(ports), 'port')} fail,"
              f" {counted(len(failures), 'failure')}")
        return 1
    print(f"PASS scan_in_cone: {counted(len(ports), 'port')} reach only SI pins whose SE is {args.scan_en}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
