"""Supply pins and area for a Liberty model from write_timing_model"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    text = open(args.model).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(args.lef).read(), re.M)
    if not size:
        sys.exit(f"handoff_liberty: no SIZE in {args.lef}")
    area = float(size.group(1)) * float(size.group(2))

    # OpenSTA writes the supply ports as signal inputs, which a reader would expect a net on.
    for name, kind in ((args.power, "primary_power"), (args.ground, "primary_ground")):
        pattern = re.compile(r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}\n' % name)
        found = pattern.search(text)
        if not found:
            sys.exit(f"handoff_liberty: no plain pin {name} in {args.model}")
        indent = found.group(1)
        group = (f'{indent}pg_pin("{name}") {{\n'
                 f'{indent}  voltage_name : {name};\n'
                 f'{indent}  pg_type : {kind};\n'
                 f'{indent}}}\n')
        text = text[:found.start()] + group + text[found.end():]

    # OpenSTA gives the cell the sum of its instances' areas, without the semicolon. The block takes its outline.
    cell = re.search(r'\n( *)cell \("?[\w]+"?\) \{\n', text)
    if not cell:
        sys.exit(f"handoff_liberty: no cell group in {args.model}")
    indent = cell.group(1) + "  "
    written = re.compile(r"%sarea : [0-9.]+ *;?\n" % indent)
    line = f"{indent}area : {area:.3f};\n"
    if written.match(text, cell.end()):
        text = text[:cell.end()] + written.sub(line, text[cell.end():], count=1)
    else:
        text = text[:cell.end()] + line + text[cell.end():]

    library = re.search(r'\n  nom_voltage *: [0-9.]+;\n', text)
    if not library:
        sys.exit(f"handoff_liberty: no nom_voltage in {args.model}")
    voltages = (f"  voltage_map ({args.power}, {args.voltage:g});\n"
                f"  voltage_map ({args.ground}, 0);\n")
    text = text[:library.end()] + voltages + text[library.end():]

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
