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


def expiry_reuse():
    """A piece expires, a new shot takes its slot, and a later shot overlaps the new one"""
    shots = [rectangle(0, 40960, 100, 100, dose=HIGH_DOSE)]
    shots += [rectangle(200 + 300 * index, 500000 + 2048 * index, 50, 50, dose=50) for index in range(40)]
    shots.append(rectangle(13000, 40960, 100, 100, dose=HIGH_DOSE))
    shots.append(rectangle(13050, 40960, 100, 100))
    return shots
