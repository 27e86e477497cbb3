#!/usr/bin/env python3
# ============================================================================
# views.py : revision stamps and manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import sys

# Comment syntax of each text view, by file ending
COMMENTS = {
    ".lib": ("/* ", " */"),
    ".lef": ("# ", ""),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
    ".sdc": ("# ", ""),
    ".txt": ("# ", ""),
}


def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)


def read_commit(path):
    with open(path) as handle:
        commit = handle.read().strip()
    if not commit:
        fail(f"{path} holds no commit")
    return commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(args):
    ending = os.path.splitext(args.view)[1]
    if ending not in COMMENTS:
        fail(f"no comment syntax is known for {args.view}")
    opening, closing = COMMENTS[ending]
    line = (f"{opening}ipsg {args.revision} revision, commit {read_commit(args.commit_file)}, "
            f"layout {args.layout}.odb{closing}\n")
    partial = args.out + ".part"
    with open(args.view, "rb") as source, open(partial, "wb") as target:
        target.write(line.encode())
        shutil.copyfileobj(source, target, 1 << 20)
    os.replace(partial, args.out)


def report_lines(report, layout):
    """Verdict of the sign-off report and the mean clock arrivals that the port budgets count from."""
    if not os.path.isfile(report):
        return [f"no sign-off report at {report}"]
    with open(report) as handle:
        content = json.load(handle)
    verdict = f"sign-off report {report}: {content.get('verdict', 'no verdict')}"
    if os.path.getmtime(report) < os.path.getmtime(layout):
        verdict += ", written before the layout database"
    arrivals = {}
    for name, value in content.get("figures", {}).items():
        head, separator, tail = name.partition("_func_")
        if separator and head.startswith("clock_arrival_") and tail.endswith("_ns"):
            arrivals.setdefault(head[len("clock_arrival_"):], []).append(f"{tail[:-3]} {value:.3f} ns")
    lines = [verdict, "port budgets count from the mean clock arrival at the port registers, in func mode:"]
    lines += [f"  {clock:<8} {', '.join(values)}" for clock, values in sorted(arrivals.items())]
    return lines


def manifest(args):
    commit = read_commit(args.commit_file)
    database = args.layout + ".odb"
    if not os.path.isfile(database):
        fail(f"{database} is missing")
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"# ipsg hand-off views, {args.revision} revision, commit {commit}, written {written}",
        f"# layout database {database}, sha256 {sha256(database)}",
        *[f"# {line}" for line in report_lines(args.report, database)],
    ]

    # RTL of a revision that is built from patched sources
    sources = []
    if args.rtl:
        sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        if not sources:
            fail(f"{args.rtl} holds no RTL, which is copied from {args.rtl_from}")
        if not args.patches:
            fail("the RTL is listed without the patches that it is written from")
        lines.append(f"# rtl/ holds the .sv files of {args.rtl_from}, written from the sources and patches "
                     f"of commit {commit}:")
        for patch in args.patches:
            if not os.path.isfile(patch):
                fail(f"{patch} is missing")
            lines.append(f"#   {patch}, sha256 {sha256(patch)}")

    lines.append(f"{'view':<28} {'revision':<9} {'commit':<16} sha256")
    for view in args.views:
        if not os.path.isfile(view):
            fail(f"{view} is missing")
        lines.append(f"{os.path.basename(view):<28} {args.revision:<9} {commit:<16} {sha256(view)}")
    for source in sources:
        name = "rtl/" + os.path.basename(source)
        lines.append(f"{name:<28} {args.revision:<9} {commit:<16} {sha256(source)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    listed = f" and {len(sources)} RTL files" if sources else ""
    print(f"views: {args.out} lists {len(args.views)} views{listed} of the {args.revision} revision at {commit}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stamp", help="copy a text view with a first comment line")
    command.add_argument("--revision", required=True)
    command.add_argument("--commit-file", required=True)
    command.add_argument("--layout", required=True, help="layout database without its ending")
    command.add_argument("--out", required=True)
    command.add_argument("view")
    command.set_defaults(run=stamp)

    command = commands.add_parser("manifest", help="list the views with their sha256")
    command.add_argument("--revision", required=True)
    command.add_argument("--commit-file", required=True)
    command.add_argument("--layout", required=True, help="layout database without its ending")
    command.add_argument("--report", required=True, help="sign-off report of the revision")
    command.add_argument("--rtl", help="folder of the revision's hand-off RTL")
    command.add_argument("--rtl-from", help="folder that the RTL was copied from")
    command.add_argument("--patches", nargs="*", default=[], help="patches that the RTL is written with")
    command.add_argument("--out", required=True)
    command.add_argument("views", nargs="+")
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
