import hashlib
import os
import subprocess
import time
import tomllib


class ReportError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise ReportError(f"{what} {path} is missing")
    return path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def merge(into, settings):
    """Adds one file's settings to those read so far: tables merge and lists add up."""
    for key, value in settings.items():
        if key == "include":
            continue
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        else:
            raise ReportError(f"sign-off setting {key} is given twice")


def read_included(path, what, seen):
    """A configuration file's settings with those of every file that it includes."""
    if path in seen:
        raise ReportError(f"{path} includes itself")
    with open(need_file(path, what), "rb") as stream:
        settings = tomllib.load(stream)
    included = settings.get("include", [])
    if isinstance(included, str):
        included = [included]
    merged = {}
    for name in included:
        merge(merged, read_included(name, "included sign-off configuration", seen | {path}))
    merge(merged, settings)
    return merged


# The configuration with every included file merged in; "included" holds the same settings, as
# the locked limits' part is read from there.
def read_config(path):
    settings = read_included(path, "sign-off configuration", frozenset())
    settings["included"] = settings
    return settings


def mode_clocks(settings, mode):
    clocks = [clock for clock in settings.get("included", {}).get("timing", {}).get("clock", [])
              if mode in clock.get("modes", [mode]) and clock.get("name") != "*"]
    if not clocks:
        raise ReportError(f"the limits give no clock for mode {mode}")
    return clocks


# The sign-off run must have read this very layout and constraint file, or its figures would be
# set beside sessions of another design.
def check_layout(report, report_file, run, layout, sdc):
    # The frozen check adds its start DEF to the inputs, so the layout is looked up by its path.
    inputs = report.get("inputs", {})
    if layout not in inputs or sdc not in inputs:
        raise ReportError(f"{report_file} lists {layout} or {sdc} not among its inputs")
    for path, recorded in [(layout, inputs[layout]), (sdc, inputs[sdc])]:
        if file_hash(need_file(path, "input")) != recorded:
            raise ReportError(f"{path} differs from the file that the sign-off run in {run} read")


# one timing session, whose crash, error or time-out fails the report
def run_session(label, command, environment, log, timeout):
    started = time.time()
    with open(log, "w", encoding="utf-8") as stream:
        try:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ReportError(f"session {label} ran past {timeout} s, see {log}")
    with open(log, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().splitlines()
    if status != 0:
        errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
        reason = errors[-1] if errors else f"exit status {status}"
        raise ReportError(f"session {label} failed: {reason}, see {log}")
    return lines, time.time() - started


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)
