"""Self-checking benches of the ECP5 primitive models and of the clock and reset plan, on both
simulators, and the same benches against deliberately broken copies."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[3]
MODELS = REPO / "sim" / "ecp5"
HERE = Path(__file__).resolve().parent
BUILD = REPO / "build" / "io" / "ecp5"

RTL_CLOCKS = ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/top/clocks.sv",
              "rtl/top/clock_monitor.sv", "rtl/top/reset_control.sv"]
ALL_MODELS = sorted(p.name for p in MODELS.glob("*.v"))

# bench: (model files, design files, number of checks)
BENCHES = {
    "tb_pll": (["EHXPLLL.v"], [], 15),
    "tb_io": (["IDDRX1F.v", "ODDRX1F.v", "ODDRX2F.v", "ECLKSYNCB.v", "CLKDIVF.v", "DCCA.v",
               "DELAYG.v", "DELAYF.v"], [], 12),
    "tb_mult": (["MULT18X18D.v"], [], 9),
    "tb_dp16kd": (["DP16KD.v"], [], 35),
    "tb_clocks": (ALL_MODELS, RTL_CLOCKS, 20),
}


def parse(log):
    match = re.search(r"RESULT (\d+) passed, (\d+) failed", log)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def run(bench, simulator, model_folder, work, design_folder=REPO):
    models, design, _ = BENCHES[bench]
    sources = ([str(model_folder / m) for m in models] + [str(design_folder / d) for d in design]
               + [str(HERE / f"{bench}.sv")])
    work.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ps/1ps", "--top-module", bench, "-Mdir", "obj", "-j", "2"] + sources,
            cwd=work, capture_output=True, text=True)
        assert build.returncode == 0, build.stdout + build.stderr
        command = [str(work / "obj" / f"V{bench}")]
    else:
        build = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp"] + sources,
                               cwd=work, capture_output=True, text=True)
        assert build.returncode == 0, build.stdout + build.stderr
        command = ["vvp", "-n", "bench.vvp"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300)
    return result.stdout + result.stderr


@pytest.mark.parametrize("simulator", ["verilator", "icarus"])
@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_model(bench, simulator):
    log = run(bench, simulator, MODELS, BUILD / f"{bench}_{simulator}")
    counts = parse(log)
    assert counts is not None, log
    passed, failed = counts
    assert failed == 0, log
    assert passed == BENCHES[bench][2], log


# Each entry breaks one behaviour that a bench checks: model file, text, replacement, bench.
BROKEN = {
    "pll_fine_phase_in_quarters": ("EHXPLLL.v", "fphase / 8.0 - (divider - 1)", "fphase / 4.0 - (divider - 1)", "tb_pll"),
    "pll_vco_limit_too_high": ("EHXPLLL.v", "VCO_MAX = 800.0", "VCO_MAX = 1300.0", "tb_pll"),
    "pll_feedback_divider_ignored": ("EHXPLLL.v", "(CLKFB_DIV * feedback_divider(0))", "(CLKFB_DIV * 6)", "tb_pll"),
    "iddr_outputs_swapped": ("IDDRX1F.v", "Q0 <= rising_bit;\n      Q1 <= falling_bit;",
                             "Q0 <= falling_bit;\n      Q1 <= rising_bit;", "tb_io"),
    "oddr_x1_inputs_swapped": ("ODDRX1F.v", "first_bit <= D0;\n      second_bit <= D1;",
                               "first_bit <= D1;\n      second_bit <= D0;", "tb_io"),
    "oddr_x2_order_reversed": ("ODDRX2F.v", "captured = {D3, D2, D1, D0};", "captured = {D0, D1, D2, D3};", "tb_io"),
    "edge_clock_stop_ignored": ("ECLKSYNCB.v", "ECLKI & ~stop_sync[1]", "ECLKI", "tb_io"),
    "divider_by_four": ("CLKDIVF.v", "DIV == \"4.0\" ? 4 : 2", "DIV == \"4.0\" ? 4 : 4", "tb_io"),
    "clock_buffer_enable_ignored": ("DCCA.v", "CLKI & enable", "CLKI", "tb_io"),
    "delay_step_20ps": ("DELAYG.v", "ECP5_DELAY_STEP_PS 25", "ECP5_DELAY_STEP_PS 20", "tb_io"),
    "delay_direction_inverted": ("DELAYF.v", "if (!DIRECTION && steps < 127)", "if (DIRECTION && steps < 127)", "tb_io"),
    "mult_sign_not_extended": ("MULT18X18D.v", "{{18{a_signed & a_registered[17]}}", "{{18{1'b0}}", "tb_mult"),
    "mult_pipeline_register_missing": ("MULT18X18D.v", "REG_PIPELINE_CLK, REG_PIPELINE_CE", "\"NONE\", REG_PIPELINE_CE",
                                       "tb_mult"),
    "mult_enable_ignored": ("MULT18X18D.v", "else if (enable)\n            value <= d;\n      end else",
                            "else\n            value <= d;\n      end else", "tb_mult"),
    "bram_read_before_write_shows_new": ("DP16KD.v",
                                         "READBEFOREWRITE\")\n        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], stored_a)",
                                         "READBEFOREWRITE\")\n        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], merged_a)",
                                         "tb_dp16kd"),
    "bram_normal_mode_writes_through": ("DP16KD.v", "else if (WRITEMODE_A == \"WRITETHROUGH\")",
                                        "else if (WRITEMODE_A != \"READBEFOREWRITE\")", "tb_dp16kd"),
    "bram_byte_enables_ignored": ("DP16KD.v", "write_mask = {{9{low[1]}}, {9{low[0]}}};", "write_mask = 18'h3FFFF;",
                                  "tb_dp16kd"),
    "bram_initval_pitch_18": ("DP16KD.v", "CONTENTS[word * 20 +: 18]", "CONTENTS[word * 18 +: 18]", "tb_dp16kd"),
    "bram_narrow_ports_use_ninth_bit": ("DP16KD.v", "lane_bit = position < 8 ? position : position + 1;",
                                        "lane_bit = position;", "tb_dp16kd"),
    "bram_wide_halves_swapped": ("DP16KD.v", "latch_wide <= stored_wide_b;",
                                 "latch_wide <= {stored_wide_b[17:0], stored_wide_b[35:18]};", "tb_dp16kd"),
    "bram_chip_select_ignored": ("DP16KD.v", "wire enable_a = CEA && {CSA2, CSA1, CSA0} == select_a;",
                                 "wire enable_a = CEA;", "tb_dp16kd"),
    "bram_clock_enable_ignored": ("DP16KD.v", "wire enable_b = CEB && ", "wire enable_b = ", "tb_dp16kd"),
    "bram_output_register_ignored": ("DP16KD.v", "REGMODE_B == \"OUTREG\" ? register_b : read_b",
                                     "read_b", "tb_dp16kd"),
    "bram_reset_always_asynchronous": ("DP16KD.v", "wire async_reset_b = RESETMODE == \"ASYNC\" && RSTB;",
                                       "wire async_reset_b = RSTB;", "tb_dp16kd"),
    "bram_wide_output_register_ignored": ("DP16KD.v",
                                          "wire registered_a = PSEUDO ? REGMODE_B == \"OUTREG\" : REGMODE_A == \"OUTREG\";",
                                          "wire registered_a = !PSEUDO && REGMODE_A == \"OUTREG\";", "tb_dp16kd"),
    "bram_wide_low_half_on_port_a_enable": ("DP16KD.v", "wire register_enable_a = PSEUDO ? OCEB : OCEA;",
                                            "wire register_enable_a = OCEA;", "tb_dp16kd"),
    "bram_wide_low_half_on_port_a_clock": ("DP16KD.v", "wire register_clock_a = PSEUDO ? clock_b : clock_a;",
                                           "wire register_clock_a = clock_a;", "tb_dp16kd"),
    "bram_reset_spares_output_register": ("DP16KD.v", "    else if (sync_reset_b)\n      register_b <= 18'h0;",
                                          "    else if (1'b0)\n      register_b <= 18'h0;", "tb_dp16kd"),
    "bram_output_register_needs_clock_enable": ("DP16KD.v", "else if (OCEB)\n      register_b <= read_b;",
                                                "else if (OCEB && enable_b)\n      register_b <= read_b;",
                                                "tb_dp16kd"),
}


# The clock and reset plan, broken in copies of its RTL: file, text, replacement.
BROKEN_DESIGN = {
    "monitor_timeout_doubled": ("rtl/top/clock_monitor.sv", "TIMEOUT_CYCLES = 75", "TIMEOUT_CYCLES = 150"),
    "receive_release_too_short": ("rtl/top/reset_control.sv", "RELEASE_CYCLES(64)", "RELEASE_CYCLES(16)"),
    "ctrl_request_resets_configuration": ("rtl/top/reset_control.sv",
                                          ".reset_in  (upper_lost),", ".reset_in  (upper_lost | software_reset[CTRL]),"),
    "receive_domain_follows_core_reset": ("rtl/top/reset_control.sv",
                                          "board_reset | software_reset[line] | rx_clock_stopped[line]",
                                          "board_reset | software_reset[line] | rx_clock_stopped[line] | core_reset"),
}


def broken_copy(folder, source_folder, relative, text, replacement, name):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source_folder, folder)
    path = folder / relative
    source = path.read_text()
    assert text in source, f"{name}: the text to break is no longer in {relative}"
    path.write_text(source.replace(text, replacement, 1))


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_model_is_caught(name):
    model, text, replacement, bench = BROKEN[name]
    work = BUILD / "broken" / name
    broken_copy(work / "models", MODELS, model, text, replacement, name)
    log = run(bench, "icarus", work / "models", work)
    counts = parse(log)
    caught = counts is None or counts[1] > 0
    assert caught, f"{name}: the bench still passes with the broken model\n{log}"


@pytest.mark.parametrize("name", sorted(BROKEN_DESIGN))
def test_broken_clock_plan_is_caught(name):
    relative, text, replacement = BROKEN_DESIGN[name]
    work = BUILD / "broken" / name
    design = work / "design"
    if design.exists():
        shutil.rmtree(design)
    for file in RTL_CLOCKS:
        (design / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(REPO / file, design / file)
    source = (design / relative).read_text()
    assert text in source, f"{name}: the text to break is no longer in {relative}"
    (design / relative).write_text(source.replace(text, replacement, 1))
    log = run("tb_clocks", "icarus", MODELS, work, design_folder=design)
    counts = parse(log)
    caught = counts is None or counts[1] > 0
    assert caught, f"{name}: the bench still passes with the broken design\n{log}"


# An inverted pin select that Yosys writes for an instantiated DP16KD must stop the model.
INVERTED_BENCH = """
module tb_dp16kd_inverted;
  wire [17:0] a, b;
  DP16KD #(.{pin}MUX("INV")) ram (.CLKA(1'b0), .CLKB(1'b0), .CEA(1'b0), .CEB(1'b0), .OCEA(1'b1), .OCEB(1'b1),
    .WEA(1'b0), .WEB(1'b0), .RSTA(1'b0), .RSTB(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .CSB0(1'b0),
    .CSB1(1'b0), .CSB2(1'b0), .DOA0(a[0]), .DOB0(b[0]));
  initial begin
    #10;
    $display("RESULT 1 passed, 0 failed");
    $finish;
  end
endmodule
"""


@pytest.mark.parametrize("simulator", ["verilator", "icarus"])
@pytest.mark.parametrize("pin", ["DIA0", "ADB13", "OCEB"])
def test_dp16kd_inverted_select_is_refused(pin, simulator):
    work = BUILD / f"tb_dp16kd_inverted_{pin}_{simulator}"
    work.mkdir(parents=True, exist_ok=True)
    (work / "tb_dp16kd_inverted.sv").write_text(INVERTED_BENCH.replace("{pin}", pin))
    sources = [str(MODELS / "DP16KD.v"), str(work / "tb_dp16kd_inverted.sv")]
    if simulator == "verilator":
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps",
             "--top-module", "tb_dp16kd_inverted", "-Mdir", "obj", "-j", "2"] + sources,
            cwd=work, capture_output=True, text=True)
        assert build.returncode == 0, build.stdout + build.stderr
        command = [str(work / "obj" / "Vtb_dp16kd_inverted")]
    else:
        build = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp"] + sources, cwd=work,
                               capture_output=True, text=True)
        assert build.returncode == 0, build.stdout + build.stderr
        command = ["vvp", "-n", "bench.vvp"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=120)
    log = result.stdout + result.stderr
    assert f"{pin}MUX = INV is not modelled" in log, log
    assert parse(log) is None, log
