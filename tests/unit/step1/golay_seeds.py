#!/usr/bin/env python3
"""Seeds of the outer Golay correlator in the step-1 matched filter.

Stage k has a delay of 8, 4, 1 or 2 units of 16 chips and forms
a = a' + w d(b') and b = a' - w d(b'). We list every seed set whose output
branch has the outer sequence of W-CDMA Mobile Communications System,
chapter 2, section 2.2.2.1 as its impulse response, and fail unless the
seeds given (by default the filter's) are one of them.
"""

import itertools
import sys

OUTER = [1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1]
DELAYS = [8, 4, 1, 2]


def response(seeds, branch):
    upper = {0: 1}
    lower = {0: 1}
    for delay, seed in zip(DELAYS, seeds):
        delayed = {tap + delay: value for tap, value in lower.items()}
        new_upper = dict(upper)
        new_lower = dict(upper)
        for tap, value in delayed.items():
            new_upper[tap] = new_upper.get(tap, 0) + seed * value
            new_lower[tap] = new_lower.get(tap, 0) - seed * value
        upper, lower = new_upper, new_lower
    taps = upper if branch == "a" else lower
    return [taps.get(tap, 0) for tap in range(16)]


def main():
    chosen = tuple(int(word) for word in sys.argv[1:5]) if len(sys.argv) > 1 else (-1, -1, 1, -1)
    # The filter is causal, so tap d holds the code chip block 15 - d.
    target = OUTER[::-1]
    solutions = []
    for seeds in itertools.product([1, -1], repeat=4):
        for branch in "ab":
            if response(seeds, branch) == target:
                solutions.append((seeds, branch))
    for seeds, branch in solutions:
        print(f"seeds {seeds} branch {branch}")
    if (chosen, "a") in solutions:
        print(f"outer Golay seeds {chosen} with branch a: pass")
        return 0
    print(f"outer Golay seeds {chosen} with branch a: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
