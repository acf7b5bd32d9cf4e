import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clock_slew"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_slew_check.py"), *args],
                          capture_output=True, text=True)


class ClockSlewCheck(unittest.TestCase):
    def test_pass(self):
        result = run(str(CASES / "typical_good.txt"), "--limit", "60", "--goal", "54")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("CLOCK-SLEW PASS", result.stdout)

    def test_pin_over_limit(self):
        result = run(str(CASES / "typical_good.txt"), str(CASES / "slow_over.txt"), "--limit", "60", "--goal", "54")
        self.assertEqual(result.returncode, 1)
        self.assertIn("fail slow: worst 105.64 ps at clkbuf_8_6__f_clk_apb/A, 1 of 2 pins over 60 ps", result.stdout)

    def test_goal_missed(self):
        result = run(str(CASES / "typical_good.txt"), "--limit", "60", "--goal", "45")
        self.assertEqual(result.returncode, 1)
        self.assertIn("fail goal typical", result.stdout)

    def test_unparsed_line(self):
        result = run(str(CASES / "typical_unparsed.txt"), "--limit", "60")
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)

    def test_missing_report(self):
        result = run(str(CASES / "absent.txt"), "--limit", "60")
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read", result.stdout)

    def test_goal_corner_absent(self):
        result = run(str(CASES / "slow_over.txt"), "--limit", "200", "--goal", "54")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no report of the typical corner", result.stdout)


if __name__ == "__main__":
    unittest.main()
