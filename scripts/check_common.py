# Shared pass and fail handling of the project checks

import sys
import traceback


class CheckError(Exception):
    pass


def run(name, main):
    # Report one verdict line
    try:
        summary = main()
    except CheckError as error:
        print(f"FAIL {name}: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {name}: the check crashed", flush=True)
        sys.exit(1)
    print(f"PASS {name}: {summary}", flush=True)
    sys.exit(0)


def step(name, text):
    print(f"{name}: {text}", flush=True)
