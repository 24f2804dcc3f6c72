#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import shutil
import struct
import sys

COMMENTS = {".sdc": "#", ".lef": "#", ".def": "#", ".spef": "#", ".lib": "/*", ".v": "//"}
GENERATED = re.compile(rb"^\s*(#|//|/\*)\s*generated-by:")
CHUNK = 16 << 20
ENDLIB = 0x0400
MARKED = frozenset((0x0102, 0x0502, ENDLIB))


def extension(path):
    name = path[:-3] if path.endswith(".gz") else path
    return os.path.splitext(name)[1].lower()


def replace_file(path, write):
    temporary = f"{path}.tmp{os.getpid()}"
    try:
        write(temporary)
        os.replace(temporary, path)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)


# VIEW COPY

def comment(marker, text):
    return f"/* {text} */" if marker == "/*" else f"{marker} {text}"


def copy(source, destination):
    marker = COMMENTS.get(extension(destination))
    if marker is None:
        sys.exit(f"package: {destination}: no comment syntax known for this kind of file")
    note = f"Written by make package (scripts/package.py) from {source}"

    def write(temporary):
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rb") as view, open(temporary, "wb") as raw:
            # Leaving out the file name and time from the gzip header makes two runs give the same bytes.
            # A different zlib build can still compress differently.
            target = gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) \
                if destination.endswith(".gz") else raw
            first = view.readline()
            match = GENERATED.match(first)
            ending = b"\r\n" if first.endswith(b"\r\n") else b"\n"
            target.write(comment(match.group(1).decode() if match else marker, note).encode() + ending)
            if not match:
                target.write(first)
            shutil.copyfileobj(view, target, CHUNK)
            if target is not raw:
                target.close()

    replace_file(destination, write)


# FILE DIGESTS

def gds_records(buffer, offset, state):
    """Zero the time stamps of the whole records in buffer; return the length parsed."""
    unpack = struct.Struct(">HH").unpack_from
    size = len(buffer)
    position, length, limit = 0, 0, size - 4
    while position <= limit:
        length, kind = unpack(buffer, position)
        if kind in MARKED or length < 4:
            if length == 0:
                state["end"] = True
                return position
            if length < 4:
                raise ValueError(f"record of {length} bytes at byte {offset + position}")
            if position + length > size:
                return position
            if kind == ENDLIB:
                state["end"] = True
                return position + length
            if length != 28:
                raise ValueError(f"BGNLIB or BGNSTR record of {length} bytes at byte {offset + position}")
            buffer[position + 4:position + 28] = bytes(24)
        position += length
    # The last record may run past the buffer, so it is parsed again with the next chunk.
    return position - length if position > size else position


def digests(path):
    """Size, md5 and content md5 of a file."""
    plain = hashlib.md5()
    content = hashlib.md5() if extension(path) == ".gds" and not path.endswith(".gz") else None
    size = 0
    state = {"end": False}
    rest = bytearray()
    with open(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            size += len(chunk)
            plain.update(chunk)
            if content is None:
                continue
            if state["end"]:
                content.update(chunk)
                continue
            buffer = rest + chunk
            parsed = gds_records(buffer, size - len(buffer), state)
            view = memoryview(buffer)
            content.update(view[:parsed] if not state["end"] else view)
            rest = buffer[parsed:] if not state["end"] else bytearray()
    if content is None:
        return size, plain.hexdigest(), plain.hexdigest()
    if not state["end"]:
        where = f"in a record at byte {size - len(rest)}" if rest else "before ENDLIB"
        raise ValueError(f"GDS stream truncated {where}")
    return size, plain.hexdigest(), content.hexdigest()


# MANIFEST

def manifest(output, release, entries):
    rows = []
    paths = set()
    for entry in entries:
        target, equals, path = entry.partition("=")
        if not equals or not target or not path:
            sys.exit(f"package: entry {entry!r} is not TARGET=PATH")
        if "\t" in entry or "\n" in entry:
            sys.exit(f"package: entry {entry!r} holds a tab or new line")
        if path in paths:
            sys.exit(f"package: {path} is listed twice")
        paths.add(path)
        try:
            size, plain, content = digests(path)
        except (OSError, ValueError) as error:
            sys.exit(f"package: {path}: {error}")
        rows.append(f"{path}\t{size}\t{plain}\t{content}\t{target}\n")

    def write(temporary):
        with open(temporary, "w") as handle:
            handle.write(f"# Hand-off package of release {release}, written by make package-manifest-{release} "
                         f"(scripts/package.py); compared by make package-check-{release}\n")
            handle.writelines(rows)

    replace_file(output, write)


# COMPARE

ROW = re.compile(r"^([^\t]+)\t(\d+)\t([0-9a-f]{32})\t([0-9a-f]{32})\t([^\t]+)$")


def compare(path, patterns):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    checked = differ = 0
    matched = set()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        row = ROW.match(line)
        if not row:
            print(f"FAIL {path} line {number}: unreadable row {line[:80]!r}")
            differ += 1
            continue
        view, size, content = row.group(1), int(row.group(2)), row.group(4)
        found = [pattern for pattern in patterns if fnmatch.fnmatch(view, pattern)]
        if patterns and not found:
            continue
        matched.update(found)
        checked += 1
        try:
            now_size, _, now_content = digests(view)
        except FileNotFoundError:
            problems = ["missing"]
        except (OSError, ValueError) as error:
            problems = [str(error)]
        else:
            problems = []
            if now_size != size:
                problems.append(f"size {now_size} against {size} in the manifest")
            if now_content != content:
                problems.append(f"content md5 {now_content} against {content}")
        if problems:
            differ += 1
            print(f"FAIL {view}: {', '.join(problems)}")
        else:
            print(f"PASS {view}")
    for pattern in patterns:
        if pattern not in matched:
            print(f"FAIL {pattern}: no row of {path} matches")
            differ += 1
    if checked == 0 and not patterns:
        print(f"FAIL {path}: no rows")
        differ += 1
    print(f"package: {checked} files, {differ} differ")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description="Commit, record and check the hand-off package of the views.")
    commands = parser.add_subparsers(dest="command", required=True)
    copying = commands.add_parser("copy", help="committed copy of a generated view, gzipped if DST ends in .gz")
    copying.add_argument("source", metavar="SRC")
    copying.add_argument("destination", metavar="DST")
    listing = commands.add_parser("manifest", help="size and md5 of every file of the package")
    listing.add_argument("--out", required=True, metavar="FILE")
    listing.add_argument("--release", required=True, metavar="NAME")
    listing.add_argument("entries", nargs="+", metavar="TARGET=PATH")
    checking = commands.add_parser("compare", help="check the files against a manifest")
    checking.add_argument("--manifest", required=True, metavar="FILE")
    checking.add_argument("--only", nargs="+", action="extend", default=[], metavar="PATTERN")
    args = parser.parse_args()

    try:
        if args.command == "copy":
            copy(args.source, args.destination)
        elif args.command == "manifest":
            manifest(args.out, args.release, args.entries)
        else:
            sys.exit(compare(args.manifest, args.only))
    except OSError as error:
        sys.exit(f"package: {error}")


if __name__ == "__main__":
    main()
