#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0

# The specification takes each SRAM as 2 mW when active. With gated clocks a macro draws less at
# the workload, so each landing adds 2 mW to every macro on top of its own power.
SRAM_ACTIVE_MW = 2.0


def with_sources(text, feed, name, sram_mw):
    text = re.sub(r'^sources\.(VDD|VSS) = \[.*?^\]\n', '', text, flags=re.S | re.M)
    if 'sources.' in text:
        sys.exit(f'{name}: sources left after removing the power sources')
    macros = re.findall(r'^\[\[macro\]\]\nname = "([^"]+)"', text, flags=re.M)
    if not macros:
        sys.exit(f'{name}: no [[macro]] to give its active power')
    active = ''.join(f'macro_mw.{macro} = {sram_mw}\n' for macro in macros)
    start = text.index('[power]\n')
    end = text.index('\n[', start + 1)
    return text[:end + 1] + Path(feed).read_text() + active + text[end + 1:]


# The [power] table may stand in the configuration or in a file that it includes. That file is
# copied beside the landing's configuration with the landing's sources.
def configure(config, feed, out, sram_mw=SRAM_ACTIVE_MW):
    text = Path(config).read_text()
    if '[power]\n' in text:
        Path(out).write_text(with_sources(text, feed, config, sram_mw))
        return
    for included in re.findall(r'"([^"]+\.toml)"', text.split('\n', 1)[0]):
        included_text = Path(included).read_text()
        if '[power]\n' in included_text:
            copy = Path(out).with_name(Path(included).name)
            copy.write_text(with_sources(included_text, feed, included, sram_mw))
            Path(out).write_text(text.replace(f'"{included}"', f'"{copy}"', 1))
            return
    sys.exit(f'{config}: no [power] table in it or in its includes')


# A landing counts only with both nets' drop read from a finished run that passed.
def drop_of(report):
    data = json.loads(Path(report).read_text())
    check = data['checks'].get('ir')
    if check is None:
        raise ValueError('no ir check in the report')
    drops = {}
    for item in check['items']:
        match = re.match(r'drop/(VDD|VSS)$', item['name'])
        if not match:
            continue
        value = re.match(r'([0-9.]+) % .*? ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)', item['text'])
        if not value:
            raise ValueError(f'unparsed item: {item["text"]}')
        drops[match.group(1)] = (float(value.group(1)), value.group(3), item['status'])
    if set(drops) != {'VDD', 'VSS'}:
        raise ValueError(f'drop items found: {sorted(drops)}')
    return check['status'], drops


def table(folder, landings, out):
    rows = []
    failures = []
    for landing in landings:
        match = re.match(r'x([0-9.]+)_y([0-9.]+)$', landing)
        report = Path(folder) / landing / 'out' / 'report.json'
        try:
            status, drops = drop_of(report)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f'{landing}: {error}')
            continue
        worst = max(drops, key=lambda net: drops[net][0])
        if status != 'pass' or drops[worst][0] > LIMIT_PCT:
            failures.append(f'{landing}: {status}, worst {drops[worst][0]:.2f}%')
        rows.append((match.group(1), match.group(2), drops['VDD'][0], drops['VSS'][0], worst, drops[worst][1]))
    lines = ['.. list-table::', '   :header-rows: 1', '',
             '   * - x (um)', '     - y (um)', '     - VDD (%)', '     - VSS (%)', '     - peak']
    for x, y, vdd, vss, worst, where in rows:
        lines += [f'   * - {x}', f'     - {y}', f'     - {vdd:.2f}', f'     - {vss:.2f}', f'     - {worst} at ``{where}``']
    if rows:
        peak = max(rows, key=lambda row: max(row[2], row[3]))
        lines += ['', f'{len(rows)} of {len(landings)} landings read; worst {max(peak[2], peak[3]):.2f}% '
                  f'at offset ({peak[0]}, {peak[1]}) um.']
    lines += [f'Missing or failed: {failure}' for failure in failures]
    Path(out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures or len(rows) != len(landings) else 0


# The probe of the check: a landing given too much SRAM power must have run, been read and
# failed on the bar, not on a missing or unparsed report.
def expect_fail(folder, landing):
    report = Path(folder) / landing / 'out' / 'report.json'
    try:
        status, drops = drop_of(report)
    except (OSError, ValueError, KeyError) as error:
        print(f'IR PROBE FAILED: {landing}: {error}')
        return 1
    worst = max(drop[0] for drop in drops.values())
    if worst <= LIMIT_PCT:
        print(f'IR PROBE FAILED: {landing}: worst {worst:.2f}%, within {LIMIT_PCT}%, status {status}')
        return 1
    print(f'IR PROBE PASSED: {landing}: worst {worst:.2f}% beyond {LIMIT_PCT}%, ir check {status}')
    return 0


if __name__ == '__main__':
    if sys.argv[1] == 'configure':
        configure(*sys.argv[2:5], *[float(value) for value in sys.argv[5:6]])
    elif sys.argv[1] == 'expect-fail':
        sys.exit(expect_fail(sys.argv[2], sys.argv[3]))
    elif sys.argv[1] == 'table':
        sys.exit(table(sys.argv[2], sys.argv[4:], sys.argv[3]))
    else:
        sys.exit(f'unknown command {sys.argv[1]}')
