# SLVT share script tests


def netlist(flavours):
    cells = "".join(f"  NAND2x1_ASAP7_75t_{flavour} cell_{i} (.A(a), .B(a), .Y(y_{i}));\n"
                    for i, flavour in enumerate(flavours))
    macro = "  fakeram_256x128 \\u_ref_raw.u_macro  (.clk(a));\n"
    return "module dianthus(a);\n  input a;\n" + cells + macro + "endmodule\n"


def placed_def(flavours, declared=None):
    components = [f"- cell_{i} NAND2x1_ASAP7_75t_{flavour} + PLACED ( {i * 1000} 0 ) N ;"
                  for i, flavour in enumerate(flavours)]
    components += [
        "- u_ref_raw.u_macro fakeram_256x128 + FIXED ( 50000 50000 ) N ;",
        "- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;",
        "- FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 0 540 ) N ;",
        "- DECAP_0 DECAPx2_ASAP7_75t_SL",
        "  + PLACED ( 0 810 ) N ;",
    ]
    count = len(components) - 1 if declared is None else declared
    return ("VERSION 5.8 ;\nDESIGN dianthus ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {count} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


def test_netlist_within_limit_passes(tmp_path, run_script):
    path = tmp_path / "good.v"
    path.write_text(netlist(["SL"] * 2 + ["L"] * 3 + ["R"] * 5))
    result = run_script("slvt_share.py", path)
    assert result.returncode == 0
    assert "SLVT share 20.00%" in result.stdout
    assert "excluded macro fakeram_256x128: 1" in result.stdout


def test_netlist_above_limit_fails(tmp_path, run_script):
    path = tmp_path / "bad.v"
    path.write_text(netlist(["SL"] * 3 + ["R"] * 7))
    result = run_script("slvt_share.py", path)
    assert result.returncode != 0
    assert "slvt_share: FAIL, SLVT share 30.00% is above 28%" in result.stdout


def test_def_leaves_out_physical_cells(tmp_path, run_script):
    path = tmp_path / "good.def"
    path.write_text(placed_def(["SL"] * 2 + ["R"] * 6))
    result = run_script("slvt_share.py", path)
    assert result.returncode == 0
    assert "8 standard cells counted" in result.stdout
    assert "SLVT share 25.00%" in result.stdout


def test_def_above_limit_fails(tmp_path, run_script):
    path = tmp_path / "bad.def"
    path.write_text(placed_def(["SL"] * 2 + ["R"] * 5))
    result = run_script("slvt_share.py", path)
    assert result.returncode != 0
    assert "slvt_share: FAIL, SLVT share 28.57% is above 28%" in result.stdout


def test_def_with_lost_components_fails(tmp_path, run_script):
    path = tmp_path / "short.def"
    path.write_text(placed_def(["R"] * 4, declared=20))
    result = run_script("slvt_share.py", path)
    assert result.returncode != 0
    assert "COMPONENTS says 20" in result.stdout


def test_unknown_cell_fails(tmp_path, run_script):
    path = tmp_path / "unknown.def"
    path.write_text(placed_def(["R"] * 4).replace("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_X", 1))
    result = run_script("slvt_share.py", path)
    assert result.returncode != 0
    assert "slvt_share: FAIL, cannot tell the flavour of NAND2x1_ASAP7_75t_X" in result.stdout
