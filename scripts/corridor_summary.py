import argparse
import collections
import glob
import os
import re
import sys

PARTITION = "ttd_channel"
TOP = "iguazu_ttd"
CHECKS = (("slow", "setup"), ("fast", "hold"))
CLASS_ORDER = ("through_bus", "segment_data", "sample_outputs", "other_over_corridor", "under_corridor", "clock")
# Plain extraction against sign-off's, on the level's total wire capacitance
REPRODUCTION_LIMIT = 0.001


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the check's folder: context/, parasitics/, timing/")
    parser.add_argument("signoff", help="sign-off's output folder")
    parser.add_argument("--instances", nargs="+", required=True)
    return parser.parse_args()


def need(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL missing input {path}")
    return path


def plain_name(name):
    """The SPEF writer escapes a dot in a name, the database does not."""
    return name.replace("\\", "")


def capacitances(path):
    """Total capacitance of every net in fF, at the file's own unit."""
    names = {}
    totals = {}
    scale = None
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                totals[plain_name(names.get(name, name))] = float(total) * scale
            elif not totals and re.match(r"^\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
    if scale is None or not totals:
        raise SystemExit(f"FAIL {path} holds no nets")
    return totals


def classes(path):
    members = collections.defaultdict(list)
    over = collections.Counter()
    with open(need(path)) as stream:
        for line in stream:
            label, name, where = line.split(" ")
            members[label].append(plain_name(name))
            over[label] += where.strip() != "-"
    return members, over


def timing(path):
    level = {}
    by_class = {}
    with open(need(path)) as stream:
        text = stream.read()
    for match in re.finditer(r"^LEVEL \S+ (\S+) (\S+) WNS (\S+)", text, re.M):
        level[match.group(1), match.group(2)] = float(match.group(3))
    for match in re.finditer(r"^CLASS (\S+) (\S+) (\S+) nets \d+ slack (\S+)", text, re.M):
        value = match.group(4)
        by_class[match.group(1), match.group(2), match.group(3)] = None if value in ("none", "clock") else float(value)
    if not level:
        raise SystemExit(f"FAIL {path} has no slack, see its end:\n" + "\n".join(text.splitlines()[-5:]))
    return level, by_class


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    options = arguments()
    folder = options.folder
    failures = []
    lines = []

    # PLAIN EXTRACTION AGAINST SIGN-OFF'S
    # Compared corner by corner, so that the corner's unit is checked too.
    plain = {}
    for level in (PARTITION, TOP):
        plain[level] = capacitances(os.path.join(folder, "parasitics", f"{level}_plain.spef"))
        compared = 0
        for signoff_file in sorted(glob.glob(os.path.join(options.signoff, level, "parasitics", "*.spef"))):
            corner = os.path.basename(signoff_file)[:-len(".spef")]
            own_file = os.path.join(folder, "parasitics", f"{level}_plain_{corner}.spef")
            if not os.path.isfile(own_file):
                continue
            own = capacitances(own_file)
            signoff = capacitances(signoff_file)
            unmatched = set(signoff) ^ set(own)
            own_total = sum(own.values())
            signoff_total = sum(signoff.values())
            worst = max(abs(own.get(name, 0.0) - cap) for name, cap in signoff.items())
            lines.append(f"PLAIN {level} {corner}: {len(own)} nets, {own_total / 1e3:.3f} pF; sign-off's "
                         f"{len(signoff)} nets, {signoff_total / 1e3:.3f} pF; largest difference of a net {worst:.4f} fF")
            if unmatched or abs(own_total - signoff_total) > REPRODUCTION_LIMIT * signoff_total:
                failures.append(f"FAIL the plain extraction of {level} at {corner} does not reproduce sign-off's "
                                f"({len(unmatched)} nets unmatched, {own_total:.1f} against {signoff_total:.1f} fF)")
            compared += 1
        if not compared:
            raise SystemExit(f"FAIL no corner of sign-off's parasitics of {level} to compare with")

    # CASES
    # Each partition instance has its own context; the top is timed flat with
    # every instance under its own.
    cases = [(PARTITION, instance) for instance in options.instances] + [(TOP, "context")]
    header = (f"{'level':<12} {'context':<11} {'class':<20} {'nets':>5} {'corr.':>5} {'cap fF':>10} "
              f"{'change fF':>10} {'%':>6} {'worst net fF':>12}  {'setup slow':>16}  {'hold fast':>16}  worst net")
    table = [header, "-" * len(header)]
    for level, variant in cases:
        members, over = classes(os.path.join(folder, "context", f"{level}.nets"))
        context = capacitances(os.path.join(folder, "parasitics", f"{level}_{variant}.spef"))
        before = {corner: timing(os.path.join(folder, "timing", f"{level}_plain_{corner}.log")) for corner, _ in CHECKS}
        after = {corner: timing(os.path.join(folder, "timing", f"{level}_{variant}_{corner}.log")) for corner, _ in CHECKS}
        labels = [label for label in CLASS_ORDER if label in members] + ["all"]
        members["all"] = list(plain[level])
        for label in labels:
            names = members[label]
            changes = [(context[name] - plain[level][name], name) for name in names]
            total = sum(plain[level][name] for name in names)
            change = sum(value for value, _ in changes)
            worst_change, worst_net = max(changes)
            columns = []
            for corner, check in CHECKS:
                if label == "all":
                    was, now = before[corner][0].get((corner, check)), after[corner][0].get((corner, check))
                else:
                    was, now = before[corner][1].get((label, corner, check)), after[corner][1].get((label, corner, check))
                columns.append(f"{slack_text(was):>7} {slack_text(now):>8}")
                if label != "all" and was is not None and now is not None and was >= 0 > now:
                    failures.append(f"FAIL coupling breaks {check} at {corner}: {level} {variant} {label} "
                                    f"{was:+.3f} ns plain, {now:+.3f} ns with the context")
            corridor = over[label] if label != "all" else ""
            table.append(f"{level:<12} {variant:<11} {label:<20} {len(names):>5} {corridor:>5} {total:>10.1f} "
                         f"{change:>+10.2f} {100 * change / total:>+6.2f} {worst_change:>+12.3f}  {columns[0]}  {columns[1]}  "
                         f"{worst_net}")
        for corner, check in CHECKS:
            was = before[corner][0][corner, check]
            now = after[corner][0][corner, check]
            verdict = "PASS" if now >= 0 else "FAIL"
            message = (f"{verdict} {level} {variant} {check} at {corner} with the context: WNS {now:+.3f} ns, "
                       f"plain {was:+.3f} ns, coupling {now - was:+.3f} ns")
            (lines if verdict == "PASS" else failures).append(message)
    print("\n".join(lines))
    print()
    print("Wire capacitance of the nominal extraction (sign-off's slow corner scales it by its unit); "
          "slack in ns, plain and with the context, worst at any pin of the class")
    print("\n".join(table))
    print()
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print("PASS both levels meet setup at slow and hold at fast with the corridor's coupling")


if __name__ == "__main__":
    main()
