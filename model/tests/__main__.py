"""Run the model-level checks"""

import argparse
import sys
import time

from . import CHECKS, INJECT


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.tests")
    parser.add_argument("names", nargs="*", help="run only checks whose name contains one of these")
    parser.add_argument("--inject", action="append", default=[], choices=["rotation"],
                        help="break the model on purpose to see a check fail")
    args = parser.parse_args(argv)
    INJECT.update(args.inject)
    if INJECT:
        print(f"fault injected: {', '.join(sorted(INJECT))}", flush=True)
    passed = failed = 0
    for name, check in CHECKS:
        if args.names and not any(word in name for word in args.names):
            continue
        print(f"{name} ...", flush=True)
        start = time.time()
        try:
            good, message = check()
        except Exception as error:
            good, message = False, f"raised {type(error).__name__}: {error}"
        verdict = "PASS" if good else "FAIL"
        print(f"  {verdict} {message} ({time.time() - start:.1f} s)", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
