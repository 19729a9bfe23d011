"""Integer networks against a plain re-implementation (Specification, sections 4.7, 4.8, 8.3)."""

from __future__ import annotations

import numpy as np
import pytest

import reference as ref
from krump import network

N_CASES = 300


def random_fitter(rng: np.random.Generator) -> "network.FitterWeights":
    """Fitter tables with weights over the whole signed 9-bit range and random tables."""
    def weights(shape: tuple[int, ...]) -> np.ndarray:
        return rng.integers(-256, 256, size=(2,) + shape).astype(np.int16)

    def table() -> np.ndarray:
        return rng.integers(-256, 256, size=(2, 1024)).astype(np.int16)

    return network.FitterWeights(W1=weights((14, 13)), W2=weights((14, 15)),
                                 W3=weights((2, 15)), ACT1=table(), ACT2=table())


def random_classifier(rng: np.random.Generator) -> "network.ClassifierWeights":
    """Classifier tables with weights over the whole signed 9-bit range and random tables."""
    def weights(shape: tuple[int, ...]) -> np.ndarray:
        return rng.integers(-256, 256, size=(2,) + shape).astype(np.int16)

    def table() -> np.ndarray:
        return rng.integers(-256, 256, size=(2, 1024)).astype(np.int16)

    return network.ClassifierWeights(W1=weights((8, 13)), W2=weights((8, 9)),
                                     W3=weights((1, 9)), CACT1=table(), CACT2=table())


def random_inputs(rng: np.random.Generator, count: int) -> np.ndarray:
    """Inputs over the signed 10-bit range, a third of them at the extremes."""
    x = rng.integers(-512, 512, size=(count, 12))
    extremes = rng.choice(np.array([-512, 511]), size=(count, 12))
    use_extreme = rng.random((count, 12)) < 0.33
    return np.where(use_extreme, extremes, x).astype(np.int64)


def listed(array: np.ndarray) -> list:
    """Nested Python lists of Python ints."""
    return [[int(v) for v in row] for row in array] if array.ndim == 2 else [int(v) for v in array]


def fitter_expected(x: np.ndarray, w: "network.FitterWeights", page: int) -> tuple[int, int]:
    """Reference fitter on one page (Specification, section 4.7)."""
    return ref.fitter_reference(listed(x), listed(w.W1[page]), listed(w.W2[page]),
                                listed(w.W3[page]), listed(w.ACT1[page]), listed(w.ACT2[page]))


def classifier_expected(x: np.ndarray, w: "network.ClassifierWeights", page: int) -> int:
    """Reference classifier on one page (Specification, section 4.8)."""
    return ref.classifier_reference(listed(x), listed(w.W1[page]), listed(w.W2[page]),
                                    listed(w.W3[page]), listed(w.CACT1[page]),
                                    listed(w.CACT2[page]))


def test_reference_saturates() -> None:
    """The test sample reaches both saturation limits of every stage it should.

    Guards against a sample too gentle to test saturation (Specification, section 4.7).
    Seen to fail once with the inputs scaled down by 16.
    """
    rng = np.random.default_rng(1)
    w = random_fitter(rng)
    x = random_inputs(rng, N_CASES)
    outputs = np.array([fitter_expected(row, w, 0) for row in x])
    assert outputs.min() == -512 and outputs.max() == 511
    a1 = np.array([ref.dense_layer(listed(w.W1[0]), listed(row), None) for row in x])
    assert (a1 >> 8).min() < -512 and (a1 >> 8).max() > 511


def test_fitter_forward_matches_reference() -> None:
    """fitter_forward equals the loop re-implementation on random inputs and weights,
    including saturated accumulators (Specification, section 4.7).

    Seen to fail once with network.SHIFT monkeypatched to 7.
    """
    rng = np.random.default_rng(2)
    w = random_fitter(rng)
    x = random_inputs(rng, N_CASES)
    z0, theta = network.fitter_forward(x, w, 0)
    expected = np.array([fitter_expected(row, w, 0) for row in x])
    assert np.array_equal(z0, expected[:, 0])
    assert np.array_equal(theta, expected[:, 1])


def test_classifier_forward_matches_reference() -> None:
    """classifier_forward equals the loop re-implementation, clamped to 0..255 (section 4.8).

    Seen to fail once with network.SCORE_OFFSET monkeypatched to 127.
    """
    rng = np.random.default_rng(3)
    w = random_classifier(rng)
    x = random_inputs(rng, N_CASES)
    score = network.classifier_forward(x, w, 0)
    expected = np.array([classifier_expected(row, w, 0) for row in x])
    assert np.array_equal(score, expected)
    assert expected.min() == 0 and expected.max() == 255


def test_page_bit_selects_page() -> None:
    """The page argument selects every table of that page (Specification, section 8.3).

    Pages hold different random tables; per-candidate page arrays are also checked.
    Seen to fail once with network._page_weights monkeypatched to always return page 0.
    """
    rng = np.random.default_rng(4)
    fit = random_fitter(rng)
    cls = random_classifier(rng)
    x = random_inputs(rng, 100)
    pages = rng.integers(0, 2, size=100)
    z0, theta = network.fitter_forward(x, fit, pages)
    score = network.classifier_forward(x, cls, pages)
    for n in range(100):
        assert (int(z0[n]), int(theta[n])) == fitter_expected(x[n], fit, int(pages[n]))
        assert int(score[n]) == classifier_expected(x[n], cls, int(pages[n]))
    z1, _ = network.fitter_forward(x, fit, 1)
    z0_page0, _ = network.fitter_forward(x, fit, 0)
    assert not np.array_equal(z1, z0_page0)


@pytest.mark.parametrize("which", ["fitter", "classifier"])
def test_default_weights_fit_formats(which: str) -> None:
    """Committed default weights load and fit the formats of sections 4.7 and 4.8,
    and the model on them equals the reference on random inputs.

    Seen to fail once with the fitter ACT1 entry 0 set to 300 (outside signed 9 bits).
    """
    fit, cls = network.load_default_weights()
    rng = np.random.default_rng(5)
    x = random_inputs(rng, 50)
    if which == "fitter":
        fit.check()
        z0, theta = network.fitter_forward(x, fit, 0)
        for n in range(50):
            assert (int(z0[n]), int(theta[n])) == fitter_expected(x[n], fit, 0)
    else:
        cls.check()
        score = network.classifier_forward(x, cls, 0)
        for n in range(50):
            assert int(score[n]) == classifier_expected(x[n], cls, 0)


def read_hex_file(path) -> list[int]:
    """Words of a $readmemh file, comment lines skipped."""
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def signed9(value: int) -> int:
    """Two's complement value of a 9-bit field."""
    value &= 0x1FF
    return value - 512 if value >= 256 else value


def decode_fitter_images(directory) -> dict[str, list]:
    """Fitter tables of both pages decoded from the .mem images by the layout of
    Specification, section 4.7: block b holds multipliers 4b..4b+3 (bits 9j+8..9j) at address
    256*page + c; block 4 holds multiplier 14 + 2o + half at 256*page + (c - 36); tables at
    1024*page + addr + 512.
    """
    blocks = [read_hex_file(directory / f"fit_w{b}.mem") for b in range(5)]
    act1 = read_hex_file(directory / "fit_act1.mem")
    act2 = read_hex_file(directory / "fit_act2.mem")
    assert all(len(b) == 512 for b in blocks)
    assert len(act1) == 2048 and len(act2) == 2048
    pages: dict[str, list] = {"W1": [], "W2": [], "W3": [], "ACT1": [], "ACT2": []}
    for page in range(2):
        def weight(block: int, address: int, lane: int) -> int:
            return signed9(blocks[block][256 * page + address] >> (9 * lane))
        w1 = [[weight(m // 4, c, m % 4) for c in range(13)] for m in range(14)]
        w2 = [[weight(m // 4, 17 + i, m % 4) for i in range(15)] for m in range(14)]
        w3 = [[0] * 16 for _ in range(2)]
        for o in range(2):
            for half in range(2):
                for cycle in range(36, 44):
                    i = (cycle - 36) + 8 * half
                    w3[o][i] = weight(4, cycle - 36, 2 * o + half)
        assert w3[0][15] == 0 and w3[1][15] == 0
        pages["W1"].append(w1)
        pages["W2"].append(w2)
        pages["W3"].append([row[:15] for row in w3])
        pages["ACT1"].append([signed9(v) for v in act1[1024 * page:1024 * page + 1024]])
        pages["ACT2"].append([signed9(v) for v in act2[1024 * page:1024 * page + 1024]])
    return pages


def decode_classifier_images(directory) -> dict[str, list]:
    """Classifier tables decoded by the layout of Specification, section 4.8: blocks 0 and 1
    hold multipliers 0..7 at 256*page + c (layer 1 c = 0..12, layer 2 c = 17..25); block 2
    holds multiplier 8 in bits 8..0, read here at 256*page + (c - 30) by analogy with the
    fitter's block 4 (section 4.8 does not state that address).
    """
    blocks = [read_hex_file(directory / f"cls_w{b}.mem") for b in range(3)]
    act1 = read_hex_file(directory / "cls_act1.mem")
    act2 = read_hex_file(directory / "cls_act2.mem")
    pages: dict[str, list] = {"W1": [], "W2": [], "W3": [], "ACT1": [], "ACT2": []}
    for page in range(2):
        def weight(block: int, address: int, lane: int) -> int:
            return signed9(blocks[block][256 * page + address] >> (9 * lane))
        pages["W1"].append([[weight(m // 4, c, m % 4) for c in range(13)] for m in range(8)])
        pages["W2"].append([[weight(m // 4, 17 + i, m % 4) for i in range(9)] for m in range(8)])
        pages["W3"].append([[weight(2, cycle - 30, 0) for cycle in range(30, 39)]])
        pages["ACT1"].append([signed9(v) for v in act1[1024 * page:1024 * page + 1024]])
        pages["ACT2"].append([signed9(v) for v in act2[1024 * page:1024 * page + 1024]])
    return pages


def test_export_images_decode_by_specified_layout(tmp_path) -> None:
    """export -> .mem files -> decoded here by the layout of section 4.7 -> the loop forward
    equals network.fitter_forward on the original weights, on both pages.

    The classifier images are decoded the same way (section 4.8).
    Pages carry different random weights. Seen to fail once with the lanes of block 4
    swapped (half and output exchanged) in a monkeypatched export.fitter_lanes.
    """
    from krump import export
    rng = np.random.default_rng(6)
    fit = random_fitter(rng)
    cls = random_classifier(rng)
    weights_path = tmp_path / "weights.npz"
    network.save_weights(weights_path, fit, cls, 100, "test")
    export.export(weights_path, tmp_path / "mem", tmp_path / "load", 1)
    decoded = decode_fitter_images(tmp_path / "mem")
    x = random_inputs(rng, 60)
    for page in range(2):
        z0, theta = network.fitter_forward(x, fit, page)
        for n in range(60):
            expected = ref.fitter_reference(
                listed(x[n]), decoded["W1"][page], decoded["W2"][page], decoded["W3"][page],
                decoded["ACT1"][page], decoded["ACT2"][page])
            assert (int(z0[n]), int(theta[n])) == expected
    decoded = decode_classifier_images(tmp_path / "mem")
    for page in range(2):
        score = network.classifier_forward(x, cls, page)
        for n in range(60):
            expected_score = ref.classifier_reference(
                listed(x[n]), decoded["W1"][page], decoded["W2"][page], decoded["W3"][page],
                decoded["ACT1"][page], decoded["ACT2"][page])
            assert int(score[n]) == expected_score


def test_export_read_back_forward_identical(tmp_path) -> None:
    """export -> .mem -> read_mem_weights -> forward identical for both networks and pages
    (Specification, sections 4.7, 4.8 and 8.3).

    Seen to fail once with one fit_w2.mem line changed by hand after export.
    """
    from krump import export
    rng = np.random.default_rng(7)
    fit = random_fitter(rng)
    cls = random_classifier(rng)
    weights_path = tmp_path / "weights.npz"
    network.save_weights(weights_path, fit, cls, 100, "test")
    export.export(weights_path, tmp_path / "mem", tmp_path / "load", 1)
    fit_back, cls_back = export.read_mem_weights(tmp_path / "mem")
    x = random_inputs(rng, 200)
    for page in range(2):
        a = network.fitter_forward(x, fit, page)
        b = network.fitter_forward(x, fit_back, page)
        assert np.array_equal(a[0], b[0]) and np.array_equal(a[1], b[1])
        assert np.array_equal(network.classifier_forward(x, cls, page),
                              network.classifier_forward(x, cls_back, page))
    assert fit.equal(fit_back) and cls.equal(cls_back)


def test_committed_mem_images_match_default_weights() -> None:
    """rtl/gen/*.mem hold the committed default weights (architecture: default weights are the
    EBR initial values). A missing image fails.

    Seen to fail once with the fitter ACT2 page 0 entry 600 changed in memory before compare.
    """
    from krump import export
    fit, cls = network.load_default_weights()
    fit_back, cls_back = export.read_mem_weights(export.DEFAULT_OUT)
    assert fit.equal(fit_back)
    assert cls.equal(cls_back)


# Upgrade image: 13 inputs, layout 1 (Specification, sections 4.7, 4.8 and 8.3)

def random_upgrade(rng: np.random.Generator) -> tuple["network.FitterWeights", "network.ClassifierWeights"]:
    """13-input fitter and classifier with weights over the whole signed 9-bit range."""
    def weights(shape: tuple[int, ...]) -> np.ndarray:
        return rng.integers(-256, 256, size=(2,) + shape).astype(np.int16)

    def table() -> np.ndarray:
        return rng.integers(-256, 256, size=(2, 1024)).astype(np.int16)

    fit = network.FitterWeights(W1=weights((14, 14)), W2=weights((14, 15)), W3=weights((2, 15)),
                                ACT1=table(), ACT2=table())
    cls = network.ClassifierWeights(W1=weights((8, 14)), W2=weights((8, 9)), W3=weights((1, 9)),
                                    CACT1=table(), CACT2=table())
    return fit, cls


def random_inputs13(rng: np.random.Generator, count: int) -> np.ndarray:
    """Twelve inputs as random_inputs and x[12] over -240..240 and the 10-bit extremes."""
    x12 = rng.choice(np.array([-512, -240, 0, 240, 511]), size=(count, 1))
    x12 = np.where(rng.random((count, 1)) < 0.5, 8 * rng.integers(0, 61, size=(count, 1)) - 240, x12)
    return np.concatenate([random_inputs(rng, count), x12], axis=1).astype(np.int64)


def test_upgrade_forward_matches_reference() -> None:
    """The 13-input fitter and classifier equal the loop re-implementation on both pages, and
    a network refuses inputs of the other count (Specification, sections 4.7 and 4.8).

    Seen to fail once with network.layer dropping the last input column.
    """
    rng = np.random.default_rng(8)
    fit, cls = random_upgrade(rng)
    x = random_inputs13(rng, N_CASES)
    for page in range(2):
        z0, theta = network.fitter_forward(x, fit, page)
        score = network.classifier_forward(x, cls, page)
        for n in range(N_CASES):
            assert (int(z0[n]), int(theta[n])) == fitter_expected(x[n], fit, page)
            assert int(score[n]) == classifier_expected(x[n], cls, page)
    with pytest.raises(ValueError):
        network.fitter_forward(x[:, :12], fit)
    shipping_fit = random_fitter(rng)
    with pytest.raises(ValueError):
        network.fitter_forward(x, shipping_fit)


def decode_layout1(directory) -> dict[str, dict[str, list]]:
    """Both networks' tables decoded from .mem images by the layout-1 table of section 8.3:
    rows 0..12 the weights of x[0..12], row 13 the layer-1 bias, rows 14..16 zero, row 17 the
    layer-2 bias, rows 18.. the layer-2 inputs h1[0..]; layer 3 and the tables as in layout 0.
    Every row the schedule does not read must be zero.
    """
    decoded: dict[str, dict[str, list]] = {}
    for net, blocks_count, hidden, tables in (("fit", 5, 14, ("fit_act1", "fit_act2")),
                                               ("cls", 3, 8, ("cls_act1", "cls_act2"))):
        blocks = [read_hex_file(directory / f"{net}_w{b}.mem") for b in range(blocks_count)]
        acts = [read_hex_file(directory / f"{name}.mem") for name in tables]
        pages: dict[str, list] = {"W1": [], "W2": [], "W3": [], "ACT1": [], "ACT2": []}
        last_row = 17 + hidden
        for page in range(2):
            def weight(block: int, address: int, lane: int) -> int:
                return signed9(blocks[block][256 * page + address] >> (9 * lane))
            weight_blocks = blocks_count - 1
            for block in range(weight_blocks):
                for row in list(range(14, 17)) + list(range(last_row + 1, 256)):
                    assert blocks[block][256 * page + row] == 0, (net, block, row)
            w1 = [[weight(m // 4, c, m % 4) for c in range(14)] for m in range(hidden)]
            w2 = [[weight(m // 4, 18 + i, m % 4) for i in range(hidden)] + [weight(m // 4, 17, m % 4)]
                  for m in range(hidden)]
            if net == "fit":
                w3 = [[0] * 16 for _ in range(2)]
                for o in range(2):
                    for half in range(2):
                        for cycle in range(36, 44):
                            w3[o][(cycle - 36) + 8 * half] = weight(4, cycle - 36, 2 * o + half)
                w3 = [row[:15] for row in w3]
            else:
                w3 = [[weight(2, cycle - 30, 0) for cycle in range(30, 39)]]
            pages["W1"].append(w1)
            pages["W2"].append(w2)
            pages["W3"].append(w3)
            pages["ACT1"].append([signed9(v) for v in acts[0][1024 * page:1024 * page + 1024]])
            pages["ACT2"].append([signed9(v) for v in acts[1][1024 * page:1024 * page + 1024]])
        decoded[net] = pages
    return decoded


def forward_from_decoded(decoded: dict[str, dict[str, list]], x: np.ndarray,
                         page: int) -> tuple[list[tuple[int, int]], list[int]]:
    """Loop fitter and classifier outputs on decoded tables."""
    fit, cls = decoded["fit"], decoded["cls"]
    fitted = [ref.fitter_reference(listed(row), fit["W1"][page], fit["W2"][page], fit["W3"][page],
                                   fit["ACT1"][page], fit["ACT2"][page]) for row in x]
    scores = [ref.classifier_reference(listed(row), cls["W1"][page], cls["W2"][page],
                                       cls["W3"][page], cls["ACT1"][page], cls["ACT2"][page])
              for row in x]
    return fitted, scores


def test_upgrade_export_round_trip(tmp_path) -> None:
    """13-input weights -> layout-1 .mem images -> decoded here by the layout-1 rows of
    section 8.3 -> loop forward equals network.fitter_forward and classifier_forward on both
    pages; the images also read back through export.read_upgrade_mem_weights, and the page
    file names layout 1 and the upgrade image.

    Seen to fail once with export.layer2_row giving layout 1 the layout-0 rows.
    """
    from krump import export
    rng = np.random.default_rng(9)
    fit, cls = random_upgrade(rng)
    weights_path = tmp_path / "weights_upgrade.npz"
    network.save_weights(weights_path, fit, cls, 100, "test")
    export.export(weights_path, tmp_path / "mem", tmp_path / "load", 1)
    decoded = decode_layout1(tmp_path / "mem")
    x = random_inputs13(rng, 60)
    for page in range(2):
        z0, theta = network.fitter_forward(x, fit, page)
        score = network.classifier_forward(x, cls, page)
        fitted, scores = forward_from_decoded(decoded, x, page)
        assert [(int(a), int(b)) for a, b in zip(z0, theta)] == fitted
        assert [int(v) for v in score] == scores
    fit_back, cls_back = export.read_upgrade_mem_weights(tmp_path / "mem")
    assert fit.equal(fit_back) and cls.equal(cls_back)
    assert export.page_header(tmp_path / "load" / "table_load_page1_upgrade.txt") == (1, 1)


def test_committed_upgrade_images_match_upgrade_weights() -> None:
    """rtl/gen/upgrade/*.mem hold the committed upgrade weights in layout 1, and the 13-input
    forward on them, decoded independently, equals the model's (sections 4.7, 4.8 and 8.3).

    Seen to fail once with one layer-2 weight of the upgrade fitter changed in memory before
    compare.
    """
    from krump import export
    fit, cls = network.load_upgrade_weights()
    assert fit.inputs == cls.inputs == 13
    fit_back, cls_back = export.read_upgrade_mem_weights()
    assert fit.equal(fit_back) and cls.equal(cls_back)
    x = random_inputs13(np.random.default_rng(10), 40)
    fitted, scores = forward_from_decoded(decode_layout1(export.UPGRADE_OUT), x, 0)
    z0, theta = network.fitter_forward(x, fit, 0)
    assert [(int(a), int(b)) for a, b in zip(z0, theta)] == fitted
    assert [int(v) for v in network.classifier_forward(x, cls, 0)] == scores


def test_loader_checks_version_before_any_write(tmp_path) -> None:
    """Design review DR-16: the loader reads VERSION (bit 31 image, bits 27..24 layout) and
    refuses a page of the other layout or image before its first write; the committed page
    files load into their own image (Specification, sections 8.1 and 8.3).

    Seen to fail once with export.load_page comparing the layout only.
    """
    from krump import export
    assert export.VERSION_SHIPPING == 0x00000001
    assert export.VERSION_UPGRADE == 0x81000001
    shipping_page = network.DATA_DIR / "table_load_page1.txt"
    upgrade_page = network.DATA_DIR / "table_load_page1_upgrade.txt"
    assert export.page_header(shipping_page) == (0, 0)
    assert export.page_header(upgrade_page) == (1, 1)

    writes: list[tuple[int, int]] = []
    for path, version, other in ((shipping_page, export.VERSION_SHIPPING, export.VERSION_UPGRADE),
                                 (upgrade_page, export.VERSION_UPGRADE, export.VERSION_SHIPPING)):
        with pytest.raises(export.PageRefused):
            export.load_page(other, path, lambda a, d: writes.append((a, d)))
        assert writes == []
    count = export.load_page(export.VERSION_UPGRADE, upgrade_page, lambda a, d: writes.append((a, d)))
    assert count == len(writes) == len(export.read_register_load(upgrade_page))
    fit, cls = network.load_upgrade_weights()
    cleared = export._cleared_page(fit, cls, 1)
    loaded = export.apply_register_load(*cleared, writes)
    assert loaded[0].equal(fit) and loaded[1].equal(cls)

    writes.clear()
    export.load_page(export.VERSION_SHIPPING, shipping_page, lambda a, d: writes.append((a, d)))
    assert writes and all(a < export.WINDOW_BASE + export.WINDOW_NETWORK_STRIDE for a, _ in writes)

    # a page whose first line mixes layout 1 with the shipping image, and one with no line
    body = upgrade_page.read_text().splitlines()[1:]
    mixed = tmp_path / "mixed.txt"
    mixed.write_text("// layout 1, shipping image: test\n" + "\n".join(body) + "\n")
    bare = tmp_path / "bare.txt"
    bare.write_text("\n".join(body) + "\n")
    writes.clear()
    for path in (mixed, bare):
        for version in (export.VERSION_SHIPPING, export.VERSION_UPGRADE):
            with pytest.raises(export.PageRefused):
                export.load_page(version, path, lambda a, d: writes.append((a, d)))
    assert writes == []
    # another build number is still the same image
    assert export.load_page(export.version_word(True, 77), upgrade_page, lambda a, d: None) > 0
