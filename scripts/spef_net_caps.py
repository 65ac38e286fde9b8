#!/usr/bin/env python3
import sys

# NETS BY PIN
PINS = {
    "head_data[10] to its pad": "u_pad_head_data[10].u_cell:c2p",
    "head_data[11] to its pad": "u_pad_head_data[11].u_cell:c2p",
    "strobe to heads 4, 6, 7": "u_core.head_strobe$_DFF_PN0_:D",
    "bank address bit 5": "u_core.u_banks.u_bank0.u_macro:A_BIST_ADDR[5]",
    "bank address bit 6": "u_core.u_banks.u_bank0.u_macro:A_BIST_ADDR[6]",
}


def read_spef(path):
    """Return the capacitance of each net in fF and the net on each pin."""
    names = {}
    scale = None
    caps = {}
    net_of_pin = {}
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key)
                caps[net] = float(cap) * scale
            elif net is None and line[:2] in ("*" + d for d in "0123456789"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif net is not None and line.startswith(("*I ", "*P ")):
                pin = line.split()[1]
                instance, _, terminal = pin.rpartition(":")
                if instance:
                    pin = names.get(instance, instance) + ":" + terminal
                net_of_pin[pin] = net
    if scale is None or not caps:
        sys.exit(f"{path}: no capacitance unit or no nets")
    return caps, net_of_pin


files = sys.argv[1:]
if not files:
    sys.exit("usage: spef_net_caps.py SPEF...")
tables = [read_spef(path) for path in files]

for number, path in enumerate(files):
    print(f"[{number}] {path}")
print(f"{'net':28} {'name':12}" + "".join(f" {'[' + str(n) + '] fF':>9}" for n in range(len(files))))
for label, pin in PINS.items():
    nets = {table[1].get(pin) for table in tables}
    if None in nets or len(nets) != 1:
        sys.exit(f"{pin}: not on one and the same net in every file ({nets})")
    net = nets.pop()
    print(f"{label:28} {net:12}" + "".join(f" {table[0][net]:9.2f}" for table in tables))
common = set.intersection(*(set(table[0]) for table in tables))
print(f"{'nets in every file':28} {len(common):<12}" + "".join(f" {sum(table[0][net] for net in common):9.0f}" for table in tables))
