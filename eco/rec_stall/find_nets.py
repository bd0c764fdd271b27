#!/usr/bin/env python3
# ===========================================================================
# find_nets.py : release 1.2 nets that the REC_STALL logic can read
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import eco_diff  # noqa: E402

VALID = "register:u_reg_bridge.access_valid$_SDFFE_PN0P_"
ADDRESS = "register:u_reg_bridge.access_address[{}]$_DFFE_PP_"
REGISTER = "u_reg_file.record_stall$_SDFFE_PP0P_"


def main():
    parser = argparse.ArgumentParser(description="Nets of the routed top for the REC_STALL logic")
    parser.add_argument("--old", required=True, help="routed netlist of release 1.2's top")
    parser.add_argument("--patch", required=True, help="patch.json of eco_diff.py against the patched synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    old_path = Path(options.old)

    # Next state of the flag: the nets that the difference tool maps the
    # new register's data input onto
    patch = json.loads(Path(options.patch).read_text())
    cells = {cell["name"]: cell for cell in patch["cells"]}
    register = cells.get(eco_diff.escape(REGISTER)) or cells.get(REGISTER)
    if register is None:
        sys.exit(f"find-nets: FAIL, the patch adds no register {REGISTER}")
    drivers = {net: cell for cell in patch["cells"] for pin, net in cell["pins"].items() if pin in ("Y", "QN")}
    data = drivers.get(register["pins"]["D"])
    if data is None:
        sys.exit("find-nets: FAIL, the new register's data input has no driver in the patch")
    print(f"next state: {data['master']} {json.dumps(data['pins'])}")
    inputs = [net for pin, net in data["pins"].items() if pin != "Y" and not net.startswith(patch["prefix"])]
    print(f"  nets of the routed top among its inputs: {', '.join(inputs)}")

    # Address decodes, found by simulation against the registers' values
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", old_path.read_text(), re.M))
    masters |= {eco_diff.INVERTER, *(tie for tie, pin in eco_diff.TIE.values())}
    standard = eco_diff.library_files(masters)
    types = {}
    for path in standard:
        eco_diff.read_liberty(path, masters, types)
    for path in eco_diff.MACRO_LIBS:
        eco_diff.read_liberty(path, set(), types, macro=True)
    old = eco_diff.read_design(old_path, standard + eco_diff.MACRO_LIBS, "old", work)
    eco_diff.prepare_types(types, (old,), old.directions)
    model = eco_diff.Model(old, types)
    keys = eco_diff.leaf_keys(model)
    focus = [{"name": "STATUS read", "values": {VALID: 1, "register:u_reg_bridge.access_address": 2}}]
    stimulus = eco_diff.Stimulus(3, options.patterns, keys, focus)
    values, points = eco_diff.simulate(model, stimulus)
    mask = stimulus.mask
    for key in [VALID] + [ADDRESS.format(bit) for bit in range(10)]:
        if key not in keys:
            sys.exit(f"find-nets: FAIL, no register leaf {key}")
    address = [stimulus.value(ADDRESS.format(bit)) for bit in range(10)]

    def equal(bits, value):
        result = mask
        for bit in bits:
            result &= address[bit] if (value >> bit) & 1 else address[bit] ^ mask
        return result

    targets = {
        "valid": stimulus.value(VALID),
        "address[9:2] == 0": equal(range(2, 10), 0),
        "address[1:0] == 2": equal(range(2), 2),
        "address == 2": equal(range(10), 2),
        "valid && address == 2": stimulus.value(VALID) & equal(range(10), 2),
    }
    by_value = {}
    for net, value in values.items():
        if isinstance(value, int):
            by_value.setdefault(value, []).append(old.net_name(net))
    named = {name: net for net, names in old.names.items() for name in names}
    for name in inputs:
        if name not in named:
            sys.exit(f"find-nets: FAIL, no net {name} in {old_path}")
        targets[f"copies of {name}"] = values[named[name]]
    for name, target in targets.items():
        same = sorted(by_value.get(target, []))
        inverse = sorted(by_value.get(target ^ mask, []))
        print(f"{name:24s} equal: {', '.join(same) or 'none'}; inverse: {', '.join(inverse) or 'none'}")
    print("find-nets: done")


if __name__ == "__main__":
    main()
