# Reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

# Import the model from this checkout
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import decoder, pac, sc, vectors  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
SETS = [
    "random.hex",
    "k0_k256.hex",
    "saturated.hex",
    "mixed_k.hex",
    "workload.hex",
    "clash.hex",
    "surv2_random.hex",
    "surv2_workload.hex",
    "surv2_k0_k256.hex",
    "surv2_saturated.hex",
    "surv2_mixed_k.hex",
    "surv2_clash.hex",
]


def noisy(mask, ebn0_db, rng):
    message = rng.integers(0, 2, int(mask.sum()))
    llrs = pac.channel_llrs(pac.encode(message, mask), ebn0_db, max(mask.sum(), 1) / pac.N, rng)
    return message.tolist(), pac.quantize(llrs)


def test_transform_matches_kronecker_matrix():
    kernel = np.array([[1, 0], [1, 1]])
    matrix = np.array([[1]])
    for _ in range(pac.LEVELS):
        matrix = np.kron(matrix, kernel)
    rng = np.random.default_rng(1)
    v = rng.integers(0, 2, pac.N)
    assert pac.polar_transform(v).tolist() == (v @ matrix % 2).tolist()


def test_precoder_matches_trellis_rule():
    rng = np.random.default_rng(2)
    u = rng.integers(0, 2, pac.N)
    v = pac.precode(u)
    state = 0
    for i in range(pac.N):
        assert v[i] == u[i] ^ (state >> 3 & 1) ^ (state >> 2 & 1) ^ (state & 1)
        state = (u[i] << 3) | (state >> 1)


@pytest.mark.parametrize("surv", [1, 2])
def test_round_trip_at_high_snr(surv):
    rng = np.random.default_rng(10 + surv)
    mask = pac.bhattacharyya_mask(128)
    for frame in range(6):
        message, llrs = noisy(mask, 6.0, rng)
        result = decoder.decode(llrs, mask, surv=surv)
        print(f"SURV={surv} frame {frame}: path {result.path}, metric {result.metric}")
        assert result.bits == message
        assert all(word < 1 << (16 * surv * surv) for word in result.decisions)


@pytest.mark.parametrize("surv", [1, 2])
def test_k0_gives_one_zero_word(surv):
    rng = np.random.default_rng(20)
    mask = np.zeros(pac.N, dtype=bool)
    llrs = rng.integers(-32, 32, pac.N)
    result = decoder.decode(llrs, mask, surv=surv)
    assert result.bits == []
    assert result.u == [0] * pac.N
    assert decoder.output_words(result.bits) == [0]


@pytest.mark.parametrize("surv", [1, 2])
def test_k256_round_trip(surv):
    rng = np.random.default_rng(30)
    mask = np.ones(pac.N, dtype=bool)
    message = rng.integers(0, 2, pac.N)
    llrs = 31 - 62 * pac.encode(message, mask).astype(np.int64)
    result = decoder.decode(llrs, mask, surv=surv)
    assert result.bits == message.tolist()
    words = decoder.output_words(result.bits)
    assert len(words) == 8
    assert words[0] & 1 == message[0]


def test_guard_keeps_drift_in_bound():
    frame = vectors.drift_frame(63, 7)
    result = decoder.decode(frame.llrs, frame.mask)
    print(f"guard drops {result.guard_drops}, largest compared spread {result.largest_spread}")
    assert result.guard_drops >= 1
    assert result.largest_spread <= decoder.CANDIDATE_SPREAD


def test_spread_check_trips_without_guard():
    frame = vectors.drift_frame(63, 7)
    with pytest.raises(decoder.SpreadError):
        decoder.decode(frame.llrs, frame.mask, guard=False)


def test_compare_wraps_without_guard_and_bound(monkeypatch):
    frame = vectors.drift_frame(63, 7)
    monkeypatch.setattr(decoder, "CANDIDATE_SPREAD", decoder.MODULO)
    monkeypatch.setattr(decoder, "SURVIVOR_SPREAD", decoder.MODULO)
    with pytest.raises(decoder.CompareError):
        decoder.decode(frame.llrs, frame.mask, guard=False)


def test_minus_32_is_taken_as_minus_31():
    rng = np.random.default_rng(40)
    mask = pac.bhattacharyya_mask(128)
    llrs = rng.choice([-32, -31, 31], pac.N)
    assert decoder.ingress(llrs).min() == -31
    plain = decoder.decode(np.maximum(llrs, -31), mask)
    saturated = decoder.decode(llrs, mask)
    assert saturated.bits == plain.bits
    assert saturated.decisions == plain.decisions


@pytest.mark.parametrize("value", [-33, 32])
def test_ingress_rejects_values_beyond_six_bits(value):
    llrs = np.zeros(pac.N, dtype=np.int64)
    llrs[5] = value
    with pytest.raises(sc.LlrRangeError):
        decoder.ingress(llrs)


def test_llr_check_trips_on_asymmetric_saturation(monkeypatch):
    monkeypatch.setattr(sc, "sat", lambda values: np.clip(values, -32, 31))
    llrs = np.full(pac.N, -31)
    with pytest.raises(sc.LlrRangeError):
        decoder.decode(llrs, pac.bhattacharyya_mask(128))


def test_clash_groups_count_distinct_slots():
    identity = [np.arange(32)] * pac.N
    shared = [np.zeros(32, dtype=np.int64)] * pac.N
    assert vectors.clash_groups(identity, 2) == [4] * 64
    assert vectors.clash_groups(shared, 2) == [1] * 64


@pytest.mark.parametrize("name", SETS)
def test_vector_set_parses_and_matches_model(name):
    path = CASES / name
    assert path.read_text().startswith(vectors.GENERATOR)
    records = vectors.read_set(path)
    surv = vectors.surv_of(path)
    for n, record in enumerate(records):
        mask = pac.words_mask(record.mask_words)
        llrs = vectors.beat_llrs(record.beats)
        result = decoder.decode(llrs, mask, surv=surv)
        assert decoder.output_words(result.bits) == record.expected, f"{name} record {n}"
    print(f"{name}: {len(records)} codewords match the model")


@pytest.mark.parametrize("name", ["reload.hex", "surv2_reload.hex"])
def test_reload_set_matches_model(name):
    path = CASES / name
    assert path.read_text().startswith("// Generated by python3 tests/cases/write_reload_cases.py")
    records = vectors.read_set(path)
    surv = vectors.surv_of(path)
    for n, record in enumerate(records):
        mask = pac.words_mask(record.mask_words)
        result = decoder.decode(vectors.beat_llrs(record.beats), mask, surv=surv)
        assert decoder.output_words(result.bits) == record.expected, f"{name} record {n}"
    print(f"{name}: {len(records)} codewords match the model")


def test_vector_sets_stay_small():
    total = sum((CASES / name).stat().st_size for name in SETS)
    assert total < 2_000_000


def test_reader_rejects_bad_files(tmp_path):
    good = (CASES / "k0_k256.hex").read_text().splitlines()
    truncated = tmp_path / "truncated.hex"
    truncated.write_text("\n".join(good[:-3]) + "\n")
    with pytest.raises(ValueError, match="truncated"):
        vectors.read_set(truncated)

    # Break the K word of the first record
    first_k = next(n for n, line in enumerate(good) if not line.startswith("//")) + 1
    wrong_k = tmp_path / "wrong_k.hex"
    lines = list(good)
    lines[first_k] = f"{int(lines[first_k], 16) + 1:08x}"
    wrong_k.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        vectors.read_set(wrong_k)
