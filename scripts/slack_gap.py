"""Setup slack of the same endpoints under several parasitics, against the last one given.

Run with: python3 scripts/slack_gap.py LABEL=REPORT ... REFERENCE_LABEL=REPORT
Each report is the endpoint list that scripts/endpoint_slacks.tcl writes.
"""

import statistics
import sys


def load(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
            slacks.setdefault(words[0], float(words[-2]))
    if not slacks:
        raise SystemExit("SLACK GAP: no endpoint read from %s" % path)
    return slacks


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if len(runs) < 2 or any(len(run) != 2 for run in runs):
        raise SystemExit(__doc__)
    data = [(label, load(path)) for label, path in runs]
    reference_label, reference = data[-1]
    worst = sorted(reference, key=reference.get)[:100]

    print("%-60s %s" % ("endpoint", " ".join("%9s" % label for label, _ in data)))
    for endpoint in worst[:15]:
        cells = ["%9s" % ("%.3f" % slacks[endpoint] if endpoint in slacks else "-") for _, slacks in data]
        print("%-60s %s" % (endpoint[:60], " ".join(cells)))
    for label, slacks in data[:-1]:
        common = [endpoint for endpoint in worst if endpoint in slacks]
        gaps = [reference[endpoint] - slacks[endpoint] for endpoint in common]
        if not gaps:
            raise SystemExit("SLACK GAP: %s shares no endpoint with %s" % (label, reference_label))
        print("%s less %s on %d of the 100 worst endpoints: mean %.3f ns, least %.3f ns, most %.3f ns"
              % (reference_label, label, len(common), statistics.mean(gaps), min(gaps), max(gaps)))


main()
