import os
import re
import shlex
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_patch  # noqa: E402

# a few cells under the kit's names with hand-written functions, enough for the netlists below
LIBERTY = """
library (small) {
  cell (sg13g2_inv_1) {
    pin (A) { direction : input ; }
    pin (Y) { direction : output ; function : "!A" ; }
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input ; }
    pin (X) { direction : output ; function : "A" ; }
  }
  cell (sg13g2_buf_4) {
    pin (A) { direction : input ; }
    pin (X) { direction : output ; function : "A" ; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) { direction : output ; function : "!(A*B)" ; }
  }
  cell (sg13g2_xor2_1) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (X) { direction : output ; function : "XOR_FUNCTION" ; }
  }
  cell (sg13g2_and2_1) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (X) { direction : output ; function : "(A*B)" ; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output ; function : "0" ; }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ, IQN) { next_state : "D" ; clocked_on : "CLK" ; clear : "!RESET_B" ; }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (RESET_B) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { next_state : "(SCE*SCD)+(!SCE*D)" ; clocked_on : "CLK" ; clear : "!RESET_B" ; }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; nextstate_type : data ; }
    pin (SCD) { direction : input ; nextstate_type : scan_in ; }
    pin (SCE) { direction : input ; nextstate_type : scan_enable ; }
    pin (RESET_B) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
}
"""

HEADER = """module top (clk, rst_n, scan_en, a, b, y);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 output y;
"""

# r2 loads r0 AND r1; r0 reaches the logic through a far and a near buffer
BASE = HEADER + """
 sg13g2_sdfrbpq_1 \\u.r0$_DFF_  (.Q(r0_q), .CLK(clk), .RESET_B(rst_n), .D(a), .SCD(\\u.r2[0] ), .SCE(scan_en));
 sg13g2_dfrbpq_1 \\u.r1$_DFF_  (.Q(r1_q), .CLK(clk), .RESET_B(rst_n), .D(b));
 sg13g2_dfrbpq_1 \\u.r2[0]$_DFF_  (.Q(\\u.r2[0] ), .CLK(clk), .RESET_B(rst_n), .D(n2));
 sg13g2_buf_1 far_buffer (.A(r0_q), .X(r0_far));
 sg13g2_buf_1 near_buffer (.A(r0_q), .X(r0_near));
 sg13g2_nand2_1 g1 (.A(r0_far), .B(r1_q), .Y(n1));
 sg13g2_inv_1 g2 (.A(n1), .Y(n2));
 sg13g2_and2_1 g3 (.A(r0_near), .B(r1_q), .X(y));
 sg13g2_buf_1 copy_buffer (.A(r1_q), .X(r1_copy));
SPARES
endmodule
"""

SPARES = """ sg13g2_tielo spare_c0_tie_0 (.L_LO(spare_c0_tie_0_net));
 sg13g2_tielo spare_c1_tie_0 (.L_LO(spare_c1_tie_0_net));
 sg13g2_xor2_1 spare_c0_xor2_0 (.A(spare_c0_tie_0_net), .B(spare_c0_tie_0_net));
 sg13g2_nand2_1 spare_c0_nand2_0 (.A(spare_c0_tie_0_net), .B(spare_c0_tie_0_net));
 sg13g2_inv_1 spare_c0_inv_0 (.A(spare_c0_tie_0_net));
 sg13g2_xor2_1 spare_c1_xor2_0 (.A(spare_c1_tie_0_net), .B(spare_c1_tie_0_net));"""

# r2 loads r0 XOR r1
NEW = HEADER + """
 sg13g2_dfrbpq_1 \\u.r0$_DFF_  (.Q(r0q), .CLK(clk), .RESET_B(rst_n), .D(a));
 sg13g2_dfrbpq_1 \\u.r1$_DFF_  (.Q(r1q), .CLK(clk), .RESET_B(rst_n), .D(b));
 sg13g2_dfrbpq_1 \\u.r2[0]$_DFF_  (.Q(r2q), .CLK(clk), .RESET_B(rst_n), .D(d2));
 sg13g2_xor2_1 x1 (.A(r0q), .B(r1q), .X(d2));
 sg13g2_and2_1 x2 (.A(r0q), .B(r1q), .X(y));
endmodule
"""

PLACES = {
    "u.r0$_DFF_": (0, 0),
    "u.r1$_DFF_": (20000, 0),
    "u.r2\\[0\\]$_DFF_": (100000, 100000),
    "far_buffer": (5000, 0),
    "near_buffer": (90000, 95000),
    "g1": (50000, 50000),
    "g2": (60000, 60000),
    "g3": (10000, 10000),
    "copy_buffer": (300000, 0),
    "spare_c0_tie_0": (95000, 90000),
    "spare_c1_tie_0": (400000, 400000),
    "spare_c0_xor2_0": (98000, 90000),
    "spare_c0_nand2_0": (99000, 90000),
    "spare_c0_nand2_1": (99000, 94000),
    "spare_c0_inv_1": (97000, 94000),
    "spare_c0_inv_2": (96000, 94000),
    "spare_c0_inv_3": (95000, 94000),
    "spare_c0_inv_0": (97000, 90000),
    "spare_c1_xor2_0": (400000, 401000),
    "spare_c2_buf4_0": (60000, 45000),
}


def write_case(folder, base=BASE, new=NEW, spares=SPARES, xor="(A^B)"):
    paths = {name: str(folder / name) for name in ("small.lib", "base.v", "new.v", "base.def")}
    with open(paths["small.lib"], "w") as handle:
        handle.write(LIBERTY.replace("XOR_FUNCTION", xor))
    with open(paths["base.v"], "w") as handle:
        handle.write(base.replace("SPARES", spares))
    with open(paths["new.v"], "w") as handle:
        handle.write(new)
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(PLACES)} ;"]
    lines += [f"    - {name} cell + PLACED ( {x} {y} ) N ;" for name, (x, y) in PLACES.items()]
    lines += ["END COMPONENTS", "PINS 1 ;", "    - a + NET a + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER Metal2 ( -100 -400 ) ( 100 400 )", "        + FIXED ( 0 50000 ) N ;",
              "END PINS", "END DESIGN"]
    with open(paths["base.def"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return paths


def planting(net, wrong_net):
    allocate = eco_patch.allocate

    def planted(*args, **kwargs):
        edits = allocate(*args, **kwargs)
        edits.spares = [(spare, master, [(pin, wrong_net if name == net else name) for pin, name in connections])
                        for spare, master, connections in edits.spares]
        return edits

    return planted


def naive_map(source, target, and_cell=None):
    with open(source) as handle:
        text = handle.read()
    ports = re.search(r"module \w+ \(([^)]*)\);", text).group(1)
    lines = [f"module {eco_patch.PATCH_MODULE} ({ports});"]
    lines += [f"  {kind} {name};" for kind, name in re.findall(r"^\s*(input|output|wire) (\w+);", text, re.M)]
    count = 0

    def place(master, inputs, output_pin, output):
        nonlocal count
        count += 1
        pins = ", ".join(f".{pin}({net})" for pin, net in list(inputs.items()) + [(output_pin, output)])
        lines.append(f"  {master} mapped{count} ({pins});")

    def build(tree, output):
        kind = tree[0]
        if kind == "var":
            lines.append(f"  assign {output} = {tree[1]};")
            return
        operands = []
        for branch in tree[1:]:
            if branch[0] == "var":
                operands.append(branch[1])
            else:
                operands.append(f"t{count}_{len(operands)}_{output}")
                build(branch, operands[-1])
        if kind == "not":
            place("sg13g2_inv_1", {"A": operands[0]}, "Y", output)
        elif kind == "xor":
            place("sg13g2_xor2_1", {"A": operands[0], "B": operands[1]}, "X", output)
        elif kind == "and" and and_cell:
            place(and_cell, {"A": operands[0], "B": operands[1]}, "X", output)
        else:
            master = "sg13g2_nand2_1" if kind == "and" else "sg13g2_nor2_1"
            place(master, {"A": operands[0], "B": operands[1]}, "Y", f"{output}_n")
            place("sg13g2_inv_1", {"A": f"{output}_n"}, "Y", output)

    for left, right in re.findall(r"assign (\w+) = ([^;]+);", text):
        if "'" in right:
            sys.exit("constants are not mapped here")
        build(eco_patch.parse_function(right.replace("~", "!"), source), left)
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


MAPPER = f"{shlex.quote(sys.executable)} {shlex.quote(os.path.abspath(__file__))} {{input}} {{output}}"


def arguments(paths, out, mapper=MAPPER, holds=("scan_en=0",)):
    words = ["--base", paths["base.v"], "--new", paths["new.v"], "--def", paths["base.def"],
             "--liberty", paths["small.lib"], "--map-run", mapper, "--out", str(out), "--words", "4"]
    for hold in holds:
        words += ["--hold", hold]
    return words


def designs(paths):
    library = eco_patch.Library([paths["small.lib"]])
    holds = {"scan_en": 0}
    base = eco_patch.Design(eco_patch.read_verilog(paths["base.v"], library), library, holds)
    new = eco_patch.Design(eco_patch.read_verilog(paths["new.v"], library), library, holds)
    return base, new


def test_differing_point_found(tmp_path):
    base, new = designs(write_case(tmp_path))
    differing, only_base, only_new = eco_patch.compare(
        base, new, base.simulate(4, 1), new.simulate(4, 1), base.support_bits(), new.support_bits())
    assert differing == {("pin", "u.r2[0]$_DFF_", "D"): "value"}
    assert not only_base and not only_new


def test_cut_prefers_nearest_copy(tmp_path):
    paths = write_case(tmp_path)
    base, new = designs(paths)
    places = eco_patch.read_def(paths["base.def"])
    key = ("pin", "u.r2[0]$_DFF_", "D")
    patch = eco_patch.find_patch(base, new, base.simulate(4, 1), new.simulate(4, 1), [key], places)
    assert [new.netlist.instances[gate][0] for gate, _, _ in patch.gates] == ["sg13g2_xor2_1"]
    cut_names = sorted(base.names[cut[1]] for cut in patch.cuts.values())
    assert cut_names == ["r0_near", "r1_q"]


def test_end_to_end_passes(tmp_path):
    paths = write_case(tmp_path)
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 0
    edits = (tmp_path / "out" / "edits.tcl").read_text()
    assert "spare_c0_xor2_0 sg13g2_xor2_1 {A r0_near B r1_q X eco_net_0}" in edits
    assert "{u.r2\\[0\\]$_DFF_} D n2 eco_net_0" in edits
    assert "spare_c1_xor2_0" not in edits
    assert edits.count("$_DFF_} D") == 1
    assert "result: PASS" in (tmp_path / "out" / "eco_netlist_check.txt").read_text()


def test_used_spare_is_skipped(tmp_path):
    spares = SPARES.replace("spare_c0_xor2_0 (.A(spare_c0_tie_0_net), .B(spare_c0_tie_0_net))",
                            "spare_c0_xor2_0 (.A(spare_c0_tie_0_net), .B(spare_c0_tie_0_net), .X(used))")
    spares += "\n sg13g2_inv_1 user (.A(used), .Y(used_n));"
    paths = write_case(tmp_path, spares=spares)
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 0
    edits = (tmp_path / "out" / "edits.tcl").read_text()
    assert "spare_c1_xor2_0 sg13g2_xor2_1" in edits and "spare_c0_xor2_0" not in edits


def test_planted_wrong_edit_fails(tmp_path, monkeypatch):
    monkeypatch.setattr(eco_patch, "allocate", planting("r1_q", "a"))
    paths = write_case(tmp_path)
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 1
    check = (tmp_path / "out" / "eco_netlist_check.txt").read_text()
    assert "result: FAIL" in check and "reads net a" in check
    assert not (tmp_path / "out" / "edits.tcl").exists()


def reduce(master, output, inputs, prefix):
    lines = []
    current = inputs[0]
    for number, name in enumerate(inputs[1:]):
        target = output if number == len(inputs) - 2 else f"{prefix}{number}"
        lines.append(f" {master} {prefix}_gate{number} (.A({current}), .B({name}), .X({target}));")
        current = target
    return lines


# w is c[20] XOR the AND of c[12] to c[19]; w_odd differs from it only when c[12] to c[18] are all high
RARE_LOGIC = "\n".join(
    reduce("sg13g2_xor2_1", "u0", [f"c[{bit}]" for bit in range(12)], "parity")
    + reduce("sg13g2_and2_1", "u1", [f"c[{bit}]" for bit in range(12, 20)], "all")
    + [" sg13g2_inv_1 c19_inverter (.A(c[19]), .Y(c19_n));"]
    + reduce("sg13g2_and2_1", "u2", [f"c[{bit}]" for bit in range(12, 19)] + ["c19_n"], "odd")
    + [" sg13g2_xor2_1 w_gate (.A(c[20]), .B(u1), .X(w));",
       " sg13g2_xor2_1 w_odd_gate (.A(c[20]), .B(u2), .X(w_odd));"]) + "\n"


def rare_case(folder):
    header = HEADER.replace("y);", "y, c);").replace(" output y;", " output y;\n input [20:0] c;")
    base = header + BASE[len(HEADER):].replace("SPARES", RARE_LOGIC + "SPARES")
    new = header + """
 sg13g2_dfrbpq_1 \\u.r0$_DFF_  (.Q(r0q), .CLK(clk), .RESET_B(rst_n), .D(a));
 sg13g2_dfrbpq_1 \\u.r1$_DFF_  (.Q(r1q), .CLK(clk), .RESET_B(rst_n), .D(b));
 sg13g2_dfrbpq_1 \\u.r2[0]$_DFF_  (.Q(r2q), .CLK(clk), .RESET_B(rst_n), .D(d2));
 sg13g2_xor2_1 x1 (.A(r0q), .B(r1q), .X(x1));
 sg13g2_nand2_1 x3 (.A(w), .B(u0), .Y(v));
 sg13g2_nand2_1 x4 (.A(x1), .B(v), .Y(d2));
 sg13g2_and2_1 x2 (.A(r0q), .B(r1q), .X(y));
""" + RARE_LOGIC + "endmodule\n"
    spares = SPARES + "\n sg13g2_nand2_1 spare_c0_nand2_1 (.A(spare_c0_tie_0_net), .B(spare_c0_tie_0_net));"
    spares += "".join(f"\n sg13g2_inv_1 spare_c0_inv_{number} (.A(spare_c0_tie_0_net));" for number in (1, 2, 3))
    return write_case(folder, base=base, new=new, spares=spares)


def test_rare_wrong_net_caught_by_cut_cone(tmp_path, monkeypatch):
    paths = rare_case(tmp_path)
    words = arguments(paths, tmp_path / "good")
    words[words.index("--words") + 1] = "1"
    assert eco_patch.main(words) == 0
    monkeypatch.setattr(eco_patch, "allocate", planting("w", "w_odd"))
    words = arguments(paths, tmp_path / "out")
    words[words.index("--words") + 1] = "1"
    assert eco_patch.main(words) == 1
    check = (tmp_path / "out" / "eco_netlist_check.txt").read_text()
    assert "64 patterns, seed 2, 0 differ" in check
    assert "reads net c[" in check


def test_kind_runs_out(tmp_path, capsys):
    spares = "\n".join(line for line in SPARES.splitlines() if "xor2" not in line)
    paths = write_case(tmp_path, spares=spares)
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 1
    assert "sg13g2_xor2_1 needs 1, 0 free" in capsys.readouterr().err


def test_gate_outside_spare_kinds(tmp_path, capsys):
    paths = write_case(tmp_path, new=NEW.replace("sg13g2_xor2_1 x1 (.A(r0q), .B(r1q)", "sg13g2_and2_1 x1 (.A(r0q), .B(a)"))
    assert eco_patch.main(arguments(paths, tmp_path / "out", mapper=MAPPER + " sg13g2_and2_1")) == 1
    assert "which is no spare kind" in capsys.readouterr().err


def test_unreadable_function(tmp_path, capsys):
    paths = write_case(tmp_path, xor="(A @ B)")
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 1
    assert "cannot read '@'" in capsys.readouterr().err


def test_new_register_out_of_scope(tmp_path, capsys):
    extra = " sg13g2_dfrbpq_1 \\u.r3$_DFF_  (.Q(r3q), .CLK(clk), .RESET_B(rst_n), .D(a));\nendmodule"
    paths = write_case(tmp_path, new=NEW.replace("endmodule", extra))
    assert eco_patch.main(arguments(paths, tmp_path / "out")) == 1
    assert "out of scope" in capsys.readouterr().err


def test_scan_not_held(tmp_path, capsys):
    paths = write_case(tmp_path)
    assert eco_patch.main(arguments(paths, tmp_path / "out", holds=())) == 1
    assert "scan is not held off" in capsys.readouterr().err


def test_cuts_only_lists_cuts_and_points(tmp_path):
    paths = write_case(tmp_path)
    target = tmp_path / "cuts.txt"
    assert eco_patch.main(arguments(paths, tmp_path / "out") + ["--cuts-only", str(target)]) == 0
    lines = target.read_text().splitlines()
    assert sorted(line.split()[2] for line in lines[:2]) == ["r0_near", "r1_q"]
    assert [line.split()[:2] for line in lines[:2]] == [["cut", "cut0"], ["cut", "cut1"]]
    assert lines[2:] == ["point point0 u.r2[0]$_DFF_ D"]
    assert not (tmp_path / "out" / "patch.v").exists()


def test_arrivals_give_mapping_constraints(tmp_path):
    paths = write_case(tmp_path)
    timing = tmp_path / "arrivals.txt"
    timing.write_text("net r0_near 6.5\nnet r1_q 7.36\npoint u.r2[0]$_DFF_ D 8.645\n")
    out = tmp_path / "out"
    mapper = f"cp {{sdc}} {{dir}}/seen.sdc && {MAPPER}"
    assert eco_patch.main(arguments(paths, out, mapper=mapper) + ["--arrivals", str(timing)]) == 0
    sdc = (out / "seen.sdc").read_text().splitlines()
    assert sdc[0] == "create_clock -name eco_virtual -period 8.6450"
    cuts = dict(re.findall(r"^  (cut\d+) = (\S+) ", (out / "report.txt").read_text(), re.M))
    inputs = {line.split()[-1].rstrip("]"): line.split()[3] for line in sdc if line.startswith("set_input_delay")}
    assert inputs == {name: {"r0_near": "6.5000", "r1_q": "7.3600"}[net] for name, net in cuts.items()}
    assert "set_output_delay -clock eco_virtual 0.0000 [get_ports point0]" in sdc
    assert "critical line from the driver of r1_q" in (out / "report.txt").read_text()


def test_arrivals_missing_cut_fails(tmp_path, capsys):
    paths = write_case(tmp_path)
    timing = tmp_path / "arrivals.txt"
    timing.write_text("net r1_q 7.36\npoint u.r2[0]$_DFF_ D 8.645\n")
    mapper = f"cp {{sdc}} {{dir}}/seen.sdc && {MAPPER}"
    assert eco_patch.main(arguments(paths, tmp_path / "out", mapper=mapper) + ["--arrivals", str(timing)]) == 1
    assert "no time for cut nets r0_near" in capsys.readouterr().err


def test_sdc_field_needs_arrivals(tmp_path, capsys):
    paths = write_case(tmp_path)
    assert eco_patch.main(arguments(paths, tmp_path / "out", mapper=f"true {{sdc}} && {MAPPER}")) == 1
    assert "needs --arrivals" in capsys.readouterr().err


def chain_layout(spares, chosen, point=(100.0, 0.0)):
    layout = eco_patch.Layout.__new__(eco_patch.Layout)
    layout.places = {("inst", "sink"): point}
    layout.gates = {"g1": ["sg13g2_inv_1", {}], "g2": ["sg13g2_inv_1", {}], "g3": ["sg13g2_nand2_1", {}]}
    layout.order = ["g1", "g2", "g3"]
    layout.chosen = dict(chosen)
    table = {
        1: [("base", (0.0, 0.0)), [("gate", "g1", "A")]],
        2: [("gate", "g1", "Y"), [("gate", "g2", "A"), ("gate", "g3", "A")]],
        3: [("gate", "g2", "Y"), [("gate", "g3", "B")]],
        4: [("gate", "g3", "Y"), [("point", ("pin", "sink", "D"))]],
    }
    free = {master: [spare for spare in spares[master] if spare not in layout.chosen.values()] for master in spares}
    return layout, table, free


@pytest.mark.parametrize("seed", range(20))
def test_relaxation_never_worse_than_greedy(seed):
    import random
    generator = random.Random(seed)
    spares = {master: [(f"{master}_{number}", (generator.uniform(-50, 150), generator.uniform(-80, 80)))
                       for number in range(6)] for master in ("sg13g2_inv_1", "sg13g2_nand2_1")}
    chosen = {"g1": spares["sg13g2_inv_1"][0], "g2": spares["sg13g2_inv_1"][1], "g3": spares["sg13g2_nand2_1"][0]}
    layout, table, free = chain_layout(spares, chosen)
    weights = {1: 4.0, 2: 4.0, 4: 4.0}
    before = eco_patch.weighted_cost(layout, table, weights)
    eco_patch.relax(layout, free, table, weights)
    assert eco_patch.weighted_cost(layout, table, weights) <= before + 1e-9
    used = list(layout.chosen.values())
    assert len(set(used)) == len(used)
    assert all(spare not in used for spare in free["sg13g2_inv_1"] + free["sg13g2_nand2_1"])


def test_relaxation_moves_and_swaps_onto_the_line():
    spares = {"sg13g2_inv_1": [("inv_far", (50.0, 60.0)), ("inv_near", (30.0, 0.0)), ("inv_line", (60.0, 0.0))],
              "sg13g2_nand2_1": [("nand_line", (80.0, 0.0))]}
    chosen = {"g1": spares["sg13g2_inv_1"][0], "g2": spares["sg13g2_inv_1"][2], "g3": spares["sg13g2_nand2_1"][0]}
    layout, table, free = chain_layout(spares, chosen)
    before = eco_patch.weighted_cost(layout, table, {})
    assert eco_patch.relax(layout, free, table, {}) >= 1
    assert eco_patch.weighted_cost(layout, table, {}) < before
    assert layout.chosen["g1"][0] == "inv_near" and layout.chosen["g2"][0] == "inv_line"
    assert free["sg13g2_inv_1"] == [("inv_far", (50.0, 60.0))]


def test_relaxation_swaps_gates_of_one_kind():
    spares = {"sg13g2_inv_1": [("inv_late", (60.0, 0.0)), ("inv_early", (30.0, 0.0))],
              "sg13g2_nand2_1": [("nand_line", (80.0, 0.0))]}
    chosen = {"g1": spares["sg13g2_inv_1"][0], "g2": spares["sg13g2_inv_1"][1], "g3": spares["sg13g2_nand2_1"][0]}
    layout, table, free = chain_layout(spares, chosen)
    assert free["sg13g2_inv_1"] == []
    assert eco_patch.relax(layout, free, table, {1: 4.0, 2: 4.0}) == 1
    assert layout.chosen["g1"][0] == "inv_early" and layout.chosen["g2"][0] == "inv_late"


def test_repeater_on_long_net(tmp_path):
    spares = SPARES + "\n sg13g2_buf_4 spare_c2_buf4_0 (.A(spare_c0_tie_0_net));"
    paths = write_case(tmp_path, spares=spares)
    out = tmp_path / "out"
    assert eco_patch.main(arguments(paths, out) + ["--repeat-um", "150"]) == 0
    report = (out / "report.txt").read_text()
    assert "repeaters (nets longer than 150 um): 1" in report
    assert re.search(r"  r1_q 168\.0 um: repeater1 -> spare_c2_buf4_0", report)
    edits = (out / "edits.tcl").read_text()
    assert re.search(r"spare_c2_buf4_0 sg13g2_buf_4 \{A r1_q X (eco_net_\d+)\}", edits)
    buffered = re.search(r"spare_c2_buf4_0 sg13g2_buf_4 \{A r1_q X (eco_net_\d+)\}", edits).group(1)
    assert re.search(rf"spare_c0_xor2_0 sg13g2_xor2_1 \{{A r0_near B {buffered} X eco_net_\d+\}}", edits)
    assert "result: PASS" in (out / "eco_netlist_check.txt").read_text()
    # a critical net takes repeaters above half the threshold, so 168 um stays unbuffered only above 336 um
    assert eco_patch.main(arguments(paths, tmp_path / "default") + ["--repeat-um", "400"]) == 0
    assert "spare_c2_buf4_0" not in (tmp_path / "default" / "edits.tcl").read_text()


def test_centres_from_lef(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO cell\n  CLASS CORE ;\n  SIZE 2.0 BY 4.0 ;\nEND cell\n")
    paths = write_case(tmp_path)
    places = eco_patch.read_def(paths["base.def"], eco_patch.read_lef_sizes([str(lef)]))
    assert places[("inst", "g1")] == (51.0, 52.0)
    assert places[("port", "a")] == (0.0, 50.0)
    unsized = {}
    assert eco_patch.read_def(paths["base.def"], None, unsized)[("inst", "g1")] == (50.0, 50.0)
    assert unsized == {"cell": len(PLACES)}


@pytest.mark.parametrize("text", ['"(A*B"', '"A B +"', '"A*(B+)"'])
def test_function_syntax_errors(text):
    with pytest.raises(eco_patch.EcoError):
        eco_patch.parse_function(text.strip('"'), "test")


if __name__ == "__main__":
    naive_map(*sys.argv[1:])
