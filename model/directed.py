"""Directed shot sequences"""

from records import Limits, Shot

HIGH_DOSE = 200
LOW_DOSE = 100


def rectangle(x, y, width, height, dose=LOW_DOSE, user=0):
    return Shot(x, y, width, height, 0, dose, user)


def cut_shape(neighbor):
    """A stored neighbor at HIGH_DOSE, then the shot x 50-249, y 100-299 at LOW_DOSE"""
    return [rectangle(*neighbor, dose=HIGH_DOSE), rectangle(50, 100, 200, 200)]


CUT_SHAPES = {
    "right": ((0, 100, 100, 200), [(100, 100, 150, 200)]),
    "above": ((0, 0, 400, 150), [(50, 150, 200, 150)]),
    "below": ((0, 250, 400, 100), [(50, 100, 200, 150)]),
    "band": ((0, 150, 400, 50), [(50, 100, 200, 50), (50, 200, 200, 100)]),
    "lower_corner": ((0, 0, 100, 150), [(50, 150, 200, 150), (100, 100, 150, 50)]),
    "upper_corner": ((0, 250, 100, 100), [(50, 100, 200, 150), (100, 250, 150, 50)]),
    "notch": ((0, 150, 100, 50), [(50, 100, 200, 50), (50, 200, 200, 100), (100, 150, 150, 50)]),
}


def left_and_right():
    """The shot straddles the right piece of an earlier cut, so its parts left and right remain"""
    return [
        rectangle(0, 0, 100, 1000, dose=HIGH_DOSE),
        rectangle(50, 0, 200, 1000, dose=180),
        rectangle(60, 200, 300, 100),
    ]


def four_pieces():
    """The example of x 0-99/y 100-199, x 50-249/y 100-199 and x 60-359/y 0-299"""
    shots = [
        rectangle(0, 100, 100, 100, dose=30),
        rectangle(50, 100, 200, 100, dose=80),
        rectangle(60, 0, 300, 300, dose=40),
    ]
    return shots, Limits(dose_limit=100)


def inside_cut_part():
    """The third shot lies inside the part cut away from the second"""
    shots = [
        rectangle(0, 100, 100, 100, dose=30),
        rectangle(50, 100, 200, 100, dose=80),
        rectangle(60, 120, 30, 60, dose=40),
    ]
    return shots, Limits(dose_limit=100)


def separate(count, x=0, size=50, first_y=0, pitch=1024):
    """Shots that overlap nothing, each in a y strip of its own"""
    return [rectangle(x, first_y + index * pitch, size, size, dose=50) for index in range(count)]


def full_window(count=600):
    """Shots at one x that never expire"""
    return separate(count, x=5000, size=100)


def uncached_group(group, x=10):
    """Eight neighbors of one later shot, and that shot; they share a level-5 subtree"""
    base = 32768 * (group + 1)
    neighbors = [rectangle(0, base + 2048 + 64 * index, 100, 48, dose=50) for index in range(8)]
    shot = rectangle(x, base + 2000, 100, 560, dose=50)
    return neighbors, shot


def uncached_neighbors(groups=1):
    """Shots each with eight neighbors that the cache no longer holds"""
    neighbors, shots = [], []
    for group in range(groups):
        stored, shot = uncached_group(group)
        neighbors += stored
        shots.append(shot)
    fillers = separate(8, x=0, first_y=700000, pitch=4096)
    return neighbors + fillers + shots


def notch_cuts(count=10):
    """Consecutive shots that are each cut into three rectangles"""
    neighbors, shots = [], []
    for index in range(count):
        base = 16384 * (index + 1)
        neighbors.append(rectangle(0, base + 100, 100, 100, dose=HIGH_DOSE))
        shots.append(rectangle(50, base, 200, 300))
    return neighbors + shots


def cuts_then_shots(cuts=4, after=20):
    """Three-rectangle cuts, then shots that overlap nothing while the cut pieces enter the tree"""
    return notch_cuts(cuts) + separate(after, x=300, first_y=700000, pitch=4096)


def inside_cut_run(count=4):
    """Several shots in a row inside the part cut from the shot ahead"""
    shots, limits = inside_cut_part()
    shots = shots[:2] + [rectangle(60 + 2 * index, 120, 30, 60, dose=40) for index in range(count)]
    return shots, limits


def cuts_then_inside():
    """Two cuts in a row, then a shot inside the part cut from the first"""
    shots = [
        rectangle(0, 100, 100, 100, dose=30),
        rectangle(0, 40000, 100, 100, dose=30),
        rectangle(50, 100, 200, 100, dose=80),
        rectangle(50, 40000, 200, 100, dose=80),
        rectangle(60, 120, 30, 60, dose=40),
    ]
    return shots, Limits(dose_limit=100)


def crowded_after_cut():
    """The shot behind a cut meets eight neighbors, and ten once the cut shot is replaced by its pieces.

    The block drains before the cut shot, so that the extra search reads of the neighbors above it do not
    make the last two shots late.
    """
    shots = [rectangle(0, 8342, 100, 50, dose=HIGH_DOSE)]
    shots += [rectangle(20, 12288 + 16 * index, 50, 8, dose=10) for index in range(6)]
    shots.append(rectangle(50, 8292, 200, 200))
    shots.append(rectangle(60, 8292, 100, 4095))
    return shots, {7: Limits()}


def inside_cut_crowded():
    """A shot reaching into the part cut from the shot ahead, with eight other neighbors.

    The cut shot's neighbor and seven shots above it come first, and the block drains before the cut
    shot as in crowded_after_cut.
    """
    shots = [rectangle(0, 8192, 100, 100, dose=30)]
    shots += [rectangle(30 + 2 * index, 12288, 40, 6, dose=5) for index in range(7)]
    shots.append(rectangle(50, 8192, 200, 100, dose=80))
    shots.append(rectangle(60, 8200, 30, 4095, dose=40))
    return shots, Limits(dose_limit=100), {8: Limits(dose_limit=100)}


def window_full_piece(filled=510):
    """A cut in a full window, whose further piece finds no slot, then shots over that piece"""
    shots = separate(filled, x=5000, size=100)
    shots.append(rectangle(5000, 600150, 400, 50, dose=HIGH_DOSE))
    shots.append(rectangle(5050, 600100, 200, 200))
    shots += [rectangle(5060 + 10 * index, 600220, 50, 50) for index in range(3)]
    return shots


def crowd(neighbors=9):
    """Small neighbors inside one wide shot"""
    stored = [rectangle(0, 100 + 40 * index, 100, 20, dose=HIGH_DOSE) for index in range(neighbors)]
    return stored + [rectangle(50, 100, 3001, 40 * neighbors)]


def tie(first, second):
    """Two neighbors, under the limit together, whose overlaps with the later shot have equal area"""
    return [
        rectangle(*first, dose=120),
        rectangle(*second, dose=120),
        rectangle(100, 100, 200, 200, dose=HIGH_DOSE),
    ]


def top_of_field():
    """A neighbor in the last 1024-unit row of y, whose far edge would overflow a rounded node field"""
    return [rectangle(0, 1048000, 100, 500, dose=HIGH_DOSE), rectangle(50, 1048100, 100, 100)]


def x_jump():
    """A wide shot far right of the one before it in the same subtree, then a shot that overlaps it"""
    return [
        rectangle(0, 0, 100, 100, dose=50),
        rectangle(29602, 2048, 4095, 100, dose=50),
        rectangle(29610, 2100, 100, 100, dose=50),
    ]


def piece_after_jump(fillers=16):
    """A cut whose further pieces enter the tree after a shot far to the right in the same subtree"""
    shots = cut_shape(CUT_SHAPES["notch"][0])
    shots.append(rectangle(29602, 4096, 4095, 100, dose=50))
    shots += [rectangle(29602, 500000 + 4096 * index, 50, 50, dose=50) for index in range(fillers)]
    shots.append(rectangle(29610, 4120, 100, 100, dose=50))
    return shots


def later_slot_in_leaf():
    """A shot whose neighbor shares a level-8 node with the slot of the shot after it"""
    return [
        rectangle(0, 4096, 100, 100, dose=50),
        rectangle(50, 0, 100, 4196, dose=50),
        rectangle(60, 6144, 50, 50, dose=50),
    ]


def chain(count=20):
    """Shots in one row, each overlapping only the one before"""
    return [rectangle(30 * index, 4096, 50, 50, dose=50) for index in range(count)]


def expiry_after(fillers):
    """A piece left of the 1024-unit column of the shots after it, then a shot with its home slot"""
    shots = [rectangle(0, 40960, 100, 100, dose=50)]
    shots += [rectangle(1024 + 4 * index, 500000 + 4096 * index, 50, 50, dose=50) for index in range(fillers)]
    shots.append(rectangle(1200, 40960, 100, 100, dose=50))
    return shots


def expiry_reuse():
    """A piece expires, a new shot takes its slot, and a later shot overlaps the new one"""
    shots = [rectangle(0, 40960, 100, 100, dose=HIGH_DOSE)]
    shots += [rectangle(200 + 300 * index, 500000 + 2048 * index, 50, 50, dose=50) for index in range(40)]
    shots.append(rectangle(13000, 40960, 100, 100, dose=HIGH_DOSE))
    shots.append(rectangle(13050, 40960, 100, 100))
    return shots


def spaced_cut_shapes(idle=50, case_idle=0):
    """Every cut shape twice, 20,000 units apart, the second time with idle cycles before the shot.

    Returns the shots and the idle cycles that the source leaves after the last acceptance before each
    shot. The further pieces of each cut enter the tree after the next case's first shot, 20,000 units to
    the right in the same subtree. With the idle cycles, that case's shot is searched only after them.
    """
    shots, gaps = [], {}
    x = 0
    y = 20000

    def offer(shot, gap):
        if gap:
            gaps[len(shots)] = gap
        shots.append(shot)

    for shape in range(16):
        for gap in (0, idle):
            x += 20000
            if not shape & 4:
                right = x + 399 if shape & 8 else x + 749
                low = y + 100 if shape & 1 else y - 50
                high = y + 199 if shape & 2 else y + 349
                offer(rectangle(x + 50, low, right - x - 49, high - low + 1, dose=150), case_idle)
                offer(rectangle(x + 100, y, 600, 300, dose=150), gap)
            else:
                offer(rectangle(x, y - 100, 400, 600), case_idle)
                offer(rectangle(x + 200, y + 100, 600, 100, dose=HIGH_DOSE), 0)
                right = x + 999 if shape & 8 else x + 700
                low = y + 50 if shape & 1 else y + 100
                high = y + 250 if shape & 2 else y + 199
                offer(rectangle(x + 300, low, right - x - 299, high - low + 1), gap)
    return shots, gaps
