# Clock tree script tests

import os
import subprocess

import pytest

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# Four flip-flops side by side on one clock net, and a fifth behind a chain of buffers
CHAIN = 30


def netlist(chain):
    lines = ["module tiny (clk, d, q);", "  input clk;", "  input d;", "  output [4:0] q;"]
    lines += [f"  wire c{i + 1};" for i in range(chain)]
    for i in range(chain):
        source = "clk" if i == 0 else f"c{i}"
        lines.append(f"  BUFx2_ASAP7_75t_R b{i} (.A({source}), .Y(c{i + 1}));")
    late_clock = "clk" if chain == 0 else f"c{chain}"
    for i in range(5):
        clock = late_clock if i == 4 else "clk"
        lines.append(f"  DFFHQNx1_ASAP7_75t_R f{i} (.CLK({clock}), .D(d), .QN(q[{i}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


BUILD = """
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog {netlist}
link_design tiny
initialize_floorplan -die_area {{0 0 30 30}} -core_area {{2.16 2.16 27.84 27.84}} -site asap7sc7p5t
source {platform}/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {{
  $inst setLocation [expr {{3000 + ($index % 10) * 2000}}] [expr {{3240 + ($index / 10) * 2160}}]
  $inst setPlacementStatus PLACED
  incr index
}}
write_db {database}
"""

SDC = "create_clock -name clk -period 1000 [get_ports clk]\nset_input_delay 0 -clock clk [get_ports d]\n"


@pytest.fixture
def tiny_design(tmp_path):
    # Build a placed database with the given buffer chain through openroad
    def build(chain):
        netlist_path = tmp_path / f"tiny_{chain}.v"
        netlist_path.write_text(netlist(chain))
        database = tmp_path / f"tiny_{chain}.odb"
        script = tmp_path / f"build_{chain}.tcl"
        script.write_text(BUILD.format(platform=PLATFORM, netlist=netlist_path, database=database))
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=300)
        print(result.stdout + result.stderr)
        assert result.returncode == 0 and database.exists()
        sdc = tmp_path / "tiny.sdc"
        sdc.write_text(SDC)
        return database, sdc
    return build


def test_flops_on_one_net_pass(tiny_design, run_script):
    database, sdc = tiny_design(0)
    result = run_script("clock_tree.py", database, "--sdc", sdc, openroad=True)
    assert result.returncode == 0
    assert "parasitics estimated from placement" in result.stdout
    assert "clock_tree: PASS clk ss sinks 5 (macro pins 0)" in result.stdout
    assert "clock_tree: PASS clk ff sinks 5 (macro pins 0)" in result.stdout
    assert "register f4/CLK" in result.stdout
    assert "clock_tree: PASS" in result.stdout.splitlines()[-1]


def test_buffer_chain_fails(tiny_design, run_script):
    database, sdc = tiny_design(CHAIN)
    result = run_script("clock_tree.py", database, "--sdc", sdc, openroad=True)
    assert result.returncode != 0
    assert f"clock_tree: clk {CHAIN} buffer stages" in result.stdout
    assert "clock_tree: FAIL clk ss sinks 5 (macro pins 0)" in result.stdout
    assert "latest f4/CLK" in result.stdout
    assert result.stdout.splitlines()[-1] == "clock_tree: FAIL"


def test_wrong_spef_count_fails(tiny_design, run_script, tmp_path):
    database, sdc = tiny_design(0)
    spef = tmp_path / "only.spef"
    spef.write_text("*SPEF \"IEEE 1481-1998\"\n")
    result = run_script("clock_tree.py", database, spef, "--sdc", sdc, openroad=True)
    assert result.returncode != 0
    assert "clock_tree: FAIL, 1 SPEF files for 2 corners (ss ff)" in result.stdout


def test_missing_database_fails(tmp_path, run_script):
    result = run_script("clock_tree.py", tmp_path / "absent.odb", openroad=True)
    assert result.returncode != 0
    assert "absent.odb does not exist" in result.stdout
