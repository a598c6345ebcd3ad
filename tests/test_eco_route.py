"""The ECO route step: every other net held as special wiring, the routed nets spliced back, and the checks."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
START = CASES / "eco_route_start.def"
ROUTED = CASES / "eco_route_routed.def"
NETS = CASES / "eco_route_nets.txt"
TECH = CASES / "eco_route_tech.lef"
CELLS = CASES / "eco_route_cells.lef"


def run(*words):
    command = [sys.executable, str(ROOT / "scripts" / "eco_route.py"), *[str(word) for word in words]]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def edited(tmp_path, source, old, new, name="edited.def"):
    text = source.read_text()
    assert old in text
    copy = tmp_path / name
    copy.write_text(text.replace(old, new))
    return copy


def listed(tmp_path, *names):
    path = tmp_path / "nets.txt"
    path.write_text("".join(name + "\n" for name in names))
    return path


def hold(tmp_path, start=START, nets=NETS):
    out = tmp_path / "scratch.def"
    return run("hold", "--def", start, "--nets", nets, "--lef", TECH, "--out", out), out


def splice(tmp_path, routed=ROUTED, start=START):
    out = tmp_path / "final.def"
    return run("splice", "--def", start, "--routed", routed, "--nets", NETS, "--lef", TECH, "--out", out), out


def compare(final, start=START, nets=NETS):
    return run("compare", "--start", start, "--final", final, "--nets", nets, "--lef", TECH)


def connect(layout, nets=NETS):
    return run("connect", "--def", layout, "--nets", nets, "--lef", TECH, CELLS)


# hold

def test_hold_moves_other_nets_into_special_wiring(tmp_path):
    result, out = hold(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "2 nets held as special nets (4 wires, 8 vias, 1 patches), 1 nets to route" in result.stdout
    text = out.read_text()
    assert "SPECIALNETS 3 ;" in text and "NETS 2 ;" in text
    assert "    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL ;\n" in text
    assert "    - n_bare ( u_d Y ) + USE SIGNAL ;\n" in text
    # Ends are drawn out by half the width, or by the point's own extension.
    assert "      + ROUTED M2 18 ( 3144 1161 ) ( 5162 1161 )\n" in text
    assert "      NEW M1 0 ( 5153 1161 ) VIA12_2C\n" in text
    assert "      + RECT M2 ( 5130 1152 ) ( 5167 1170 ) ;\n" in text
    # n_clk: widths of its rule, the default width where it tapers, and a via inside a path
    assert "    - n_clk ( u_a A ) ( u_c Y ) + USE CLOCK\n" in text
    assert "      + ROUTED M3 36 ( 1063 1197 ) ( 1063 1718 )\n" in text
    assert "      NEW M3 0 ( 1063 1700 ) VIA23\n      NEW M2 36 ( 1045 1700 ) ( 5063 1700 )\n" in text
    assert "      NEW M3 18 ( 5063 1206 ) ( 5063 1709 )\n" in text
    assert text.count("+ ROUTED") == 3


def test_hold_leaves_the_rest_of_the_layout(tmp_path):
    result, out = hold(tmp_path)
    assert result.returncode == 0, result.stderr
    before, after = START.read_text(), out.read_text()
    assert after.startswith(before[:before.index("SPECIALNETS")])
    assert before[before.index("    - VDD ("):before.index("END SPECIALNETS")] in after


def test_hold_refuses_a_net_it_cannot_find(tmp_path):
    result, _ = hold(tmp_path, nets=listed(tmp_path, "n_gone"))
    assert result.returncode == 2
    assert "1 listed nets are not in the NETS" in result.stderr


def test_hold_refuses_a_slanted_segment(tmp_path):
    start = edited(tmp_path, START, "( 3153 1161 ) ( 5153 * )", "( 3153 1161 ) ( 5153 1200 )")
    result, _ = hold(tmp_path, start=start)
    assert result.returncode == 2
    assert "is neither straight nor a point" in result.stderr


def test_hold_refuses_a_layer_without_width(tmp_path):
    start = edited(tmp_path, START, "+ ROUTED M2 ( 3153 1161 )", "+ ROUTED M10 ( 3153 1161 )")
    result, _ = hold(tmp_path, start=start)
    assert result.returncode == 2
    assert "gives layer M10 no default width" in result.stderr


# splice

def test_splice_takes_only_the_listed_wiring(tmp_path):
    result, out = splice(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 via definitions added" in result.stdout
    text = out.read_text()
    assert ("    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL\n      + ROUTED M2 ( 1153 1251 ) ( 3063 * )\n"
            "      NEW M1 ( 1153 1251 ) VIA12_R\n      NEW M1 ( 3063 1251 ) VIA12 ;\n") in text
    assert "VIAS 2 ;" in text and "    - VIA12_R + RECT M1" in text
    start = START.read_text()
    middle = slice(start.index("COMPONENTS"), start.index("NETS 4 ;"))
    assert text[text.index("COMPONENTS"):text.index("NETS 4 ;")] == start[middle]


def test_splice_of_the_start_wiring_gives_the_start_back(tmp_path):
    stripped = edited(tmp_path, START, "+ USE SIGNAL\n      + ROUTED M2 ( 1153 1215 ) ( 3063 * )\n"
                      "      NEW M1 ( 1153 1215 ) VIA12\n      NEW M1 ( 3063 1215 ) VIA12 ;", "+ USE SIGNAL ;")
    result, out = splice(tmp_path, routed=START, start=stripped)
    assert result.returncode == 0, result.stderr
    assert out.read_bytes() == START.read_bytes()


def test_splice_takes_the_pins_in_any_order(tmp_path):
    routed = edited(tmp_path, ROUTED, "- n_a ( u_a Y ) ( u_b A )", "- n_a ( u_b A ) ( u_a Y )")
    result, out = splice(tmp_path, routed=routed)
    assert result.returncode == 0, result.stderr
    assert "    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL\n      + ROUTED M2 ( 1153 1251 )" in out.read_text()


def test_splice_refuses_a_net_with_other_pins(tmp_path):
    routed = edited(tmp_path, ROUTED, "- n_a ( u_a Y ) ( u_b A )", "- n_a ( u_a Y ) ( u_d A )")
    result, _ = splice(tmp_path, routed=routed)
    assert result.returncode == 2
    assert "net n_a joins other pins" in result.stderr


def test_splice_refuses_a_net_left_unrouted(tmp_path):
    routed = edited(tmp_path, ROUTED, "+ USE SIGNAL\n      + ROUTED M2 ( 1153 1251 ) ( 3063 * )\n"
                    "      NEW M1 ( 1153 1251 ) VIA12_R\n      NEW M1 ( 3063 1251 ) VIA12 ;", "+ USE SIGNAL ;")
    result, _ = splice(tmp_path, routed=routed)
    assert result.returncode == 2
    assert "net n_a has no wiring" in result.stderr


def test_splice_refuses_an_unknown_via(tmp_path):
    routed = edited(tmp_path, ROUTED, "( 3063 1251 ) VIA12 ;", "( 3063 1251 ) VIA12_X ;")
    result, _ = splice(tmp_path, routed=routed)
    assert result.returncode == 2
    assert "via VIA12_X is defined in neither" in result.stderr


# compare

def test_compare_passes_the_spliced_layout(tmp_path):
    _, final = splice(tmp_path)
    result = compare(final)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 4 nets not listed, 0 differ" in result.stdout
    assert "PASS 4 pieces of M8/V8/M9 wiring and pins, 0 gone and 0 new" in result.stdout


def test_compare_fails_on_a_moved_neighbour(tmp_path):
    _, final = splice(tmp_path)
    moved = edited(tmp_path, final, "( 3153 1161 ) ( 5153 * )", "( 3153 1161 ) ( 5154 * )", "moved.def")
    result = compare(moved)
    assert result.returncode == 1
    assert "FAIL 4 nets not listed, 1 differ from" in result.stdout and "such as NETS n_b" in result.stdout
    assert "compare: FAIL" in result.stdout


def test_compare_fails_on_a_moved_supply_strap(tmp_path):
    _, final = splice(tmp_path)
    moved = edited(tmp_path, final, "( 8000 0 ) ( 8000 10000 )", "( 8040 0 ) ( 8040 10000 )", "moved.def")
    result = compare(moved)
    assert result.returncode == 1
    assert "such as SPECIALNETS VDD" in result.stdout
    assert "FAIL 4 pieces of M8/V8/M9 wiring and pins, 1 gone and 1 new" in result.stdout


def test_compare_fails_on_a_listed_net_that_reaches_m8(tmp_path):
    _, final = splice(tmp_path)
    climbed = edited(tmp_path, final, "      NEW M1 ( 3063 1251 ) VIA12 ;",
                     "      NEW M1 ( 3063 1251 ) VIA12\n      NEW M7 ( 3063 1251 ) VIA78 ;", "climbed.def")
    result = compare(climbed)
    assert result.returncode == 1
    assert "PASS 4 nets not listed, 0 differ" in result.stdout
    assert ("FAIL 4 pieces of M8/V8/M9 wiring and pins, 0 gone and 1 new, "
            "such as n_a NEW M7 ( 3063 1251 ) VIA78\n") in result.stdout


def test_compare_fails_on_a_changed_supply_pin(tmp_path):
    _, final = splice(tmp_path)
    moved = edited(tmp_path, final, "+ LAYER M9 ( -200 -5000 ) ( 200 5000 )", "+ LAYER M9 ( -200 -4000 ) ( 200 5000 )",
                   "pin.def")
    result = compare(moved)
    assert result.returncode == 1
    assert "FAIL 4 pieces of M8/V8/M9 wiring and pins, 1 gone and 1 new" in result.stdout


def test_compare_fails_on_a_redefined_via(tmp_path):
    _, final = splice(tmp_path)
    changed = edited(tmp_path, final, "+ ENCLOSURE 0 2 5 0", "+ ENCLOSURE 0 2 9 0", "via.def")
    result = compare(changed)
    assert result.returncode == 1
    assert "FAIL 1 via definitions" in result.stdout and "such as VIA12_2C" in result.stdout


# connect

def test_connect_passes_every_routed_net(tmp_path):
    _, final = splice(tmp_path)
    result = connect(final, nets=listed(tmp_path, "n_a", "n_b", "n_clk"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 3 nets, 0 open or with loose wiring" in result.stdout


def test_connect_finds_a_missing_via(tmp_path):
    _, final = splice(tmp_path)
    broken = edited(tmp_path, final, "      NEW M1 ( 1153 1251 ) VIA12_R\n", "", "open.def")
    result = connect(broken)
    assert result.returncode == 1
    assert "FAIL n_a: open, its 2 pins fall into 2 parts" in result.stdout


def test_connect_finds_loose_wiring(tmp_path):
    _, final = splice(tmp_path)
    loose = edited(tmp_path, final, "      NEW M1 ( 3063 1251 ) VIA12 ;",
                   "      NEW M1 ( 3063 1251 ) VIA12\n      NEW M3 ( 2000 2000 ) ( * 2400 ) ;", "loose.def")
    result = connect(loose)
    assert result.returncode == 1
    assert "FAIL n_a: 1 pieces of wiring touch no pin" in result.stdout


def test_connect_finds_a_mirrored_pin_missed(tmp_path):
    # u_c is mirrored (FN), so its A pin lies at x 5144 to 5162 and a via at 5063 misses it.
    moved = edited(tmp_path, START, "NEW M1 ( 5153 1161 ) VIA12_2C", "NEW M1 ( 5053 1161 ) VIA12")
    result = connect(moved, nets=listed(tmp_path, "n_b"))
    assert result.returncode == 1
    assert "FAIL n_b: open" in result.stdout
