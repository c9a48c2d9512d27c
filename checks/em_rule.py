import math

# DC limits for average current from the kit's process specification (SG13G2
# Process Specification, section 2.15 Maximum Current Densities). A line
# wider than the narrow range takes the density per um of width, a narrower
# one the fixed current. Attachment A (Measurement Conditions, A.v) rates the
# figures for 11 years at 105 C and gives no rule for another temperature.
LINE_LIMITS = {
    # layer: (mA per um of width, widest narrow line in um, mA in a narrow line)
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.30, 0.60),
    "Metal3": (2.0, 0.30, 0.60),
    "Metal4": (2.0, 0.30, 0.60),
    "Metal5": (2.0, 0.30, 0.60),
    "TopMetal1": (15.0, 0.0, 0.0),
    "TopMetal2": (16.0, 0.0, 0.0),
}
# mA per cut
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# The project's 125 C rule, an engineering estimate and not the kit's: Black's
# equation scales each 105 C limit by exp(Ea / (n k) (1/T125 - 1/T105)), with a
# current exponent n of 2 and an activation energy of 0.9 eV. Beside a via stack
# the exponent can fall towards 1, which gives the bound.
BOLTZMANN_EV = 8.617333262e-5
RATED_K = 378.15
OPERATING_K = 398.15
ACTIVATION_EV = 0.9


def black_factor(exponent):
    return math.exp(ACTIVATION_EV / (exponent * BOLTZMANN_EV) * (1 / OPERATING_K - 1 / RATED_K))


FACTOR_125C = black_factor(2)
FACTOR_BOUND = black_factor(1)

# margin over the measured power, as for the IR limits; it also covers the
# fast corner's 1.32 V against the 1.20 V of the typical power
SCALE = 1.25


class Failure(Exception):
    pass


def line_limit(layer, width_um):
    """the 105 C limit of a line in mA"""
    if layer not in LINE_LIMITS:
        raise Failure(f"no current limit for layer {layer}")
    density, narrow, narrow_ma = LINE_LIMITS[layer]
    return narrow_ma if width_um <= narrow else density * width_um


def cut_limit(layer):
    """the 105 C limit of one cut in mA"""
    if layer not in CUT_LIMITS:
        raise Failure(f"no current limit for layer {layer}")
    return CUT_LIMITS[layer]


def ratios(ratio_105):
    """a ratio to the 105 C figure at 105 C, at the 125 C rule and at its bound"""
    return ratio_105, ratio_105 / FACTOR_125C, ratio_105 / FACTOR_BOUND
