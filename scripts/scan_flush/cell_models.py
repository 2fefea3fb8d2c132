# Cell models for the simulator
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b(.*?)^\s*endmodule\b", re.S | re.M)
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_([A-Z]+)\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # Take the kit's RVT models as they are, leaving out its flop stand-ins
    kit_files = sorted(glob.glob(os.path.join(options.kit, "asap7sc7p5t_*.v")))
    kit_files.append(os.path.join(options.kit, "empty.v"))
    models = {}
    for path in kit_files:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                models[match.group(1)] = match.group(2)
    print(f"models: {len(models)} RVT cells in {len(kit_files)} files of {options.kit}", flush=True)

    # Collect the cells of other flavors that the netlists use
    wanted = {}
    for path in options.netlists:
        with open(path) as handle:
            for base, flavor in CELL.findall(handle.read()):
                if flavor != "R":
                    wanted.setdefault(flavor, set()).add(base)

    # Write each flavor's cells as renamed copies of the RVT models, which share their function
    missing = []
    files = list(kit_files)
    for flavor, bases in sorted(wanted.items()):
        path = os.path.join(options.out, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/10ps\n")
            for base in sorted(bases):
                if base not in models:
                    missing.append(f"{base}_ASAP7_75t_{flavor}")
                    continue
                handle.write(f"module {base}_ASAP7_75t_{flavor}{models[base]}endmodule\n\n")
        files.append(os.path.abspath(path))
        print(f"models: {len(bases)} {flavor} cells copied from their RVT models into {path}", flush=True)

    if missing:
        print(f"FAIL models: no model for {' '.join(missing)}")
        return 1
    with open(os.path.join(options.out, "cells.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
