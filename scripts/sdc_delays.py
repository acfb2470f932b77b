"""Clocks and port delays of a project SDC, read without a timer."""

import fnmatch
import re

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(?:\{\*\}\$(\w+)|-clock\s+(\S+))\s+-(max|min)\s+"
                   r"(-?[0-9.]+)\s+(\S.*)$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^{}]*)\}|\"([^\"]*)\"|(\S+))\]$")
PORT_SET = re.compile(r"^set\s+(\w+)\s+(\[get_ports\s.*\])$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")
GENERATED = re.compile(r"^create_generated_clock\s+-name\s+(\S+)\s.*-master_clock\s+(\S+)\s+-divide_by\s+(\d+)\s")
TIMED = ("set_input_delay", "set_output_delay", "create_clock", "create_generated_clock")


class SdcError(Exception):
    pass


def commands(path):
    """(line number, command) for every command, with continued lines joined and comments left out."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def ports(target, port_sets, where):
    if target.startswith("$"):
        if target[1:] not in port_sets:
            raise SdcError(f"{where}: {target} is not a port list set earlier")
        return port_sets[target[1:]]
    match = PORTS.match(target)
    if not match:
        raise SdcError(f"{where}: unparsed target {target}")
    return (match.group(1) or match.group(2) or match.group(3)).split()


def read(path):
    """Clock periods and the port delays in the order of the file."""
    periods, generated, delays = {}, {}, []
    port_sets, references = {}, {}
    for number, line in commands(path):
        where = f"{path}:{number}"
        word = line.split()[0]
        if word == "set":
            if match := PORT_SET.match(line):
                port_sets[match.group(1)] = ports(match.group(2), port_sets, where)
            elif match := REFERENCE.match(line):
                references[match.group(1)] = match.group(2)
            continue
        if word not in TIMED:
            continue
        if match := CLOCK.match(line):
            periods[match.group(1)] = float(match.group(2))
        elif match := GENERATED.match(line):
            generated[match.group(1)] = (match.group(2), int(match.group(3)))
        elif match := DELAY.match(line):
            kind, reference, clock, side, value, target = match.groups()
            if reference:
                if reference not in references:
                    raise SdcError(f"{where}: ${reference} is not a clock reference set earlier")
                clock = references[reference]
            delays.append({"kind": kind.split("_")[1], "clock": clock, "side": side, "value": float(value),
                           "ports": ports(target.strip(), port_sets, where), "line": where})
        else:
            raise SdcError(f"{where}: unparsed {word}")
    for name, (master, divisor) in generated.items():
        if master not in periods:
            raise SdcError(f"{path}: {name} is generated from {master}, which has no period")
        periods[name] = periods[master] * divisor
    return {"periods": periods, "delays": delays}


def delay(sdc, kind, side, port):
    """The delay that binds a port: the last one whose target matches it."""
    found = [entry for entry in sdc["delays"] if entry["kind"] == kind and entry["side"] == side
             and any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["ports"])]
    if not found:
        raise SdcError(f"no {kind} delay -{side} on {port}")
    return found[-1]
