"""The hub slot of a layout: outline, pins and blockages, against a reference.

  compare_pins.py extract DEF OUT      writes the slot of DEF to OUT
  compare_pins.py compare REF DEF      fails when DEF's slot differs from REF's

The slot is the DIEAREA line, every pin of the PINS section with its layers, shapes, placement
and orientation, and every line of the BLOCKAGES section (the keep-out and the strap blockages).
A DEF without these sections fails.
"""
import re
import sys


def slot(path):
    with open(path) as file:
        text = file.read()
    area = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not (area and pins and blockages):
        sys.exit(f"compare_pins.py: {path} lacks DIEAREA, PINS or BLOCKAGES")
    lines = [area.group(0)]
    for entry in re.split(r"(?m)^\s*- ", pins.group(1))[1:]:
        words = " ".join(entry.split()).rstrip(" ;")
        lines.append(f"PIN {words}")
    for entry in blockages.group(1).splitlines():
        entry = " ".join(entry.split())
        if entry:
            lines.append(f"BLOCKAGE {entry}")
    return lines


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("extract", "compare"):
        sys.exit(__doc__)
    if sys.argv[1] == "extract":
        lines = slot(sys.argv[2])
        with open(sys.argv[3], "w") as file:
            file.write(f"# Written by scripts/compare_pins.py extract from the final DEF of release 1.3.\n")
            file.write("\n".join(lines) + "\n")
        print(f"{len(lines)} lines written to {sys.argv[3]}")
        return
    with open(sys.argv[2]) as file:
        reference = [line.rstrip("\n") for line in file if not line.startswith("#")]
    found = slot(sys.argv[3])
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    pins = sum(line.startswith("PIN ") for line in reference)
    if missing or extra:
        for line in missing[:20]:
            print(f"FAIL only in the reference: {line[:160]}")
        for line in extra[:20]:
            print(f"FAIL only in {sys.argv[3]}: {line[:160]}")
        print(f"SLOT FAIL: {len(missing)} reference lines missing, {len(extra)} lines new "
              f"({pins} pins, outline and blockages compared)")
        sys.exit(1)
    print(f"SLOT PASS: outline, {pins} pins and {len(reference) - pins - 1} blockages as the reference")


if __name__ == "__main__":
    main()
