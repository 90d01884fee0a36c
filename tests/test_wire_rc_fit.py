"""Tests of scripts/wire_rc_fit.py on small hand-made layouts and extractions."""

import importlib.util
import os
import random
import subprocess
import sys
import tempfile
import unittest

import numpy

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "wire_rc_fit.py")
SPEC = importlib.util.spec_from_file_location("wire_rc_fit", SCRIPT)
wire_rc_fit = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(wire_rc_fit)

# per-um values that the small extraction is made from: ohm and pF
MET1 = (1.7, 0.18e-3)
MET2 = (1.2, 0.20e-3)
VIA_OHMS = 4.5
LENGTH_FACTOR = 1.1

TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.34 ;
  WIDTH 0.14 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.00
    WIDTH 0.00 0.14
    WIDTH 3.00 0.28 ;
END met1
LAYER via
  TYPE CUT ;
  WIDTH 0.15 ;
END via
LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.46 ;
  WIDTH 0.14 ;
END met2
VIA M1M2_PR DEFAULT
  LAYER via ;
    RECT -0.075 -0.075 0.075 0.075 ;
  LAYER met1 ;
    RECT -0.16 -0.13 0.16 0.13 ;
  LAYER met2 ;
    RECT -0.13 -0.16 0.13 0.16 ;
END M1M2_PR
END LIBRARY
"""

PIN_CAP = 0.002
SMALL_LIBERTY = """library (small) {
    capacitive_load_unit (1.0, "pf");
    time_unit : "1ns";
    slew_lower_threshold_pct_rise : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    slew_lower_threshold_pct_fall : 20.0;
    slew_upper_threshold_pct_fall : 80.0;
    cell ("inv") {
        pin ("A") {
            direction : input;
            capacitance : %s;
        }
        pin ("Y") {
            direction : output;
        }
    }
}
""" % PIN_CAP

SETTINGS = "set kit_via_resistance {mcon 9.3 via %s via2 3.41}\n" % VIA_OHMS
PLATFORM_RC = """set_layer_rc -layer met1 -capacitance 1.72375E-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.36233E-04 -resistance 8.929e-04
set_layer_rc -via via -resistance 4.5E-3
set_wire_rc -signal -layer met1
set_wire_rc -clock -layer met2
"""


def make_nets(count, clock_count, seed=7):
    generator = random.Random(seed)
    nets = []
    for index in range(count + clock_count):
        name = "g\\[%d\\].n" % index if index % 5 == 0 else "n%d" % index
        nets.append({"name": name, "use": "CLOCK" if index >= count else "SIGNAL",
                     "met1": generator.randint(1, 400), "met2": generator.randint(1, 300),
                     "vias": generator.randint(1, 4), "split": index % 3 == 0})
    return nets


def write_def(path, nets):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "COMPONENTS %d ;" % (2 * len(nets))]
    for net in nets:
        lines += ["    - a%s inv + PLACED ( 0 0 ) N ;" % net["name"], "    - b%s inv + PLACED ( 0 0 ) N ;" % net["name"]]
    lines += ["END COMPONENTS",
             "VIAS 1 ;",
             "    - via_double + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + ROWCOL 1 2  ;",
             "END VIAS", "NETS %d ;" % (len(nets) + 1)]
    for net in nets:
        x = 1000 * net["met1"]
        y = 1000 * net["met2"]
        lines.append("    - %s ( a%s Y )\n      ( b%s A ) + USE %s" % (net["name"], net["name"], net["name"], net["use"]))
        if net["split"]:
            half = x // 2
            lines.append("      + ROUTED met1 ( 0 0 ) ( %d * ) ( %d * )" % (half, x))
        else:
            lines.append("      + ROUTED met1 ( 0 0 ) ( %d * )" % x)
        lines.append("      NEW met1 ( %d 0 ) M1M2_PR" % x)
        lines.append("      NEW met2 ( %d 0 ) ( * %d )" % (x, y))
        for _ in range(net["vias"] - 1):
            lines.append("      NEW met1 ( %d %d ) M1M2_PR" % (x, y))
        lines.append("      NEW met2 ( %d %d ) RECT ( -70 0 70 200 ) ;" % (x, y))
    lines += ["    - unrouted ( PIN c ) ( PIN d ) + USE SIGNAL ;", "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def spef_name(name):
    return name.replace("].", "]\\.")


def write_spef(path, nets, cap=None, pin_cap="NONE", leave_out=None):
    cap = cap or (lambda net: MET1[1] * net["met1"] + MET2[1] * net["met2"])
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "small"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP %s"' % pin_cap,
             "*DIVIDER /", "*DELIMITER :", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "", "*NAME_MAP"]
    for index, net in enumerate(nets, 1):
        lines.append("*%d %s" % (index, spef_name(net["name"])))
    lines.append("")
    for index, net in enumerate(nets, 1):
        if net["name"] == leave_out:
            continue
        wire = MET1[0] * net["met1"] + MET2[0] * net["met2"] + VIA_OHMS * net["vias"]
        lines += ["*D_NET *%d %.9g" % (index, cap(net)), "*CONN", "*I a:Y O", "*CAP",
                  "1 *%d:1 %.9g" % (index, cap(net)), "*RES",
                  "1 *%d:1 *%d:2 %.9g" % (index, index, wire / 2),
                  "2 *%d:2 *%d:3 %.9g" % (index, index, wire / 2), "*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_steiner(path, nets, key):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*NAME_MAP"]
    for index, net in enumerate(nets, 1):
        lines.append("*%d %s" % (index, spef_name(net["name"])))
    for index, net in enumerate(nets, 1):
        lines += ["*D_NET *%d %.9g" % (index, net[key] / LENGTH_FACTOR), "*END"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class SmallLayout(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.nets = make_nets(150, 6)
        self.files = {}
        for name, text in (("tech.lef", TECH_LEF), ("settings.tcl", SETTINGS), ("setRC.tcl", PLATFORM_RC),
                           ("small.lib", SMALL_LIBERTY)):
            self.files[name] = os.path.join(self.folder.name, name)
            with open(self.files[name], "w") as handle:
                handle.write(text)
        for name in ("small.def", "small.spef", "steiner_h.spef", "steiner_v.spef", "wire_rc.tcl"):
            self.files[name] = os.path.join(self.folder.name, name)
        write_def(self.files["small.def"], self.nets)
        write_spef(self.files["small.spef"], self.nets)
        write_steiner(self.files["steiner_h.spef"], self.nets, "met1")
        write_steiner(self.files["steiner_v.spef"], self.nets, "met2")

    def tearDown(self):
        self.folder.cleanup()

    def run_fit(self, spef=None, extra=()):
        command = [sys.executable, SCRIPT, "fit", "--def", self.files["small.def"],
                   "--spef", spef or self.files["small.spef"], "--lef", self.files["tech.lef"],
                   "--settings", self.files["settings.tcl"], "--platform-rc", self.files["setRC.tcl"],
                   "--run", "T1"] + list(extra)
        print("running %s" % " ".join(command[1:3]), file=sys.stderr)
        return subprocess.run(command, capture_output=True, text=True)

    def test_layout_lengths(self):
        print("checking routed lengths and vias", file=sys.stderr)
        via_cuts = wire_rc_fit.read_lef(self.files["tech.lef"])[3]
        self.assertEqual(via_cuts["M1M2_PR"], ("via", 1))
        routed = wire_rc_fit.read_def(self.files["small.def"], via_cuts)
        self.assertNotIn("unrouted", routed)
        self.assertEqual(via_cuts["via_double"], ("via", 2))
        for net in self.nets:
            found = routed[net["name"].replace("\\", "")]
            self.assertAlmostEqual(found["lengths"]["met1"], net["met1"])
            self.assertAlmostEqual(found["lengths"]["met2"], net["met2"])
            self.assertAlmostEqual(found["runs"]["h"]["met1"], net["met1"])
            self.assertAlmostEqual(found["runs"]["v"]["met2"], net["met2"])
            self.assertEqual(found["vias"]["via"], net["vias"])

    def test_lef_widths_ignore_spacing_tables(self):
        print("checking the LEF's first WIDTH of a layer", file=sys.stderr)
        _, pitches, widths, _ = wire_rc_fit.read_lef(self.files["tech.lef"])
        self.assertEqual(widths["met1"], 0.14)
        self.assertEqual(pitches["met2"], 0.46)

    def test_nnls(self):
        print("checking non-negative least squares", file=sys.stderr)
        matrix = numpy.array([[1.0, 0.0], [0.0, 1.0], [1.0, 1.0]])
        solution = wire_rc_fit.nnls(matrix, numpy.array([2.0, -1.0, 1.0]))
        self.assertGreaterEqual(solution.min(), 0.0)
        self.assertAlmostEqual(solution[1], 0.0)
        self.assertAlmostEqual(solution[0], 1.5)

    def test_platform_without_clock_layer_fails(self):
        print("checking that a platform file without a clock layer is refused", file=sys.stderr)
        with open(self.files["setRC.tcl"], "w") as handle:
            handle.write(PLATFORM_RC.replace("set_wire_rc -clock -layer met2\n", ""))
        result = self.run_fit(extra=["--steiner-h", self.files["steiner_h.spef"],
                                     "--steiner-v", self.files["steiner_v.spef"], "--tcl", self.files["wire_rc.tcl"]])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no set_wire_rc -clock -layer line", result.stderr)

    def test_fit_recovers_values(self):
        print("checking the fit on exact data", file=sys.stderr)
        result = self.run_fit(extra=["--steiner-h", self.files["steiner_h.spef"],
                                     "--steiner-v", self.files["steiner_v.spef"], "--tcl", self.files["wire_rc.tcl"]])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("PIN_CAP NONE", result.stdout)
        self.assertRegex(result.stdout, r"Fit of capacitance: R\^2 1\.0000")
        with open(self.files["wire_rc.tcl"]) as handle:
            lines = handle.read().splitlines()
        self.assertTrue(lines[0].startswith("# "))
        self.assertIn("Generated by scripts/wire_rc_fit.py from run T1", lines[1])
        values = {}
        for line in lines:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"]:
                values[words[2]] = (float(words[4]), float(words[6]))
            if words[:2] == ["set_wire_rc", "-signal"]:
                signal = dict(zip(words[2::2], map(float, words[3::2])))
            if words[:2] == ["set_wire_rc", "-clock"]:
                clock = dict(zip(words[2::2], map(float, words[3::2])))
        self.assertEqual(clock, {"-resistance": 8.929e-04, "-capacitance": 1.3623e-04})
        self.assertAlmostEqual(values["met1"][0], MET1[0] / 1000, delta=1e-7)
        self.assertAlmostEqual(values["met2"][0], MET2[0] / 1000, delta=1e-7)
        self.assertAlmostEqual(values["met1"][1], MET1[1], delta=1e-9)
        self.assertAlmostEqual(values["met2"][1], MET2[1], delta=1e-9)
        self.assertAlmostEqual(signal["-h_capacitance"], MET1[1] * LENGTH_FACTOR, delta=1e-9)
        self.assertAlmostEqual(signal["-v_resistance"], MET2[0] / 1000 * LENGTH_FACTOR, delta=1e-7)

    def test_missing_net_fails(self):
        print("checking that a net missing from the SPEF fails", file=sys.stderr)
        spef = os.path.join(self.folder.name, "missing.spef")
        write_spef(spef, self.nets, leave_out=self.nets[3]["name"])
        result = self.run_fit(spef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("have no *D_NET", result.stderr)

    def test_non_physical_fit_fails(self):
        print("checking that a negative per-um value fails", file=sys.stderr)
        spef = os.path.join(self.folder.name, "negative.spef")
        write_spef(spef, self.nets, cap=lambda net: max(1e-5, 0.3e-3 * net["met1"] - 0.02e-3 * net["met2"]))
        result = self.run_fit(spef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("not physical: met2", result.stderr)

    def test_pin_capacitance_needs_liberty(self):
        print("checking that a SPEF with pin capacitance needs Liberty", file=sys.stderr)
        spef = os.path.join(self.folder.name, "pins.spef")
        write_spef(spef, self.nets, pin_cap="FULL")
        result = self.run_fit(spef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("give --liberty", result.stderr)

    def test_pin_capacitance_from_liberty(self):
        print("checking that Liberty pin capacitance is taken off", file=sys.stderr)
        spef = os.path.join(self.folder.name, "pins.spef")
        write_spef(spef, self.nets, pin_cap="FULL",
                   cap=lambda net: MET1[1] * net["met1"] + MET2[1] * net["met2"] + PIN_CAP)
        result = self.run_fit(spef, ["--liberty", self.files["small.lib"], "--tcl", self.files["wire_rc.tcl"]])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("Liberty pin capacitance", result.stdout)
        self.assertRegex(result.stdout, r"Fit of capacitance: R\^2 1\.0000")

    def test_unknown_via_fails(self):
        print("checking that an unknown via fails", file=sys.stderr)
        with open(self.files["small.def"]) as handle:
            text = handle.read()
        with open(self.files["small.def"], "w") as handle:
            handle.write(text.replace(") M1M2_PR\n", ") M1M2_XX\n", 1))
        result = self.run_fit()
        self.assertEqual(result.returncode, 1)
        self.assertIn("unknown via or keyword M1M2_XX", result.stderr)

    def run_compare(self, slews):
        command = [sys.executable, SCRIPT, "compare", "--def", self.files["small.def"], "--lef", self.files["tech.lef"],
                   "--spef", self.files["small.spef"], "--estimate", "same=" + self.files["small.spef"],
                   "--slews-extracted", slews, "--slews", "same=" + slews, "--example", "g[0].n"]
        print("running %s" % " ".join(command[1:3]), file=sys.stderr)
        return subprocess.run(command, capture_output=True, text=True)

    def test_compare(self):
        print("checking the comparison of an extraction with itself", file=sys.stderr)
        slews = os.path.join(self.folder.name, "slews.tsv")
        with open(slews, "w") as handle:
            for net in self.nets[:20]:
                handle.write("%s\tb%s/A\t0.2\n" % (net["name"], net["name"]))
        result = self.run_compare(slews)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stdout, r"all +150 +1\.000")
        self.assertIn("Example g[0].n", result.stdout)

    def test_compare_bad_slews_fail(self):
        print("checking that an unreadable slew fails", file=sys.stderr)
        slews = os.path.join(self.folder.name, "slews.tsv")
        with open(slews, "w") as handle:
            handle.write("n1\tbn1/A\tINF ns\n")
        result = self.run_compare(slews)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unreadable slew", result.stderr)


if __name__ == "__main__":
    unittest.main()
