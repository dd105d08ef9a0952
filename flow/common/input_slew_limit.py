"""Give every input pin of a timing view a max_transition.

Usage: input_slew_limit.py LIB LIMIT

write_timing_model leaves input pins without a slew limit, so neither the
top's repair nor sign-off looks at the nets that drive them. The limit is
written in the view's time unit, and the script stops if the view already
has one or has no input pin.
"""

import re
import sys


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    text = open(path).read()
    if "max_transition" in text:
        raise SystemExit(f"input_slew_limit: {path} already has max_transition")
    pattern = re.compile(r"^(\s*)direction\s*:\s*input\s*;\s*$", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(0)}\n{m.group(1)}max_transition : {limit:.1f};", text)
    if count == 0:
        raise SystemExit(f"input_slew_limit: no input pin in {path}")
    open(path, "w").write(text)
    print(f"input_slew_limit: {count} input pins and buses of {path} limited to {limit:.1f}")


if __name__ == "__main__":
    main()
