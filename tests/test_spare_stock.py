"""The spare stock table on a small layout."""
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import spare_stock  # noqa: E402

LAYOUT = """VERSION 5.8 ;
COMPONENTS 5 ;
- spare_csr_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- spare_csr_1_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 10 0 ) N ;
- spare_csr_1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 20 0 ) N ;
- spare_csr_1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 30 0 ) N ;
- u_csr.x NAND2x1_ASAP7_75t_L + PLACED ( 40 0 ) N ;
END COMPONENTS
NETS 4 ;
- spare_csr_1_lo ( spare_csr_1_tielo L ) ( spare_csr_1_nand1 A ) ( spare_csr_1_nand1 B )
  ( spare_csr_1_nand2 B ) ( spare_csr_1_flop1 D ) ;
- eco2_net_0 ( u_csr.x Y ) ( spare_csr_1_nand2 A ) ;
- hclk_leaf ( spare_csr_1_flop1 CLK ) ;
- out ( spare_csr_1_nand2 Y ) ;
END NETS
END DESIGN
"""


def write(tmp_path, text):
    path = tmp_path / "layout.def"
    path.write_text(text)
    return str(path)


def test_stock_counts_used_and_free(tmp_path):
    components, nets = spare_stock.read_def(write(tmp_path, LAYOUT))
    counts, ties = spare_stock.stock(components, nets)
    assert ties == 1
    assert counts[("csr", "nand")] == [2, 1]
    assert counts[("csr", "flop")] == [1, 0]
    assert "1/2" in spare_stock.table(counts, ties)


def test_stock_refuses_a_spare_of_no_known_kind(tmp_path):
    path = write(tmp_path, LAYOUT.replace("spare_csr_1_flop1", "spare_csr_1_latch1"))
    assert spare_stock.main([path]) == 1


def test_stock_refuses_a_layout_without_spares(tmp_path):
    path = write(tmp_path, LAYOUT.replace("spare_", "other_"))
    with pytest.raises(spare_stock.Failure):
        spare_stock.stock(*spare_stock.read_def(path))
