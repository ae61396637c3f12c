import math
from operator import mul

TD = 0
GSM = 1

CHIPS = 128
GSM_TAPS = 8
GSM_SYMBOLS = 26
GSM_COLUMNS = 16
MAX_BEATS = 256
GRAM_FRACTION = 18
LD_ORDER = 4

TSC_BITS = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

# j^c as (real, imaginary)
CHIP_VALUE = [(1, 0), (0, 1), (-1, 0), (0, -1)]


def sat16(x):
    return -32768 if x < -32768 else 32767 if x > 32767 else x


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def signed16(x):
    return wrap(x, 16)


def tsc_symbols(tsc):
    return [1 - 2 * int(b) for b in TSC_BITS[tsc]]


# register images

def code_words(chips):
    words = []
    for w in range(CHIPS // 16):
        value = 0
        for t in range(16):
            value |= (chips[w * 16 + t] & 3) << (2 * t)
        words.append(value)
    return words


def code_chips(words):
    return [(words[t // 16] >> (2 * (t % 16))) & 3 for t in range(CHIPS)]


def complex_word(value):
    i, q = value
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def word_complex(word):
    return (signed16(word), signed16(word >> 16))


def gram_words(g):
    return [complex_word(v) for v in g]


def pinv_words(p):
    """Pack one TSC's 8x16 pseudo-inverse into its 32 PINV words."""
    words = []
    for group in range(2):
        for k in range(GSM_COLUMNS):
            value = 0
            for f in range(4):
                value |= (p[4 * group + f][k] & 0xFFFF) << (16 * f)
            words.append(value)
    return words


def pinv_matrix(pinv, tsc):
    p = [[0] * GSM_COLUMNS for _ in range(GSM_TAPS)]
    for group in range(2):
        for k in range(GSM_COLUMNS):
            word = pinv[tsc * 32 + group * 16 + k]
            for f in range(4):
                p[4 * group + f][k] = signed16(word >> (16 * f))
    return p


def pack_beat(sample0, sample1):
    return (complex_word(sample0)) | (complex_word(sample1) << 32)


def unpack_beat(beat):
    return word_complex(beat & 0xFFFFFFFF), word_complex(beat >> 32)


# coefficient tables

def quantize(x, name):
    value = math.floor(float(x) * (1 << GRAM_FRACTION) + 0.5)
    if not -32768 <= value <= 32767:
        raise ValueError("%s coefficient %.6f does not fit 16 bits" % (name, x))
    return value


def gram_inverse_row(chips):
    """First row of the inverse circulant Gram matrix, 18 fraction bits."""
    import numpy as np

    m = np.array([complex(*CHIP_VALUE[c]) for c in chips])
    circulant = np.array([[m[(n - j) % CHIPS] for j in range(CHIPS)] for n in range(CHIPS)])
    gram = circulant.conj().T @ circulant
    try:
        row = np.linalg.inv(gram)[0]
    except np.linalg.LinAlgError:
        raise ValueError("Gram matrix of the code is singular")
    return [(quantize(v.real, "Gram"), quantize(v.imag, "Gram")) for v in row]


def gsm_pseudo_inverse(tsc):
    """8x16 real pseudo-inverse of the TSC's convolution matrix, 18 fraction bits."""
    import numpy as np

    a = tsc_symbols(tsc)
    matrix = np.array([[a[7 + k - i] for i in range(GSM_TAPS)] for k in range(GSM_COLUMNS)], dtype=float)
    try:
        p = np.linalg.inv(matrix.T @ matrix) @ matrix.T
    except np.linalg.LinAlgError:
        raise ValueError("training matrix of TSC %d is singular" % tsc)
    return [[quantize(p[i][k], "pseudo-inverse") for k in range(GSM_COLUMNS)] for i in range(GSM_TAPS)]


# TD-SCDMA estimator

def correlate(chips, w):
    mr = [CHIP_VALUE[c][0] for c in chips]
    mi = [CHIP_VALUE[c][1] for c in chips]
    wi = [s[0] for s in w] * 2
    wq = [s[1] for s in w] * 2
    y = []
    for i in range(CHIPS):
        si = wi[i:i + CHIPS]
        sq = wq[i:i + CHIPS]
        yi = sum(map(mul, mr, si)) + sum(map(mul, mi, sq))
        yq = sum(map(mul, mr, sq)) - sum(map(mul, mi, si))
        y.append((wrap(yi, 24), wrap(yq, 24)))
    return y


def input_shift(y, shift):
    bias = (1 << (shift - 1)) if shift > 0 else 0
    return [(sat16((yi + bias) >> shift), sat16((yq + bias) >> shift)) for yi, yq in y]


def deconvolve(g, y16):
    gi = [v[0] for v in g]
    gq = [v[1] for v in g]
    yi = [v[0] for v in y16] * 2
    yq = [v[1] for v in y16] * 2
    acc = []
    for i in range(CHIPS):
        si = yi[i:i + CHIPS]
        sq = yq[i:i + CHIPS]
        ai = sum(map(mul, gi, si)) - sum(map(mul, gq, sq))
        aq = sum(map(mul, gi, sq)) + sum(map(mul, gq, si))
        acc.append((wrap(ai, 40), wrap(aq, 40)))
    return acc


def round_taps(acc, sh):
    bias = 1 << (sh - 1)
    return [(sat16((ai + bias) >> sh), sat16((aq + bias) >> sh)) for ai, aq in acc]


def apply_threshold(h, threshold):
    return [(hi, hq) if hi * hi + hq * hq >= threshold else (0, 0) for hi, hq in h]


def rebuild_td(chips, h):
    # m((n - i) mod 128) for i = 0..127 is a slice of the reversed, doubled code
    mr = [CHIP_VALUE[chips[-k % CHIPS]][0] for k in range(CHIPS)] * 2
    mi = [CHIP_VALUE[chips[-k % CHIPS]][1] for k in range(CHIPS)] * 2
    hi = [v[0] for v in h]
    hq = [v[1] for v in h]
    r = []
    for n in range(CHIPS):
        start = -n % CHIPS
        sr = mr[start:start + CHIPS]
        si = mi[start:start + CHIPS]
        ri = sum(map(mul, sr, hi)) - sum(map(mul, si, hq))
        rq = sum(map(mul, sr, hq)) + sum(map(mul, si, hi))
        r.append((wrap(ri, 24), wrap(rq, 24)))
    return r


# GSM estimator

def derotate(w):
    d = []
    for n, (wi, wq) in enumerate(w):
        phase = n % 4
        if phase == 0:
            d.append((wi, wq))
        elif phase == 1:
            d.append((wq, sat16(-wi)))
        elif phase == 2:
            d.append((sat16(-wi), sat16(-wq)))
        else:
            d.append((sat16(-wq), wi))
    return d


def gsm_taps(p, d):
    acc = []
    for i in range(GSM_TAPS):
        ai = sum(p[i][k] * d[7 + k][0] for k in range(GSM_COLUMNS))
        aq = sum(p[i][k] * d[7 + k][1] for k in range(GSM_COLUMNS))
        acc.append((wrap(ai, 40), wrap(aq, 40)))
    return acc


def rebuild_gsm(symbols, h):
    r = []
    for n in range(7, GSM_SYMBOLS):
        ri = sum(h[i][0] * symbols[n - i] for i in range(GSM_TAPS))
        rq = sum(h[i][1] * symbols[n - i] for i in range(GSM_TAPS))
        r.append((ri, rq))
    return r


# residual lags

def lags(e):
    r = []
    for lag in range(LD_ORDER + 1):
        ri = 0
        rq = 0
        for n in range(lag, len(e)):
            ai, aq = e[n]
            bi, bq = e[n - lag]
            ri += ai * bi + aq * bq
            rq += aq * bi - ai * bq
        r.append((wrap(ri, 40), wrap(rq, 40)))
    return r


# Levinson-Durbin

SEED = [min(32767, (2 * (1 << 29) + (16384 + 512 * t + 256)) // (2 * (16384 + 512 * t + 256)))
        for t in range(32)]


def reciprocal(e):
    """Return (X1, q) with X1 * 2^q / 2^29 close to 1 / e."""
    q = 15 - e.bit_length()
    en = e << q
    t = (en >> 9) & 31
    x0 = SEED[t]
    p = en * x0
    f = (1 << 15) - (p >> 15)
    x1 = min(32767, (x0 * f) >> 14)
    return x1, q


def levinson(r):
    """Return (a(1..4), z, E, power word) for the lags r(0..4)."""
    r0 = r[0][0]
    if r0 == 0:
        return [(0, 0)] * LD_ORDER, 0, 0, 0

    z = r0.bit_length() - 15
    if z >= 0:
        rn = [(ri >> z, rq >> z) for ri, rq in r]
    else:
        rn = [(ri << -z, rq << -z) for ri, rq in r]

    e = rn[0][0]
    a = [(0, 0)] * (LD_ORDER + 1)
    for m in range(1, LD_ORDER + 1):
        si = rn[m][0] * 4096
        sq = rn[m][1] * 4096
        for i in range(1, m):
            ai, aq = a[i]
            bi, bq = rn[m - i]
            si += ai * bi - aq * bq
            sq += ai * bq + aq * bi
        ssi = sat16(si >> 12)
        ssq = sat16(sq >> 12)

        x1, q = reciprocal(e)
        ki = sat16(-((ssi * x1) >> (17 - q)))
        kq = sat16(-((ssq * x1) >> (17 - q)))

        updated = list(a)
        updated[m] = (ki, kq)
        for i in range(1, m):
            ai, aq = a[i]
            bi, bq = a[m - i]
            pi = ki * bi + kq * bq
            pq = kq * bi - ki * bq
            updated[i] = (sat16(ai + (pi >> 12)), sat16(aq + (pq >> 12)))

        k2 = min(4096, (ki * ki + kq * kq) >> 12)
        e = max(1, e - ((e * k2) >> 12))
        a = updated

    power = ((z & 0xFF) << 24) | (e & 0xFFFF)
    return a[1:], z, e, power


# slot

def _chips_of(code):
    return code_chips(code) if len(code) == CHIPS // 16 else list(code)


def process_slot(cfg, codes, gram, pinv, window):
    """Process one window as the core does.

    codes holds four codes, each as 128 chip values or 8 CODE words. gram is
    the 512 GRAM words, pinv the 256 PINV words and window the list of 64-bit
    beats of the packet. A dropped window returns record [] and the reason in
    key "dropped".
    """
    mode = cfg["mode"] & 1
    offset = cfg["offset"]
    shift = cfg["shift"]
    threshold = cfg["threshold"] & 0xFFFFFFFF
    length = len(window)
    needed = CHIPS if mode == TD else GSM_SYMBOLS

    result = {"y": [], "y16": [], "d": [], "acc": [], "h_raw": [], "h": [], "e": [],
              "R": [], "a": [], "z": [], "E": [], "power_word": [], "record": [],
              "dropped": None}
    if length > MAX_BEATS:
        result["dropped"] = "long"
        return result
    if length < offset + needed:
        result["dropped"] = "short"
        return result

    beats = [unpack_beat(b) for b in window]
    chips = _chips_of(codes[cfg["code_select"]])
    g = [word_complex(gram[cfg["code_select"] * CHIPS + t]) for t in range(CHIPS)]
    p = pinv_matrix(pinv, cfg["tsc"])
    symbols = tsc_symbols(cfg["tsc"])

    for antenna in range(2):
        w = [beats[offset + n][antenna] for n in range(needed)]
        if mode == TD:
            y = correlate(chips, w)
            y16 = input_shift(y, shift)
            acc = deconvolve(g, y16)
            h_raw = round_taps(acc, GRAM_FRACTION - shift)
            h = apply_threshold(h_raw, threshold)
            rebuilt = rebuild_td(chips, h)
            e = [(sat16(wi - ri), sat16(wq - rq)) for (wi, wq), (ri, rq) in zip(w, rebuilt)]
            result["y"].append(y)
            result["y16"].append(y16)
        else:
            d = derotate(w)
            acc = gsm_taps(p, d)
            h_raw = round_taps(acc, GRAM_FRACTION)
            h = apply_threshold(h_raw, threshold)
            rebuilt = rebuild_gsm(symbols, h)
            e = [(sat16(di - ri), sat16(dq - rq)) for (di, dq), (ri, rq) in zip(d[7:], rebuilt)]
            result["d"].append(d)

        r = lags(e)
        a, z, energy, power = levinson(r)

        result["acc"].append(acc)
        result["h_raw"].append(h_raw)
        result["h"].append(h)
        result["e"].append(e)
        result["R"].append(r)
        result["a"].append(a)
        result["z"].append(z)
        result["E"].append(energy)
        result["power_word"].append(power)
        result["record"].extend([complex_word(v) for v in h] + [complex_word(v) for v in a] + [power])

    return result
