import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import che_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


@pytest.fixture(scope="module")
def tables():
    return gen_cases.build_tables()


@pytest.fixture(scope="module")
def slots(tables):
    results = {}
    for case in gen_cases.build_cases(tables):
        result = model.process_slot(case["cfg"], tables["codes"], tables["gram"], tables["pinv"],
                                    case["window"])
        results[case["name"]] = (case, result)
    return results


def samples(case, antenna):
    return np.array([complex(*model.unpack_beat(b)[antenna]) for b in case["window"]])


def as_complex(values):
    return np.array([complex(*v) for v in values])


def code_vector(chips):
    return np.array([complex(*model.CHIP_VALUE[c]) for c in chips])


def float_levinson(r):
    """Prediction coefficients and error power from the normal equations."""
    order = len(r) - 1
    matrix = np.array([[r[i - j] if i >= j else np.conj(r[j - i]) for j in range(order)]
                       for i in range(order)])
    a = np.linalg.solve(matrix, -np.array(r[1:]))
    power = (r[0] + np.dot(a, np.conj(r[1:]))).real
    return a, power


def active(slots, mode):
    return [(case, result) for case, result in slots.values()
            if case["cfg"]["mode"] == mode and result["dropped"] is None]


# arithmetic pieces

def test_reciprocal_all_values():
    # one Newton step from a seed within 1/64 leaves 2^-12, truncation of X1 adds one LSB
    bound = 2.0 ** -12 + 2.0 ** -14
    worst = 0.0
    for e in range(1, 32768):
        x1, q = model.reciprocal(e)
        assert 0 <= q <= 14
        worst = max(worst, abs(x1 * 2.0 ** q / 2.0 ** 29 * e - 1.0))
    assert worst < bound


def test_seed_table():
    for t, seed in enumerate(model.SEED):
        assert seed == min(32767, int(np.floor(2.0 ** 29 / (2 ** 14 + 512 * t + 256) + 0.5)))


def test_sat16_and_wrap():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.wrap(1 << 39, 40) == -(1 << 39)
    assert model.wrap((1 << 40) + 5, 40) == 5


def test_training_sequences_are_cyclic():
    for bits in model.TSC_BITS:
        assert bits[0:5] == bits[16:21]
        assert bits[21:26] == bits[5:10]


def test_register_images_round_trip(tables):
    for chips in tables["codes"]:
        assert model.code_chips(model.code_words(chips)) == chips
    for tsc, p in enumerate(tables["pinvs"]):
        assert model.pinv_matrix(tables["pinv"], tsc) == p
    for k, row in enumerate(tables["gram_rows"]):
        assert [model.word_complex(w) for w in tables["gram"][k * 128:(k + 1) * 128]] == row
    beat = model.pack_beat((-1, 2), (-32768, 32767))
    assert model.unpack_beat(beat) == ((-1, 2), (-32768, 32767))
    assert beat == 0x7FFF8000_0002FFFF


def test_gram_inverse_is_inverse(tables):
    for chips, row in zip(tables["codes"], tables["gram_rows"]):
        m = code_vector(chips)
        autocorrelation = np.array([np.dot(np.conj(m), np.roll(m, -d)) for d in range(128)])
        g = as_complex(row) / 2.0 ** 18
        # h(i) = sum_t g(t) y(t + i) must invert y = C * h
        product = np.array([sum(g[t] * autocorrelation[(t - d) % 128] for t in range(128))
                            for d in range(128)])
        expected = np.zeros(128)
        expected[0] = 1.0
        assert np.max(np.abs(product - expected)) < 128 * 2.0 ** -18 * 2


def test_bad_code_is_refused():
    chips = [t % 4 for t in range(128)]
    chips[5] = (chips[5] + 2) % 4
    with pytest.raises(ValueError):
        model.gram_inverse_row(chips)
    with pytest.raises(ValueError):
        model.gram_inverse_row([0] * 128)


def test_pseudo_inverse_solves_training(tables):
    for tsc, p in enumerate(tables["pinvs"]):
        a = model.tsc_symbols(tsc)
        matrix = np.array([[a[7 + k - i] for i in range(8)] for k in range(16)])
        assert np.allclose(np.array(p) / 2.0 ** 18 @ matrix, np.eye(8), atol=16 * 2.0 ** -18)


# TD-SCDMA

def test_td_correlation_and_taps_match_float(tables, slots):
    for case, result in active(slots, model.TD):
        cfg = case["cfg"]
        m = code_vector(tables["codes"][cfg["code_select"]])
        g = as_complex(tables["gram_rows"][cfg["code_select"]]) / 2.0 ** 18
        for antenna in range(2):
            w = samples(case, antenna)[cfg["offset"]:cfg["offset"] + 128]
            y = np.array([np.dot(np.conj(m), np.roll(w, -i)) for i in range(128)])
            assert np.array_equal(as_complex(result["y"][antenna]), y), case["name"]
            if case["name"] == "td_saturate":
                continue
            h = np.array([np.dot(g, np.roll(y, -i)) for i in range(128)])
            error = np.abs(as_complex(result["h_raw"][antenna]) - h)
            assert np.max(error) < 1.5, case["name"]


def test_td_clean_recovers_channel(slots):
    case, result = slots["td_clean"]
    for antenna in range(2):
        channel = np.zeros(128, dtype=complex)
        channel[:len(case["channels"][antenna])] = case["channels"][antenna]
        error = np.abs(as_complex(result["h_raw"][antenna]) - case["amplitude"] * channel)
        assert np.max(error) < 2.5


def test_td_one_antenna_without_residual(slots):
    for zero in range(2):
        case, result = slots["td_zero_ant%d" % zero]
        fitted = 1 - zero
        exact = np.zeros(128, dtype=complex)
        exact[:len(case["channels"][zero])] = np.array(case["channels"][zero]) * case["amplitude"]
        assert np.array_equal(as_complex(result["h"][zero]), np.round(exact))
        assert result["R"][zero] == [(0, 0)] * 5
        assert result["a"][zero] == [(0, 0)] * 4 and result["power_word"][zero] == 0
        assert result["R"][fitted][0][0] > 0 and result["power_word"][fitted] != 0
        assert any(a != (0, 0) for a in result["a"][fitted])


def test_td_fullscale_reaches_largest_lag(slots):
    _, result = slots["td_fullscale"]
    assert all(tap == (0, 0) for taps in result["h"] for tap in taps)
    assert result["R"][0][0] == (2 ** 38, 0)
    assert result["R"][1][0][0].bit_length() == 38
    assert result["z"] == [24, 23]


def test_td_fullscale_ant1_reaches_indices_36_and_38(slots):
    _, result = slots["td_fullscale_ant1"]
    assert all(tap == (0, 0) for taps in result["h"] for tap in taps)
    assert result["R"][0][0] == (2 * 128 * 20000 ** 2, 0)
    assert result["R"][1][0] == (2 ** 38, 0)
    # the index of the top bit of R(0), z + 14
    assert [lags[0][0].bit_length() - 1 for lags in result["R"]] == [36, 38]
    assert result["z"] == [22, 24]


def test_td_high_levels_reach_indices_37_and_36(slots):
    _, result = slots["td_high_levels"]
    assert all(tap == (0, 0) for taps in result["h"] for tap in taps)
    assert [lags[0] for lags in result["R"]] == [(2 * 128 * 30000 ** 2, 0), (2 * 128 * 20000 ** 2, 0)]
    assert [lags[0][0].bit_length() - 1 for lags in result["R"]] == [37, 36]


def test_td_noisy_recovers_channel(slots):
    for case, result in active(slots, model.TD):
        if case["snr_db"] is None or case["name"] == "td_saturate":
            continue
        for antenna in range(2):
            channel = np.zeros(128, dtype=complex)
            channel[:len(case["channels"][antenna])] = case["channels"][antenna]
            error = np.abs(as_complex(result["h_raw"][antenna]) / case["amplitude"] - channel)
            assert np.max(error) < 0.06, case["name"]


def test_td_residual_and_lags(tables, slots):
    for case, result in active(slots, model.TD):
        cfg = case["cfg"]
        m = code_vector(tables["codes"][cfg["code_select"]])
        for antenna in range(2):
            w = samples(case, antenna)[cfg["offset"]:cfg["offset"] + 128]
            h = as_complex(result["h"][antenna])
            rebuilt = np.array([sum(h[i] * m[(n - i) % 128] for i in range(128)) for n in range(128)])
            e = w - rebuilt
            e = np.clip(e.real, -32768, 32767) + 1j * np.clip(e.imag, -32768, 32767)
            assert np.array_equal(as_complex(result["e"][antenna]), e), case["name"]
            lags = [np.dot(e[l:], np.conj(e[:128 - l])) for l in range(5)]
            assert np.array_equal(as_complex(result["R"][antenna]), np.array(lags)), case["name"]


def test_td_threshold_zeroes_small_taps(slots):
    case, result = slots["td_threshold"]
    threshold = case["cfg"]["threshold"]
    for antenna in range(2):
        kept = 0
        for raw, tap in zip(result["h_raw"][antenna], result["h"][antenna]):
            power = raw[0] ** 2 + raw[1] ** 2
            assert tap == (raw if power >= threshold else (0, 0))
            kept += tap != (0, 0)
        assert 0 < kept < 128


def test_shift_5_and_6_agree(slots):
    _, five = slots["td_shift5"]
    _, six = slots["td_shift6"]
    for antenna in range(2):
        raw5 = np.array(five["h_raw"][antenna])
        raw6 = np.array(six["h_raw"][antenna])
        assert np.max(np.abs(raw5 - raw6)) <= 1
        assert [t == (0, 0) for t in five["h"][antenna]] == [t == (0, 0) for t in six["h"][antenna]]
        lags5 = as_complex(five["R"][antenna])
        lags6 = as_complex(six["R"][antenna])
        assert np.max(np.abs(lags5 - lags6)) < 0.01 * lags5[0].real
        a5 = as_complex(five["a"][antenna]) / 4096
        a6 = as_complex(six["a"][antenna]) / 4096
        assert np.max(np.abs(a5 - a6)) < 0.01


# GSM

def estimated(case):
    # the level sweep goes far below 20 dB, where the taps no longer follow the channel
    return case["channels"] is not None and case["snr_db"] is not None and case["snr_db"] >= 20


def test_gsm_taps_match_float(tables, slots):
    for case, result in active(slots, model.GSM):
        cfg = case["cfg"]
        p = np.array(tables["pinvs"][cfg["tsc"]]) / 2.0 ** 18
        for antenna in range(2):
            w = samples(case, antenna)[cfg["offset"]:cfg["offset"] + 26]
            d = w * (-1j) ** np.arange(26)
            d = np.clip(d.real, -32768, 32767) + 1j * np.clip(d.imag, -32768, 32767)
            assert np.array_equal(as_complex(result["d"][antenna]), d)
            if case["name"] == "gsm_saturate":
                continue
            error = np.abs(as_complex(result["h_raw"][antenna]) - p @ d[7:23])
            assert np.max(error) < 1.0, case["name"]


def test_gsm_one_path_gives_single_tap(slots):
    checked = 0
    for case, result in active(slots, model.GSM):
        if not estimated(case):
            continue
        for antenna, channel in enumerate(case["channels"]):
            if len(channel) != 1:
                continue
            # the noise puts about 0.025 rms on every tap, a missing derotation 0.5 and more
            taps = as_complex(result["h_raw"][antenna]) / case["amplitude"]
            assert abs(taps[0] - channel[0]) < 0.1, case["name"]
            assert np.max(np.abs(taps[1:])) < 0.1, case["name"]
            checked += 1
    assert checked >= 8


def test_gsm_multipath_recovers_channel(slots):
    for case, result in active(slots, model.GSM):
        if not estimated(case):
            continue
        for antenna, channel in enumerate(case["channels"]):
            expected = np.zeros(8, dtype=complex)
            expected[:len(channel)] = channel
            error = np.abs(as_complex(result["h_raw"][antenna]) / case["amplitude"] - expected)
            assert np.max(error) < 0.1, case["name"]


def test_gsm_residual_and_lags(slots):
    for case, result in active(slots, model.GSM):
        a = np.array(model.tsc_symbols(case["cfg"]["tsc"]))
        for antenna in range(2):
            d = as_complex(result["d"][antenna])
            h = as_complex(result["h"][antenna])
            rebuilt = np.array([np.dot(h, a[n - np.arange(8)]) for n in range(7, 26)])
            e = d[7:] - rebuilt
            e = np.clip(e.real, -32768, 32767) + 1j * np.clip(e.imag, -32768, 32767)
            assert np.array_equal(as_complex(result["e"][antenna]), e), case["name"]
            lags = [np.dot(e[l:], np.conj(e[:19 - l])) for l in range(5)]
            assert np.array_equal(as_complex(result["R"][antenna]), np.array(lags)), case["name"]


# Levinson-Durbin

def test_levinson_matches_float(slots):
    checked = 0
    for case, result in slots.values():
        if result["dropped"] is not None:
            continue
        for antenna in range(2):
            lags = as_complex(result["R"][antenna])
            if lags[0] == 0:
                assert result["a"][antenna] == [(0, 0)] * 4
                assert result["power_word"][antenna] == 0
                continue
            a, power = float_levinson(lags)
            if power < lags[0].real / 16:
                # past 12 dB of prediction gain the 16-bit lags and Q3.12 coefficients no longer
                # pin the solution; test_predictable_residuals covers these
                continue
            fixed = as_complex(result["a"][antenna]) / 4096
            assert np.max(np.abs(fixed - a)) < 0.005, case["name"]
            z = result["z"][antenna]
            assert abs(result["E"][antenna] * 2.0 ** z / power - 1) < 0.005, case["name"]
            checked += 1
    assert checked > 40


def test_predictable_residuals(slots):
    checked = 0
    for name, (case, result) in slots.items():
        if not name.startswith("gsm_tone_"):
            continue
        for antenna in range(2):
            lags = as_complex(result["R"][antenna])
            _, power = float_levinson(lags)
            if power >= lags[0].real / 16:
                continue
            assert result["E"][antenna] * 2.0 ** result["z"][antenna] < lags[0].real / 8, name
            checked += 1
    assert checked >= 8


def test_sweeps_reach_every_normalization(slots):
    bitlens, shifts = gen_cases.sweep_reach({name: result for name, (case, result) in slots.items()})
    assert set(range(1, 37)) <= bitlens
    assert shifts == set(range(15))


# R(0) sums |e(n)|^2 <= 2 * 2^30 over 128 residual samples in TD-SCDMA and 19 in GSM, so it stays
# within 2^38 (index 38, all samples -32768) and 19 * 2^31 < 2^36 (index 35). With every tap removed
# the TD-SCDMA residual is the window itself, so each antenna can reach every index from 0 to 38.
UNREACHABLE_INDICES = set()
GSM_LEVEL_INDICES = set(range(36))
TD_HIGH_INDICES = {36, 37, 38}


def test_normalization_index_bounds():
    assert (2 * 128 * 2 ** 30).bit_length() - 1 == 38
    assert (2 * 19 * 2 ** 30).bit_length() - 1 == 35
    assert GSM_LEVEL_INDICES | TD_HIGH_INDICES == set(range(39)) - UNREACHABLE_INDICES


def test_every_normalization_index_on_each_antenna(slots):
    results = {name: result for name, (case, result) in slots.items()}
    reached = gen_cases.normalization_indices(results)
    for antenna in range(2):
        assert reached[antenna] == set(range(39)) - UNREACHABLE_INDICES, antenna

    # the bench's gsm run asserts the first set from both level sweeps, its td_modes run the second
    levels = gen_cases.normalization_indices({name: result for name, result in results.items()
                                              if name.startswith("gsm_level_")})
    high = gen_cases.normalization_indices({name: results[name] for name in
                                            ("td_fullscale", "td_fullscale_ant1", "td_high_levels")})
    for antenna in range(2):
        assert levels[antenna] == GSM_LEVEL_INDICES, antenna
        assert high[antenna] == TD_HIGH_INDICES, antenna


def test_reciprocal_shifts_follow_the_energy():
    assert gen_cases.reciprocal_shifts([(20000, 0)] + [(0, 0)] * 4) == [0, 0, 0, 0]
    shifts = gen_cases.reciprocal_shifts([(20000, 0), (19000, 300), (17000, 500), (15000, 600), (12000, 600)])
    assert len(shifts) == 4 and shifts[0] == 0 and shifts[-1] > 0
    assert shifts == sorted(shifts)


def test_normalized_lags_fit_16_bits(slots):
    for case, result in slots.values():
        for lags, z in zip(result["R"], result["z"]):
            if lags[0][0] == 0:
                continue
            for value in lags:
                for part in value:
                    scaled = part >> z if z >= 0 else part << -z
                    assert -32768 <= scaled <= 32767


# record and files

def test_record_layout(slots):
    for case, result in slots.values():
        record = result["record"]
        if result["dropped"] is not None:
            assert record == []
            continue
        taps = 128 if case["cfg"]["mode"] == model.TD else 8
        assert len(record) == 2 * (taps + 5)
        for antenna in range(2):
            base = antenna * (taps + 5)
            assert record[base:base + taps] == [model.complex_word(v) for v in result["h"][antenna]]
            assert record[base + taps:base + taps + 4] == [model.complex_word(v) for v in result["a"][antenna]]
            word = record[base + taps + 4]
            assert word == result["power_word"][antenna]
            if word:
                assert model.wrap(word >> 24, 8) == result["z"][antenna]
                assert word & 0xFFFF == result["E"][antenna]
                assert (word >> 16) & 0xFF == 0


def test_dropped_windows(slots):
    reasons = {name: result["dropped"] for name, (case, result) in slots.items() if result["dropped"]}
    assert reasons == {"drop_td_short": "short", "drop_td_offset": "short", "drop_gsm_short": "short",
                       "drop_long_257": "long", "drop_long_300": "long"}


def test_case_files_are_current():
    files = gen_cases.generate()
    committed = sorted(os.listdir(CASES_DIR))
    assert committed == sorted(files)
    for name, text in files.items():
        with open(os.path.join(CASES_DIR, name)) as handle:
            assert handle.read() == text, name


def test_case_file_format():
    with open(os.path.join(CASES_DIR, "td_shift5.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    entries = [line for line in lines if not line.startswith("//")]
    assert len(entries) == 530
    assert all(len(entry) == 16 for entry in entries)
