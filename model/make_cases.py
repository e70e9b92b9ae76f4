import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from .runs import RUNS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 -m model.make_cases"


def build(name):
    run = next(factory for factory in RUNS if factory.__name__ == name)()
    return name, "\n".join(run.case_lines(COMMAND)) + "\n"


def main():
    parser = argparse.ArgumentParser(prog=COMMAND, description="Writes the bench's case files into tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare the files with fresh ones and write nothing")
    parser.add_argument("--only", nargs="*", help="runs to build")
    parser.add_argument("--dump", nargs=2, metavar=("RUN", "EPOCH"), help="print a run's expected words of one epoch offset")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.dump:
        name, offset = arguments.dump[0], int(arguments.dump[1], 0)
        run = next(factory for factory in RUNS if factory.__name__ == name)()
        words = run.datapath().outputs(offset)
        for index in range(len(words[0])):
            print(f"{index:4d} {words[0][index]:08x} {words[1][index]:08x}")
        return 0

    names = arguments.only or [factory.__name__ for factory in RUNS]
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(build, names))

    failed = 0
    for name, text in results:
        path = CASES / f"{name}.hex"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path.relative_to(ROOT)} differs from a fresh build")
                failed += 1
        else:
            CASES.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    if arguments.check:
        stale = sorted(set(path.stem for path in CASES.glob("*.hex")) - set(names)) if not arguments.only else []
        for name in stale:
            print(f"tests/cases/{name}.hex belongs to no run")
            failed += 1
        print(f"{len(results) - failed} case files match, {failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
