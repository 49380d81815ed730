#!/usr/bin/env python3
# Short excerpt of a make signoff log for runs/

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\S+\s")
ITEM = re.compile(r"^\s+(fail|error|open|pending)\b")
DEF_LINE = re.compile(r"^wrote (\S+/final\.def) sha256=([0-9a-f]{64})")
CHECK_LINE = re.compile(r"^(PASS|FAIL) \w+: ")
OWN_SUMMARY = re.compile(r"^(equiv: (PASS|FAIL)|checks: \d+ passed)")
MACHINE_PATH = re.compile(r"(?<![\w.])/(work|var|home|tmp|root|mnt|srv)/")
OUTSIDE_PATH = re.compile(r"(?<![\w.])\.\./[\w./-]+")
WIDTH = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the log of make signoff")
    parser.add_argument("--title", required=True, help="what was run, on which commit, and how long it took")
    parser.add_argument("--root", default=".", help="the checkout that the log comes from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Map the checkout and its build folder to paths inside the repository
    root = os.path.abspath(args.root)
    prefixes = [(root + "/", "")]
    build = os.path.join(root, "build")
    if os.path.islink(build):
        prefixes.insert(0, (os.path.realpath(build) + "/", "build/"))

    def relative(text):
        for prefix, replacement in prefixes:
            text = text.replace(prefix, replacement)
        text = re.sub(re.escape(root) + r"(?![\w/.-])", "the checkout", text)
        return OUTSIDE_PATH.sub("(a path outside the checkout)", text)

    # Keep the verdicts, the first lines of what failed, and the project checks
    try:
        with open(args.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit(f"run_excerpt: {error}")
    kept = []
    in_table = False
    show_items = False
    for line in lines:
        if match := DEF_LINE.match(line):
            kept.append(f"final DEF {relative(match.group(1))} sha256={match.group(2)}")
        elif line.startswith("signoff ") and "logs in" in line:
            in_table = True
        elif in_table and VERDICT.match(line):
            kept.append(line)
            show_items = not line.startswith(("PASS", "N/A"))
        elif in_table and show_items and ITEM.match(line):
            kept.append(line[:WIDTH] + (" ..." if len(line) > WIDTH else ""))
        elif line.startswith(("figures: ", "SIGNOFF ")):
            kept.append(line)
            in_table = in_table and not line.startswith("SIGNOFF ")
        elif CHECK_LINE.match(line) or OWN_SUMMARY.match(line):
            kept.append(line)
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit(f"run_excerpt: no sign-off verdict in {args.log}")

    # Refuse an excerpt that still names a folder of this machine
    text = [relative(line) for line in kept]
    for line in text:
        if MACHINE_PATH.search(line):
            sys.exit(f"run_excerpt: a machine path is left in: {line[:120]}")
    with open(args.out, "w") as out:
        out.write(f"# Excerpt of {args.title}, made by scripts/run_excerpt.py\n")
        out.write("\n".join(text) + "\n")
    print(f"run_excerpt: {len(text)} lines of {len(lines)} to {args.out}")


if __name__ == "__main__":
    main()
