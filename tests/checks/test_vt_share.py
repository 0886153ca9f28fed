#!/usr/bin/env python3
import os
import re
import subprocess
import sys

WORK = "build/checks/selftest/vt"


def netlist(slvt, rvt, extra=""):
    """A top with two instances of one block, so that the block's cells count twice."""
    cells = [f" INVx1_ASAP7_75t_SL slvt_{index} (.A(a), .Y());" for index in range(slvt)]
    cells += [f" INVx1_ASAP7_75t_R rvt_{index} (.A(a), .Y());" for index in range(rvt)]
    return "\n".join([
        "module block (a);", " input a;", *cells, extra, "endmodule", "",
        "module top (a);", " input a;", " block u_first (.a(a));", " block u_second (.a(a));",
        " TAPCELL_ASAP7_75t_R tap ();", " fakeregfile_128x64 u_macro ();", "endmodule", ""])


CASES = [
    ("slvt_36", netlist(36, 64), 1, r"FAIL SLVT share 36\.00 % is above 35 %"),
    ("slvt_35", netlist(35, 65), 0, r"PASS SLVT share 35\.00 %"),
    ("unknown", netlist(10, 89, " sky130_fd_sc_hd__inv_1 stray (.A(a), .Y());"), 1,
     r"FAIL cells of no known flavour: sky130_fd_sc_hd__inv_1 \(2\)"),
    ("empty", netlist(0, 0), 1, r"FAIL no cells counted"),
]


def main():
    os.makedirs(WORK, exist_ok=True)
    results = []
    for name, text, expected_status, expected in CASES + [("missing", None, 1, r"FAIL missing netlist")]:
        path = os.path.join(WORK, f"{name}.v")
        if text is not None:
            with open(path, "w") as file:
                file.write(text)
        result = subprocess.run([sys.executable, "flow/checks/vt_share.py", "--netlist", path, "--top", "top",
                                 "--macro", "fakeregfile_128x64"], capture_output=True, text=True)
        judged = result.returncode == expected_status and re.search(expected, result.stdout)
        verdict = next((line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))), "none")
        print(f"{'right' if judged else 'WRONG'} {name}: {verdict}")
        results.append(bool(judged))
    if all(results):
        print(f"PASS the SLVT check judged all {len(results)} netlists right")
        return 0
    print("FAIL the SLVT check misjudged a netlist")
    return 1


if __name__ == "__main__":
    sys.exit(main())
