# Utilization script tests

# Sizes in the kit's LEF: a 0.054 x 0.27 um site, DFFHQNx1 1.08 x 0.27 um, fakeram_256x128 16.72 x 84 um
SITES = 1000
ROWS = 340
CORE_UM2 = SITES * 0.054 * ROWS * 0.27
FLOP_UM2 = 1.08 * 0.27
MACRO_UM2 = 16.72 * 84.0
BLOCKAGE_UM2 = 10.0 * 5.0


def placed_def(flops):
    rows = [f"ROW ROW_{i} asap7sc7p5t 0 {i * 270} {'FS' if i % 2 else 'N'} DO {SITES} BY 1 STEP 54 0 ;"
            for i in range(ROWS)]
    components = [f"- flop_{i} DFFHQNx1_ASAP7_75t_R ;" for i in range(flops)]
    components += [
        "- u_ref_raw.u_macro fakeram_256x128 + FIXED ( 10000 5000 ) N ;",
        "- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
    ]
    blockages = [
        "- PLACEMENT RECT ( 40000 20000 ) ( 50000 25000 ) ;",
        "- PLACEMENT + SOFT RECT ( 40000 40000 ) ( 50000 45000 ) ;",
    ]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN dianthus ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {SITES * 54} {ROWS * 270} ) ;\n" + "\n".join(rows) + "\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\nEND DESIGN\n")


def flops_for(percent):
    return round((percent / 100.0 * CORE_UM2 - MACRO_UM2) / FLOP_UM2)


def test_target_utilization_passes(tmp_path, run_script):
    flops = flops_for(54.0)
    path = tmp_path / "good.def"
    path.write_text(placed_def(flops))
    result = run_script("utilization.py", path, openroad=True)
    total = 100.0 * (flops * FLOP_UM2 + MACRO_UM2) / CORE_UM2
    free = CORE_UM2 - MACRO_UM2 - BLOCKAGE_UM2
    assert result.returncode == 0
    assert f"cells and macros over the core {total:.2f}%" in result.stdout
    assert f"free core area {free:.1f} um2" in result.stdout
    assert f"cells over the free core area {100.0 * flops * FLOP_UM2 / free:.2f}%" in result.stdout
    assert "taps and endcaps 1," in result.stdout
    assert "utilization: PASS" in result.stdout


def test_low_utilization_fails(tmp_path, run_script):
    path = tmp_path / "sparse.def"
    path.write_text(placed_def(flops_for(45.0)))
    result = run_script("utilization.py", path, openroad=True)
    assert result.returncode != 0
    assert "utilization: FAIL, 45.0" in result.stdout
    assert "lies outside 52% to 56%" in result.stdout


def test_missing_design_fails(tmp_path, run_script):
    result = run_script("utilization.py", tmp_path / "absent.odb", openroad=True)
    assert result.returncode != 0
    assert "utilization: FAIL, " in result.stdout
    assert "absent.odb does not exist" in result.stdout
