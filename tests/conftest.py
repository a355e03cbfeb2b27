import pytest


def pytest_configure(config):
    config.addinivalue_line("markers", "long: slow checks, selected with -m long")


def pytest_collection_modifyitems(config, items):
    if "long" in (config.getoption("markexpr") or ""):
        return
    skip = pytest.mark.skip(reason="long check, run with -m long")
    for item in items:
        if "long" in item.keywords:
            item.add_marker(skip)
