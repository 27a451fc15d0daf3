#!/usr/bin/env python3
"""Judge a check's report against the misses listed for it.

usage: listed_misses.py REPORT LIST VERDICT_PASSED VERDICT_FAILED

The check's report must end in one of its two verdict lines; a report
without one (a crash, a time-out, a cut-off log) fails. With the passed
verdict the list must be empty. With the failed verdict the report's FAIL
lines must be exactly the listed lines: an unlisted failure fails, and so
does a listed line that the report no longer shows, so that the list is
brought up to date when a miss is fixed or its figure changes.
"""
import sys


def main():
    report_path, list_path, passed, failed = sys.argv[1:5]
    with open(report_path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    with open(list_path) as stream:
        listed = [line.rstrip("\n") for line in stream
                  if line.strip() and not line.startswith("#")]
    verdicts = [line for line in lines if line.startswith(passed) or line.startswith(failed)]
    if not verdicts:
        print(f"LISTED MISSES: {report_path} has no verdict line ({passed} or {failed})")
        return 1
    fails = [line for line in lines if line.startswith("FAIL ")]
    verdict = verdicts[-1]
    ok = True
    if verdict.startswith(passed):
        if listed:
            print(f"LISTED MISSES: the check passed but {len(listed)} misses are still listed in {list_path}")
            ok = False
    else:
        if not fails:
            print(f"LISTED MISSES: {verdict} without any FAIL line")
            ok = False
        for line in fails:
            if line not in listed:
                print(f"unlisted: {line}")
                ok = False
        for line in listed:
            if line not in fails:
                print(f"listed but not reported: {line}")
                ok = False
    for line in fails:
        if line in listed:
            print(f"listed miss: {line}")
    print(("LISTED MISSES MATCH: " if ok else "LISTED MISSES DIFFER: ") + verdict)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
