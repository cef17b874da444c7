"""Frame outcomes of the control cases: line sync errors, lost frames, store resets and a reloaded probe."""

import numpy as np
import pytest

from model import case, export, frame


@pytest.fixture(scope="module")
def sync_errors():
    acquisition = case.build(case.load_case("ctrl_sync_errors"))
    return frame.run_acquisition(acquisition.frames, acquisition.tables, acquisition.registers)


def test_sync_error_flags(sync_errors):
    flags = {r.index: r.header[3] for r in sync_errors if r.completed}
    assert flags == {0: 0, 1: frame.EARLY_LINE_FLAG, 2: 0, 3: frame.EXTRA_LINE_FLAG,
                     5: frame.CUT_PREVIOUS_FLAG, 7: frame.EXTRA_LINE_FLAG, 9: 0}
    assert [r.header[0] for r in sync_errors if r.completed] == [1, 2, 3, 4, 5, 6, 7]
    assert sync_errors[9].first


def test_frame_without_sync_leaves_average(sync_errors):
    # frame 7 is blended with frame 5, the last frame acquired before it
    last, before = sync_errors[7], sync_errors[5]
    from model import chain
    blended = chain.average(before.average, last.stages["pix"], last.registers.avg_weight, False)
    assert np.array_equal(last.average, blended)
    assert frame.last_complete_iq(sync_errors).index == 9


def test_lost_frame_and_store_reset():
    acquisition = case.build(case.load_case("ctrl_reset_store"))
    results = frame.run_acquisition(acquisition.frames, acquisition.tables, acquisition.registers)
    assert not results[2].completed and results[2].packet is None
    assert [r.header[0] for r in results if r.completed] == [1, 2, 1, 2, 3, 1]
    assert results[3].first and results[3].header[5] >> 8 == 1
    assert frame.last_complete_iq(results[:4]).index == 3


def test_frame_after_lost_must_restart():
    acquisition = case.build(case.load_case("ctrl_reset_dp"))
    frames = acquisition.frames
    frames[2].restart = False
    with pytest.raises(ValueError, match="lost frame"):
        frame.run_acquisition(frames, acquisition.tables, acquisition.registers)


def test_reload_tables(tmp_path):
    manifest = export.export("ctrl_probe_reload", tmp_path)
    reload = manifest["reload"]
    assert reload["after_frame"] == 1 and reload["folder"] == "tables_reload"
    for name in ("delay_b0", "apodization_b0", "bandpass_b0", "cosine_b0", "sine_b0", "lowpass_b0"):
        first = (tmp_path / "tables" / f"{name}.hex").read_text()
        second = (tmp_path / "tables_reload" / f"{name}.hex").read_text()
        assert first != second, name
    offsets = [f["registers"]["LOG_OFFSET"] for f in manifest["frames"]]
    assert offsets[:2] == [manifest["registers"]["LOG_OFFSET"]] * 2
    assert offsets[2:] == [reload["registers"]["LOG_OFFSET"]] * 2
    assert [f["first"] for f in manifest["frames"]] == [True, False, True, False]
