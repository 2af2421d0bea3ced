from pathlib import Path

import make_cases

CASES = Path(__file__).resolve().parents[1] / "cases"


def test_committed_vectors_match_the_model(tmp_path):
    make_cases.main(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert len(generated) == 15
    for name in generated:
        text = (tmp_path / name).read_text()
        assert text.startswith(make_cases.MARK + "\n")
        assert text == (CASES / name).read_text(), f"{name} is stale: run model/make_cases.py"


def test_workload_sustains_four_packets_per_cycle():
    header = (CASES / "workload_expect.hex").read_text().splitlines()[1]
    assert header.endswith("4.000 packets injected per cycle")
