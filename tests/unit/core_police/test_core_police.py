import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))

from verilator_run import check_runner  # noqa: E402


def test_runner():
    check_runner(HERE / "run.py")
