import os
import subprocess
import sys

import klayout.db as kdb

WORK = "build/checks/selftest/pll"
LEF = "views/mlse_pll.lef"
PLL_X, PLL_Y = 150.0, 200.0


def write_case(name, extra_shapes):
    os.makedirs(WORK, exist_ok=True)
    def_file = f"{WORK}/{name}.def"
    with open(def_file, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN mlse_top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"COMPONENTS 1 ;\n- u_pll mlse_pll + FIXED ( {int(PLL_X * 1000)} {int(PLL_Y * 1000)} ) N ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("mlse_top")
    supply = layout.layer(60, 0)
    top.shapes(supply).insert(kdb.DBox(PLL_X + 1.0, PLL_Y + 4.0, PLL_X + 2.0, PLL_Y + 5.0))
    for (number, datatype), box in extra_shapes:
        top.shapes(layout.layer(number, datatype)).insert(box)
    gds = f"{WORK}/{name}.gds"
    layout.write(gds)
    return gds, def_file


def run(gds, def_file, lef=LEF):
    result = subprocess.run([sys.executable, "flow/checks/pll_layers.py", "--gds", gds, "--def", def_file,
                             "--lef", lef], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1]


def main():
    cases = [
        ("clean", [((70, 0), kdb.DBox(PLL_X + 5, PLL_Y + 5, PLL_X + 6, PLL_Y + 25))], True),
        ("m5_over_pll", [((50, 0), kdb.DBox(PLL_X + 10, PLL_Y + 10, PLL_X + 10.024, PLL_Y + 20))], False),
        ("m6_off_pin", [((60, 0), kdb.DBox(PLL_X + 10, PLL_Y + 14, PLL_X + 12, PLL_Y + 14.1))], False),
        ("via_over_pll", [((21, 0), kdb.DBox(PLL_X + 20, PLL_Y + 15, PLL_X + 20.018, PLL_Y + 15.018))], False),
    ]
    wrong = 0
    for name, shapes, should_pass in cases:
        code, last = run(*write_case(name, shapes))
        verdict = "right" if (code == 0) == should_pass else "WRONG"
        wrong += verdict == "WRONG"
        print(f"{verdict} {name}: {last}")
    gds, def_file = write_case("clean", [])
    code, last = run(gds, def_file, lef=f"{WORK}/missing.lef")
    verdict = "right" if code != 0 else "WRONG"
    wrong += verdict == "WRONG"
    print(f"{verdict} missing LEF: {last}")
    if wrong:
        print(f"FAIL the PLL layer check judged {wrong} cases wrongly")
        sys.exit(1)
    print("PASS the PLL layer check judged every case right")


if __name__ == "__main__":
    main()
