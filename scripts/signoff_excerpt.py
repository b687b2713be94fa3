"""Short excerpt of a sign-off run's report, for runs/excerpts/.

Writes the run's verdict, its inputs' commit as given, and for each check
its status and items, one line each. The excerpt says which report it was
made from; nothing is judged here.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the run's name in runs/")
    parser.add_argument("--commit", required=True, help="commit of the layouts that the run read")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        report = json.load(open(arguments.report))
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: {arguments.report}: {error}", file=sys.stderr)
        return 1
    lines = [
        f"Excerpt of sign-off run {arguments.run} ({report.get('name')}, signoff {report.get('version')}),",
        f"layouts of commit {arguments.commit}; written by scripts/signoff_excerpt.py from its report.json.",
        "",
        f"verdict: {report.get('verdict')}",
        "",
    ]
    for name, check in checks.items():
        lines.append(f"{check.get('status', '?').upper():5} {name}")
        for item in check.get("items", []):
            lines.append(f"      {item.get('status', '?'):4} {item.get('name')}: {item.get('text', '')}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {len(checks)} checks written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
