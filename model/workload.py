"""Sustained workload of the plan"""

from records import Shot

SEED = 0x2545F491
SHOTS = 4000
FIRST_X = 1000


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def sustained(count=SHOTS, seed=SEED, step_bits=5, band_bits=6):
    """One field of shots; step_bits and band_bits set the x step and the number of y bands"""
    state = seed
    shots = []
    x = FIRST_X
    band_height = 1 << (20 - band_bits)

    for number in range(count):
        draws = []
        for _ in range(4):
            state = xorshift32(state)
            draws.append(state)
        first, second, third, fourth = draws

        # Fields as the plan defines them
        if number > 0:
            x += first & ((1 << step_bits) - 1)
        y = (second & ((1 << band_bits) - 1)) * band_height + ((second >> 6) & 0x3FF)
        width = 128 + (third & 0x1FF)
        height = 128 + ((third >> 9) & 0x1FF)
        dose = 80 + (fourth & 0x3F)
        shape = 0
        if (fourth >> 6) & 0xF == 0:
            shape = 1 + ((fourth >> 10) & 0x3)
            height = width
        user = (fourth >> 12) & 0x3
        shots.append(Shot(x, y, width, height, shape, dose, user))

    return shots
