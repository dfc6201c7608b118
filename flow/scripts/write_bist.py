#!/usr/bin/env python3
"""Write the memory BIST description of the block from the layouts of both levels."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_chains import Def  # noqa: E402

# result bit 5b+m: m is the memory's place in the bank
WRAPPERS = ["u_res_tag", "u_smp_tag", "u_desc", "u_smp_lo", "u_smp_hi"]
USES = {
    "u_res_tag": "resource tags",
    "u_smp_tag": "sampler tags",
    "u_desc": "resource descriptors",
    "u_smp_lo": "sampler states, bits 63 to 0",
    "u_smp_hi": "sampler states, bits 127 to 64",
}
MARCH = ["any(w0)", "up(r0,w1)", "up(r1,w0)", "down(r0,w1)", "down(r1,w0)", "any(r0)"]


def memory_size(master):
    match = re.search(r"_(\d+)x(\d+)$", master)
    if not match:
        raise SystemExit("FAIL: no words x bits in the memory name %s" % master)
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    bank = Def(arguments.bank_def)
    top = Def(arguments.top_def)

    memories = {}
    for name, component in bank.components.items():
        wrapper = name.split("/")[0]
        if wrapper in WRAPPERS and name.endswith("u_macro"):
            memories[wrapper] = (name, component)
    missing = [wrapper for wrapper in WRAPPERS if wrapper not in memories]
    if missing:
        raise SystemExit("FAIL: the bank layout has no memory in %s" % ", ".join(missing))

    banks = {}
    for name, component in top.components.items():
        match = re.fullmatch(r"u_bank(\d)", name)
        if match and component["master"] == "dsu_bank":
            banks[int(match.group(1))] = component
    if sorted(banks) != list(range(8)):
        raise SystemExit("FAIL: the top layout has banks %s, not u_bank0 to u_bank7" % sorted(banks))

    entries = []
    for index in range(8):
        placement = banks[index]
        for place, wrapper in enumerate(WRAPPERS):
            instance, component = memories[wrapper]
            words, bits = memory_size(component["master"])
            entries.append({
                "result_bit": 5 * index + place,
                "instance": "u_bank%d/%s" % (index, instance),
                "master": component["master"],
                "use": USES[wrapper],
                "words": words,
                "bits": bits,
                "bank_location_um": placement["location"],
                "bank_orient": placement["orient"],
                "location_in_bank_um": component["location"],
                "orient_in_bank": component["orient"],
            })

    longest = max(entry["words"] for entry in entries)
    description = {
        "generated_by": "flow/scripts/write_bist.py from %s and %s" % (
            os.path.basename(arguments.bank_def), os.path.basename(arguments.top_def)),
        "algorithm": "March C-",
        "elements": MARCH,
        "backgrounds": ["all zeros", "all ones"],
        "operations_per_word": 10,
        "cycles": 10 * longest + 1,
        "clock": "clk at 1.25 ns, all memories at once",
        "start": "TAP instruction RUN_BIST (0010), on entry to Run-Test/Idle",
        "result": {
            "instruction": "BIST_RESULT",
            "code": "0011",
            "length": 41,
            "done_bit": 0,
            "fail_bits": "bit 1 + (5 x bank + memory)",
            "also": "AXI registers BIST_FAIL_LO (0x030) and BIST_FAIL_HI (0x034)",
        },
        "memories": entries,
    }
    with open(arguments.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    print("bist: %d memories in %d banks, %d cycles" % (len(entries), len(banks), description["cycles"]))


if __name__ == "__main__":
    main()
