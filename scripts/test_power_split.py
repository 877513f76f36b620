import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_split.py")

LIBERTY = """library (fake) {
  cell (fakeram_256x128) {
    pin(clk)   {
        direction : input;
        internal_power(){
            rise_power(clkslew) {
                values ("1.0, 1.0")
            }
            fall_power(clkslew) {
                values ("3.0, 3.0")
            }
        }
    }
    bus(rd_out)   {
        direction : output;
    }
  }
}
"""


def make_run(tmp_path, macro_total_w=0.004, activity=True):
    run = tmp_path / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    figures = {"power_mw": 20.0, "macro_power_mw": 3.5 + macro_total_w * 1e3, "sequential_power_mw": 6.0,
               "combinational_power_mw": 4.0, "clock_power_mw": 3.0, "leakage_power_mw": 1.0}
    (run / "report.json").write_text(json.dumps({"figures": figures}))
    (run / "power/instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        f"u_pair.u_macro\tfakeram_256x128\t0.003\t0.0005\t0.0005\t{macro_total_w}\n"
        "u_reg\tDFFHQNx1_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n")
    if activity:
        (run / "activity/activity.tcl").write_text('set "::so::activity(u_pair.u_macro.clk)" {1e+09 0.5}\n')
    else:
        (run / "activity/activity.tcl").write_text('set "::so::activity(u_reg.CLK)" {1e+09 0.5}\n')
    (tmp_path / "limits.toml").write_text('[power]\nmacro_mw.fakeram_256x128 = 3.5\n')
    (tmp_path / "fake.lib").write_text(LIBERTY)
    return run


def split(tmp_path, run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--limits", str(tmp_path / "limits.toml"),
                           "--liberty", str(tmp_path / "fake.lib"), "--name", "test"],
                          capture_output=True, text=True)


def test_split(tmp_path):
    result = split(tmp_path, make_run(tmp_path))
    assert result.returncode == 0, result.stderr
    lines = {label.strip(): value for label, value in (line.rsplit(None, 1) for line in result.stdout.splitlines()[1:])}
    assert float(lines["fixed, 3.5 mW a macro"]) == 3.5
    # 1e9 transitions a second at the mean of 1 and 3 pJ
    assert float(lines["model, clock pins"]) == 2.0
    assert float(lines["model, other pins and leakage"]) == 2.0


def test_missing_clock_activity_fails(tmp_path):
    result = split(tmp_path, make_run(tmp_path, activity=False))
    assert result.returncode != 0
    assert "no activity for u_pair.u_macro.clk" in result.stderr


def test_macro_total_off_the_report_fails(tmp_path):
    run = make_run(tmp_path)
    report = json.loads((run / "report.json").read_text())
    report["figures"]["macro_power_mw"] += 1.0
    (run / "report.json").write_text(json.dumps(report))
    result = split(tmp_path, run)
    assert result.returncode != 0
    assert "do not make the report's" in result.stderr
