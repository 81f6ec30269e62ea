"""Count the markers of a run of the kit's DRC runner; any marker, or no report, fails.

Markers inside the kit's own cells (its SRAMs and standard cells) are listed
apart and do not count, since sign-off takes those layouts as the kit's.
"""

import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

KIT_CELLS = re.compile(r"(RM_IHPSG13_|sg13g2_)")


def main(run_dir, log):
    reports = sorted(pathlib.Path(run_dir).glob("*.lyrdb"))
    text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).is_file() else ""
    if not reports:
        print(f"FAIL drc-deep: no report in {run_dir}")
        return 1
    if re.search(r"^(ERROR|Traceback)|exited with", text, re.MULTILINE):
        print(f"FAIL drc-deep: the runner reported an error (see {log})")
        return 1
    markers, kit, places = collections.Counter(), collections.Counter(), []
    for report in reports:
        for item in ElementTree.parse(report).getroot().iter("item"):
            rule = (item.findtext("category") or "?").strip("'")
            cell = (item.findtext("cell") or "").strip("'")
            (kit if KIT_CELLS.match(cell) else markers)[rule] += 1
            if not KIT_CELLS.match(cell) and len(places) < 5:
                places.append(f"{rule} in {cell}: {item.findtext('values/value') or ''}")
    if kit:
        print(f"note: {sum(kit.values())} markers inside the kit's cells, not counted: " + ", ".join(f"{rule} {count}" for rule, count in kit.most_common(10)))
    total = sum(markers.values())
    listed = ", ".join(f"{rule} {count}" for rule, count in markers.most_common(10))
    print(f"{'PASS' if total == 0 else 'FAIL'} drc-deep: {total} markers in {len(reports)} reports" + (f" ({listed})" if total else ""))
    for place in places:
        print(f"  {place}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
