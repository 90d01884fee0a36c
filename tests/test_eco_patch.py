"""Tests of the functional ECO patch on a small layout"""

import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import eco_patch  # noqa: E402

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "eco_patch.py")

# two scan flops in one chain; r1 loads a AND b
START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - g1 sky130_fd_sc_hd__and2_1 + PLACED ( 10000 10000 ) N ;
    - r1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20000 10000 ) N ;
    - r2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 30000 10000 ) N ;
    - leaf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 25000 20000 ) N ;
END COMPONENTS
PINS 9 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - a ( PIN a ) ( g1 A ) + USE SIGNAL ;
    - b ( PIN b ) ( g1 B ) + USE SIGNAL ;
    - e ( PIN e ) ( r2 D ) + USE SIGNAL ;
    - d ( PIN d ) + USE SIGNAL ;
    - n1 ( g1 X ) ( r1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( leaf A ) + USE CLOCK ;
    - leaf_net ( leaf X ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( r1 RESET_B ) ( r2 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r1 SCE ) ( r2 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r1 SCD ) + USE SIGNAL ;
    - y ( r1 Q ) ( r2 SCD ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# r1 now loads a AND b AND NOT m, and the new register m loads d
NEW = """module top (a, b, d, e, clk, rst_n, scan_en, scan_in, y);
 input a;
 input b;
 input d;
 input e;
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output y;
 sky130_fd_sc_hd__and2_1 _1_ (.A(a), .B(b), .X(n1));
 sky130_fd_sc_hd__nor2b_1 _2_ (.A(m), .B_N(n1), .Y(n2));
 sky130_fd_sc_hd__dfrtp_1 \\r1  (.CLK(clk), .D(n2), .Q(y), .RESET_B(rst_n));
 sky130_fd_sc_hd__dfrtp_1 \\r2  (.CLK(clk), .D(e), .Q(q2), .RESET_B(rst_n));
 sky130_fd_sc_hd__dfrtp_1 \\m  (.CLK(clk), .D(d), .Q(m), .RESET_B(rst_n));
endmodule
"""


def write_inputs(folder):
    layout = folder / "start.def"
    netlist = folder / "new.v"
    layout.write_text(START)
    netlist.write_text(NEW)
    return layout, netlist


def arguments(folder, layout, netlist):
    return ["--layout", str(layout), "--netlist", str(netlist), "--liberty", LIBERTY, "--hold", "scan_en=0",
            "--tcl", str(folder / "patch.tcl"), "--report", str(folder / "patch.json"), "--least-toggles", "16"]


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="the kit's Liberty is needed")
def test_patch_adds_register_and_gate(tmp_path):
    layout, netlist = write_inputs(tmp_path)
    result = subprocess.run([sys.executable, SCRIPT] + arguments(tmp_path, layout, netlist),
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    added = {item["name"]: item["master"] for item in report["added"]}
    assert added.pop("m") == "sky130_fd_sc_hd__sdfrtp_1"
    assert list(added.values()) == ["sky130_fd_sc_hd__and2b_1"]
    assert report["chain"] == [{"after": "r1", "before": "r2", "registers": ["m"]}]
    assert report["clock"]["m"]["leaf"] == "leaf_net"
    tcl = (tmp_path / "patch.tcl").read_text()
    assert "patch_pin {m} SCD {y}" in tcl
    assert "patch_pin {r2} SCD {eco_net_m}" in tcl
    assert "equal to the new netlist" in result.stdout


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="the kit's Liberty is needed")
def test_patch_keeps_off_the_trunk(tmp_path):
    layout, netlist = write_inputs(tmp_path)
    trunk = ("    - clock_spine_0_net + ROUTED met3 ( 5000 40000 ) ( 95000 * ) NEW met3 ( 95000 40000 ) "
             "( * 42000 ) NEW met2 ( 60000 30000 ) ( * 90000 ) + USE CLOCK ;\n")
    layout.write_text(START.replace("END NETS", trunk + "END NETS"))
    result = subprocess.run([sys.executable, SCRIPT] + arguments(tmp_path, layout, netlist) +
                            ["--trunk-nets", "clock_spine_*_net", "--trunk-clearance", "10", "--trunk-keep-off", "5",
                             "--trunk-free", "0.9", "--trunk-over-layer", "met4"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    assert report["trunk_band_um"] == [-5.0, 30.0, 105.0, 50.0]
    tcl = (tmp_path / "patch.tcl").read_text()
    boxes = eval_boxes(tcl)
    beside = [box[1:] for box in boxes if box[0] == "met3"]
    over = [box[1:] for box in boxes if box[0] == "met4"]
    assert beside and len(over) == 2
    for x0, y0, x1, y1 in beside:
        assert y1 <= 39100 or y0 >= 40900 or x1 <= 94100 or x0 >= 95900, (x0, y0, x1, y1)
        assert x0 >= 0 and x1 <= 100000 and y0 >= 35000 and y1 <= 47000
    for x, y in [(50000, 37000), (50000, 43000), (97000, 41000)]:
        assert any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in beside), (x, y)
    assert (4100, 39100, 95900, 40900) in over


def eval_boxes(tcl):
    line = next(line for line in tcl.splitlines() if line.startswith("set trunk_blockages "))
    words = line[len("set trunk_blockages {"):-1].strip("{}").split("} {")
    return [(box.split()[0],) + tuple(int(value) for value in box.split()[1:]) for box in words]


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="the kit's Liberty is needed")
def test_patch_check_fails_on_a_wrong_patch(tmp_path, monkeypatch, capsys):
    layout, netlist = write_inputs(tmp_path)
    calls = []
    simulate = eco_patch.simulate

    # the third simulation is that of the patched layout: make it disagree
    def wrong(netlist_object, library, held):
        value = simulate(netlist_object, library, held)
        calls.append(1)
        if len(calls) == 3:
            value = {net: ~bits & eco_patch.ALL_ONES for net, bits in value.items()}
        return value

    monkeypatch.setattr(eco_patch, "simulate", wrong)
    monkeypatch.setattr(sys, "argv", ["eco_patch.py"] + arguments(tmp_path, layout, netlist))
    with pytest.raises(SystemExit) as stop:
        eco_patch.main()
    assert "still differs" in str(stop.value)


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="the kit's Liberty is needed")
def test_patch_refuses_a_changed_output(tmp_path):
    layout, netlist = write_inputs(tmp_path)
    netlist.write_text(NEW.replace(".Q(y)", ".Q(q1)").replace(".Q(q2)", ".Q(y)"))
    result = subprocess.run([sys.executable, SCRIPT] + arguments(tmp_path, layout, netlist),
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "output y changes" in result.stderr
