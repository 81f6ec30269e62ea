import os
import sys

# Sign-off extracts once and writes each corner's file with its own header
# (the capacitance unit scaled for the corner, | as the divider so that
# flat names keep their slashes). The same headers go on this extraction.


def header(path):
    lines = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            if line.startswith("*"):
                lines[line.split()[0]] = line
    return lines


def scaled_nets(nets_file, raw):
    """Maps the SPEF indexes of the nets that a class file lists."""
    if not os.path.isfile(nets_file):
        sys.exit(f"Error: missing input {nets_file}")
    with open(nets_file) as stream:
        names = {line.split()[1].replace("\\", "") for line in stream
                 if len(line.split()) >= 2 and line.split()[0] != "clock"}
    indexes = set()
    with open(raw) as stream:
        in_map = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if in_map and len(fields) == 2 and fields[1].replace("\\", "") in names:
                indexes.add(fields[0])
    if not indexes:
        sys.exit(f"Error: no net of {nets_file} found in {raw}")
    return indexes


def scale_line(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    arguments = sys.argv[1:]
    scale = None
    if "--scale" in arguments:
        at = arguments.index("--scale")
        scale = (arguments[at + 1], float(arguments[at + 2]))
        del arguments[at:at + 3]
    raw, signoff_folder, pattern = arguments[:3]
    corners = arguments[3:]
    if not corners:
        sys.exit("Error: no corner named")
    if not os.path.isfile(raw):
        sys.exit(f"Error: missing input {raw}")
    # A fault of the check's twin: the listed nets carry FACTOR times their capacitance
    indexes = scaled_nets(scale[0], raw) if scale else set()
    for corner in corners:
        corner_file = os.path.join(signoff_folder, f"{corner}.spef")
        if not os.path.isfile(corner_file):
            sys.exit(f"Error: missing input {corner_file}")
        replace = header(corner_file)
        replace.pop("*DATE", None)
        in_header = True
        scaling = False
        section = None
        with open(raw) as source, open(pattern.replace("%", corner), "w") as target:
            for line in source:
                if in_header and (line.startswith("*NAME_MAP") or line.startswith("*D_NET")):
                    in_header = False
                if in_header and line.startswith("*") and line.split()[0] in replace:
                    line = replace[line.split()[0]]
                if line.startswith("*D_NET"):
                    scaling = line.split()[1] in indexes
                    section = None
                    if scaling:
                        line = scale_line(line, scale[1])
                elif line.startswith("*"):
                    section = line.split()[0]
                elif scaling and section == "*CAP" and line.strip():
                    line = scale_line(line, scale[1])
                target.write(line)
        scaled = f", {len(indexes)} nets scaled by {scale[1]:g}" if scale else ""
        print(f"SPEF {pattern.replace('%', corner)}: {replace['*C_UNIT'].strip()}{scaled}")


if __name__ == "__main__":
    main()
