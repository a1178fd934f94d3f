"""Double-precision 9/7 reference"""

import numpy as np

ALPHA = -1.586134342059924
BETA = -0.052980118572961
GAMMA = 0.882911075530934
DELTA = 0.443506852043971
K = 1.230174104914001

# inverse ICT of the standard
ICT_CR_R = 1.402
ICT_CB_G = 0.344136
ICT_CR_G = 0.714136
ICT_CB_B = 1.772


def _neighbours_of_odd(even, odd_count):
    following = np.concatenate((even[1:], even[-1:]))
    return even[:odd_count] + following[:odd_count]


def _neighbours_of_even(odd, even_count):
    previous = np.concatenate((odd[:1], odd[:-1]))
    following = odd
    if even_count > odd.shape[0]:
        following = np.concatenate((odd, odd[-1:]))
        previous = np.concatenate((previous, odd[-1:]))
    return previous + following


def lift_forward(x, stages=False):
    """One analysis level along axis 0, returns (low, high) in standard scaling."""
    x = np.asarray(x, dtype=np.float64)
    length = x.shape[0]
    if length == 1:
        low = x.copy()
        high = x[:0].copy()
        if stages:
            return low, high, {}
        return low, high
    even = x[0::2].copy()
    odd = x[1::2].copy()
    even_count = even.shape[0]
    odd_count = odd.shape[0]
    result = {"x_even": even.copy(), "x_odd": odd.copy()}

    # four lifting steps
    odd += ALPHA * _neighbours_of_odd(even, odd_count)
    result["o_a"] = odd.copy()
    even += BETA * _neighbours_of_even(odd, even_count)
    result["e_b"] = even.copy()
    odd += GAMMA * _neighbours_of_odd(even, odd_count)
    result["o_c"] = odd.copy()
    even += DELTA * _neighbours_of_even(odd, even_count)
    result["e_d"] = even.copy()

    # scale
    low = even / K
    high = odd * K
    if stages:
        return low, high, result
    return low, high


def lift_inverse(low, high):
    """One synthesis level along axis 0 from standard-scaled bands."""
    low = np.asarray(low, dtype=np.float64)
    high = np.asarray(high, dtype=np.float64)
    even_count = low.shape[0]
    odd_count = high.shape[0]
    if odd_count == 0:
        return low.copy()
    even = low * K
    odd = high / K
    even -= DELTA * _neighbours_of_even(odd, even_count)
    odd -= GAMMA * _neighbours_of_odd(even, odd_count)
    even -= BETA * _neighbours_of_even(odd, even_count)
    odd -= ALPHA * _neighbours_of_odd(even, odd_count)
    out = np.empty((even_count + odd_count,) + low.shape[1:])
    out[0::2] = even
    out[1::2] = odd
    return out


def analysis_2d(image, levels):
    """Forward transform of one component: dict bands[(k, name)] and bands[(levels, 'LL')]."""
    bands = {}
    current = np.asarray(image, dtype=np.float64)
    for k in range(1, levels + 1):
        low_rows, high_rows = lift_forward(current)
        ll, hl = lift_forward(low_rows.T)
        lh, hh = lift_forward(high_rows.T)
        bands[(k, "HL")] = hl.T.copy()
        bands[(k, "LH")] = lh.T.copy()
        bands[(k, "HH")] = hh.T.copy()
        current = ll.T.copy()
    bands[(levels, "LL")] = current
    return bands


def synthesis_2d(bands, levels, discard=0):
    """Inverse transform down to LL(discard), vertical pass before horizontal."""
    current = bands[(levels, "LL")]
    for k in range(levels, discard, -1):
        left = lift_inverse(current, bands[(k, "LH")])
        right = lift_inverse(bands[(k, "HL")], bands[(k, "HH")])
        current = lift_inverse(left.T, right.T).T
    return current


def ict_forward(red, green, blue):
    luma = 0.299 * red + 0.587 * green + 0.114 * blue
    blue_diff = -0.16875 * red - 0.331260 * green + 0.5 * blue
    red_diff = 0.5 * red - 0.41869 * green - 0.08131 * blue
    return luma, blue_diff, red_diff


def ict_inverse(luma, blue_diff, red_diff):
    red = luma + ICT_CR_R * red_diff
    green = luma - ICT_CB_G * blue_diff - ICT_CR_G * red_diff
    blue = luma + ICT_CB_B * blue_diff
    return red, green, blue


def reference_pixels(components):
    """Unrounded pixels after inverse ICT, level shift and clamp."""
    red, green, blue = ict_inverse(*components)
    return [np.clip(value + 2048.0, 0.0, 4095.0) for value in (red, green, blue)]
