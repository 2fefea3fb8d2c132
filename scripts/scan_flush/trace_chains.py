# Scan chain trace
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}


def net_name(text):
    return text.strip()


# Read every instance and assignment of the netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.replace("endmodule", "")
        assign = ASSIGN.match(statement)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3) + " ")}
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, assigns


# Classify a cell as a scan flop, a buffer or an inverter on the shift path
def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if re.match(r"^(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"^(INV|CKINV)", cell):
        return "inverter"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    print(f"trace: reading {options.netlist}", flush=True)
    instances, assigns = read_netlist(options.netlist)

    # Index the loads of every net
    loads = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "flop":
            loads.setdefault(pins.get("SI"), []).append((name, "flop"))
        elif kind in ("buffer", "inverter"):
            loads.setdefault(pins.get("A"), []).append((name, kind))
    for target, source in assigns:
        loads.setdefault(source, []).append((target, "assign"))
    flops = [name for name, (cell, _) in instances.items() if cell_kind(cell) == "flop"]
    print(f"trace: {len(instances)} instances, {len(flops)} scan flops", flush=True)

    # Return the scan flops and the scan output reached from a net through buffers and inverters
    def next_stops(net, inverted, seen):
        stops = []
        if net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for name, kind in loads.get(net, []):
            if kind == "flop":
                stops.append(("flop", name, inverted))
            elif kind == "assign":
                if name not in seen:
                    seen.add(name)
                    stops += next_stops(name, inverted, seen)
            else:
                output = instances[name][1].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    stops += next_stops(output, inverted ^ (kind == "inverter"), seen)
        return stops

    # Walk each chain from its input port
    failures = 0
    visited = set()
    plusargs = []
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        inverted = False
        length = 0
        result = None
        while result is None:
            stops = next_stops(net, inverted, {net})
            if len(stops) != 1:
                where = "no scan flop or output" if not stops else f"{len(stops)} stops {[stop[1] for stop in stops[:4]]}"
                result = f"broken after {length} flops, net {net} reaches {where}"
                break
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    result = f"ends on {name}"
                break
            if name in visited:
                result = f"reaches {name} a second time"
                break
            visited.add(name)
            length += 1
            inverted = not inverted
            net = instances[name][1].get("QN", "")
        if result:
            print(f"FAIL chain {chain}: {result}")
            failures += 1
            plusargs += [f"+length{chain}=0", f"+invert{chain}=0"]
            continue
        polarity = "inverted" if inverted else "true"
        print(f"PASS chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {length} flops, {polarity}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]

    # Count flops left out of every chain
    outside = [name for name in flops if name not in visited]
    if outside:
        print(f"FAIL chains: {len(outside)} scan flops on no chain, such as {outside[:3]}")
        failures += 1
    else:
        print(f"PASS chains: all {len(flops)} scan flops on a chain")

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
