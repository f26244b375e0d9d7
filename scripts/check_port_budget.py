#!/usr/bin/env python3
"""Check that an SDC gives every block-transfer port at least the revision's port budget."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DELAY_COMMANDS = {"set_input_delay": "input", "set_output_delay": "output"}
DELAY_FLAGS = {"-max", "-min", "-add_delay", "-rise", "-fall", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}

# Commands that set no port delay. Any other command stops the check, so that a
# delay set in a way it cannot read is never passed over.
OTHER_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_case_analysis", "unset_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_timing_derate", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "group_path", "set_units", "source",
}


class Unreadable(Exception):
    pass


def split_commands(script):
    """Top-level commands of a Tcl script, each as its list of words."""
    commands, words, word = [], [], ""
    depth, index, at_start = 0, 0, True
    while index < len(script):
        char = script[index]
        if at_start and depth == 0 and not word and char == "#":
            index = script.find("\n", index)
            index = len(script) if index < 0 else index
            continue
        if char == "\\" and index + 1 < len(script):
            if script[index + 1] == "\n" and depth == 0:
                char, index = " ", index + 1
            else:
                word += script[index:index + 2]
                index += 2
                continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced '{char}'")
        if depth == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
        elif depth == 0 and char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
                words = []
            at_start = True
            index += 1
            continue
        else:
            word += char
        at_start = at_start and char in " \t"
        index += 1
    if depth != 0:
        raise Unreadable("unbalanced braces or brackets at the end")
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def if_bodies(words, where):
    """Every branch of an if command; the conditions are not judged."""
    bodies, index = [], 1
    while index < len(words):
        index += 1
        if index < len(words) and words[index] == "then":
            index += 1
        if index >= len(words):
            raise Unreadable(f"{where}: an if without a body")
        bodies.append(words[index])
        index += 1
        if index < len(words) and words[index] == "else":
            if index + 1 >= len(words):
                raise Unreadable(f"{where}: an else without a body")
            bodies.append(words[index + 1])
            index += 2
        elif index < len(words) and words[index] != "elseif":
            raise Unreadable(f"{where}: cannot read the if at {words[index]}")
    return bodies


def read_ports(rtl, top):
    """Direction of each port of the top module, by bus name."""
    text = Path(rtl).read_text()
    header = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"{rtl} has no module {top}")
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)", header[1]):
        ports[name] = direction
    if not ports:
        raise Unreadable(f"no ports found in module {top}")
    return ports


class Reader:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.delays = {}
        self.clock_ports = set()

    def port_set(self, word, where):
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if not isinstance(value, set):
                raise Unreadable(f"{where}: {word} holds no ports")
            return value
        inner = re.fullmatch(r"\[(.*)\]", word, re.S)
        if not inner:
            raise Unreadable(f"{where}: cannot read the ports {word}")
        query = split_commands(inner[1])
        if len(query) != 1:
            raise Unreadable(f"{where}: cannot read the ports {word}")
        name, *arguments = query[0]
        if name == "all_outputs" and not arguments:
            return {port for port, kind in self.ports.items() if kind == "output"}
        if name == "all_inputs" and arguments in ([], ["-no_clocks"]):
            inputs = {port for port, kind in self.ports.items() if kind == "input"}
            return inputs - self.clock_ports if arguments else inputs
        if name != "get_ports":
            raise Unreadable(f"{where}: cannot read the ports {word}")
        found = set()
        for argument in arguments:
            if argument == "-quiet":
                continue
            if argument.startswith("-"):
                raise Unreadable(f"{where}: get_ports option {argument} is not read")
            for pattern in unbrace(argument).split():
                if "[" in pattern:
                    raise Unreadable(f"{where}: get_ports {pattern} names single bits, which are not read")
                matches = {port for port in self.ports if fnmatch.fnmatchcase(port, pattern)}
                if not matches:
                    raise Unreadable(f"{where}: get_ports {pattern} matches no port")
                found |= matches
        return found

    def read(self, commands, where):
        for words in commands:
            name = words[0]
            if name == "set" and len(words) == 3:
                value = words[2]
                if re.fullmatch(r"\[\s*(get_ports|all_inputs|all_outputs)\b.*\]", value, re.S):
                    self.variables[words[1]] = self.port_set(value, where)
                else:
                    self.variables[words[1]] = value
            elif name == "if":
                for body in if_bodies(words, where):
                    self.read(split_commands(unbrace(body)), where)
            elif name == "create_clock":
                if words[-1].startswith(("[", "$")):
                    self.clock_ports |= self.port_set(words[-1], where)
            elif name in DELAY_COMMANDS:
                self.delay(DELAY_COMMANDS[name], words[1:], where)
            elif name not in OTHER_COMMANDS:
                raise Unreadable(f"{where}: command {name} is not read")

    def delay(self, direction, words, where):
        flags, positional, index = set(), [], 0
        while index < len(words):
            word = words[index]
            if word in DELAY_OPTIONS:
                index += 2
                continue
            if word in DELAY_FLAGS:
                flags.add(word)
            elif word.startswith("{*}$"):
                if isinstance(self.variables.get(word[4:]), set) or word[4:] not in self.variables:
                    raise Unreadable(f"{where}: cannot read the options {word}")
            elif word.startswith("-"):
                raise Unreadable(f"{where}: option {word} is not read")
            else:
                positional.append(word)
            index += 1
        if len(positional) != 2:
            raise Unreadable(f"{where}: expected a delay and ports, found {' '.join(positional)}")
        value = positional[0]
        if value.startswith("$"):
            value = self.variables.get(value[1:], value)
        try:
            delay = float(unbrace(value))
        except ValueError:
            raise Unreadable(f"{where}: the delay {positional[0]} is not a number") from None
        if "-min" in flags and "-max" not in flags:
            return
        for port in self.port_set(positional[1], where):
            key = (port, direction)
            if "-add_delay" in flags:
                self.delays.setdefault(key, []).append(delay)
            else:
                self.delays[key] = [delay]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--rtl", default="rtl/cgra_tile.sv", help="file with the top module's port list")
    parser.add_argument("--top", default="cgra_tile")
    parser.add_argument("--ports", default="bt_*", help="pattern of the ports held to the budget")
    parser.add_argument("--budget", type=float, default=578.0, help="least input and output max delay, ps")
    args = parser.parse_args()

    try:
        ports = read_ports(args.rtl, args.top)
        reader = Reader(ports)
        reader.read(split_commands(Path(args.sdc).read_text()), args.sdc)
    except (Unreadable, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    held = sorted(port for port in ports if fnmatch.fnmatchcase(port, args.ports))
    if not held:
        print(f"FAIL  no port matches {args.ports}")
        sys.exit(1)
    misses = []
    print(f"{'port':18} {'dir':6} {'max delay ps':>12}")
    for port in held:
        direction = ports[port]
        delays = reader.delays.get((port, direction))
        shown = " ".join(f"{value:g}" for value in delays) if delays else "none"
        print(f"{port:18} {direction:6} {shown:>12}")
        if not delays:
            misses.append(f"{port} has no max {direction} delay")
        elif min(delays) < args.budget:
            misses.append(f"{port}: max {direction} delay {min(delays):g} ps is under the budget of {args.budget:g} ps")
    for text in misses:
        print(f"MISS  {text}")
    if misses:
        print(f"FAIL  {len(misses)} misses")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
