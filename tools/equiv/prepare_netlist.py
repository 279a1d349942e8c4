#!/usr/bin/env python3
"""Copy a netlist for the equivalence check, with ports taken off one module."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("--registers", help="lines 'INSTANCE REGISTER': the instance takes the name that the reference "
                        "netlist gives REGISTER, for an ECO whose spare flops hold registers of the new RTL")
    parser.add_argument("--reference", help="the synthesized netlist that names the registers")
    parser.add_argument("--break-gate", action="store_true",
                        help="turn the first NAND2 into a NOR2, for a copy that must fail")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"prepare_netlist: no module {args.top} in {args.netlist}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    # Port list and declarations
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"prepare_netlist: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    header = ",\n    ".join(kept)

    for port in args.ports:
        declaration = re.compile(r"^([ \t]*)(input|output|inout)([ \t]+(\[[^\]]*\][ \t]*)?)%s[ \t]*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)
        if count != 1:
            sys.exit(f"prepare_netlist: {count} declarations of {port}")

    # Tap and other physical cells have no pins, so nothing of the logic is lost with them
    body, physical = re.subn(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;\n", "", body, flags=re.M)

    # Spare flops that an ECO took, under their registers' names
    if args.registers:
        reference = open(args.reference).read()
        for line in open(args.registers):
            if not line.strip() or line.startswith("#"):
                continue
            instance, register = line.split()
            names = sorted(set(re.findall(r"\\(%s\$\S*) " % re.escape(register), reference)))
            if len(names) != 1:
                sys.exit(f"prepare_netlist: {len(names)} registers named {register} in {args.reference}")
            declaration = re.compile(r"^([ \t]*\S+[ \t]+)%s([ \t]*\()" % re.escape(instance), re.M)
            body, count = declaration.subn(lambda match: f"{match.group(1)}\\{names[0]} {match.group(2)}", body)
            if count != 1:
                sys.exit(f"prepare_netlist: {count} instances {instance}")
            print(f"prepare_netlist: {instance} is register {names[0]}")

    # Broken copy
    if args.break_gate:
        gate = re.compile(r"^([ \t]*)NAND2x1_ASAP7_75t_(L|R|SL)([ \t]+)(\S+)", re.M)
        match = gate.search(body)
        if not match:
            sys.exit("prepare_netlist: no NAND2 to break")
        body = body[:match.start()] + gate.sub(r"\1NOR2x1_ASAP7_75t_\2\3\4", body[match.start():], count=1)
        print(f"prepare_netlist: {match.group(4)} is now a NOR2")

    with open(args.output, "w") as sink:
        sink.write(text[:start.end()] + header + body + text[end:])
    print(f"prepare_netlist: {args.top}: {len(args.ports)} ports taken off, {physical} cells without pins dropped")


if __name__ == "__main__":
    main()
