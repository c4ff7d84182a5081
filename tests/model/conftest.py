# Import path and shared fixtures for the model tests
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")

import pytest

MODEL = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "model"))
if not os.path.isdir(os.path.join(MODEL, "dbf")):
    raise ImportError("model package not found under %s" % MODEL)
sys.path.insert(0, MODEL)

TAPS = {"A": 18, "B": 21}
LIMIT_DB = {"A": 70.0, "B": 80.0}


@pytest.fixture(scope="session")
def designed_bank():
    from dbf.bankdesign import design_bank

    banks = {}

    def get(variant, M):
        if (variant, M) not in banks:
            banks[variant, M] = design_bank(TAPS[variant], M, LIMIT_DB[variant])
        return banks[variant, M]

    return get
