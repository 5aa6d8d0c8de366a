import argparse
import json
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the design's RTL into a folder and change it there.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--edit", action="append", default=[], metavar="FILE|OLD|NEW",
                        help="replace OLD, which must occur exactly once, by NEW in the copy of FILE; \\n is a newline")
    args = parser.parse_args()

    # The copy is made beside the folder and renamed at the end, so that a failed edit leaves no folder.
    files = [Path(name) for name in json.load(open(args.design))["files"]]
    work = args.out.with_name(args.out.name + ".new")
    for folder in (work, args.out):
        if folder.exists():
            shutil.rmtree(folder)
    work.mkdir(parents=True)
    copies = {}
    for source in files:
        copy = work / source.name
        shutil.copyfile(source, copy)
        copies[source.name] = copy

    for edit in args.edit:
        name, old, new = (part.replace("\\n", "\n") for part in edit.split("|"))
        if name not in copies:
            sys.exit(f"fault copy: {name} is no RTL file of the design")
        text = copies[name].read_text()
        if text.count(old) != 1:
            sys.exit(f"fault copy: {old!r} occurs {text.count(old)} times in {name}, not once")
        copies[name].write_text(text.replace(old, new))

    work.rename(args.out)


if __name__ == "__main__":
    main()
