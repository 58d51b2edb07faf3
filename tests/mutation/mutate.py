import argparse
import hashlib
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.tsv")
COLUMNS = ["id", "kind", "file", "anchor", "occurrence", "operator", "before", "after", "status", "note"]

# FAULT OPERATORS
RTL_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("lt_to_ge", r"(?<![<=])<(?![<=])", ">="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    ("invert_if", r"if \((?!!)", "if (!"),
    ("const_one_to_zero", r"1'b1", "1'b0"),
    ("const_zero_to_one", r"1'b0", "1'b1"),
]
CONSTRAINT_OPERATORS = [
    ("drop_locate", r"^LOCATE COMP .*$", "# removed"),
    ("io_type_33", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    ("halve_frequency", r"FREQUENCY (PORT|NET) (\S+) (\d+(\.\d+)?) MHZ", None),
]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            row = dict(zip(COLUMNS, line.split("\t")))
            row.setdefault("note", "")
            rows.append(row)
    return rows


def write_table(rows):
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(row[column] for column in COLUMNS))
    TABLE.write_text("\n".join(lines) + "\n")


def anchor_of(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def code_part(line):
    return line.split("//", 1)[0]


def candidates(path, operators, kind):
    found = []
    seen = {}
    for text in path.read_text().splitlines():
        key = anchor_of(text)
        seen[key] = seen.get(key, 0) + 1
        body = code_part(text) if kind == "rtl" else text
        if kind == "rtl" and (not body.strip() or body.strip().startswith(("`", "module", "input", "output", "inout", "parameter", "localparam"))):
            continue
        for name, pattern, _ in operators:
            if re.search(pattern, body):
                found.append((text, key, seen[key], name))
    return found


def mutate_line(text, operator_name, kind):
    operators = RTL_OPERATORS if kind == "rtl" else CONSTRAINT_OPERATORS
    for name, pattern, replacement in operators:
        if name != operator_name:
            continue
        if name == "halve_frequency":
            def half(match):
                return "FREQUENCY %s %s %.3f MHZ" % (match.group(1), match.group(2), float(match.group(3)) / 2)
            return re.sub(pattern, half, text, count=1)
        if kind == "rtl":
            body, sep, comment = text.partition("//")
            return re.sub(pattern, replacement, body, count=1) + sep + comment
        return re.sub(pattern, replacement, text, count=1)
    raise SystemExit("unknown operator %s" % operator_name)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted(str(p.relative_to(ROOT)) for pattern in args.files for p in ROOT.glob(pattern))
    if not files:
        raise SystemExit("no files match %s" % args.files)
    kind = args.kind
    operators = RTL_OPERATORS if kind == "rtl" else CONSTRAINT_OPERATORS
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 1000:
            raise SystemExit("could not draw %d rows" % args.count)
        name = rng.choice(files)
        found = candidates(ROOT / name, operators, kind)
        if not found:
            continue
        text, key, occurrence, operator_name = rng.choice(found)
        if any(r["file"] == name and r["anchor"] == key and r["operator"] == operator_name for r in rows):
            continue
        rows.append({
            "id": str(next_id), "kind": kind, "file": name, "anchor": key,
            "occurrence": str(occurrence), "operator": operator_name,
            "before": text.strip().replace("\t", " "),
            "after": mutate_line(text, operator_name, kind).strip().replace("\t", " "),
            "status": "live", "note": "",
        })
        next_id += 1
        added += 1
    write_table(rows)
    print("table has %d rows" % len(rows))


def apply_none(out):
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT, out, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"), symlinks=False)
    (out / "build").mkdir(exist_ok=True)


def apply(row, out):
    if out.exists():
        shutil.rmtree(out)
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__")
    shutil.copytree(ROOT, out, ignore=ignore, symlinks=False)
    (out / "build").mkdir(exist_ok=True)
    target = out / row["file"]
    if not target.exists():
        return "gone"
    lines = target.read_text().splitlines(keepends=True)
    count = 0
    for index, text in enumerate(lines):
        if anchor_of(text) == row["anchor"]:
            count += 1
            if count == int(row["occurrence"]):
                mutated = mutate_line(text.rstrip("\n"), row["operator"], row["kind"])
                if mutated == text.rstrip("\n"):
                    return "gone"
                lines[index] = mutated + "\n"
                target.write_text("".join(lines))
                return "applied"
    return "gone"


def unit_tests_for(rtl_file):
    # Unit benches that name the module, and those beside its unit folder.
    module = Path(rtl_file).stem
    folder = Path(rtl_file).parent.name
    names = set()
    for bench in sorted((ROOT / "tb" / "unit").rglob("tb_*.v")):
        text = bench.read_text()
        if re.search(r"\b%s\b" % re.escape(module), text) or bench.parent.name == folder:
            names.add(bench.stem)
    if not names:
        names = {bench.stem for bench in (ROOT / "tb" / "unit").rglob("tb_*.v")}
    return sorted(names)


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit("mutation table is empty")
    survivors = []
    checked = 0
    if args.baseline:
        # A check that fails on the unchanged tree tells nothing about a mutant.
        out = Path(args.workdir) / "baseline"
        apply_none(out)
        for kind, command in (("rtl", args.rtl_check), ("constraint", args.constraint_check)):
            result = subprocess.run(command, shell=True, cwd=out, timeout=args.timeout)
            if result.returncode != 0:
                raise SystemExit("baseline %s check fails on the unchanged tree" % kind)
            print("baseline %s check passes" % kind, flush=True)
    for row in rows:
        if row["status"] not in ("live",):
            print("row %s %s" % (row["id"], row["status"]))
            continue
        if args.only and row["id"] not in args.only:
            continue
        out = Path(args.workdir) / ("mutant_%s" % row["id"])
        state = apply(row, out)
        if state == "gone":
            print("row %s: line gone, leaves the table" % row["id"])
            row["status"] = "gone"
            continue
        command = args.rtl_check if row["kind"] == "rtl" else args.constraint_check
        command = command.replace("{tests}", " ".join(unit_tests_for(row["file"])))
        print("row %s: %s %s:%s -> %s" % (row["id"], row["operator"], row["file"], row["before"], command), flush=True)
        log = Path(args.workdir) / ("mutant_%s.log" % row["id"])
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=out, timeout=args.timeout,
                                    stdout=handle, stderr=subprocess.STDOUT)
        checked += 1
        if result.returncode == 0:
            survivors.append(row["id"])
            print("row %s: NOT CAUGHT" % row["id"])
        else:
            print("row %s: caught (exit %d, see %s)" % (row["id"], result.returncode, log))
    if args.update:
        write_table(rows)
    if checked == 0:
        raise SystemExit("no mutant was checked")
    if survivors:
        print("uncaught mutants: %s" % " ".join(survivors))
        sys.exit(1)
    print("%d mutants, all caught" % checked)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"], required=True)
    draw_parser.add_argument("files", nargs="+")
    apply_parser = sub.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("out")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--workdir", required=True)
    run_parser.add_argument("--rtl-check", required=True)
    run_parser.add_argument("--constraint-check", required=True)
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--update", action="store_true")
    run_parser.add_argument("--baseline", action="store_true")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "apply":
        rows = {r["id"]: r for r in read_table()}
        print(apply(rows[args.id], Path(args.out)))
    else:
        run(args)


if __name__ == "__main__":
    main()
