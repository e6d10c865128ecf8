# ============================================================================
# timebase.py    Time counter, sync arithmetic and servo
# ============================================================================

NS = 1 << 16                # one ns in units of the 80-bit time
COUNTER_NS = 1 << 32        # one ns in units of the 96-bit counter
MOD80 = 1 << 80
MOD96 = 1 << 96
TOD_DELAY = 3 * NS          # added to tod_time at the detecting edge


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


class TimeCounter:
    """64-bit ns and 32-bit fraction, advanced once a cycle."""

    def __init__(self):
        self.value = 0
        self.rate_trim = 0

    @property
    def time(self):
        return self.value >> 16

    @property
    def ns(self):
        return self.value >> 32

    def tick(self):
        self.value = (self.value + COUNTER_NS + self.rate_trim) % MOD96

    def step_by(self, error):
        """Reduce the counter by a measurement in units of 2^-16 ns."""
        self.value = (self.value - (error << 16)) % MOD96


def exchange(t1, t2, t3, t4):
    """Offset and path delay of one sync exchange, units of 2^-16 ns."""
    forward = signed(t2 - t1, 80)
    backward = signed(t4 - t3, 80)
    offset = (forward - backward) >> 1
    delay = (forward + backward) >> 1
    return offset, delay


def shown_ns(value):
    """OFFSET and PATH_DELAY register view of a measurement."""
    return to_unsigned(saturate(value >> 16, 32), 32)


class Servo:
    """PI loop state and the rules that apply one measurement."""

    def __init__(self, kp_shift=4, ki_shift=8, threshold_ns=1000):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.threshold_ns = threshold_ns
        self.integral = 0
        self.time_valid = False
        self.steps = 0

    def apply(self, error, counter):
        """Apply a measurement to `counter`. Returns 'step' or 'trim'."""
        if not self.time_valid or abs(error) > self.threshold_ns * NS:
            counter.step_by(error)
            self.integral = 0
            self.time_valid = True
            self.steps += 1
            return "step"
        self.integral = saturate(self.integral + error, 48)
        correction = (error >> self.kp_shift) + (self.integral >> self.ki_shift)
        counter.rate_trim = saturate(-correction, 32)
        return "trim"
