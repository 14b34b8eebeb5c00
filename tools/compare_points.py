#!/usr/bin/env python3
"""Points of the checker's comparison that differ or stay open"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the checker's report.json")
    parser.add_argument("status", help="file holding the checker's exit status")
    arguments = parser.parse_args()

    with open(arguments.status) as handle:
        status = int(handle.read().split()[0])
    with open(arguments.report) as handle:
        report = json.load(handle)

    # Exit 0 is a full proof, so nothing changed; exit 2 with the reason points-left lists what did
    if status == 0:
        print("compare: the netlists are equal", file=sys.stderr)
        return
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if status != 2 or not reasons:
        why = report.get("why") or "no report"
        sys.exit("compare: the checker ended with %d: %s" % (status, why))
    for reason in reasons:
        if len(reason["objects"]) != reason.get("objects_count", len(reason["objects"])):
            sys.exit("compare: the report lists %d of %d points" % (len(reason["objects"]), reason["objects_count"]))
        for entry in reason["objects"]:
            verdict, point = entry.split(" ", 1)
            print("%s %s" % (verdict, point))
    print("compare: %s" % reasons[0]["detail"], file=sys.stderr)


if __name__ == "__main__":
    main()
