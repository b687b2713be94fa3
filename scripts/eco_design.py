#!/usr/bin/env python3
"""Write the ECO revision's design files from the base ones."""
import argparse
import json
import pathlib


def move(path, source):
    if path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="base design file")
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--runs", required=True, help="extra bench runs, one line of plusargs each")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    design["files"] = [move(path, arguments.source) for path in design["files"]]
    design["bench"]["files"] = [move(path, arguments.source) for path in design["bench"]["files"]]
    design["model"] = move(design["model"], arguments.source)

    runs = [line.strip() for line in pathlib.Path(arguments.runs).read_text().splitlines()]
    runs = [line for line in runs if line and not line.startswith("#")]
    for run in runs:
        if run in design["bench"]["plusargs"]:
            raise SystemExit(f"eco_design: run '{run}' is already in {arguments.design}")
    design["bench"]["plusargs"] += runs

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
