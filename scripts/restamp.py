"""Gives each tracked file the date it had when its content was last seen.

make decides by dates, while a fresh checkout dates every file anew. Before
make reads its rules, this script sets the date of every file whose content
is unchanged since the last build back to the date recorded then, so that a
stage reruns only when the content of one of its inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", "content_dates.json")


def main():
    if not os.path.isdir("build"):
        return 0
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=False)
    if listed.returncode != 0:
        print("restamp: not a git checkout, dates left as they are", file=sys.stderr)
        return 0
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}
    updated = {}
    for name in listed.stdout.decode().split("\0"):
        if not name or not os.path.isfile(name) or os.path.islink(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        seen = record.get(name)
        if seen and seen[0] == digest:
            os.utime(name, (seen[1], seen[1]))
            updated[name] = seen
        else:
            updated[name] = [digest, os.path.getmtime(name)]
    # two makes started together each write their own copy
    scratch = "%s.%d.new" % (record_path, os.getpid())
    with open(scratch, "w") as handle:
        json.dump(updated, handle)
    os.replace(scratch, record_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
