"""Digests of final layouts (flow/scripts/layout_digest.py)."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "layout_digest.py")
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))

import layout_digest  # noqa: E402


def record(kind, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + kind + payload


def library(date, name=b"TOP\x00", pad=b""):
    stamp = date.to_bytes(2, "big") * 12
    return b"".join([
        record(b"\x00\x02", (600).to_bytes(2, "big")),
        record(b"\x01\x02", stamp),
        record(b"\x02\x06", b"LIB\x00"),
        record(b"\x05\x02", stamp),
        record(b"\x06\x06", name),
        record(b"\x07\x00"),
        record(b"\x04\x00"),
    ]) + pad


def build(tmp_path, gds, folder="build"):
    root = tmp_path / folder
    for level in ("dsu_bank", "dsu_top"):
        results = root / level / "results" / "asap7" / level / "base"
        results.mkdir(parents=True)
        (root / level / "final.def").write_text(f"DESIGN {level} ;\n")
        (results / "6_final.gds").write_bytes(gds)
    return root


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def test_dates_are_left_out():
    assert layout_digest.gds_digest_bytes(library(2025)) == layout_digest.gds_digest_bytes(library(2026))


def test_zero_padding_after_the_end_is_read():
    assert layout_digest.gds_digest_bytes(library(2025, pad=b"\x00" * 6)) \
        == layout_digest.gds_digest_bytes(library(2025))


def test_a_changed_record_changes_the_digest():
    assert layout_digest.gds_digest_bytes(library(2025)) != layout_digest.gds_digest_bytes(library(2025, b"TOQ\x00"))


def test_a_cut_file_fails():
    with pytest.raises(ValueError):
        layout_digest.gds_digest_bytes(library(2025)[:-4])


def test_check_passes_on_a_rebuild_and_fails_on_a_change(tmp_path):
    first = build(tmp_path, library(2025), "first")
    table = tmp_path / "digests.txt"
    result = run("--build", str(first), "--write", str(table), "--title", "test")
    assert result.returncode == 0, result.stderr
    again = build(tmp_path, library(2026), "again")
    result = run("--build", str(again), "--check", str(table))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 4 layouts equal" in result.stdout
    changed = build(tmp_path, library(2026, b"TOQ\x00"), "changed")
    result = run("--build", str(changed), "--check", str(table))
    assert result.returncode != 0
    assert "FAIL dsu_bank gds" in result.stdout and "2 of 4 layouts differ" in result.stderr


def test_check_fails_on_a_missing_layout_or_line(tmp_path):
    first = build(tmp_path, library(2025))
    table = tmp_path / "digests.txt"
    assert run("--build", str(first), "--write", str(table)).returncode == 0
    (first / "dsu_top" / "final.def").unlink()
    result = run("--build", str(first), "--check", str(table))
    assert result.returncode != 0 and "missing" in result.stderr
    short = tmp_path / "short.txt"
    short.write_text("".join(table.read_text().splitlines(keepends=True)[:-1]))
    second = build(tmp_path, library(2025), "second")
    result = run("--build", str(second), "--check", str(short))
    assert result.returncode != 0 and "expected [('dsu_bank', 'def')" in result.stderr


def test_variant_layouts_are_digested_and_checked(tmp_path):
    root = build(tmp_path, library(2025))
    variant = root / "dsu_top" / "release-9"
    results = root / "dsu_top" / "results" / "asap7" / "dsu_top" / "release-9"
    variant.mkdir()
    results.mkdir(parents=True)
    (variant / "final.def").write_text("DESIGN dsu_top ; # changed\n")
    (results / "6_final.gds").write_bytes(library(2025, b"TOP2\x00"))
    table = tmp_path / "variant.txt"
    assert run("--build", str(root), "--variant", "release-9", "--write", str(table)).returncode == 0
    assert [line.split()[:2] for line in table.read_text().splitlines() if not line.startswith("#")] == \
        [["dsu_top", "def"], ["dsu_top", "gds"]]
    (results / "6_final.gds").write_bytes(library(2026, b"TOP2\x00"))
    assert run("--build", str(root), "--variant", "release-9", "--check", str(table)).returncode == 0
    (variant / "final.def").write_text("DESIGN dsu_top ; # changed again\n")
    result = run("--build", str(root), "--variant", "release-9", "--check", str(table))
    assert result.returncode != 0 and "FAIL dsu_top def" in result.stdout
    result = run("--build", str(root), "--check", str(table))
    assert result.returncode != 0 and "expected [('dsu_bank', 'def')" in result.stderr
