"""Pin windows of the trunk fence (scripts/trunk_alone.py, split_windows).

The script imports OpenDB, so its pure geometry is taken out of the source
with ast and run alone here.
"""

import ast
import pathlib

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "trunk_alone.py"
NAMES = {"PIN_REACH_NM", "SPLIT_GAP_NM", "PIN_MARGIN_NM", "split_windows", "log"}


def load(**overrides):
    tree = ast.parse(SCRIPT.read_text())
    nodes = [node for node in tree.body
             if (isinstance(node, ast.FunctionDef) and node.name in NAMES)
             or (isinstance(node, ast.Assign) and any(getattr(target, "id", None) in NAMES for target in node.targets))]
    found = {node.name if isinstance(node, ast.FunctionDef) else node.targets[0].id for node in nodes}
    assert found == NAMES, f"trunk_alone.py lacks {NAMES - found}"
    space = {}
    exec(compile(ast.Module(body=nodes, type_ignores=[]), str(SCRIPT), "exec"), space)
    space.update(overrides)
    return space


def touching(a, b, gap):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def full_window(space, pin):
    reach = space["PIN_REACH_NM"]
    return (pin[0] - reach, pin[1] - reach, pin[2] + reach, pin[3] + reach)


def holds(window, pin):
    return window[0] < pin[0] and window[1] < pin[1] and pin[2] < window[2] and pin[3] < window[3]


# A BUFx12f at the origin: input A and the bounding box of output Y, in nm
BUFFER_A = (18, 34, 74, 236)
BUFFER_Y = (310, 27, 954, 243)


def test_buffer_pins_get_separate_windows():
    space = load()
    windows = space["split_windows"]([BUFFER_A, BUFFER_Y])
    assert holds(windows[0], BUFFER_A) and holds(windows[1], BUFFER_Y)
    assert not touching(windows[0], windows[1], space["SPLIT_GAP_NM"])
    # Every point of each window stays within 0.5 um of its own pin
    reach = space["PIN_REACH_NM"]
    for window, pin in zip(windows, (BUFFER_A, BUFFER_Y)):
        assert window[0] >= pin[0] - reach and window[2] <= pin[2] + reach
        assert window[1] >= pin[1] - reach and window[3] <= pin[3] + reach


def test_far_pins_keep_full_windows():
    space = load()
    far = (5018, 34, 5074, 236)
    windows = space["split_windows"]([BUFFER_A, far])
    assert windows == [full_window(space, BUFFER_A), full_window(space, far)]


def test_stacked_pins_split_in_y():
    space = load()
    upper = (18, 400, 74, 602)
    windows = space["split_windows"]([BUFFER_A, upper])
    assert not touching(windows[0], windows[1], space["SPLIT_GAP_NM"])
    assert windows[0][3] < windows[1][1]


def test_abutting_pins_stay_joined():
    # Pins 36 nm apart leave no room for the strip and the margins
    space = load()
    neighbour = (990, 34, 1008, 236)
    windows = space["split_windows"]([BUFFER_Y, neighbour])
    assert windows == [full_window(space, BUFFER_Y), full_window(space, neighbour)]


def test_split_that_cuts_a_pin_stops():
    # With no margin beside the pins, a split through abutting pins would
    # leave a window without its pin: the script's own check must stop it
    space = load(PIN_MARGIN_NM=-30)
    with pytest.raises(SystemExit, match="no longer holds"):
        space["split_windows"]([BUFFER_Y, (962, 34, 980, 236)])
