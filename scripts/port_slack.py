#!/usr/bin/env python3
"""Worst slack of each group of ports, read from a sign-off run's timing facts

The facts give each endpoint's worst path, so an input group's figure is the worst over the endpoints whose
worst path starts at one of its ports, and "none" means that no endpoint's worst path of that kind does.
"""

import csv
import fnmatch
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# groups as the integration guide gives them: a name, the side the ports stand on, and the ports
GROUPS = [
    ("ing_* (inputs)", "from", ["ing_*"]),
    ("fwd_ready (input)", "from", ["fwd_ready"]),
    ("fwd_valid, fwd_data (outputs)", "to", ["fwd_valid", "fwd_data*"]),
    ("egr_tready (input)", "from", ["egr_tready"]),
    ("the other egr_* ports (outputs)", "to", ["egr_tvalid", "egr_tdata*", "egr_tkeep*", "egr_tlast", "egr_tuser*"]),
    ("ahb_* inputs", "from", ["ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hwdata*", "ahb_hready"]),
    ("ahb_* outputs", "to", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata*"]),
]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    if len(sys.argv) != 2:
        print("Usage: port_slack.py SIGNOFF_OUT")
        return 2
    timing = Path(sys.argv[1]) / "timing" / "func"
    for corner in CORNERS:
        facts = timing / corner / "sta.tsv"
        if not facts.is_file():
            print(f"port slack: FAIL, cannot read {facts}")
            return 2
        # A slack row reads: slack, max or min, check, flag, value in ns, endpoint, startpoint.
        rows = []
        with open(facts) as text:
            for fields in csv.reader(text, delimiter="\t"):
                if fields and fields[0] == "slack":
                    if len(fields) != 7:
                        print(f"port slack: FAIL, cannot read the row {fields} of {facts}")
                        return 2
                    rows.append(fields)
        for label, side, patterns in GROUPS:
            figures = []
            for delay, checks in (("max", {"setup", "output setup"}), ("min", {"hold", "output hold"})):
                values = [float(row[4]) for row in rows if row[1] == delay and row[2] in checks
                          and matches(row[6] if side == "from" else row[5], patterns)]
                if not values:
                    figures.append("none")
                else:
                    figures.append(f"{min(values):+.3f}")
            print(f"port slack: {corner} {label}: {figures[0]} / {figures[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
