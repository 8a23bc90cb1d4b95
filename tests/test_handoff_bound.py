import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BOUND = ROOT / "scripts" / "handoff_bound.py"
VIEWS = ROOT / "scripts" / "handoff_views.py"
TREE = ROOT / "scripts" / "handoff_clock_tree.py"

# A cell in the layout of the views as the layout tool writes them: an input
# with setup and hold constraints, an output with a late and an early
# clock-to-output arc, and a clock pin.
LIBERTY = """/* generated-by: test */
library (bsync_slow) {
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.1");
  }
  cell ("bsync") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.79,0.80");
        }
        cell_fall(template_2) {
 values("0.78,0.82");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.48,1.50");
        }
        cell_fall(template_2) {
 values("1.43,1.45");
        }
      }
    }
    pin("dec_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_5) {
 values("0.5,0.6",\\
 "0.7,0.8");
        }
        fall_constraint(template_5) {
 values("0.5,0.6",\\
 "0.7,0.8");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_5) {
 values("-0.5,-0.4",\\
 "-0.3,-0.2");
        }
        fall_constraint(template_5) {
 values("-0.5,-0.4",\\
 "-0.3,-0.2");
        }
      }
    }
    pin("fft_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_15) {
 values("1.8,2.0");
        }
        rise_transition(template_16) {
 values("0.03,0.15");
        }
        cell_fall(template_17) {
 values("1.8,2.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_15) {
 values("1.9,2.1");
        }
        rise_transition(template_16) {
 values("0.03,0.15");
        }
        cell_fall(template_17) {
 values("1.9,2.1");
        }
      }
    }
    pin("test_mode") {
      direction : input;
    }
  }
}
"""

PORTS = "clk_core input\ndec_valid input\nfft_valid output\ntest_mode input\n"
BLOCK = "clk_core input none none\ndec_valid input 1.500 0.400\nfft_valid output 2.500 0.300\ntest_mode input none none\n"
CLOCKS = "clk_core 1.446 1.360 1.530 0.050\n"


def slacks(dec_valid, fft_valid):
    return (f"clk_core input none none\ndec_valid input {dec_valid[0]:.3f} {dec_valid[1]:.3f}\n"
            f"fft_valid output {fft_valid[0]:.3f} {fft_valid[1]:.3f}\ntest_mode input none none\n")


def values(text, pin, kind, table, early=False):
    block = re.search(rf'pin\("{pin}"\) \{{\n(.*?)\n    \}}\n', text, re.S).group(1)
    for group in re.findall(r"timing\(\) \{\n(.*?)\n      \}", block, re.S):
        if f"timing_type : {kind};" in group and ("sdf_cond" in group) == early:
            numbers = re.search(rf"{table}\(\w+\) \{{\n values\((.*?)\);", group, re.S).group(1)
            return [float(number) for number in re.findall(r"-?\d+\.?\d*", numbers)]
    raise AssertionError(f"no {kind} {table} on {pin}")


@pytest.fixture
def case(tmp_path):
    (tmp_path / "view.lib").write_text(LIBERTY)
    (tmp_path / "ports.txt").write_text(PORTS)
    (tmp_path / "block.ports").write_text(BLOCK)
    (tmp_path / "block.clocks").write_text(CLOCKS)
    # layout tool: input setup +0.689, input hold +0.190, output setup +0.120, output hold +0.640
    (tmp_path / "layout.ports").write_text(slacks((2.189, 0.590), (2.620, 0.940)))
    # OpenSTA: input hold +0.228 is the worst of the two readers
    (tmp_path / "sta.ports").write_text(slacks((2.150, 0.628), (2.610, 0.900)))
    return tmp_path


def bound(case, out="bounded.lib", view="view.lib"):
    return subprocess.run([sys.executable, str(BOUND), "--ports", str(case / "ports.txt"), "--view-lib", str(case / view),
                           "--compare", "func ideal", "layout tool", str(case / "layout.ports"), str(case / "block.ports"),
                           "--compare", "func ideal", "OpenSTA", str(case / "sta.ports"), str(case / "block.ports"),
                           "--guard", "0.01", "--corner", "slow",
                           "--margins", str(case / "margins.rpt"), "--out", str(case / out)],
                          capture_output=True, text=True)


def compare(case, *views, pessimism="0.15"):
    readings = [word for view in views for word in ("--compare", "func ideal", "layout tool", str(case / view), str(case / "block.ports"))]
    return subprocess.run([sys.executable, str(VIEWS), "--ports", str(case / "ports.txt"), "--corner", "slow",
                           "--clocks", str(case / "block.clocks"), *readings, "--out", str(case / "views.rpt"),
                           "--bound", "0.01", "--pessimism", pessimism], capture_output=True, text=True)


def tree(case, clocks=CLOCKS):
    (case / "tree.clocks").write_text(clocks)
    return subprocess.run([sys.executable, str(TREE), "--view-lib", str(case / "view.lib"), "--clocks", str(case / "tree.clocks"),
                           "--out", str(case / "mean.lib")], capture_output=True, text=True)


def test_margins_are_the_worst_difference_of_each_bit_with_guard_rounded_up(case):
    result = bound(case)
    assert result.returncode == 0, result.stderr
    table = (case / "margins.rpt").read_text()
    assert re.search(r"clk_core +input +dec_valid +setup +\+0\.689 +func ideal, layout tool +0\.70", table)
    assert re.search(r"clk_core +input +dec_valid +hold +\+0\.228 +func ideal, OpenSTA +0\.24", table)
    assert re.search(r"clk_core +output +fft_valid +setup +\+0\.120 +func ideal, layout tool +0\.13", table)
    assert re.search(r"clk_core +output +fft_valid +hold +\+0\.640 +func ideal, layout tool +0\.65", table)


def test_constraints_and_arcs_shift_by_margin_alone(case):
    assert bound(case).returncode == 0
    text = (case / "bounded.lib").read_text()
    assert values(text, "dec_valid", "setup_rising", "rise_constraint") == pytest.approx([0.2, 0.3, 0.4, 0.5])
    assert values(text, "dec_valid", "hold_rising", "fall_constraint") == pytest.approx([0.74, 0.84, 0.94, 1.04])
    assert values(text, "fft_valid", "rising_edge", "cell_rise") == pytest.approx([2.03, 2.23], abs=1e-5)
    assert values(text, "fft_valid", "rising_edge", "cell_fall", early=True) == pytest.approx([1.15, 1.35], abs=1e-5)
    assert values(text, "fft_valid", "rising_edge", "rise_transition", early=True) == [0.03, 0.15]
    assert 'values("0.79,0.80")' in text


def test_timed_port_without_arc_is_refused(case):
    (case / "block.ports").write_text(BLOCK.replace("test_mode input none none", "test_mode input 1.000 0.100"))
    result = bound(case)
    assert result.returncode != 0
    assert "timed ports have no arc" in result.stderr


def test_clock_tree_paths_read_the_mean_at_the_port_transition(case):
    result = tree(case)
    assert result.returncode == 0, result.stderr
    text = (case / "mean.lib").read_text()
    assert values(text, "clk_core", "min_clock_tree_path", "cell_rise") == pytest.approx([1.441, 1.451])
    assert values(text, "clk_core", "min_clock_tree_path", "cell_fall") == pytest.approx([1.426, 1.466])
    assert values(text, "clk_core", "max_clock_tree_path", "cell_rise") == pytest.approx([1.436, 1.456])
    assert values(text, "dec_valid", "setup_rising", "rise_constraint") == [-0.5, -0.4, -0.3, -0.2]


def test_clock_tree_without_the_clock_or_outside_the_table_is_refused(case):
    missing = tree(case, CLOCKS + "clk_fab 0.961 0.900 1.020 0.050\n")
    assert missing.returncode != 0
    assert "no clock pin clk_fab" in missing.stderr
    outside = tree(case, "clk_core 1.446 1.360 1.530 0.250\n")
    assert outside.returncode != 0
    assert "outside 0.0 to 0.1" in outside.stderr
    unread = tree(case, "clk_core 1.446\n")
    assert unread.returncode != 0
    assert "cannot read" in unread.stderr


def test_bound_check_passes_within_limits_and_refuses_either_side(case):
    (case / "inside.ports").write_text(slacks((1.505, 0.350), (2.450, 0.280)))
    assert compare(case, "inside.ports").returncode == 0
    (case / "one_arc.ports").write_text(slacks((1.540, 0.350), (2.450, 0.280)))
    optimistic = compare(case, "inside.ports", "one_arc.ports")
    assert optimistic.returncode == 1
    assert "setup of dec_valid +0.040 ns, optimistic beyond 0.010" in optimistic.stdout
    (case / "twice.ports").write_text(slacks((0.800, 0.150), (2.370, 0.200)))
    pessimistic = compare(case, "twice.ports")
    assert pessimistic.returncode == 1
    assert "more pessimistic than 0.150" in pessimistic.stdout
