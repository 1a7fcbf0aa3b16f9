import hashlib
import json
import os
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")


def run(script, *arguments, cwd):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments], cwd=cwd,
                          capture_output=True, text=True)


def sha(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# sign-off reports

def passed_report(folder, **changes):
    report = {"verdict": "PASS", "not_run": [],
              "inputs": {"layout.def": sha(os.path.join(folder, "layout.def"))}}
    report.update(changes)
    write(os.path.join(folder, "report.json"), json.dumps(report))


def prepare(folder):
    write(os.path.join(folder, "layout.def"), "DESIGN top ;\n")
    write(os.path.join(folder, "limits.toml"), "cells = 10\n")
    write(os.path.join(folder, "level.toml"), 'include = "limits.toml"\n')
    assert run("signoff_reuse.py", "stamp", "level.toml", "stamp.json", cwd=folder).returncode == 0


def test_report_on_same_inputs_is_reused(tmp_path):
    prepare(str(tmp_path))
    passed_report(str(tmp_path))
    result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=str(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "same 3 inputs" in result.stdout


def test_changed_input_reruns(tmp_path):
    prepare(str(tmp_path))
    passed_report(str(tmp_path))
    write(os.path.join(str(tmp_path), "layout.def"), "DESIGN top ;\nEND DESIGN\n")
    result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=str(tmp_path))
    assert result.returncode == 1
    assert "layout.def changed" in result.stdout


def test_changed_limits_rerun(tmp_path):
    prepare(str(tmp_path))
    passed_report(str(tmp_path))
    write(os.path.join(str(tmp_path), "limits.toml"), "cells = 9\n")
    result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=str(tmp_path))
    assert result.returncode == 1
    assert "limits.toml changed" in result.stdout


def test_failed_or_partial_report_reruns(tmp_path):
    prepare(str(tmp_path))
    for changes in ({"verdict": "OPEN"}, {"not_run": ["drc"]}, {"inputs": {}}):
        passed_report(str(tmp_path), **changes)
        result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=str(tmp_path))
        assert result.returncode == 1, changes


def test_missing_report_reruns(tmp_path):
    prepare(str(tmp_path))
    result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=str(tmp_path))
    assert result.returncode == 1


# checkout dates

def git(folder, *arguments):
    subprocess.run(["git", "-C", folder, *arguments], check=True, capture_output=True)


def test_dates_follow_content(tmp_path):
    folder = str(tmp_path / "checkout")
    table = str(tmp_path / "dates.json")
    write(os.path.join(folder, "same.sv"), "module same; endmodule\n")
    write(os.path.join(folder, "edited.sv"), "module edited; endmodule\n")
    git(folder, "init", "-q")
    git(folder, "add", ".")
    for name in ("same.sv", "edited.sv"):
        os.utime(os.path.join(folder, name), ns=(10**18, 10**18))
    assert run("content_dates.py", "--root", folder, "--table", table, cwd=folder).returncode == 0

    # a new checkout: new dates, one file with new content
    for name in ("same.sv", "edited.sv"):
        os.utime(os.path.join(folder, name), ns=(2 * 10**18, 2 * 10**18))
    write(os.path.join(folder, "edited.sv"), "module edited (input a); endmodule\n")
    assert run("content_dates.py", "--root", folder, "--table", table, cwd=folder).returncode == 0
    assert os.stat(os.path.join(folder, "same.sv")).st_mtime_ns == 10**18
    assert os.stat(os.path.join(folder, "edited.sv")).st_mtime_ns != 10**18


# scan ports in the cluster's constraints

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCAN_SOURCES = ["--engine-config", "flow/dpi_engine/config.mk", "--cluster-config", "flow/dpi_cluster/config.mk",
                "--rtl", "rtl/cluster/dpi_cluster.sv"]


def test_scan_ports_follow_the_chains():
    result = run("scan_ports.py", "--check", *SCAN_SOURCES, "constraints/dpi_cluster.func.sdc",
                 "constraints/dpi_cluster.shift.sdc", cwd=ROOT)
    assert result.returncode == 0, result.stdout


def test_stale_scan_ports_fail(tmp_path):
    text = open(os.path.join(ROOT, "constraints/dpi_cluster.func.sdc")).read()
    stale = str(tmp_path / "stale.sdc")
    write(stale, text.replace(" 45}}", "}}"))
    result = run("scan_ports.py", "--check", *SCAN_SOURCES, stale, cwd=ROOT)
    assert result.returncode == 1
    assert "the flow stitches" in result.stdout


def test_changed_test_case_reruns(tmp_path):
    folder = str(tmp_path)
    prepare(folder)
    write(os.path.join(folder, "run.hits.hex"), "00\n")
    assert run("signoff_reuse.py", "stamp", "level.toml", "stamp.json", "run.hits.hex", cwd=folder).returncode == 0
    passed_report(folder)
    assert run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=folder).returncode == 0
    write(os.path.join(folder, "run.hits.hex"), "01\n")
    result = run("signoff_reuse.py", "check", "report.json", "stamp.json", cwd=folder)
    assert result.returncode == 1
    assert "run.hits.hex changed" in result.stdout
