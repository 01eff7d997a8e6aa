"""Rules that decide what happens to a shot"""

from records import (
    FIELD_SIZE, LATE, MALFORMED, NEIGHBORS, OVERDOSE, OVERSIZE, UNDERSIZE, WINDOW_FULL, ShotOutcome,
)

MOST_NEIGHBORS = 8


def is_malformed(shot):
    if shot.shape > 4:
        return True
    if shot.is_triangle and shot.width != shot.height:
        return True
    return shot.x + shot.width > FIELD_SIZE or shot.y + shot.height > FIELD_SIZE


def is_undersize(shot, limits):
    if shot.width == 0 or shot.height == 0:
        return True
    return shot.width < limits.min_width or shot.height < limits.min_height


def is_over_aperture(shot, limits):
    return shot.width > limits.max_width or shot.height > limits.max_height


def split_pieces(shot, limits):
    left_width = (shot.width + 1) // 2
    lower_height = (shot.height + 1) // 2

    # Columns, then rows within each column
    if shot.width > limits.max_width:
        columns = [(shot.x, left_width), (shot.x + left_width, shot.width - left_width)]
    else:
        columns = [(shot.x, shot.width)]
    if shot.height > limits.max_height:
        rows = [(shot.y, lower_height), (shot.y + lower_height, shot.height - lower_height)]
    else:
        rows = [(shot.y, shot.height)]

    return [shot.piece(x, y, width, height) for x, width in columns for y, height in rows]


def overlap(first, second):
    """Box of the cells that both cover, or None when its area is zero"""
    low_x = max(first[0], second[0])
    low_y = max(first[1], second[1])
    high_x = min(first[0] + first[2], second[0] + second[2])
    high_y = min(first[1] + first[3], second[1] + second[3])
    if high_x <= low_x or high_y <= low_y:
        return None
    return (low_x, low_y, high_x - low_x, high_y - low_y)


def cut_remainder(shot, cut):
    """Rectangles left when the box cut is removed, in output order"""
    x, y, width, height = shot.box()
    cut_x, cut_y, cut_width, cut_height = cut
    pieces = []

    # Strips below and above over the whole width
    if cut_y > y:
        pieces.append((x, y, width, cut_y - y))
    if cut_y + cut_height < y + height:
        pieces.append((x, cut_y + cut_height, width, y + height - cut_y - cut_height))

    # Parts left and right at the overlap's height
    if cut_x > x:
        pieces.append((x, cut_y, cut_x - x, cut_height))
    if cut_x + cut_width < x + width:
        pieces.append((cut_x + cut_width, cut_y, x + width - cut_x - cut_width, cut_height))

    return pieces


def dose_pairs(shot, stored, limits):
    """Overlaps of the shot with the stored pieces, as (area, piece box, overlap, summed dose)"""
    pairs = []
    for piece_box, piece_dose in stored:
        box = overlap(shot.box(), piece_box)
        if box is not None:
            pairs.append((box[2] * box[3], piece_box, box, shot.dose + piece_dose))
    return pairs


def choose_cut(overdosed):
    # Largest area, then the neighbor's smaller x, y, width and height
    return min(overdosed, key=lambda pair: (-pair[0], pair[1]))


def decide(sequence, shot, limits, stored, window_stored=True, late=False, search_full=False):
    """Apply the rules to one accepted shot.

    stored lists (box, dose) of every stored piece of earlier shots of the field; the other
    arguments are what the block found: whether the shot got a slot, whether its dose check
    ran out of time and whether its search overflowed.
    """
    if is_malformed(shot):
        return ShotOutcome(sequence, shot, [shot], reasons=MALFORMED)

    outcome = ShotOutcome(sequence, shot, [shot], stored=window_stored)
    if is_undersize(shot, limits):
        outcome.reasons |= UNDERSIZE

    # Split or report over the aperture
    if is_over_aperture(shot, limits):
        if shot.is_triangle:
            outcome.reasons |= OVERSIZE
        else:
            outcome.split = True
            outcome.pieces = split_pieces(shot, limits)
    if not window_stored:
        outcome.reasons |= WINDOW_FULL
    if window_stored:
        outcome.stored_pieces = [shot.box()]

    # Shots that are not dose-checked
    if late:
        outcome.reasons |= LATE
        return outcome
    if search_full:
        outcome.reasons |= NEIGHBORS
        return outcome
    pairs = dose_pairs(shot, stored, limits)
    if len(pairs) > MOST_NEIGHBORS:
        outcome.reasons |= NEIGHBORS
        return outcome

    # Dose check
    outcome.neighbors = len(pairs)
    outcome.dose = min(255, max((pair[3] for pair in pairs), default=0))
    overdosed = [pair for pair in pairs if pair[3] > limits.dose_limit and pair[0] >= limits.min_overlap]
    outcome.overdosed_pairs = len(overdosed)
    if not overdosed:
        return outcome

    # Cut or report
    chosen = choose_cut(overdosed)
    outcome.cut_overlap = chosen[2]
    remainder = cut_remainder(shot, chosen[2])
    cuttable = (
        limits.cut_enable
        and shot.shape == 0
        and not outcome.split
        and 1 <= len(remainder) <= 3
        and all(width >= limits.min_width and height >= limits.min_height for _, _, width, height in remainder)
    )
    if not cuttable:
        outcome.reasons |= OVERDOSE
        return outcome
    outcome.cut = True
    outcome.pieces = [shot.piece(*box) for box in remainder]
    if window_stored:
        outcome.stored_pieces = list(remainder)
    if len(overdosed) > 1:
        outcome.reasons |= OVERDOSE
    return outcome
