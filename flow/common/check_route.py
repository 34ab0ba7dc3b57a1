#!/usr/bin/env python3
# =============================================================================
# check_route.py : routed figures against the pending list
# =============================================================================
"""Fail on a router violation, an unrouted net or negative slack of a routed
level unless signoff/pending lists it under the level's own key. A figure
in a later summary replaces the same figure in an earlier one."""
import argparse
import sys

# figure -> (pending key suffix, what counts as a miss)
RULES = {
    "drc_violations":     ("route_drc",      lambda value: value > 0),
    "unrouted_nets":      ("unrouted_nets",  lambda value: value > 0),
    "setup_wns_ps_slow":  ("routed_wns",     lambda value: value < 0),
    "setup_wns_ps_fast":  ("routed_wns",     lambda value: value < 0),
    "hold_wns_ps_slow":   ("routed_hold",    lambda value: value < 0),
    "hold_wns_ps_fast":   ("routed_hold",    lambda value: value < 0),
}


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    for path in args.summaries:
        with open(path) as summary:
            for number, line in enumerate(summary, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    sys.exit(f"route check: {path}:{number}: cannot read '{line.strip()}'")
                figures[words[0]] = float(words[1])

    missing = sorted(set(RULES) - set(figures))
    if missing:
        sys.exit(f"route check: {' '.join(args.summaries)} lacks {', '.join(missing)}")

    listed = pending_keys(args.pending)
    failed = False
    for name, (suffix, is_miss) in RULES.items():
        value = figures[name]
        key = f"{args.level}_{suffix}"
        if not is_miss(value):
            print(f"pass    {name:20s} {value:g}")
        elif key in listed:
            print(f"listed  {name:20s} {value:g}   (pending: {key})")
        else:
            print(f"FAIL    {name:20s} {value:g}   (not in {args.pending} as {key})")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
