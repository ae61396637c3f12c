#!/usr/bin/env python3
"""State which layout the 115.2 MHz revision signs, by the content of its DEF and GDS."""
import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def expand(text, variables):
    def lookup(match):
        name = match.group(1)
        if name not in variables:
            raise KeyError(f"no variable {name}")
        return variables[name]
    return re.sub(r"\$(\w+)", lookup, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--rounds", type=int, required=True, help="timing ECO rounds that edit the layout")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="overrides an entry of [vars], as the sign-off command's -D does")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    variables = {name: str(value) for name, value in config.get("vars", {}).items()}
    for setting in args.var:
        name, _, value = setting.partition("=")
        if name not in variables or not value:
            parser.error(f"--var {setting}: no such entry in [vars], or no value")
        variables[name] = value
    files = config.get("files", {})
    frozen = "frozen" in config
    failures = []

    same = []
    for kind, base in (("def", args.base_def), ("gds", args.base_gds)):
        if kind not in files:
            failures.append(f"the configuration names no {kind}")
            continue
        signed = expand(files[kind], variables)
        for path in (signed, base):
            if not Path(path).is_file():
                failures.append(f"{path} does not exist")
        if failures:
            continue
        signed_digest = digest(signed)
        base_digest = digest(base)
        same.append(signed_digest == base_digest)
        print(f"eco-database: {kind} {signed} sha256 {signed_digest}")
        print(f"eco-database: base {kind} {base} sha256 {base_digest}")

    if not failures:
        if args.rounds == 0:
            if not all(same):
                failures.append("no round edits the layout, but the signed DEF or GDS differs from the base's")
            if frozen:
                failures.append("no round edits the layout, but the configuration has a [frozen] table")
            if not failures:
                print("eco-database: the revision signs the base's routed DEF and GDS, with no [frozen] table")
        else:
            if any(same):
                failures.append(f"{args.rounds} round(s) edit the layout, but the signed DEF or GDS is the base's")
            if not frozen:
                failures.append(f"{args.rounds} round(s) edit the layout, but the configuration has no [frozen] table")
            if not failures:
                print(f"eco-database: the revision signs its own layout after {args.rounds} round(s), judged by [frozen]")

    for failure in failures:
        print(f"eco-database: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
