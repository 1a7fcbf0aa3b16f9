#!/usr/bin/env python3
"""Writes the hand-off manifest, and refuses a level whose sign-off report did
not pass a whole run on exactly the handed-off def, gds and constraints."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib


def digest(path):
    result = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 24), b''):
            result.update(block)
    return result.hexdigest()


def checkout(root):
    head = subprocess.run(['git', '-C', root, 'rev-parse', 'HEAD'], capture_output=True, text=True)
    status = subprocess.run(['git', '-C', root, 'status', '--porcelain'], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        raise SystemExit(f'handoff_manifest: {root} is not a git checkout, so the commit cannot be recorded')
    changes = [line for line in status.stdout.splitlines() if line]
    return {'commit': head.stdout.strip(), 'uncommitted_changes': bool(changes), 'changes': changes}


def shown(path, root):
    relative = os.path.relpath(path, root)
    return path if relative.startswith('..') else relative


def substitute(text, variables):
    return re.sub(r'\$\{?(\w+)\}?', lambda match: str(variables.get(match.group(1), match.group(0))), text)


def judged_files(config_path):
    with open(config_path, 'rb') as handle:
        config = tomllib.load(handle)
    variables = config.get('vars', {})
    files = config.get('files', {})
    judged = {kind: substitute(files[kind], variables) for kind in ('def', 'gds') if kind in files}
    for mode in config.get('mode', []):
        constraints = mode.get('sdc', [])
        judged[f"{mode['name']}.sdc"] = substitute(constraints[0], variables) if len(constraints) == 1 else constraints
    return judged


def check_level(level, report_path, config_path, handed, errors, root):
    def fail(message):
        errors.append(f'{level}: {message}')

    if not os.path.isfile(report_path):
        fail(f'no sign-off report at {report_path}')
        return None
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f'the report {report_path} cannot be read ({error})')
        return None
    if not os.path.isfile(config_path):
        fail(f'no sign-off configuration at {config_path}')
        return None

    if report.get('name') != level:
        fail(f"the report at {report_path} is of {report.get('name')!r}, not of this level")
    if report.get('verdict') != 'PASS':
        fail(f"the report's verdict is {report.get('verdict')!r}, not PASS")
    if report.get('not_run'):
        fail(f"the report is of a partial run, not run: {', '.join(report['not_run'])}")

    inputs = report.get('inputs', {})
    try:
        judged = judged_files(config_path)
    except (OSError, ValueError) as error:
        fail(f'the configuration {config_path} cannot be read ({error})')
        return None
    recorded = {}
    for kind in sorted(set(judged) | {'def', 'gds'}):
        source = judged.get(kind)
        if source is None:
            fail(f'the configuration {config_path} names no {kind}')
        elif not isinstance(source, str):
            fail(f'the configuration gives {len(source)} files for {kind}, where one is handed off')
        elif kind not in handed:
            fail(f'no {kind} is handed off')
        elif handed[kind] is None:
            continue
        elif source not in inputs:
            fail(f'the report records no sha256 for its {kind}, {source}')
        else:
            recorded[kind] = {'judged': source, 'sha256': inputs[source]}
            if inputs[source] != handed[kind]:
                fail(f'the handed-off {kind} (sha256 {handed[kind][:12]}) differs from the one that sign-off judged '
                     f'({source}, sha256 {inputs[source][:12]})')

    return {
        'report': shown(report_path, root),
        'name': report.get('name'),
        'verdict': report.get('verdict'),
        'signoff_version': report.get('version'),
        'release': report.get('release'),
        'inputs': recorded,
    }


def write(path, text):
    partial = path + '.partial'
    with open(partial, 'w') as handle:
        handle.write(text)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('files', nargs='+', help='handed-off files, LEVEL/NAME under --handoff')
    parser.add_argument('--handoff', required=True, help='the hand-off folder')
    parser.add_argument('--root', default='.', help="the project's checkout")
    parser.add_argument('--signoff', help='folder of the reports, LEVEL/report.json (default ROOT/build/signoff)')
    parser.add_argument('--configs', help='folder of the sign-off configurations (default ROOT/signoff)')
    parser.add_argument('--out', required=True, help='the manifest, JSON')
    parser.add_argument('--sums', help='also a sha256sum list of the files and the manifest')
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    handoff = os.path.abspath(args.handoff)
    signoff = os.path.abspath(args.signoff or os.path.join(root, 'build', 'signoff'))
    configs = os.path.abspath(args.configs or os.path.join(root, 'signoff'))

    errors = []
    levels = {}
    for name in args.files:
        path = os.path.abspath(name if os.path.isabs(name) else os.path.join(handoff, name))
        relative = os.path.relpath(path, handoff)
        parts = relative.split(os.sep)
        if len(parts) != 2 or parts[0] == '..':
            errors.append(f'{name}: not a file of a level folder under {handoff}')
            continue
        if not os.path.isfile(path):
            errors.append(f'{parts[0]}: {relative} is missing')
            levels.setdefault(parts[0], []).append({'path': relative, 'size': None, 'sha256': None})
            continue
        levels.setdefault(parts[0], []).append({'path': relative, 'size': os.path.getsize(path), 'sha256': digest(path)})

    manifest = {'handoff': shown(handoff, root), **checkout(root), 'levels': {}}
    for level in sorted(levels):
        files = sorted(levels[level], key=lambda entry: entry['path'])
        prefix = f'{level}/{level}.'
        handed = {entry['path'].removeprefix(prefix): entry['sha256'] for entry in files if entry['path'].startswith(prefix)}
        run = check_level(level, os.path.join(signoff, level, 'report.json'),
                          os.path.join(configs, f'{level}.toml'), handed, errors, root)
        manifest['levels'][level] = {
            'revision': 'eco' if level.endswith('_eco') else 'base',
            'signoff': run,
            'files': files,
        }

    if errors:
        for message in errors:
            print(f'handoff_manifest: {message}', file=sys.stderr)
        print(f"handoff_manifest: {len(errors)} problem{'s' if len(errors) > 1 else ''}, no manifest written", file=sys.stderr)
        return 1

    write(args.out, json.dumps(manifest, indent=1) + '\n')
    if args.sums:
        lines = [f"{entry['sha256']}  {entry['path']}" for level in manifest['levels'].values() for entry in level['files']]
        lines.append(f'{digest(args.out)}  {os.path.relpath(os.path.abspath(args.out), handoff)}')
        write(args.sums, '\n'.join(lines) + '\n')
    count = sum(len(level['files']) for level in manifest['levels'].values())
    print(f"handoff_manifest: {count} files of {len(manifest['levels'])} level{'s' if len(manifest['levels']) > 1 else ''}, "
          f"commit {manifest['commit'][:7]}"
          f"{' with uncommitted changes' if manifest['uncommitted_changes'] else ''}, written to {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
