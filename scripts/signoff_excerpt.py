"""Short excerpt of a sign-off run's report, for runs/excerpts/.

Writes the run's verdict, its inputs' commit as given, and for each check
its status and items, one line each. The excerpt says which report it was
made from; nothing is judged here. Paths are written relative to the
project or as build/..., and a path under neither fails the excerpt.
"""

import argparse
import json
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# An absolute path starts at a slash that follows no word, dot or path character
ABSOLUTE_PATH = re.compile(r"(?<![\w.~/-])/[\w.+-]+(?:/[\w.+-]*)*")


class ForeignPath(Exception):
    pass


def relative_to(path, root):
    if path == root or path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    return None


def make_relative(path, roots):
    path = os.path.normpath(path)
    # Longest root first, since the build folder may lie inside the project
    for root, prefix in sorted(roots, key=lambda entry: -len(entry[0])):
        rest = relative_to(path, root)
        if rest is not None:
            return os.path.normpath(os.path.join(prefix, rest))
    raise ForeignPath(path)


def relative_text(text, roots):
    return ABSOLUTE_PATH.sub(lambda match: make_relative(match.group(0), roots), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the run's name in runs/")
    parser.add_argument("--commit", required=True, help="commit of the layouts that the run read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--project", default=PROJECT, help="project checkout that the run read")
    parser.add_argument("--build", help="build folder of that run, written as build/ (default: the project's build)")
    arguments = parser.parse_args()

    # Roots for relative paths
    project = os.path.abspath(arguments.project)
    build = arguments.build or os.path.join(project, "build")
    roots = {(project, "."), (os.path.abspath(build), "build"), (os.path.realpath(build), "build")}

    try:
        report = json.load(open(arguments.report))
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: {arguments.report}: {error}", file=sys.stderr)
        return 1

    try:
        source = make_relative(os.path.abspath(arguments.report), roots)
        lines = [
            f"Excerpt of sign-off run {arguments.run} ({report.get('name')}, signoff {report.get('version')}),",
            f"layouts of commit {arguments.commit}; written by scripts/signoff_excerpt.py from {source}.",
            "",
            f"verdict: {report.get('verdict')}",
            "",
        ]
        for name, check in checks.items():
            lines.append(f"{check.get('status', '?').upper():5} {name}")
            for item in check.get("items", []):
                item_name = relative_text(str(item.get("name")), roots)
                text = relative_text(str(item.get("text", "")), roots)
                lines.append(f"      {item.get('status', '?'):4} {item_name}: {text}")
    except ForeignPath as error:
        print(f"signoff_excerpt: {arguments.report}: {error} lies outside the project ({project}) "
              f"and the build folder ({build}); no excerpt written", file=sys.stderr)
        return 1

    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {len(checks)} checks written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
