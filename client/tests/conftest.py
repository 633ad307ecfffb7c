import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from fake_monitor import FakeMonitor  # noqa: E402
from pcsclient.session import Session  # noqa: E402


@pytest.fixture
def monitor():
    fake = FakeMonitor()
    yield fake
    fake.close()


@pytest.fixture
def session(monitor):
    client = Session(monitor.address, timeout=0.05, tries=6, local=("127.0.0.1", 0), rng=random.Random(7))
    client.open()
    yield client
    client.close()
