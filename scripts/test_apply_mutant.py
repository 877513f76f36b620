import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("apply_mutant.py")

SOURCE = """module small (input logic clk, input logic a, input logic b, output logic q);
  always_ff @(posedge clk) begin
    if (a && b) begin
      q <= 1'b0;
    end else if (!a) begin
      q <= 1'b1;
    end
  end
endmodule
"""


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


def write_list(path, *rows):
    path.write_text("".join("\t".join(row) + "\n" for row in rows))


def setup(tmp_path):
    source = tmp_path / "rtl"
    source.mkdir()
    (source / "small.sv").write_text(SOURCE)
    return source


def test_apply_writes_a_copy(tmp_path):
    source = setup(tmp_path)
    listing = tmp_path / "mutants.txt"
    write_list(listing, ("M1", "small.sv", r"if (a && b) begin\n      q", r"if (1'b0) begin\n      q", "clear lost"))
    result = run("apply", str(listing), "M1", "--source", str(source), "--output", str(tmp_path / "out"))
    assert result.returncode == 0, result.stderr
    assert "if (1'b0) begin\n      q <= 1'b0;" in (tmp_path / "out" / "small.sv").read_text()
    assert (source / "small.sv").read_text() == SOURCE


def test_text_found_twice_fails(tmp_path):
    source = setup(tmp_path)
    listing = tmp_path / "mutants.txt"
    write_list(listing, ("M1", "small.sv", "q <= 1'b", "q <= 1'bx", "ambiguous"))
    result = run("check", str(listing), "--source", str(source))
    assert result.returncode == 1
    assert "found 2 times" in result.stderr


def test_text_not_found_fails(tmp_path):
    source = setup(tmp_path)
    listing = tmp_path / "mutants.txt"
    write_list(listing, ("M1", "small.sv", "if (a || b)", "if (1'b0)", "absent"))
    result = run("apply", str(listing), "M1", "--source", str(source), "--output", str(tmp_path / "out"))
    assert result.returncode == 1
    assert "found 0 times" in result.stderr
    assert not (tmp_path / "out").exists()


def test_bad_lines_fail(tmp_path):
    source = setup(tmp_path)
    listing = tmp_path / "mutants.txt"
    for row in (("M1", "small.sv", "if (!a)", "if (!a)", "no change"),
                ("M1", "small.sv", "if (!a)", "if (a)"),
                ("M1", "small.sv", "if (!a)", "if (a)", "set inverted", "because"),
                ("original", "small.sv", "if (!a)", "if (a)", "reserved id")):
        write_list(listing, row)
        assert run("check", str(listing), "--source", str(source)).returncode == 1, row


def test_summary_fails_on_unmarked_survivor_and_missing_verdict(tmp_path):
    listing = tmp_path / "mutants.txt"
    write_list(listing,
               ("M1", "small.sv", "if (!a)", "if (1'b1)", "set stuck at 1"),
               ("M2", "small.sv", "if (!a)", "if (1'b0)", "set stuck at 0", "survives: argued"),
               ("M3", "small.sv", "if (a && b)", "if (a)", "operand stuck"))
    results = tmp_path / "results"
    for name, text in (("original", "one pass 0/4\n"), ("M1", "one pass 0/4\n"), ("M2", "one pass 0/4\n"),
                       ("M3", "one fail 2/4\n")):
        (results / name).mkdir(parents=True)
        (results / name / "results.txt").write_text(text)
    result = run("summary", str(listing), "--results", str(results), "--tests", "one")
    assert result.returncode == 1
    assert "M1 survives and is not marked" in result.stdout
    assert "M2 survives" not in result.stdout

    (results / "M1" / "results.txt").write_text("one fail 1/4\n")
    assert run("summary", str(listing), "--results", str(results), "--tests", "one").returncode == 0

    (results / "M3" / "results.txt").write_text("one none 1/4\n")
    result = run("summary", str(listing), "--results", str(results), "--tests", "one")
    assert result.returncode == 1
    assert "M3 has no verdict" in result.stdout

    (results / "M3" / "results.txt").write_text("one fail 2/4\n")
    (results / "original" / "results.txt").write_text("one fail 1/4\n")
    result = run("summary", str(listing), "--results", str(results), "--tests", "one")
    assert result.returncode == 1
    assert "original copy does not pass" in result.stdout
