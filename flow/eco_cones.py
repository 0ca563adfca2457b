import argparse
import fnmatch
import re
import sys

SEQUENTIAL_PINS = {"CLK", "GATE"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*(\);)?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    ports = set()
    name = None
    for line in open(path):
        if name is None:
            port = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if port:
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{port.group(5)}[{bit}]")
                else:
                    ports.add(port.group(5))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                master, name = match.group(1), net_name(match.group(2))
                cells[name] = {"master": master, "pins": {}}
            continue
        match = CONNECTION.match(line)
        if match:
            if match.group(2).strip():
                cells[name]["pins"][match.group(1)] = net_name(match.group(2))
            if match.group(3):
                name = None
        elif line.strip() == ");":
            name = None
    return cells, ports


def read_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[2]] = {"source": fields[0], "polarity": fields[4]}
    return registers


# A cone is copied back to the nearest register, macro, clock gate or port,
# all of which keep their names in the layout.
def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the registers that an RTL patch adds or changes")
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers-before", required=True)
    parser.add_argument("--registers-after", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="RTL register name pattern whose next state the patch changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    before, _ = read_netlist(args.before)
    after, ports = read_netlist(args.after)
    registers_before = read_registers(args.registers_before)
    registers_after = read_registers(args.registers_after)

    problems = []
    for master in {cell["master"] for cell in after.values()}:
        if master not in outputs:
            problems.append(f"no LEF for {master}")
    if problems:
        sys.exit("eco_cones: " + "; ".join(problems))

    drivers = {}
    for name, cell in after.items():
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                drivers[net] = (name, pin)

    def is_leaf(name):
        cell = after[name]
        return any(pin in SEQUENTIAL_PINS for pin in cell["pins"]) or name in registers_after

    new_registers = sorted(name for name in registers_after if name not in registers_before)
    changed = sorted(name for name, register in registers_after.items()
                     if name in registers_before
                     and any(fnmatch.fnmatchcase(register["source"], pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(registers_after[name]["source"], pattern) for name in changed):
            problems.append(f"--changed {pattern} matches no register of both netlists")
    for name in new_registers:
        if name not in after:
            problems.append(f"new register {name} is not in the netlist")
    for name in changed:
        if registers_before[name]["polarity"] != registers_after[name]["polarity"]:
            problems.append(f"{name} changed polarity")

    # CONES

    copied = {}
    new_nets = {}
    refs = {}
    net_count = 0

    def new_net(net):
        nonlocal net_count
        if net not in new_nets:
            net_count += 1
            new_nets[net] = f"eco_net_{net_count}"
        return ["new", new_nets[net]]

    def reference(net):
        if net in refs:
            return refs[net]
        if net in ports:
            ref = ["port", net]
        elif net not in drivers:
            problems.append(f"net {net} has no driver")
            ref = ["none", net]
        else:
            name, pin = drivers[net]
            if name in new_registers:
                ref = new_net(net)
            elif re.fullmatch(r"sg13g2_buf_\d+", after[name]["master"]):
                # Buffers are the synthesis's fanout repair. The cone looks
                # through them, and the layout repairs its own loads.
                ref = reference(after[name]["pins"]["A"])
            elif is_leaf(name):
                if name not in before:
                    problems.append(f"leaf {name} is not in the frozen netlist")
                elif registers_before.get(name, {}).get("polarity") != registers_after.get(name, {}).get("polarity"):
                    problems.append(f"leaf {name} changed polarity")
                ref = ["leaf", name, pin]
            else:
                ref = new_net(net)
                if name not in copied:
                    cell_name = f"eco_cell_{len(copied) + 1}"
                    copied[name] = None
                    cell = after[name]
                    pins = []
                    for cell_pin, cell_net in sorted(cell["pins"].items()):
                        if cell_pin in outputs[cell["master"]]:
                            pins.append([cell_pin] + new_net(cell_net))
                        else:
                            pins.append([cell_pin] + reference(cell_net))
                    copied[name] = [cell_name, cell["master"], pins]
        refs[net] = ref
        return ref

    targets = []
    for name in changed:
        targets.append([name, "D", reference(after[name]["pins"]["D"])])

    # Clock, reset and set pins of a new register share the net of a register
    # that the frozen netlist already has.
    shared_pins = {"CLK", "RESET_B", "SET_B"}
    registers = []
    for name in new_registers:
        cell = after[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin in outputs[cell["master"]]:
                pins.append([pin] + new_net(net))
            elif pin in shared_pins:
                partner = next((other for other in sorted(registers_after)
                                if other in before and after[other]["pins"].get(pin) == net), None)
                if partner is None:
                    problems.append(f"{name}/{pin}: no frozen register shares its net")
                    continue
                pins.append([pin, "share", partner, pin])
            else:
                pins.append([pin] + reference(net))
        registers.append([name, cell["master"], pins])

    if problems:
        sys.exit("eco_cones: " + "; ".join(sorted(set(problems))))

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        return "{" + item + "}" if re.search(r"[\s\[\]${}\\\"]", item) else item

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {args.after}\n")
        out.write(f"# new registers: {len(registers)}\n")
        out.write("set eco_cells {\n")
        for cell in copied.values():
            out.write(f"  {tcl(cell)}\n")
        out.write("}\nset eco_registers {\n")
        for register in registers:
            out.write(f"  {tcl(register)}\n")
        out.write("}\nset eco_targets {\n")
        for target in targets:
            out.write(f"  {tcl(target)}\n")
        out.write("}\n")
    print(f"eco_cones: {len(copied)} cells, {len(registers)} new registers, {len(targets)} register inputs changed, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    main()
