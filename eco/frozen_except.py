#!/usr/bin/env python3
"""The [frozen] exceptions of the ECO's sign-off configuration.

The gates of the old cone that the patch leaves dead are the only start
cells that the ECO removes. eco/cone.py lists them before the run
(dead_estimate in its JSON), and the patch stage lists those it removed.

  frozen_except.py --patch PATCH.json --removed STAGE.txt --write
      prints the TOML 'except' array for signoff/lufira_gcr_1_1.toml
  frozen_except.py --patch PATCH.json --removed STAGE.txt --config TOML
      passes only if the configuration's [frozen] except list, the cone's
      estimate and the patch stage's removed cells are the same names

Fails (exit 1) on a missing or unreadable input, an empty list, or any
difference, which it prints.
"""

import argparse
import json
import sys
import tomllib


def removed_cells(path):
    names = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == 'removed':
                if len(words) != 3:
                    raise SystemExit(f'{path}: unreadable line: {line.rstrip()}')
                names.append(words[1])
    return names


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--patch', required=True)
    ap.add_argument('--removed', required=True)
    ap.add_argument('--config')
    ap.add_argument('--write', action='store_true')
    args = ap.parse_args()

    estimate = json.load(open(args.patch)).get('dead_estimate')
    if not estimate:
        raise SystemExit(f'{args.patch}: no dead_estimate')
    removed = removed_cells(args.removed)
    if not removed:
        raise SystemExit(f'{args.removed}: no removed cells listed')

    failures = []
    if sorted(estimate) != sorted(removed):
        failures.append(f'the cone estimate ({len(estimate)}) and the patch stage ({len(removed)}) differ: '
                        f'estimate only {sorted(set(estimate) - set(removed))[:5]}, '
                        f'stage only {sorted(set(removed) - set(estimate))[:5]}')

    if args.write:
        if failures:
            raise SystemExit('; '.join(failures))
        print('except = [')
        names = sorted(removed)
        for i in range(0, len(names), 6):
            print('  ' + ', '.join(f'"{n}"' for n in names[i:i + 6]) + ',')
        print(']')
        return

    if not args.config:
        raise SystemExit('give --config or --write')
    with open(args.config, 'rb') as f:
        config = tomllib.load(f)
    listed = config.get('frozen', {}).get('except')
    if not listed:
        raise SystemExit(f'{args.config}: [frozen] has no except list')
    if sorted(listed) != sorted(removed):
        failures.append(f'{args.config} lists {len(listed)} exceptions, the patch stage removed {len(removed)}: '
                        f'listed only {sorted(set(listed) - set(removed))[:5]}, '
                        f'removed only {sorted(set(removed) - set(listed))[:5]}')
    if failures:
        for failure in failures:
            print(f'frozen-except: FAIL: {failure}')
        sys.exit(1)
    print(f'frozen-except: PASS: {len(listed)} exceptions, each a gate of the old cone that the cone '
          f'estimate named before the run and the patch stage removed')


if __name__ == '__main__':
    main()
