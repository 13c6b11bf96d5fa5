#!/usr/bin/env python3
"""Give unchanged sources back their recorded dates, so make redoes a stage only on new content."""
# A fresh checkout or a branch switch stamps every file with a new date. We keep
# the content hash and date of each tracked file in build/, and a file whose
# content is what was recorded gets its old date back before make compares.

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def main():
    root = Path(__file__).resolve().parent.parent
    record_path = root / "build" / "source_dates.json"
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                                capture_output=True).stdout.decode().split("\0")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"keep_dates: cannot list the sources: {error}")
    record = {}
    if record_path.exists():
        record = json.loads(record_path.read_text())

    renewed = {}
    for name in filter(None, listed):
        path = root / name
        if not path.is_file() or path.is_symlink():
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        known = record.get(name)
        if known and known["sha256"] == digest:
            os.utime(path, ns=(known["mtime_ns"], known["mtime_ns"]))
            renewed[name] = known
        else:
            renewed[name] = {"sha256": digest, "mtime_ns": path.stat().st_mtime_ns}

    # Several makes may start at once (make signoff runs the own checks side
    # by side), so the record is written to a file of this process's own and
    # renamed over the old one: a reader sees the old record or the new one,
    # never a partly written file.
    record_path.parent.mkdir(parents=True, exist_ok=True)
    scratch = record_path.with_name(f"{record_path.name}.{os.getpid()}")
    scratch.write_text(json.dumps(renewed, indent=0, sort_keys=True))
    os.replace(scratch, record_path)


if __name__ == "__main__":
    main()
