"""Count the markers of a run of the kit's DRC runner; any marker, or no report, fails."""

import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def main(run_dir, log):
    reports = sorted(pathlib.Path(run_dir).glob("*.lyrdb"))
    text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).is_file() else ""
    if not reports:
        print(f"FAIL drc-deep: no report in {run_dir}")
        return 1
    if re.search(r"^(ERROR|Traceback)|exited with", text, re.MULTILINE):
        print(f"FAIL drc-deep: the runner reported an error (see {log})")
        return 1
    markers = collections.Counter()
    for report in reports:
        for item in ElementTree.parse(report).getroot().iter("item"):
            markers[(item.findtext("category") or "?").strip("'")] += 1
    total = sum(markers.values())
    listed = ", ".join(f"{rule} {count}" for rule, count in markers.most_common(10))
    print(f"{'PASS' if total == 0 else 'FAIL'} drc-deep: {total} markers in {len(reports)} reports" + (f" ({listed})" if total else ""))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
