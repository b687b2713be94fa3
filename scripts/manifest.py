"""Write the MANIFEST of each hand-off folder, with the commit it was built from."""

import argparse
import hashlib
import os
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder that holds one folder per revision")
    parser.add_argument("--list", required=True,
                        help="expected files, one line per revision: the folder's name, then its files")
    return parser.parse_args()


def read_list(path):
    """{revision: [file]} in the order of the list."""
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError("%s:%d: a revision with no files" % (path, number))
            if words[0] in expected:
                raise ValueError("%s:%d: %s is listed twice" % (path, number, words[0]))
            expected[words[0]] = words[1:]
    if not expected:
        raise ValueError("%s lists no revision" % path)
    return expected


# SOURCE COMMIT
# An untracked file counts, since make picks up every source in a folder.
def source_commit():
    """The commit of the checkout, and the number of files that differ from it or are not in it."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return commit, len(changes.splitlines())


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = parse_arguments()
    expected = read_list(arguments.list)

    # Every folder is checked before any manifest is written, so that a
    # failed hand-off leaves no manifest behind.
    missing = []
    for revision, names in expected.items():
        folder = os.path.join(arguments.handoff, revision)
        if not os.path.isdir(folder):
            missing.append(folder + "/")
            continue
        for name in names:
            if not os.path.isfile(os.path.join(folder, name)):
                missing.append(os.path.join(folder, name))
    if missing:
        for path in missing:
            print("MANIFEST missing %s" % path)
        return 1

    commit, dirty = source_commit()
    for revision in expected:
        folder = os.path.join(arguments.handoff, revision)
        names = sorted(name for name in os.listdir(folder)
                       if name != "MANIFEST" and os.path.isfile(os.path.join(folder, name)))
        lines = ["revision %s" % revision,
                 "commit %s" % commit,
                 "dirty %s" % ("yes, %d files differ from the commit or are not in it" % dirty if dirty else "no"),
                 "",
                 "%-64s  %12s  %s" % ("sha256", "bytes", "file")]
        for name in names:
            path = os.path.join(folder, name)
            lines.append("%s  %12d  %s" % (file_digest(path), os.path.getsize(path), name))
        with open(os.path.join(folder, "MANIFEST"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("MANIFEST %s: %d files, commit %s%s" % (folder, len(names), commit[:12], " (dirty)" if dirty else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
