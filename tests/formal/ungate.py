#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ungate.py : clock gate cells to clock enables in a Yosys JSON netlist
# ---------------------------------------------------------------------------

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"


def main():
    source, target = sys.argv[1], sys.argv[2]
    netlist = json.load(open(source))
    total_gates = 0
    total_flops = 0
    for name, module in netlist["modules"].items():
        cells = module.get("cells", {})
        gates = {key: cell for key, cell in cells.items() if cell["type"] == GATE_CELL}
        if not gates:
            continue
        next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        by_clock = {}
        for key, cell in gates.items():
            connections = cell["connections"]
            by_clock[connections["GCLK"][0]] = (key, connections)

        # The latch of the cell passes GATE | SCE while CLK is low, so a
        # flip-flop behind it loads at a rising edge of CLK exactly when
        # GATE | SCE was high before the edge, which a clock enable gives.
        enables = {}
        for key, (gate_name, connections) in by_clock.items():
            enable = next_bit
            next_bit += 1
            cells[f"$ungate${gate_name}"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [enable]},
            }
            enables[key] = (enable, connections["CLK"])

        for key, cell in list(cells.items()):
            if "CLK" not in cell.get("connections", {}) or cell["type"] == GATE_CELL:
                continue
            clock = cell["connections"]["CLK"][0]
            if clock not in enables:
                continue
            enable, free_clock = enables[clock]
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
            elif cell["type"] == "$dffe":
                both = next_bit
                next_bit += 1
                polarity = int(str(cell["parameters"]["EN_POLARITY"]), 2) if isinstance(cell["parameters"]["EN_POLARITY"], str) else cell["parameters"]["EN_POLARITY"]
                if not polarity:
                    sys.exit(f"ungate: {key} has a low-active enable")
                cells[f"$ungate${key}"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": cell["connections"]["EN"], "B": [enable], "Y": [both]},
                }
                cell["connections"]["EN"] = [both]
            else:
                sys.exit(f"ungate: {key} of type {cell['type']} sits behind a clock gate")
            cell["connections"]["CLK"] = free_clock
            total_flops += 1

        for key, (gate_name, connections) in by_clock.items():
            del cells[gate_name]
        total_gates += len(gates)

        # Nothing else may still use a gated clock
        for key, cell in cells.items():
            for port, bits in cell.get("connections", {}).items():
                if any(bit in enables for bit in bits):
                    sys.exit(f"ungate: {key}.{port} still uses a gated clock")

    json.dump(netlist, open(target, "w"))
    print(f"ungate: {total_gates} clock gates, {total_flops} flip-flops given clock enables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
