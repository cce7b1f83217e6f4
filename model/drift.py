# Drift predictor arithmetic

from model.fixed import to_signed

NOMINAL_PERIOD = 37500 << 16
PHASE_GAIN = 52429
WORD = (1 << 32) - 1


def rate_factor(half):
    return 2 if half else 1


def measured_period(cycles, half, m):
    return ((cycles * rate_factor(half)) << (16 - m)) & WORD


def predicted_drift(sleep_cycles, period):
    return to_signed((sleep_cycles & 0xFFFFFF) * (period - NOMINAL_PERIOD), 48)


def phase_step(drift):
    return ((drift * PHASE_GAIN) >> 15) & WORD


def drift_register(drift):
    return (drift >> 16) & WORD


def peak_position(w0, tau_peak, half):
    return (w0 + tau_peak) * (20 if half else 10)


def corrected_period(period, residual, gain_shift):
    residual = to_signed(residual, 20)
    return (period - ((residual << 16) >> gain_shift)) & WORD


def delay_samples(step, n):
    return to_signed(step, 32) * n / float(1 << 32)


class DriftPredictor:
    def __init__(self):
        self.period = NOMINAL_PERIOD
        self.previous_start = None
        self.measured = False
        self.reference_position = None
        self.drift = 0
        self.phase_step = 0
        self.valid = False

    def start_window(self, sleep_count, restart, drift_enable):
        if restart:
            self.previous_start = None
            self.measured = False
        valid = drift_enable and self.previous_start is not None and self.measured and not restart
        if valid:
            self.drift = predicted_drift(sleep_count - self.previous_start, self.period)
            self.phase_step = phase_step(self.drift)
        else:
            self.drift = 0
            self.phase_step = 0
        self.valid = valid
        self.previous_start = sleep_count
        return self.phase_step

    def end_window(self, half, gain_shift, reference_report=None, w0=0, measured_cycles=None, m=0):
        # take a completed measurement first, then correct its rate
        if measured_cycles is not None:
            self.period = measured_period(measured_cycles, half, m)
            self.measured = True
        if reference_report is not None:
            position = peak_position(w0, reference_report, half)
            if self.valid and self.reference_position is not None:
                self.period = corrected_period(self.period, position - self.reference_position, gain_shift)
            self.reference_position = position
        return self.period
