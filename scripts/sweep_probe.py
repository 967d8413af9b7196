"""Sweep outcomes on release 1.3's RTL"""
import argparse
import pathlib
import re
import sys

# The restart sweep fails in the last bit period of each even timeslot and the first of the odd one after it
EXPECTED_BITS = sorted([16 * pair + 7 for pair in range(16)] + [16 * pair + 8 for pair in range(16)])


def read_run(bench, name):
    path = bench / f"run.{name}.log"
    if not path.is_file():
        raise SystemExit(f"sweep_probe: FAIL no log {path}")
    text = path.read_text(errors="replace")
    if "BENCH PASS" in text:
        return text, True
    if "BENCH FAIL" in text:
        return text, False
    raise SystemExit(f"sweep_probe: FAIL no verdict in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", type=pathlib.Path, help="the bench folder of the sign-off run")
    args = parser.parse_args()
    problems = []

    # Release 1.4's outcome on release 1.3's RTL
    text, passed = read_run(args.bench, "test=restart_sweep,points=all")
    failed = sorted(int(bit) for bit in re.findall(r"^restart_sweep: bit (\d+) .*FAIL", text, re.M))
    points = len(re.findall(r"^restart_sweep: bit \d+ ", text, re.M))
    print(f"sweep_probe: restart sweep, release 1.4 outcome: {len(failed)} of {points} bit periods failed: "
          f"{' '.join(map(str, failed))}")
    if passed or points != 256 or failed != EXPECTED_BITS:
        problems.append("the restart sweep did not fail at exactly the last bit of each even timeslot and the first "
                        "of each odd one")

    text, passed = read_run(args.bench, "test=late_load")
    rows = re.findall(r"^late_load: timeslot \d+, toggle [^\n]* row (\d)(?:, [^\n]*)? (PASS|FAIL)(?::[^\n]*)?$", text,
                      re.M)
    late = [verdict for row, verdict in rows if row == "2"]
    print(f"sweep_probe: late loads, release 1.4 outcome: {sum(v == 'FAIL' for v in late)} of {len(late)} points "
          f"of the late row failed, {sum(v == 'FAIL' for _, v in rows)} of {len(rows)} points in all")
    if passed or not late or any(verdict != "FAIL" for verdict in late):
        problems.append("a late load that release 1.4 drops did not fail")

    # Release 1.3's own outcome
    for name in ("test=restart_sweep,points=all,release=13", "test=late_load,release=13"):
        text, passed = read_run(args.bench, name)
        print(f"sweep_probe: {name}: {'PASS' if passed else 'FAIL'}")
        if not passed:
            problems.append(f"{name} did not pass")

    if problems:
        print(f"sweep_probe: FAIL {'; '.join(problems)}")
        sys.exit(1)
    print("sweep_probe: PASS")


if __name__ == "__main__":
    main()
