"""The functional ECO's plan on small netlists: functions, changed endpoints, reused nets, new registers and sites."""

import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LIBERTY = CASES / "eco3_cells.lib"
CELL_LEF = CASES / "eco3_cells.lef"
OLD = CASES / "eco3_old.v"
LAYOUT = CASES / "eco3_layout.def"
CHAINS = CASES / "eco3_chains.txt"
ORDER = CASES / "eco3_order.txt"
SCAN_OUT = [r"scan_out\[\d+\]"]

FLAG = "u_ctl.flag_q$_DFF_P_"
HOLD = "u_ctl.hold_q$_DFF_P_"
STATE1 = "u_ctl.state_q[1]$_DFF_P_"
SEEN = ["u_ctl.seen_q[0]$_DFF_P_", "u_ctl.seen_q[1]$_DFF_P_"]
HIT = "u_tag.hit_q$_DFF_P_"

sys.path.insert(0, str(ROOT / "scripts"))

import eco_patch  # noqa: E402
from scan_shift import check_records, read_chains, read_netlist, read_order  # noqa: E402


def edited(tmp_path, source, old, new):
    text = source.read_text()
    assert old in text
    copy = tmp_path / ("edited_" + source.name)
    copy.write_text(text.replace(old, new))
    return copy


def netlist(path):
    return eco_patch.Netlist(path, eco_patch.read_liberty([LIBERTY]))


def build(new, old=OLD):
    patch = eco_patch.Patch(netlist(old), netlist(CASES / new if isinstance(new, str) else new), "eco3")
    patch.build(SCAN_OUT)
    return patch


def layout(path=LAYOUT):
    result = eco_patch.Layout(path, [CELL_LEF])
    result.read_wiring(Path(path).read_text())
    return result


def free_sites(plan):
    return {y: [[span[0], span[1]] for span in spans] for y, spans in plan.free_spans().items()}


# Liberty functions

# A, B and C take every combination in the low eight bits, so one word holds a whole truth table.
INPUTS = {"A": 0b11110000, "B": 0b11001100, "C": 0b10101010}


def truth_table(text):
    pins = {name: np.array([bits], dtype=np.uint64) for name, bits in INPUTS.items()}
    zero = np.zeros(1, dtype=np.uint64)
    value = eval(eco_patch.compile_function(text), {"ZERO": zero, "ONE": ~zero}, {"p": pins})
    return int(value[0]) & 0xFF


def expected_table(rule):
    table = 0
    for bit in range(8):
        a, b, c = ((INPUTS[name] >> bit) & 1 for name in "ABC")
        table |= (rule(a, b, c) & 1) << bit
    return table


FUNCTIONS = [
    ("!A", lambda a, b, c: 1 - a),
    ("A'", lambda a, b, c: 1 - a),
    ("A''", lambda a, b, c: a),
    ("A * B", lambda a, b, c: a & b),
    ("A & B", lambda a, b, c: a & b),
    ("A B", lambda a, b, c: a & b),
    ("A + B", lambda a, b, c: a | b),
    ("A | B", lambda a, b, c: a | b),
    ("A ^ B", lambda a, b, c: a ^ b),
    ("(A + B)'", lambda a, b, c: 1 - (a | b)),
    ("!(A * B) + C", lambda a, b, c: (1 - (a & b)) | c),
    ("A * (B + C)'", lambda a, b, c: a & (1 - (b | c))),
    ("A B + C", lambda a, b, c: (a & b) | c),
    ("A + B C", lambda a, b, c: a | (b & c)),
    ("(A ^ B) * !C", lambda a, b, c: (a ^ b) & (1 - c)),
    ("A ^ B + C", lambda a, b, c: (a ^ b) | c),
    ("1", lambda a, b, c: 1),
    ("0", lambda a, b, c: 0),
    ("A + 1", lambda a, b, c: 1),
    ("A * 0", lambda a, b, c: 0),
    ("!(!A * !B * !C)", lambda a, b, c: a | b | c),
]


def check_functions():
    for text, rule in FUNCTIONS:
        assert truth_table(text) == expected_table(rule), text


def test_functions_match_their_truth_tables(monkeypatch):
    check_functions()

    real = eco_patch.compile_function
    monkeypatch.setattr(eco_patch, "compile_function", lambda text: real(text.replace("'", "")))
    with pytest.raises(AssertionError):
        check_functions()


def test_unreadable_function_is_refused():
    for text in ("A + B)", "A B )"):
        with pytest.raises(eco_patch.PatchError):
            eco_patch.compile_function(text)

    with pytest.raises(pytest.fail.Exception):
        with pytest.raises(eco_patch.PatchError):
            eco_patch.compile_function("(A + B)")


def test_xor_binds_tighter_than_and():
    assert truth_table("A * B ^ C") == expected_table(lambda a, b, c: a & (b ^ c))
    assert truth_table("A ^ B * C") == expected_table(lambda a, b, c: (a ^ b) & c)


def test_unclosed_parenthesis_is_refused():
    with pytest.raises(eco_patch.PatchError):
        eco_patch.compile_function("(A + B")


# Liberty cells

def check_cells(cells):
    kinds = {name: cell["kind"] for name, cell in cells.items()}
    assert kinds["DFFHQNx1_ASAP7_75t_L"] == kinds["SDFHx1_ASAP7_75t_L"] == "flop"
    assert kinds["ICGx1_ASAP7_75t_L"] == "gate"
    assert kinds["REGFILE4x2_ASAP7"] == "macro"
    assert {kinds[name] for name in cells if name.endswith("_R") or name.startswith("TIE")} == {"logic"}

    assert cells["SDFHx1_ASAP7_75t_L"]["pins"] == {"QN": "output", "CLK": "input", "D": "input", "SE": "input",
                                                  "SI": "input"}
    assert cells["SDFHx1_ASAP7_75t_L"]["clocks"] == {"CLK"}
    assert cells["REGFILE4x2_ASAP7"]["pins"] == {"clk": "input", "raddr": "input", "rdata": "output"}
    assert cells["NAND2xp5_ASAP7_75t_R"]["functions"] == {"Y": "(A & B)'"}
    assert cells["AO21x1_ASAP7_75t_R"]["functions"] == {"Y": "(A1 A2) + B"}
    assert cells["TIEHIx1_ASAP7_75t_L"]["functions"] == {"H": "1"}
    assert "clocks" not in cells["AND4x1_ASAP7_75t_R"]


def test_liberty_gives_kinds_pins_and_functions(tmp_path):
    check_cells(eco_patch.read_liberty([LIBERTY]))

    state = '    ff (IQN,IQNN) {\n      clocked_on : "CLK";\n      next_state : "!D";\n    }\n'
    no_state = edited(tmp_path, LIBERTY, state, "")
    with pytest.raises(AssertionError):
        check_cells(eco_patch.read_liberty([no_state]))


def test_liberty_indentation_does_not_matter(tmp_path):
    indented = tmp_path / "indented.lib"
    indented.write_text(LIBERTY.read_text().replace("\n  ", "\n    "))
    check_cells(eco_patch.read_liberty([indented]))


# Verilog netlists

def check_names(names):
    assert names.inputs == ["clk", "addr[0]", "addr[1]", "addr[2]", "addr[3]", "cfg.mode"]
    assert names.outputs == ["data[0]", "data[1]", "ready"]
    assert sorted(names.instances) == ["output_data_0", "output_data_1", "tie_ready", "u_dec.en_q$_DFF_P_",
                                       "u_dec.sel[2]$and", "u_rf"]
    assert names.instances["u_dec.en_q$_DFF_P_"] == (
        "SDFHx1_ASAP7_75t_L", {"CLK": "clk", "D": "cfg.mode", "SE": "1'b0", "QN": "u_dec.en_q"})
    assert names.instances["u_dec.sel[2]$and"][1] == {"A": "addr[2]", "B": "u_dec.en_q", "Y": "u_dec.sel[2]"}
    assert names.instances["u_rf"][1] == {"clk": "clk", "raddr[1]": "addr[1]", "raddr[0]": "u_dec.sel[2]",
                                          "rdata[1]": "rd[1]", "rdata[0]": "rd[0]"}

    drivers, loads = names.drivers_and_loads()
    assert drivers["rd[1]"] == ("u_rf", "rdata[1]")
    assert loads["u_dec.sel[2]"] == [("u_rf", "raddr[0]")]


def test_netlist_reads_escaped_names_buses_and_concatenations(monkeypatch):
    check_names(netlist(CASES / "eco3_names.v"))

    monkeypatch.setattr(eco_patch.Netlist, "net_name", staticmethod(lambda text: text.strip()))
    with pytest.raises(AssertionError):
        check_names(netlist(CASES / "eco3_names.v"))


def test_netlist_with_an_unknown_cell_is_refused(tmp_path):
    unknown = edited(tmp_path, CASES / "eco3_names.v", "BUFx2_ASAP7_75t_R output_data_0", "BUFx9_T output_data_0")
    with pytest.raises(eco_patch.PatchError, match="no Liberty for BUFx9_T"):
        netlist(unknown)

    with pytest.raises(pytest.fail.Exception):
        with pytest.raises(eco_patch.PatchError):
            netlist(CASES / "eco3_names.v")


def test_netlist_with_an_assign_is_refused(tmp_path):
    aliased = edited(tmp_path, CASES / "eco3_new_rewire.v", ".B(c), .Y(_11_));", ".B(c_alias), .Y(_11_));\n"
                     "  assign c_alias = c;")
    with pytest.raises(eco_patch.PatchError, match="assign"):
        netlist(aliased)

    with pytest.raises(pytest.fail.Exception):
        with pytest.raises(eco_patch.PatchError):
            netlist(CASES / "eco3_new_rewire.v")


# Changed endpoints, copied cones and the sweep

def check_rewire(patch):
    assert patch.changed == [(FLAG, "D")]
    assert list(patch.reconnect) == [(FLAG, "D")]
    assert len(patch.added) == 1
    (master, pins), = patch.added.values()
    assert master == "XOR2xp5_ASAP7_75t_R"
    assert {pins["A"], pins["B"]} == {"a", "c"}
    assert pins["Y"] == patch.reconnect[(FLAG, "D")] and pins["Y"] in patch.new_nets
    assert patch.removed == {"u_and", "u_inv_a"}


def test_rewired_register_takes_a_copied_cone(monkeypatch):
    patch = build("eco3_new_rewire.v")
    check_rewire(patch)

    # hold_q's D is synthesized anew (a NOR and an inverter) and still counts as unchanged.
    assert not any(name == HOLD for name, _ in patch.reconnect)
    assert {"u_or", "u_buf_or", "u_nand"}.isdisjoint(patch.removed)

    monkeypatch.setattr(eco_patch.Patch, "sweep", lambda self: setattr(self, "removed", set()))
    with pytest.raises(AssertionError):
        check_rewire(build("eco3_new_rewire.v"))


def check_reuse(patch):
    assert sorted(patch.changed) == [(FLAG, "D"), (STATE1, "D")]
    # n_or_buf carries the same function one buffer later, so n_or is taken.
    assert patch.reconnect[(FLAG, "D")] == "n_or"
    inverter = patch.reconnect[(STATE1, "D")]
    assert list(patch.added.values()) == [(eco_patch.INVERTER, {"A": "n_or", "Y": inverter})]
    assert patch.new_nets == {inverter}
    assert patch.removed == {"u_and", "u_inv_a", "u_nand"}


def test_equal_net_and_its_complement_are_reused(monkeypatch):
    check_reuse(build("eco3_new_reuse.v"))

    monkeypatch.setattr(eco_patch.Patch, "match", lambda self, values, support: None)
    with pytest.raises(AssertionError):
        check_reuse(build("eco3_new_reuse.v"))


def test_swapped_inputs_keep_both_cones():
    patch = build("eco3_new_swap.v")
    assert patch.reconnect == {(FLAG, "D"): "n_or", (HOLD, "D"): "n_and"}
    assert patch.removed == set()


# A decode that random patterns miss

def uniform_values(self, base, part, count):
    digest = hashlib.sha256(repr(("uniform", base, part)).encode()).digest()
    rng = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    return rng.integers(0, 2 ** 62, size=count, dtype=np.uint64)


def values_only(self, new_net, old_net):
    return old_net in self.old_values and np.array_equal(self.new_values[new_net], self.old_values[old_net])


def decode_patch():
    patch = eco_patch.Patch(netlist(CASES / "eco3_decode_old.v"), netlist(CASES / "eco3_decode_new.v"), "eco3")
    patch.build([])
    return patch


def ones(values):
    return int(np.unpackbits(values.view(np.uint8)).sum())


def check_decode(patch):
    assert patch.changed == [(HIT, "D")]
    assert patch.reconnect[(HIT, "D")] in patch.new_nets


def test_rare_decode_is_caught_by_small_values_and_support(monkeypatch):
    # _22_ is count == 13: the low nibble against 4'b1101 and the upper twelve bits against zero.
    patch = decode_patch()
    check_decode(patch)
    assert ones(patch.new_values["_22_"]) > 0
    assert len(patch.added) == 8

    # random patterns alone never reach 13, so only the support tells hit_q's D from en
    monkeypatch.setattr(eco_patch.Simulator, "small_values", uniform_values)
    random_only = decode_patch()
    assert ones(random_only.new_values["_22_"]) == 0
    assert np.array_equal(random_only.new_values["_27_"], random_only.old_values["en"])
    check_decode(random_only)

    monkeypatch.undo()
    monkeypatch.setattr(eco_patch.Patch, "same", values_only)
    check_decode(decode_patch())

    monkeypatch.setattr(eco_patch.Simulator, "small_values", uniform_values)
    with pytest.raises(AssertionError):
        check_decode(decode_patch())


# Clock leaves and scan chains of new registers

def physical(patch, chains=None):
    order, _ = read_order(ORDER)
    return eco_patch.Physical(patch, layout(), chains or read_chains(CHAINS), order)


def check_new_registers(patch, plan):
    for name, d in zip(SEEN, ("n_or", "sample1")):
        master, pins = patch.added[name]
        assert master == "SDFHx1_ASAP7_75t_L"
        assert pins["D"] == d and pins["SE"] == "scan_en"

    # seen_q[0] stands next to error_q on hclk, but takes the leaf of sample_q[1], the nearest flop on clk.
    assert plan.clock_domain[SEEN[0]] == (("port", "clk"), "u_io.sample_q[1]$_DFF_P_")
    assert patch.added[SEEN[0]][1]["CLK"] == "clknet_leaf_1_clk"
    assert plan.clock_domain[SEEN[1]] == (("port", "clk"), STATE1)
    assert patch.added[SEEN[1]][1]["CLK"] == "clknet_leaf_0_clk"

    assert sorted(plan.scan) == [(0, SEEN[1], STATE1), (1, SEEN[0], "u_io.sample_q[1]$_DFF_P_")]
    assert patch.added[SEEN[1]][1]["SI"] == "state0"
    assert patch.reconnect[(STATE1, "SI")] == patch.added[SEEN[1]][1]["QN"]
    assert patch.added[SEEN[0]][1]["SI"] == "sample0"
    assert patch.reconnect[("u_io.sample_q[1]$_DFF_P_", "SI")] == patch.added[SEEN[0]][1]["QN"]

    chains, _ = plan.chain_files()
    records = [line.split() for line in chains.splitlines() if not line.startswith("#")]
    assert records == [["0", "clk", "5", "1", "u_ctl.state_q[0]$_DFF_P_", HOLD],
                       ["1", "clk", "4", "0", "u_io.sample_q[0]$_DFF_P_", "u_io.sample_q[2]$_DFF_P_"],
                       ["2", "hclk", "2", "0", "u_ahb.ready_q$_DFF_P_", "u_ahb.error_q$_DFF_P_"]]


def placed_registers(chains=None):
    patch = build("eco3_new_register.v")
    plan = physical(patch, chains)
    plan.places = {SEEN[0]: (1404, 810, "FS"), SEEN[1]: (2000, 0, "N")}
    plan.connect_clocks()
    plan.stitch()
    return patch, plan


def test_new_registers_take_a_clock_leaf_and_a_scan_position(monkeypatch):
    patch = build("eco3_new_register.v")
    assert patch.changed == [] and patch.reconnect == {}
    assert {name: master for name, (master, _) in patch.added.items()} == {name: "SDFHx1_ASAP7_75t_L" for name in SEEN}
    assert all("CLK" not in pins for _, pins in patch.added.values())

    check_new_registers(*placed_registers())

    monkeypatch.setattr(eco_patch, "clock_source", lambda netlist, drivers, net: ("port", "any"))
    with pytest.raises(AssertionError):
        check_new_registers(*placed_registers())


def stitched_alone(chains=None):
    patch = build("eco3_new_register.v")
    del patch.added[SEEN[1]]
    plan = physical(patch, chains)
    plan.places = {SEEN[0]: (1600, 0, "N")}
    plan.connect_clocks()
    plan.stitch()
    return plan


def test_flop_next_to_the_longer_chain_goes_into_the_shorter():
    # seen_q[0] stands next to state_q[1] of chain 0 (4 flops), yet chain 1 (3 flops) must take it.
    plan = stitched_alone()
    assert plan.clock_domain[SEEN[0]][1] == STATE1
    assert plan.scan == [(1, SEEN[0], "u_io.sample_q[1]$_DFF_P_")]

    even = read_chains(CHAINS)
    even[1]["length"] = 5
    with pytest.raises(AssertionError):
        assert stitched_alone(even).scan[0][0] == 1


# Sites

# Held wiring of eco3_layout.def by row, as x ranges widened by the 20 nm that a cell must keep clear.
HELD_M1 = {
    0: [(1280, 1320), (1380, 1420)],
    270: [(1280, 1320), (1380, 1420), (1830, 1870), (2080, 2120), (2380, 2420), (4280, 4320)],
    540: [(2180, 2220), (2880, 2920)],
    810: [(3330, 3370)],
}
HELD_M2 = {270: [(1280, 1420), (1830, 2420), (3380, 4320)], 540: [(2180, 2920)], 810: [(3330, 4120)]}


def fixed(master):
    return not master.startswith(("DECAP", "FILLER"))


def overlaps(first, second):
    return first[0] < second[1] and second[0] < first[1]


def check_site(plan, master, x, y, others=()):
    width = plan.width(master)
    assert any(start <= x and x + width <= end and (x - start) % step == 0 for start, end, _, step in plan.rows[y])
    for name, (other, other_x, other_y, _) in plan.components.items():
        if other_y == y and fixed(other):
            assert not overlaps((x, x + width), (other_x, other_x + plan.width(other))), name
    for other_master, other_x, other_y in others:
        if other_y == y:
            assert not overlaps((x, x + width), (other_x, other_x + plan.width(other_master)))
    assert not any(overlaps((x, x + width), wire) for wire in HELD_M1.get(y, []))
    tracks = sum(overlaps((x, x + width), wire) for wire in HELD_M2.get(y, []))
    assert tracks <= (0 if master.startswith("SDF") else eco_patch.MAX_TRACKS)


def check_sites(plan):
    for y in (0, 270, 540, 810):
        for wish_x in range(0, 5400, 270):
            for master in ("INVx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_L"):
                x, site_y = eco_patch.take_site(plan, free_sites(plan), plan.width(master), (wish_x, y), 60,
                                                eco_patch.allowed_tracks(master))
                check_site(plan, master, x, site_y)


def test_free_spans_hold_only_fill_and_empty_sites(monkeypatch):
    spans = layout().free_spans()
    assert spans[0] == [[1620, 1944, [(1620, 1890, "decap_0_0"), (1890, 1944, "fill_0_1")]],
                        [3186, 3726, [(3186, 3456, "decap_0_2"), (3456, 3726, "decap_0_3")]],
                        [3996, 5292, []]]
    assert [span[:2] for span in spans[270]] == [[1188, 1728], [3348, 4158], [4428, 5292]]

    monkeypatch.setattr(eco_patch, "FILL", re.compile(r"^(FILLER|TAPCELL)"))
    with pytest.raises(AssertionError):
        assert layout().free_spans()[0][0][:2] == [1620, 1944]


def test_sites_avoid_placed_cells(monkeypatch):
    check_sites(layout())

    monkeypatch.setattr(eco_patch, "FILL", re.compile(r"^(DECAP|FILLER|TAPCELL|BUF)"))
    with pytest.raises(AssertionError):
        check_sites(layout())


def test_sites_avoid_held_wiring(monkeypatch):
    plan = layout()
    # a_n's M1 runs at x 1300 and 1400 in row 1 and counts 20 nm past its ends, so the first clear site is 1458
    assert eco_patch.take_site(plan, free_sites(plan), 162, (1300, 270), 60, 0) == (1458, 270)
    # clknet_0_clk's M2 covers row 1 from 3380 to 4320, and too short a span is left east of it
    assert eco_patch.take_site(plan, free_sites(plan), 1080, (3600, 270), 60, 0) == (3996, 0)

    monkeypatch.setattr(eco_patch.Layout, "blocked", lambda self, y, x1, x2, reach=0: 0)
    with pytest.raises(AssertionError):
        check_sites(plan)


def test_flops_never_sit_under_held_m2(monkeypatch):
    plan = layout()
    flop = "SDFHx1_ASAP7_75t_L"
    # sample2's M2 runs over row 3 from 3330 to 4120
    assert eco_patch.take_site(plan, free_sites(plan), 1080, (3900, 810), 60, 0) == (4158, 810)

    # Logic may take a site under one held track when the limit allows it, flops still may not.
    monkeypatch.setattr(eco_patch, "MAX_TRACKS", 1)
    monkeypatch.setattr(eco_patch, "TRACK_COST", 0)
    assert eco_patch.take_site(plan, free_sites(plan), 162, (3900, 810), 60,
                               eco_patch.allowed_tracks("INVx1_ASAP7_75t_R")) == (3888, 810)
    assert plan.blocked(810, 3888, 4050) == 1
    x, y = eco_patch.take_site(plan, free_sites(plan), 1080, (3900, 810), 60, eco_patch.allowed_tracks(flop))
    check_site(plan, flop, x, y)

    monkeypatch.setattr(eco_patch, "allowed_tracks", lambda master: eco_patch.MAX_TRACKS)
    x, y = eco_patch.take_site(plan, free_sites(plan), 1080, (3900, 810), 60, eco_patch.allowed_tracks(flop))
    with pytest.raises(AssertionError):
        check_site(plan, flop, x, y)


def take_in_turn(plan):
    free = free_sites(plan)
    taken = []
    for master in ["SDFHx1_ASAP7_75t_L"] * 2 + ["XOR2xp5_ASAP7_75t_R"] * 6:
        x, y = eco_patch.take_site(plan, free, plan.width(master), (2000, 540), 60, eco_patch.allowed_tracks(master))
        check_site(plan, master, x, y, taken)
        taken.append((master, x, y))


def test_sites_taken_in_turn_do_not_overlap(monkeypatch):
    take_in_turn(layout())

    # a take_site that works on a copy leaves every site free for the next cell
    real = eco_patch.take_site

    def forgetful(plan, free, *rest):
        return real(plan, {y: [list(span) for span in spans] for y, spans in free.items()}, *rest)

    monkeypatch.setattr(eco_patch, "take_site", forgetful)
    with pytest.raises(AssertionError):
        take_in_turn(layout())


def test_m1_across_three_rows_blocks_the_middle_row(tmp_path):
    crossing = edited(tmp_path, LAYOUT, "END NETS", "    - n_long ( u_nand Y ) ( u_y B ) + USE SIGNAL\n"
                      "      + ROUTED M1 ( 4600 100 ) ( * 700 ) ;\nEND NETS")
    assert layout(crossing).blocked(270, 4590, 4752) is None


# The whole plan

def run_patch(monkeypatch, tmp_path, new, name="plan"):
    monkeypatch.setattr(eco_patch, "kit_files", lambda kit, phy_lib: ([LIBERTY], [CELL_LEF]))
    out = tmp_path / name
    monkeypatch.setattr(sys, "argv", ["eco_patch.py", "--old", str(OLD), "--def", str(LAYOUT), "--chains", str(CHAINS),
                                      "--order", str(ORDER), "--new", str(CASES / new), "--kit", str(tmp_path),
                                      "--phy-lib", str(LIBERTY), "--out", str(out)])
    eco_patch.main()
    return out


def changes(out):
    return [line.split("\t") for line in (out / "changes.tsv").read_text().splitlines()]


def check_equal_to_new(out, new):
    again = eco_patch.Patch(netlist(out / "patched.v"), netlist(CASES / new), "eco4")
    again.build(SCAN_OUT)
    assert again.changed == [] and again.added == {}


def check_fill_taken(out):
    plan = layout()
    added = [(fields[2], int(fields[3]), int(fields[4])) for fields in changes(out) if fields[0] == "add"]
    removed = {fields[1] for fields in changes(out) if fields[0] == "remove"}
    under = {name for name, (master, x, y, _) in plan.components.items() if not fixed(master)
             and any(y == new_y and overlaps((x, x + plan.width(master)), (new_x, new_x + plan.width(new_master)))
                     for new_master, new_x, new_y in added)}
    assert removed - set(netlist(OLD).instances) == under
    for index, (master, x, y) in enumerate(added):
        check_site(plan, master, x, y, added[:index])


def test_plan_of_a_rewired_register(monkeypatch, tmp_path, capsys):
    def check(out):
        plan = json.loads((out / "plan.json").read_text())
        assert plan["changed_endpoints"] == [f"{FLAG}/D"]
        assert plan["removed_logic"] == ["u_and", "u_inv_a"]
        assert [fields for fields in changes(out) if fields[0] in ("unnet", "remove")] == [
            ["remove", "decap_1_1"], ["remove", "u_and"], ["remove", "u_inv_a"], ["unnet", "a_n"], ["unnet", "n_and"]]
        assert (out / "removed_nets.txt").read_text() == "a_n\nn_and\n"
        assert (out / "scan_chains.txt").read_text() == CHAINS.read_text()
        check_fill_taken(out)
        check_equal_to_new(out, "eco3_new_rewire.v")

    out = run_patch(monkeypatch, tmp_path, "eco3_new_rewire.v")
    assert "endpoints_changed 1 cells_added_registers 0 cells_added_logic 1 cells_removed_logic 2" in \
        capsys.readouterr().out
    check(out)

    real = eco_patch.changed_nets
    monkeypatch.setattr(eco_patch, "changed_nets", lambda patch, physical: (real(patch, physical)[0], []))
    with pytest.raises(AssertionError):
        check(run_patch(monkeypatch, tmp_path, "eco3_new_rewire.v", "broken"))


def test_plan_of_reused_nets_equals_the_new_netlist(monkeypatch, tmp_path):
    out = run_patch(monkeypatch, tmp_path, "eco3_new_reuse.v")
    assert [fields[2] for fields in changes(out) if fields[0] == "add"] == [eco_patch.INVERTER]
    check_fill_taken(out)
    check_equal_to_new(out, "eco3_new_reuse.v")

    monkeypatch.setattr(eco_patch, "INVERTER", "BUFx2_ASAP7_75t_R")
    out = run_patch(monkeypatch, tmp_path, "eco3_new_reuse.v", "broken")
    with pytest.raises(AssertionError):
        check_equal_to_new(out, "eco3_new_reuse.v")


def check_chains(out):
    chains = read_chains(out / "scan_chains.txt")
    order, positions = read_order(out / "scan_order.txt")
    _, flops = read_netlist(out / "patched.v")
    failures = []

    def report(name, passed, detail=""):
        if not passed:
            failures.append(f"{name}: {detail}")

    check_records(chains, order, positions, flops, report)
    assert failures == []

    before = read_chains(CHAINS)
    for clock in ("clk", "hclk"):
        lengths = [record["length"] for record in chains.values() if record["clock"] == clock]
        assert max(lengths) - min(lengths) <= 1
    for chain, record in chains.items():
        inserted = record["length"] - before[chain]["length"]
        assert record["inverted"] == (before[chain]["inverted"] + inserted) % 2

    patched = netlist(out / "patched.v")
    for chain, names in order.items():
        assert patched.instances[names[0]][1]["SI"] == f"scan_in[{chain}]"
        for previous, name in zip(names, names[1:]):
            assert patched.instances[name][1]["SI"] == patched.instances[previous][1]["QN"], name


def check_clock_leaves(out):
    plan = layout()
    patched = netlist(out / "patched.v")
    places = {fields[1]: (int(fields[3]), int(fields[4])) for fields in changes(out) if fields[0] == "add"}
    on_clk = [name for name in netlist(OLD).instances if name.startswith(("u_ctl", "u_io"))]
    for name, (x, y) in places.items():
        nearest = min(on_clk, key=lambda other: abs(plan.components[other][1] - x) + abs(plan.components[other][2] - y))
        assert patched.instances[name][1]["CLK"] == patched.instances[nearest][1]["CLK"]


def test_plan_of_new_registers(monkeypatch, tmp_path):
    out = run_patch(monkeypatch, tmp_path, "eco3_new_register.v")
    plan = json.loads((out / "plan.json").read_text())
    assert (plan["cells_added_registers"], plan["scan_insertions"], plan["endpoints_changed"]) == (2, 2, 0)
    assert sorted(fields[1] for fields in changes(out) if fields[0] == "add") == SEEN
    check_chains(out)
    check_clock_leaves(out)
    check_fill_taken(out)
    check_equal_to_new(out, "eco3_new_register.v")

    real = eco_patch.Physical.stitch

    def unstitched(self):
        real(self)
        for key in [key for key in self.patch.reconnect if key[1] == "SI"]:
            del self.patch.reconnect[key]

    monkeypatch.setattr(eco_patch.Physical, "stitch", unstitched)
    out = run_patch(monkeypatch, tmp_path, "eco3_new_register.v", "broken")
    with pytest.raises(AssertionError):
        check_chains(out)


# Ports that nothing read before

PORTS_OLD = """module kokopu_pfp (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_buffered;
  wire q_n;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_buffered));
  DFFHQNx1_ASAP7_75t_L \\u_ctl.seen_q$_DFF_P_  (.QN(q_n), .CLK(clk), .D(a_buffered));
  INVx1_ASAP7_75t_R output1 (.A(q_n), .Y(y));
endmodule
"""

PORTS_NEW = """module kokopu_pfp (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire both;
  wire q_n;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(both));
  DFFHQNx1_ASAP7_75t_L \\u_ctl.seen_q$_DFF_P_  (.QN(q_n), .CLK(clk), .D(both));
  INVx1_ASAP7_75t_R _2_ (.A(q_n), .Y(y));
endmodule
"""


def test_a_port_read_for_the_first_time_gets_its_own_buffer(tmp_path):
    (tmp_path / "old.v").write_text(PORTS_OLD)
    (tmp_path / "new.v").write_text(PORTS_NEW)
    patch = eco_patch.Patch(netlist(tmp_path / "old.v"), netlist(tmp_path / "new.v"), "eco3")
    patch.build([])
    buffers = {name: pins for name, (master, pins) in patch.added.items() if master == eco_patch.PORT_BUFFER}
    assert buffers == {"eco3_input_b": {"A": "b", "Y": "eco3_port_b"}}
    gate = next(pins for master, pins in patch.added.values() if master.startswith("AND2"))
    assert sorted((gate["A"], gate["B"])) == ["a_buffered", "eco3_port_b"]

    # a layout without port buffers gets none
    bare = eco_patch.Patch(netlist(tmp_path / "old.v"), netlist(tmp_path / "new.v"), "eco3")
    bare.ports_buffered = False
    bare.build([])
    assert not [master for master, _ in bare.added.values() if master == eco_patch.PORT_BUFFER]
