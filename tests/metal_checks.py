#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, SCRIPTS)
sys.dont_write_bytecode = True

from check_layers import kit_folder, kit_layers  # noqa: E402

passed = failed = 0


# CASE RUNNER
# A bad input counts only when its check fails for its own reason. A
# check that could not run is expected only where the case says so.
def case(label, expected, *command):
    global passed, failed
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    try:
        done = subprocess.run([sys.executable] + list(command), capture_output=True, text=True,
                              timeout=300, env=environment, cwd=ROOT)
        lines = [line for line in done.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
        line, status = (lines[-1] if lines else f"no result line: {done.stderr.strip()[-200:]}"), done.returncode
    except subprocess.TimeoutExpired:
        line, status = "time-out after 300 s", None
    if expected == "pass":
        ok = line.startswith("PASS ") and status == 0
    elif expected == "fail":
        ok = line.startswith("FAIL ") and "cannot run" not in line and status == 1
    else:
        ok = line.startswith("FAIL ") and "cannot run" in line and status == 1
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'ok' if ok else 'WRONG'} {label} (expected {expected}): {line}")


# SMALL STREAMS
# Two cells in three places, with shapes on two front-end layers, a
# front-end label and M1, and top-level wiring on M2 and V1. The layer
# numbers are the kit's.
stack, names, front_end = kit_layers(kit_folder())
metal = {name: (number, 0) for number, name in stack.items()}
drawn = sorted(key for key in front_end if key[1] == 0)[:2]
labelled = sorted(key for key in front_end if key[1] != 0)[:1] or drawn[:1]
M2_PIN = next(key for key in names if key[0] == metal["M2"][0] and key[1] != 0)


def stream(path, cell_moved=False, wire_moved=False, label="VDD", without=(), metal_only=False, split=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("owasco_btb")
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")

    def shapes(cell, key):
        return cell.shapes(layout.layer(*key))

    if not metal_only:
        for box in ([db.Box(0, 0, 432, 1080), db.Box(432, 0, 864, 1080)] if split else [db.Box(0, 0, 864, 1080)]):
            shapes(inverter, drawn[0]).insert(box)
        shapes(inverter, drawn[1]).insert(db.Box(108, 216, 756, 288))
        shapes(inverter, labelled[0]).insert(db.Text(label, db.Trans(432, 1040)))
    shapes(inverter, metal["M1"]).insert(db.Box(380, 200, 452, 880))
    places = [0, 2160, 4320 + (216 if cell_moved else 0)]
    for x in reversed(places) if split else places:
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)))

    offset = 144 if wire_moved else 0
    shapes(top, metal["M2"]).insert(db.Path([db.Point(416, 540 + offset), db.Point(2576, 540 + offset)], 72))
    shapes(top, metal["V1"]).insert(db.Box(380, 504 + offset, 452, 576 + offset))
    shapes(top, M2_PIN).insert(db.Text("hit", db.Trans(2576, 540)))
    for key in without:
        layout.clear_layer(layout.layer(*key))
    layout.write(path)
    return path


def main():
    start = time.time()
    with tempfile.TemporaryDirectory() as work:
        def gds(name, **options):
            return stream(os.path.join(work, name + ".gds"), **options)

        base = gds("base")
        metal_change = gds("metal_change", wire_moved=True)
        split = gds("split", split=True)
        moved_cell = gds("moved_cell", cell_moved=True)
        relabelled = gds("relabelled", label="VSS")
        no_pin_layer = gds("no_pin_layer", wire_moved=True, without=[M2_PIN])
        metal_base = gds("metal_base", metal_only=True)
        metal_metal = gds("metal_metal", metal_only=True, wire_moved=True)

        # LAYERS
        layers = os.path.join(SCRIPTS, "check_layers.py")
        case("layers/same", "pass", layers, base, base)
        case("layers/metal_change", "pass", layers, base, metal_change)
        case("layers/split", "pass", layers, base, split)
        case("layers/moved_cell", "fail", layers, base, moved_cell)
        case("layers/relabelled", "fail", layers, base, relabelled)
        case("layers/no_pin_layer", "fail", layers, base, no_pin_layer)
        case("layers/nothing_below_m1", "fail", layers, metal_base, metal_metal)
        case("layers/no_stream", "cannot", layers, base, os.path.join(work, "absent.gds"))

        # BASE DIGEST
        digest_script = os.path.join(SCRIPTS, "base_digest.py")
        folder = os.path.join(CASES, "base_digest")
        placement = os.path.join(folder, "base.def")
        digest = os.path.join(work, "base_digest.txt")
        written = subprocess.run([sys.executable, digest_script, "write", digest, base, placement],
                                 capture_output=True, text=True, env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
        print(f"digest written (exit {written.returncode}): {written.stdout.strip() or written.stderr.strip()}")
        garbled = os.path.join(work, "garbled.txt")
        with open(digest) as source, open(garbled, "w") as out:
            for line in source:
                out.write(line.rsplit(" texts ", 1)[0] + "\n" if line.startswith("layer ") else line)
        verify = (digest_script, "verify")
        case("base_digest/same", "pass", *verify, digest, base, placement)
        case("base_digest/metal_change", "pass", *verify, digest, metal_change, placement)
        case("base_digest/split", "pass", *verify, digest, split, placement)
        case("base_digest/moved_component", "fail", *verify, digest, base, os.path.join(folder, "moved_component.def"))
        case("base_digest/other_filler", "fail", *verify, digest, base, os.path.join(folder, "other_filler.def"))
        case("base_digest/other_build", "fail", *verify, digest, moved_cell, placement)
        case("base_digest/garbled_digest", "cannot", *verify, garbled, base, placement)
        case("base_digest/no_digest", "cannot", *verify, os.path.join(work, "absent.txt"), base, placement)

    # NETS
    nets = os.path.join(SCRIPTS, "check_nets.py")
    folder = os.path.join(CASES, "nets")
    for name, other, listed, expected in [
            ("same", "base", "none", "pass"),
            ("same_routing", "same_routing", "none", "pass"),
            ("moved_wire", "moved_wire", "none", "fail"),
            ("moved_wire_listed", "moved_wire", "moved_net", "pass"),
            ("lost_pin", "lost_pin", "none", "fail"),
            ("moved_stripe", "moved_stripe", "none", "fail"),
            ("new_net", "new_net", "none", "fail"),
            ("new_net_listed", "new_net", "new_net", "pass"),
            ("stale_list", "base", "stale", "fail"),
            ("truncated", "truncated", "none", "cannot")]:
        case(f"nets/{name}", expected, nets, os.path.join(folder, "base.def"),
             os.path.join(folder, other + ".def"), os.path.join(folder, listed + ".txt"))

    print(f"run time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
