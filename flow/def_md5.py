import argparse
import csv
import hashlib
import re
import sys

HEADER = ["release", "def", "md5"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="committed table of release, DEF and md5")
    parser.add_argument("--read", action="append", default=[], metavar="DEF=FILE",
                        help="read FILE for the DEF that the table names DEF")
    parser.add_argument("defs", nargs="+", help="rebuilt DEFs, as the table names them")
    return parser.parse_args()


def read_table(path):
    rows = {}
    with open(path, newline="", encoding="utf-8") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"def md5 FAIL: {path}: the header is {header}, not {HEADER}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{32}", fields[2]):
                sys.exit(f"def md5 FAIL: {path}:{number}: not a row of release, DEF and md5")
            release, name, md5 = fields
            if name in rows:
                sys.exit(f"def md5 FAIL: {path}:{number}: {name} has a second row")
            rows[name] = (release, md5)
    return rows


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = parse_arguments()
    rows = read_table(arguments.table)
    files = {}
    for item in arguments.read:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"def md5 FAIL: --read {item} is not DEF=FILE")
        files[name] = path

    failures = 0
    for name in arguments.defs:
        if name not in rows:
            print(f"def md5 FAIL: {name} has no row in {arguments.table}")
            failures += 1
            continue
        release, expected = rows[name]
        path = files.get(name, name)
        try:
            found = md5_of(path)
        except OSError as error:
            print(f"def md5 FAIL: release {release}: {path} cannot be read ({error.strerror})")
            failures += 1
            continue
        if found != expected:
            print(f"def md5 FAIL: release {release}: {path} has md5 {found}, the table has {expected}")
            failures += 1
        else:
            print(f"def md5: release {release}: {path} has md5 {found}, as the table has")

    print(f"def md5 {'FAIL' if failures else 'PASS'}: {len(arguments.defs) - failures} of "
          f"{len(arguments.defs)} rebuilt DEFs as committed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
