#!/usr/bin/env python3
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def fail(message):
    print(f"check-scan: FAIL ({message})")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: chains.py NETLIST")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error.strerror}")

    # DRIVERS
    driver = {}
    scan_flops = 0
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "SCD" in pins:
            scan_flops += 1
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (cell, name.strip(), pin, pins)
    alias = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}

    # CHAINS
    plusargs = [f"+chains={CHAINS}"]
    stitched = 0
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        length = 0
        invert = 0
        for _ in range(len(driver) + len(alias) + 1):
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in["):
                fail(f"chain {chain} starts at {net}")
            if net in alias:
                net = alias[net]
                continue
            if net not in driver:
                fail(f"chain {chain} stops at {net}, which nothing drives")
            cell, name, pin, pins = driver[net]
            kind = re.sub(r"^sky130_fd_sc_\w\w__|_\d+$", "", cell)
            if "SCD" in pins and pin in ("Q", "Q_N"):
                length += 1
                invert ^= pin == "Q_N"
                net = pins["SCD"]
            elif re.fullmatch(r"(clk)?(buf|bufbuf|inv|invlp|bufinv|dlybuf\w+)|dlygate\w+|dlymetal\w+", kind) and "A" in pins:
                invert ^= kind.endswith(("inv", "invlp"))
                net = pins["A"]
            else:
                fail(f"chain {chain} passes through {name} ({cell})")
        else:
            fail(f"chain {chain} loops")
        stitched += length
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    plusargs.append(f"+stitched={stitched}")
    plusargs.append(f"+flops={scan_flops}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
