#!/usr/bin/env python3
"""Puts the project's header on a written Liberty or SDC view, in place of the writer's."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty (.lib) or SDC (.sdc) file as written")
    parser.add_argument("--header", required=True, help="text of the first comment line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().splitlines()

    # The writer's own comment lines at the top name the writer and the library
    # files that were read, which change with the installation.
    liberty = args.view.endswith(".lib")
    start = 0
    while start < len(lines) and re.match(r"\s*(/\*.*\*/|# (generated-by|libraries):.*)$", lines[start]):
        start += 1
    if start == 0:
        sys.exit(f"view_header.py: {args.view} has no writer's header")
    header = f"/* {args.header} */" if liberty else f"# {args.header}"
    body = lines[start:]
    if liberty and not body[0].startswith("library ("):
        sys.exit(f"view_header.py: {args.view} does not start a library after its header")

    text = "\n".join([header] + body) + "\n"
    for line_number, line in enumerate(body, start + 1):
        if re.search(r"(^|[\s\"{])/(opt|work|var|tmp|home)/", line) or "generated-by" in line:
            sys.exit(f"view_header.py: {args.view}:{line_number} holds a path or writer's stamp")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
