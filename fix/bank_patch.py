"""Write the bank's metal fix (bad-parity scrub) as patch lines on the routed netlist of release 1.1."""
import argparse
import re
import sys


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells, drivers = {}, {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN"):
                drivers[net] = name
    return cells, drivers


# The write enables reach the SRAM pins through hold and slew buffers
def logic_driver(cells, drivers, net):
    while True:
        name = drivers.get(net)
        if name is None:
            sys.exit(f"bank_patch: net {net} has no driver")
        master, pins = cells[name]
        if not re.match(r"(HB\d|BUFx)", master):
            return name, master, pins
        net = pins["A"]


def plain(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the release-1.1 bank")
    parser.add_argument("--ways", type=int, default=8)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)

    lines = ["# Written by fix/bank_patch.py from the bank's release-1.1 netlist: every update also writes",
             "# each free way, so the write enable of way W becomes enable | update_free[W]. The enable",
             "# gate's low-active output keeps its long wire to the SRAM pins; its input from an inverter",
             "# is gated with update_free low instead, beside the gate."]
    for way in range(args.ways):
        sram = cells.get(f"\\g_way[{way}].u_sram.u_ram")
        if sram is None:
            sys.exit(f"bank_patch: no SRAM of way {way}")
        write_cell, write_master, write_pins = logic_driver(cells, drivers, sram[1]["we_in"])
        enable_cell, enable_master, enable_pins = logic_driver(cells, drivers, sram[1]["ce_in"])
        if not write_master.startswith("AO21x") or not enable_master.startswith("AOI21x"):
            sys.exit(f"bank_patch: way {way} write {write_master}, enable {enable_master}: not the expected AO21 and AOI21")
        shared = []
        for write_pin in ("A1", "A2"):
            inverter_master, inverter_pins = cells[drivers[write_pins[write_pin]]]
            if not inverter_master.startswith("INVx"):
                continue
            for enable_pin in ("A1", "A2"):
                if enable_pins[enable_pin] == inverter_pins["A"]:
                    shared.append(inverter_pins["A"])
        if len(shared) != 1:
            sys.exit(f"bank_patch: way {way}: no single enable net shared by the write and enable terms")
        kept = shared[0]

        # The shared net is the low-active enable, an AND of two terms, and feeds only the two terms
        gate = drivers.get(kept)
        gate_master, gate_pins = cells[gate]
        if not gate_master.startswith("AND2x"):
            sys.exit(f"bank_patch: way {way}: {plain(kept)} is driven by {gate_master}, not an AND2")
        loads = [name for name, (master, pins) in cells.items()
                 for pin, net in pins.items() if net == kept and pin not in ("Y", "QN")]
        if len(loads) != 2:
            sys.exit(f"bank_patch: way {way}: {plain(kept)} has {len(loads)} loads, not the two enable terms")
        inputs = [pin for pin in ("A", "B") if cells[drivers[gate_pins[pin]]][0].startswith("INVx")]
        if not inputs:
            sys.exit(f"bank_patch: way {way}: no input of {plain(gate)} comes from an inverter")
        gated = inputs[-1]
        term = gate_pins[gated]
        term_loads = [name for name, (master, pins) in cells.items()
                      for pin, net in pins.items() if net == term and pin not in ("Y", "QN")]
        if len(term_loads) != 1:
            sys.exit(f"bank_patch: way {way}: {plain(term)} has other loads than {plain(gate)}")
        free = cells.get(f"\\u_check.update_free[{way}]$_DFF_P_")
        if free is None:
            sys.exit(f"bank_patch: no register update_free[{way}]")
        free_low = free[1]["QN"]
        lines += [
            f"# way {way}: {plain(gate)} drives {plain(kept)}, the enable low; {plain(term)} is its input {gated};"
            f" {plain(free_low)} is update_free, low",
            f"spare scrub_{way} nand2",
            f"near scrub_{way} db:{plain(kept)}",
            f"pin scrub_{way} A db:{plain(term)}",
            f"pin scrub_{way} B db:{plain(free_low)}",
            f"pin scrub_{way} Y new:fix_enable_term_low_{way}",
            f"spare scrub_term_{way} inv",
            f"near scrub_term_{way} scrub_{way}",
            f"pin scrub_term_{way} A new:fix_enable_term_low_{way}",
            f"pin scrub_term_{way} Y new:fix_enable_term_{way}",
            f"rewire {plain(gate)} {gated} new:fix_enable_term_{way}",
        ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
