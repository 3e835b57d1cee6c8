# Reference model checks

import random

import coua_eqa_model as model


def test_first_postcursor_polarity():
    # Positive errors after positive samples must give C[5] > 0 and pull c[5] down.
    samples = [5] * 8
    errors = [1] * 8
    corrs = model.correlate(samples, errors, taps=6)
    assert corrs[5] == 7
    assert corrs[3] == 7
    assert model.update_tap(0, corrs[5], step=4, leak=0, clamp=511, deadzone=0) == -4


def test_negative_product():
    # A positive error after a negative sample is a negative product.
    samples = [-3, 2, -7, 1]
    errors = [1, 1, 1, 1]
    corrs = model.correlate(samples, errors, taps=6)
    assert corrs[4] == 2 - 2
    assert corrs[5] == 1 - 2


def test_zero_sample_counts_as_positive():
    corrs = model.correlate([0, 0, 0, 0], [1, 1, 1, 1], taps=6)
    assert corrs[4] == 4


def test_edge_masking_counts():
    samples = [1] * model.SYMBOLS
    errors = [1] * model.SYMBOLS
    corrs = model.correlate(samples, errors)
    assert corrs == [8192 - abs(k - 4) for k in range(model.TAPS)]


def test_leak_stops_at_zero():
    assert model.update_tap(1, 0, step=0, leak=2, clamp=511, deadzone=0) == 0
    assert model.update_tap(-1, 0, step=0, leak=2, clamp=511, deadzone=0) == 0
    assert model.update_tap(3, 0, step=0, leak=2, clamp=511, deadzone=0) == 1


def test_clamp_before_store():
    assert model.update_tap(-510, 100, step=4, leak=0, clamp=511, deadzone=0) == -511
    assert model.update_tap(510, -100, step=4, leak=0, clamp=511, deadzone=0) == 511


def test_deadzone_is_strict():
    assert model.update_tap(10, 300, step=2, leak=0, clamp=511, deadzone=300) == 10
    assert model.update_tap(10, 301, step=2, leak=0, clamp=511, deadzone=300) == 8


def test_pinned_taps_keep_value():
    coefs = [100] * model.TAPS
    corrs = [5000] * model.TAPS
    result = model.update_taps(coefs, corrs, step=8, leak=3, clamp=50, deadzone=0)
    assert result[3] == 100
    assert result[4] == 100
    assert result[5] == 50


def test_ctle_sums():
    stats = model.ctle_statistics([1, -1, 2], [3, 0, 3])
    assert stats["hf"] == 2 + 3
    assert stats["lf"] == 0 + 1
    assert stats["level_sum"] == [-1, 0, 0, 3]
    assert stats["level_count"] == [1, 0, 0, 2]


def test_peak_steps():
    assert model.peak_step(16, hf=1, lf=2, target=256, hysteresis=0, enable=1) == 17
    assert model.peak_step(16, hf=2, lf=1, target=256, hysteresis=100, enable=1) == 15
    assert model.peak_step(16, hf=1, lf=1, target=256, hysteresis=0, enable=1) == 16
    assert model.peak_step(16, hf=2, lf=1, target=256, hysteresis=300, enable=1) == 16
    assert model.peak_step(31, hf=0, lf=5, target=256, hysteresis=0, enable=1) == 31
    assert model.peak_step(0, hf=5, lf=0, target=256, hysteresis=0, enable=1) == 0
    assert model.peak_step(16, hf=0, lf=5, target=256, hysteresis=0, enable=0) == 16


def test_plane_round_trip():
    generator = random.Random(7)
    samples = [generator.randint(-64, 63) for _ in range(model.SYMBOLS)]
    decisions = [generator.randint(0, 3) for _ in range(model.SYMBOLS)]
    errors = [generator.randint(0, 1) for _ in range(model.SYMBOLS)]
    planes = model.planes_from_symbols(samples, decisions, errors)
    assert (planes[6][0] >> 5) & 1 == model.sign_bit(samples[5])
    assert model.symbols_from_planes(planes) == (samples, decisions, errors)
