import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_classes.py"
CASES = ROOT / "tests" / "cases" / "cell_classes"
LEFS = [CASES / "cells.lef", CASES / "part.lef"]


def run(def_name="top.def", netlist="tiny.v", lefs=LEFS):
    work = tempfile.TemporaryDirectory()
    out = Path(work.name) / "tiny"
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / def_name), "--netlist", str(CASES / netlist),
               "--lef", *map(str, lefs), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    report = None
    if result.returncode == 0:
        report = json.loads(out.with_name("tiny.json").read_text())
        report["text"] = out.with_name("tiny.txt").read_text()
    work.cleanup()
    return result, report


class TinyTop(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.result, cls.report = run()

    def setUp(self):
        if self.result.returncode != 0:
            self.fail(f"exit {self.result.returncode}: {self.result.stderr.strip()}")

    def test_classes(self):
        expected = {
            "registers": 3, "clock_gates": 1, "logic": 2,
            "port_buffers_at_partition": 2, "port_buffers_other": 2,
            "repeaters": 7, "hold_buffers": 5,
            "clock_trunk": 1, "clock_taps": 1, "clock_register_roots": 1, "clock_balance": 1,
            "clock_input_leaves": 0, "clock_tree_buffers": 1, "clock_tree_leaves": 1,
            "scan_enable_tree": 1, "tie_cells": 2, "spare_cells": 1, "eco_cells": 1, "other": 1,
        }
        self.assertEqual(self.report["classes"], expected)
        self.assertEqual(self.report["total"], 34)
        self.assertIn("total                           34", self.report["text"])

    def test_not_counted(self):
        self.assertEqual(self.report["physical"], {"DECAP": 1, "FILLER": 2, "PHY_EDGE": 2, "TAP": 1})
        self.assertEqual(self.report["blocks"], {"part": 1})
        self.assertEqual(self.report["unplaced"], ["_004_"])

    def test_port_buffers(self):
        self.assertEqual(self.report["port_buffers_by_bus"], {
            "data_in": {"at_partition": 1, "other": 0},
            "data_out": {"at_partition": 1, "other": 0},
            "dfi_rddata_cs": {"at_partition": 0, "other": 1},
            "far_out": {"at_partition": 0, "other": 1},
        })

    def test_repeaters_by_root_driver(self):
        rows = {row["driver"]: row for row in self.report["repeaters_by_root_driver"]}
        self.assertEqual(set(rows), {"_#_", "_#__#", "scan_enable_l#_#"})
        self.assertEqual((rows["_#_"]["repeaters"], rows["_#_"]["root_nets"], rows["_#_"]["scan_hops"]), (3, 1, 1))
        self.assertEqual(rows["_#__#"]["repeaters"], 3)
        self.assertEqual(rows["scan_enable_l#_#"]["mean_sinks"], 3.0)

    def test_root_net_span(self):
        # SE pins at (1.5, 0.1), (10.5, 0.1) and, on a flipped row, (20.5, 0.44)
        nets = {row["net"]: row for row in self.report["repeater_root_nets"]}
        self.assertAlmostEqual(nets["n_se"]["span_um"], 19.34)
        self.assertFalse(nets["n_se"]["scan_hop"])
        self.assertTrue(nets["n_and"]["scan_hop"])
        self.assertEqual(nets["n_and"]["sinks"], 4)

    def test_hold_endpoints(self):
        rows = {row["endpoint"]: (row["buffers"], row["chains"]) for row in self.report["hold_buffers_by_endpoint"]}
        self.assertEqual(rows, {
            "DFI command into decoder register D": (2, 1),
            "scan input (SI)": (1, 1),
            "partition pin": (1, 1),
            "other D pin": (1, 1),
        })


class BadInputs(unittest.TestCase):
    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(message, result.stderr)

    def test_missing_macro(self):
        result, _ = run(lefs=[CASES / "cells.lef"])
        self.assertFails(result, "masters not in any LEF: part (1)")

    def test_unclassified_master(self):
        result, _ = run(def_name="unclassified.def")
        self.assertFails(result, "unclassified by their master: PADCELL (CLASS PAD)")

    def test_truncated_def(self):
        result, _ = run(def_name="truncated.def")
        self.assertFails(result, "file ends inside NETS")

    def test_unparsed_netlist(self):
        result, _ = run(netlist="unparsed.v")
        self.assertFails(result, "connects by position")


if __name__ == "__main__":
    unittest.main()
