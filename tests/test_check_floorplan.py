#!/usr/bin/env python3
# ===========================================================================
# test_check_floorplan.py  Floorplan check against bad tile and top inputs
# ===========================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Flow folders, as the Makefile names them
TILE_WORK = os.environ.get("TILE_WORK", os.path.join(ROOT, "build", "tile"))
TOP_WORK = os.environ.get("TOP_WORK", os.path.join(ROOT, "build", "cottontail"))
TILE_PLACED = os.path.join(TILE_WORK, "results", "ihp-sg13g2", "tile", "base", "3_3_place_gp.odb")
TOP_FLOORPLAN = os.path.join(TOP_WORK, "results", "ihp-sg13g2", "cottontail", "base", "2_floorplan.odb")
TILE_CASES = os.path.join(TILE_WORK, "check-cases")
TOP_CASES = os.path.join(TOP_WORK, "check-cases")


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def tile_check(*settings):
    return run(["make", "-s", "tile-check", f"TILE_WORK={TILE_WORK}", *settings])


def top_check(*settings):
    return run(["make", "-s", "top-check", f"TOP_WORK={TOP_WORK}", *settings])


def broken_copy(script, source, name, folder):
    os.makedirs(folder, exist_ok=True)
    case_db = os.path.join(folder, name)
    if os.path.exists(case_db):
        os.remove(case_db)
    env = dict(os.environ, SOURCE_DB=source, CASE_DB=case_db)
    code, output = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(CASES, script)], env)
    expect(f"{name} is written", code == 0 and os.path.exists(case_db), output)
    return case_db


def has_line(output, prefix):
    return any(line.startswith(prefix) for line in output.splitlines())


misses = []


def expect(name, condition, output):
    print(f"{'PASS' if condition else 'MISS'}  {name}")
    if not condition:
        misses.append(name)
        print(output)


def fails(name, result, line):
    code, output = result
    expect(name, code != 0 and has_line(output, f"FAIL  {line}"), output)


# ===========================================================================
# Tile
# ===========================================================================

# The lines that the bad inputs should turn must pass on the clean database.
if not os.path.exists(TILE_PLACED):
    print(f"MISS  no placed tile at {TILE_PLACED}; run make tile-place first")
    sys.exit(1)
code, output = tile_check()
expect("clean tile passes the pin rows", has_line(output, "PASS  pins weight_*"), output)
expect("clean tile passes the routing layer", has_line(output, "PASS  routing top layer"), output)
expect("clean tile passes the reset pins", has_line(output, "PASS  no asynchronous reset"), output)

fails("tile routed up to TopMetal1 fails",
      tile_check(f"TILE_CONFIG={os.path.join(CASES, 'tile_top_layer.mk')}"), "routing top layer")

moved = broken_copy("tile_pin_moved.tcl", TILE_PLACED, "pin_moved.odb", TILE_CASES)
fails("tile weight pin on the west edge fails", tile_check(f"TILE_CHECK_DB={moved}"), "pins weight_*")

wired = broken_copy("tile_reset_wired.tcl", TILE_PLACED, "reset_wired.odb", TILE_CASES)
fails("tile flop cleared by rst_n fails", tile_check(f"TILE_CHECK_DB={wired}"), "no asynchronous reset")

code, output = tile_check(f"TILE_CHECK_DB={os.path.join(TILE_CASES, 'missing.odb')}")
expect("missing tile database fails", code != 0, output)

# ===========================================================================
# Top
# ===========================================================================

if not os.path.exists(TOP_FLOORPLAN):
    print(f"MISS  no top floorplan at {TOP_FLOORPLAN}; run make top-floorplan first")
    sys.exit(1)
code, output = top_check()
for line in ("orientation u_weights/u_sram[0246]", "orientation u_tile[01]", "blockage notch",
             "pins coef_*", "routing layers", "chains"):
    expect(f"clean top passes {line}", has_line(output, f"PASS  {line}"), output)

sram_r0 = broken_copy("top_sram_r0.tcl", TOP_FLOORPLAN, "sram_r0.odb", TOP_CASES)
fails("even SRAMs at R0 fail", top_check(f"TOP_CHECK_DB={sram_r0}"), "orientation u_weights/u_sram[0246]")

unmirrored = broken_copy("top_tile_unmirrored.tcl", TOP_FLOORPLAN, "tile_unmirrored.odb", TOP_CASES)
fails("tile 1 at R0 fails", top_check(f"TOP_CHECK_DB={unmirrored}"), "orientation u_tile[01]")

notch_open = broken_copy("top_notch_open.tcl", TOP_FLOORPLAN, "notch_open.odb", TOP_CASES)
fails("notch without obstructions fails", top_check(f"TOP_CHECK_DB={notch_open}"), "blockage notch")

coef_north = broken_copy("top_coef_north.tcl", TOP_FLOORPLAN, "coef_north.odb", TOP_CASES)
fails("coef_* pins on the north edge fail", top_check(f"TOP_CHECK_DB={coef_north}"), "pins coef_*")

fails("routing stopped at Metal5 fails",
      top_check(f"TOP_CHECK_CONFIG={os.path.join(CASES, 'top_routing_layer.mk')}"), "routing layers")

fails("aclk chain left out fails",
      top_check(f"TOP_CHECK_CONFIG={os.path.join(CASES, 'top_chain_clocks.mk')}"), "chains")

code, output = top_check(f"TOP_CHECK_DB={os.path.join(TOP_CASES, 'missing.odb')}")
expect("missing top database fails", code != 0, output)

print(f"test_check_floorplan: {len(misses)} missed")
sys.exit(1 if misses else 0)
