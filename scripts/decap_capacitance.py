#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py    Supply capacitance and leakage of decap cells
# ============================================================================
"""Usage: decap_capacitance.py [--cell NAME]... [--corners typ,slow,fast] BUILD_DIR

Writes one ngspice deck per cell and corner into BUILD_DIR, runs it and
writes BUILD_DIR/decap_capacitance.tsv. C is taken from the imaginary part
of the supply current of an AC analysis at the corner's supply voltage.
"""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")

# corner: model section, supply (V), temperature (C)
CORNERS = {
    "typ": ("mos_tt", 1.20, 25.0),
    "slow": ("mos_ss", 1.08, 125.0),
    "fast": ("mos_ff", 1.32, -40.0),
}

FREQUENCIES_HZ = (1e6, 1e7, 1e8, 1e9)
REPORT_FREQUENCY_HZ = 1e8

# Small-signal C must stay this close to its 100 MHz value across the sweep.
FLATNESS = 0.05

COLUMNS = ("cell", "corner", "vdd_v", "temp_c", "cap_ff", "cap_1mhz_ff", "cap_1ghz_ff",
           "esr_1ghz_ohm", "leakage_na", "leakage_nw")


class Failure(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    kit = pathlib.Path(root) / "ihp-sg13g2"
    spiceinit = kit / "libs.tech" / "ngspice" / ".spiceinit"
    netlist = kit / "libs.ref" / "sg13g2_stdcell" / "spice" / "sg13g2_stdcell.spice"
    for path in (spiceinit, netlist):
        if not path.is_file():
            raise Failure(f"{path} not found")
    return spiceinit, netlist


def write_deck(path, cell, corner, netlist):
    section, vdd, temp = CORNERS[corner]
    points = "\n".join(
        f"let c{index} = -imag(i(vsupply)[{index}])/(2*pi*{frequency:g})\n"
        f"let r{index} = real(-1/i(vsupply)[{index}])\n"
        f"echo \"result ac {frequency:g} $&c{index} $&r{index}\""
        for index, frequency in enumerate(FREQUENCIES_HZ)
    )
    path.write_text(f"""* {cell} supply capacitance, {corner} corner ({vdd:.2f} V, {temp:g} C)
.lib cornerMOSlv.lib {section}
.include {netlist}
.temp {temp:g}

Vsupply vdd 0 dc {vdd:.3f} ac 1
Xcell vdd 0 {cell}

.control
op
let leakage = -i(vsupply)
echo "result op $&leakage"
ac dec 1 {FREQUENCIES_HZ[0]:g} {FREQUENCIES_HZ[-1]:g}
{points}
.endc
.end
""")


def run_deck(folder, deck):
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"ngspice on {deck.name}: {error}")
    log = deck.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"ngspice exited {result.returncode} on {deck.name}, see {log}")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.lower().startswith("error")]
    if errors:
        raise Failure(f"ngspice on {deck.name}: {errors[0].strip()}")
    return result.stdout, log


def parse_results(output, log):
    leakage = None
    points = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] != "result":
            continue
        try:
            if fields[1] == "op" and len(fields) == 3:
                leakage = float(fields[2])
            elif fields[1] == "ac" and len(fields) == 5:
                points[float(fields[2])] = (float(fields[3]), float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"unparsed result line in {log}: {line.strip()}")
    if leakage is None:
        raise Failure(f"no operating point in {log}")
    missing = [frequency for frequency in FREQUENCIES_HZ if frequency not in points]
    if missing:
        raise Failure(f"no AC result at {missing[0]:g} Hz in {log}")
    return leakage, points


def measure(folder, cell, corner, netlist):
    deck = folder / f"{cell}_{corner}.cir"
    write_deck(deck, cell, corner, netlist)
    output, log = run_deck(folder, deck)
    leakage, points = parse_results(output, log)

    _, vdd, temp = CORNERS[corner]
    capacitance = points[REPORT_FREQUENCY_HZ][0]
    if not capacitance > 0 or not leakage > 0:
        raise Failure(f"{cell} {corner}: C = {capacitance:g} F, leakage = {leakage:g} A, not positive")
    for frequency, (value, _) in points.items():
        if abs(value / capacitance - 1) > FLATNESS:
            raise Failure(f"{cell} {corner}: C at {frequency:g} Hz is {value * 1e15:.2f} fF, "
                          f"off the {capacitance * 1e15:.2f} fF at 100 MHz")

    return {
        "cell": cell,
        "corner": corner,
        "vdd_v": f"{vdd:.2f}",
        "temp_c": f"{temp:g}",
        "cap_ff": f"{capacitance * 1e15:.3f}",
        "cap_1mhz_ff": f"{points[1e6][0] * 1e15:.3f}",
        "cap_1ghz_ff": f"{points[1e9][0] * 1e15:.3f}",
        "esr_1ghz_ohm": f"{points[1e9][1]:.3f}",
        "leakage_na": f"{leakage * 1e9:.4f}",
        "leakage_nw": f"{leakage * vdd * 1e9:.4f}",
    }


def main():
    parser = argparse.ArgumentParser(description="Supply capacitance of decap cells in ngspice")
    parser.add_argument("build_dir")
    parser.add_argument("--cell", action="append", help="cell name (default: both decap cells)")
    parser.add_argument("--corners", default="typ,slow,fast")
    arguments = parser.parse_args()

    cells = arguments.cell or list(CELLS)
    corners = [corner for corner in arguments.corners.split(",") if corner]
    folder = pathlib.Path(arguments.build_dir).resolve()

    try:
        unknown = [corner for corner in corners if corner not in CORNERS]
        if unknown or not corners:
            raise Failure(f"unknown corner {unknown[0] if unknown else '(none)'}")
        # The decks go to the build folder, which a clean clone keeps
        # inside the checkout, and nowhere else in it.
        repository = pathlib.Path(__file__).resolve().parent.parent
        build = (repository / "build").resolve()
        inside_build = folder == build or build in folder.parents
        if (folder == repository or repository in folder.parents) and not inside_build:
            raise Failure(f"{folder} lies inside the repository, outside its build folder")
        spiceinit, netlist = kit_paths()
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(spiceinit, folder / ".spiceinit")

        rows = []
        for cell in cells:
            for corner in corners:
                row = measure(folder, cell, corner, netlist)
                rows.append(row)
                print(f"decap {cell} {corner}: C = {float(row['cap_ff']):.2f} fF, "
                      f"leakage = {float(row['leakage_nw']):.3f} nW "
                      f"(ESR at 1 GHz {float(row['esr_1ghz_ohm']):.2f} ohm)")
    except Failure as error:
        print(f"DECAP CAPACITANCE FAIL: {error}")
        return 1

    table = folder / "decap_capacitance.tsv"
    with open(table, "w") as output:
        output.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(row[column] for column in COLUMNS) + "\n")
    print(f"decap capacitance: {len(rows)} rows in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
