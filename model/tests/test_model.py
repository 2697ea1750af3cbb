# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))

import make_cases  # noqa: E402
import vws_model  # noqa: E402

PREAMBLE = "write DRAIN_AGE 0\n"


def run(text, bins=8, release=vws_model.RELEASE):
    return vws_model.run_case(PREAMBLE + text, bins, release=release)


def extents(outcome, bin_index):
    """Extents of one bin as lists of (address, frame)."""
    return [[(victim.address, victim.frame) for victim in extent]
            for generation in outcome.generations[bin_index] for extent in generation.extents]


def generation_sizes(outcome, bin_index):
    return [len(generation.entries) for generation in outcome.generations[bin_index]]


def waits(outcome):
    return [step.fields["count"] for step in outcome.steps if step.kind == "wait"]


# ----------------------------------------------------------------------------
# Bins and extents
# ----------------------------------------------------------------------------

def test_bin_of_address():
    model = vws_model.Model(8)
    assert [model.bin_of(address) for address in (0x00, 0x1F, 0x20, 0xFF, 0x100, 0x120)] == [0, 0, 1, 7, 0, 1]
    assert vws_model.Model(6).bin_of(6 * 32) == 0
    assert vws_model.Model(10).bin_of(2520 * 32) == 0


def test_equal_addresses_in_one_run():
    outcome = run("""
        watermark 100
        victim 0x10 1 1
        victim 0x10 2 2
        victim 0x0F 3 3
        victim 0x10 4 4
        victim 0x11 5 5
        flush
        """)
    assert extents(outcome, 0) == [[(0x0F, 3), (0x10, 1)], [(0x10, 2)], [(0x10, 4), (0x11, 5)]]


def test_equal_addresses_in_two_runs():
    addresses = [0x65, 0x62, 0x65, 0x63, 0x64, 0x61, 0x65, 0x66, 0x65, 0x62, 0x64, 0x63]
    text = "watermark 100\n" + "".join(f"victim {address} {frame} 1\n" for frame, address in enumerate(addresses, 1))
    outcome = run(text + "flush\n")
    assert extents(outcome, 3) == [
        [(0x61, 6), (0x62, 2)], [(0x62, 10), (0x63, 4)], [(0x63, 12), (0x64, 5)], [(0x64, 11), (0x65, 1)],
        [(0x65, 3)], [(0x65, 7)], [(0x65, 9), (0x66, 8)]]


def test_extents_stop_at_thirty_two_pages():
    outcome = run("watermark 1000\nsequence 0 64 1 0 1\nflush\n")
    assert [len(extent) for extent in extents(outcome, 0)] == [32]
    assert [len(extent) for extent in extents(outcome, 1)] == [32]
    assert extents(outcome, 1)[0][0] == (32, 32)


def test_gap_ends_an_extent():
    outcome = run("watermark 100\nvictim 4 1 1\nvictim 6 2 1\nvictim 5 3 1\nvictim 9 4 1\nflush\n")
    assert extents(outcome, 0) == [[(4, 1), (5, 3), (6, 2)], [(9, 4)]]


# ----------------------------------------------------------------------------
# Extent boundary
# ----------------------------------------------------------------------------

def boundary_answers(outcome):
    return [status.data for status in outcome.statuses if status.register == 0x10]


def test_extent_boundary_register():
    outcome = run("""
        read EXTENT_BOUNDARY
        write EXTENT_BOUNDARY 7
        read EXTENT_BOUNDARY
        write EXTENT_BOUNDARY 0xFFFFFFFA
        write EXTENT_BOUNDARY 8
        read IDENT
        """, bins=7)
    assert boundary_answers(outcome) == [5, 7, 7, 2, 0]
    assert outcome.statuses[-1].data == 0x5657_0702
    assert all(status.result == vws_model.RESULT_DONE for status in outcome.statuses)


def test_release_one_zero_has_no_extent_boundary():
    outcome = run("""
        read IDENT
        write EXTENT_BOUNDARY 2
        watermark 100
        sequence 0x1E 4 1 1 1
        flush
        """, release="1.0")
    words = [status.word for status in outcome.statuses]
    assert words[1] == 0x01_00_00_00_5657_0801
    assert words[2] == 0x02_02_10_00_0000_0000
    assert extents(outcome, 0) == [[(0x1E, 1), (0x1F, 2)]]
    assert extents(outcome, 1) == [[(0x20, 3), (0x21, 4)]]
    assert vws_model.describe_status(outcome.statuses[2], "1.0").split()[1] == "0x10"


@pytest.mark.parametrize("boundary, lengths", [
    (0, [1] * 10),
    (1, [1, 2, 2, 2, 2, 1]),
    (2, [1, 4, 4, 1]),
    (4, [10]),
    (5, [10]),
    (6, [10]),
    (7, [10]),
])
def test_extents_end_at_aligned_ranges(boundary, lengths):
    outcome = run(f"write EXTENT_BOUNDARY {boundary}\nwatermark 100\nsequence 0x43 10 1 1 1\nflush\n")
    assert [len(extent) for extent in extents(outcome, 2)] == lengths
    assert outcome.generations[2][0].boundary == min(boundary, 5)


def test_sixteen_page_ranges_split_a_granule():
    outcome = run("write EXTENT_BOUNDARY 4\nwatermark 1000\nsequence 0x5F 34 -1 0 1\nflush\n")
    assert [(extent[0][0], len(extent)) for extent in extents(outcome, 2)] == [(0x40, 16), (0x50, 16)]
    assert [(extent[0][0], len(extent)) for extent in extents(outcome, 1)] == [(0x3E, 2)]


def test_equal_addresses_stay_apart_under_any_boundary():
    outcome = run("write EXTENT_BOUNDARY 1\nwatermark 100\nvictim 2 1 1\nvictim 3 2 1\nvictim 2 3 1\n"
                  "victim 3 4 1\nflush\n")
    assert extents(outcome, 0) == [[(2, 1)], [(2, 3), (3, 2)], [(3, 4)]]


def test_write_applies_to_the_next_generation():
    outcome = run("""
        watermark 100
        sequence 0x00 8 1 1 1
        flush
        write EXTENT_BOUNDARY 2
        sequence 0x08 8 1 9 9
        flush
        """)

    # The first generation may still drain, so the write waits for it
    kinds = [step.kind for step in outcome.steps]
    write = next(index for index, step in enumerate(outcome.steps)
                 if step.kind == "beat" and (step.fields["data"] >> 32) & 0xFF == 0x10)
    assert kinds[write - 1] == "sync"
    assert [len(extent) for extent in extents(outcome, 0)] == [8, 4, 4]
    assert [generation.boundary for generation in outcome.generations[0]] == [5, 2]


def test_held_generation_takes_the_value_at_its_drain():
    outcome = run("""
        watermark 1
        sequence 0x00 8 1 1 50
        flush
        wait
        write EXTENT_BOUNDARY 2
        wait
        watermark 100
        """)
    assert [len(extent) for extent in extents(outcome, 0)] == [4, 4]


def test_held_generation_freed_before_the_write_is_seen_is_refused():
    with pytest.raises(vws_model.CaseError, match="EXTENT_BOUNDARY"):
        run("watermark 1\nsequence 0x00 8 1 1 50\nflush\nwait\nwrite EXTENT_BOUNDARY 2\nwatermark 100\n")


def page(address, boundary):
    return vws_model.Victim(address, address, 1, address, boundary=boundary)


def test_boundary_in_force_for_either_page_ends_the_extent():
    pages = [page(0x03, 5), page(0x04, 2), page(0x05, 2), page(0x06, 5), page(0x07, 2), page(0x08, 5),
             page(0x09, 0), page(0x0A, 5)]
    cut = vws_model.cut_extents(pages)
    assert [[victim.address for victim in extent] for extent in cut] == [
        [0x03], [0x04, 0x05, 0x06, 0x07], [0x08], [0x09], [0x0A]]


def test_case_extents_keep_inside_their_ranges():
    text = (MODEL.parent / "tests" / "cases" / "extent_boundary.case").read_text()
    outcome = vws_model.run_case(text)
    boundaries = set()
    for generations in outcome.generations:
        for generation in generations:
            boundaries.add(generation.boundary)
            size = 1 << generation.boundary
            pages = [victim for extent in generation.extents for victim in extent]
            for extent in generation.extents:
                addresses = [victim.address for victim in extent]
                assert addresses == list(range(addresses[0], addresses[0] + len(addresses)))
                assert addresses[0] // size == addresses[-1] // size
            # No cut where the next page continues inside the range
            for previous, following in zip(pages, pages[1:]):
                joined = any(previous in extent and following in extent for extent in generation.extents)
                if following.address == previous.address + 1 and following.address % size:
                    assert joined
    assert boundaries == {0, 1, 2, 4, 5}


# ----------------------------------------------------------------------------
# Generations
# ----------------------------------------------------------------------------

def test_drain_runs_closes_on_exact_count():
    outcome = run("write DRAIN_RUNS 2\nwatermark 100\nsequence 0xA5 17 0 1 1\nflush\n")
    assert generation_sizes(outcome, 5) == [16, 1]


def test_flush_splits_generations():
    outcome = run("watermark 100\nvictim 1 1 1\nvictim 0 2 1\nflush\nvictim 2 3 1\nflush\n")
    assert extents(outcome, 0) == [[(0, 2), (1, 1)], [(2, 3)]]


def test_held_generation_keeps_later_arrivals_behind_it():
    outcome = run("""
        write DRAIN_RUNS 0
        watermark 100
        victim 0x60 1 450
        flush
        victim 0x61 2 20
        flush
        wait
        watermark 450
        wait
        """)
    assert waits(outcome)[:2] == [0, 2]
    assert generation_sizes(outcome, 3) == [1, 1]


def test_watermark_holds_whole_generation():
    outcome = run("""
        watermark 399
        victim 0x40 1 200
        victim 0x41 2 400
        flush
        wait
        watermark 400
        wait
        """)
    assert waits(outcome)[:2] == [0, 2]
    assert outcome.generations[2][0].highest == 400


def test_store_limit_closes_every_bin():
    outcome = run("""
        write DRAIN_RUNS 0
        write STORE_LIMIT 3
        watermark 1
        victim 0x00 1 5
        victim 0x20 2 5
        victim 0x01 3 5
        victim 0x02 4 5
        victim 0x21 5 5
        flush
        watermark 10
        """)
    assert generation_sizes(outcome, 0) == [2, 1]
    assert generation_sizes(outcome, 1) == [1, 1]


def test_full_bin_stalls_until_watermark():
    outcome = run("""
        write DRAIN_RUNS 16
        watermark 1
        sequence 0 128 0 0 10
        victim 0x27600 0x200 20
        watermark 200 100
        flush
        """)
    beats = [step for step in outcome.steps if step.kind == "beat" and not step.fields["user"]]
    assert beats[-1].fields["stall"] == 2
    assert all(step.fields["stall"] == 0 for step in beats[:-1])
    assert generation_sizes(outcome, 0) == [128, 1]


def test_sync_before_arrival_behind_draining_close():
    outcome = run("""
        write DRAIN_RUNS 0
        watermark 1
        victim 0x00 1 5
        flush
        victim 0x01 2 5
        flush
        watermark 10
        victim 0x02 3 5
        flush
        """)
    kinds = [step.kind for step in outcome.steps]
    position = kinds.index("sync")
    assert outcome.steps[position].fields == {"bin": 0, "count": 1}

    # The held-back flush closes at the drain end, so the stream rests first
    assert outcome.steps[position + 1].kind == "idle"
    assert outcome.steps[position + 2].kind == "beat"
    assert generation_sizes(outcome, 0) == [1, 1, 1]


# ----------------------------------------------------------------------------
# Close window
# ----------------------------------------------------------------------------

def step_kinds(outcome):
    return [step.kind for step in outcome.steps]


def test_stream_rests_after_runs_close():
    outcome = run("write DRAIN_RUNS 1\nwatermark 100\nsequence 0x2F 10 -1 0x10 0x20\nflush\n")
    kinds = step_kinds(outcome)
    beats = [index for index, kind in enumerate(kinds) if kind == "beat"]
    eighth = beats[2 + 7]
    assert kinds[eighth + 1] == "idle"
    assert outcome.steps[eighth + 1].fields == {"cycles": vws_model.CLOSE_IDLE}
    assert kinds[eighth + 2] == "beat"

    # The closing flush is held back behind the draining 8, so it needs no rest of its own
    assert kinds.count("idle") == 1
    assert generation_sizes(outcome, 1) == [8, 2]


def test_stream_rests_after_closing_flush_only():
    outcome = run("watermark 100\nflush\nvictim 0x40 1 1\nflush\nvictim 0x41 2 2\nwait\nflush\n")
    kinds = step_kinds(outcome)
    flushes = [index for index, step in enumerate(outcome.steps)
               if step.kind == "beat" and step.fields["data"] >> 120 == vws_model.OPCODE_FLUSH]
    assert kinds[flushes[0] + 1] == "beat"
    assert kinds[flushes[1] + 1] == "idle"
    assert generation_sizes(outcome, 2) == [1, 1]


def test_stream_rests_after_store_limit_close():
    outcome = run("write DRAIN_RUNS 0\nwrite STORE_LIMIT 2\nwatermark 1\nvictim 0 1 5\nvictim 0x20 2 5\n"
                  "victim 0x40 3 5\nwatermark 10\n")
    assert step_kinds(outcome)[-7:] == ["beat", "beat", "idle", "beat", "idle", "watermark", "wait"]
    assert generation_sizes(outcome, 0) == [1]
    assert generation_sizes(outcome, 1) == [1]
    assert generation_sizes(outcome, 2) == [1]


def test_close_idle_zero_emits_no_rest():
    text = PREAMBLE + "write DRAIN_RUNS 1\nwatermark 100\nsequence 0x2F 10 -1 0x10 0x20\nflush\n"
    outcome = vws_model.run_case(text, 8, close_idle=0)
    assert "idle" not in step_kinds(outcome)
    assert generation_sizes(outcome, 1) == [8, 2]


# ----------------------------------------------------------------------------
# Full bin
# ----------------------------------------------------------------------------

def test_full_bin_closes_its_open_generation():
    outcome = run("""
        write DRAIN_RUNS 0
        write STORE_LIMIT 0
        watermark 1000
        sequence 0 32 1 0x100 10
        sequence 0x100 32 1 0x120 42
        sequence 0x200 32 1 0x140 74
        sequence 0x300 32 1 0x160 106
        victim 0x10 0x200 200
        flush
        """)
    assert generation_sizes(outcome, 0) == [128, 1]

    # Victim 129 finds the bin full and waits for the drain of the 128
    kinds = step_kinds(outcome)
    beats = [index for index, kind in enumerate(kinds) if kind == "beat"]
    last_victim = beats[3 + 128]
    assert kinds[last_victim - 3:last_victim] == ["beat", "idle", "sync"]
    assert outcome.steps[last_victim - 1].fields == {"bin": 0, "count": 128}


def test_partial_run_leaves_room_for_fewer_victims():
    outcome = run("""
        write DRAIN_RUNS 0
        write STORE_LIMIT 0
        watermark 1000
        sequence 0 13 1 0x400 3000
        flush
        sequence 0x100 32 1 0x410 1100
        sequence 0x200 32 1 0x430 1100
        sequence 0x300 32 1 0x450 1100
        sequence 0x000 16 1 0x470 1100
        victim 0x10 0x480 1200
        watermark 4000 100
        sequence 0x100 15 1 0x490 1300
        wait
        """)

    # Two regions of the closed 13 and 14 runs fill the bin at 112 victims
    beats = [step for step in outcome.steps if step.kind == "beat" and not step.fields["user"]]
    stalled = [step for step in beats if step.fields["stall"]]
    assert len(stalled) == 1
    assert stalled[0].fields["data"] & 0xFFFFFFFFFF == 0x10
    assert stalled[0].fields["stall"] == 2

    # The drain frees the regions, so the bin is no longer full and stays open
    assert generation_sizes(outcome, 0) == [13, 128]


def test_beats_behind_a_stalled_victim_follow_it():
    outcome = run("""
        write DRAIN_RUNS 16
        watermark 1
        sequence 0 128 0 0 10
        victim 0x27600 0x200 20
        victim 0x20 0x201 21
        malformed 0x40 0x202 22 0x80
        read VICTIM_COUNT
        victim 0x27601 0x203 23
        watermark 200 100
        flush
        """)
    beats = [step for step in outcome.steps if step.kind == "beat"][-6:-1]
    assert [step.fields["behind"] for step in beats] == [0, 1, 1, 1, 1]
    assert [step.fields["stall"] for step in beats] == [2] * 5

    # Processed after the waiting victim, in stream order
    assert outcome.statuses[-2].data == 128 + 2
    assert generation_sizes(outcome, 0) == [128, 2]
    assert generation_sizes(outcome, 1) == [1]


def test_stalled_victim_enters_while_its_bin_drains():
    outcome = run("""
        write DRAIN_RUNS 16
        watermark 1
        sequence 0 128 0 0 10
        victim 0x27600 0x200 20
        watermark 200 100
        flush
        """)

    # The flush is held back behind the drain, so the stream needs no rest
    assert step_kinds(outcome)[-3:] == ["watermark", "beat", "wait"]
    assert generation_sizes(outcome, 0) == [128, 1]


STALLED = "write DRAIN_RUNS 16\nwatermark 1\nvictim 0x20 1 5\nsequence 0 128 0 0 10\nvictim 0x27600 0x200 20\n"


@pytest.mark.parametrize("behind, message", [
    ("read STORE_OCCUPANCY\n", "needs a drain seen first"),
    ("flush\nvictim 0x21 2 6\n", "must rest"),
    ("victim 0x21 2 6\nidle 10\n", "idle stream"),
])
def test_beats_behind_a_stalled_victim_that_need_the_stream_held_are_refused(behind, message):
    with pytest.raises(vws_model.CaseError, match=message):
        run(STALLED + behind + "watermark 200\n")


def test_full_bin_that_never_drains_is_refused():
    with pytest.raises(vws_model.CaseError, match="can never enter"):
        run("write DRAIN_RUNS 0\nwrite STORE_LIMIT 0\nsequence 0 129 0 0 1\n")


# ----------------------------------------------------------------------------
# Status, reuse and error answers
# ----------------------------------------------------------------------------

def test_status_answers():
    outcome = run("""
        read IDENT
        write IDENT 5
        read 0x10
        config 0x07 0x01 0
        flush
        write DRAIN_RUNS 0xFFFFFFE3
        write ERROR_STATUS 0x7F
        """, bins=7)
    words = [status.word for status in outcome.statuses]
    assert words[1] == 0x01_00_00_00_5657_0702
    assert words[2] == 0x02_03_00_00_0000_0000
    assert words[3] == 0x01_00_10_00_0000_0005
    assert words[4] == 0x07_01_01_00_0000_0000
    assert words[5] == 0x03_00_00_00_0000_0000
    assert words[6] == 0x02_00_01_00_0000_0003
    assert words[7] == 0x02_00_04_00_0000_0000


def test_malformed_beats_are_counted_and_dropped():
    outcome = run("""
        watermark 100
        victim 0x40 1 1
        malformed 0x41 2 2 0x80
        read MALFORMED_COUNT
        read VICTIM_COUNT
        read ERROR_STATUS
        flush
        """)
    assert [status.data for status in outcome.statuses[1:4]] == [1, 1, 0x08]
    assert extents(outcome, 2) == [[(0x40, 1)]]


def test_reuse_answers_follow_completions():
    outcome = run("""
        watermark 100
        wait
        completions hold
        victim 0x10 0x11 1
        victim 0x30 0x22 200
        flush
        wait
        reuse 0x11
        reuse 0x22
        completions release
        wait
        reuse 0x11
        """)
    assert outcome.reuse_answers() == [(0x11, 1), (0x22, 0), (0x11, 0)]


def test_unsettled_register_is_masked():
    outcome = run("watermark 5\nread WATERMARK_LOW\nwait\nread WATERMARK_LOW\n")
    assert outcome.statuses[1].mask & vws_model.DATA_MASK == 0
    assert outcome.statuses[2].mask == vws_model.FULL_MASK
    assert outcome.statuses[2].data == 5


def test_store_double_error_drops_page():
    outcome = run("""
        watermark 100
        write ERROR_INJECT 0xC
        victim 0x08 1 1
        victim 0x00 2 2
        flush
        wait
        read UNCORRECTABLE_COUNT
        read ERROR_STATUS
        """)
    assert extents(outcome, 0) == [[(0x00, 2)]]
    assert [status.data for status in outcome.statuses[-2:]] == [1, 0x01]


# ----------------------------------------------------------------------------
# Cases the model refuses
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("text, message", [
    ("victim 1 1 1\n", "DRAIN_AGE"),
    ("write DRAIN_AGE 0\nwrite DRAIN_RUNS 0\nsequence 0 8 1 0 1\nwrite DRAIN_RUNS 1\n", "at once"),
    ("write DRAIN_AGE 0\nwatermark 1\nvictim 1 1 1\nflush\nreuse 1\n", "reuse"),
    ("write DRAIN_AGE 0\nwrite DRAIN_RUNS 0\nwrite STORE_LIMIT 0\nsequence 0 129 0 0 1\n", "can never enter"),
    ("write DRAIN_AGE 0\nfrobnicate 1\n", "unknown record"),
])
def test_timing_dependent_or_bad_cases_are_refused(text, message):
    with pytest.raises(vws_model.CaseError, match=message):
        vws_model.run_case(text)


# ----------------------------------------------------------------------------
# Bench image and committed files
# ----------------------------------------------------------------------------

def test_page_word_layout():
    outcome = run("watermark 0x1234\nvictim 0x25 0xBEEF 0x1234\nflush\n")
    words = make_cases.image_words(outcome)
    pages = [value for value in words if value >> 248 == make_cases.KIND_PAGE]
    assert len(pages) == 1
    page = pages[0]
    assert page & ((1 << 40) - 1) == 0x25
    assert (page >> 40) & 0xFFFF == 0xBEEF
    assert (page >> 56) & 1 == 1
    assert (page >> 64) & ((1 << 64) - 1) == 0x1234
    assert (page >> 128) & ((1 << 64) - 1) == 0x1234
    assert (page >> 192) & 0xFF == 1
    assert words[0] >> 248 == make_cases.KIND_HEADER
    assert words[-1] >> 248 == make_cases.KIND_END


def test_case_with_another_outcome_per_release_is_refused(tmp_path):
    path = tmp_path / "ident_only.case"
    path.write_text("read IDENT\n")
    with pytest.raises(vws_model.CaseError, match="own case"):
        make_cases.generate(path, 6, releases=["1.0", "1.1"])
    assert make_cases.case_releases("configuration") == ["1.0"]
    assert make_cases.case_releases("extent_boundary") == ["1.1"]
    assert make_cases.case_releases("random_bins") == ["1.0", "1.1"]


def test_committed_cases_are_current():
    result = subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
