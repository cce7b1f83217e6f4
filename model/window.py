# Whole wake window

from dataclasses import dataclass, field

import numpy as np

from model import compress, datapath, gold, ifft, power
from model.fixed import to_signed

TRPS = 8
MAX_TRPS_PER_SYMBOL = 4
SYMBOLS_PER_SLOT = 14
SLOTS_PER_FRAME = 20
SIZES = (2, 4, 6, 12)
COMB_TABLES = {
    2: (0, 1),
    4: (0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}

WINDOW_CFG = 0x010
DRIFT_CFG = 0x014
TRP_BASE = 0x100


@dataclass
class TrpConfig:
    enable: bool = False
    comb: int = 2
    comb_offset: int = 0
    l_start: int = 0
    l_prs: int = 2
    n_id: int = 0
    k_start: int = 0
    n_prb: int = 0
    w0: int = 0


@dataclass
class WindowConfig:
    symbols: int = 0
    threshold_shift: int = 0
    slot0: int = 0
    l0: int = 0
    drift_enable: bool = False
    measure_enable: bool = False
    measure_log2: int = 0
    gain_shift: int = 0
    reference_trp: int = 0
    trps: list = field(default_factory=lambda: [TrpConfig() for _ in range(TRPS)])


@dataclass
class WindowResult:
    reports: list
    store: dict
    accumulators: list
    profiles: list

    # STATUS.EMPTY_WINDOW
    @property
    def empty(self):
        return all(accumulator.profiles == 0 for accumulator in self.accumulators)


# Register encoding

def register_writes(cfg):
    writes = []
    window = cfg.symbols & 0xFF
    window |= (cfg.threshold_shift & 0xF) << 8
    window |= (cfg.slot0 & 0x1F) << 12
    window |= (cfg.l0 & 0xF) << 20
    writes.append((WINDOW_CFG, window))

    drift = int(cfg.drift_enable)
    drift |= int(cfg.measure_enable) << 1
    drift |= (cfg.measure_log2 & 7) << 2
    drift |= (cfg.gain_shift & 0x1F) << 5
    drift |= (cfg.reference_trp & 7) << 12
    writes.append((DRIFT_CFG, drift))

    for t, trp in enumerate(cfg.trps):
        base = TRP_BASE + 16 * t
        control = int(trp.enable)
        control |= SIZES.index(trp.comb) << 1
        control |= (trp.comb_offset & 0xF) << 4
        control |= (trp.l_start & 0xF) << 8
        control |= SIZES.index(trp.l_prs) << 12
        writes.append((base, control))
        writes.append((base + 4, trp.n_id & 0xFFF))
        writes.append((base + 8, (trp.k_start & 0xFFF) | ((trp.n_prb & 0x1FF) << 16)))
        writes.append((base + 12, trp.w0 & 0xFFF))
    return writes


def config_from_registers(writes):
    registers = {}
    for address, data in writes:
        registers[address] = data

    def read(address):
        return registers.get(address, 0)

    window = read(WINDOW_CFG)
    drift = read(DRIFT_CFG)
    cfg = WindowConfig(
        symbols=window & 0xFF,
        threshold_shift=(window >> 8) & 0xF,
        slot0=(window >> 12) & 0x1F,
        l0=(window >> 20) & 0xF,
        drift_enable=bool(drift & 1),
        measure_enable=bool((drift >> 1) & 1),
        measure_log2=(drift >> 2) & 7,
        gain_shift=(drift >> 5) & 0x1F,
        reference_trp=(drift >> 12) & 7,
        trps=[],
    )
    for t in range(TRPS):
        base = TRP_BASE + 16 * t
        control = read(base)
        band = read(base + 8)
        cfg.trps.append(TrpConfig(
            enable=bool(control & 1),
            comb=SIZES[(control >> 1) & 3],
            comb_offset=(control >> 4) & 0xF,
            l_start=(control >> 8) & 0xF,
            l_prs=SIZES[(control >> 12) & 3],
            n_id=read(base + 4) & 0xFFF,
            k_start=band & 0xFFF,
            n_prb=(band >> 16) & 0x1FF,
            w0=read(base + 12) & 0xFFF,
        ))
    return cfg


# Commit checks

def occupies(trp, l):
    return (l - trp.l_start) % SYMBOLS_PER_SLOT < trp.l_prs


def commit_refusal(cfg):
    enabled = [trp for trp in cfg.trps if trp.enable]
    if cfg.slot0 >= SLOTS_PER_FRAME or cfg.l0 >= SYMBOLS_PER_SLOT:
        return 'start'
    for trp in enabled:
        if trp.l_start >= SYMBOLS_PER_SLOT:
            return 'l_start'
        if trp.n_prb == 0:
            return "n_prb"
        if trp.k_start + 12 * trp.n_prb > 4096:
            return "band"
        if trp.comb_offset >= trp.comb:
            return "comb_offset"
    for l in range(SYMBOLS_PER_SLOT):
        if sum(1 for trp in enabled if occupies(trp, l)) > MAX_TRPS_PER_SYMBOL:
            return "trps_per_symbol"
    return None


# Symbol schedule

def symbol_position(cfg, i):
    g = SYMBOLS_PER_SLOT * cfg.slot0 + cfg.l0 + i
    return (g // SYMBOLS_PER_SLOT) % SLOTS_PER_FRAME, g % SYMBOLS_PER_SLOT


def comb_offset_in_symbol(trp, l):
    j = (l - trp.l_start) % SYMBOLS_PER_SLOT
    return (trp.comb_offset + COMB_TABLES[trp.comb][j % trp.comb]) % trp.comb


def symbol_trps(cfg, i):
    _, l = symbol_position(cfg, i)
    return [t for t, trp in enumerate(cfg.trps) if trp.enable and occupies(trp, l)]


def processed_symbols(cfg, symbols_sent, end):
    if end == "count" and cfg.symbols > 0:
        return min(cfg.symbols, symbols_sent)
    return symbols_sent


# RE stream

def pack_re(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_re(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def symbol_grid(entries, n):
    re_i = np.zeros(n, dtype=np.int64)
    re_q = np.zeros(n, dtype=np.int64)
    for k, word in entries:
        if k < n:
            re_i[k], re_q[k] = unpack_re(word)
    return re_i, re_q


# Profiles

def trp_profile(cfg, t, i, re_i, re_q, half, phase_step):
    trp = cfg.trps[t]
    n = ifft.grid_size(half)
    n_s, l = symbol_position(cfg, i)
    k_prime = comb_offset_in_symbol(trp, l)
    count = datapath.comb_count(trp.n_prb, trp.comb)
    bits = gold.symbol_sequence(trp.n_id, n_s, l, 2 * count)
    a, b = gold.qpsk_signs(bits, count)
    x_re, x_im = datapath.ifft_input(re_i, re_q, trp.k_start, trp.n_prb, trp.comb, k_prime, a, b, phase_step, n)
    return ifft.profile_window(x_re, x_im, trp.w0, half)


def run_window(cfg, grids, half, window_index=0, phase_step=0, prediction_valid=False):
    n = ifft.grid_size(half)
    accumulators = [power.Accumulator() for _ in range(TRPS)]
    profiles = []

    # accumulate every TRP profile of every symbol
    for i, (re_i, re_q) in enumerate(grids):
        for t in symbol_trps(cfg, i):
            tap_re, tap_im, exponent = trp_profile(cfg, t, i, re_i, re_q, half, phase_step)
            accumulators[t].add(power.tap_power(tap_re, tap_im), exponent)
            profiles.append((i, t, exponent))

    # report and compress in TRP order
    reports = []
    store = {}
    region = window_index % 2
    for t, accumulator in enumerate(accumulators):
        valid = accumulator.profiles > 0
        if valid:
            width = power.search_width(n, cfg.trps[t].comb)
            peak, tau_peak, tau_first = power.first_arrival(accumulator.taps, width, cfg.threshold_shift)
            reports.append(power.report_word(t, prediction_valid, accumulator.exponent, tau_first, tau_peak,
                                             accumulator.profiles, peak))
        words = compress.compress_profile(accumulator.taps, t, valid, window_index)
        for group, word in enumerate(words):
            store[compress.store_address(region, t, group)] = word
    return WindowResult(reports, store, accumulators, profiles)
