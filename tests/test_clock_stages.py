"""Tests of scripts/clock_stages.py on the kit's slow corner and on small hand-made files."""

import importlib.util
import math
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "clock_stages.py")
SPEC = importlib.util.spec_from_file_location("clock_stages", SCRIPT)
clock_stages = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(clock_stages)

SLOW_LIBERTY, SLOW_RULES = clock_stages.corner_files("ss")
INVERTER = "sky130_fd_sc_hd__clkinv_16"

# clkinv_16 A->Y cell_rise at ss, the row for 0.0793701 ns of input slew, loads 0.228511 and 1.05655 pF
CELL_RISE_ROW_3 = (0.2191829, 0.7695370)
LOAD_INDEX = (0.2285110, 1.0565500)
# Metal 4 (met3) UNDER 5 at 0.6 um spacing, and its resistance at 0.3 um width, from the max rules
MET3_UNDER_MET4_AT_0_6 = (7.1056e-05, 4.97449e-05)
MET3_RESISTANCE_AT_0_3 = 0.000232242

SMALL_LIBERTY = """library (small) {
    time_unit : "1ns";
    capacitive_load_unit (1.0, "pf");
    slew_lower_threshold_pct_rise : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    slew_lower_threshold_pct_fall : 20.0;
    slew_upper_threshold_pct_fall : 80.0;
    lu_table_template (del_2_2) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("0.1, 0.2");
        index_2 ("0.01, 0.02");
    }
    cell ("half_inverter") {
        pin ("A") {
            direction : "input";
            capacitance : 0.002;
        }
        pin ("Y") {
            direction : "output";
            timing () {
                related_pin : "A";
                timing_sense : "negative_unate";
                cell_rise ("del_2_2") {
                    values ("0.1, 0.2", "0.3, 0.4");
                }
                rise_transition ("del_2_2") {
                    values ("0.1, 0.2", "0.3, 0.4");
                }
                fall_transition ("del_2_2") {
                    values ("0.1, 0.2", "0.3, 0.4");
                }
            }
        }
    }
}
"""


def setUpModule():
    for path in (SLOW_LIBERTY, SLOW_RULES):
        if not os.path.exists(path):
            raise RuntimeError("the kit's file is missing: %s" % path)


class SlowCorner(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.liberty = clock_stages.Liberty(SLOW_LIBERTY)
        cls.rules = clock_stages.Rules(SLOW_RULES)

    def test_table_corner(self):
        cell = self.liberty.cell(INVERTER)
        slews = {"rise": 0.01, "fall": 0.01}
        delay, slew, input_edge = cell.stage("A", "Y", "fall", slews, 0.0005)
        self.assertEqual(input_edge, "rise")
        self.assertAlmostEqual(delay, 0.0398884, places=7)
        self.assertAlmostEqual(slew, 0.0176714, places=7)
        delay, slew, input_edge = cell.stage("A", "Y", "rise", {"rise": 5.0, "fall": 5.0}, 4.88511)
        self.assertEqual(input_edge, "fall")
        self.assertAlmostEqual(delay, 5.7306990, places=6)

    def test_pin_capacitance(self):
        cell = self.liberty.cell(INVERTER)
        self.assertAlmostEqual(cell.input_cap("A", "rise"), 0.0408410, places=7)
        self.assertAlmostEqual(cell.input_cap("A", "fall"), 0.0358570, places=7)

    def test_extrapolation_warns(self):
        cell = self.liberty.cell(INVERTER)
        clock_stages._warned.clear()
        cell.stage("A", "Y", "rise", {"rise": 0.005, "fall": 0.005}, 0.01)
        self.assertTrue(any("extrapolated" in message for message in clock_stages._warned))

    def test_wire(self):
        wire = self.rules.wire("met3", 0.6, 0.6, "substrate", "met4")
        self.assertAlmostEqual(wire["capacitance"], 2 * sum(MET3_UNDER_MET4_AT_0_6), places=12)
        self.assertAlmostEqual(wire["resistance"], MET3_RESISTANCE_AT_0_3 / 2, places=12)

    def test_one_stage_by_hand(self):
        length = 1000.0
        setup = {"input_slew_ns": 0.0793701, "input_arrival_ns": 0.1, "stage": [{
            "name": "trunk", "cell": INVERTER, "input": "A", "output": "Y", "wire_um": length,
            "layer": "met3", "width_um": 0.6, "spacing_um": 0.6, "loads": [INVERTER + "/A"]}]}
        rise = clock_stages.compute_chain(setup, self.liberty, self.rules, "ss")[0]["edges"]["rise"]
        wire_capacitance = 2 * sum(MET3_UNDER_MET4_AT_0_6) * length
        wire_resistance = MET3_RESISTANCE_AT_0_3 / 2 * length
        pin = 0.0408410
        load = wire_capacitance + pin
        share = (load - LOAD_INDEX[0]) / (LOAD_INDEX[1] - LOAD_INDEX[0])
        delay = CELL_RISE_ROW_3[0] + share * (CELL_RISE_ROW_3[1] - CELL_RISE_ROW_3[0])
        elmore = wire_resistance * (wire_capacitance / 2 + pin)
        print("\nhand: load %.4f pF, delay %.4f ns, Elmore %.4f ns" % (load, delay, elmore))
        self.assertAlmostEqual(rise["load"], load, places=9)
        self.assertAlmostEqual(rise["delay"], delay, places=9)
        self.assertAlmostEqual(rise["wire"], elmore, places=9)
        self.assertAlmostEqual(rise["end_arrival"], 0.1 + delay + elmore, places=9)
        self.assertAlmostEqual(rise["end_slew"], math.hypot(rise["driver_slew"], math.log(4) * elmore), places=9)

    def test_unknown_cell(self):
        with self.assertRaisesRegex(clock_stages.ModelError, "cell sky130_fd_sc_hd__clkinv_99 is not in"):
            self.liberty.cell("sky130_fd_sc_hd__clkinv_99")

    def test_unknown_pin(self):
        with self.assertRaisesRegex(clock_stages.ModelError, "has no pin B"):
            self.liberty.cell(INVERTER).input_cap("B", "rise")

    def test_missing_neighbour_case(self):
        with self.assertRaisesRegex(clock_stages.ModelError, "no capacitance table for met3"):
            self.rules.wire("met3", 0.6, 0.6, "substrate", "met3")


class HandMadeFiles(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.liberty_path = os.path.join(self.folder.name, "small.lib")
        with open(self.liberty_path, "w") as handle:
            handle.write(SMALL_LIBERTY)

    def tearDown(self):
        self.folder.cleanup()

    def test_missing_table_fails(self):
        cell = clock_stages.Liberty(self.liberty_path).cell("half_inverter")
        slews = {"rise": 0.1, "fall": 0.1}
        self.assertAlmostEqual(cell.stage("A", "Y", "rise", slews, 0.01)[0], 0.1)
        with self.assertRaisesRegex(clock_stages.ModelError, "cell_fall: table missing"):
            cell.stage("A", "Y", "fall", slews, 0.01)

    def test_command_fails_on_bad_cell(self):
        stages = os.path.join(self.folder.name, "bad.toml")
        with open(stages, "w") as handle:
            handle.write('[[stage]]\nname = "x"\ncell = "no_such_cell"\ninput = "A"\noutput = "Y"\n')
        result = subprocess.run([sys.executable, SCRIPT, "chain", stages, "--liberty", self.liberty_path,
                                 "--rules", SLOW_RULES, "--no-fast-corner"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("error: cell no_such_cell is not in", result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
