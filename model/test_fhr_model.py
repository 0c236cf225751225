"""Tests of the reference model."""

import random

import pytest

import fhr_model as m


def test_crc_check_value():
    assert m.crc32(b"123456789") == 0xCBF43926


def test_fcs_residue_and_error():
    frame = m.make_frame(m.make_section(0x42, 3, bytes(60)))
    assert m.fcs_ok(frame)
    bad = bytearray(frame)
    bad[20] ^= 0x01
    assert not m.fcs_ok(bytes(bad))


@pytest.mark.parametrize("nbits", [19, 51])
def test_hec_detects_single_and_double_errors(nbits):
    rng = random.Random(nbits)
    for _ in range(20):
        data = rng.getrandbits(nbits)
        header = (data << 13) | m.hec13(data, nbits)
        assert m.hec_ok(header, nbits)
        width = nbits + 13
        for first in range(width):
            assert not m.hec_ok(header ^ (1 << first), nbits)
            second = rng.randrange(width)
            if second != first:
                assert not m.hec_ok(header ^ (1 << first) ^ (1 << second), nbits)


def test_burst_trailer_is_bip():
    burst = m.Burst(3, [m.XgemFrame(0x10, bytes(range(13)))])
    words = burst.words()
    assert words[-1] == m.bip32(words[:-1])
    assert len(words) == 1 + 2 + 4 + 1


def test_capture_round_trip_on_either_edge():
    words = m.Burst(1, [m.XgemFrame(5, bytes(10))]).words()
    for falling in (False, True):
        halves = m.ddr_halves(words, falling) + [(0, 0, 0)]
        assert m.capture(halves) == [words]


def test_checks_drop_and_count():
    partition = m.Partition()
    good = m.make_section(0x1, 0, bytes(40))
    cases = [
        (m.make_frame(m.make_section(0x1, 1, bytes(40), ethertype=0x0800)), "type_drop"),
        (m.make_frame(m.make_section(0x1, 1, bytes(40), message=2)), "type_drop"),
        (m.make_frame(m.make_section(0x1, 1, bytes(40), last_byte=0)), "type_drop"),
        (m.make_frame(m.make_section(0x1, 1, bytes(30))), "long_drop"),
        (m.make_frame(m.make_section(0x1, 1, bytes(2100))), "long_drop"),
        (m.make_frame(good)[:-1] + b"\x00", "fcs_err"),
    ]
    for frame, counter in cases:
        before = partition.counters[counter]
        out = partition.burst(m.Burst(1, [m.XgemFrame(7, frame)]).words(), 10)
        assert out == []
        assert partition.counters[counter] == before + 1


def test_key_index_and_header_errors():
    partition = m.Partition()
    frame = m.make_frame(m.make_section(0x2, 0, bytes(40)))
    words = m.Burst(1, [m.XgemFrame(7, frame, key_index=1), m.XgemFrame(8, frame)]).words()
    assert len(partition.burst(words, 0)) == 1
    assert partition.counters["type_drop"] == 1
    words = m.Burst(1, [m.XgemFrame(7, frame, hec_error=True), m.XgemFrame(8, frame)]).words()
    assert partition.burst(words, 0) == []
    assert partition.counters["xgem_hec_err"] == 1
    words = m.Burst(1, [m.XgemFrame(8, frame)], header_hec_error=True).words()
    assert partition.burst(words, 0) == []
    assert partition.counters["burst_hec_err"] == 1
    words = m.Burst(1, [m.XgemFrame(8, frame)], bip_error=True).words()
    assert len(partition.burst(words, 0)) == 1
    assert partition.counters["bip_err"] == 1
    words = m.Burst(1, [m.XgemFrame(7, frame, hec_error=True)], bip_error=True).words()
    partition.burst(words, 0)
    assert partition.counters["bip_err"] == 1
    words = m.Burst(1, [m.XgemFrame(8, frame)], bip_error=True).words()
    partition.burst(words[:-3] + [m.bip32(words[:-3]) ^ 1], 0)
    assert partition.counters["bip_err"] == 1


def test_sequence_gap_after_partition_drop():
    partition = m.Partition()
    gaps = []
    for seq in range(4):
        frame = bytearray(m.make_frame(m.make_section(0x9, seq, bytes(40))))
        if seq == 1:
            frame[-1] ^= 0xFF
        for section in partition.burst(m.Burst(1, [m.XgemFrame(3, bytes(frame))]).words(), 0):
            gaps.append((section.seq_id, section.gap))
    assert gaps == [(0, 0), (2, 1), (3, 0)]
    assert partition.counters["seq_gaps"] == 1


def test_late_at_commit():
    partition = m.Partition(hold=4, budget=10)
    frame = m.make_frame(m.make_section(0x5, 0, bytes(100)))
    pieces = m.fragment(frame, [50])
    partition.burst(m.Burst(1, [m.XgemFrame(4, pieces[0], lf=0)]).words(), 100)
    assert partition.burst(m.Burst(1, [m.XgemFrame(4, pieces[1])]).words(), 107) == []
    assert partition.counters["late_drop"] == 1
    partition.burst(m.Burst(1, [m.XgemFrame(4, pieces[0], lf=0)]).words(), 200)
    assert len(partition.burst(m.Burst(1, [m.XgemFrame(4, pieces[1])]).words(), 206)) == 1


def test_context_full_reclaim_and_age():
    partition = m.Partition(contexts=2, page_cap=8, age_limit=5)
    frame = m.make_frame(m.make_section(0x5, 0, bytes(2000)))
    partition.burst(m.Burst(1, [m.XgemFrame(1, frame[:600], lf=0)]).words(), 0)
    partition.burst(m.Burst(1, [m.XgemFrame(2, frame[:600], lf=0)]).words(), 0)
    assert partition.counters["reclaims"] == 1 and list(partition.open) == [2]
    partition.burst(m.Burst(1, [m.XgemFrame(3, frame[:100], lf=0)]).words(), 1)
    partition.burst(m.Burst(1, [m.XgemFrame(4, frame[:100], lf=0)]).words(), 1)
    assert partition.counters["context_full"] == 1
    partition.age_scan(5)
    assert partition.counters["age_outs"] == 0
    partition.age_scan(7)
    assert partition.counters["age_outs"] == 2 and not partition.open


def test_age_after_backward_step():
    partition = m.Partition(age_limit=200)
    frame = m.make_frame(m.make_section(0x5, 0, bytes(396)))
    partition.burst(m.Burst(1, [m.XgemFrame(1, frame[:200], lf=0)]).words(), 1000)
    partition.age_scan(999)
    partition.age_scan(992)
    assert partition.counters["age_outs"] == 0 and list(partition.open) == [1]
    assert len(partition.burst(m.Burst(1, [m.XgemFrame(1, frame[200:])]).words(), 995)) == 1
    partition.burst(m.Burst(1, [m.XgemFrame(2, frame[:200], lf=0)]).words(), 0)
    partition.age_scan(201)
    assert partition.counters["age_outs"] == 1


def test_age_limit_top_of_range():
    for limit, closes in ((32766, True), (32767, False), (0xFFFF, False)):
        partition = m.Partition(age_limit=limit)
        frame = m.make_frame(m.make_section(0x5, 0, bytes(100)))
        partition.burst(m.Burst(1, [m.XgemFrame(1, frame[:50], lf=0)]).words(), 0)
        partition.age_scan(32767)
        assert (partition.counters["age_outs"] == 1) == closes


def test_counter_list():
    assert m.COUNTERS[-2:] == ("rx_overflow", "buffer_drop") and len(m.COUNTERS) == 16


def test_release_order_late_and_window():
    top = m.Top(grace=2)
    top.enable(50)
    sections = [m.Section(p, bytes(60), 0, s, p, 0, 0, 0, r)
                for p, s, r in [(0, 0, 52), (1, 0, 51), (0, 1, 52), (2, 0, 50 + 256)]]
    assert [top.append(s) for s in sections] == [True, True, True, False]
    assert top.run_until(51) == [sections[1]]
    assert top.run_until(60) == []
    assert top.counters["late_drop"] == 2
    late_flow = m.Section(0, bytes(60), 0, 2, 0, 0, 0, 0, 62)
    top.append(late_flow)
    assert top.run_until(62) == [late_flow] and late_flow.gap == 1


def test_beats_keep_and_user():
    section = m.Section(6, bytes(range(64)), 0, 0, 0, 0, 0, 0, 0)
    out = m.beats(section)
    assert [b[1] for b in out] == [0xFFFFFFFF, 0xFFFFFFFF]
    assert out[0][0] & 0xFF == 0 and out[1][0] >> 248 == 63
    assert all(b[3] == 6 for b in out)


def test_selftest_passes(capsys):
    assert m.selftest()
    assert "SELFTEST PASS" in capsys.readouterr().out


def test_selftest_fails_on_bad_crc(monkeypatch, capsys):
    monkeypatch.setattr(m, "crc32", lambda data: 0)
    assert not m.selftest()
    assert "SELFTEST FAIL" in capsys.readouterr().out


def test_selftest_fails_on_bad_hec(monkeypatch, capsys):
    monkeypatch.setattr(m, "HEC_POLY", 0x1001)
    assert not m.selftest()
    assert "FAIL" in capsys.readouterr().out


def test_cases_file(tmp_path):
    path = tmp_path / "kat.hex"
    m.write_cases(str(path))
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/fhr_model.py")
    words = [int(w, 16) for line in lines if not line.startswith("//") for w in line.split()]
    count = words[0]
    assert count == 16
    data, header = words[1], words[2]
    assert header >> 13 == data and m.hec_ok(header, 19)
