#!/usr/bin/env python3
"""Keeps make's date checks true to content across fresh checkouts.

A fresh checkout gives every file the time of the checkout, so make would take the inputs of every stage as changed
and run the flow again from synthesis. At the start of each make run this script gives every tracked file whose
content is the same as at the last run the modification time that it had then, and records the content and time of
every tracked file for the next run. A file whose content changed keeps its new time, so the stages that depend on it
run again, as make's own rules say.

Usage: source_times.py RECORD (a file in the build folder, which outlives the checkout)
"""
import hashlib
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: source_times.py RECORD")
    record = sys.argv[1]
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode()
    files = [path for path in listed.split("\0") if path and os.path.isfile(path) and not os.path.islink(path)]
    earlier = {}
    if os.path.isfile(record):
        with open(record) as handle:
            for line in handle:
                digest, mtime, path = line.rstrip("\n").split("\t", 2)
                earlier[path] = (digest, int(mtime))
    restored = 0
    rows = []
    for path in files:
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        mtime = os.stat(path).st_mtime_ns
        if path in earlier and earlier[path][0] == digest and earlier[path][1] < mtime:
            mtime = earlier[path][1]
            os.utime(path, ns=(mtime, mtime))
            restored += 1
        rows.append(f"{digest}\t{mtime}\t{path}\n")
    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    partial = f"{record}.{os.getpid()}"
    with open(partial, "w") as handle:
        handle.writelines(rows)
    os.replace(partial, record)
    print(f"source times: {restored} of {len(files)} tracked files given back the time of their unchanged content",
          file=sys.stderr)


if __name__ == "__main__":
    main()
