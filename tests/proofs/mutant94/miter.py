"""Joins two flat JSON netlists of bfe_config into one miter module for a safety proof."""

import argparse
import json

GATE_CELL = "ICGx1_ASAP7_75t_R"
TOP = "bfe_config"


def width(value):
    return format(value, "032b")


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"][TOP]


class Miter:
    def __init__(self):
        self.next_bit = 2
        self.ports = {}
        self.cells = {}
        self.netnames = {}

    def bits(self, count):
        result = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return result

    def input(self, name, count):
        bits = self.bits(count)
        self.ports[name] = {"direction": "input", "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def cell(self, name, kind, parameters, connections, outputs=("Y",)):
        directions = {pin: "output" if pin in outputs else "input" for pin in connections}
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def binary(self, name, kind, a, b):
        y = self.bits(len(a))
        self.cell(name, kind, {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(len(a)),
                               "B_WIDTH": width(len(b)), "Y_WIDTH": width(len(a))},
                  {"A": a, "B": b, "Y": y})
        return y

    def mux(self, name, low, high, select):
        y = self.bits(len(low))
        self.cell(name, "$mux", {"WIDTH": width(len(low))}, {"A": low, "B": high, "S": select, "Y": y})
        return y

    def register(self, name, clock, data, q):
        self.cell(name, "$dff", {"CLK_POLARITY": width(1), "WIDTH": width(len(q))},
                  {"CLK": clock, "D": data, "Q": q}, outputs=("Q",))


def add_copy(miter, module, prefix, inputs, reset, first, power_up):
    local = {}

    def bit(value):
        if value in ("0", "1"):
            return value
        assert isinstance(value, int), f"{prefix}: undefined constant left in the netlist"
        if value not in local:
            local[value] = miter.bits(1)[0]
        return local[value]

    # PORTS
    tied = {"reset": reset, "scan_en": ["0"]}
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for own, shared in zip(port["bits"], tied.get(name, inputs.get(name))):
                local[own] = shared
        else:
            outputs[name] = port["bits"]

    # REGISTER NAMES
    # Bits are named after the register variable, so that both copies draw
    # the same power-up value for the same register bit.
    names = {}
    for name, net in module["netnames"].items():
        for index, value in enumerate(net["bits"]):
            if isinstance(value, int) and (value not in names or names[value][0].startswith("$")):
                names[value] = (name, index)

    # CLOCK GATES
    gates = {}
    for cell in module["cells"].values():
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])

    clock = module["ports"]["clk"]["bits"][0]
    registers = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind == GATE_CELL:
            continue
        if kind != "$dff":
            assert "dff" not in kind and "latch" not in kind and "mem" not in kind, f"{prefix}{name}: {kind}"
            miter.cell(prefix + name, kind, cell["parameters"],
                       {pin: [bit(value) for value in bits] for pin, bits in pins.items()},
                       outputs=[pin for pin, way in cell["port_directions"].items() if way == "output"])
            continue

        assert int(cell["parameters"]["CLK_POLARITY"], 2) == 1, name
        state = miter.bits(len(pins["Q"]))
        visible = [bit(value) for value in pins["Q"]]
        data = [bit(value) for value in pins["D"]]

        # The register shows the shared power-up value in the first cycle
        # and its own state after that.
        start = []
        for value in pins["Q"]:
            key = names[value]
            if key not in power_up:
                power_up[key] = miter.bits(1)[0]
            start.append(power_up[key])
        miter.cell(prefix + name + "$start", "$mux", {"WIDTH": width(len(state))},
                   {"A": state, "B": start, "S": first, "Y": visible})

        # A latch-based gate passes the edge exactly when ENA or SE was high
        # in the cycle before it, so a gated register becomes an enabled one.
        source = pins["CLK"][0]
        if source in gates:
            source, enable, scan = gates[source]
            open_gate = miter.binary(prefix + name + "$open", "$or", [bit(enable)], [bit(scan)])
            data = miter.mux(prefix + name + "$hold", visible, data, open_gate)
        assert source == clock, f"{prefix}{name} is on another clock"

        miter.register(prefix + name, inputs["clk"], data, state)
        registers += len(state)

    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            miter.netnames[prefix + name] = {"hide_name": 0, "attributes": {},
                                             "bits": [bit(value) for value in net["bits"]]}
    return {name: [bit(value) for value in bits] for name, bits in outputs.items()}, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("mutant")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = load(arguments.design)
    mutant = load(arguments.mutant)
    miter = Miter()

    # SHARED INPUTS
    inputs = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input" and name != "scan_en":
            inputs[name] = miter.input(name, len(port["bits"]))

    # FIRST CYCLE
    first = miter.bits(1)
    miter.register("first$reg", inputs["clk"], ["0"], first)
    miter.netnames["first"] = {"hide_name": 0, "bits": first, "attributes": {"init": "1"}}
    reset = miter.binary("reset$first", "$or", inputs["reset"], first)

    # COPIES
    power_up = {}
    design_outputs, design_registers = add_copy(miter, design, "design.", inputs, reset, first, power_up)
    mutant_outputs, mutant_registers = add_copy(miter, mutant, "mutant.", inputs, reset, first, power_up)
    assert design_outputs.keys() == mutant_outputs.keys()
    assert design_registers == mutant_registers == len(power_up), "registers do not pair by name"
    start = [power_up[key] for key in sorted(power_up)]
    miter.ports["power_up"] = {"direction": "input", "bits": start}
    miter.netnames["power_up"] = {"hide_name": 0, "bits": start, "attributes": {}}

    # OUTPUT CHECK
    left = [value for name in sorted(design_outputs) for value in design_outputs[name]]
    right = [value for name in sorted(mutant_outputs) for value in mutant_outputs[name]]
    differ = miter.binary("outputs$differ", "$xor", left, right)
    any_differ = miter.bits(1)
    miter.cell("outputs$any", "$reduce_or", {"A_SIGNED": width(0), "A_WIDTH": width(len(differ)),
                                              "Y_WIDTH": width(1)}, {"A": differ, "Y": any_differ})
    agree = miter.bits(1)
    miter.cell("outputs$agree", "$not", {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)},
               {"A": any_differ, "Y": agree})
    miter.cell("outputs$check", "$assert", {}, {"A": agree, "EN": ["1"]}, outputs=())
    miter.netnames["outputs_agree"] = {"hide_name": 0, "bits": agree, "attributes": {}}

    with open(arguments.output, "w") as handle:
        json.dump({"modules": {"bfe_config_miter": {"attributes": {"top": width(1)}, "ports": miter.ports,
                                                      "cells": miter.cells, "netnames": miter.netnames}}},
                  handle)
    print(f"miter: {design_registers} register bits in each copy, {len(left)} output bits compared")


main()
