#!/usr/bin/env python3
"""Copy the RTL and the bench, apply an ECO's patches to the copy, and write the copy's design.json."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', action='append', default=[])
    parser.add_argument('--copy', required=True, help='folder of the patched copy, relative to the project root')
    parser.add_argument('--design', required=True, help='design.json of the copy')
    args = parser.parse_args()

    copy = Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for folder in ('rtl', 'tb'):
        shutil.copytree(folder, copy / folder)

    for patch in args.patch:
        result = subprocess.run(['patch', '-p1', '--forward', '--no-backup-if-mismatch', '-d', str(copy), '-i',
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end='')
        if result.returncode != 0:
            print(result.stderr, end='', file=sys.stderr)
            sys.exit(f'{patch} does not apply to the copy')
        if list(copy.rglob('*.rej')) or list(copy.rglob('*.orig')):
            sys.exit(f'{patch} left rejected or offset hunks')

    design = json.loads(Path('design.json').read_text())

    def moved(name):
        return str(copy / name) if name.startswith(('rtl/', 'tb/')) else name

    design['files'] = [moved(name) for name in design['files']]
    design['bench']['files'] = [moved(name) for name in design['bench']['files']]
    design['model'] = moved(design['model'])
    Path(args.design).write_text(json.dumps(design, indent=2) + '\n')
    print(f'{args.design}: {len(design["files"])} RTL files and {len(design["bench"]["files"])} bench files from {copy}')


if __name__ == '__main__':
    main()
