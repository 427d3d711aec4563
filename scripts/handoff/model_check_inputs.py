#!/usr/bin/env python3
# ==========================================================================
# model_check_inputs.py : constraints, port list and wrapper for the model check
# ==========================================================================
"""Writes what the model check's two sessions share.

The hand-off constraints give each port's delay against a register's clock
pin inside the block, which a timing model does not have. Both sessions
therefore take the hand-off constraints without their port delays and with
a delay of 0 ns on every port against the clock that the hand-off gives it,
as a chip would time the block's pins. The ports' driving cells are left
out too, as they are when the models are written: a driver sees the model's
pin as one capacitance but the flat clock net as a resistive load, which
moved the lane's clock edge by 9 ps at ss. A pin's slack then differs
between the two sessions only by what the model gets wrong. The wrapper
instantiates the model's cell with every port of the hand-off netlist.

usage: model_check_inputs.py LEVEL NETLIST SDC OUT_DIR
writes OUT_DIR/check.sdc, OUT_DIR/ports.tsv and OUT_DIR/wrapper.v
"""

import re
import sys


def fail(message):
    print(f"model check: FAIL, {message}")
    sys.exit(1)


def netlist_ports(path, level):
    """Ports of the level's module: name -> (direction, msb, lsb or None)."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {level}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        fail(f"{path}: module {level} declares no port")
    return ports


def bits(ports):
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            yield name, direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                yield f"{name}[{index}]", direction


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-2])
    level, netlist, sdc, out = sys.argv[1:]
    ports = netlist_ports(netlist, level)

    # Logical lines of the constraints, with continuations joined
    lines = []
    pending = ""
    for line in open(sdc):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""

    clocks = {}
    kept = []
    sources = set()
    names_of_clocks = []
    for line in lines:
        command = line.split()[0] if line.split() else ""
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            port = re.search(r"\[get_ports\s+\{([^}]+)\}\]", line)
            if not name or not port:
                fail(f"{sdc}: a clock without its name or port: {line.strip()}")
            names_of_clocks.append(name.group(1))
            sources.add(port.group(1))
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]", line)
            port = re.search(r"\[get_ports\s+\{([^}]+)\}\]\s*$", line)
            if not clock or not port:
                fail(f"{sdc}: a port delay that names no clock or port: {line.strip()}")
            clocks.setdefault(port.group(1), set()).add(clock.group(1))
        elif command in ("current_design", "set_driving_cell"):
            continue
        else:
            kept.append(line)
    if not clocks:
        fail(f"{sdc} gives no port delay")

    names = dict(bits(ports))
    unknown = sorted(set(clocks) - set(names))
    if unknown:
        fail(f"{sdc}: port delays on ports that the netlist lacks: {', '.join(unknown[:5])}")

    # Inputs with no delay are the reset pins, which the hand-off holds to a
    # maximum delay to their synchronizers with the clock's latency ignored.
    # A model cannot carry that: its check at the pin is one against the
    # clock, with the block's clock tree inside it. Both sessions therefore
    # time these pins as the model describes them, from a delay of 0 ns
    # against each clock, without that maximum delay.
    unclocked = [name for name, direction in names.items()
                 if direction == "input" and name not in clocks and name not in sources]
    for line in list(kept):
        if line.split()[0] in ("set_max_delay", "set_min_delay"):
            starts = re.findall(r"\[get_ports\s+\{([^}]+)\}\]", line)
            if starts and all(port in unclocked for port in starts):
                kept.remove(line)
            elif any(port in unclocked for port in starts):
                fail(f"{sdc}: a path delay from a reset pin and other ports: {line.strip()}")

    with open(f"{out}/check.sdc", "w") as handle:
        handle.write(f"# Generated by scripts/handoff/model_check_inputs.py from {sdc}:\n"
                     "# the hand-off constraints without port drivers and with every port delay set to 0 ns\n")
        for line in kept:
            handle.write(line + "\n")
        for port in sorted(clocks):
            command = "set_input_delay" if names[port] == "input" else "set_output_delay"
            for clock in sorted(clocks[port]):
                handle.write(f"{command} 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]\n")
        for port in sorted(unclocked):
            for clock in names_of_clocks:
                handle.write(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]\n")

    with open(f"{out}/ports.tsv", "w") as handle:
        for port in sorted(clocks):
            for clock in sorted(clocks[port]):
                handle.write(f"{port}\t{clock}\t{names[port]}\n")
        for port in sorted(unclocked):
            for clock in names_of_clocks:
                handle.write(f"{port}\t{clock}\tinput\n")

    with open(f"{out}/wrapper.v", "w") as handle:
        handle.write(f"// Generated by scripts/handoff/model_check_inputs.py from {netlist}:\n"
                     f"// the timing model's cell {level} alone, with the block's ports\n")
        handle.write(f"module {level}_model ({', '.join(ports)});\n")
        for name, (direction, msb, lsb) in ports.items():
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            handle.write(f"  {direction}{width} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        handle.write(f"  {level} u_model (\n    {connections});\nendmodule\n")


if __name__ == "__main__":
    main()
