import re
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CHECKER = REPO / "scripts" / "check_pins.py"
LPF = REPO / "constraints" / "npb.lpf"

TOP_TEMPLATE = """// Port shell of the top level.
module npb_top #(
    parameter int TAPS = 4
) (
    input  logic                clk_25m,
    input  logic [TAPS-1:0]     tap_rxc,
    input  logic [TAPS-1:0]     tap_rx_ctl,
    input  logic [4*TAPS-1:0]   tap_rxd,
    output logic [TAPS-1:0]     tool_txc,
    output logic [TAPS-1:0]     tool_tx_ctl,
    output logic [4*TAPS-1:0]   tool_txd,
    input  logic                spi_sclk, spi_cs_n, spi_mosi,
    output logic                spi_miso,
    output logic                mdc,
    {mdio}
    output logic [3:0]          phy_reset_n
);
endmodule
"""


def run(tmp_path, lpf_text=None, extra=()):
    lpf = LPF
    if lpf_text is not None:
        lpf = tmp_path / "npb.lpf"
        lpf.write_text(lpf_text)
    result = subprocess.run([sys.executable, str(CHECKER), "--lpf", str(lpf), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def no_rtl(tmp_path):
    return ("--rtl", str(tmp_path / "absent.sv"))


def replace_site(text, port, new_pin):
    pattern = re.compile(r'(LOCATE COMP "' + re.escape(port) + r'" SITE ")[A-Z0-9]+(";)')
    changed, count = pattern.subn(lambda m: m.group(1) + new_pin + m.group(2), text)
    assert count == 1
    return changed


# REAL CONSTRAINTS

def test_real_constraints_pass(tmp_path):
    code, out, err = run(tmp_path)
    assert code == 0, err
    assert "check_pins: OK: 59 ports" in out
    rows = [line for line in out.splitlines() if re.match(r"^\S+\s+(in|out|inout)\s+[A-Z]\d+\s+\d", line)]
    assert len(rows) == 59


def test_matching_rtl_top_passes(tmp_path):
    top = tmp_path / "npb_top.sv"
    top.write_text(TOP_TEMPLATE.replace("{mdio}", "inout  wire                 mdio,"))
    code, out, err = run(tmp_path, extra=("--rtl", str(top)))
    assert code == 0, err
    assert "ports match npb_top.sv" in out


# BAD COPIES

def swap_rxc(text):
    text = replace_site(text, "tap_rxc[0]", "E1")
    return replace_site(text, "tap_rx_ctl[0]", "F2")


def drop_port(text, port):
    kept = [line for line in text.splitlines() if f'"{port}"' not in line]
    assert len(kept) == len(text.splitlines()) - 2
    return "\n".join(kept) + "\n"


def split_statement(text):
    return text.replace('LOCATE COMP "mdc" SITE "W1";', 'LOCATE COMP "mdc"\n    SITE "W1";')


def set_attribute(text, port, old, new):
    line = next(line for line in text.splitlines() if line.startswith(f'IOBUF PORT "{port}"'))
    assert old in line
    return text.replace(line, line.replace(old, new))


BAD_COPIES = {
    "wrong_pin": (lambda t: replace_site(t, "tap_rxd[0]", "Z9"),
                  "'tap_rxd[0]' is on Z9, which is not a CABGA381 pin"),
    "other_bank": (lambda t: replace_site(t, "tool_txd[0]", "L19"),
                   "'tool_txd[0]' is on L19 in bank 3, planned bank 2"),
    "wrong_io_type": (lambda t: set_attribute(t, "spi_mosi", "IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                      "'spi_mosi' in bank 8 has IO_TYPE LVCMOS25, planned LVCMOS33"),
    "missing_port": (lambda t: drop_port(t, "phy_reset_n[2]"),
                     "'phy_reset_n[2]' has 0 LOCATE statements"),
    "rxc_off_clock_pin": (swap_rxc, "'tap_rxc[0]' is on E1 ('no function'), not a PCLK clock input pin"),
    "oscillator_off_pll_pin": (lambda t: replace_site(t, "clk_25m", "E16"), "not a GPLL clock input pin"),
    "flash_pin_used": (lambda t: replace_site(t, "spi_miso", "W2"), "which the configuration flash needs"),
    "pin_used_twice": (lambda t: replace_site(t, "mdc", "Y2"), "are both on pin Y2"),
    "unparsed_line": (lambda t: t + "BANK 8 VCCIO 3.3 V;\n", "cannot parse 'BANK 8 VCCIO 3.3 V;'"),
    "statement_over_two_lines": (split_statement, "expected exactly one statement"),
    "drive_on_2v5": (lambda t: set_attribute(t, "tool_txd[0]", "SLEWRATE=FAST", "DRIVE=8 SLEWRATE=FAST"),
                     "sets DRIVE on LVCMOS25, which Trellis ignores"),
    "rxc_without_frequency": (lambda t: t.replace('FREQUENCY PORT "tap_rxc[2]" 125 MHZ;\n', ""),
                              "clock input 'tap_rxc[2]' has no FREQUENCY PORT"),
    "core_clock_target": (lambda t: t.replace('"core_clk" 90 MHZ', '"core_clk" 45 MHZ'),
                          "FREQUENCY NET 'core_clk' is 45 MHz, the target is 90 MHz"),
    "misspelt_port": (lambda t: t.replace('LOCATE COMP "mdc"', 'LOCATE COMP "mdc_clk"'),
                      "'mdc_clk' is constrained in the LPF but is not a top-level port"),
}


@pytest.mark.parametrize("case", sorted(BAD_COPIES))
def test_bad_copy_fails(tmp_path, case):
    mutate, message = BAD_COPIES[case]
    original = LPF.read_text()
    text = mutate(original)
    assert text != original
    code, out, err = run(tmp_path, text, no_rtl(tmp_path))
    assert code != 0
    assert message in err, err


def test_rtl_top_missing_a_port_fails(tmp_path):
    top = tmp_path / "npb_top.sv"
    top.write_text(TOP_TEMPLATE.replace("{mdio}", ""))
    code, out, err = run(tmp_path, extra=("--rtl", str(top)))
    assert code != 0
    assert "'mdio' is in pin_ports.txt but not a port of npb_top" in err


def test_missing_database_fails(tmp_path):
    code, out, err = run(tmp_path, extra=("--db", str(tmp_path / "iodb.json")))
    assert code != 0
    assert "not found" in err


def test_pin_plan_table_matches_constraints():
    sites = dict(re.findall(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";', LPF.read_text(), re.M))
    standards = dict(re.findall(r'^IOBUF PORT "([^"]+)" IO_TYPE=(\S+?)[\s;]', LPF.read_text(), re.M))
    rows = re.findall(r"^(\w+(?:\[\d+\])?)\s+([A-Y]\d+)\s+(\d)\s+(LVCMOS\d\d)\s+R\d+C\d+[A-D]",
                      (REPO / "doc" / "pin_plan.rst").read_text(), re.M)
    assert len(rows) == 59
    assert {name: pin for name, pin, _, _ in rows} == sites
    assert {name: standard for name, _, _, standard in rows} == standards

