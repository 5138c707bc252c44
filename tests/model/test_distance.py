# Distance transform tests

import numpy as np
import pytest

from model.distance import city_chess, city_chess_thermometer, vertical_distance, width


def column(values):
    return np.array(values, dtype=bool)[:, None]


def row(text):
    return np.array([[c == "1" for c in text]])


def test_vertical_hand_computed():
    vertical = vertical_distance(column([1, 1, 0, 0, 0, 1]))
    assert vertical[:, 0].tolist() == [2, 1, 1, 2, 1, 1]


def test_vertical_saturates_at_depth():
    image = column([1] * 20 + [0])
    vertical = vertical_distance(image)[:, 0]
    assert vertical[0] == 15
    assert vertical[5] == 15
    assert vertical[6] == 14
    assert vertical[19] == 1
    assert vertical[20] == 1


def test_vertical_depth_eleven():
    vertical = vertical_distance(column([1] * 20 + [0]), depth=11)[:, 0]
    assert vertical[0] == 11
    assert vertical[6] == 11
    assert vertical[9] == 11
    assert vertical[10] == 10


def test_rows_outside_are_never_opposite():
    # row 0 has up = D, and nothing below the last row counts
    vertical = vertical_distance(column([0, 1, 1]))[:, 0]
    assert vertical.tolist() == [1, 1, 2]


def test_width_one_row():
    assert width(row("0011111000"))[0].tolist() == [4, 2, 2, 4, 6, 4, 2, 2, 4, 6]


def test_columns_outside_are_never_opposite():
    assert width(row("1110000000"))[0].tolist() == [6, 4, 2, 2, 4, 6, 8, 10, 12, 14]


def test_width_saturates_at_depth():
    line = width(row("1" * 39 + "0"))[0]
    assert line[0] == 30
    assert line[24] == 30
    assert line[25] == 28
    assert line[38] == 2


def test_width_depth_eleven():
    line = width(row("1" * 29 + "0"), depth=11)[0]
    assert line[0] == 22
    assert line[18] == 22
    assert line[19] == 20


def test_city_and_chess_differ():
    image = np.ones((3, 7), dtype=bool)
    image[2, 4] = False
    vertical = vertical_distance(image)
    city, chess = city_chess(image, vertical)
    assert (city[0, 1], chess[0, 1]) == (5, 3)
    assert (city[0, 4], chess[0, 4]) == (2, 2)
    assert (city[0, 3], chess[0, 3]) == (3, 2)
    assert (city[1, 2], chess[1, 2]) == (3, 2)


def reference_width(image, depth):
    """Plain loops over the definitions, for comparison."""
    rows, columns = image.shape
    vertical = np.zeros((rows, columns), dtype=int)
    for x in range(columns):
        up = depth
        for y in range(rows):
            if y > 0:
                up = 1 if image[y - 1, x] != image[y, x] else min(up + 1, depth)
            down = depth
            for step in range(1, depth + 1):
                if y + step < rows and image[y + step, x] != image[y, x]:
                    down = step
                    break
            vertical[y, x] = min(up, down)
    result = np.zeros((rows, columns), dtype=int)
    for y in range(rows):
        for x in range(columns):
            city = chess = depth
            for offset in range(-(depth - 1), depth):
                other = x + offset
                if not 0 <= other < columns:
                    continue
                run = 0 if image[y, other] != image[y, x] else vertical[y, other]
                city = min(city, abs(offset) + run)
                chess = min(chess, max(abs(offset), run))
            result[y, x] = city + chess
    return result


@pytest.mark.parametrize("depth", [11, 15])
def test_width_matches_loops(depth):
    rng = np.random.default_rng(depth)
    for _ in range(4):
        image = rng.random((20, 48)) < rng.uniform(0.2, 0.8)
        assert (width(image, depth) == reference_width(image, depth)).all()


@pytest.mark.parametrize("depth", [11, 15])
def test_thermometer_form_matches(depth):
    rng = np.random.default_rng(100 + depth)
    for _ in range(6):
        image = rng.random((18, 64)) < rng.uniform(0.1, 0.9)
        vertical = vertical_distance(image, depth)
        city, chess = city_chess(image, vertical, depth)
        city_code, chess_code = city_chess_thermometer(image, vertical, depth)
        assert (city == city_code).all()
        assert (chess == chess_code).all()
