#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py
# Static drop of the top and a partition, added
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The specification allows 3% per rail at 1.25 times the sustained-solve
# power. Drop is linear in current, so that is 2.4% at the workload's
# power, of which the top takes 2.0% and a partition 0.4%.
LIMITS = {"top": 2.0, "partition": 0.4}
SUM_LIMIT = 2.4
POWER_SCALE = 1.25
SCALED_LIMIT = 3.0

LEVELS = {"top": "sptrsv_engine", "partition": "solve_partition"}
MACRO_POWER_MW = {"fakeram_256x64": 3.0, "fakeram7_256x32": 2.0, "fakeram7_2048x39": 5.0}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


class Failure(Exception):
    pass


# ======================================================================
# Sign-off reports
# ======================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def from_report(path, level):
    """The level's drop from its sign-off report, or None where it has none."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} not readable as a sign-off report: {error}")
    if not isinstance(report, dict) or "checks" not in report:
        raise Failure(f"{path} has no checks")

    check = report["checks"].get("ir") or {}
    figures = dict(report.get("figures") or {})
    figures.update(check.get("figures") or {})
    if "ir_drop_pct" not in figures:
        if check.get("status") in ("fail", "error"):
            raise Failure(f"{path}: the ir check {check['status']}ed without a figure")
        return None
    # A figure is a bare number, or a table whose value is the number
    def number(entry):
        return entry["value"] if isinstance(entry, dict) and "value" in entry else entry

    try:
        drop = float(number(figures["ir_drop_pct"]))
    except (TypeError, ValueError):
        raise Failure(f"{path}: ir_drop_pct '{figures['ir_drop_pct']}' is not a number")

    # The figure counts only for the database it was measured on
    databases = [name for name in (report.get("inputs") or {}) if name.endswith((".odb", ".def"))]
    database = databases[0] if databases else "unknown database"
    current = ROOT / database
    if databases and current.is_file() and sha256(current) != report["inputs"][database]:
        raise Failure(f"{path}: {database} has changed since the sign-off run")
    figure = {"level": level, "source": f"sign-off report {path}", "database": database,
              "nets": {"worst rail": drop}, "estimate": False}
    if "power_mw" in figures:
        figure["power_mw"] = float(number(figures["power_mw"]))
    return figure


# ======================================================================
# Own runs
# ======================================================================

def liberty_files():
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [library / f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  library / f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"]
    return files + [library / f"{name}.lib" for name in MACRO_POWER_MW]


def own_run(level, database, spef, work, threads, instance_power):
    reports = work / level
    reports.mkdir(parents=True, exist_ok=True)
    for path in [database, spef] if spef else [database]:
        if not path.is_file():
            raise Failure(f"{level}: missing {path}")
    environment = dict(os.environ)
    environment.update({
        "IR_DB": str(database),
        "IR_SPEF": str(spef) if spef else "",
        "IR_LIBERTY": " ".join(str(path) for path in liberty_files()),
        "IR_SDC": str(ROOT / "constraints" / LEVELS[level] / "func.sdc"),
        "IR_REPORTS": str(reports),
        "IR_SOURCE_TYPE": "BUMPS" if level == "top" else "FULL",
        "IR_BUMP_PITCH": "50",
        "IR_BUMP_SIZE": "16",
        "IR_MACRO_POWER": " ".join(f"{name} {power}" for name, power in MACRO_POWER_MW.items()),
        "IR_INSTANCE_POWER": " ".join(f"{name} {power:.3f}" for name, power in instance_power.items()),
    })
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads), str(ROOT / "scripts" / "power" / "ir_drop.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (reports / "ir_drop.log").write_text(output)
    failures = [line for line in output.splitlines() if line.startswith("FAIL ") or "[ERROR" in line]
    if result.returncode != 0 or failures:
        raise Failure(f"{level}: analyze_power_grid run failed: {' '.join(failures[:2])} (see {reports / 'ir_drop.log'})")

    nets, power = {}, None
    for block in re.split(r"^IR net ", output, flags=re.M)[1:]:
        net = block.split()[0]
        drop = re.search(r"Percentage drop\s*:\s*([-\d.eE+]+)\s*%", block)
        total = re.search(r"Total power\s*:\s*([-\d.eE+]+)\s*W", block)
        if drop is None or total is None:
            raise Failure(f"{level}: no drop reported for {net} (see {reports / 'ir_drop.log'})")
        nets[net] = float(drop.group(1))
        power = float(total.group(1))
    if set(nets) != {"VDD", "VSS"}:
        raise Failure(f"{level}: drop found for {sorted(nets)} only (see {reports / 'ir_drop.log'})")
    notes = ["vectorless activity"] + (["parasitics estimated from placement"] if not spef else [])
    return {"level": level, "source": f"own analyze_power_grid run ({', '.join(notes)})", "database": str(database),
            "nets": nets, "power_mw": power * 1e3, "estimate": True}


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build" / "signoff",
                        help="folder of the sign-off reports, NAME/report.json")
    parser.add_argument("--levels", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--top-db", default="6_final.odb")
    parser.add_argument("--partition-db", default="6_final.odb")
    parser.add_argument("--spef", default="5_route.spef", help="SPEF of each level, or 'none' to estimate")
    parser.add_argument("--own", action="store_true",
                        help="run analyze_power_grid where a sign-off report has no drop")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    lines = []
    failed = 0

    def say(text):
        print(text)
        lines.append(text)

    # The partition comes first, because its power feeds the top's run
    found = {}
    for level in ("partition", "top"):
        try:
            report = arguments.signoff / LEVELS[level] / "report.json"
            figure = from_report(report, level) if report.is_file() else None
            if figure is None and not arguments.own:
                raise Failure(f"{level}: no static drop in {report}")
            if figure is None:
                directory = arguments.levels.resolve() / LEVELS[level]
                database = directory / (arguments.top_db if level == "top" else arguments.partition_db)
                spef = None if arguments.spef == "none" else directory / arguments.spef
                power = {}
                if level == "top":
                    if "partition" not in found or "power_mw" not in found["partition"]:
                        raise Failure("top: the partition's power is needed, from its report or an own run")
                    power = {name: found["partition"]["power_mw"] for name in PARTITIONS}
                figure = own_run(level, database, spef, build, arguments.threads, power)
            found[level] = figure
        except Failure as error:
            say(f"FAIL ir {level}: {error}")
            failed += 1

    say("")
    say(f"{'level':<10} {'rail':<11} {'drop %':>7} {'limit %':>8}  source, database")
    for level in ("top", "partition"):
        if level not in found:
            continue
        figure = found[level]
        for net, drop in figure["nets"].items():
            say(f"{level:<10} {net:<11} {drop:>7.3f} {LIMITS[level]:>8.1f}  {figure['source']}, {figure['database']}")
        worst = max(figure["nets"].values())
        verdict = "PASS" if worst <= LIMITS[level] else "FAIL"
        failed += verdict == "FAIL"
        say(f"{verdict} ir {level}: {worst:.3f}% against {LIMITS[level]:.1f}%"
            + (" (estimate)" if figure["estimate"] else ""))

    if len(found) == 2:
        top, partition = found["top"]["nets"], found["partition"]["nets"]
        # Rails add by name where both levels give them, else worst to worst
        if set(top) == set(partition):
            sums = {net: top[net] + partition[net] for net in top}
        else:
            sums = {"worst rail": max(top.values()) + max(partition.values())}
        total = max(sums.values())
        estimate = found["top"]["estimate"] or found["partition"]["estimate"]
        say("")
        for net, value in sums.items():
            say(f"{'sum':<10} {net:<11} {value:>7.3f} {SUM_LIMIT:>8.1f}")
        say(f"{'at 1.25x':<10} {'worst':<11} {total * POWER_SCALE:>7.3f} {SCALED_LIMIT:>8.1f}")
        good = total <= SUM_LIMIT and total * POWER_SCALE <= SCALED_LIMIT
        failed += not good
        say(f"{'PASS' if good else 'FAIL'} ir sum: {total:.3f}% against {SUM_LIMIT:.1f}%, "
            f"{total * POWER_SCALE:.3f}% at {POWER_SCALE}x power against {SCALED_LIMIT:.1f}%"
            + (" (estimate)" if estimate else ""))
        if estimate:
            say("note: a figure from an own run is a vectorless estimate, not the sign-off figure")
    else:
        say("FAIL ir sum: a level has no figure")
        failed += 1

    (build / "ir_table.txt").write_text("\n".join(lines) + "\n")
    print(f"table: {build / 'ir_table.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
