"""Substrate test images"""

import numpy as np

from . import params

TILE = 512


class Canvas:
    def __init__(self, rows, columns=params.LINE_PIXELS):
        self.rows = rows
        self.columns = columns
        self.image = np.zeros((rows, columns), dtype=bool)

    def rect(self, x, y, width, height, value=True):
        x0, y0 = max(0, x), max(0, y)
        x1, y1 = min(self.columns, x + width), min(self.rows, y + height)
        if x1 > x0 and y1 > y0:
            self.image[y0:y1, x0:x1] = value

    def vertical(self, x, width, y=0, height=None, value=True):
        self.rect(x, y, width, self.rows - y if height is None else height, value)

    def horizontal(self, y, thickness, x, length, value=True):
        self.rect(x, y, length, thickness, value)

    def diagonal(self, x, y, height, width, slope=1, value=True):
        """A 45 degree trace, width counted along the row."""
        for step in range(height):
            self.rect(x + slope * step, y + step, width, 1, value)

    def words(self):
        return pack(self.image)


def pack(image):
    """Rows of pixels to rows of 1,024 beat words, bit i is column 16c + i."""
    rows, columns = image.shape
    bits = image.reshape(rows, columns // 16, 16).astype(np.uint32)
    return (bits << np.arange(16, dtype=np.uint32)).sum(axis=2).astype(np.uint16)


def bus(canvas, x0, rng):
    """Vertical traces at a fixed pitch, with nicks, breaks, bridges and narrow spaces."""
    width = int(rng.integers(5, 11))
    space = int(rng.integers(6, 11))
    count = int(rng.integers(4, 10))
    positions = [x0 + 24 + index * (width + space) for index in range(count)]
    for index, x in enumerate(positions):
        top = int(rng.integers(0, canvas.rows // 2))
        bottom = int(rng.integers(canvas.rows // 2 + 2, canvas.rows + 8))
        canvas.vertical(x, width, top, bottom - top)
        defect = rng.random()
        y = int(rng.integers(top + 2, max(top + 3, canvas.rows - 6)))
        if defect < 0.15:
            depth = int(rng.integers(1, 4))
            canvas.rect(x + width - depth, y, depth, int(rng.integers(2, 5)), False)
        elif defect < 0.22:
            canvas.rect(x, y, width, int(rng.integers(2, 4)), False)
        elif defect < 0.30 and index + 1 < count:
            canvas.rect(x + width, y, space, 3)
        elif defect < 0.40 and index + 1 < count:
            canvas.vertical(x + width, space - int(rng.integers(2, 4)), y, int(rng.integers(3, 8)))


def traces(canvas, x0, rng):
    """Horizontal traces at their design width, ending on pads, some with nicks."""
    y = int(rng.integers(0, 4))
    while y < canvas.rows - 4:
        thickness = int(rng.integers(5, 10))
        start = x0 + int(rng.integers(0, 64))
        length = int(rng.integers(160, TILE - 40))
        canvas.horizontal(y, thickness, start, length)
        if rng.random() < 0.5:
            canvas.rect(start + length, max(0, y - 3), 16, thickness + 6)
        if rng.random() < 0.4:
            canvas.rect(start + int(rng.integers(20, length - 20)), y, int(rng.integers(4, 12)),
                        int(rng.integers(1, 3)), False)
        y += thickness + int(rng.integers(6, 12))


def diagonals(canvas, x0, rng):
    """45 degree traces in both directions, crossing a horizontal bar."""
    width = int(rng.integers(6, 11))
    for index in range(int(rng.integers(2, 5))):
        x = x0 + 40 + index * int(rng.integers(50, 90))
        slope = 1 if rng.random() < 0.5 else -1
        canvas.diagonal(x, 0, canvas.rows, width, slope)
    canvas.horizontal(canvas.rows // 2, 6, x0 + 30, 200)


def pads(canvas, x0, rng):
    """Pads joined by short thin necks, and small tees of thin trace."""
    x = x0 + 16
    while x < x0 + TILE - 60:
        width = int(rng.integers(16, 48))
        height = int(rng.integers(8, min(24, canvas.rows)))
        y = int(rng.integers(0, max(1, canvas.rows - height)))
        canvas.rect(x, y, width, height)
        neck = int(rng.integers(2, 6))
        canvas.horizontal(y + height // 2, neck, x + width, int(rng.integers(10, 30)))
        x += width + int(rng.integers(20, 60))
        if x < x0 + TILE - 60 and rng.random() < 0.5:
            y = int(rng.integers(0, max(1, canvas.rows - 12)))
            canvas.horizontal(y + 4, 3, x, 24)
            canvas.vertical(x + 10, 3, y + 4, 8)
            x += 40


MOTIFS = (bus, traces, diagonals, pads)

# columns of each shape from the start of the shapes block
SHAPES_WIDTH = 200
EVEN_LINE = 8
LINE_END = 24
LINE_END_ROW = 6
ODD_TEE = 40
CROSS = 70
EVEN_TEE = 100
PLANE = 130
PLANE_TOP = 8


def shapes(canvas, x0):
    """Lines of odd and even width, a line end, branches and a plane corner."""
    canvas.rect(x0, 0, SHAPES_WIDTH, canvas.rows, False)

    # lines of even and odd width, the odd one ending
    canvas.vertical(x0 + EVEN_LINE, 4)
    canvas.vertical(x0 + LINE_END, 3, y=LINE_END_ROW)

    # tee of 3-pixel lines, a cross, and a tee of 4-pixel lines
    canvas.vertical(x0 + ODD_TEE, 3, height=21)
    canvas.horizontal(18, 3, x0 + ODD_TEE - 10, 26)
    canvas.vertical(x0 + CROSS, 3)
    canvas.horizontal(10, 3, x0 + CROSS - 10, 26)
    canvas.vertical(x0 + EVEN_TEE, 4, height=24)
    canvas.horizontal(20, 4, x0 + EVEN_TEE - 10, 26)

    # plane with two convex corners
    canvas.rect(x0 + PLANE, PLANE_TOP, SHAPES_WIDTH - PLANE - 10, canvas.rows - PLANE_TOP)


# columns of each checked shape from the start of its block, rows from the block's top
CHECKED_WIDTH = 735
END_WIDTHS = tuple(range(3, 21))
END_FIRST = 10
END_GAP = 9
END_ROW = 3
CORNER_PLANE = 390
CORNER_PLANE_WIDTH = 60
CORNER_ROW = 4
NOTCH = 418
NOTCH_WIDTH = 4
NOTCH_DEPTH = 2
SPUR_LINE = 470
SPUR_ROW = 6
LONG_SPUR_ROW = 11
LONG_SPUR = 10
CROSS_LINE = 515
CROSS_ROW = 7
TEE_STEM = 560
TEE_ROW = 8
NARROW_LINE = 590
NECK_LINE = 605
NECK_ROW = 6
THIN_NECK_ROW = 12
SPECKS = ((630, 4, 1), (640, 4, 2), (650, 4, 3), (630, 11, 2), (640, 11, 3))
NICK_LINE = 665
DEEP_NICK_ROW = 8
EDGE_NECK_LINE = 690
SMALL_NICK_LINE = 715
NICK_ROW = 5


def line_ends():
    """Left column and width of each line end in a checked block."""
    x = END_FIRST
    for width in END_WIDTHS:
        yield x, width
        x += width + END_GAP


def checked_shapes(rows):
    """Shapes whose classes were worked out by hand, in a block of rows x CHECKED_WIDTH.

    The lines run to the last row, and the block's first and last rows are
    meant to be the edges of a swath.
    """
    canvas = Canvas(rows, CHECKED_WIDTH)

    # line ends 3 to 20 pixels wide, and a plane with two convex corners and a notch
    for x, width in line_ends():
        canvas.vertical(x, width, y=END_ROW)
    canvas.rect(CORNER_PLANE, CORNER_ROW, CORNER_PLANE_WIDTH, rows)
    canvas.rect(NOTCH, CORNER_ROW, NOTCH_WIDTH, NOTCH_DEPTH, False)

    # a line 10 pixels wide with a spur 3 wide and 2 long east, and one 2 wide and 10 long west
    canvas.vertical(SPUR_LINE, 10)
    canvas.rect(SPUR_LINE + 10, SPUR_ROW, 2, 3)
    canvas.rect(SPUR_LINE - LONG_SPUR, LONG_SPUR_ROW, LONG_SPUR, 2)

    # crossing of 3-pixel lines and tee of 4-pixel lines
    canvas.vertical(CROSS_LINE, 3)
    canvas.horizontal(CROSS_ROW, 3, CROSS_LINE - 12, 27)
    canvas.vertical(TEE_STEM, 4, height=TEE_ROW + 4)
    canvas.horizontal(TEE_ROW, 4, TEE_STEM - 13, 30)

    # a line 2 pixels wide, and a line 10 wide with necks of 4 and 2 pixels
    canvas.vertical(NARROW_LINE, 2)
    canvas.vertical(NECK_LINE, 10)
    canvas.rect(NECK_LINE, NECK_ROW, 3, 3, False)
    canvas.rect(NECK_LINE + 7, NECK_ROW, 3, 3, False)
    canvas.rect(NECK_LINE, THIN_NECK_ROW, 4, 2, False)
    canvas.rect(NECK_LINE + 6, THIN_NECK_ROW, 4, 2, False)

    # specks, a line 8 wide with a nick 4 deep, and a line 10 wide with a nick of one pixel
    for x, y, size in SPECKS:
        canvas.rect(x, y, size, size)
    canvas.vertical(NICK_LINE, 8)
    canvas.rect(NICK_LINE + 4, DEEP_NICK_ROW, 4, 2, False)
    canvas.vertical(SMALL_NICK_LINE, 10)
    canvas.rect(SMALL_NICK_LINE + 9, NICK_ROW, 1, 1, False)

    # necks 4 pixels wide in the first and last rows
    canvas.vertical(EDGE_NECK_LINE, 10)
    for y in (0, rows - 1):
        canvas.rect(EDGE_NECK_LINE, y, 3, 1, False)
        canvas.rect(EDGE_NECK_LINE + 7, y, 3, 1, False)
    return canvas.image


# rows of the lines that cross the first and last columns of a line
EDGE_NECK_ROW = 2
EDGE_LINE_ROW = 13
EDGE_CLEARANCE = 40


def edge_lines(canvas):
    """Lines that run off the first and last columns, one of them with a neck in the edge column."""
    last = canvas.columns - 1
    for x in (0, canvas.columns - EDGE_CLEARANCE):
        canvas.rect(x, 0, EDGE_CLEARANCE, canvas.rows, False)
    canvas.horizontal(EDGE_LINE_ROW, 3, 0, 24)
    canvas.horizontal(EDGE_LINE_ROW, 3, last - 23, 24)
    for x in (0, last):
        canvas.horizontal(EDGE_NECK_ROW, 10, min(x, last - 23), 24)
        canvas.rect(x, EDGE_NECK_ROW, 1, 3, False)
        canvas.rect(x, EDGE_NECK_ROW + 7, 1, 3, False)


def narrow_beats(canvas, beats):
    """A line 2 pixels wide through every row in each given beat."""
    for beat in beats:
        x = beat * params.PIXELS_PER_BEAT
        canvas.rect(x, 0, params.PIXELS_PER_BEAT, canvas.rows, False)
        canvas.vertical(x + 7, 2)


def substrate(rows, rng, narrow_column=None, margin=0, crossings=0):
    """Motifs in rows margin to rows - margin, a few traces across every row."""
    inner = Canvas(rows - 2 * margin)
    for x0 in range(0, params.LINE_PIXELS, TILE):
        motif = MOTIFS[int(rng.integers(0, len(MOTIFS)))]
        if rng.random() < 0.3:
            continue
        motif(inner, x0, rng)
    canvas = Canvas(rows)
    canvas.image[margin:rows - margin] = inner.image

    # isolated traces reach the swath edges, where every pixel tends to be a ridge
    for x in rng.choice(params.LINE_PIXELS // TILE, crossings, replace=False):
        column = int(x) * TILE + TILE - 20
        canvas.rect(column - 6, 0, 20, rows, False)
        canvas.vertical(column, int(rng.integers(5, 10)))

    # clear a channel and run a two-pixel line through every row
    if narrow_column is not None:
        canvas.rect(narrow_column - 8, 0, 18, rows, False)
        canvas.vertical(narrow_column, 2)
    return canvas.image


def blobs(rows, rng, count, columns=params.LINE_PIXELS):
    """Random rectangles and noise, dense enough to flag most beats."""
    canvas = Canvas(rows, columns)
    for _ in range(count):
        width = int(rng.integers(1, 12))
        height = int(rng.integers(1, 10))
        canvas.rect(int(rng.integers(0, columns)), int(rng.integers(-4, rows)), width, height)
    return canvas.image


# A line end whose last pixel touches a wider body at one corner, so that its end point
# rests on the tip test alone. Row 12, column 10 is that pixel, and row 17 must be the
# last row of the swath.
TIP_SHAPE = (
    "......................",
    "#########.............",
    "##########............",
    "##########............",
    "###...................",
    "###...................",
    "###.............###...",
    "###.........##..###...",
    "###.........##..######",
    "............##..######",
    "............##########",
    "............##########",
    "###########.##########",
    "#..........#########..",
    "####################..",
    "#..........#########..",
    "...........#########..",
    "...........#########..",
)
TIP_ROW = 12
TIP_COLUMN = 10
TIP_PITCH = 62


def tip_shapes(canvas, x0):
    """The tip shape with its tip at every pixel of a beat."""
    shape = np.array([[pixel == "#" for pixel in row] for row in TIP_SHAPE])
    x = x0
    for offset in range(params.PIXELS_PER_BEAT):
        left = (x // params.PIXELS_PER_BEAT + 1) * params.PIXELS_PER_BEAT + offset - TIP_COLUMN
        canvas.image[:shape.shape[0], left:left + shape.shape[1]] = shape
        x += TIP_PITCH
    return x


def slot_sweep(canvas, x0, x1, widths=range(2, 13, 2), wall=10):
    """Copper from x0 to x1 with vertical slots of each width, one starting at every pixel of a beat."""
    canvas.rect(x0, 0, x1 - x0, canvas.rows)
    x = x0 + wall
    for width in widths:
        for offset in range(params.PIXELS_PER_BEAT):
            start = (x - offset + params.PIXELS_PER_BEAT - 1) // params.PIXELS_PER_BEAT * params.PIXELS_PER_BEAT + offset
            if start + width + wall > x1:
                raise ValueError("the slots do not fit")
            canvas.rect(start, 0, width, canvas.rows, False)
            x = start + width + wall
    return x
