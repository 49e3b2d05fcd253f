#!/usr/bin/env python3
# Comparison of two hand-offs, file by file, from their manifests
#
# Every level's LEF pins and pin order must equal the earlier hand-off's: a
# later release keeps the outlines and the pin order. A level named with
# --same has unchanged inputs, so each of its files must equal the earlier
# one but for the records that carry the date of writing (GDS BGNLIB and
# BGNSTR, SPEF *DATE). Any other difference is reported, not judged.

import argparse
import hashlib
import json
import re
import struct
import sys
from pathlib import Path

from common import LEVELS, CannotRun, cannot_run, finish, say, sha256

CHECK = "handoff_compare"
# GDSII record types whose payload is the date of writing
GDS_DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_STRNAME = 0x06
GDS_ENDSTR = 0x07
# text lines that carry the date of writing
TEXT_DATE_LINES = {"parasitics": re.compile(r"^\*DATE ")}


def manifest(folder):
    path = Path(folder) / "manifest.json"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    views = json.loads(path.read_text())
    return views, {entry["file"]: entry for entry in views["views"]}


def gds_structures(path):
    """Digest of each structure with the date records zeroed, and how many date records there are."""
    data = Path(path).read_bytes()
    structures = {}
    digest = hashlib.sha256()
    name = None
    dates = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotRun(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise CannotRun(f"{path}: a record of {length} bytes at byte {offset} does not fit")
        record = data[offset:offset + length]
        if kind in GDS_DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
            dates += 1
        if kind == GDS_STRNAME:
            name = record[4:].rstrip(b"\0").decode("ascii", "replace")
        digest.update(record)
        if kind == GDS_ENDSTR:
            if name is None:
                raise CannotRun(f"{path}: a structure ends at byte {offset} without a name")
            structures[name] = digest.hexdigest()
            digest = hashlib.sha256()
            name = None
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise CannotRun(f"{path}: no ENDLIB record")
    return structures, dates


def compare_gds(old, new):
    """(equal, text) for two GDS files that differ in bytes."""
    (a, dates_a), (b, dates_b) = gds_structures(old), gds_structures(new)
    if a == b:
        return True, f"layout equal: {len(a)} structures, the bytes differ only in {dates_b} date records (BGNLIB, BGNSTR)"
    changed = sorted(name for name in a.keys() & b.keys() if a[name] != b[name])
    gone = sorted(a.keys() - b.keys())
    added = sorted(b.keys() - a.keys())
    same = len(a.keys() & b.keys()) - len(changed)
    parts = [f"{same} structures equal", f"{len(changed)} differ ({', '.join(changed[:6])}{' ...' if len(changed) > 6 else ''})"]
    if gone:
        parts.append(f"{len(gone)} only in the earlier ({', '.join(gone[:4])})")
    if added:
        parts.append(f"{len(added)} only in the later ({', '.join(added[:4])})")
    return False, "layout differs: " + "; ".join(parts)


def lef_macro(path):
    """The macro's size and class, its pins (direction, use, shapes) and its obstruction lines."""
    size = None
    pins = {}
    obstructions = []
    name = None
    shapes = []
    in_obs = False
    for line in Path(path).read_text().splitlines():
        text = line.strip().rstrip(";").strip()
        if text.startswith("SIZE "):
            size = text
        match = re.match(r"PIN (\S+)$", text)
        if match:
            name, shapes = match.group(1), []
            continue
        if name is not None:
            if text == f"END {name}":
                pins[name] = shapes
                name = None
            elif re.match(r"(DIRECTION|USE|LAYER|RECT|POLYGON) ", text):
                shapes.append(re.sub(r"\s+", " ", text))
            continue
        if text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif in_obs:
            obstructions.append(re.sub(r"\s+", " ", text))
    if size is None or not pins:
        raise CannotRun(f"{path}: no SIZE or no PIN in the abstract")
    return size, pins, obstructions


def compare_lef(old, new):
    """(pins equal, text) for two abstracts."""
    size_a, pins_a, obs_a = lef_macro(old)
    size_b, pins_b, obs_b = lef_macro(new)
    notes = []
    if size_a != size_b:
        notes.append(f"size {size_a} against {size_b}")
    other = sorted(name for name in pins_a.keys() & pins_b.keys() if pins_a[name] != pins_b[name])
    gone = sorted(pins_a.keys() - pins_b.keys())
    added = sorted(pins_b.keys() - pins_a.keys())
    if other:
        notes.append(f"{len(other)} pins with other direction, use or shapes ({', '.join(other[:5])})")
    if gone:
        notes.append(f"{len(gone)} pins only in the earlier ({', '.join(gone[:5])})")
    if added:
        notes.append(f"{len(added)} pins only in the later ({', '.join(added[:5])})")
    equal = not notes
    shapes = sum(len(shapes) for shapes in pins_b.values())
    text = f"pins equal: {len(pins_b)} pins, {shapes} direction, use and shape lines; {size_b}" if equal else "; ".join(notes)
    text += "; obstructions " + ("equal" if obs_a == obs_b else f"differ ({len(obs_a)} against {len(obs_b)} lines)")
    return equal, text


def table_rows(path):
    return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]


def compare_pin_order(old, new):
    a, b = table_rows(old), table_rows(new)
    if a == b:
        return True, f"rows equal: {len(b) - 1} pins in the same edge, order, layer and position (the comment line names the database)"
    moved = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
    first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
    return False, f"{moved} of {len(b) - 1} rows differ, the first at row {first}"


def compare_text(old, new, view):
    """(equal but for date lines, text) for two text files that differ in bytes."""
    date = TEXT_DATE_LINES.get(view)
    a = Path(old).read_text(errors="replace").splitlines()
    b = Path(new).read_text(errors="replace").splitlines()
    masked = 0
    if date is not None:
        masked = sum(1 for line in b if date.match(line))
        a = [line for line in a if not date.match(line)]
        b = [line for line in b if not date.match(line)]
    if a == b:
        return True, f"equal but for {masked} date line{'s' if masked != 1 else ''}"
    only_a = len(set(a) - set(b))
    only_b = len(set(b) - set(a))
    return False, f"text differs: {only_a} distinct lines only in the earlier, {only_b} only in the later ({len(a)} and {len(b)} lines)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the earlier hand-off folder")
    parser.add_argument("--new", required=True, help="the later hand-off folder")
    parser.add_argument("--same", action="append", default=[], choices=LEVELS,
                        help="a level whose inputs did not change, so that its files must be equal")
    args = parser.parse_args()
    try:
        old_manifest, old_views = manifest(args.old)
        new_manifest, new_views = manifest(args.new)
        say(CHECK, f"earlier hand-off {args.old} (commit {old_manifest['commit'][:7]}), "
                   f"later {args.new} (commit {new_manifest['commit'][:7]})")
        misses = []
        for file in sorted(old_views.keys() - new_views.keys()):
            misses.append(f"{file} is only in the earlier hand-off")
        for file in sorted(new_views.keys() - old_views.keys()):
            misses.append(f"{file} is only in the later hand-off")
        counts = {"equal": 0, "differ": 0}
        for file in sorted(old_views.keys() & new_views.keys()):
            entry = new_views[file]
            level, view = entry["level"], entry["view"]
            old, new = Path(args.old) / file, Path(args.new) / file
            for path in (old, new):
                if not path.is_file():
                    raise CannotRun(f"{path} is in its manifest but not on disk")
            bytes_equal = sha256(old) == sha256(new)
            required = level in args.same
            if view == "abstract":
                equal, text = compare_lef(old, new)
                required = True
            elif view == "pin order":
                equal, text = compare_pin_order(old, new)
                required = True
            elif bytes_equal:
                equal, text = True, "equal"
            elif view == "gds":
                equal, text = compare_gds(old, new)
            else:
                equal, text = compare_text(old, new, view)
            counts["equal" if bytes_equal else "differ"] += 1
            state = "bytes equal" if bytes_equal else "bytes differ"
            say(CHECK, f"{file} ({level}, {view}; {old.stat().st_size:,} and {new.stat().st_size:,} bytes): {state}; {text}")
            if required and not equal:
                why = "its inputs did not change" if level in args.same else "a later release keeps the pins"
                misses.append(f"{file}: {text}, where {why}")
        say(CHECK, f"{counts['equal']} files equal in bytes, {counts['differ']} differ")
    except CannotRun as error:
        cannot_run(CHECK, str(error))
    finish(CHECK, misses, f"every level's LEF pins and pin order equal the earlier hand-off's"
           + (f", and {', '.join(args.same)} equal but for dates" if args.same else ""))


if __name__ == "__main__":
    main()
