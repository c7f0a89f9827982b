#!/usr/bin/env python3
"""Withdrawn macro check"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# The memory release withdrew the 256x64 data shape, in both spellings of the kit's RAM names
WITHDRAWN = re.compile(r"fakeram7?_256x64")

NETLIST = {".v", ".sv", ".vg"}
TEXT_VIEWS = {".def", ".lef", ".lib", ".sdc", ".tcl"}

MASTERS_TCL = """
read_db $::env(CHECK_ODB)
foreach lib [[ord::get_db] getLibs] {
  puts "lib [$lib getName]"
  foreach master [$lib getMasters] { puts "master [$master getName]" }
}
set block [[[ord::get_db] getChip] getBlock]
foreach inst [$block getInsts] { puts "instance [$inst getName] [[$inst getMaster] getName]" }
puts "end of database"
"""


class Unreadable(Exception):
    pass


def read_text(path):
    """The file's text, gzip undone; an empty, binary or undecodable file is unreadable."""
    try:
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise Unreadable(f"{path}: {error}") from None
    if not data.strip():
        raise Unreadable(f"{path}: empty")
    if b"\0" in data:
        raise Unreadable(f"{path}: binary content where text was expected")
    try:
        return data.decode()
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None


def hits_in(text):
    """(line number, line) of each line that names the withdrawn shape."""
    return [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN.search(line)]


def kind_of(path):
    suffixes = [suffix for suffix in path.suffixes if suffix != ".gz"]
    return suffixes[-1] if suffixes else ""


def check_netlist(path):
    text = read_text(path)
    if not re.search(r"^\s*module\s+\\?[\w$]+", text, re.M):
        raise Unreadable(f"{path}: no module found, so it is no netlist")
    instances = len(re.findall(r"^\s*\\?[\w$]+\s+\\?\S+\s*\(", text, re.M))
    return hits_in(text), f"{instances} instances"


def check_text_view(path):
    text = read_text(path)
    lines = text.count("\n") + 1
    found = hits_in(text)
    if kind_of(path) == ".lef":
        macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
        found += [(0, f"MACRO {name}") for name in macros if WITHDRAWN.search(name) and not any(WITHDRAWN.search(line) for _, line in found)]
        return found, f"{lines} lines, {len(macros)} macros"
    if kind_of(path) == ".lib":
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
        return found, f"{lines} lines, {len(cells)} cells"
    return found, f"{lines} lines"


def check_database(path):
    openroad = shutil.which("openroad")
    if not openroad:
        raise Unreadable(f"{path}: openroad is not on the PATH, so the database can't be read")
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MASTERS_TCL)
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                                env=os.environ | {"CHECK_ODB": str(path)}, timeout=1200)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{path}: openroad did not finish within 20 minutes") from None
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "end of database" not in lines:
        raise Unreadable(f"{path}: openroad could not list the database (exit {result.returncode}): {result.stderr.strip()[-400:]}")
    instances = sum(line.startswith("instance ") for line in lines)
    found = [(0, line) for line in lines if WITHDRAWN.search(line)]
    return found, f"{instances} instances"


def check_list(path, seen):
    """A list of the flow's files: every name on it is checked, and so is each file it names."""
    text = read_text(path)
    found, named = [], 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            named += 1
            if WITHDRAWN.search(word):
                found.append((number, word))
            else:
                found += [(number, f"{word}: {hit}") for hit in check(Path(os.path.expandvars(word)), seen)]
    if not named:
        raise Unreadable(f"{path}: the list names no file")
    return found, f"{named} files listed"


def check_folder(path, seen):
    found, files = [], 0
    for item in sorted(path.rglob("*")):
        files += 1
        if WITHDRAWN.search(item.name):
            found.append((0, str(item.relative_to(path))))
        elif item.is_file() and kind_of(item) in NETLIST | TEXT_VIEWS:
            found += [(0, f"{item.relative_to(path)}: line {number}: {line}") for number, line in hits_in(read_text(item))]
    return found, f"{files} files"


def check(path, seen, quiet=False):
    """Messages for each reference found. Raises Unreadable."""
    key = path.resolve()
    if key in seen:
        return []
    seen.add(key)
    if path.is_dir():
        found, summary = check_folder(path, seen)
    elif kind_of(path) == ".odb":
        found, summary = check_database(path)
    elif kind_of(path) in NETLIST:
        found, summary = check_netlist(path)
    elif kind_of(path) in TEXT_VIEWS:
        found, summary = check_text_view(path)
    elif kind_of(path) in {".list", ".txt", ""}:
        found, summary = check_list(path, seen)
    else:
        raise Unreadable(f"{path}: no reader for files of this kind")
    if not quiet:
        print(f"check_withdrawn: {path}: {summary}, {len(found)} references")
    return [f"line {number}: {line}" if number else line for number, line in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", type=Path, help="netlists, DEF, LEF, Liberty, databases, lists of files, folders")
    arguments = parser.parse_args()

    failed, seen = False, set()
    for path in arguments.inputs:
        try:
            found = check(path, seen)
        except Unreadable as error:
            print(f"check_withdrawn: FAIL unreadable input: {error}")
            failed = True
            continue
        for message in found[:20]:
            print(f"check_withdrawn: FAIL {path}: {message}")
        if len(found) > 20:
            print(f"check_withdrawn: FAIL {path}: {len(found) - 20} more references")
        failed |= bool(found)
    print("check_withdrawn:", "FAIL" if failed else "PASS", f"({len(arguments.inputs)} inputs)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
