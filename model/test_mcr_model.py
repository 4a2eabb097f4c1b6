import json
import pathlib

import pytest

from mcr_model import (BeatError, DuplicateCell, ExtraCell, GroupTables, MissingCell, Model, OrderError,
                       check_egress_beats, claim_edge, claims_at, enqueue_edge, main)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def model_with_tables():
    model = Model()
    model.tables.write_word(0, 0, 0x03_02_01_00)
    model.tables.write_word(1, 0, 0xFF_80_40_20)
    return model


def test_bitmap_lookup_and_zero_drop():
    model = model_with_tables()
    assert model.accept(0, 0).dropped
    assert model.accept(0, 1).bitmap == 0x01
    assert model.accept(0, 3).bitmap == 0x03
    assert model.accept(1, 3).bitmap == 0xFF
    assert model.drop_count[0] == 1


def test_drop_mode_and_bist_clear():
    model = model_with_tables()
    model.drop_mode = True
    assert model.accept(0, 1).reason == "drop mode"
    model.drop_mode = False
    model.bist_run()
    assert model.accept(0, 1).reason == "zero bitmap"
    assert model.drop_count[0] == 2


def test_subword_table_write_is_refused():
    tables = GroupTables()
    tables.write_word(2, 5, 0x11223344)
    assert tables.bus_write(0x800 + 20 + 1, 0xFF, size=0) == "ERROR"
    assert tables.bus_write(0x800 + 20 + 2, 0xFFFF, size=1) == "ERROR"
    assert tables.bus_read(0x800 + 20) == ("OKAY", 0x11223344)


def test_protocol_errors():
    model = model_with_tables()

    def cell(link, group, cut_at=4, first_at=None):
        for beat in range(cut_at):
            model.ingress_beat(link, True, beat == 0 or beat == first_at, group if beat == 0 else 0)

    cell(0, 1, cut_at=2)
    model.ingress_beat(0, False, False, 0)
    cell(0, 2)
    model.ingress_beat(0, True, False, 0)
    assert model.protocol_errors[0] == 2
    assert model.drop_count[0] == 1
    assert [o.cell.group for o in model.outcomes] == [2]


def test_in_order_streams_pass():
    model = model_with_tables()
    for group in (1, 3, 1, 3):
        model.accept(0, group)
    observed = {0: [(0, 1), (0, 0), (0, 3), (0, 2)], 1: [(0, 1), (0, 3)]}
    model.check(observed)


def test_out_of_order_within_a_class_is_rejected():
    model = model_with_tables()
    model.accept(0, 1)
    model.accept(0, 1)
    with pytest.raises(OrderError):
        model.check({0: [(0, 1), (0, 0)]})


def test_missing_extra_and_duplicate_cells_are_rejected():
    model = model_with_tables()
    model.accept(0, 1)
    model.accept(0, 0)
    with pytest.raises(MissingCell):
        model.check({})
    with pytest.raises(ExtraCell):
        model.check({0: [(0, 0), (0, 1)]})
    with pytest.raises(DuplicateCell):
        model.check({0: [(0, 0), (0, 0)]})


def test_egress_beats_make_whole_cells():
    beats = [(True, 0, 0, 0), (False, 0, 0, 1), (False, 0, 0, 2), (False, 0, 0, 3)]
    assert check_egress_beats(beats) == [(0, 0)]
    with pytest.raises(BeatError):
        check_egress_beats(beats[:2] + [(True, 0, 1, 0)])


def test_command_line_case(capsys):
    assert main([str(CASES / "model_order.json")]) == 1
    output = capsys.readouterr().out
    assert "egress0: 0.1 0.2" in output
    assert "FAIL OrderError" in output
    case = json.loads((CASES / "model_order.json").read_text())
    assert case["observed"]["0"] == [[0, 2], [0, 1]]


def test_aged_claim_edge():
    # a cell that joins an empty class, beat 0 sampled at edge 100
    head = enqueue_edge(100)
    assert head == 104
    assert claim_edge(head) == 170
    assert not claims_at(169, head)
    assert claims_at(170, head)
    # a cell that becomes head at the grant of the one before it
    assert claim_edge(500) == 566
    assert not claims_at(565, 500)
    assert claims_at(566, 500)
