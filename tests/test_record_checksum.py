"""A rebuilt file must match the checksum that its release record gives, and a record without one fails."""

import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORD = ROOT / "tests" / "cases" / "record_checksum.rst"
PATH = "build/block/final/block.def"


def run(record, tmp_path, content):
    (tmp_path / "build/block/final").mkdir(parents=True)
    (tmp_path / PATH).write_bytes(content)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "record_checksum.py"), "--record", str(record),
                             "--file", PATH], capture_output=True, text=True, check=False, timeout=60, cwd=tmp_path)
    return result.returncode, result.stdout


def test_matching_file_passes(tmp_path):
    content = b"DESIGN block ;\n"
    record = tmp_path / "record.rst"
    record.write_text(RECORD.read_text().replace(
        "a3d4f5c0a0f0bd34e5d3b0b8fb1a2c7e4f4d52c5c1e5d8a63c1a3e1f1ad2b0c4", hashlib.sha256(content).hexdigest()))
    code, output = run(record, tmp_path, content)
    assert code == 0, output


def test_changed_file_fails(tmp_path):
    code, output = run(RECORD, tmp_path, b"DESIGN other ;\n")
    assert code == 1 and "records a3d4f5c0" in output


def test_record_without_checksum_fails(tmp_path):
    record = tmp_path / "record.rst"
    record.write_text("Release 9.9\n===========\n\nNo checksum here.\n")
    code, output = run(record, tmp_path, b"DESIGN block ;\n")
    assert code == 1 and "0 checksums" in output
