"""The guide merge of release 3.0's ECO steps (compact/keep_guides.py): a changed net and a net that the previous
guides lack take the new guides, every other net keeps its previous ones, and the script stops on a changed net
without new guides, on an unparsed line and on a file that ends inside a net."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def guides(path, nets):
    path.write_text("".join(f"{name}\n(\n" + "".join(f"{box}\n" for box in boxes) + ")\n"
                            for name, boxes in nets.items()))


def run(tmp_path, previous, new, changed):
    (tmp_path / "changed.txt").write_text("".join(f"{name}\n" for name in changed))
    return subprocess.run([sys.executable, str(ROOT / "compact/keep_guides.py"), str(previous), str(new),
                           str(tmp_path / "out.guide"), str(tmp_path / "changed.txt")],
                          capture_output=True, text=True)


def parse(path):
    nets = {}
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    index = 0
    while index < len(lines):
        name = lines[index]
        end = lines.index(")", index)
        nets[name] = lines[index + 2:end]
        index = end + 1
    return nets


PREVIOUS = {"clk_a": ["0 0 10 10 li1", "0 0 30 10 met2"], "sig_b": ["0 0 10 10 li1", "0 0 10 10 met1"],
            "gone_c": ["5 5 10 10 li1"]}
NEW = {"clk_a": ["0 0 10 10 li1"], "sig_b": ["0 0 10 10 li1", "0 0 50 10 met3"], "buf_d": ["40 0 50 10 li1"]}


def test_merge(tmp_path):
    guides(tmp_path / "previous.guide", PREVIOUS)
    guides(tmp_path / "new.guide", NEW)
    result = run(tmp_path, tmp_path / "previous.guide", tmp_path / "new.guide", ["sig_b"])
    assert result.returncode == 0, result.stderr
    out = parse(tmp_path / "out.guide")
    assert out == {"clk_a": PREVIOUS["clk_a"], "sig_b": NEW["sig_b"], "buf_d": NEW["buf_d"]}
    assert "1 nets keep their guides, 2 take new ones (1 changed), 1 nets of the previous guides gone" in result.stdout


def test_changed_net_without_new_guides(tmp_path):
    guides(tmp_path / "previous.guide", PREVIOUS)
    guides(tmp_path / "new.guide", NEW)
    result = run(tmp_path, tmp_path / "previous.guide", tmp_path / "new.guide", ["gone_c"])
    assert result.returncode != 0
    assert "changed nets without new guides: gone_c" in result.stderr


def test_unparsed_line(tmp_path):
    guides(tmp_path / "previous.guide", PREVIOUS)
    (tmp_path / "new.guide").write_text("clk_a\n(\n0 0 10 li1\n)\n")
    result = run(tmp_path, tmp_path / "previous.guide", tmp_path / "new.guide", [])
    assert result.returncode != 0
    assert "unparsed line 3" in result.stderr


def test_file_ends_inside_a_net(tmp_path):
    (tmp_path / "previous.guide").write_text("clk_a\n(\n0 0 10 10 li1\n")
    guides(tmp_path / "new.guide", NEW)
    result = run(tmp_path, tmp_path / "previous.guide", tmp_path / "new.guide", [])
    assert result.returncode != 0
    assert "ends inside the guides of clk_a" in result.stderr
