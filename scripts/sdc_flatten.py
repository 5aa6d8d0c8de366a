#!/usr/bin/env python3
"""Write a constraints file with the files that it reads from its own folder written into it.

A grade's functional constraints set the grade's clocks and read the grades' common part with
    source [file join [file dirname [info script]] NAME]
The layout flow copies the file that it is given into its results and reads the copy there, where NAME is not,
so the flow, the views and the records read the file written here. Sign-off and synthesis read the committed
file. A file without such a line is written unchanged. A missing NAME or a line that names a file elsewhere
fails.

    sdc_flatten.py IN OUT
"""
import os
import re
import sys

SOURCE = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\]\s]+)\]\s*$')


def flatten(path):
    folder = os.path.dirname(path)
    lines = []
    for line in open(path).read().splitlines(keepends=True):
        match = SOURCE.match(line)
        if match is None:
            if 'info script' in line:
                raise SystemExit(f'{path}: a line reads a file in a way that is not written in: {line.strip()}')
            lines.append(line)
            continue
        name = match.group(1)
        if '/' in name:
            raise SystemExit(f'{path}: {name} is not in the file\'s own folder')
        part = os.path.join(folder, name)
        if not os.path.isfile(part):
            raise SystemExit(f'{path}: {part} is missing')
        lines.append(f'# {name}, written in by scripts/sdc_flatten.py\n')
        lines.extend(flatten(part))
        lines.append(f'# end of {name}\n')
    return lines


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, out = sys.argv[1:]
    lines = flatten(source)
    if ''.join(lines) != open(source).read():
        lines.insert(0, f'# generated-by: scripts/sdc_flatten.py from {source}\n')
    tmp = f'{out}.{os.getpid()}'
    with open(tmp, 'w') as f:
        f.writelines(lines)
    os.replace(tmp, out)


if __name__ == '__main__':
    main()
