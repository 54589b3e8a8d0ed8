# ============================================================================
# pending.py    misses that signoff/pending lists for the project's checks
# ============================================================================

import re

PENDING = "signoff/pending"

# The project's own keys carry no colon, since sign-off takes a key with one
# as NAME:CHECK.
UTILIZATION_KEY = "rf_slice_utilization"


def listed_percent(key):
    with open(PENDING) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                match = re.search(r"(\d+(?:\.\d+)?)%", line)
                if not match:
                    raise ValueError(f"{PENDING}: the row for {key} gives no figure in percent")
                return float(match.group(1))
    return None


# A listed miss stands only at the figure that its row gives, so that any
# other figure fails, and a row whose item passes fails too, since it must go.
def judge(verdict, item, ok, percent, key, detail, width):
    listed = listed_percent(key)
    if listed is None:
        verdict(item, ok, detail)
        return 0
    if ok:
        verdict(item, False, f"{detail}; {key} in {PENDING} lists a miss that is gone")
        return 0
    if f"{percent:.2f}" != f"{listed:.2f}":
        verdict(item, False, f"{detail}; {PENDING} lists {listed:.2f}% for {key}")
        return 0
    print(f"miss {item:{width}} {detail}; listed in {PENDING} as {key}", flush=True)
    return 1


# A check whose only misses are listed is open, not passed: it keeps exit
# status 0 for landing, as sign-off's SIGNOFF OPEN does.
def outcome(failures, misses):
    if failures:
        return "FAIL"
    return "OPEN" if misses else "PASS"
